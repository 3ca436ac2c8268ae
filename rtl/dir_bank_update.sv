// ------------------------------------------------------------------
// dir_bank_update.sv   B4 outcome, new entry, queue entry and result
// ------------------------------------------------------------------

module dir_bank_update
  import dir_pkg::*;
  import dir_bank_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // B3 register
  input  logic                         b3_valid,
  input  bank_op_t                     b3_op,
  input  logic [WAYS-1:0][WORD_W-1:0]  b3_word,
  input  logic [WAYS-1:0]              b3_live,
  input  logic [WAYS-1:0]              b3_scrub,
  input  logic [WAYS-1:0]              b3_hit,
  input  logic [WAYS-1:0]              b3_fill,
  input  logic [WAYS-1:0]              b3_victim,
  input  logic                         b3_hit_any,
  input  logic                         b3_hit_snoop,
  input  logic                         b3_hit_change,
  input  logic                         b3_hit_nru,
  input  logic                         b3_add_line,
  input  logic                         b3_add_group,
  input  logic                         b3_drop_line,
  input  logic                         b3_empties,
  input  logic                         b3_others_nru,
  input  logic                         b3_live_nru,
  input  logic                         b3_fill_any,
  input  logic                         b3_victim_any,
  input  logic                         b3_poison_any,
  input  logic                         b3_hit_busy,
  input  logic                         b3_recall_busy,
  input  logic                         b3_reserved_match,

  // tracker stock and settings
  input  logic                         stock_ready,
  input  logic [TRACKER_W-1:0]         stock_tracker,
  input  logic [GEN_W-1:0]             stock_gen,
  output logic                         stock_pop,
  input  logic                         scrub,
  input  logic [2:0]                   wq_count,

  // write queue entry
  output logic                         enq_valid,
  output logic [SET_W-1:0]             enq_set,
  output logic [WAYS-1:0]              enq_mask,
  output logic [WAYS-1:0][WORD_W-1:0]  enq_word,

  // B4 register words, forwarded to B3
  output logic [WAYS-1:0]              b4_mask,
  output logic [WAYS-1:0][WORD_W-1:0]  b4_word,

  // tracker to wait on, from the busy table
  output logic                         wait_recall,
  input  logic [TRACKER_W-1:0]         wait_tracker,
  input  logic [GEN_W-1:0]             wait_gen,
  input  logic [WAY_W-1:0]             wait_way,

  // busy table updates
  output logic                         stamp_valid,
  output logic [TRACKER_W-1:0]         stamp_tracker,
  output logic [SET_W-1:0]             stamp_set,
  output logic [WAY_W-1:0]             stamp_way,
  output logic [GEN_W-1:0]             stamp_gen,
  output logic                         stamp_recall,
  output logic                         finish_valid,
  output logic [TRACKER_W-1:0]         finish_tracker,
  output logic                         finish_waiters,
  output logic                         release_valid,
  output logic [TRACKER_W-1:0]         release_tracker,

  // result register
  output logic                         res_valid,
  output bank_result_t                 result
);

  // ---- operation ----------------------------------------------------

  logic               is_lookup;
  logic               is_single;
  logic               rd_x;
  logic               evict;
  logic [GROUPS-1:0]  group_bit;
  logic [LINES-1:0]   line_bit;

  // A completion or a clear writes a single way and reads nothing.
  assign is_lookup = b3_valid & (b3_op.kind == KIND_LOOKUP);
  assign is_single = (b3_op.kind != KIND_LOOKUP);
  assign rd_x      = (b3_op.op == LOOKUP_RD_X);
  assign evict     = (b3_op.op == LOOKUP_EVICT);
  assign group_bit = GROUPS'(1) << b3_op.agent[AGENT_W-1:2];
  assign line_bit  = LINES'(1) << b3_op.line;

  // ---- target way ---------------------------------------------------

  logic [WAYS-1:0]    target;
  logic [WAY_W-1:0]   target_way;
  logic [WORD_W-1:0]  old_word;
  entry_t             old;
  logic               shared;
  logic               exclusive;

  // An EVICT miss names no way.
  assign target = b3_hit_any  ? b3_hit
                : evict       ? '0
                : b3_fill_any ? b3_fill
                :               b3_victim;

  always_comb begin
    old_word   = '0;
    target_way = '0;
    for (int w = 0; w < WAYS; w++) begin
      old_word   = old_word   | (target[w] ? b3_word[w] : '0);
      target_way = target_way | (target[w] ? WAY_W'(w)  : '0);
    end
  end

  assign old = entry_of(old_word);

  assign shared     = (old.state == STATE_S);
  assign exclusive  = (old.state == STATE_E);

  // ---- outcome ------------------------------------------------------

  logic  miss;
  logic  miss_open;
  logic  wants_snoop;
  logic  outcome_busy;
  logic  outcome_mcheck;
  logic  outcome_fill;
  logic  outcome_snoop;
  logic  outcome_retry;
  logic  outcome_done;

  // miss_open is a miss that the rules after MCHECK and a recall wait
  // still decide.
  assign miss           = !b3_hit_any & !evict;
  assign miss_open      = miss & !b3_poison_any & !b3_recall_busy;

  assign outcome_mcheck = miss & b3_poison_any;
  assign outcome_busy   = b3_hit_any ? b3_hit_busy
                                     : (miss & !b3_poison_any & (b3_recall_busy | (!b3_fill_any & !b3_victim_any)));
  assign outcome_fill   = miss_open & b3_fill_any;
  assign wants_snoop    = b3_hit_any ? (!b3_hit_busy & b3_hit_snoop)
                                     : (miss_open & !b3_fill_any & b3_victim_any);
  assign outcome_snoop  = wants_snoop & stock_ready;
  assign outcome_retry  = wants_snoop & !stock_ready;
  assign outcome_done   = !outcome_busy & !outcome_mcheck & !wants_snoop;

  // ---- new entry ----------------------------------------------------

  entry_t  fresh;
  entry_t  grown;
  entry_t  shrunk;
  // Only the reported fields are read here, the word carries the rest.
  /* verilator lint_off UNUSEDSIGNAL */
  entry_t  updated;
  /* verilator lint_on UNUSEDSIGNAL */

  // A fill, or the final entry of a snoop.
  always_comb begin
    fresh         = '0;
    fresh.tag     = b3_op.tag;
    fresh.state   = rd_x ? STATE_E : STATE_S;
    fresh.present = line_bit;
    fresh.owner   = rd_x ? b3_op.agent : '0;
    fresh.vector  = rd_x ? '0 : group_bit;
  end

  // A hit that needs no snoop adds the line, and the group when shared.
  always_comb begin
    grown         = old;
    grown.present = old.present | line_bit;
    grown.vector  = old.vector | (shared ? group_bit : '0);
  end

  // The owner's EVICT drops the line. Dropping the last line leaves an
  // all-zero entry that keeps only its nru bit.
  always_comb begin
    shrunk = old;
    if (b3_drop_line) begin
      shrunk.present = old.present & ~line_bit;
    end
    if (b3_empties) begin
      shrunk     = '0;
      shrunk.nru = old.nru;
    end
  end

  assign updated = (!b3_hit_any | b3_hit_snoop) ? fresh
                 : evict                        ? shrunk
                 :                                grown;

  // ---- SRAM writes of a lookup --------------------------------------

  logic             touch;
  logic             field_change;
  logic             target_write;
  logic [WAYS-1:0]  others;
  logic             refresh;
  logic             nru_change;
  logic [WAYS-1:0]  scrub_mask;
  logic             lookup_enq;
  logic [WAYS-1:0]  lookup_mask;

  // Hits by RD_S and RD_X and fills use their way, and the nru rule then
  // sets every other live way once none of them is left with nru 1.
  assign touch        = outcome_done & !evict & (b3_hit_any | outcome_fill);
  assign field_change = outcome_fill | (outcome_done & b3_hit_any & b3_hit_change);
  assign target_write = field_change | (touch & b3_hit_any & b3_hit_nru);

  assign others       = b3_live & ~target;

  // A fill's own way is empty, so every live way counts as another.
  assign refresh     = touch & !(b3_hit_any ? b3_others_nru : b3_live_nru);
  assign nru_change  = (touch & b3_hit_any & b3_hit_nru) | (refresh & (others != '0));
  assign scrub_mask  = scrub ? b3_scrub : '0;

  // An update that changes only nru bits is dropped unless the queue is
  // empty. Scrub write-backs always enter and carry it along.
  assign lookup_enq  = field_change | (scrub_mask != '0) | (nru_change & (wq_count == 3'd0));
  assign lookup_mask = (target_write ? target : '0) | (refresh ? others : '0) | scrub_mask;

  // ---- words --------------------------------------------------------

  // The words arrive corrected and encoded, so an untouched way is
  // written back as it stands and setting its nru flips it by INIT_WORD,
  // the code of an entry holding nru alone. The target's new word is the
  // old word plus the codes of the bits that change, except for a fresh
  // entry, which is encoded whole from the operation.
  entry_t             single;
  entry_t             newborn;
  logic [WORD_W-1:0]  newborn_word;
  logic [WORD_W-1:0]  line_code;
  logic [WORD_W-1:0]  group_code;
  logic [WORD_W-1:0]  grown_word;
  logic [WORD_W-1:0]  shrunk_word;
  logic [WORD_W-1:0]  updated_word;

  always_comb begin
    single = entry_t'(INIT_ENTRY);
    if (b3_op.kind == KIND_COMPLETE) begin
      single.tag     = b3_op.tag;
      single.state   = b3_op.state;
      single.present = b3_op.present;
      single.owner   = b3_op.owner;
      single.vector  = b3_op.vector;
      single.nru     = 1'b0;
    end
  end

  assign newborn = is_single ? single : fresh;

  dir_bank_ecc_enc u_enc_newborn (
    .entry  (newborn),
    .word   (newborn_word)
  );

  // codes of the line and group bits, from constant columns
  always_comb begin
    line_code  = '0;
    group_code = '0;
    for (int l = 0; l < LINES; l++) begin
      line_code = line_code | (line_bit[l] ? bit_code(PRESENT_LSB + l) : '0);
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_code = group_code | (group_bit[g] ? bit_code(VECTOR_LSB + g) : '0);
    end
  end

  assign grown_word   = old_word
                      ^ (b3_add_line  ? line_code  : '0)
                      ^ (b3_add_group ? group_code : '0)
                      ^ (b3_hit_nru   ? INIT_WORD  : '0);

  assign shrunk_word  = b3_empties   ? (b3_hit_nru ? INIT_WORD : '0)
                      : b3_drop_line ? (old_word ^ line_code)
                      :                old_word;

  assign updated_word = (!b3_hit_any | b3_hit_snoop) ? newborn_word
                      : evict                        ? shrunk_word
                      :                                grown_word;

  for (genvar w = 0; w < WAYS; w++) begin : g_word
    logic  rewrite;
    logic  renew;

    assign rewrite     = target[w] & outcome_done;
    assign renew       = refresh & others[w];
    assign enq_word[w] = is_single ? newborn_word
                       : rewrite   ? updated_word
                       : renew     ? (b3_word[w] ^ INIT_WORD)
                       :             b3_word[w];
  end

  assign enq_valid = b3_valid & (is_single | lookup_enq);
  assign enq_set   = b3_op.set;
  assign enq_mask  = is_single ? (WAYS'(1) << b3_op.way) : lookup_mask;

  // ---- B4 register --------------------------------------------------

  logic [WAYS-1:0]              b4_mask_q;
  logic [WAYS-1:0][WORD_W-1:0]  b4_word_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b4_mask_q <= '0;
    end
    else begin
      b4_mask_q <= enq_valid ? enq_mask : '0;
    end
  end

  always_ff @(posedge clk) begin
    b4_word_q <= enq_word;
  end

  assign b4_mask = b4_mask_q;
  assign b4_word = b4_word_q;

  // ---- busy table and stock -----------------------------------------

  assign stamp_valid     = is_lookup & outcome_snoop;
  assign stamp_tracker   = stock_tracker;
  assign stamp_set       = b3_op.set;
  assign stamp_way       = target_way;
  assign stamp_gen       = stock_gen;
  assign stamp_recall    = !b3_hit_any;
  assign stock_pop       = stamp_valid;

  assign finish_valid    = b3_valid & (b3_op.kind == KIND_COMPLETE);
  assign finish_tracker  = b3_op.tracker;
  assign finish_waiters  = b3_op.waiters;

  assign release_valid   = is_lookup & b3_op.replay & b3_reserved_match;
  assign release_tracker = b3_op.tracker;

  // A hit waits on its own way, a miss on the recall in its set or else
  // on the lowest busy enabled way.
  assign wait_recall     = !b3_hit_any & b3_recall_busy;

  // ---- result register ----------------------------------------------

  bank_result_t  next_result;
  logic          res_valid_q;
  bank_result_t  result_q;

  always_comb begin
    next_result        = '0;
    next_result.op     = b3_op.op;
    next_result.set    = b3_op.set;
    next_result.tag    = b3_op.tag;
    next_result.line   = b3_op.line;
    next_result.agent  = b3_op.agent;
    next_result.txn    = b3_op.txn;

    if (b3_op.kind == KIND_COMPLETE) begin
      next_result.kind    = RES_COMPLETE;
      next_result.way     = b3_op.way;
      next_result.tracker = b3_op.tracker;
      next_result.gen     = b3_op.gen;
      next_result.state   = b3_op.state;
      next_result.present = b3_op.present;
      next_result.owner   = b3_op.owner;
      next_result.vector  = b3_op.vector;
    end
    else if (is_single) begin
      next_result.kind    = RES_CLEARED;
      next_result.way     = b3_op.way;
    end
    else if (outcome_busy) begin
      next_result.kind    = RES_BUSY;
      next_result.way     = wait_way;
      next_result.tracker = wait_tracker;
      next_result.gen     = wait_gen;
    end
    else if (outcome_mcheck) begin
      next_result.kind    = RES_MCHECK;
    end
    else if (outcome_retry) begin
      next_result.kind    = RES_RETRY;
      next_result.way     = target_way;
    end
    else if (outcome_snoop) begin
      next_result.kind       = RES_SNOOP;
      next_result.way        = target_way;
      next_result.tracker    = stock_tracker;
      next_result.gen        = stock_gen;
      next_result.recall     = !b3_hit_any;
      next_result.snp_tag    = old.tag;
      next_result.snp_excl   = exclusive;
      next_result.snp_lines  = old.present;
      next_result.snp_owner  = old.owner;
      next_result.snp_vector = old.vector;
      next_result.state      = updated.state;
      next_result.present    = updated.present;
      next_result.owner      = updated.owner;
      next_result.vector     = updated.vector;
    end
    else begin
      next_result.kind    = RES_DONE;
      next_result.way     = target_way;
      if (target != '0) begin
        next_result.state   = updated.state;
        next_result.present = updated.present;
        next_result.owner   = updated.owner;
        next_result.vector  = updated.vector;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid_q <= 1'b0;
    end
    else begin
      res_valid_q <= b3_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_q <= next_result;
  end

  assign res_valid = res_valid_q;
  assign result    = result_q;

endmodule
