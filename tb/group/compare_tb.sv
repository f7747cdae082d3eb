`timescale 1ns/1ps
// Reference and present group unit side by side on the same random hit stream
module compare_tb;
  import rich_pkg::*;
  import group_pkg::*;

  logic group_clk = 0, fit_clk = 0;
  logic group_rst = 1, fit_rst = 1;
  group_config_t cfg = GROUP_CONFIG_DEFAULT;

  logic               hit_valid = 0;
  merged_hit_t        hit = '0;
  logic signed [15:0] hit_x = 0, hit_y = 0;
  logic [23:0]        hit_stamp = 0;
  logic [7:0]         engine_ready = '1;
  logic               meta_ready = 1;

  // outputs of both units
  logic            ready_old, ready_new, meta_valid_old, meta_valid_new;
  logic            event_valid_old, event_valid_new;
  logic [6:0]      event_hits_old, event_hits_new;
  logic [7:0][35:0] data_old, data_new;
  logic [7:0]      valid_old, valid_new;
  event_meta_t     meta_old, meta_new;
  group_counters_t counters_old, counters_new;

  old_group_unit reference (
    .group_clk, .group_rst, .cfg, .hit_valid, .hit_ready(ready_old), .hit, .hit_x, .hit_y, .hit_stamp,
    .fit_clk, .fit_rst, .engine_data(data_old), .engine_valid(valid_old), .engine_ready,
    .meta(meta_old), .meta_valid(meta_valid_old), .meta_ready, .counters(counters_old),
    .event_valid(event_valid_old), .event_hits(event_hits_old));

  group_unit dut (
    .group_clk, .group_rst, .cfg, .hit_valid, .hit_ready(ready_new), .hit, .hit_x, .hit_y, .hit_stamp, .hit_stall(1'b0),
    .fit_clk, .fit_rst, .engine_data(data_new), .engine_valid(valid_new), .engine_ready,
    .meta(meta_new), .meta_valid(meta_valid_new), .meta_ready, .counters(counters_new),
    .event_valid(event_valid_new), .event_hits(event_hits_new));

  always #5 group_clk = ~group_clk;
  initial begin #2.1; forever #6.667 fit_clk = ~fit_clk; end

  // +plant spoils one bit of the 200th engine word of the present unit, which
  // the comparison must report
  bit plant = 0;
  int words = 0;
  logic [7:0][35:0] data_seen;

  always_comb begin
    data_seen = data_new;
    if (plant && words == 200) data_seen[0][0] = !data_new[0][0];
  end

  // group_clk ports in every group_clk cycle, fit_clk ports in every fit_clk
  // cycle, data only while valid
  int group_differences = 0, fit_differences = 0, group_cycles = 0, fit_cycles = 0;
  int events = 0, stalls = 0;

  always @(posedge group_clk) begin
    group_cycles++;
    if (event_valid_old) events++;
    if (hit_valid && !ready_old) stalls++;
    if (ready_old !== ready_new || counters_old !== counters_new ||
        event_valid_old !== event_valid_new ||
        (event_valid_old && event_hits_old !== event_hits_new)) begin
      if (group_differences < 10)
        $display("%t ERROR group_clk outputs differ: ready %b %b, events %0d %0d", $time,
                 ready_old, ready_new, counters_old.events, counters_new.events);
      group_differences++;
    end
  end

  always @(posedge fit_clk) begin
    fit_cycles++;
    if (valid_new[0] && engine_ready[0]) words++;
    for (int e = 0; e < 8; e++)
      if (valid_old[e] !== valid_new[e] || (valid_old[e] && data_old[e] !== data_seen[e])) begin
        if (fit_differences < 10)
          $display("%t ERROR engine %0d: valid %b %b, word %h %h", $time, e,
                   valid_old[e], valid_new[e], data_old[e], data_seen[e]);
        fit_differences++;
      end
    if (meta_valid_old !== meta_valid_new || (meta_valid_old && meta_old !== meta_new)) begin
      if (fit_differences < 10) $display("%t ERROR metadata differs", $time);
      fit_differences++;
    end
  end

  // back pressure, the same on both units
  int busy = 0;

  always @(posedge fit_clk) begin
    for (int e = 0; e < 8; e++)
      engine_ready[e] <= busy == 0 || ($urandom % 100) >= busy;
    meta_ready <= busy == 0 || ($urandom % 100) >= busy / 2;
  end

  // hit stream: events of 1 to 70 hits with gaps that open new events, run
  // into the next slot or skip slots, pauses past the idle close, and now and
  // then a reset of either domain
  int slot = 100, tdc_time = 0, hits_sent = 0;

  task automatic advance(int ticks);
    tdc_time += ticks;
    while (tdc_time >= SLOT_TICKS) begin
      tdc_time -= SLOT_TICKS;
      slot++;
    end
  endtask

  task automatic send(int hits);
    for (int k = 0; k < hits; k++) begin
      if (k > 0) advance($urandom_range(0, 4));
      @(posedge group_clk) #1;
      while ($urandom_range(0, 99) < 10) @(posedge group_clk) #1;
      hit_valid = 1'b1;
      hit.slot = 24'(slot);
      hit.tdc_time = 16'(tdc_time);
      hit.damage = 4'($urandom_range(0, 15) == 0 ? $urandom : 0);
      hit.channel = 9'($urandom);
      hit_x = 16'($urandom);
      hit_y = 16'($urandom);
      hit_stamp = 24'($urandom);
      do @(posedge group_clk); while (!ready_old);
      #1 hit_valid = 1'b0;
      hits_sent++;
    end
  endtask

  int seed = 1, target = 20000;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("hits=%d", target));
    void'($value$plusargs("busy=%d", busy));
    plant = $test$plusargs("plant");
    void'($urandom(seed));
    cfg.window   = 16'($urandom_range(5, 30));
    cfg.min_hits = 7'($urandom_range(1, 6));
    #100 group_rst = 0;
    #37 fit_rst = 0;
    while (hits_sent < target) begin
      int kind;
      send($urandom_range(0, 9) == 0 ? $urandom_range(60, 70) : $urandom_range(1, 30));
      kind = $urandom_range(0, 99);
      if (kind < 3) advance(SLOT_TICKS + $urandom_range(0, 3 * SLOT_TICKS));
      else if (kind < 10) advance($urandom_range(SLOT_TICKS / 2, SLOT_TICKS));
      else advance($urandom_range(int'(cfg.window) - 3, int'(cfg.window) + 40));
      if (kind == 50) repeat ($urandom_range(1000, 1100)) @(posedge group_clk);
      kind = $urandom_range(0, 999);
      if (kind < 3) fork begin #($urandom_range(0, 300)) group_rst = 1; #($urandom_range(20, 400)) group_rst = 0; end join_none
      else if (kind < 6) fork begin #($urandom_range(0, 300)) fit_rst = 1; #($urandom_range(20, 400)) fit_rst = 0; end join_none
    end
    repeat (2000) @(posedge group_clk);
    $display("compared %0d group_clk and %0d fit_clk cycles, %0d hits, %0d events, %0d stalls, window %0d, min_hits %0d",
             group_cycles, fit_cycles, hits_sent, events, stalls, cfg.window, cfg.min_hits);
    if (group_differences == 0 && fit_differences == 0) $display("PASS");
    else $display("FAIL: %0d group_clk and %0d fit_clk cycles differ", group_differences, fit_differences);
    $finish;
  end
endmodule
