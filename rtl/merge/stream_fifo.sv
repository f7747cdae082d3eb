// Small first-word-fall-through queue in registers
module stream_fifo #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic [4:0]       free,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);
  logic [WIDTH-1:0] slots [8];
  logic [2:0]       head, tail;
  logic [3:0]       count;
  logic             take;

  assign free      = 5'd8 - {1'b0, count};
  assign out_valid = count != 0;
  assign take      = out_valid && out_ready;

  always_ff @(posedge clk)
    if (in_valid) slots[tail] <= in_data;

  // The head word is kept in a register, loaded from the input when it
  // becomes the head at once and from the next slot otherwise, so the reader
  // sees a flip-flop output instead of the LUT RAM read path.
  always_ff @(posedge clk)
    if (count == 4'd0 || (take && count == 4'd1)) begin
      if (in_valid) out_data <= in_data;
    end else if (take) begin
      out_data <= slots[head + 3'd1];
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      if (in_valid)              tail <= tail + 1'b1;
      if (take) head <= head + 1'b1;
      count <= count + {3'b000, in_valid} - {3'b000, take};
    end
endmodule
