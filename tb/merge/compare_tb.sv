`timescale 1ns/1ps
// Reference and present merge unit side by side on the same random link traffic
module compare_tb;
  import rich_pkg::*;
  import merge_pkg::*;

  logic group_clk = 0, sys_clk = 0;
  logic [3:0] link_clk = 0;
  logic group_rst = 1, sys_rst = 1;
  logic [3:0] link_rst = '1;
  group_config_t cfg = GROUP_CONFIG_DEFAULT;

  logic [3:0] q_start = 0, q_push = 0, q_end = 0, q_keep = 0, q_cancel = 0;
  logic [3:0][31:0] q_word = '0;
  logic [3:0][35:0] q_header = '0;
  logic [3:0] link_up = 0, sob_valid = 0;
  logic [3:0][23:0] sob_slot = '0;
  logic hit_ready = 1, sram_ready = 1;

  // outputs of both units
  logic [3:0] q_full_old, q_full_new;
  logic hit_valid_old, hit_valid_new, sram_valid_old, sram_valid_new, mark_old, mark_new;
  merged_hit_t hit_old, hit_new, sram_hit_old, sram_hit_new;
  logic signed [15:0] x_old, y_old, x_new, y_new;
  logic [23:0] stamp_old, stamp_new;
  logic [31:0] timebase_old, timebase_new;
  merge_counters_t counters_old, counters_new;

  old_merge_unit reference (
    .group_clk, .group_rst, .cfg, .link_clk, .link_rst, .q_start, .q_push, .q_end, .q_keep, .q_cancel,
    .q_word, .q_header, .q_full(q_full_old), .link_up, .sob_valid, .sob_slot, .sys_clk, .sys_rst,
    .map_we(1'b0), .map_addr(11'd0), .map_data(32'd0),
    .hit_valid(hit_valid_old), .hit_ready, .hit(hit_old), .hit_x(x_old), .hit_y(y_old), .hit_stamp(stamp_old),
    .sram_valid(sram_valid_old), .sram_ready, .sram_hit(sram_hit_old), .sram_slot_mark(mark_old),
    .timebase(timebase_old), .counters(counters_old));

  merge_unit dut (
    .group_clk, .group_rst, .cfg, .link_clk, .link_rst, .q_start, .q_push, .q_end, .q_keep, .q_cancel,
    .q_word, .q_header, .q_full(q_full_new), .link_up, .sob_valid, .sob_slot, .sys_clk, .sys_rst,
    .map_we(1'b0), .map_addr(11'd0), .map_data(32'd0),
    .hit_valid(hit_valid_new), .hit_ready, .hit(hit_new), .hit_x(x_new), .hit_y(y_new), .hit_stamp(stamp_new),
    .sram_valid(sram_valid_new), .sram_ready, .sram_hit(sram_hit_new), .sram_slot_mark(mark_new),
    .timebase(timebase_new), .counters(counters_new));

  always #5 group_clk = ~group_clk;
  always #4 sys_clk = ~sys_clk;
  always #6.25 link_clk[0] = ~link_clk[0];
  initial begin #1.3; forever #6.2 link_clk[1] = ~link_clk[1]; end
  initial begin #2.9; forever #6.3 link_clk[2] = ~link_clk[2]; end
  initial begin #4.1; forever #6.27 link_clk[3] = ~link_clk[3]; end

  // streams of both units, compared in order
  typedef logic [$bits(merged_hit_t):0] sram_word_t;
  typedef logic [$bits(merged_hit_t)+55:0] hit_word_t;
  sram_word_t sram_old_q[$], sram_new_q[$];
  hit_word_t  hit_old_q[$], hit_new_q[$];
  int errors = 0, stamp_errors = 0, marks = 0, hits = 0, unplaced = 0;
  int ready_busy = 0;

  // Every output port, every group_clk cycle: the words of both streams
  // (data only while valid), q_full, the counters and the timebase.
  int cycle_differences = 0;
  logic [3:0] q_full_old_seen, q_full_new_seen;
  // +plant spoils one bit of the 100th word of the present unit, which the
  // comparison must report
  bit plant = 0;
  int new_words = 0;
  merged_hit_t sram_hit_seen;
  always_comb sram_hit_seen = sram_hit_new ^ ((plant && new_words == 100) ? merged_hit_t'(1) : merged_hit_t'(0));
  always @(posedge group_clk) if (sram_valid_new && sram_ready) new_words++;

  always @(posedge group_clk) begin
    logic same;
    same = {sram_valid_old, sram_valid_old ? {sram_hit_old, mark_old} : sram_word_t'(0)} ==
           {sram_valid_new, sram_valid_new ? {sram_hit_seen, mark_new} : sram_word_t'(0)} &&
           {hit_valid_old, hit_valid_old ? {hit_old, x_old, y_old, stamp_old} : hit_word_t'(0)} ==
           {hit_valid_new, hit_valid_new ? {hit_new, x_new, y_new, stamp_new} : hit_word_t'(0)} &&
           counters_old == counters_new && timebase_old == timebase_new;
    if (!same) begin
      if (cycle_differences < 10) $display("%t ERROR outputs differ in this cycle", $time);
      cycle_differences++;
    end
  end

  // q_full belongs to link_clk, so it is compared on each link's own edge
  int full_differences = 0;
  for (genvar g = 0; g < 4; g++) begin : full_check
    always @(posedge link_clk[g])
      if (q_full_old[g] !== q_full_new[g]) begin
        if (full_differences < 10) $display("%t ERROR q_full[%0d] differs", $time, g);
        full_differences++;
      end
  end

  always @(posedge group_clk) begin
    if (sram_valid_old && sram_ready) sram_old_q.push_back({sram_hit_old, mark_old});
    if (sram_valid_new && sram_ready) sram_new_q.push_back({sram_hit_seen, mark_new});
    if (hit_valid_old && hit_ready)   hit_old_q.push_back({hit_old, x_old, y_old, stamp_old});
    if (hit_valid_new && hit_ready)   hit_new_q.push_back({hit_new, x_new, y_new, stamp_new});
  end

  always @(negedge group_clk) begin
    while (sram_old_q.size() > 0 && sram_new_q.size() > 0) begin
      sram_word_t a, b;
      a = sram_old_q.pop_front(); b = sram_new_q.pop_front();
      if (a[0]) marks++; else hits++;
      if (a != b) begin
        if (errors < 20) $display("%t ERROR sram stream: old %h new %h", $time, a, b);
        errors++;
      end
    end
    while (hit_old_q.size() > 0 && hit_new_q.size() > 0) begin
      hit_word_t a, b;
      a = hit_old_q.pop_front(); b = hit_new_q.pop_front();
      if (a[$bits(hit_word_t)-1:24] != b[$bits(hit_word_t)-1:24]) begin
        if (errors < 20) $display("%t ERROR hit stream: old %h new %h", $time, a, b);
        errors++;
      end else if (a[23:0] != b[23:0]) begin
        if (stamp_errors < 5) $display("%t ERROR stamp differs: old %0d new %0d", $time, a[23:0], b[23:0]);
        stamp_errors++; errors++;
      end
    end
  end

  // back pressure, the same on both units
  always @(posedge group_clk) begin
    hit_ready  <= ready_busy == 0 || ($urandom % 100) >= ready_busy;
    sram_ready <= ready_busy == 0 || ($urandom % 100) >= ready_busy / 2;
  end

  // ---------------------------------------------------------------------
  // link traffic

  localparam int SLOT_NS = 6400;
  localparam int GOOD = 0, BAD = 1, CANCEL = 2, LOST = 3, GOOD_DOWN = 4;

  typedef struct {
    int start_ns;
    int slot;          // header slot
    int report;        // SOB number seen by the tracker
    int kind;
    int n;
    int times[254];
    int down_slots;    // LOST and GOOD_DOWN: slots the link stays down
  } burst_t;

  mailbox #(burst_t) plan [4];
  int busy_until [4];

  task automatic sob_pulse(int l, int number);
    @(posedge group_clk) #1;
    if (link_up[l]) begin
      sob_valid[l] = 1'b1;
      sob_slot[l] = 24'(number);
    end
    @(posedge group_clk) #1;
    sob_valid[l] = 1'b0;
  endtask

  task automatic go_down(int l, int slots);
    @(posedge group_clk) #1; link_up[l] = 1'b0;
    #($urandom_range(20, 200));
    link_rst[l] = 1'b1;
    #(slots * SLOT_NS);
    link_rst[l] = 1'b0;
    #($urandom_range(100, 400));
    @(posedge group_clk) #1; link_up[l] = 1'b1;
  endtask

  task automatic run_burst(int l, burst_t b);
    int stop;
    stop = b.kind == LOST ? $urandom_range(0, b.n) : b.n;
    fork sob_pulse(l, b.report); join_none
    @(posedge link_clk[l]) #1; q_start[l] = 1'b1;
    @(posedge link_clk[l]) #1; q_start[l] = 1'b0;
    for (int k = 0; k < stop; k++) begin
      @(posedge link_clk[l]) #1;
      q_push[l] = 1'b1;
      q_word[l] = {1'b0, 3'(k % 8), 3'b000, 9'(k + 16 * l), 16'(b.times[k])};
      @(posedge link_clk[l]) #1; q_push[l] = 1'b0;
    end
    if (b.kind == LOST) begin
      go_down(l, b.down_slots);
      return;
    end
    @(posedge link_clk[l]) #1;
    q_header[l] = {1'b1, b.kind == BAD, 2'b00, 8'(b.n), 24'(b.slot)};
    case (b.kind)
      GOOD, GOOD_DOWN: begin q_end[l] = 1'b1; q_keep[l] = 1'b1; end
      BAD:             q_end[l] = 1'b1;
      default:         q_cancel[l] = 1'b1;
    endcase
    @(posedge link_clk[l]) #1; q_end[l] = 1'b0; q_keep[l] = 1'b0; q_cancel[l] = 1'b0;
    if (b.kind == GOOD_DOWN) go_down(l, b.down_slots);
  endtask

  for (genvar g = 0; g < 4; g++) begin : driver
    initial begin
      burst_t b;
      plan[g] = new();
      forever begin
        plan[g].get(b);
        if ($time < b.start_ns) #(b.start_ns - $time);
        run_burst(g, b);
      end
    end
  end

  // random times in one of three shapes; equal times are common on purpose
  function automatic void make_times(ref int times[254], input int n, input int shape);
    int t = shape == 2 ? $urandom_range(0, 63000) : 0;
    for (int k = 0; k < n; k++) begin
      case (shape)
        0: t += $urandom_range(0, 500);
        1: t += ($urandom % 4 == 0) ? 1 : 0;
        default: t += $urandom_range(0, 3);
      endcase
      if (t > 63999) t = 63999;
      times[k] = t;
    end
  endfunction

  int next_number [4];
  int board_down [4];     // slots left in an outage planned by the scenario
  int seed_value = 1, slots_run = 200;

  initial begin
    int shared_times[254];
    int shape, full;
    void'($value$plusargs("seed=%d", seed_value));
    void'($value$plusargs("slots=%d", slots_run));
    void'($value$plusargs("busy=%d", ready_busy));
    plant = $test$plusargs("plant");
    void'($urandom(seed_value));
    for (int l = 0; l < 4; l++) begin next_number[l] = 1000; board_down[l] = 0; end

    #100; group_rst = 0; sys_rst = 0;
    #50;  link_rst = 0; link_up = '1;
    #300;

    for (int s = 0; s < slots_run; s++) begin
      int base, all_down, renumber;
      base     = int'($time);
      all_down = int'($urandom % 100 < 2);
      renumber = int'($urandom % 100 < 2);
      full  = $urandom % 100 < 8;
      shape = $urandom % 3;
      make_times(shared_times, 254, shape);

      // every board renumbers at once, sometimes by more than 2^23
      if (renumber) begin
        int jump;
        jump = ($urandom % 2) ? 8388608 + $urandom_range(1, 5000) : $urandom_range(2, 40);
        for (int l = 0; l < 4; l++) next_number[l] = (next_number[l] + jump) % (1 << 24);
      end

      for (int l = 0; l < 4; l++) begin
        burst_t b;
        int r;
        r = $urandom % 1000;
        if (board_down[l] > 0) begin
          board_down[l]--;
          next_number[l] = (next_number[l] + 1) % (1 << 24);
          continue;
        end
        b.slot = next_number[l];
        b.report = b.slot;
        b.kind = GOOD;
        b.down_slots = 0;
        b.n = full ? $urandom_range(200, 254) : $urandom_range(0, 30);
        if ($urandom % 5 == 0) b.times = shared_times;
        else make_times(b.times, b.n, $urandom % 3);
        b.start_ns = base + $urandom_range(0, 600);
        if (b.n > 2 && $urandom % 40 == 0) begin                            // broken burst order
          int k, t;
          k = $urandom_range(0, b.n - 2);
          t = b.times[k]; b.times[k] = b.times[b.n - 1] + 7; b.times[b.n - 1] = t;
        end

        if (all_down) begin
          b.kind = LOST; b.down_slots = 3 + $urandom_range(0, 6);
          board_down[l] = b.down_slots + 1;
        end else if (r < 30) begin
          b.kind = LOST; b.down_slots = $urandom_range(1, 4);
          board_down[l] = b.down_slots;
        end else if (r < 45) begin
          b.kind = GOOD_DOWN; b.down_slots = $urandom_range(1, 3);
          board_down[l] = b.down_slots;
        end else if (r < 80) b.start_ns = base + $urandom_range(2100, 4000);   // late
        else if (r < 110) b.kind = BAD;
        else if (r < 130) b.kind = CANCEL;
        else if (r < 150) begin b.kind = BAD; b.report = b.slot ^ 24'h000400; end  // damaged SOB number
        else if (r < 165) begin
          next_number[l] = (next_number[l] + 1) % (1 << 24);                  // board skips a slot
          next_number[l] = (next_number[l] + 1) % (1 << 24);
          continue;
        end else if (r < 175) begin                                         // one board renumbers
          next_number[l] = (next_number[l] + $urandom_range(2, 9)) % (1 << 24);
          b.slot = next_number[l]; b.report = b.slot;
        end
        if (b.start_ns < busy_until[l]) b.start_ns = busy_until[l];
        busy_until[l] = b.start_ns + 200 + 25 * b.n;
        plan[l].put(b);
        next_number[l] = (next_number[l] + 1) % (1 << 24);
      end
      #(SLOT_NS - (int'($time) - base));
    end

    // drain
    #(40 * SLOT_NS);
    hit_ready = 1; sram_ready = 1;
    ready_busy = 0;
    #(20 * SLOT_NS);

    if (sram_old_q.size() != sram_new_q.size() || hit_old_q.size() != hit_new_q.size()) begin
      $display("ERROR unmatched words: sram old %0d new %0d, hit old %0d new %0d",
               sram_old_q.size(), sram_new_q.size(), hit_old_q.size(), hit_new_q.size());
      errors++;
    end
    if (counters_old != counters_new) begin
      $display("ERROR counters differ");
      errors++;
    end
    $display("old: slots %0d late %0d old %0d order %0d queue %0d damage %0d %0d %0d %0d",
             counters_old.slots, counters_old.late_bursts, counters_old.old_headers, counters_old.order_errors,
             counters_old.queue_errors, counters_old.damage_slots[0], counters_old.damage_slots[1],
             counters_old.damage_slots[2], counters_old.damage_slots[3]);
    $display("new: slots %0d late %0d old %0d order %0d queue %0d damage %0d %0d %0d %0d",
             counters_new.slots, counters_new.late_bursts, counters_new.old_headers, counters_new.order_errors,
             counters_new.queue_errors, counters_new.damage_slots[0], counters_new.damage_slots[1],
             counters_new.damage_slots[2], counters_new.damage_slots[3]);
    $display("compared %0d marks and %0d hits, %0d stamps differ, %0d cycles differ, %0d q_full differences", marks, hits, stamp_errors, cycle_differences, full_differences);
    if (cycle_differences != 0 || full_differences != 0) errors++;
    if (errors == 0 && marks > 0) $display("PASS seed %0d", seed_value);
    else $display("FAIL seed %0d: %0d errors", seed_value, errors);
    $finish;
  end
endmodule
