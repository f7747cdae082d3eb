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
  // packer. A primitive crosses in two register stages without an enable
  // straight into the packer's input register, which loads whenever it is
  // free. The intake takes one only when that register was free and nothing
  // was on its way in the cycle before, so the packer's ready reaches the
  // far end through one register and no path crosses the die through logic.
  // The ready register is cleared in reset, so nothing is taken then.
  //
  // Each primitive is tagged here with the count of timebase restarts seen so
  // far. The fit_clk reset that comes with every group_clk reset empties the
  // builder before port A sees the restart, so a primitive stamped before the
  // restart is always tagged with the old count, however long it then waits.
  logic                          intake_ready, take, packer_ready;
  logic [1:0]                    flight_valid;
  logic [$bits(primitive_t)+3:0] flight_first, flight_second;
  primitive_t                    flight_prim;
  logic [3:0]                    flight_epoch;

  assign take       = prim_valid && intake_ready;
  assign prim_ready = intake_ready;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      intake_ready <= 1'b0;
      flight_valid <= '0;
    end else begin
      intake_ready <= packer_ready && !take && flight_valid == '0;
      flight_valid <= {flight_valid[0], take};
    end

  always_ff @(posedge clk) begin
    flight_first  <= {epoch, prim};
    flight_second <= flight_first;
  end

  assign {flight_epoch, flight_prim} = flight_second;

  prim_packer packer (
    .clk, .rst, .flush_cycles,
    .prim_valid(flight_valid[1]), .prim_ready(packer_ready), .prim(flight_prim), .prim_epoch(flight_epoch),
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

  // A primitive in flight always finds the packer's input register free.
  always @(posedge clk)
    if (reset_seen && !rst && flight_valid[1] && !packer_ready)
      $error("port_a_tx: primitive arrived at a full packer input register");
`endif
endmodule
