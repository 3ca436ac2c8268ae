// ------------------------------------------------------------------
// dir_bank_select.sv   B3 tag compare, busy match and way choice
// ------------------------------------------------------------------

module dir_bank_select
  import dir_pkg::*;
  import dir_bank_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // B2 register
  input  logic                         b2_valid,
  input  bank_op_t                     b2_op,
  input  logic [WAYS-1:0][WORD_W-1:0]  b2_word,
  input  logic [WAYS-1:0]              b2_poison,
  input  logic [WAYS-1:0]              b2_corrected,
  input  logic                         b2_near,

  // B4 register words
  input  logic [WAYS-1:0]              b4_mask,
  input  logic [WAYS-1:0][WORD_W-1:0]  b4_word,

  // busy table query
  input  logic [WAYS-1:0]              busy_way,
  input  logic                         recall_busy,
  input  logic                         reserved_match,

  input  logic [WAYS-1:0]              way_en,

  // B3 register
  output logic                         b3_valid,
  output bank_op_t                     b3_op,
  output logic [WAYS-1:0][WORD_W-1:0]  b3_word,
  output logic [WAYS-1:0]              b3_live,
  output logic [WAYS-1:0]              b3_scrub,
  output logic [WAYS-1:0]              b3_hit,
  output logic [WAYS-1:0]              b3_fill,
  output logic [WAYS-1:0]              b3_victim,
  output logic                         b3_hit_any,
  output logic                         b3_hit_snoop,
  output logic                         b3_hit_change,
  output logic                         b3_hit_nru,
  output logic                         b3_add_line,
  output logic                         b3_add_group,
  output logic                         b3_drop_line,
  output logic                         b3_empties,
  output logic                         b3_others_nru,
  output logic                         b3_live_nru,
  output logic                         b3_fill_any,
  output logic                         b3_victim_any,
  output logic                         b3_poison_any,
  output logic                         b3_hit_busy,
  output logic                         b3_recall_busy,
  output logic                         b3_reserved_match
);

  logic [WAYS-1:0][WORD_W-1:0]  word;
  entry_t [WAYS-1:0]            entry;
  logic [WAYS-1:0]              forward;
  logic [WAYS-1:0]              poison;
  logic [WAYS-1:0]              live;
  logic [WAYS-1:0]              empty;
  logic [WAYS-1:0]              nru;
  logic [WAYS-1:0]              hit;
  logic [WAYS-1:0]              own;
  logic [WAYS-1:0]              line_held;
  logic [WAYS-1:0]              group_held;
  logic [WAYS-1:0]              shared;
  logic [WAYS-1:0]              exclusive;
  logic [WAYS-1:0]              empties;
  logic [WAYS-1:0]              fill_candidate;
  logic [WAYS-1:0]              victim_candidate;
  logic [WAYS-1:0]              fill;
  logic [WAYS-1:0]              victim;
  logic [LINES-1:0]             line_bit;
  logic [GROUPS-1:0]            group_bit;

  assign line_bit  = LINES'(1) << b2_op.line;
  assign group_bit = GROUPS'(1) << b2_op.agent[AGENT_W-1:2];

  // ---- forwarding from B4 and tag compare ---------------------------

  // live marks a valid, unpoisoned entry and empty an invalid one.
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic  valid_state;

    assign forward[w]    = b2_near & b4_mask[w];
    assign word[w]       = forward[w] ? b4_word[w] : b2_word[w];
    assign entry[w]      = entry_of(word[w]);
    assign poison[w]     = b2_poison[w] & !forward[w];
    assign valid_state   = (entry[w].state == STATE_S) | (entry[w].state == STATE_E);
    assign live[w]       = valid_state & !poison[w];
    assign empty[w]      = !valid_state & !poison[w];
    assign nru[w]        = entry[w].nru;
    assign hit[w]        = live[w] & (entry[w].tag == b2_op.tag);
    assign shared[w]     = (entry[w].state == STATE_S);
    assign exclusive[w]  = (entry[w].state == STATE_E);
    assign own[w]        = (entry[w].owner == b2_op.agent);
    assign line_held[w]  = (entry[w].present & line_bit) != '0;
    assign group_held[w] = (entry[w].vector & group_bit) != '0;
    assign empties[w]    = (entry[w].present & ~line_bit) == '0;
  end

  // ---- hit way ------------------------------------------------------

  // Everything B4 needs to know about the hit way is settled here for
  // every way, so that the hit only selects it. The victim does not pass
  // through this logic.
  logic             rd_x;
  logic             evict;
  logic [WAYS-1:0]  snoop_if_hit;
  logic [WAYS-1:0]  change_if_hit;
  logic [WAYS-1:0]  add_group_if_hit;
  logic [WAYS-1:0]  drop_if_hit;
  logic [WAYS-1:0]  empties_if_hit;

  assign rd_x  = (b2_op.op == LOOKUP_RD_X);
  assign evict = (b2_op.op == LOOKUP_EVICT);

  for (genvar w = 0; w < WAYS; w++) begin : g_if_hit
    assign snoop_if_hit[w]     = !evict & ((exclusive[w] & !own[w]) | (rd_x & shared[w]));
    assign change_if_hit[w]    = evict ? (exclusive[w] & own[w] & line_held[w])
                                       : (!line_held[w] | (shared[w] & !group_held[w]));
    assign add_group_if_hit[w] = shared[w] & !group_held[w];
    assign drop_if_hit[w]      = exclusive[w] & own[w] & line_held[w];
    assign empties_if_hit[w]   = drop_if_hit[w] & empties[w];
  end

  // ---- fill and victim ----------------------------------------------

  assign fill_candidate   = way_en & empty & ~busy_way;
  assign victim_candidate = way_en & live & ~busy_way;

  for (genvar w = 0; w < WAYS; w++) begin : g_fill
    localparam logic [WAYS-1:0] BELOW = WAYS'((1 << w) - 1);

    assign fill[w] = fill_candidate[w] & ((fill_candidate & BELOW) == '0);
  end

  dir_bank_victim u_victim (
    .candidate  (victim_candidate),
    .nru        (nru),
    .victim     (victim)
  );

  // ---- B3 register --------------------------------------------------

  logic                         b3_valid_q;
  bank_op_t                     b3_op_q;
  logic [WAYS-1:0][WORD_W-1:0]  b3_word_q;
  logic [WAYS-1:0]              b3_live_q;
  logic [WAYS-1:0]              b3_scrub_q;
  logic [WAYS-1:0]              b3_hit_q;
  logic [WAYS-1:0]              b3_fill_q;
  logic [WAYS-1:0]              b3_victim_q;
  logic                         b3_hit_any_q;
  logic                         b3_hit_snoop_q;
  logic                         b3_hit_change_q;
  logic                         b3_hit_nru_q;
  logic                         b3_add_line_q;
  logic                         b3_add_group_q;
  logic                         b3_drop_line_q;
  logic                         b3_empties_q;
  logic                         b3_others_nru_q;
  logic                         b3_live_nru_q;
  logic                         b3_fill_any_q;
  logic                         b3_victim_any_q;
  logic                         b3_poison_any_q;
  logic                         b3_hit_busy_q;
  logic                         b3_recall_busy_q;
  logic                         b3_reserved_match_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b3_valid_q <= 1'b0;
    end
    else begin
      b3_valid_q <= b2_valid;
    end
  end

  always_ff @(posedge clk) begin
    b3_op_q             <= b2_op;
    b3_word_q           <= word;
    b3_live_q           <= live;
    b3_scrub_q          <= b2_corrected & ~forward;
    b3_hit_q            <= hit;
    b3_fill_q           <= fill;
    b3_victim_q         <= victim;
    b3_hit_any_q        <= (hit != '0);
    b3_hit_snoop_q      <= (hit & snoop_if_hit) != '0;
    b3_hit_change_q     <= (hit & change_if_hit) != '0;
    b3_hit_nru_q        <= (hit & nru) != '0;
    b3_add_line_q       <= (hit & ~line_held) != '0;
    b3_add_group_q      <= (hit & add_group_if_hit) != '0;
    b3_drop_line_q      <= (hit & drop_if_hit) != '0;
    b3_empties_q        <= (hit & empties_if_hit) != '0;
    b3_others_nru_q     <= (live & ~hit & nru) != '0;
    b3_live_nru_q       <= (live & nru) != '0;
    b3_fill_any_q       <= (fill_candidate != '0);
    b3_victim_any_q     <= (victim_candidate != '0);
    b3_poison_any_q     <= (poison != '0);
    b3_hit_busy_q       <= (hit & busy_way) != '0;
    b3_recall_busy_q    <= recall_busy;
    b3_reserved_match_q <= reserved_match;
  end

  assign b3_valid          = b3_valid_q;
  assign b3_op             = b3_op_q;
  assign b3_word           = b3_word_q;
  assign b3_live           = b3_live_q;
  assign b3_scrub          = b3_scrub_q;
  assign b3_hit            = b3_hit_q;
  assign b3_fill           = b3_fill_q;
  assign b3_victim         = b3_victim_q;
  assign b3_hit_any        = b3_hit_any_q;
  assign b3_hit_snoop      = b3_hit_snoop_q;
  assign b3_hit_change     = b3_hit_change_q;
  assign b3_hit_nru        = b3_hit_nru_q;
  assign b3_add_line       = b3_add_line_q;
  assign b3_add_group      = b3_add_group_q;
  assign b3_drop_line      = b3_drop_line_q;
  assign b3_empties        = b3_empties_q;
  assign b3_others_nru     = b3_others_nru_q;
  assign b3_live_nru       = b3_live_nru_q;
  assign b3_fill_any       = b3_fill_any_q;
  assign b3_victim_any     = b3_victim_any_q;
  assign b3_poison_any     = b3_poison_any_q;
  assign b3_hit_busy       = b3_hit_busy_q;
  assign b3_recall_busy    = b3_recall_busy_q;
  assign b3_reserved_match = b3_reserved_match_q;

endmodule
