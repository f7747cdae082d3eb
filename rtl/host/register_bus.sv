// Register bus protocol engine of port B
//
// A request is a 4-byte header (sequence number, access count, flags) and
// 9-byte accesses (op, address, data). We read one access, run it against the
// register file, write its 9-byte answer into the response buffer and go on,
// so accesses run in datagram order. The response header goes in last, when
// the count of answered accesses and the flags are known, and then the
// response is handed to the transmitter.
module register_bus
  import host_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        request_start,
  output logic        request_ready,
  input  logic [47:0] sender_mac,
  input  logic [31:0] sender_ip,
  input  logic [15:0] sender_port,
  input  logic [15:0] payload_length,

  input  logic        payload_valid,
  input  logic [7:0]  payload_data,
  input  logic        payload_last,
  output logic        payload_ready,

  output logic        access_valid,
  output logic        access_write,
  output logic [31:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [7:0]  access_status,
  input  logic [31:0] access_rdata,

  output logic        response_we,
  output logic [10:0] response_addr,
  output logic [7:0]  response_data,
  output logic        response_send,
  output logic [10:0] response_length,
  output logic [47:0] response_mac,
  output logic [31:0] response_ip,
  output logic [15:0] response_port,
  input  logic        response_busy,

  output logic        request_seen,
  output logic        malformed_seen
);
  typedef enum logic [2:0] {IDLE, HEAD, CHECK, COLLECT, EXECUTE, ANSWER, DRAIN, CLOSE} state_t;

  state_t      state;
  logic [15:0] length;
  logic [15:0] sequence_number;
  logic [7:0]  count, answered;
  logic        malformed, payload_done;
  logic [3:0]  step;
  logic [63:0] access;
  logic [10:0] write_addr;
  logic        take, op_known, final_access;

  assign take          = payload_valid && payload_ready;
  assign payload_ready = state == HEAD || state == COLLECT || state == DRAIN;
  // request_ready is a register and lags the state by a cycle, which only
  // delays a start, because IDLE is left on a start alone.
  logic can_start;

  assign can_start = state == IDLE && !response_busy && !response_send;

  always_ff @(posedge clk or posedge rst)
    if (rst) request_ready <= 1'b0;
    else     request_ready <= can_start;

  assign access_addr  = access[63:32];
  assign access_wdata = access[31:0];

  logic payload_empty;
  assign payload_empty = payload_length == 16'd0;

  // whole request size, 4 + 9 * count, ready one cycle after the count byte
  logic [15:0] needed;

  logic too_long;

  always_ff @(posedge clk) begin
    needed   <= 16'(REQUEST_HEAD) + {5'd0, count, 3'd0} + {8'd0, count};
    too_long <= needed > length;
  end

  // whether the access being answered is the last one, settled long before its answer ends
  always_ff @(posedge clk) final_access <= answered + 1'b1 == count;

  // Request header bytes. These registers have no reset, so that the hold in
  // reset stays out of their enables. The count needs no clear, because it is
  // always loaded before CHECK reads it.
  always_ff @(posedge clk)
    if (state == IDLE) begin
      sequence_number <= '0;
    end else if (state == HEAD && take) begin
      case (step[1:0])
        2'd0: sequence_number[15:8] <= payload_data;
        2'd1: sequence_number[7:0]  <= payload_data;
        2'd2: count                 <= payload_data;
        default: ;
      endcase
    end

  // The request's length and sender are loaded in every cycle in which a
  // request can start, which keeps the filter's match off their enables, and
  // held from the start until the response has been sent.
  always_ff @(posedge clk)
    if (can_start) begin
      length        <= payload_length;
      response_mac  <= sender_mac;
      response_ip   <= sender_ip;
      response_port <= sender_port;
    end

  // The answer is picked a byte a step from the access and the register
  // file's status and read word, which hold still from the done cycle until
  // the next access is collected.
  logic [8:0][7:0] answer;

  assign answer = {op_known ? access_status : STATUS_BAD_OP, access[63:32],
                   access_write || !op_known ? access[31:0] : access_rdata};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state          <= IDLE;
      step           <= '0;
      access_valid   <= 1'b0;
      response_we    <= 1'b0;
      response_send  <= 1'b0;
      payload_done   <= 1'b0;
      malformed      <= 1'b0;
      answered       <= '0;
      write_addr     <= '0;
      request_seen   <= 1'b0;
      malformed_seen <= 1'b0;
    end else begin
      response_we    <= 1'b0;
      response_send  <= 1'b0;
      request_seen   <= 1'b0;
      malformed_seen <= 1'b0;
      if (take && payload_last) payload_done <= 1'b1;

      case (state)
        // The request fields are set up in every IDLE cycle, so that only
        // the state and request_seen wait for the filter's start.
        IDLE: begin
          answered        <= '0;
          malformed       <= payload_empty;
          payload_done    <= payload_empty;
          step            <= '0;
          write_addr      <= 11'(REQUEST_HEAD);
          if (request_start) begin
            state        <= payload_empty ? CLOSE : HEAD;
            request_seen <= 1'b1;
          end
        end

        HEAD:
          if (take) begin
            step <= step + 1'b1;
            if (step == 4'd3)      state <= CHECK;
            else if (payload_last) begin
              state     <= CLOSE;
              malformed <= 1'b1;
            end
          end

        // A request that cannot hold its accesses runs none of them. CHECK
        // is entered with step 4 and decides in its second cycle, when the
        // registered size compare has caught up with the count byte.
        CHECK:
          if (step == 4'd4) begin
            step <= 4'd5;
          end else begin
            step <= '0;
            if (count > 8'(MAX_ACCESSES) || too_long) begin
              malformed <= 1'b1;
              state     <= payload_done ? CLOSE : DRAIN;
            end else if (count == 8'd0) begin
              state <= payload_done ? CLOSE : DRAIN;
            end else begin
              state <= COLLECT;
            end
          end

        COLLECT:
          if (take) begin
            access <= {access[55:0], payload_data};
            step   <= step + 1'b1;
            if (step == 4'(ACCESS_BYTES - 1)) begin
              state        <= EXECUTE;
              access_valid <= access[63:56] == OP_READ || access[63:56] == OP_WRITE;
              op_known     <= access[63:56] == OP_READ || access[63:56] == OP_WRITE;
              access_write <= access[63:56] == OP_WRITE;
            end else if (payload_last) begin
              state     <= CLOSE;
              malformed <= 1'b1;
            end
          end

        // the op code is decoded as its access is collected
        EXECUTE:
          if (!op_known || access_done) begin
            access_valid <= 1'b0;
            state        <= ANSWER;
            step         <= '0;
          end

        ANSWER: begin
          response_we   <= 1'b1;
          response_data <= answer[4'(ACCESS_BYTES - 1) - step];
          response_addr <= write_addr;
          write_addr    <= write_addr + 1'b1;
          step          <= step + 1'b1;
          if (step == 4'(ACCESS_BYTES - 1)) begin
            answered <= answered + 1'b1;
            step     <= '0;
            if (final_access)             state <= payload_done ? CLOSE : DRAIN;
            else if (payload_done) begin
              state     <= CLOSE;
              malformed <= 1'b1;
            end else
              state <= COLLECT;
          end
        end

        DRAIN:
          if (take && payload_last) state <= CLOSE;

        // response header, then hand the buffer over
        CLOSE: begin
          step          <= step + 1'b1;
          response_we   <= step < 4'd4;
          response_addr <= 11'(step[1:0]);
          case (step[1:0])
            2'd0: response_data <= sequence_number[15:8];
            2'd1: response_data <= sequence_number[7:0];
            2'd2: response_data <= answered;
            default: response_data <= malformed ? FLAG_MALFORMED : 8'h00;
          endcase
          if (step == 4'd4) begin
            response_send   <= 1'b1;
            response_length <= write_addr;
            malformed_seen  <= malformed;
            state           <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
endmodule
