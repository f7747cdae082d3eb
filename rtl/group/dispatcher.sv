// Engine input queues and engine choice
//
// The eight queues take the grouper's commands on group_clk and are read by
// the engines on fit_clk. The free space of every queue is ranked in a
// registered tree that gives the queue with the most room and the runner-up,
// lower engine number first on a tie, so the grouper can pass over the queue
// whose header is still to be written without waiting a cycle.
module dispatcher
  import rich_pkg::*;
  import group_pkg::*;
(
  input  logic                  group_clk,
  input  logic                  group_rst,

  input  logic [7:0]            write_select,
  input  logic [35:0]           write_data,
  input  logic [7:0]            reserve_select,
  input  logic [7:0]            close_select,    // one cycle ahead of close_header
  input  logic                  close_commit,
  input  logic [35:0]           close_header,

  output logic [2:0]            best_engine,
  output logic                  best_room,
  output logic [2:0]            second_engine,
  output logic                  second_room,
  output logic                  flush,

  input  logic                  fit_clk,
  input  logic                  fit_rst,
  output logic [7:0][35:0]      engine_data,
  output logic [7:0]            engine_valid,
  input  logic [7:0]            engine_ready
);
  typedef logic [QUEUE_ADDR_BITS:0] free_t;

  // room is free >= EVENT_ROOM, worked out beside the first merge so that no
  // compare follows the last one
  typedef struct packed {
    logic [2:0] engine;
    free_t      free;
    logic       room;
  } candidate_t;

  typedef struct packed {
    candidate_t best;
    candidate_t second;
  } ranking_t;

  // high holds the higher engine numbers, so it wins only with more room
  function automatic ranking_t merge(input ranking_t low, input ranking_t high);
    ranking_t ranked;
    if (high.best.free > low.best.free) begin
      ranked.best   = high.best;
      ranked.second = (high.second.free > low.best.free) ? high.second : low.best;
    end else begin
      ranked.best   = low.best;
      ranked.second = (high.best.free > low.second.free) ? high.best : low.second;
    end
    return ranked;
  endfunction

  // a leaf's runner-up is empty, so only its best needs the flag
  function automatic ranking_t with_room(input ranking_t leaf_ranking);
    ranking_t ranked;
    ranked           = leaf_ranking;
    ranked.best.room = leaf_ranking.best.free >= free_t'(EVENT_ROOM);
    return ranked;
  endfunction

  // queues, with the data words a cycle behind their commands
  free_t [7:0] free;
  logic  [7:0] queue_flush;
  logic [35:0] queue_data, queue_header;

  always_ff @(posedge group_clk) begin
    queue_data   <= write_data;
    queue_header <= close_header;
  end

  for (genvar e = 0; e < 8; e++) begin : queue
    commit_fifo #(.WIDTH(36), .ADDR_BITS(QUEUE_ADDR_BITS)) fifo (
      .wr_clk       (group_clk),
      .wr_rst       (group_rst),
      .wr_en        (write_select[e]),
      .wr_data      (queue_data),
      .reserve      (reserve_select[e]),
      .close        (close_select[e]),
      .close_commit (close_commit),
      .close_data   (queue_header),
      .wr_free      (free[e]),
      .wr_flush     (queue_flush[e]),
      .rd_clk       (fit_clk),
      .rd_rst       (fit_rst),
      .rd_valid     (engine_valid[e]),
      .rd_data      (engine_data[e]),
      .rd_ready     (engine_ready[e])
    );
  end

  // Every queue is flushed by the same two resets, so any one of them stands
  // for all. The flag is synchronized again because the flush is asserted
  // asynchronously.
  sync_bit #(.WIDTH(1), .RESET_VALUE(1'b1)) flush_sync (
    .clk(group_clk), .rst(group_rst), .d(|queue_flush), .q(flush));

  // ranking tree
  ranking_t [7:0] leaf;
  ranking_t [3:0] pair;
  ranking_t [1:0] quad;
  ranking_t       final_ranking;

  assign final_ranking = merge(quad[0], quad[1]);

  for (genvar e = 0; e < 8; e++) begin : leaves
    always_ff @(posedge group_clk)
      leaf[e] <= {3'(e), free[e], 1'b0, 3'(e), free_t'(0), 1'b0};
  end

  for (genvar p = 0; p < 4; p++) begin : pairs
    always_ff @(posedge group_clk) pair[p] <= merge(with_room(leaf[2*p]), with_room(leaf[2*p+1]));
  end

  for (genvar q = 0; q < 2; q++) begin : quads
    always_ff @(posedge group_clk) quad[q] <= merge(pair[2*q], pair[2*q+1]);
  end

  always_ff @(posedge group_clk) begin
    best_engine   <= final_ranking.best.engine;
    best_room     <= final_ranking.best.room;
    second_engine <= final_ranking.second.engine;
    second_room   <= final_ranking.second.room;
  end
endmodule
