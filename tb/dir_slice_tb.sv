// ------------------------------------------------------------------
// dir_slice_tb.sv   Self-checking testbench of the directory slice
// ------------------------------------------------------------------

`timescale 1ns/1ps

module dir_slice_tb;

  // ==================================================================
  // Case records
  // ==================================================================

  localparam int MAX_RECORDS = 32768;
  localparam int REC_W       = 200;

  localparam int K_END          = 0;
  localparam int K_REQ          = 1;
  localparam int K_BARRIER      = 2;
  localparam int K_WAIT         = 3;
  localparam int K_RELEASE      = 4;
  localparam int K_STALE        = 5;
  localparam int K_RESET        = 6;
  localparam int K_WAIT_SNOOP   = 7;
  localparam int K_WAIT_RSP     = 8;
  localparam int K_QUIET        = 9;
  localparam int K_CHECK_ACTIVE = 10;
  localparam int K_MARK_START   = 11;
  localparam int K_MARK_END     = 12;
  localparam int K_SETTING      = 13;
  localparam int K_RATE         = 14;
  localparam int K_EXTRA        = 15;

  localparam int X_CASE  = 0;
  localparam int X_FLITS = 1;
  // Codes 2 to 8 belong to the sparse-victim revision's checks.
  localparam int X_DELAY = 9;

  localparam int F_PORT       = 4;
  localparam int F_SERIALIZE  = 5;
  localparam int F_BLOCKING   = 6;
  localparam int F_HOLD       = 7;
  localparam int F_SNP_EXACT  = 8;
  localparam int F_SNP_REGION = 9;
  localparam int F_SNP_RECALL = 10;
  localparam int F_CHK_DATA   = 11;
  localparam int F_RSP_MASK   = 12;
  localparam int F_OPCODE     = 20;
  localparam int F_AGENT      = 24;
  localparam int F_TXN        = 30;
  localparam int F_PAYLOAD    = 46;
  localparam int F_EXP_DATA   = 86;
  localparam int F_KEY        = 94;
  localparam int F_SNP_ADDR   = 104;
  localparam int F_SNP_LINES  = 142;
  localparam int F_SNP_GROUPS = 146;
  localparam int F_SNP_EXCL   = 162;
  localparam int F_SNP_OWNER  = 163;
  localparam int F_SNP_ACKS   = 169;
  localparam int F_LATENCY    = 178;
  localparam int F_BOUND      = 179;
  localparam int F_DISCARD    = 192;

  localparam int S_ACK_DELAY = 0;
  localparam int S_ACK_TAIL  = 1;
  localparam int S_RSP_DELAY = 2;
  localparam int S_SNP_DELAY = 3;
  localparam int S_BOUND     = 4;
  localparam int S_WINDOW    = 5;
  localparam int S_RSP_DEPTH = 6;
  localparam int S_SNP_DEPTH = 7;
  localparam int S_RSP_HOLD  = 8;
  localparam int S_SNP_HOLD  = 9;
  localparam int S_CREDIT_AT = 10;
  localparam int S_LATE_AGENT = 11;
  localparam int S_LATE_DELAY = 12;

  localparam int FIG_WORKLOAD      = 0;
  localparam int FIG_RANDOM_BANKS  = 1;
  localparam int FIG_LINE_STREAM   = 2;
  localparam int FIG_SAME_SET      = 3;
  localparam int FIG_REGION_STREAM = 4;
  localparam int FIG_STRIDE_STREAM = 5;
  localparam int FIG_SPREAD_STREAM = 6;

  localparam int OP_RD_S   = 1;
  localparam int OP_RD_X   = 2;
  localparam int OP_EVICT  = 3;
  localparam int OP_CFG_WR = 8;
  localparam int OP_CFG_RD = 9;

  localparam int RSP_GRANT_S = 1;
  localparam int RSP_GRANT_E = 2;

  localparam int RESET_IDLE    = 3;
  localparam int RESET_TAIL    = 4;
  localparam int CREDIT_START  = 8;
  localparam int REQ_DEPTH     = 8;
  localparam int ACK_DEPTH     = 4;
  localparam int LATENCY_LIMIT = 12;
  localparam int NEVER         = 32'h7fff_ffff;

  logic [REC_W-1:0] records [MAX_RECORDS];

  // ==================================================================
  // Clock, reset and the slice
  // ==================================================================

  real  period_ns;
  logic clk;
  logic rst_n;

  logic         scan_en;
  logic         test_mode;
  logic [19:0]  scan_in;
  wire  [19:0]  scan_out;

  logic         ring_req0_valid;
  logic [95:0]  ring_req0_flit;
  wire          ring_req0_credit;
  logic         ring_req1_valid;
  logic [95:0]  ring_req1_flit;
  wire          ring_req1_credit;
  wire          ring_rsp0_valid;
  wire  [79:0]  ring_rsp0_flit;
  logic         ring_rsp0_credit;
  wire          ring_rsp1_valid;
  wire  [79:0]  ring_rsp1_flit;
  logic         ring_rsp1_credit;
  wire          link_snp0_valid;
  wire  [127:0] link_snp0_flit;
  logic         link_snp0_credit;
  wire          link_snp1_valid;
  wire  [127:0] link_snp1_flit;
  logic         link_snp1_credit;
  logic         link_ack0_valid;
  logic [31:0]  link_ack0_flit;
  wire          link_ack0_credit;
  logic         link_ack1_valid;
  logic [31:0]  link_ack1_flit;
  wire          link_ack1_credit;

  dir_slice dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .ring_req0_valid  (ring_req0_valid),
    .ring_req0_flit   (ring_req0_flit),
    .ring_req0_credit (ring_req0_credit),
    .ring_req1_valid  (ring_req1_valid),
    .ring_req1_flit   (ring_req1_flit),
    .ring_req1_credit (ring_req1_credit),
    .ring_rsp0_valid  (ring_rsp0_valid),
    .ring_rsp0_flit   (ring_rsp0_flit),
    .ring_rsp0_credit (ring_rsp0_credit),
    .ring_rsp1_valid  (ring_rsp1_valid),
    .ring_rsp1_flit   (ring_rsp1_flit),
    .ring_rsp1_credit (ring_rsp1_credit),
    .link_snp0_valid  (link_snp0_valid),
    .link_snp0_flit   (link_snp0_flit),
    .link_snp0_credit (link_snp0_credit),
    .link_snp1_valid  (link_snp1_valid),
    .link_snp1_flit   (link_snp1_flit),
    .link_snp1_credit (link_snp1_credit),
    .link_ack0_valid  (link_ack0_valid),
    .link_ack0_flit   (link_ack0_flit),
    .link_ack0_credit (link_ack0_credit),
    .link_ack1_valid  (link_ack1_valid),
    .link_ack1_flit   (link_ack1_flit),
    .link_ack1_credit (link_ack1_credit)
  );

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  logic         rsp_valid [2];
  logic [79:0]  rsp_flit  [2];
  logic         snp_valid [2];
  logic [127:0] snp_flit  [2];

  assign rsp_valid[0] = ring_rsp0_valid;
  assign rsp_valid[1] = ring_rsp1_valid;
  assign rsp_flit[0]  = ring_rsp0_flit;
  assign rsp_flit[1]  = ring_rsp1_flit;
  assign snp_valid[0] = link_snp0_valid;
  assign snp_valid[1] = link_snp1_valid;
  assign snp_flit[0]  = link_snp0_flit;
  assign snp_flit[1]  = link_snp1_flit;

  // ==================================================================
  // Bench state
  // ==================================================================

  string test_name;
  string case_path;
  int    seed;
  bit    trace;

  int    cycle;
  int    errors;
  bit    finished;

  // settings
  int    ack_delay;
  int    ack_tail;
  int    rsp_delay;
  int    snp_delay;
  int    default_bound;
  int    window;
  int    rsp_depth;
  int    snp_depth;
  int    rx_init;
  bit    rsp_hold;
  bit    snp_hold;
  int    credit_at;
  int    late_agent;
  int    late_delay;

  // per record
  byte   r_state     [MAX_RECORDS];
  int    r_issue     [MAX_RECORDS];
  int    r_rsp_cycle [MAX_RECORDS];
  bit    r_snooped   [MAX_RECORDS];
  int    r_tracker   [MAX_RECORDS];
  int    r_gen       [MAX_RECORDS];
  int    r_acks_left [MAX_RECORDS];
  int    r_last_ack  [MAX_RECORDS];
  bit    r_released  [MAX_RECORDS];
  bit    r_first_out [MAX_RECORDS];
  int    r_extra     [MAX_RECORDS];
  bit    r_discard   [MAX_RECORDS];

  int    outstanding [$];
  int    snoop_wait  [$];
  int    key_count   [1024];
  int    last_blocking;

  // trackers and regions seen on the link
  int          tracker_left   [64];
  logic [37:0] tracker_region [64];
  int          region_busy    [logic [37:0]];
  int          region_snooped [logic [37:0]];
  logic [63:0] history_rdx    [logic [37:0]];
  logic [15:0] history_rds    [logic [37:0]];
  logic [3:0]  history_lines  [logic [37:0]];
  int          pop            [16];
  int          roster         [16];
  int          pop_writes     [16];

  typedef struct {
    int tracker;
    int gen;
    int agent;
    int line;
    int ready;
    int record;
    bit stale;
    bit prompt;
  } ack_t;
  ack_t  ack_queue [$];

  // port models
  int    req_credits   [2];
  int    ack_credits   [2];
  int    rsp_open      [2];
  int    snp_open      [2];
  int    rsp_init_left [2];
  int    snp_init_left [2];
  int    rsp_due       [2][$];
  int    snp_due       [2][$];
  int    rsp_flits     [2];
  int    snp_flits     [2];

  // reset
  bit    reset_request;
  int    reset_length;
  int    reset_end_cycle;
  int    reset_count;
  int    first_req_credit;
  int    first_ack_credit;
  int    reset_assert_cycle;
  int    reset_phase;
  bit    sent_since_reset;

  // sequencer
  int    pointer;
  int    wait_until;
  bit    waiting;
  int    last_release;
  int    last_progress;

  // figures
  int    stall_credit;
  int    stall_serialize;
  int    stall_window;
  int    lookups_sent;
  int    mark_cycle;
  int    mark_count;
  int    mark_stall [3];
  int    latency_max;

  // cases
  string case_names [int];
  string case_tag;
  bit    abort;
  int    case_now;
  int    case_errors [int];
  int    case_order [$];

  // ==================================================================
  // Helpers
  // ==================================================================

  function automatic int kind_of(int index);
    return int'(records[index][3:0]);
  endfunction

  function automatic bit flag(int index, int position);
    return records[index][position];
  endfunction

  function automatic logic [1:0] fold_of(logic [35:0] bits);
    logic [1:0] value;
    value = 2'b00;
    for (int i = 0; i < 18; i++)
      value ^= bits[2*i +: 2];
    return value;
  endfunction

  function automatic int key_of_region(logic [37:0] region);
    logic [1:0] bank;
    logic [7:0] set;
    bank = region[1:0] ^ region[3:2] ^ region[6:5] ^ fold_of({8'h00, region[37:10]});
    set = region[9:2] ^ region[17:10];
    return int'({bank, set});
  endfunction

  function automatic int index_of_txn(logic [15:0] txn);
    return int'(txn ^ {txn[1:0], 14'h0});
  endfunction

  function automatic bit is_lookup(int opcode);
    return opcode == OP_RD_S || opcode == OP_RD_X || opcode == OP_EVICT;
  endfunction

  function automatic int random_delay(int maximum);
    if (maximum <= 1)
      return 1;
    return 1 + int'($urandom_range(maximum - 1, 0));
  endfunction

  task automatic fail(string message);
    if (finished)
      return;
    errors++;
    if (case_now >= 0)
      case_errors[case_now]++;
    $display("ERROR cycle %0d: %s%s", cycle, message, case_tag);
    if (errors >= 10)
      abort = 1'b1;
  endtask

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (latency_max >= 0) begin
      $display("FIGURE lookup_latency_cycles %0d", latency_max);
      if (latency_max > LATENCY_LIMIT) begin
        errors++;
        $display("ERROR uncontended latency %0d exceeds %0d cycles", latency_max, LATENCY_LIMIT);
      end
    end
    foreach (case_order[i])
      $display("case %s:%s %s", test_name, case_names[case_order[i]],
               case_errors[case_order[i]] == 0 ? "pass" : "FAIL");
    $display("run %s: %0d cycles, %0d records, %0d resets, %0d errors",
             test_name, cycle, pointer, reset_count, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  function automatic void remove_value(ref int items [$], input int value);
    for (int i = 0; i < items.size(); i++)
      if (items[i] == value) begin
        items.delete(i);
        return;
      end
  endfunction

  // ==================================================================
  // Model reset, alongside the slice
  // ==================================================================

  task automatic clear_models();
    for (int i = 0; i < outstanding.size(); i++)
      r_state[outstanding[i]] = 3;
    outstanding.delete();
    snoop_wait.delete();
    ack_queue.delete();
    region_busy.delete();
    region_snooped.delete();
    history_rdx.delete();
    history_rds.delete();
    history_lines.delete();
    for (int i = 0; i < 1024; i++)
      key_count[i] = 0;
    for (int i = 0; i < 64; i++)
      tracker_left[i] = 0;
    for (int g = 0; g < 16; g++) begin
      pop[g] = 4;
      roster[g] = 4;
      pop_writes[g] = 0;
    end
    for (int p = 0; p < 2; p++) begin
      req_credits[p] = 0;
      ack_credits[p] = 0;
      rsp_open[p] = 0;
      snp_open[p] = 0;
      rsp_init_left[p] = rsp_depth;
      snp_init_left[p] = snp_depth;
      rsp_due[p].delete();
      snp_due[p].delete();
      rsp_flits[p] = 0;
      snp_flits[p] = 0;
    end
    ring_req0_valid = 1'b0;
    ring_req1_valid = 1'b0;
    link_ack0_valid = 1'b0;
    link_ack1_valid = 1'b0;
    ring_rsp0_credit = 1'b0;
    ring_rsp1_credit = 1'b0;
    link_snp0_credit = 1'b0;
    link_snp1_credit = 1'b0;
    first_req_credit = -1;
    first_ack_credit = -1;
    sent_since_reset = 1'b0;
    rx_init = credit_at > 0 ? credit_at : CREDIT_START + int'($urandom_range(2, 0));
  endtask

  // ==================================================================
  // Reset window
  // ==================================================================

  // From the third edge after rst_n falls until four cycles after it rises
  // the slice must drive nothing and ignore whatever it is given.
  function automatic bit in_reset_window();
    return cycle >= reset_assert_cycle + RESET_IDLE &&
           (!rst_n || cycle <= reset_end_cycle + RESET_TAIL);
  endfunction

  task automatic check_idle();
    if (ring_rsp0_valid || ring_rsp1_valid || link_snp0_valid || link_snp1_valid)
      fail($sformatf("flit sent %0d cycles after reset assertion (rsp %b%b, snp %b%b)",
                     cycle - reset_assert_cycle, ring_rsp1_valid, ring_rsp0_valid,
                     link_snp1_valid, link_snp0_valid));
    if (ring_req0_credit || ring_req1_credit || link_ack0_credit || link_ack1_credit)
      fail($sformatf("credit returned %0d cycles after reset assertion (req %b%b, ack %b%b)",
                     cycle - reset_assert_cycle, ring_req1_credit, ring_req0_credit,
                     link_ack1_credit, link_ack0_credit));
  endtask

  // Stray requests carry transaction numbers beyond the case records, so a
  // response to one is always reported.
  function automatic logic [95:0] stray_request();
    logic [95:0] flit;
    int index;
    flit = {$urandom(), $urandom(), $urandom()};
    index = MAX_RECORDS + int'($urandom_range(65535 - MAX_RECORDS, 0));
    flit[25:10] = 16'(index ^ ((index & 3) << 14));
    return flit;
  endfunction

  task automatic drive_stray_inputs();
    ring_req0_valid  = 1'($urandom_range(1, 0));
    ring_req0_flit   = stray_request();
    ring_req1_valid  = 1'($urandom_range(1, 0));
    ring_req1_flit   = stray_request();
    link_ack0_valid  = 1'($urandom_range(1, 0));
    link_ack0_flit   = $urandom();
    link_ack1_valid  = 1'($urandom_range(1, 0));
    link_ack1_flit   = $urandom();
    ring_rsp0_credit = 1'($urandom_range(1, 0));
    ring_rsp1_credit = 1'($urandom_range(1, 0));
    link_snp0_credit = 1'($urandom_range(1, 0));
    link_snp1_credit = 1'($urandom_range(1, 0));

    // last cycle sampled inside the reset
    if (rst_n && cycle == reset_end_cycle + RESET_TAIL - 1) begin
      ring_rsp0_credit = 1'b1;
      ring_rsp1_credit = 1'b1;
      link_snp0_credit = 1'b1;
      link_snp1_credit = 1'b1;
    end
  endtask

  // ==================================================================
  // Reset driver
  // ==================================================================

  // The reset is asserted between clock edges, as an asynchronous source
  // would, and released a quarter period after a falling edge to keep the
  // bench's own sampling clear of the change.
  //
  // The first reset falls a quarter period after time zero, before the
  // first rising edge, like a power-on reset. A reset held low from time
  // zero gives the synchronizer no falling edge, so with flops that start
  // at random values it clears one edge late. The wait lets the clock block
  // read the period first. The design's own assertions are off until the
  // first reset ends, since its state means nothing before that reset.
  initial begin
    $assertoff;
    rst_n = 1'b1;
    reset_assert_cycle = 0;
    wait (period_ns > 0.0);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    repeat (12) @(negedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    $asserton;
    reset_end_cycle = cycle;
    forever begin
      wait (reset_request);
      @(posedge clk);
      #(period_ns * real'($urandom_range(40, 10)) / 100.0);
      rst_n = 1'b0;
      reset_assert_cycle = cycle;
      repeat (reset_length) @(negedge clk);
      #(period_ns / 4.0);
      rst_n = 1'b1;
      reset_end_cycle = cycle;
      reset_count++;
      reset_request = 1'b0;
    end
  end

  // ==================================================================
  // Test controls
  // ==================================================================

  // The implementation constraints give paths from scan_en and test_mode
  // nine cycles, which holds only while a mission run keeps both at 0.
  bit reset_seen = 1'b0;

  always @(negedge rst_n)
    reset_seen <= 1'b1;

  always @(posedge clk or scan_en or test_mode)
    if (reset_seen && (scan_en !== 1'b0 || test_mode !== 1'b0))
      fail($sformatf("scan_en %b and test_mode %b in a mission run", scan_en, test_mode));

  // ==================================================================
  // Ring stop: request senders
  // ==================================================================

  task automatic send_request(int index, int port);
    logic [95:0] flit;
    int opcode;
    logic [39:0] payload;
    logic [37:0] region;
    flit = '0;
    opcode = int'(records[index][F_OPCODE +: 4]);
    payload = records[index][F_PAYLOAD +: 40];
    flit[3:0] = records[index][F_OPCODE +: 4];
    flit[9:4] = records[index][F_AGENT +: 6];
    flit[25:10] = records[index][F_TXN +: 16];
    flit[65:26] = payload;
    if (port == 0) begin
      ring_req0_valid = 1'b1;
      ring_req0_flit = flit;
    end else begin
      ring_req1_valid = 1'b1;
      ring_req1_flit = flit;
    end
    req_credits[port]--;
    if (!sent_since_reset) begin
      sent_since_reset = 1'b1;
      $display("cycle %0d: first request after reset %0d, first credit at cycle %0d", cycle,
               reset_count, first_req_credit);
      if (cycle != first_req_credit + 1)
        fail("first request after reset missed the first cycle its credit allowed");
    end
    if (trace)
      $display("%0d: send txn %0d port %0d opcode %0d agent %0d payload %h", cycle, index, port,
               opcode, flit[9:4], payload);
    r_state[index] = 1;
    r_issue[index] = cycle;
    r_snooped[index] = 1'b0;
    r_acks_left[index] = 0;
    r_last_ack[index] = -1;
    r_released[index] = 1'b0;
    r_first_out[index] = 1'b0;
    r_extra[index] = 0;
    r_discard[index] = 1'b0;
    outstanding.push_back(index);
    if (flag(index, F_SNP_EXACT) || flag(index, F_SNP_REGION) || flag(index, F_SNP_RECALL))
      snoop_wait.push_back(index);
    if (flag(index, F_BLOCKING))
      last_blocking = index;
    if (is_lookup(opcode)) begin
      lookups_sent++;
      key_count[records[index][F_KEY +: 10]]++;
      region = payload[39:2];
      if (!history_rdx.exists(region)) begin
        history_rdx[region] = '0;
        history_rds[region] = '0;
        history_lines[region] = '0;
      end
      if (opcode == OP_RD_X)
        history_rdx[region][records[index][F_AGENT +: 6]] = 1'b1;
      if (opcode == OP_RD_S)
        history_rds[region][records[index][F_AGENT + 2 +: 4]] = 1'b1;
      if (opcode != OP_EVICT)
        history_lines[region][payload[1:0]] = 1'b1;
    end
    // A joining agent acks from the write on, a leaving one until its CFG_ACK.
    if (opcode == OP_CFG_WR && payload[7:0] < 8'h10 && payload[15:8] <= 8'd4) begin
      pop[payload[3:0]] = int'(payload[15:8]);
      if (roster[payload[3:0]] < pop[payload[3:0]])
        roster[payload[3:0]] = pop[payload[3:0]];
      pop_writes[payload[3:0]]++;
    end
    last_progress = cycle;
  endtask

  // ==================================================================
  // Ring stop: response receivers
  // ==================================================================

  task automatic receive_response(int port, logic [79:0] flit);
    int index;
    int opcode;
    logic [39:0] payload;
    if (rsp_open[port] <= 0)
      fail($sformatf("response port %0d sent a flit without a credit", port));
    rsp_open[port]--;
    rsp_flits[port]++;
    rsp_due[port].push_back(cycle + random_delay(rsp_delay) - 1);
    last_progress = cycle;
    index = int'(flit[25:10] ^ {flit[11:10], 14'h0});
    if (trace)
      $display("%0d: response txn %0d port %0d opcode %0d data %h", cycle, index, port, flit[3:0],
               flit[41:34]);
    if (flit[79:66] != '0)
      fail($sformatf("response txn %0d has reserved bits set", index));
    if (index >= MAX_RECORDS || kind_of(index) != K_REQ || r_state[index] != 1) begin
      if (!(index < MAX_RECORDS && r_state[index] == 3))
        fail($sformatf("response for txn %0d, which is not outstanding (opcode %0d)", index, flit[3:0]));
      return;
    end
    opcode = int'(records[index][F_OPCODE +: 4]);
    payload = records[index][F_PAYLOAD +: 40];
    if (!records[index][F_RSP_MASK + int'(flit[3:0])])
      fail($sformatf("txn %0d: response opcode %0d, expected mask %02x", index, flit[3:0],
                     records[index][F_RSP_MASK +: 8]));
    if (flit[9:4] != records[index][F_AGENT +: 6])
      fail($sformatf("txn %0d: response agent %0d, expected %0d", index, flit[9:4],
                     records[index][F_AGENT +: 6]));
    if (is_lookup(opcode) && flit[65:26] != payload)
      fail($sformatf("txn %0d: response address %h, expected %h", index, flit[65:26], payload));
    if ((opcode == OP_CFG_WR || opcode == OP_CFG_RD) && flit[33:26] != payload[7:0])
      fail($sformatf("txn %0d: response register %h, expected %h", index, flit[33:26], payload[7:0]));
    if (!is_lookup(opcode) && opcode != OP_CFG_WR && opcode != OP_CFG_RD && flit[41:26] != payload[15:0])
      fail($sformatf("txn %0d: error response bits 41:26 %h, expected %h", index, flit[41:26],
                     payload[15:0]));
    if (flag(index, F_CHK_DATA) && flit[41:34] != records[index][F_EXP_DATA +: 8])
      fail($sformatf("txn %0d: register data %h, expected %h", index, flit[41:34],
                     records[index][F_EXP_DATA +: 8]));
    if (flag(index, F_SNP_EXACT) || (flag(index, F_SNP_RECALL) && !flag(index, F_SNP_REGION))) begin
      if (!r_snooped[index])
        fail($sformatf("txn %0d answered without its snoop", index));
      else if (r_acks_left[index] != 0)
        fail($sformatf("txn %0d answered with %0d acks still unsent", index, r_acks_left[index]));
      else if (r_last_ack[index] >= cycle - 1)
        fail($sformatf("txn %0d answered in the cycle after its last ack", index));
    end
    if (is_lookup(opcode) && (flit[3:0] == 4'(RSP_GRANT_S) || flit[3:0] == 4'(RSP_GRANT_E)))
      check_grant_order(index, payload[39:2]);
    if (opcode == OP_CFG_WR && payload[7:0] < 8'h10 && payload[15:8] <= 8'd4) begin
      pop_writes[payload[3:0]]--;
      if (pop_writes[payload[3:0]] == 0)
        roster[payload[3:0]] = pop[payload[3:0]];
    end
    if (r_discard[index])
      $display("cycle %0d: agent %0d discards the grant of txn %0d, snooped by another transaction",
               cycle, records[index][F_AGENT +: 6], index);
    if (records[index][F_DISCARD + 1] && records[index][F_DISCARD] != r_discard[index])
      fail($sformatf("txn %0d: grant %s, expected the agent to %s it", index,
                     r_discard[index] ? "discarded" : "kept",
                     records[index][F_DISCARD] ? "discard" : "keep"));
    if (flag(index, F_LATENCY) && !r_first_out[index])
      note_latency(index);
    r_state[index] = 2;
    r_rsp_cycle[index] = cycle;
    remove_value(outstanding, index);
    remove_value(snoop_wait, index);
    if (is_lookup(opcode))
      key_count[records[index][F_KEY +: 10]]--;
  endtask

  // A request sent after a snoop of its region left the slice is decided
  // after that snoop's lookup, so it finds the way busy and is granted only
  // once the transaction completes, which needs every ack. Older requests
  // may be granted while the acks are owed, because a snoop can overtake a
  // grant.
  task automatic check_grant_order(int index, logic [37:0] region);
    if (!region_busy.exists(region) || region_busy[region] == 0)
      return;
    if (r_issue[index] < region_snooped[region])
      return;
    fail($sformatf("txn %0d granted region %h, sent at cycle %0d after its snoop at cycle %0d, with %0d acks owed",
                   index, region, r_issue[index], region_snooped[region], region_busy[region]));
  endtask

  task automatic note_latency(int index);
    int latency;
    r_first_out[index] = 1'b1;
    latency = cycle - (r_issue[index] + 1);
    $display("latency of txn %0d (opcode %0d): %0d cycles", index,
             records[index][F_OPCODE +: 4], latency);
    if (latency > latency_max)
      latency_max = latency;
  endtask

  // ==================================================================
  // Link layer: snoop receivers and ack generation
  // ==================================================================

  // The snoop names the request that it serves by agent and transaction
  // number, so the request is found directly and then checked.
  function automatic bit may_snoop(int index);
    return flag(index, F_SNP_EXACT) || flag(index, F_SNP_REGION) || flag(index, F_SNP_RECALL);
  endfunction

  // An outstanding read of agent for the line, other than the one that the
  // snoop serves, or -1.
  function automatic int read_outstanding(int agent, logic [39:0] line_addr, int serving);
    int index;
    int opcode;
    for (int i = 0; i < outstanding.size(); i++) begin
      index = outstanding[i];
      opcode = int'(records[index][F_OPCODE +: 4]);
      if (index != serving && (opcode == OP_RD_S || opcode == OP_RD_X) &&
          int'(records[index][F_AGENT +: 6]) == agent && records[index][F_PAYLOAD +: 40] == line_addr)
        return index;
    end
    return -1;
  endfunction

  task automatic receive_snoop(int port, logic [127:0] flit);
    logic [37:0] region;
    logic [3:0]  lines;
    logic [15:0] groups;
    logic        excl;
    logic [5:0]  owner;
    logic [5:0]  requester;
    logic [15:0] txn;
    int tracker;
    int gen;
    int count;
    int index;
    bit held;
    int ready;
    int tail;
    int first;
    int slot;

    if (snp_open[port] <= 0)
      fail($sformatf("snoop port %0d sent a flit without a credit", port));
    snp_open[port]--;
    snp_flits[port]++;
    snp_due[port].push_back(cycle + random_delay(snp_delay) - 1);
    last_progress = cycle;

    region = flit[41:4];
    lines = flit[45:42];
    groups = flit[61:46];
    excl = flit[62];
    owner = flit[68:63];
    tracker = int'(flit[74:69]);
    gen = int'(flit[76:75]);
    requester = flit[82:77];
    txn = flit[98:83];
    if (trace)
      $display("%0d: snoop port %0d region %h lines %h groups %h excl %0d owner %0d tracker %0d gen %0d for %0d/%0d",
               cycle, port, region, lines, groups, excl, owner, tracker, gen, requester,
               index_of_txn(txn));

    // flit format
    if (flit[3:0] != 4'h1)
      fail($sformatf("snoop opcode %0d", flit[3:0]));
    if (flit[127:99] != '0)
      fail("snoop reserved bits set");
    if (excl && groups != '0)
      fail($sformatf("exclusive snoop of region %h carries groups %h", region, groups));
    if (!excl && owner != '0)
      fail($sformatf("shared snoop of region %h carries owner %0d", region, owner));
    if (lines == '0)
      fail($sformatf("snoop of region %h has no lines", region));

    // acks owed by the live agents
    count = 0;
    if (excl) begin
      if (int'(owner[1:0]) < pop[owner[5:2]])
        count = $countones(lines);
    end else begin
      for (int g = 0; g < 16; g++)
        if (groups[g]) begin
          if (pop[g] == 0)
            fail($sformatf("snoop of region %h targets group %0d of population 0", region, g));
          count += pop[g] * $countones(lines);
        end
    end
    if (count == 0)
      fail($sformatf("snoop of region %h expects no ack", region));

    // one transaction per region and per tracker
    if (tracker_left[tracker] != 0)
      fail($sformatf("tracker %0d reused with %0d acks of its last snoop unsent", tracker,
                     tracker_left[tracker]));
    if (region_busy.exists(region) && region_busy[region] != 0)
      fail($sformatf("second snoop of region %h while its first is in flight", region));

    // the request that the snoop serves
    index = index_of_txn(txn);
    slot = -1;
    if (index < MAX_RECORDS)
      for (int i = 0; i < snoop_wait.size(); i++)
        if (snoop_wait[i] == index)
          slot = i;
    if (slot < 0) begin
      fail($sformatf("unexpected snoop of region %h lines %h groups %h excl %0d owner %0d for agent %0d txn %0d",
                     region, lines, groups, excl, owner, requester, index));
      index = -1;
    end else begin
      snoop_wait.delete(slot);
      if (requester != records[index][F_AGENT +: 6])
        fail($sformatf("txn %0d: snoop names requester %0d, expected %0d", index, requester,
                       records[index][F_AGENT +: 6]));
      if (flag(index, F_SNP_EXACT)) begin
        if (region != records[index][F_SNP_ADDR +: 38] ||
            lines != records[index][F_SNP_LINES +: 4] ||
            groups != records[index][F_SNP_GROUPS +: 16] ||
            excl != records[index][F_SNP_EXCL] ||
            owner != records[index][F_SNP_OWNER +: 6])
          fail($sformatf("txn %0d: snoop region %h lines %h groups %h excl %0d owner %0d, expected %h %h %h %0d %0d",
                         index, region, lines, groups, excl, owner, records[index][F_SNP_ADDR +: 38],
                         records[index][F_SNP_LINES +: 4], records[index][F_SNP_GROUPS +: 16],
                         records[index][F_SNP_EXCL], records[index][F_SNP_OWNER +: 6]));
        if (count != int'(records[index][F_SNP_ACKS +: 9]))
          fail($sformatf("txn %0d: snoop owes %0d acks, the model expects %0d", index, count,
                         records[index][F_SNP_ACKS +: 9]));
      end else begin
        // A record marked with its region may snoop only that region. One
        // marked with its set may snoop any region of the set, and must snoop
        // unless it carries the region mark as well.
        if (flag(index, F_SNP_REGION) && !flag(index, F_SNP_RECALL) &&
            region != records[index][F_PAYLOAD + 2 +: 38])
          fail($sformatf("txn %0d: snoop of region %h, expected its own region", index, region));
        if (flag(index, F_SNP_RECALL) && key_of_region(region) != int'(records[index][F_KEY +: 10]))
          fail($sformatf("txn %0d: snoop of region %h outside its set", index, region));
        if (!history_rdx.exists(region))
          fail($sformatf("snoop of region %h, which no request has named", region));
        else begin
          if (excl && !history_rdx[region][owner])
            fail($sformatf("snoop of region %h names owner %0d, which never asked for it", region, owner));
          if (!excl && (groups & ~history_rds[region]) != '0)
            fail($sformatf("snoop of region %h names groups %h beyond its sharers %h", region,
                           groups, history_rds[region]));
          if ((lines & ~history_lines[region]) != '0)
            fail($sformatf("snoop of region %h names lines %h beyond those asked %h", region,
                           lines, history_lines[region]));
        end
      end
      r_snooped[index] = 1'b1;
      r_tracker[index] = tracker;
      r_gen[index] = gen;
      r_acks_left[index] = count;
      if (flag(index, F_LATENCY) && !r_first_out[index])
        note_latency(index);
    end

    // Acks come from every agent on the roster. Those that are not live for
    // the tracker are dropped by the slice and are not owed. An agent with a
    // read of the line outstanding acks at once and drops that read's grant.
    tracker_left[tracker] = count;
    tracker_region[tracker] = region;
    region_busy[region] = count;
    region_snooped[region] = cycle;
    held = index >= 0 && flag(index, F_HOLD) && !r_released[index];
    ready = cycle + random_delay(ack_delay) - 1;
    tail = count > 1 ? int'($urandom_range(count - 1, 0)) : 0;
    first = ack_queue.size();
    for (int g = 0; g < 16; g++) begin
      for (int m = 0; m < 4; m++) begin
        if (excl ? (owner == 6'(4 * g + m) && m < roster[g]) : (groups[g] && m < roster[g])) begin
          for (int l = 0; l < 4; l++)
            if (lines[l]) begin
              ack_t item;
              int other;
              item.tracker = tracker;
              item.gen = gen;
              item.agent = 4 * g + m;
              item.line = l;
              item.ready = held ? NEVER : ready;
              if (!held && item.agent == late_agent)
                item.ready = ready + late_delay;
              item.record = index;
              item.stale = m >= pop[g];
              other = -1;
              if (requester != 6'(item.agent))
                other = read_outstanding(item.agent, {region, 2'(l)}, index);
              item.prompt = other >= 0;
              if (item.prompt) begin
                item.ready = cycle;
                r_discard[other] = 1'b1;
                if (trace)
                  $display("%0d: agent %0d acks at once, its txn %0d outstanding", cycle, item.agent, other);
              end
              ack_queue.push_back(item);
            end
        end
      end
    end
    shuffle_acks(first, tail, held);
  endtask

  // Acks of one snoop go out in random order, and one of them trails the rest,
  // so that a tracker counting short answers before the link layer is done.
  task automatic shuffle_acks(int first, int tail, bit held);
    int count;
    int j;
    ack_t item;
    count = ack_queue.size() - first;
    for (int i = count - 1; i > 0; i--) begin
      j = int'($urandom_range(i, 0));
      item = ack_queue[first + i];
      ack_queue[first + i] = ack_queue[first + j];
      ack_queue[first + j] = item;
    end
    if (!held && count > 0 && first + tail < ack_queue.size() && !ack_queue[first + tail].prompt)
      ack_queue[first + tail].ready = ack_queue[first + tail].ready + ack_tail;
  endtask

  task automatic release_acks(int index);
    int ready;
    int count;
    int tail;
    int seen;
    r_released[index] = 1'b1;
    ready = cycle + random_delay(ack_delay) - 1;
    count = 0;
    for (int i = 0; i < ack_queue.size(); i++)
      if (ack_queue[i].record == index && ack_queue[i].ready == NEVER)
        count++;
    tail = count > 1 ? int'($urandom_range(count - 1, 0)) : 0;
    seen = 0;
    for (int i = 0; i < ack_queue.size(); i++)
      if (ack_queue[i].record == index && ack_queue[i].ready == NEVER) begin
        ack_queue[i].ready = seen == tail ? ready + ack_tail : ready;
        if (ack_queue[i].agent == late_agent)
          ack_queue[i].ready = ready + ack_tail + late_delay;
        seen++;
      end
    last_release = cycle;
  endtask

  task automatic send_acks();
    logic [31:0] flit;
    ack_t item;
    for (int port = 0; port < 2; port++) begin
      if (ack_credits[port] <= 0)
        continue;
      for (int i = 0; i < ack_queue.size(); i++) begin
        if (ack_queue[i].ready <= cycle) begin
          flit = '0;
          flit[3:0] = 4'h1;
          flit[9:4] = 6'(ack_queue[i].tracker);
          flit[11:10] = 2'(ack_queue[i].gen);
          flit[17:12] = 6'(ack_queue[i].agent);
          flit[19:18] = 2'(ack_queue[i].line);
          if (port == 0) begin
            link_ack0_valid = 1'b1;
            link_ack0_flit = flit;
          end else begin
            link_ack1_valid = 1'b1;
            link_ack1_flit = flit;
          end
          ack_credits[port]--;
          if (trace)
            $display("%0d: ack port %0d tracker %0d gen %0d agent %0d line %0d%s", cycle, port,
                     ack_queue[i].tracker, ack_queue[i].gen, ack_queue[i].agent, ack_queue[i].line,
                     ack_queue[i].stale ? " stale" : "");
          item = ack_queue[i];
          ack_queue.delete(i);
          if (!item.stale)
            ack_sent(item);
          last_progress = cycle;
          break;
        end
      end
    end
  endtask

  task automatic ack_sent(ack_t item);
    tracker_left[item.tracker]--;
    if (tracker_left[item.tracker] == 0)
      region_busy[tracker_region[item.tracker]] = 0;
    if (item.record >= 0) begin
      r_acks_left[item.record]--;
      r_last_ack[item.record] = cycle;
      if (r_acks_left[item.record] == 0)
        push_extra(item.record);
    end
  endtask

  // Acks beyond the expected count go out no earlier than the last real
  // one, on the other port in the same cycle when it has a credit.
  task automatic push_extra(int index);
    ack_t item;
    item.tracker = r_tracker[index];
    item.gen = r_gen[index];
    item.agent = 0;
    item.line = 0;
    item.ready = cycle;
    item.record = -1;
    item.stale = 1'b1;
    item.prompt = 1'b0;
    for (; r_extra[index] > 0; r_extra[index]--)
      ack_queue.push_front(item);
  endtask

  task automatic inject_stale(int index);
    ack_t item;
    logic [39:0] payload;
    payload = records[index][F_PAYLOAD +: 40];
    item.agent = payload[10] ? int'(payload[29:24]) : 0;
    item.line = payload[10] ? int'(payload[31:30]) : 0;
    if (payload[8]) begin
      item.tracker = int'(payload[21:16]);
      item.gen = int'(payload[23:22]);
    end else if (payload[9]) begin
      int target;
      target = int'(records[index][F_TXN +: 16]);
      if (!r_snooped[target])
        fail($sformatf("extra ack asked for txn %0d, which has no snoop", target));
      r_extra[target]++;
      if (r_snooped[target] && r_acks_left[target] == 0)
        push_extra(target);
      return;
    end else begin
      int target;
      target = int'(records[index][F_TXN +: 16]);
      if (!r_snooped[target])
        fail($sformatf("stale ack asked for txn %0d, which has no snoop", target));
      item.tracker = r_tracker[target];
      item.gen = (r_gen[target] + int'(records[index][F_AGENT +: 6])) % 4;
    end
    item.ready = cycle;
    item.record = -1;
    item.stale = 1'b1;
    item.prompt = 1'b0;
    ack_queue.push_front(item);
  endtask

  // ==================================================================
  // Credits returned by the bench's receivers
  // ==================================================================

  task automatic return_credits();
    bit pulse;
    for (int port = 0; port < 2; port++) begin
      pulse = 1'b0;
      if (cycle >= reset_end_cycle + rx_init && rsp_init_left[port] > 0) begin
        rsp_init_left[port]--;
        pulse = 1'b1;
      end else if (!rsp_hold && rsp_due[port].size() > 0 && rsp_due[port][0] <= cycle) begin
        void'(rsp_due[port].pop_front());
        pulse = 1'b1;
      end
      if (pulse)
        rsp_open[port]++;
      if (port == 0)
        ring_rsp0_credit = pulse;
      else
        ring_rsp1_credit = pulse;

      pulse = 1'b0;
      if (cycle >= reset_end_cycle + rx_init && snp_init_left[port] > 0) begin
        snp_init_left[port]--;
        pulse = 1'b1;
      end else if (!snp_hold && snp_due[port].size() > 0 && snp_due[port][0] <= cycle) begin
        void'(snp_due[port].pop_front());
        pulse = 1'b1;
      end
      if (pulse)
        snp_open[port]++;
      if (port == 0)
        link_snp0_credit = pulse;
      else
        link_snp1_credit = pulse;
    end
  endtask

  // Credits from the slice count from the next cycle on, as a sender would
  // register them, so the request in the first allowed cycle goes out then.
  task automatic take_credits();
    if (ring_req0_credit)
      take_one_credit(0, 1);
    if (ring_req1_credit)
      take_one_credit(1, 1);
    if (link_ack0_credit)
      take_one_credit(0, 0);
    if (link_ack1_credit)
      take_one_credit(1, 0);
  endtask

  task automatic take_one_credit(int port, bit request);
    if (request) begin
      req_credits[port]++;
      if (first_req_credit < 0) begin
        first_req_credit = cycle;
        if (cycle - reset_end_cycle < CREDIT_START)
          fail($sformatf("request credit at edge %0d after the reset, before edge %0d",
                         cycle - reset_end_cycle, CREDIT_START));
        if (cycle - reset_end_cycle > 300)
          fail($sformatf("first request credit %0d cycles after reset", cycle - reset_end_cycle));
      end
      if (req_credits[port] > REQ_DEPTH)
        fail($sformatf("request port %0d holds %0d credits, above its depth", port, req_credits[port]));
    end else begin
      ack_credits[port]++;
      if (first_ack_credit < 0) begin
        first_ack_credit = cycle;
        if (cycle - reset_end_cycle != CREDIT_START)
          fail($sformatf("first ack credit at edge %0d after the reset, expected edge %0d",
                         cycle - reset_end_cycle, CREDIT_START));
      end
      if (ack_credits[port] > ACK_DEPTH)
        fail($sformatf("ack port %0d holds %0d credits, above its depth", port, ack_credits[port]));
    end
  endtask

  // ==================================================================
  // Sequencer
  // ==================================================================

  function automatic bit can_issue(int index, int port, bit [1:0] used);
    if (used[port] || (port == 0 && used[1]))
      return 1'b0;
    if (req_credits[port] <= 0) begin
      stall_credit++;
      return 1'b0;
    end
    if (outstanding.size() > 0 && index - outstanding[0] >= window) begin
      stall_window++;
      return 1'b0;
    end
    if (flag(index, F_SERIALIZE) && key_count[records[index][F_KEY +: 10]] != 0) begin
      stall_serialize++;
      return 1'b0;
    end
    if (evict_pending(index)) begin
      stall_serialize++;
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // An agent sends nothing for a line until its EVICT of the line is answered.
  function automatic bit evict_pending(int index);
    int other;
    if (!is_lookup(int'(records[index][F_OPCODE +: 4])))
      return 1'b0;
    for (int i = 0; i < outstanding.size(); i++) begin
      other = outstanding[i];
      if (int'(records[other][F_OPCODE +: 4]) == OP_EVICT &&
          records[other][F_AGENT +: 6] == records[index][F_AGENT +: 6] &&
          records[other][F_PAYLOAD +: 40] == records[index][F_PAYLOAD +: 40])
        return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic sequence_step();
    bit [1:0] used;
    int kind;
    int arg;
    int port;
    used = 2'b00;
    forever begin
      if (pointer >= MAX_RECORDS)
        return;
      if (last_blocking >= 0 && r_state[last_blocking] == 1)
        return;
      kind = kind_of(pointer);
      arg = int'(records[pointer][F_TXN +: 16]);
      case (kind)
        K_END:
          return;
        K_REQ: begin
          port = int'(records[pointer][F_PORT]);
          if (!can_issue(pointer, port, used))
            return;
          send_request(pointer, port);
          used[port] = 1'b1;
        end
        K_BARRIER: begin
          if (!waiting) begin
            if (outstanding.size() > arg || ack_ready_count() != 0)
              return;
            waiting = 1'b1;
            wait_until = cycle + 8;
          end
          if (cycle < wait_until)
            return;
          waiting = 1'b0;
        end
        K_WAIT: begin
          if (!waiting) begin
            waiting = 1'b1;
            wait_until = cycle + arg;
          end
          if (cycle < wait_until)
            return;
          waiting = 1'b0;
        end
        K_RELEASE:
          release_acks(arg);
        K_STALE:
          inject_stale(pointer);
        K_RESET: begin
          if (!waiting) begin
            waiting = 1'b1;
            reset_phase = 0;
            wait_until = cycle + arg;
          end
          if (cycle < wait_until)
            return;
          if (reset_phase == 0) begin
            reset_length = int'(records[pointer][F_AGENT +: 6]) + 2;
            reset_request = 1'b1;
            reset_phase = 1;
            return;
          end
          if (reset_request)
            return;
          waiting = 1'b0;
        end
        K_WAIT_SNOOP:
          if (!r_snooped[arg] || r_state[arg] == 0)
            return;
        K_WAIT_RSP:
          if (r_state[arg] != 2)
            return;
        K_QUIET:
          if (r_state[arg] != 1)
            fail($sformatf("txn %0d answered while it had to wait", arg));
        K_CHECK_ACTIVE: begin
          int active;
          active = 0;
          for (int t = 0; t < 64; t++)
            if (tracker_left[t] != 0)
              active++;
          $display("cycle %0d: %0d trackers hold snoops, %0d expected", cycle, active, arg);
          if (active != arg)
            fail($sformatf("%0d trackers active, expected %0d", active, arg));
        end
        K_MARK_START: begin
          mark_cycle = cycle;
          mark_count = lookups_sent;
          mark_stall[0] = stall_credit;
          mark_stall[1] = stall_serialize;
          mark_stall[2] = stall_window;
        end
        K_MARK_END:
          report_rate(int'(records[pointer][F_AGENT +: 6]), lookups_sent - mark_count,
                      cycle - mark_cycle, int'(records[pointer][F_PAYLOAD +: 16]));
        K_RATE: begin
          int count;
          count = int'(records[pointer][F_PAYLOAD +: 16]);
          for (int i = arg; i < arg + count; i++)
            if (r_state[i] != 2)
              return;
          report_rate(int'(records[pointer][F_AGENT +: 6]), count - 1,
                      r_rsp_cycle[arg + count - 1] - r_rsp_cycle[arg],
                      int'(records[pointer][F_PAYLOAD + 16 +: 16]));
        end
        K_SETTING:
          apply_setting(int'(records[pointer][F_AGENT +: 6]), arg);
        K_EXTRA:
          run_extra(int'(records[pointer][F_AGENT +: 6]), arg, records[pointer][F_PAYLOAD +: 40]);
        default:
          fail($sformatf("record %0d has unknown kind %0d", pointer, kind));
      endcase
      pointer++;
      last_progress = cycle;
    end
  endtask

  // ==================================================================
  // Cases and checks at the end of a step
  // ==================================================================

  task automatic run_extra(int which, int arg, logic [39:0] payload);
    int count;
    case (which)
      X_CASE: begin
        if (arg == 16'hFFFF) begin
          case_now = -1;
          case_tag = "";
          return;
        end
        case_now = arg;
        case_tag = {" (case ", test_name, ":", case_names[arg], ")"};
        case_errors[arg] = 0;
        case_order.push_back(arg);
        if (!case_names.exists(arg))
          case_names[arg] = $sformatf("case%0d", arg);
        $display("cycle %0d: case %s:%s", cycle, test_name, case_names[arg]);
      end
      X_FLITS: begin
        for (int p = 0; p < 2; p++) begin
          count = payload[0] ? snp_flits[p] : rsp_flits[p];
          $display("cycle %0d: %s port %0d sent %0d flits since the reset", cycle,
                   payload[0] ? "snoop" : "response", p, count);
          if (count != int'(payload[15:8]))
            fail($sformatf("%s port %0d sent %0d flits on its reset credits, expected %0d",
                           payload[0] ? "snoop" : "response", p, count, payload[15:8]));
        end
      end
      X_DELAY: begin
        int last;
        int limit;
        int late;
        int worst;
        int latency;
        last = int'(payload[15:0]);
        limit = int'(payload[31:16]);
        count = 0;
        late = 0;
        worst = 0;
        for (int i = arg; i <= last; i++) begin
          if (kind_of(i) != K_REQ || (payload[32] && records[i][F_PORT] != payload[33]))
            continue;
          count++;
          latency = (r_state[i] == 2 ? r_rsp_cycle[i] : cycle) - (r_issue[i] + 1);
          if (r_state[i] != 2 || latency > limit)
            late++;
          if (latency > worst)
            worst = latency;
        end
        $display("cycle %0d: %0d of %0d requests from txn %0d to %0d answered within %0d cycles, the slowest after %0d",
                 cycle, count - late, count, arg, last, limit, worst);
        if (count == 0 || late != 0)
          fail($sformatf("%0d of %0d requests from txn %0d to %0d not answered within %0d cycles",
                         late, count, arg, last, limit));
      end
      default:
        fail($sformatf("unknown check %0d", which));
    endcase
  endtask

  // Case names stand in the case file as comment lines.
  task automatic read_case_names();
    int file;
    int number;
    string line;
    string name;
    file = $fopen(case_path, "r");
    if (file == 0)
      return;
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if ($sscanf(line, "// case %d %s", number, name) == 2)
        case_names[number] = name;
    end
    $fclose(file);
  endtask

  function automatic int ack_ready_count();
    int count;
    count = 0;
    for (int i = 0; i < ack_queue.size(); i++)
      if (ack_queue[i].ready != NEVER)
        count++;
    return count;
  endfunction

  task automatic apply_setting(int which, int value);
    case (which)
      S_ACK_DELAY: ack_delay = value;
      S_ACK_TAIL:  ack_tail = value;
      S_RSP_DELAY: rsp_delay = value;
      S_SNP_DELAY: snp_delay = value;
      S_BOUND:     default_bound = value;
      S_WINDOW:    window = value;
      S_RSP_DEPTH: rsp_depth = value;
      S_SNP_DEPTH: snp_depth = value;
      S_RSP_HOLD:  rsp_hold = value != 0;
      S_SNP_HOLD:  snp_hold = value != 0;
      S_CREDIT_AT: credit_at = value;
      S_LATE_AGENT: late_agent = value - 1;
      S_LATE_DELAY: late_delay = value;
      default:     fail($sformatf("unknown setting %0d", which));
    endcase
  endtask

  task automatic report_rate(int figure, int count, int cycles, int minimum);
    int rate;
    string name;
    rate = cycles > 0 ? (count * 1000) / cycles : 0;
    case (figure)
      FIG_WORKLOAD:      name = "lookups_per_kcycle";
      FIG_RANDOM_BANKS:  name = "random_lookups_per_kcycle";
      FIG_LINE_STREAM:   name = "line_sequential_lookups_per_kcycle";
      FIG_SAME_SET:      name = "same_set_lookups_per_kcycle";
      FIG_REGION_STREAM: name = "sequential_region_lookups_per_kcycle";
      FIG_STRIDE_STREAM: name = "stride4_region_lookups_per_kcycle";
      FIG_SPREAD_STREAM: name = "set_spread_lookups_per_kcycle";
      default:           name = "unnamed_rate";
    endcase
    if (figure == FIG_SAME_SET)
      $display("%0d lookups of one set answered in %0d cycles", count, cycles);
    else
      $display("%0d lookups in %0d cycles, stalls: %0d on credits, %0d on set order, %0d on the window",
               count, cycles, stall_credit - mark_stall[0], stall_serialize - mark_stall[1],
               stall_window - mark_stall[2]);
    $display("FIGURE %s %0d", name, rate);
    if (rate < minimum)
      fail($sformatf("%s is %0d, below %0d", name, rate, minimum));
  endtask

  // ==================================================================
  // Watchdogs
  // ==================================================================

  task automatic check_waits();
    int index;
    int bound;
    int since;
    for (int i = 0; i < outstanding.size(); i++) begin
      index = outstanding[i];
      bound = int'(records[index][F_BOUND +: 12]) * 8;
      if (bound == 0)
        bound = default_bound;
      since = r_issue[index] > last_release ? r_issue[index] : last_release;
      if (since < reset_end_cycle)
        since = reset_end_cycle;
      if (cycle - since > bound) begin
        fail($sformatf("txn %0d (opcode %0d, address %h) unanswered after %0d cycles", index,
                       records[index][F_OPCODE +: 4], records[index][F_PAYLOAD +: 40], cycle - since));
        r_issue[index] = NEVER / 2;
      end
    end
  endtask

  // ==================================================================
  // Main loop, on the falling edge
  // ==================================================================

  always @(posedge clk)
    cycle <= cycle + 1;

  initial begin
    int max_cycles;
    int drain_start;
    bit in_reset;
    bit quiet_window;

    // settings and cases
    cycle = 0;
    errors = 0;
    finished = 1'b0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "directed";
    if (!$value$plusargs("cases=%s", case_path))
      case_path = {"tests/cases/", test_name, ".hex"};
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("max_cycles=%d", max_cycles))
      max_cycles = 400000;
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    ack_delay = 4;
    ack_tail = 6;
    rsp_delay = 1;
    snp_delay = 1;
    default_bound = 3000;
    window = 4096;
    rsp_depth = 4;
    snp_depth = 4;
    rsp_hold = 1'b0;
    snp_hold = 1'b0;
    credit_at = 0;
    late_agent = -1;
    late_delay = 0;
    for (int i = 0; i < MAX_RECORDS; i++) begin
      records[i] = '0;
      r_state[i] = 0;
      r_snooped[i] = 1'b0;
      r_issue[i] = 0;
      r_rsp_cycle[i] = 0;
      r_tracker[i] = 0;
      r_gen[i] = 0;
      r_acks_left[i] = 0;
      r_last_ack[i] = -1;
      r_released[i] = 1'b0;
      r_first_out[i] = 1'b0;
      r_extra[i] = 0;
    end
    $readmemh(case_path, records);
    read_case_names();
    case_now = -1;
    case_tag = "";
    abort = 1'b0;
    if (kind_of(0) == K_END) begin
      $display("ERROR no cases read from %s", case_path);
      $display("BENCH FAIL");
      $finish;
    end
    $display("run %s from %s, seed %0d, period %0.3f ns", test_name, case_path, seed, period_ns);

    // leading settings take effect before the first reset ends
    pointer = 0;
    while (kind_of(pointer) == K_SETTING) begin
      apply_setting(int'(records[pointer][F_AGENT +: 6]), int'(records[pointer][F_TXN +: 16]));
      pointer++;
    end

    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    reset_request = 1'b0;
    reset_length = 0;
    reset_end_cycle = 0;
    reset_count = 0;
    last_blocking = -1;
    waiting = 1'b0;
    last_release = 0;
    last_progress = 0;
    lookups_sent = 0;
    stall_credit = 0;
    stall_serialize = 0;
    stall_window = 0;
    for (int i = 0; i < 3; i++)
      mark_stall[i] = 0;
    latency_max = -1;
    mark_cycle = 0;
    mark_count = 0;
    ring_req0_flit = '0;
    ring_req1_flit = '0;
    link_ack0_flit = '0;
    link_ack1_flit = '0;
    clear_models();
    in_reset = 1'b1;
    drain_start = -1;

    forever begin
      @(negedge clk);

      // drive nothing by default
      ring_req0_valid = 1'b0;
      ring_req1_valid = 1'b0;
      link_ack0_valid = 1'b0;
      link_ack1_valid = 1'b0;

      quiet_window = in_reset_window();
      if (quiet_window)
        check_idle();
      if (!rst_n) begin
        if (trace)
          $display("%0d: in reset, rsp %b%b snp %b%b req credit %b%b ack credit %b%b", cycle,
                   ring_rsp1_valid, ring_rsp0_valid, link_snp1_valid, link_snp0_valid,
                   ring_req1_credit, ring_req0_credit, link_ack1_credit, link_ack0_credit);
        clear_models();
        in_reset = 1'b1;
        if (quiet_window)
          drive_stray_inputs();
        continue;
      end
      if (in_reset) begin
        in_reset = 1'b0;
        last_progress = cycle;
      end

      // outputs of the slice
      for (int p = 0; p < 2; p++)
        if (rsp_valid[p])
          receive_response(p, rsp_flit[p]);
      for (int p = 0; p < 2; p++)
        if (snp_valid[p])
          receive_snoop(p, snp_flit[p]);

      // inputs of the slice
      sequence_step();
      send_acks();
      take_credits();
      return_credits();
      if (quiet_window && cycle < reset_end_cycle + RESET_TAIL)
        drive_stray_inputs();

      // watchdogs
      if (abort) begin
        $display("too many errors");
        finish_run();
      end
      if ((cycle & 63) == 0)
        check_waits();
      if (cycle - last_progress > 5000)
        fail($sformatf("no progress for 5000 cycles at record %0d", pointer));
      if (cycle > max_cycles) begin
        fail("run exceeded its cycle limit");
        finish_run();
      end

      // end of the cases: drain, then a quiet tail
      if (kind_of(pointer) == K_END && outstanding.size() == 0 && ack_queue.size() == 0) begin
        if (drain_start < 0)
          drain_start = cycle;
        if (cycle - drain_start >= 50)
          finish_run();
      end else
        drain_start = -1;
    end
  end

endmodule
