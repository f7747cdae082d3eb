// ZBT SRAM controller: write-first arbiter, command and data pipeline, pins
//
// Every cycle carries one read, one write or a deselect, because a ZBT part
// takes the write data two clocks after the address, in the same bus cycle in
// which a read would return its data. Writes win, but a read that has waited
// READ_STARVE cycles takes the next slot, and a deselect separates every turn
// of the bus between a read and a write. The SRAM clock is sys_clk inverted,
// so the SRAM samples every output in the middle of its 8 ns data eye, and
// read data comes back READ_CAPTURE_CYCLES after the read address leaves its
// I/O register.
module zbt_controller
  import buffer_pkg::*;
#(
  parameter bit IO_CELLS       = 1'b1,
  parameter bit WRITE_READ_GAP = 1'b1,
  parameter bit READ_WRITE_GAP = 1'b1
) (
  input  logic                      clk,
  input  logic                      rst,

  input  logic                      write_request,
  input  logic [SRAM_ADDR_BITS-1:0] write_addr,
  input  logic [35:0]               write_data,
  output logic                      write_grant,
  output logic                      write_held,

  input  logic                      read_request,
  input  logic [SRAM_ADDR_BITS-1:0] read_addr,
  output logic                      read_grant,
  output logic                      return_valid,
  output logic [35:0]               return_data,

  output logic                      sram_clk,
  output logic [18:0]               sram_addr,
  output logic [35:0]               sram_dq_out,
  output logic [35:0]               sram_dq_t,
  input  logic [35:0]               sram_dq_in,
  output logic                      sram_ce_n,
  output logic                      sram_we_n,
  output logic                      sram_oe_n,
  output logic                      sram_adv_ld,
  output logic                      sram_cke_n,
  output logic [3:0]                sram_bw_n
);
  // arbiter
  logic [2:0] starve;
  logic       starved, last_write, last_read, write_wanted, turn_held;

  // Both bus turns need a deselect in between. Our write data drivers stay on
  // for half a clock after the SRAM has taken the data, while the SRAM turns
  // its own on 1 ns after the clock when a read follows (WRITE_READ_GAP). The
  // SRAM lets go of the bus up to tKQHZ after the edge that ends a read's
  // data, later than our drivers come on for a write issued in the next cycle
  // (READ_WRITE_GAP). A write held for the turn also keeps reads out of that
  // cycle, or a stream of reads would hold it forever. The write grant looks
  // only at registers, because it enables every stage of the writer, and at
  // the reset, so that no request is taken while the controller is in reset.
  assign write_wanted = write_request && !starved && !rst;
  assign turn_held    = READ_WRITE_GAP && last_read;
  assign write_grant  = write_wanted && !turn_held;
  assign write_held   = starved || turn_held;
  assign read_grant   = read_request && !write_wanted && !(WRITE_READ_GAP && last_write) && !rst;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      last_write <= 1'b0;
      last_read  <= 1'b0;
    end else begin
      last_write <= write_grant;
      last_read  <= read_grant;
    end

  // A waiting read does not count the turn cycle after a read, so that the
  // turn does not take a write slot as well. Once set, starved holds until
  // the read is granted, which takes a second cycle when the turn gap follows
  // the last write.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      starve  <= '0;
      starved <= 1'b0;
    end else if (read_grant || !read_request) begin
      starve  <= '0;
      starved <= 1'b0;
    end else if (!turn_held) begin
      if (!starved) starve <= starve + 1'b1;
      if (starve == 3'(READ_STARVE - 1)) starved <= 1'b1;
    end

  // command register
  logic                      command_ce_n, command_we_n;
  logic [SRAM_ADDR_BITS-1:0] command_addr;
  logic [2:0][35:0]          data_delay;
  logic [1:0]                write_delay;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      command_ce_n <= 1'b1;
      command_we_n <= 1'b1;
    end else begin
      command_ce_n <= !(write_grant || read_grant);
      command_we_n <= !write_grant;
    end

  // A write that has left the command register reaches the SRAM, because the
  // output cells are never reset, so it gets its data even when the reset
  // comes in between. Only the first stage is reset, together with the
  // command register whose write it cancels.
  logic write_first;

  always_ff @(posedge clk or posedge rst)
    if (rst) write_first <= 1'b0;
    else     write_first <= write_grant;

  always_ff @(posedge clk)
    write_delay <= {write_delay[0], write_first};

  always_ff @(posedge clk) begin
    command_addr <= write_grant ? write_addr : read_addr;
    data_delay   <= {data_delay[1:0], write_data};
  end

  // Write data reaches the pins two cycles after its address, and the
  // tristate control (high for off) is loaded on the same edge as the data.
  logic dq_off_next;

  assign dq_off_next = !write_delay[1];

  // read return, aligned with the input registers
  localparam int RETURN_STAGES = 3 + READ_CAPTURE_CYCLES;
  logic [RETURN_STAGES-1:0] return_delay;

  always_ff @(posedge clk or posedge rst)
    if (rst) return_delay <= '0;
    else     return_delay <= {return_delay[RETURN_STAGES-2:0], read_grant};

  assign return_valid = return_delay[RETURN_STAGES-1];

  // constant controls: no burst, clock always enabled, all bytes written
  assign sram_oe_n   = 1'b0;
  assign sram_adv_ld = 1'b0;
  assign sram_cke_n  = 1'b0;
  assign sram_bw_n   = '0;

  // pins
  if (IO_CELLS) begin : io_cells
    ODDRX1F clock_out (.SCLK(clk), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(sram_clk));
    ODDRX1F ce_out (.SCLK(clk), .RST(1'b0), .D0(command_ce_n), .D1(command_ce_n), .Q(sram_ce_n));
    ODDRX1F we_out (.SCLK(clk), .RST(1'b0), .D0(command_we_n), .D1(command_we_n), .Q(sram_we_n));

    for (genvar i = 0; i < SRAM_ADDR_BITS; i++) begin : addr_pin
      ODDRX1F addr_out (.SCLK(clk), .RST(1'b0), .D0(command_addr[i]), .D1(command_addr[i]), .Q(sram_addr[i]));
    end

    logic [35:0] fall_sample;

    for (genvar i = 0; i < 36; i++) begin : dq_pin
      ODDRX1F data_out (.SCLK(clk), .RST(1'b0), .D0(data_delay[2][i]), .D1(data_delay[2][i]), .Q(sram_dq_out[i]));
      tristate_register data_off (.clk, .off_next(dq_off_next), .off(sram_dq_t[i]));
      IDDRX1F data_in (.SCLK(clk), .RST(1'b0), .D(sram_dq_in[i]), .Q0(return_data[i]), .Q1(fall_sample[i]));
    end

    // falling-edge samples are not used
    logic unused_fall;
    assign unused_fall = ^fall_sample;
  end else begin : fabric_registers
    // Out of context there are no pads to hold I/O cells, so plain registers
    // stand in for them with the same latency.
    logic [35:0] capture;

    assign sram_clk = 1'b0;

    always_ff @(posedge clk) begin
      sram_ce_n   <= command_ce_n;
      sram_we_n   <= command_we_n;
      sram_addr   <= command_addr;
      sram_dq_out <= data_delay[2];
      sram_dq_t   <= {36{dq_off_next}};
      capture     <= sram_dq_in;
      return_data <= capture;
    end
  end
endmodule
