// ------------------------------------------------------------------
// dir_bank_busy.sv   busy table indexed by tracker number
// ------------------------------------------------------------------

module dir_bank_busy
  import dir_pkg::*;
  import dir_bank_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // early match against the operation in the SRAM stage
  input  logic [SET_W-1:0]      early_set,
  input  logic                  early_replay,
  input  logic [TRACKER_W-1:0]  early_tracker,
  input  logic [GEN_W-1:0]      early_gen,

  // B3 query for the operation in B2
  input  logic                  query_near,
  input  logic [WAYS-1:0]       way_en,
  output logic [WAYS-1:0]       busy_way,
  output logic                  recall_busy,
  output logic                  reserved_match,

  // B4 choice of the tracker to wait on
  input  logic [WAYS-1:0]       wait_hit,
  input  logic                  wait_recall,
  output logic [TRACKER_W-1:0]  wait_tracker,
  output logic [GEN_W-1:0]      wait_gen,
  output logic [WAY_W-1:0]      wait_way,

  // B4 updates
  input  logic                  stamp_valid,
  input  logic [TRACKER_W-1:0]  stamp_tracker,
  input  logic [SET_W-1:0]      stamp_set,
  input  logic [WAY_W-1:0]      stamp_way,
  input  logic [GEN_W-1:0]      stamp_gen,
  input  logic                  stamp_recall,
  input  logic                  finish_valid,
  input  logic [TRACKER_W-1:0]  finish_tracker,
  input  logic                  finish_waiters,
  input  logic                  release_valid,
  input  logic [TRACKER_W-1:0]  release_tracker
);

  localparam int ENTRIES = TRACKERS;

  logic [ENTRIES-1:0]             set_match;
  logic [ENTRIES-1:0]             exempt;
  logic [ENTRIES-1:0]             busy;
  logic [ENTRIES-1:0]             recall;
  logic [ENTRIES-1:0]             stamped;
  logic [ENTRIES-1:0]             stamp_hit;
  logic [ENTRIES-1:0]             pick;
  logic [ENTRIES-1:0][WAYS-1:0]   way_onehot;
  logic [ENTRIES-1:0][WAY_W-1:0]  way_of;
  logic [ENTRIES-1:0][GEN_W-1:0]  gen_of;
  logic [WAYS-1:0]                enabled_busy;
  logic [WAYS-1:0]                low_way;
  logic [ENTRIES-1:0]             busy_q;
  logic [WAYS-1:0]                low_way_q;
  logic [WAYS-1:0]                wait_way_onehot;
  logic [WAY_W-1:0]               displaced_way_q;
  logic [GEN_W-1:0]               displaced_gen_q;
  logic                           displaced_recall_q;
  logic [ENTRIES-1:0]             b4_recall;
  logic [ENTRIES-1:0][WAY_W-1:0]  b4_way;
  logic [ENTRIES-1:0][GEN_W-1:0]  b4_gen;

  // ---- entries ------------------------------------------------------

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic              stamp_here;
    logic              entry_clk;
    logic [SET_W-1:0]  set_q;
    logic [WAY_W-1:0]  way_q;
    logic [GEN_W-1:0]  gen_q;
    logic              recall_q;
    logic              valid_q;
    logic              reserved_q;
    logic              stamped_q;
    logic              set_equal_q;
    logic              awaited_q;
    logic              set_equal;

    assign stamp_here = stamp_valid & (stamp_tracker == TRACKER_W'(e));

    clock_gate u_gate (
      .clk      (clk),
      .enable   (stamp_here),
      .scan_en  (scan_en),
      .gclk     (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      set_q    <= stamp_set;
      way_q    <= stamp_way;
      gen_q    <= stamp_gen;
      recall_q <= stamp_recall;
    end

    // A stamp wins over a release of the same number, because the
    // release then names a reservation that the new stamp replaced.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end
      else if (stamp_here) begin
        valid_q <= 1'b1;
      end
      else if (finish_valid & (finish_tracker == TRACKER_W'(e))) begin
        valid_q <= valid_q & finish_waiters;
      end
      else if (release_valid & (release_tracker == TRACKER_W'(e)) & reserved_q) begin
        valid_q <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (stamp_here) begin
        reserved_q <= 1'b0;
      end
      else if (finish_valid & (finish_tracker == TRACKER_W'(e))) begin
        reserved_q <= finish_waiters;
      end
    end

    // A way has one transaction at a time, so no other live entry holds
    // the set and way that a stamp writes.
    always @(posedge clk) begin
      if (rst_n && stamp_valid && !stamp_here && valid_q && !reserved_q) begin
        assert ((set_q != stamp_set) || (way_q != stamp_way))
          else $error("busy entry %0d already holds set %0d way %0d", e, stamp_set, stamp_way);
      end
    end

    // The compares run a cycle ahead, while the operation is in the SRAM
    // stage. An entry stamped at the edge between takes the set of the
    // operation two ahead, which query_near compares instead, and starts
    // unreserved, so its stale generation compare does no harm.
    always_ff @(posedge clk) begin
      stamped_q   <= stamp_here;
      set_equal_q <= (set_q == early_set);
      awaited_q   <= early_replay & (early_tracker == TRACKER_W'(e)) & (gen_q == early_gen);
    end

    assign set_equal     = stamped_q ? query_near : set_equal_q;

    // A replay passes the reservation held for it at its awaited
    // tracker and generation.
    assign set_match[e]  = valid_q & set_equal;
    assign exempt[e]     = awaited_q & reserved_q;
    assign busy[e]       = set_match[e] & !exempt[e];
    assign recall[e]     = recall_q;
    assign way_onehot[e] = WAYS'(1) << way_q;
    assign way_of[e]     = way_q;
    assign gen_of[e]     = gen_q;
    assign stamped[e]    = stamped_q;
    assign stamp_hit[e]  = stamp_here;
  end

  // ---- B3 query -----------------------------------------------------

  always_comb begin
    busy_way = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      busy_way = busy_way | (busy[e] ? way_onehot[e] : '0);
    end
  end

  assign recall_busy    = (busy & recall) != '0;
  assign reserved_match = (exempt & set_match) != '0;
  assign enabled_busy   = busy_way & way_en;

  for (genvar w = 0; w < WAYS; w++) begin : g_low
    localparam logic [WAYS-1:0] BELOW = WAYS'((1 << w) - 1);

    assign low_way[w] = enabled_busy[w] & ((enabled_busy & BELOW) == '0);
  end

  // B3 register of the query, kept beside the table
  always_ff @(posedge clk) begin
    busy_q    <= busy;
    low_way_q <= low_way;
  end

  // ---- B4 tracker to wait on ----------------------------------------

  // B4 judges the entries as B3 saw them. A stamp at the edge between B3
  // and B4 may overwrite an entry of B3's set: a reservation that the
  // stamp replaces, which busy_q still shows as busy. The way, generation
  // and recall flag that the stamp replaced are kept here, and B4 reads
  // them for the entry stamped at that edge (stamped_q), and the entry's
  // own fields for every other entry, which no stamp has touched since B3.
  // One entry is stamped a cycle, so one copy serves.
  logic [WAY_W-1:0] displaced_way;
  logic [GEN_W-1:0] displaced_gen;
  logic             displaced_recall;

  always_comb begin
    displaced_way    = '0;
    displaced_gen    = '0;
    displaced_recall = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      displaced_way    = displaced_way    | (stamp_hit[e] ? way_of[e] : '0);
      displaced_gen    = displaced_gen    | (stamp_hit[e] ? gen_of[e] : '0);
      displaced_recall = displaced_recall | (stamp_hit[e] & recall[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (stamp_valid) begin
      displaced_way_q    <= displaced_way;
      displaced_gen_q    <= displaced_gen;
      displaced_recall_q <= displaced_recall;
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_b4
    assign b4_recall[e] = stamped[e] ? displaced_recall_q : recall[e];
    assign b4_way[e]    = stamped[e] ? displaced_way_q    : way_of[e];
    assign b4_gen[e]    = stamped[e] ? displaced_gen_q    : gen_of[e];
  end

  // At most one entry held a set and way at B3, and at most one recall
  // ran in a set, so pick has at most one bit set.
  assign wait_way_onehot = (wait_hit != '0) ? wait_hit : low_way_q;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_pick
    assign pick[e] = busy_q[e] & (wait_recall ? b4_recall[e] : (((WAYS'(1) << b4_way[e]) & wait_way_onehot) != '0));
  end

  always_comb begin
    wait_tracker = '0;
    wait_gen     = '0;
    wait_way     = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      wait_tracker = wait_tracker | (pick[e] ? TRACKER_W'(e) : '0);
      wait_gen     = wait_gen     | (pick[e] ? b4_gen[e]     : '0);
      wait_way     = wait_way     | (pick[e] ? b4_way[e]     : '0);
    end
  end

endmodule
