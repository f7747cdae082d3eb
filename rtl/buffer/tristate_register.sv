// Tristate control of one pin, for a register in its I/O tile
//
// The register drives only the T input of its pad buffer, so nextpnr packs it
// into the I/O logic (syn_useioff) and its clock to pad matches that of the
// data output registers. Synthesis would merge the copies of a bus into one
// flip-flop that can no longer be packed, which is why flow/synth.sh keeps
// this module as a level of its own. The initial value becomes the set mode,
// so the pin is off from configuration on.
module tristate_register (
  input  logic clk,
  input  logic off_next,
  output logic off
);
  (* syn_useioff *) logic state;

  initial state = 1'b1;

  always_ff @(posedge clk)
    state <= off_next;

  assign off = state;
endmodule
