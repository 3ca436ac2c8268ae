// ------------------------------------------------------------------
// dir_slice.sv   directory slice top, four banks and shared units
// ------------------------------------------------------------------

module dir_slice
  import dir_pkg::*;
(
  // clock, reset and test
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0] scan_out,

  // ring stop, north edge
  input  logic                   ring_req0_valid,
  input  logic [REQ_FLIT_W-1:0]  ring_req0_flit,
  output logic                   ring_req0_credit,
  input  logic                   ring_req1_valid,
  input  logic [REQ_FLIT_W-1:0]  ring_req1_flit,
  output logic                   ring_req1_credit,
  output logic                   ring_rsp0_valid,
  output logic [RSP_FLIT_W-1:0]  ring_rsp0_flit,
  input  logic                   ring_rsp0_credit,
  output logic                   ring_rsp1_valid,
  output logic [RSP_FLIT_W-1:0]  ring_rsp1_flit,
  input  logic                   ring_rsp1_credit,

  // link layer, south edge
  output logic                   link_snp0_valid,
  output logic [SNP_FLIT_W-1:0]  link_snp0_flit,
  input  logic                   link_snp0_credit,
  output logic                   link_snp1_valid,
  output logic [SNP_FLIT_W-1:0]  link_snp1_flit,
  input  logic                   link_snp1_credit,
  input  logic                   link_ack0_valid,
  input  logic [ACK_FLIT_W-1:0]  link_ack0_flit,
  output logic                   link_ack0_credit,
  input  logic                   link_ack1_valid,
  input  logic [ACK_FLIT_W-1:0]  link_ack1_flit,
  output logic                   link_ack1_credit
);

  // ==================================================================
  // Reset distribution
  // ==================================================================

  // Every unit and every bank sees the synchronized reset through two
  // retiming flops. The second flop of a bank is its own pin register, so
  // the banks take the first stage and the top units one more.

  logic             rst_sync_n;
  logic             north_stage_q;
  logic             south_stage_q;
  logic [BANKS-1:0] bank_rst_n;
  logic             north_rst_n;
  logic             south_rst_n;

  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  always_ff @(posedge clk) begin
    north_stage_q <= rst_sync_n;
    south_stage_q <= rst_sync_n;
    bank_rst_n    <= {BANKS{rst_sync_n}};
    north_rst_n   <= north_stage_q;
    south_rst_n   <= south_stage_q;
  end

  // ==================================================================
  // Signals
  // ==================================================================

  // ---- ingress and configuration -----------------------------------

  logic [BANKS-1:0]              lookup_room1;
  logic [BANKS-1:0]              lookup_room2;
  logic [BANKS-1:0]              lookup0_aimed;
  logic [BANKS-1:0]              lookup0_push;
  logic [61:0]                   lookup0_data;
  logic [BANKS-1:0]              lookup1_push;
  logic [61:0]                   lookup1_data;
  logic                          config0_push;
  logic [41:0]                   config0_data;
  logic                          config1_push;
  logic [41:0]                   config1_data;
  logic                          config_room1;
  logic                          config_room2;
  logic [BANKS-1:0]              bank_ready;
  logic [GROUPS-1:0][2:0]        population;
  logic                          population_write;
  logic                          population_drained;
  logic                          stale_clear;
  logic [7:0]                    stale_count;
  logic [BANKS-1:0]              bank_access;
  logic                          bank_write;
  logic [2:0]                    bank_register;
  logic [7:0]                    bank_wdata;
  logic [BANKS-1:0][7:0]         bank_rdata;
  logic                          clear_request;
  logic [1:0]                    clear_bank;
  logic [74:0]                   clear_data;
  logic                          config_response;
  logic [41:0]                   config_response_data;

  // ---- bank request side -------------------------------------------

  logic [BANKS-1:0]              send_valid;
  logic [BANKS-1:0][104:0]       send_request;
  logic [BANKS-1:0]              request_credit;
  logic [BANKS-1:0]              replay_push;
  logic [70:0]                   replay_data;
  logic [BANKS-1:0]              replay_return;
  logic [BANKS-1:0]              complete_push;
  logic [74:0]                   complete_data;
  logic [BANKS-1:0]              complete_return;
  logic [BANKS-1:0]              grant_valid;
  logic [5:0]                    grant_tracker;
  logic [1:0]                    grant_gen;

  // ---- bank result side and dispatch -------------------------------

  logic [BANKS-1:0]              result_valid;
  logic [BANKS-1:0][74:0]        result;
  logic [BANKS-1:0][51:0]        result_snoop;
  logic [BANKS-1:0]              credit_return;
  logic                          config_taken;
  logic                          cleared;
  logic [1:0]                    retire_count;
  logic [1:0]                    snoop_release;
  logic [1:0]                    response_release;
  logic [1:0]                    response_valid;
  logic [1:0][66:0]              response;
  logic [1:0]                    free_valid;
  logic [1:0][5:0]               free_tracker;

  // ---- snoop slot --------------------------------------------------

  logic                          snoop_valid;
  logic [1:0]                    snoop_bank;
  logic [121:0]                  snoop_result;
  logic [1:0]                    snoop_op;
  logic [7:0]                    snoop_set;
  logic [27:0]                   snoop_tag;
  logic [1:0]                    snoop_line;
  logic [5:0]                    snoop_agent;
  logic [15:0]                   snoop_txn;
  logic [5:0]                    snoop_tracker;
  logic [1:0]                    snoop_gen;
  logic [2:0]                    snoop_way;
  logic [27:0]                   snoop_target_tag;
  logic                          snoop_excl;
  logic [3:0]                    snoop_lines;
  logic [15:0]                   snoop_targets;

  assign {snoop_op, snoop_set, snoop_tag, snoop_line, snoop_agent, snoop_txn, snoop_tracker, snoop_gen, snoop_way,
          snoop_target_tag, snoop_excl, snoop_lines, snoop_targets} = snoop_result;

  // ---- conflict-queue slot -----------------------------------------

  logic                          queue_valid;
  logic [1:0]                    queue_bank;
  logic                          queue_retry;
  logic [1:0]                    queue_op;
  logic [7:0]                    queue_set;
  logic [27:0]                   queue_tag;
  logic [1:0]                    queue_line;
  logic [5:0]                    queue_agent;
  logic [15:0]                   queue_txn;
  logic [5:0]                    queue_tracker;
  logic [1:0]                    queue_gen;

  // ---- trackers ----------------------------------------------------

  logic [GROUPS-1:0]             snoop_groups;
  logic                          snoop_zero;
  logic                          count_valid;
  logic [5:0]                    count_tracker;
  logic [8:0]                    count;
  logic [TRACKERS-1:0]           finished;
  logic [TRACKERS-1:0]           active;
  logic [TRACKERS-1:0][1:0]      generation;

  // ==================================================================
  // North spine units
  // ==================================================================

  dir_ingress u_ingress (
    .clk              (clk),
    .rst_n            (north_rst_n),
    .scan_en          (scan_en),
    .ring_req0_valid  (ring_req0_valid),
    .ring_req0_flit   (ring_req0_flit),
    .ring_req0_credit (ring_req0_credit),
    .ring_req1_valid  (ring_req1_valid),
    .ring_req1_flit   (ring_req1_flit),
    .ring_req1_credit (ring_req1_credit),
    .banks_ready      (&bank_ready),
    .lookup_room1     (lookup_room1),
    .lookup_room2     (lookup_room2),
    .config_room1     (config_room1),
    .config_room2     (config_room2),
    .retire_count     (retire_count),
    .lookup0_aimed    (lookup0_aimed),
    .lookup0_push     (lookup0_push),
    .lookup0_data     (lookup0_data),
    .lookup1_push     (lookup1_push),
    .lookup1_data     (lookup1_data),
    .config0_push     (config0_push),
    .config0_data     (config0_data),
    .config1_push     (config1_push),
    .config1_data     (config1_data)
  );

  dir_cfg_decoder u_cfg_decoder (
    .clk                (clk),
    .rst_n              (north_rst_n),
    .scan_en            (scan_en),
    .config0_push       (config0_push),
    .config0_data       (config0_data),
    .config1_push       (config1_push),
    .config1_data       (config1_data),
    .config_room1       (config_room1),
    .config_room2       (config_room2),
    .population         (population),
    .population_write   (population_write),
    .population_drained (population_drained),
    .stale_count        (stale_count),
    .stale_clear        (stale_clear),
    .bank_access        (bank_access),
    .bank_write         (bank_write),
    .bank_register      (bank_register),
    .bank_wdata         (bank_wdata),
    .bank_rdata         (bank_rdata),
    .clear_request      (clear_request),
    .clear_bank         (clear_bank),
    .clear_data         (clear_data),
    .cleared            (cleared),
    .response           (config_response),
    .response_data      (config_response_data),
    .response_taken     (config_taken)
  );

  dir_response_gen u_response_gen (
    .clk              (clk),
    .rst_n            (north_rst_n),
    .scan_en          (scan_en),
    .response_valid   (response_valid),
    .response         (response),
    .release_count    (response_release),
    .ring_rsp0_valid  (ring_rsp0_valid),
    .ring_rsp0_flit   (ring_rsp0_flit),
    .ring_rsp0_credit (ring_rsp0_credit),
    .ring_rsp1_valid  (ring_rsp1_valid),
    .ring_rsp1_flit   (ring_rsp1_flit),
    .ring_rsp1_credit (ring_rsp1_credit)
  );

  // ==================================================================
  // Banks and their spine stages
  // ==================================================================

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic         req_valid;
    logic [1:0]   req_kind;
    logic [1:0]   req_op;
    logic         req_replay;
    logic [7:0]   req_set;
    logic [27:0]  req_tag;
    logic [1:0]   req_line;
    logic [5:0]   req_agent;
    logic [15:0]  req_txn;
    logic [2:0]   req_way;
    logic [5:0]   req_tracker;
    logic [1:0]   req_gen;
    logic         req_waiters;
    logic [1:0]   req_state;
    logic [3:0]   req_present;
    logic [5:0]   req_owner;
    logic [15:0]  req_vector;
    logic         req_credit;
    logic         req_grant_valid;
    logic [5:0]   req_grant_tracker;
    logic [1:0]   req_grant_gen;
    logic         cfg_valid;
    logic         cfg_write;
    logic [2:0]   cfg_addr;
    logic [7:0]   cfg_wdata;
    logic [7:0]   cfg_rdata;
    logic         res_valid;
    logic [2:0]   res_kind;
    logic [1:0]   res_op;
    logic [7:0]   res_set;
    logic [27:0]  res_tag;
    logic [1:0]   res_line;
    logic [5:0]   res_agent;
    logic [15:0]  res_txn;
    logic [2:0]   res_way;
    logic [5:0]   res_tracker;
    logic [1:0]   res_gen;
    logic [1:0]   res_state;
    // verilator lint_off UNUSEDSIGNAL
    logic         res_recall;
    logic [3:0]   res_present;
    logic [5:0]   res_owner;
    logic [15:0]  res_vector;
    // verilator lint_on UNUSEDSIGNAL
    logic [27:0]  res_snp_tag;
    logic         res_snp_excl;
    logic [3:0]   res_snp_lines;
    logic [5:0]   res_snp_owner;
    logic [15:0]  res_snp_vector;
    logic         res_credit;

    dir_request_queue u_request_queue (
      .clk           (clk),
      .rst_n         (north_rst_n),
      .scan_en       (scan_en),
      .lookup0_aimed (lookup0_aimed[b]),
      .lookup0_push  (lookup0_push[b]),
      .lookup0_data  (lookup0_data),
      .lookup1_push  (lookup1_push[b]),
      .lookup1_data  (lookup1_data),
      .lookup_room1  (lookup_room1[b]),
      .lookup_room2  (lookup_room2[b]),
      .replay_push   (replay_push[b]),
      .replay_data   (replay_data),
      .replay_pop    (replay_return[b]),
      .complete_push (complete_push[b]),
      .complete_data (complete_data),
      .complete_pop  (complete_return[b]),
      .credit_in     (request_credit[b]),
      .bank_ready    (bank_ready[b]),
      .send_valid    (send_valid[b]),
      .send_request  (send_request[b])
    );

    dir_spine_north u_spine_north (
      .clk               (clk),
      .rst_n             (north_rst_n),
      .send_valid        (send_valid[b]),
      .send_request      (send_request[b]),
      .grant_valid       (grant_valid[b]),
      .grant_tracker     (grant_tracker),
      .grant_gen         (grant_gen),
      .cfg_access        (bank_access[b]),
      .cfg_is_write      (bank_write),
      .cfg_register      (bank_register),
      .cfg_data          (bank_wdata),
      .credit_out        (request_credit[b]),
      .rdata_out         (bank_rdata[b]),
      .req_valid         (req_valid),
      .req_kind          (req_kind),
      .req_op            (req_op),
      .req_replay        (req_replay),
      .req_set           (req_set),
      .req_tag           (req_tag),
      .req_line          (req_line),
      .req_agent         (req_agent),
      .req_txn           (req_txn),
      .req_way           (req_way),
      .req_tracker       (req_tracker),
      .req_gen           (req_gen),
      .req_waiters       (req_waiters),
      .req_state         (req_state),
      .req_present       (req_present),
      .req_owner         (req_owner),
      .req_vector        (req_vector),
      .req_credit        (req_credit),
      .req_grant_valid   (req_grant_valid),
      .req_grant_tracker (req_grant_tracker),
      .req_grant_gen     (req_grant_gen),
      .cfg_valid         (cfg_valid),
      .cfg_write         (cfg_write),
      .cfg_addr          (cfg_addr),
      .cfg_wdata         (cfg_wdata),
      .cfg_rdata         (cfg_rdata)
    );

    dir_bank u_bank (
      .clk               (clk),
      .rst_n             (bank_rst_n[b]),
      .scan_en           (scan_en),
      .test_mode         (test_mode),
      .scan_in           (scan_in[BANK_SCAN*b +: BANK_SCAN]),
      .scan_out          (scan_out[BANK_SCAN*b +: BANK_SCAN]),
      .req_valid         (req_valid),
      .req_kind          (req_kind),
      .req_op            (req_op),
      .req_replay        (req_replay),
      .req_set           (req_set),
      .req_tag           (req_tag),
      .req_line          (req_line),
      .req_agent         (req_agent),
      .req_txn           (req_txn),
      .req_way           (req_way),
      .req_tracker       (req_tracker),
      .req_gen           (req_gen),
      .req_waiters       (req_waiters),
      .req_state         (req_state),
      .req_present       (req_present),
      .req_owner         (req_owner),
      .req_vector        (req_vector),
      .req_credit        (req_credit),
      .req_grant_valid   (req_grant_valid),
      .req_grant_tracker (req_grant_tracker),
      .req_grant_gen     (req_grant_gen),
      .cfg_valid         (cfg_valid),
      .cfg_write         (cfg_write),
      .cfg_addr          (cfg_addr),
      .cfg_wdata         (cfg_wdata),
      .cfg_rdata         (cfg_rdata),
      .res_valid         (res_valid),
      .res_kind          (res_kind),
      .res_op            (res_op),
      .res_set           (res_set),
      .res_tag           (res_tag),
      .res_line          (res_line),
      .res_agent         (res_agent),
      .res_txn           (res_txn),
      .res_way           (res_way),
      .res_tracker       (res_tracker),
      .res_gen           (res_gen),
      .res_recall        (res_recall),
      .res_snp_tag       (res_snp_tag),
      .res_snp_excl      (res_snp_excl),
      .res_snp_lines     (res_snp_lines),
      .res_snp_owner     (res_snp_owner),
      .res_snp_vector    (res_snp_vector),
      .res_state         (res_state),
      .res_present       (res_present),
      .res_owner         (res_owner),
      .res_vector        (res_vector),
      .res_credit        (res_credit)
    );

    dir_spine_south u_spine_south (
      .clk            (clk),
      .rst_n          (south_rst_n),
      .res_valid      (res_valid),
      .res_kind       (res_kind),
      .res_op         (res_op),
      .res_set        (res_set),
      .res_tag        (res_tag),
      .res_line       (res_line),
      .res_agent      (res_agent),
      .res_txn        (res_txn),
      .res_way        (res_way),
      .res_tracker    (res_tracker),
      .res_gen        (res_gen),
      .res_snp_tag    (res_snp_tag),
      .res_snp_excl   (res_snp_excl),
      .res_snp_lines  (res_snp_lines),
      .res_snp_owner  (res_snp_owner),
      .res_snp_vector (res_snp_vector),
      .res_state      (res_state),
      .res_credit     (res_credit),
      .result_valid   (result_valid[b]),
      .result         (result[b]),
      .result_snoop   (result_snoop[b]),
      .credit_return  (credit_return[b])
    );
  end

  // The top's own four chains are stitched after synthesis.
  assign scan_out[SCAN_CHAINS-1:BANKS*BANK_SCAN] = '0;

  // ==================================================================
  // South spine units
  // ==================================================================

  dir_dispatch u_dispatch (
    .clk                  (clk),
    .rst_n                (south_rst_n),
    .scan_en              (scan_en),
    .result_valid         (result_valid),
    .result               (result),
    .result_snoop         (result_snoop),
    .credit_return        (credit_return),
    .config_response      (config_response),
    .config_response_data (config_response_data),
    .config_taken         (config_taken),
    .snoop_release        (snoop_release),
    .response_release     (response_release),
    .snoop_valid          (snoop_valid),
    .snoop_bank           (snoop_bank),
    .snoop_result         (snoop_result),
    .queue_valid          (queue_valid),
    .queue_bank           (queue_bank),
    .queue_retry          (queue_retry),
    .queue_op             (queue_op),
    .queue_set            (queue_set),
    .queue_tag            (queue_tag),
    .queue_line           (queue_line),
    .queue_agent          (queue_agent),
    .queue_txn            (queue_txn),
    .queue_tracker        (queue_tracker),
    .queue_gen            (queue_gen),
    .response_valid       (response_valid),
    .response             (response),
    .free_valid           (free_valid),
    .free_tracker         (free_tracker),
    .cleared              (cleared),
    .retire_count         (retire_count)
  );

  dir_expected_count u_expected_count (
    .clk           (clk),
    .rst_n         (south_rst_n),
    .population    (population),
    .snoop_valid   (snoop_valid),
    .snoop_tracker (snoop_tracker),
    .snoop_excl    (snoop_excl),
    .snoop_lines   (snoop_lines),
    .snoop_holders (snoop_targets),
    .groups        (snoop_groups),
    .zero          (snoop_zero),
    .count_valid   (count_valid),
    .count_tracker (count_tracker),
    .count         (count)
  );

  dir_tracker_pool u_tracker_pool (
    .clk                (clk),
    .rst_n              (south_rst_n),
    .snoop_valid        (snoop_valid),
    .snoop_bank         (snoop_bank),
    .snoop_tracker      (snoop_tracker),
    .snoop_op           (snoop_op),
    .snoop_set          (snoop_set),
    .snoop_tag          (snoop_tag),
    .snoop_line         (snoop_line),
    .snoop_agent        (snoop_agent),
    .snoop_txn          (snoop_txn),
    .snoop_way          (snoop_way),
    .count_valid        (count_valid),
    .count_tracker      (count_tracker),
    .count_zero         (count == 9'd0),
    .finished           (finished),
    .free_valid         (free_valid),
    .free_tracker       (free_tracker),
    .waiter_valid       (queue_valid && !queue_retry),
    .waiter_tracker     (queue_tracker),
    .waiter_gen         (queue_gen),
    .clear_request      (clear_request),
    .clear_bank         (clear_bank),
    .clear_data         (clear_data),
    .complete_return    (complete_return),
    .complete_push      (complete_push),
    .complete_data      (complete_data),
    .grant_valid        (grant_valid),
    .grant_tracker      (grant_tracker),
    .grant_gen          (grant_gen),
    .active             (active),
    .generation         (generation),
    .population_write   (population_write),
    .population_drained (population_drained)
  );

  dir_ack_counter u_ack_counter (
    .clk              (clk),
    .rst_n            (south_rst_n),
    .link_ack0_valid  (link_ack0_valid),
    .link_ack0_flit   (link_ack0_flit),
    .link_ack0_credit (link_ack0_credit),
    .link_ack1_valid  (link_ack1_valid),
    .link_ack1_flit   (link_ack1_flit),
    .link_ack1_credit (link_ack1_credit),
    .generation       (generation),
    .load_valid       (count_valid && (count != 9'd0)),
    .load_tracker     (count_tracker),
    .load_count       (count),
    .finished         (finished),
    .stale_clear      (stale_clear),
    .stale_count      (stale_count)
  );

  dir_conflict_queue u_conflict_queue (
    .clk           (clk),
    .rst_n         (south_rst_n),
    .scan_en       (scan_en),
    .push          (queue_valid),
    .push_bank     (queue_bank),
    .push_retry    (queue_retry),
    .push_op       (queue_op),
    .push_set      (queue_set),
    .push_tag      (queue_tag),
    .push_line     (queue_line),
    .push_agent    (queue_agent),
    .push_txn      (queue_txn),
    .push_tracker  (queue_tracker),
    .push_gen      (queue_gen),
    .active        (active),
    .generation    (generation),
    .replay_return (replay_return),
    .replay_push   (replay_push),
    .replay_data   (replay_data)
  );

  dir_snoop_gen u_snoop_gen (
    .clk              (clk),
    .rst_n            (south_rst_n),
    .scan_en          (scan_en),
    .snoop_valid      (snoop_valid),
    .snoop_bank       (snoop_bank),
    .snoop_tracker    (snoop_tracker),
    .snoop_gen        (snoop_gen),
    .snoop_set        (snoop_set),
    .snoop_tag        (snoop_target_tag),
    .snoop_excl       (snoop_excl),
    .snoop_lines      (snoop_lines),
    .snoop_owner      (snoop_targets[5:0]),
    .groups           (snoop_groups),
    .zero             (snoop_zero),
    .release_count    (snoop_release),
    .link_snp0_valid  (link_snp0_valid),
    .link_snp0_flit   (link_snp0_flit),
    .link_snp0_credit (link_snp0_credit),
    .link_snp1_valid  (link_snp1_valid),
    .link_snp1_flit   (link_snp1_flit),
    .link_snp1_credit (link_snp1_credit)
  );

endmodule
