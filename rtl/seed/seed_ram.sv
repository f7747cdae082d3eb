// Candidate hit store, one write port with a half enable each and one registered read port
module seed_ram #(
  parameter int WIDTH = 32,
  parameter int ADDRESS_BITS = 9
) (
  input  logic                    clk,
  input  logic [1:0]              write_enable,  // upper and lower half
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [WIDTH-1:0]        write_data,
  input  logic                    read_enable,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [WIDTH-1:0]        read_data
);

  // Reads and writes are always in different slots, so the RAM needs no
  // read-during-write logic.
  (* no_rw_check *) logic [WIDTH-1:0] memory [2**ADDRESS_BITS];

  always_ff @(posedge clk) begin
    if (write_enable[1]) memory[write_address][WIDTH-1:WIDTH/2] <= write_data[WIDTH-1:WIDTH/2];
    if (write_enable[0]) memory[write_address][WIDTH/2-1:0] <= write_data[WIDTH/2-1:0];
    if (read_enable) read_data <= memory[read_address];
  end

endmodule
