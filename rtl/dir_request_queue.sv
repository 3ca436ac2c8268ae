// ------------------------------------------------------------------
// dir_request_queue.sv   one bank's request, replay and completion queues
// ------------------------------------------------------------------

module dir_request_queue
  import dir_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // new lookups from decode
  input  logic         lookup0_aimed,
  input  logic         lookup0_push,
  input  logic [61:0]  lookup0_data,
  input  logic         lookup1_push,
  input  logic [61:0]  lookup1_data,
  output logic         lookup_room1,
  output logic         lookup_room2,

  // replays from the conflict queue
  input  logic         replay_push,
  input  logic [70:0]  replay_data,
  output logic         replay_pop,

  // completions and clears from the tracker pool
  input  logic         complete_push,
  input  logic [74:0]  complete_data,
  output logic         complete_pop,

  // bank request credits
  input  logic         credit_in,
  output logic         bank_ready,

  // operation to the north spine
  output logic         send_valid,
  output logic [104:0] send_request
);

  // ---- new lookups -------------------------------------------------

  logic [3:0]  lookup_count;
  logic [61:0] lookup_head;
  logic        lookup_pop;

  dir_fifo #(
    .WIDTH      (62),
    .DEPTH      (8),
    .PUSH_PORTS (2)
  ) u_lookups (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      ({lookup0_push && lookup1_push, lookup0_push || lookup1_push}),
    .push_data ({lookup1_data, lookup0_aimed ? lookup0_data : lookup1_data}),
    .pop       (lookup_pop),
    .head      (lookup_head),
    .count     (lookup_count)
  );

  assign lookup_room1 = (lookup_count <= 4'd7);
  assign lookup_room2 = (lookup_count <= 4'd6);

  // ---- replays -----------------------------------------------------

  logic [1:0]  replay_count;
  logic [70:0] replay_head;
  logic        replay_take;

  dir_fifo #(
    .WIDTH (71),
    .DEPTH (2)
  ) u_replays (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (replay_push),
    .push_data (replay_data),
    .pop       (replay_take),
    .head      (replay_head),
    .count     (replay_count)
  );

  // ---- completions and clears --------------------------------------

  logic [2:0]  complete_count;
  logic [74:0] complete_head;
  logic        complete_take;

  dir_fifo #(
    .WIDTH (75),
    .DEPTH (4)
  ) u_completions (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (complete_push),
    .push_data (complete_data),
    .pop       (complete_take),
    .head      (complete_head),
    .count     (complete_count)
  );

  // ---- bank credits ------------------------------------------------

  // Lookups and replays leave the last credit to completions and clears,
  // so that a bank whose buffer holds lookups waiting on an empty tracker
  // stock can still take the completion that frees a tracker.

  logic [2:0] credits_q;
  logic       can_send;
  logic       can_send_lookup;

  assign can_send        = (credits_q != 3'd0);
  assign can_send_lookup = (credits_q >= 3'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_q  <= '0;
      bank_ready <= 1'b0;
    end else begin
      credits_q <= credits_q + 3'(credit_in) - 3'(send_valid);
      if (credit_in) begin
        bank_ready <= 1'b1;
      end
    end
  end

  // ---- send selection ----------------------------------------------

  // Completions and clears go first, so that trackers drain even while
  // lookups wait, then replays, then new lookups.

  assign complete_take = can_send && (complete_count != 3'd0);
  assign replay_take   = can_send_lookup && (complete_count == 3'd0) && (replay_count != 2'd0);
  assign lookup_pop    = can_send_lookup && (complete_count == 3'd0) && (replay_count == 2'd0) && (lookup_count != 4'd0);
  assign send_valid    = complete_take || replay_take || lookup_pop;

  // A completion record holds a clear flag, op, set, tag, line, agent,
  // txn, way, tracker, generation and the waiters flag. The final entry is
  // rebuilt from op, agent and line: a shared fill for RD_S, an exclusive
  // one for RD_X. A clear sends all entry fields as zero.

  logic        complete_is_clear;
  logic [1:0]  complete_op;
  logic [7:0]  complete_set;
  logic [27:0] complete_tag;
  logic [1:0]  complete_line;
  logic [5:0]  complete_agent;
  logic [15:0] complete_txn;
  logic [2:0]  complete_way;
  logic [5:0]  complete_tracker;
  logic [1:0]  complete_gen;
  logic        complete_waiters;
  logic [1:0]  complete_kind;
  logic        complete_shared;
  logic [1:0]  complete_state;
  logic [3:0]  complete_present;
  logic [5:0]  complete_owner;
  logic [15:0] complete_vector;

  assign {complete_is_clear, complete_op, complete_set, complete_tag, complete_line, complete_agent, complete_txn,
          complete_way, complete_tracker, complete_gen, complete_waiters} = complete_head;

  assign complete_kind    = complete_is_clear ? KIND_CLEAR : KIND_COMPLETE;
  assign complete_shared  = (complete_op == LOOKUP_RD_S);
  assign complete_state   = complete_is_clear ? STATE_I : (complete_shared ? STATE_S : STATE_E);
  assign complete_present = complete_is_clear ? 4'd0 : (4'd1 << complete_line);
  assign complete_owner   = (complete_is_clear || complete_shared) ? 6'd0 : complete_agent;
  assign complete_vector  = (complete_is_clear || !complete_shared) ? 16'd0 : (16'd1 << complete_agent[5:2]);

  logic [104:0] complete_request;
  logic [104:0] replay_request;
  logic [104:0] lookup_request;

  assign complete_request = {complete_kind, complete_op, 1'b0, complete_set, complete_tag, complete_line,
                             complete_agent, complete_txn, complete_way, complete_tracker, complete_gen,
                             complete_waiters, complete_state, complete_present, complete_owner, complete_vector};
  assign replay_request   = {KIND_LOOKUP, replay_head[70:69], replay_head[8], replay_head[68:9], 3'd0, replay_head[7:0],
                             29'd0};
  assign lookup_request   = {KIND_LOOKUP, lookup_head[61:60], 1'b0, lookup_head[59:0], 40'd0};
  assign send_request     = (complete_count != 3'd0) ? complete_request :
                            (replay_count != 2'd0)   ? replay_request   :
                                                       lookup_request;

  // ---- returns to the producers ------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_pop   <= 1'b0;
      complete_pop <= 1'b0;
    end else begin
      replay_pop   <= replay_take;
      complete_pop <= complete_take && !complete_is_clear;
    end
  end

endmodule
