// Port A transmit path: packer, frame transmitter and latency monitor
module port_a_tx
  import rich_pkg::*;
  import mac_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  mac_config_t settings,
  input  logic [15:0] flush_cycles,
  input  logic [23:0] latency_budget,
  input  logic [23:0] timebase,

  input  logic        prim_valid,
  output logic        prim_ready,
  input  primitive_t  prim,

  output logic        tx_en,
  output logic [7:0]  tx_data,

  input  logic         arp_valid,
  input  logic [335:0] arp_frame,
  output logic         arp_take,

  output logic [31:0] sent_count,
  output logic [31:0] late_count,
  output logic [23:0] worst_age,
  output logic        age_valid,
  output logic [23:0] age
);
  logic        desc_valid, desc_take, desc_buffer;
  logic [8:0]  desc_bytes;
  logic [6:0]  desc_count;
  logic [15:0] desc_sequence;
  logic [9:0]  rd_addr;
  logic [7:0]  rd_data;
  logic        release_valid, release_buffer;
  logic        stamp_write;
  logic [7:0]  stamp_addr;
  logic [23:0] stamp_value;
  logic [3:0]  epoch, stamp_epoch;
  logic        frame_start, frame_buffer;
  logic [6:0]  frame_count;
  logic        monitor_busy;

  // The builder's primitive FIFO sits beside the fit engines, far from the
  // packer. A primitive crosses in two register stages without an enable and
  // lands in a two-word slice beside the packer. The intake takes one only
  // against a credit for a place in that slice, and a freed place comes back
  // through two registers, so no path crosses the die through logic. The
  // ready is a register cleared in reset, so nothing is taken then.
  //
  // Each primitive is tagged here with the count of timebase restarts seen so
  // far. The fit_clk reset that comes with every group_clk reset empties the
  // builder before port A sees the restart, so a primitive stamped before the
  // restart is always tagged with the old count, however long it then waits.
  localparam int SLICE_WORDS = 2;
  localparam int TAGGED_BITS = $bits(primitive_t) + 4;

  logic                   intake_ready, take, slice_valid, slice_ready, slice_room;
  logic [1:0]             credits, credits_next, flight_valid, freed;
  logic [TAGGED_BITS-1:0] flight_first, flight_second;
  primitive_t             slice_prim;
  logic [3:0]             slice_epoch;

  assign take         = prim_valid && intake_ready;
  assign credits_next = credits - take + freed[1];
  assign prim_ready   = intake_ready;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      credits      <= 2'(SLICE_WORDS);
      intake_ready <= 1'b0;
      flight_valid <= '0;
      freed        <= '0;
    end else begin
      credits      <= credits_next;
      intake_ready <= credits_next != 0;
      flight_valid <= {flight_valid[0], take};
      freed        <= {freed[0], slice_valid && slice_ready};
    end

  always_ff @(posedge clk) begin
    flight_first  <= {epoch, prim};
    flight_second <= flight_first;
  end

  skid_buffer #(.WIDTH(TAGGED_BITS)) intake (
    .clk, .rst,
    .in_valid(flight_valid[1]), .in_ready(slice_room), .in_data(flight_second),
    .out_valid(slice_valid), .out_ready(slice_ready), .out_data({slice_epoch, slice_prim})
  );

  prim_packer packer (
    .clk, .rst, .flush_cycles,
    .prim_valid(slice_valid), .prim_ready(slice_ready), .prim(slice_prim), .prim_epoch(slice_epoch),
    .rd_addr, .rd_data,
    .desc_valid, .desc_take, .desc_buffer, .desc_bytes, .desc_count, .desc_sequence,
    .release_valid, .release_buffer,
    .stamp_write, .stamp_addr, .stamp_value, .stamp_epoch
  );

  udp_tx transmitter (
    .clk, .rst, .settings,
    .desc_valid, .desc_take, .desc_buffer, .desc_bytes, .desc_count, .desc_sequence,
    .rd_addr, .rd_data,
    .release_valid, .release_buffer,
    .frame_start, .frame_buffer, .frame_count,
    .arp_valid, .arp_frame, .arp_take,
    .tx_en, .tx_data
  );

  latency_monitor monitor (
    .clk, .rst, .timebase,
    .budget(latency_budget),
    .epoch,
    .stamp_write, .stamp_addr, .stamp_value, .stamp_epoch,
    .frame_start, .frame_buffer, .frame_count,
    .busy(monitor_busy),
    .sent_count, .late_count, .worst_age,
    .age_ready(age_valid), .age
  );

`ifndef SYNTHESIS
  // A scan lasts count + 3 cycles and the frame at least 8 + 46 + 6 * count,
  // so the stamps of a buffer are read before the buffer can be refilled.
  // Random power-up contents can start a frame before the first reset, so the
  // check waits for it.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk or posedge rst)
    if (rst) reset_seen <= 1'b1;

  always @(posedge clk)
    if (reset_seen && !rst && frame_start && monitor_busy)
      $error("port_a_tx: frame started while the latency scan was still busy");

  // The credits cover every place of the slice, so a word in flight always
  // finds one.
  always @(posedge clk)
    if (reset_seen && !rst && flight_valid[1] && !slice_room)
      $error("port_a_tx: primitive arrived at a full intake slice");
`endif
endmodule
