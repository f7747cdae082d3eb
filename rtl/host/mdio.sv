// MDIO master for both PHYs on one shared bus
//
// A command sends one clause 22 frame of 64 bit slots: preamble, start, op,
// PHY and register address, turnaround and 16 data bits. Each slot is MDC low
// then high for HALF_CYCLES each, and MDIO changes at the start of the low half.
// The 32 preamble ones come from the slot count, so only the second half of
// the frame is held and shifted.
// In a read we let go of MDIO from the turnaround on and sample it just before
// each rising edge, because the PHY may change it right after that edge.
module mdio #(
  parameter int HALF_CYCLES = 32
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        command_valid,
  input  logic        command_read,
  input  logic [4:0]  command_phy,
  input  logic [4:0]  command_register,
  input  logic [15:0] command_data,
  output logic        busy,
  output logic [15:0] read_data,

  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_oe,
  input  logic        mdio_in
);
  logic        mdio_sync;
  logic [31:0] frame;
  logic [5:0]  slot;
  localparam int PHASE_BITS = $clog2(2 * HALF_CYCLES);
  logic [PHASE_BITS-1:0] phase;
  logic        reading;

  sync_bit input_sync (.clk, .rst, .d(mdio_in), .q(mdio_sync));

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      busy      <= 1'b0;
      slot      <= '0;
      phase     <= '0;
      reading   <= 1'b0;
      frame     <= '1;
      read_data <= '0;
      mdc       <= 1'b0;
      mdio_out  <= 1'b1;
      mdio_oe   <= 1'b0;
    end else if (!busy) begin
      mdc     <= 1'b0;
      mdio_oe <= 1'b0;
      if (command_valid) begin
        busy    <= 1'b1;
        slot    <= '0;
        phase   <= '0;
        reading <= command_read;
        frame   <= {2'b01, command_read ? 2'b10 : 2'b01, command_phy, command_register, 2'b10, command_data};
      end
    end else begin
      phase <= phase + 1'b1;

      // low half: drive the slot's bit
      if (phase == '0) begin
        mdc      <= 1'b0;
        mdio_out <= !slot[5] || frame[31];
        mdio_oe  <= !(reading && slot >= 6'd46);
      end

      // sample the read data late in the low half
      if (phase == PHASE_BITS'(HALF_CYCLES - 1) && reading && slot >= 6'd48)
        read_data <= {read_data[14:0], mdio_sync};

      if (phase == PHASE_BITS'(HALF_CYCLES))
        mdc <= 1'b1;

      if (phase == PHASE_BITS'(2 * HALF_CYCLES - 1)) begin
        phase <= '0;
        if (slot[5]) frame <= {frame[30:0], 1'b1};
        slot  <= slot + 1'b1;
        if (slot == 6'd63) busy <= 1'b0;
      end
    end
endmodule
