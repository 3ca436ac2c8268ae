// ------------------------------------------------------------------
// dir_bank.sv   directory bank partition, eight ways by 256 sets
// ------------------------------------------------------------------

module dir_bank
  import dir_pkg::*;
  import dir_bank_pkg::*;
(
  // clock, reset and test
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  // test_mode and scan_in reach the flops once the chains are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                  test_mode,
  input  logic [BANK_SCAN-1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [BANK_SCAN-1:0]  scan_out,

  // requests
  input  logic                  req_valid,
  input  logic [1:0]            req_kind,
  input  logic [1:0]            req_op,
  input  logic                  req_replay,
  input  logic [SET_W-1:0]      req_set,
  input  logic [TAG_W-1:0]      req_tag,
  input  logic [1:0]            req_line,
  input  logic [AGENT_W-1:0]    req_agent,
  input  logic [TXN_W-1:0]      req_txn,
  input  logic [2:0]            req_way,
  input  logic [TRACKER_W-1:0]  req_tracker,
  input  logic [GEN_W-1:0]      req_gen,
  input  logic                  req_waiters,
  input  logic [1:0]            req_state,
  input  logic [3:0]            req_present,
  input  logic [AGENT_W-1:0]    req_owner,
  input  logic [GROUPS-1:0]     req_vector,
  output logic                  req_credit,

  // tracker grants
  input  logic                  req_grant_valid,
  input  logic [TRACKER_W-1:0]  req_grant_tracker,
  input  logic [GEN_W-1:0]      req_grant_gen,

  // configuration
  input  logic                  cfg_valid,
  input  logic                  cfg_write,
  input  logic [2:0]            cfg_addr,
  input  logic [7:0]            cfg_wdata,
  output logic [7:0]            cfg_rdata,

  // results
  output logic                  res_valid,
  output logic [2:0]            res_kind,
  output logic [1:0]            res_op,
  output logic [SET_W-1:0]      res_set,
  output logic [TAG_W-1:0]      res_tag,
  output logic [1:0]            res_line,
  output logic [AGENT_W-1:0]    res_agent,
  output logic [TXN_W-1:0]      res_txn,
  output logic [2:0]            res_way,
  output logic [TRACKER_W-1:0]  res_tracker,
  output logic [GEN_W-1:0]      res_gen,
  output logic                  res_recall,
  output logic [TAG_W-1:0]      res_snp_tag,
  output logic                  res_snp_excl,
  output logic [3:0]            res_snp_lines,
  output logic [AGENT_W-1:0]    res_snp_owner,
  output logic [GROUPS-1:0]     res_snp_vector,
  output logic [1:0]            res_state,
  output logic [3:0]            res_present,
  output logic [AGENT_W-1:0]    res_owner,
  output logic [GROUPS-1:0]     res_vector,
  input  logic                  res_credit
);

  // chains stitched after synthesis
  assign scan_out = '0;

  // ---- reset --------------------------------------------------------

  // The reset is registered at its pin, so the bank logic leaves reset
  // one cycle after rst_n rises. The port valid registers take rst_n
  // itself, so that a transfer sent in the first cycle after the rise is
  // held until that logic takes it.
  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // ---- signals ------------------------------------------------------

  bank_op_t                     req_bundle;
  logic                         cand_valid;
  logic                         cand_same_set;
  logic                         single_behind;
  bank_op_t                     cand;
  logic                         issue;
  logic                         sweep_end;

  logic                         stock_ready;
  logic                         stock_pop;
  logic [TRACKER_W-1:0]         stock_tracker;
  logic [GEN_W-1:0]             stock_gen;

  logic [2:0]                   wq_count;
  logic                         wq_write;
  logic [SET_W-1:0]             wq_head_set;
  logic [WAYS-1:0]              wq_head_mask;
  logic [WAYS-1:0][WORD_W-1:0]  wq_head_word;
  logic [WAYS-1:0]              wq_fwd_hit;
  logic [WAYS-1:0][WORD_W-1:0]  wq_fwd_word;
  logic                         inj_used;

  logic [WAYS-1:0]              sram_ce;
  logic                         sram_we;
  logic [SET_W-1:0]             sram_addr;
  logic [WAYS-1:0][WORD_W-1:0]  sram_wdata;
  logic [WAYS-1:0][WORD_W-1:0]  sram_rdata;

  logic                         s1_valid;
  bank_op_t                     s1_op;

  logic                         b2_valid;
  bank_op_t                     b2_op;
  logic [WAYS-1:0][WORD_W-1:0]  b2_word;
  logic [WAYS-1:0]              b2_poison;
  logic [WAYS-1:0]              b2_corrected;
  logic                         b2_near;

  logic [WAYS-1:0]              busy_way;
  logic                         recall_busy;
  logic                         reserved_match;
  logic                         wait_recall;
  logic [TRACKER_W-1:0]         wait_tracker;
  logic [GEN_W-1:0]             wait_gen;
  logic [WAY_W-1:0]             wait_way;

  logic                         b3_valid;
  bank_op_t                     b3_op;
  logic [WAYS-1:0][WORD_W-1:0]  b3_word;
  logic [WAYS-1:0]              b3_live;
  logic [WAYS-1:0]              b3_scrub;
  logic [WAYS-1:0]              b3_hit;
  logic [WAYS-1:0]              b3_fill;
  logic [WAYS-1:0]              b3_victim;
  logic                         b3_hit_any;
  logic                         b3_hit_snoop;
  logic                         b3_hit_change;
  logic                         b3_hit_nru;
  logic                         b3_add_line;
  logic                         b3_add_group;
  logic                         b3_drop_line;
  logic                         b3_empties;
  logic                         b3_others_nru;
  logic                         b3_live_nru;
  logic                         b3_fill_any;
  logic                         b3_victim_any;
  logic                         b3_poison_any;
  logic                         b3_hit_busy;
  logic                         b3_recall_busy;
  logic                         b3_reserved_match;

  logic                         enq_valid;
  logic [SET_W-1:0]             enq_set;
  logic [WAYS-1:0]              enq_mask;
  logic [WAYS-1:0][WORD_W-1:0]  enq_word;
  logic [WAYS-1:0]              b4_mask;
  logic [WAYS-1:0][WORD_W-1:0]  b4_word;

  logic                         stamp_valid;
  logic [TRACKER_W-1:0]         stamp_tracker;
  logic [SET_W-1:0]             stamp_set;
  logic [WAY_W-1:0]             stamp_way;
  logic [GEN_W-1:0]             stamp_gen;
  logic                         stamp_recall;
  logic                         finish_valid;
  logic [TRACKER_W-1:0]         finish_tracker;
  logic                         finish_waiters;
  logic                         release_valid;
  logic [TRACKER_W-1:0]         release_tracker;

  logic                         scrub;
  logic [WAYS-1:0]              way_en;
  logic [WAY_W-1:0]             inj_way;
  logic                         inj_single;
  logic                         inj_double;

  bank_result_t                 result;

  // ---- B0 request buffer and issue ----------------------------------

  assign req_bundle = {req_kind, req_op, req_replay, req_set, req_tag, req_line, req_agent,
                       req_txn, req_way, req_tracker, req_gen, req_waiters, req_state,
                       req_present, req_owner, req_vector};

  dir_bank_request u_request (
    .clk            (clk),
    .rst_n          (rst_n_q),
    .port_rst_n     (rst_n),
    .scan_en        (scan_en),
    .req_valid      (req_valid),
    .req_bundle     (req_bundle),
    .req_credit     (req_credit),
    .sweep_end      (sweep_end),
    .issue          (issue),
    .last_set       (s1_op.set),
    .cand_valid     (cand_valid),
    .cand_same_set  (cand_same_set),
    .single_behind  (single_behind),
    .cand           (cand)
  );

  dir_bank_issue u_issue (
    .clk            (clk),
    .rst_n          (rst_n_q),
    .port_rst_n     (rst_n),
    .res_credit     (res_credit),
    .cand_valid     (cand_valid),
    .cand_same_set  (cand_same_set),
    .single_behind  (single_behind),
    .cand           (cand),
    .issue          (issue),
    .sweep_end      (sweep_end),
    .stock_ready    (stock_ready),
    .b3_valid       (b3_valid),
    .enq_valid      (enq_valid),
    .wq_count       (wq_count),
    .wq_head_set    (wq_head_set),
    .wq_head_mask   (wq_head_mask),
    .wq_head_word   (wq_head_word),
    .wq_write       (wq_write),
    .s1_valid       (s1_valid),
    .s1_op          (s1_op),
    .sram_ce        (sram_ce),
    .sram_we        (sram_we),
    .sram_addr      (sram_addr),
    .sram_wdata     (sram_wdata)
  );

  dir_bank_stock u_stock (
    .clk                (clk),
    .rst_n              (rst_n_q),
    .port_rst_n         (rst_n),
    .req_grant_valid    (req_grant_valid),
    .req_grant_tracker  (req_grant_tracker),
    .req_grant_gen      (req_grant_gen),
    .pop                (stock_pop),
    .ready              (stock_ready),
    .head_tracker       (stock_tracker),
    .head_gen           (stock_gen)
  );

  // ---- ways ---------------------------------------------------------

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    sram_1rw_256x64 u_sram (
      .clk    (clk),
      .ce     (sram_ce[w]),
      .we     (sram_we),
      .addr   (sram_addr),
      .wdata  (sram_wdata[w]),
      .rdata  (sram_rdata[w])
    );
  end

  // ---- B2 correct ---------------------------------------------------

  dir_bank_correct u_correct (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .s1_valid      (s1_valid),
    .s1_op         (s1_op),
    .rd_word       (sram_rdata),
    .wq_fwd_hit    (wq_fwd_hit),
    .wq_fwd_word   (wq_fwd_word),
    .b3_set        (b3_op.set),
    .b2_valid      (b2_valid),
    .b2_op         (b2_op),
    .b2_word       (b2_word),
    .b2_poison     (b2_poison),
    .b2_corrected  (b2_corrected),
    .b2_near       (b2_near)
  );

  // ---- B3 select ----------------------------------------------------

  dir_bank_busy u_busy (
    .clk              (clk),
    .rst_n            (rst_n_q),
    .scan_en          (scan_en),
    .early_set        (s1_op.set),
    .early_replay     (s1_op.replay),
    .early_tracker    (s1_op.tracker),
    .early_gen        (s1_op.gen),
    .query_near       (b2_near),
    .way_en           (way_en),
    .busy_way         (busy_way),
    .recall_busy      (recall_busy),
    .reserved_match   (reserved_match),
    .wait_hit         (b3_hit),
    .wait_recall      (wait_recall),
    .wait_tracker     (wait_tracker),
    .wait_gen         (wait_gen),
    .wait_way         (wait_way),
    .stamp_valid      (stamp_valid),
    .stamp_tracker    (stamp_tracker),
    .stamp_set        (stamp_set),
    .stamp_way        (stamp_way),
    .stamp_gen        (stamp_gen),
    .stamp_recall     (stamp_recall),
    .finish_valid     (finish_valid),
    .finish_tracker   (finish_tracker),
    .finish_waiters   (finish_waiters),
    .release_valid    (release_valid),
    .release_tracker  (release_tracker)
  );


  dir_bank_select u_select (
    .clk                (clk),
    .rst_n              (rst_n_q),
    .b2_valid           (b2_valid),
    .b2_op              (b2_op),
    .b2_word            (b2_word),
    .b2_poison          (b2_poison),
    .b2_corrected       (b2_corrected),
    .b2_near            (b2_near),
    .b4_mask            (b4_mask),
    .b4_word            (b4_word),
    .busy_way           (busy_way),
    .recall_busy        (recall_busy),
    .reserved_match     (reserved_match),
    .way_en             (way_en),
    .b3_valid           (b3_valid),
    .b3_op              (b3_op),
    .b3_word            (b3_word),
    .b3_live            (b3_live),
    .b3_scrub           (b3_scrub),
    .b3_hit             (b3_hit),
    .b3_fill            (b3_fill),
    .b3_victim          (b3_victim),
    .b3_hit_any         (b3_hit_any),
    .b3_hit_snoop       (b3_hit_snoop),
    .b3_hit_change      (b3_hit_change),
    .b3_hit_nru         (b3_hit_nru),
    .b3_add_line        (b3_add_line),
    .b3_add_group       (b3_add_group),
    .b3_drop_line       (b3_drop_line),
    .b3_empties         (b3_empties),
    .b3_others_nru      (b3_others_nru),
    .b3_live_nru        (b3_live_nru),
    .b3_fill_any        (b3_fill_any),
    .b3_victim_any      (b3_victim_any),
    .b3_poison_any      (b3_poison_any),
    .b3_hit_busy        (b3_hit_busy),
    .b3_recall_busy     (b3_recall_busy),
    .b3_reserved_match  (b3_reserved_match)
  );

  // ---- B4 update ----------------------------------------------------

  dir_bank_update u_update (
    .clk                (clk),
    .rst_n              (rst_n_q),
    .b3_valid           (b3_valid),
    .b3_op              (b3_op),
    .b3_word            (b3_word),
    .b3_live            (b3_live),
    .b3_scrub           (b3_scrub),
    .b3_hit             (b3_hit),
    .b3_fill            (b3_fill),
    .b3_victim          (b3_victim),
    .b3_hit_any         (b3_hit_any),
    .b3_hit_snoop       (b3_hit_snoop),
    .b3_hit_change      (b3_hit_change),
    .b3_hit_nru         (b3_hit_nru),
    .b3_add_line        (b3_add_line),
    .b3_add_group       (b3_add_group),
    .b3_drop_line       (b3_drop_line),
    .b3_empties         (b3_empties),
    .b3_others_nru      (b3_others_nru),
    .b3_live_nru        (b3_live_nru),
    .b3_fill_any        (b3_fill_any),
    .b3_victim_any      (b3_victim_any),
    .b3_poison_any      (b3_poison_any),
    .b3_hit_busy        (b3_hit_busy),
    .b3_recall_busy     (b3_recall_busy),
    .b3_reserved_match  (b3_reserved_match),
    .wait_recall        (wait_recall),
    .wait_tracker       (wait_tracker),
    .wait_gen           (wait_gen),
    .wait_way           (wait_way),
    .stock_ready        (stock_ready),
    .stock_tracker      (stock_tracker),
    .stock_gen          (stock_gen),
    .stock_pop          (stock_pop),
    .scrub              (scrub),
    .wq_count           (wq_count),
    .enq_valid          (enq_valid),
    .enq_set            (enq_set),
    .enq_mask           (enq_mask),
    .enq_word           (enq_word),
    .b4_mask            (b4_mask),
    .b4_word            (b4_word),
    .stamp_valid        (stamp_valid),
    .stamp_tracker      (stamp_tracker),
    .stamp_set          (stamp_set),
    .stamp_way          (stamp_way),
    .stamp_gen          (stamp_gen),
    .stamp_recall       (stamp_recall),
    .finish_valid       (finish_valid),
    .finish_tracker     (finish_tracker),
    .finish_waiters     (finish_waiters),
    .release_valid      (release_valid),
    .release_tracker    (release_tracker),
    .res_valid          (res_valid),
    .result             (result)
  );

  dir_bank_wq u_wq (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .scan_en     (scan_en),
    .enq_valid   (enq_valid),
    .enq_set     (enq_set),
    .enq_mask    (enq_mask),
    .enq_word    (enq_word),
    .deq         (wq_write),
    .count       (wq_count),
    .head_set    (wq_head_set),
    .head_mask   (wq_head_mask),
    .head_word   (wq_head_word),
    .inj_way     (inj_way),
    .inj_single  (inj_single),
    .inj_double  (inj_double),
    .inj_used    (inj_used),
    .fwd_set     (s1_op.set),
    .fwd_hit     (wq_fwd_hit),
    .fwd_word    (wq_fwd_word)
  );

  // ---- registers ----------------------------------------------------

  dir_bank_cfg u_cfg (
    .clk            (clk),
    .rst_n          (rst_n_q),
    .port_rst_n     (rst_n),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata),
    .corrected      (b2_corrected),
    .uncorrectable  (b2_poison),
    .inj_used       (inj_used),
    .scrub          (scrub),
    .way_en         (way_en),
    .inj_way        (inj_way),
    .inj_single     (inj_single),
    .inj_double     (inj_double)
  );

  // ---- result port --------------------------------------------------

  assign res_kind       = result.kind;
  assign res_op         = result.op;
  assign res_set        = result.set;
  assign res_tag        = result.tag;
  assign res_line       = result.line;
  assign res_agent      = result.agent;
  assign res_txn        = result.txn;
  assign res_way        = result.way;
  assign res_tracker    = result.tracker;
  assign res_gen        = result.gen;
  assign res_recall     = result.recall;
  assign res_snp_tag    = result.snp_tag;
  assign res_snp_excl   = result.snp_excl;
  assign res_snp_lines  = result.snp_lines;
  assign res_snp_owner  = result.snp_owner;
  assign res_snp_vector = result.snp_vector;
  assign res_state      = result.state;
  assign res_present    = result.present;
  assign res_owner      = result.owner;
  assign res_vector     = result.vector;

endmodule
