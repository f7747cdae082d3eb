// sys_counters: random events at least +gap=N cycles apart, snapshots read against our own counts, two resets
module sys_counters_tb;
  localparam int EXTERNAL = 12;
  localparam int EVENTS   = 14;

  logic clk = 1'b0, rst = 1'b1;
  logic [EVENTS-1:0]         events = '0;
  logic [EXTERNAL-1:0][31:0] words = '0;
  logic        request = 1'b0, busy, read_enable = 1'b0;
  logic [4:0]  read_index = '0;
  logic [31:0] read_data;

  always #4 clk = !clk;

  sys_counters #(.EXTERNAL(EXTERNAL), .EVENTS(EVENTS)) dut (
    .clk, .rst, .events, .words, .request, .busy, .read_enable, .read_index, .read_data);

  int gap, errors = 0, checks = 0, snapshots = 0;
  int unsigned counted [EVENTS];
  int unsigned copied [EVENTS];
  int unsigned external_copy [EXTERNAL];
  int          wait_left [EVENTS];

  // events at random, each counter at least gap cycles after its last one
  always @(posedge clk)
    if (!rst)
      for (int k = 0; k < EVENTS; k++) begin
        if (events[k]) counted[k]++;
        if (wait_left[k] > 1) begin
          wait_left[k]--;
          events[k] <= 1'b0;
        end else if ($urandom_range(2) == 0) begin
          events[k]    <= 1'b1;
          wait_left[k] = gap;
        end else
          events[k] <= 1'b0;
      end

  task automatic read_word(input int index, output logic [31:0] value);
    @(negedge clk);
    read_enable = 1'b1;
    read_index  = 5'(index);
    @(negedge clk);
    read_enable = 1'b0;
    @(negedge clk);
    value = read_data;
  endtask

  // The bench counts no event while rst is high, so its counts restart with
  // the domain's.
  task automatic domain_reset(input int cycles, input bit request_after);
    @(posedge clk);
    rst <= 1'b1;
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    for (int k = 0; k < EVENTS; k++) counted[k] = 0;
    @(posedge clk);
    rst     <= 1'b0;
    request <= request_after;
  endtask

  // After a reset and before any snapshot the event words read zero and the
  // external words keep the last copy.
  task automatic check_cleared(input int round);
    logic [31:0] value;
    for (int k = 0; k < EXTERNAL + EVENTS; k++) begin
      int unsigned expected;
      expected = k < EXTERNAL ? external_copy[k] : 0;
      read_word(k, value);
      checks++;
      if (value !== expected) begin
        errors++;
        $display("sys_counters_tb: after the reset of round %0d word %0d reads %0d, expected %0d",
                 round, k, value, expected);
      end
    end
  endtask

  initial begin
    logic [31:0] value;
    if (!$value$plusargs("gap=%d", gap)) gap = 4;
    for (int k = 0; k < EVENTS; k++) begin
      counted[k]   = 0;
      wait_left[k] = 0;
    end
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    repeat (2 * EVENTS) @(posedge clk);

    for (int round = 0; round < 40; round++) begin
      // reset in mid-traffic, read before the next snapshot
      if (round == 10) begin
        domain_reset(3, 1'b0);
        repeat (2 * EVENTS) @(posedge clk);
        check_cleared(round);
      end

      // reset with a snapshot requested in the first cycle after it
      if (round == 25) begin
        for (int k = 0; k < EXTERNAL; k++) words[k] <= $urandom;
        domain_reset(5, 1'b1);
      end else begin
        repeat ($urandom_range(60, 5)) @(posedge clk);
        for (int k = 0; k < EXTERNAL; k++) words[k] <= $urandom;
        request <= 1'b1;
      end
      // the copy holds the events before the cycle in which the pass starts
      #1;
      while (!dut.start) begin
        @(posedge clk);
        #1;
      end
      for (int k = 0; k < EVENTS; k++) copied[k] = counted[k];
      for (int k = 0; k < EXTERNAL; k++) external_copy[k] = words[k];
      @(posedge clk);
      request <= 1'b0;
      #1;
      while (busy) begin
        @(posedge clk);
        #1;
      end
      for (int k = 0; k < EXTERNAL + EVENTS; k++) begin
        int unsigned expected;
        expected = k < EXTERNAL ? external_copy[k] : copied[k - EXTERNAL];
        read_word(k, value);
        checks++;
        if (value !== expected) begin
          errors++;
          $display("sys_counters_tb: snapshot %0d word %0d reads %0d, expected %0d", round, k, value, expected);
        end
      end
      snapshots++;
    end
    $display("sys_counters_tb: gap %0d, %0d snapshots, %0d errors", gap, snapshots, errors);
    $display("%s sys_counters: %0d checks passed, %0d failed", errors == 0 ? "PASS" : "FAIL", checks - errors, errors);
    if (errors != 0) $error("sys_counters_tb: snapshot mismatches");
    $finish;
  end
endmodule
