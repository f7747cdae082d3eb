// RGMII receiver of one port, from the pins to whole checked frames in sys_clk
//
// IDDRX1F cells on the PHY's receive clock give one byte per cycle. We strip
// the preamble, run the FCS and push the frame into a frame_fifo four bytes
// late, so that the FCS never enters it and the last data byte carries the
// end flag. A good frame is committed and any other one rolled back. A sys_clk
// watchdog resets this receiver alone when the receive clock stops.
module rgmii_rx
  import host_pkg::*;
#(
  parameter int ADDR_BITS   = 11,
  parameter int LOSS_CYCLES = 64,
  parameter bit IO_CELLS    = 1'b1
) (
  input  logic       rxc,
  input  logic       rx_ctl,
  input  logic [3:0] rxd,

  input  logic       sys_clk,
  input  logic       sys_rst,
  output logic       frame_valid,
  output logic [7:0] frame_data,
  output logic       frame_last,
  input  logic       frame_ready,

  output logic       good_frame,
  output logic       bad_frame,
  output logic       dropped_frame,
  output logic       clock_lost
);
  logic rx_clk;
  assign rx_clk = rxc;

  // resets in rx_clk
  logic pointer_rst, rx_rst;

  reset_sync pointer_reset (.clk(rx_clk), .rst_in(sys_rst), .rst_out(pointer_rst));
  reset_sync receiver_reset (.clk(rx_clk), .rst_in(sys_rst || clock_lost), .rst_out(rx_rst));

  // receive clock watchdog
  logic [2:0] beat;
  logic       beat_sys, beat_last;
  localparam int QUIET_BITS = $clog2(LOSS_CYCLES) + 1;
  logic [QUIET_BITS-1:0] quiet;

  always_ff @(posedge rx_clk or posedge pointer_rst)
    if (pointer_rst) beat <= '0;
    else             beat <= beat + 1'b1;

  sync_bit beat_sync (.clk(sys_clk), .rst(sys_rst), .d(beat[2]), .q(beat_sys));

  always_ff @(posedge sys_clk or posedge sys_rst)
    if (sys_rst) begin
      beat_last  <= 1'b0;
      quiet      <= '0;
      clock_lost <= 1'b1;
    end else begin
      beat_last <= beat_sys;
      if (beat_sys != beat_last)        quiet <= '0;
      else if (quiet != QUIET_BITS'(LOSS_CYCLES)) quiet <= quiet + 1'b1;
      clock_lost <= quiet == QUIET_BITS'(LOSS_CYCLES);
    end

  // DDR input cells, rising edge first
  logic [3:0] data_rise, data_fall;
  logic       ctl_rise, ctl_fall;

  // The receive clock reaches the input cells through the primary clock
  // network, up to about 1 ns after the data, which would eat the hold side
  // of the PHY's window. A fixed delay of 26 taps (about 0.65 ns) on every
  // data and control pin moves the sampling point back to the middle.
  if (IO_CELLS) begin : ddr_cells
    localparam int RX_DELAY_TAPS = 26;
    logic [4:0] pins, pin_delayed;

    assign pins = {rx_ctl, rxd};

    /* verilator lint_off PINCONNECTEMPTY */
    for (genvar i = 0; i < 5; i++) begin : pin_delay
      DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(RX_DELAY_TAPS)) delay (
        .A(pins[i]), .LOADN(1'b1), .MOVE(1'b0), .DIRECTION(1'b0),
        .Z(pin_delayed[i]), .CFLAG()
      );
    end
    /* verilator lint_on PINCONNECTEMPTY */

    for (genvar i = 0; i < 4; i++) begin : data_pin
      IDDRX1F data_ddr (.D(pin_delayed[i]), .SCLK(rx_clk), .RST(1'b0), .Q0(data_rise[i]), .Q1(data_fall[i]));
    end
    IDDRX1F control_ddr (.D(pin_delayed[4]), .SCLK(rx_clk), .RST(1'b0), .Q0(ctl_rise), .Q1(ctl_fall));

  // Fabric registers of the same latency, only for place and route without pads.
  end else begin : ddr_fabric
    logic [4:0] rise_sample, fall_sample;

    always_ff @(posedge rx_clk) rise_sample <= {rx_ctl, rxd};
    always_ff @(negedge rx_clk) fall_sample <= {rx_ctl, rxd};
    always_ff @(posedge rx_clk) begin
      {ctl_rise, data_rise} <= rise_sample;
      {ctl_fall, data_fall} <= fall_sample;
    end
  end

  logic       rx_dv, rx_er;
  logic [7:0] rx_byte;

  always_ff @(posedge rx_clk) begin
    rx_dv   <= ctl_rise;
    rx_er   <= ctl_rise ^ ctl_fall;
    rx_byte <= {data_fall, data_rise};
  end

  // frame state
  typedef enum logic [2:0] {IDLE, PREAMBLE, BODY, SKIP, CLOSE, DECIDE} state_t;

  state_t      state;
  logic [31:0] crc;
  logic [10:0] length;
  logic [4:0][7:0] held;
  logic        errored, too_long, overflow;
  logic        push, commit, rollback, wr_full;
  logic [8:0]  push_data;
  logic        frame_good;
  logic        good_event, bad_event, dropped_event;

  assign frame_good = !errored && !too_long && !overflow && length >= 11'd64 && crc == CRC_RESIDUE;

  always_ff @(posedge rx_clk or posedge rx_rst)
    if (rx_rst) begin
      state    <= IDLE;
      crc      <= '1;
      length   <= '0;
      errored  <= 1'b0;
      too_long <= 1'b0;
      overflow <= 1'b0;
      push     <= 1'b0;
      commit   <= 1'b0;
      rollback <= 1'b1;
      push_data <= '0;
      held     <= '0;
      good_event    <= 1'b0;
      bad_event     <= 1'b0;
      dropped_event <= 1'b0;
    end else begin
      push     <= 1'b0;
      commit   <= 1'b0;
      rollback <= 1'b0;
      good_event    <= 1'b0;
      bad_event     <= 1'b0;
      dropped_event <= 1'b0;
      if (push && wr_full) overflow <= 1'b1;

      case (state)
        IDLE:
          if (rx_dv && rx_byte == 8'h55)      state <= PREAMBLE;
          else if (rx_dv && rx_byte == 8'hD5) state <= BODY;
          else if (rx_dv)                     state <= SKIP;

        PREAMBLE:
          if (!rx_dv)                 state <= IDLE;
          else if (rx_byte == 8'hD5)  state <= BODY;
          else if (rx_byte != 8'h55)  state <= SKIP;

        BODY:
          if (rx_dv) begin
            crc  <= mac_pkg::crc32_byte(crc, rx_byte);
            held <= {held[3:0], rx_byte};
            if (rx_er) errored <= 1'b1;
            if (length == 11'(MAX_FRAME + 4)) too_long <= 1'b1;
            else                              length <= length + 1'b1;

            // a byte enters the buffer once four more have followed it
            if (length >= 11'd5 && !too_long) begin
              push      <= 1'b1;
              push_data <= {1'b0, held[4]};
            end
          end else begin
            state <= CLOSE;
            if (length >= 11'd5 && !too_long) begin
              push      <= 1'b1;
              push_data <= {1'b1, held[4]};
            end
          end

        SKIP:
          if (!rx_dv) state <= IDLE;

        // wait one cycle so the last push has reached the write pointer
        CLOSE:
          state <= DECIDE;

        DECIDE: begin
          state         <= rx_dv ? SKIP : IDLE;
          commit        <= frame_good;
          rollback      <= !frame_good;
          good_event    <= frame_good;
          bad_event     <= !frame_good && !(too_long || overflow);
          dropped_event <= !frame_good && (too_long || overflow);
          crc      <= '1;
          length   <= '0;
          errored  <= 1'b0;
          too_long <= 1'b0;
          overflow <= 1'b0;
        end

        default: state <= IDLE;
      endcase
    end

  // frame buffer
  frame_fifo #(.ADDR_BITS(ADDR_BITS)) buffer (
    .wr_clk(rx_clk), .wr_rst(pointer_rst),
    .push, .push_data, .commit, .rollback, .wr_full,
    .rd_clk(sys_clk), .rd_rst(sys_rst),
    .rd_valid(frame_valid), .rd_data({frame_last, frame_data}), .rd_ready(frame_ready));

  // frame events into sys_clk, at most one per frame

  pulse_sync good_sync (.src_clk(rx_clk), .src_rst(pointer_rst), .src_pulse(good_event),
                        .dst_clk(sys_clk), .dst_rst(sys_rst), .dst_pulse(good_frame));
  pulse_sync bad_sync (.src_clk(rx_clk), .src_rst(pointer_rst), .src_pulse(bad_event),
                       .dst_clk(sys_clk), .dst_rst(sys_rst), .dst_pulse(bad_frame));
  pulse_sync dropped_sync (.src_clk(rx_clk), .src_rst(pointer_rst), .src_pulse(dropped_event),
                           .dst_clk(sys_clk), .dst_rst(sys_rst), .dst_pulse(dropped_frame));
endmodule
