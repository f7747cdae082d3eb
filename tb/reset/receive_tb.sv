`timescale 1ns/1ps
// Port B receiver: frames in the first receive cycle after the sys_clk reset, and a reset in mid-frame
module receive_tb;
  logic rxc = 1'b0, sys_clk = 1'b0, sys_rst = 1'b1;
  logic rx_ctl = 1'b0;
  logic [3:0] rxd = '0;

  always #4 rxc = !rxc;
  initial begin
    #1.7;
    forever #4 sys_clk = !sys_clk;
  end

  logic       frame_valid, frame_last, good_frame, bad_frame, dropped_frame, clock_lost;
  logic [7:0] frame_data;

  rgmii_rx #(.ADDR_BITS(12), .LOSS_CYCLES(64), .IO_CELLS(1'b1)) dut (
    .rxc, .rx_ctl, .rxd, .sys_clk, .sys_rst,
    .frame_valid, .frame_data, .frame_last, .frame_ready(1'b1),
    .good_frame, .bad_frame, .dropped_frame, .clock_lost);

  int errors = 0, checks = 0, good = 0, bad = 0;

  task automatic check(input string what, input bit condition);
    checks++;
    if (!condition) begin
      errors++;
      $display("receive_tb: FAIL %s", what);
    end
  endtask

  // frames as they leave the buffer
  typedef byte unsigned frame_t [$];
  frame_t frames [$];
  frame_t open_frame;

  always @(posedge sys_clk) begin
    if (!sys_rst && frame_valid) begin
      open_frame.push_back(frame_data);
      if (frame_last) begin
        frames.push_back(open_frame);
        open_frame = {};
      end
    end
    if (sys_rst) open_frame = {};
    if (!sys_rst && good_frame) good++;
    if (!sys_rst && bad_frame) bad++;
  end

  // One frame sampled from the rising edge after the call: the low nibble is
  // set up 2 ns before a rising edge and the high nibble 2 ns before the
  // falling edge, as a PHY with its internal receive delay gives them. The
  // lead is the time from the call to the first setup.
  frame_t body;

  task automatic send(input int stop_after, input realtime lead);
    byte unsigned line_bytes [$];
    logic [31:0] crc;
    crc = '1;
    foreach (body[k]) crc = mac_pkg::crc32_byte(crc, body[k]);
    crc = ~crc;
    repeat (7) line_bytes.push_back(8'h55);
    line_bytes.push_back(8'hD5);
    foreach (body[k]) line_bytes.push_back(body[k]);
    for (int k = 0; k < 4; k++) line_bytes.push_back(crc[8 * k +: 8]);
    #(lead);
    foreach (line_bytes[k]) begin
      if (k >= stop_after) break;
      rx_ctl = 1'b1;
      rxd    = line_bytes[k][3:0];
      #4;
      rxd    = line_bytes[k][7:4];
      #4;
    end
    rx_ctl = 1'b0;
    rxd    = '0;
  endtask

  // The specification loses only the frames that arrive before the sys_clk
  // reset ends, so a frame starts on the first receive edge after its
  // release. The receiver's own reset ends some edges later (three for its
  // reset_sync and the time until the watchdog sees the clock), which the
  // preamble covers.
  int release_edges;

  task automatic release_and_send();
    @(negedge sys_clk);
    sys_rst = 1'b0;
    @(posedge rxc);
    fork
      send(1000, 5.9);
      begin
        release_edges = 0;
        while (dut.rx_rst) begin
          @(posedge rxc);
          release_edges++;
        end
        $display("receive_tb: receiver reset ends %0d receive edges after the sys_clk reset", release_edges + 1);
      end
    join
  endtask

  initial begin
    for (int k = 0; k < 70; k++) body.push_back(byte'(k * 29 + 3));
    repeat (10) @(posedge rxc);

    release_and_send();
    repeat (300) @(posedge sys_clk);
    check($sformatf("first-cycle frame: %0d frames, %0d good", frames.size(), good),
          frames.size() == 1 && good == 1 && frames[0] == body);

    // a sys_clk reset in the middle of a frame, and the next frame right after it
    @(posedge rxc);
    fork
      send(40, 6.0);
      begin
        #160;
        @(negedge sys_clk);
        sys_rst = 1'b1;
      end
    join
    repeat (20) @(posedge sys_clk);
    release_and_send();
    repeat (300) @(posedge sys_clk);
    check($sformatf("after the cut: %0d frames, %0d good, %0d bad", frames.size(), good, bad),
          frames.size() == 2 && good == 2 && bad == 0 && frames[1] == body);

    $display("receive_tb: %0d checks, %0d failed", checks, errors);
    if (errors != 0) $error("receive_tb: failed");
    $finish;
  end
endmodule
