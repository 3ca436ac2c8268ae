// ------------------------------------------------------------------
// dir_bank_wq.sv   four-entry SRAM write queue with forwarding
// ------------------------------------------------------------------

module dir_bank_wq
  import dir_pkg::*;
  import dir_bank_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // enqueue from B4
  input  logic                         enq_valid,
  input  logic [SET_W-1:0]             enq_set,
  input  logic [WAYS-1:0]              enq_mask,
  input  logic [WAYS-1:0][WORD_W-1:0]  enq_word,

  // macro write of the oldest entry
  input  logic                         deq,
  output logic [2:0]                   count,
  output logic [SET_W-1:0]             head_set,
  output logic [WAYS-1:0]              head_mask,
  output logic [WAYS-1:0][WORD_W-1:0]  head_word,

  // error injection
  input  logic [WAY_W-1:0]             inj_way,
  input  logic                         inj_single,
  input  logic                         inj_double,
  output logic                         inj_used,

  // forwarding to B2
  input  logic [SET_W-1:0]             fwd_set,
  output logic [WAYS-1:0]              fwd_hit,
  output logic [WAYS-1:0][WORD_W-1:0]  fwd_word
);

  localparam int DEPTH = WQ_DEPTH;

  logic [DEPTH-1:0]             valid_q;
  logic [DEPTH-1:0][SET_W-1:0]  set_q;
  logic [DEPTH-1:0][WAYS-1:0]   mask_q;
  logic [WQ_PTR_W-1:0]          head_q;
  logic [WQ_PTR_W-1:0]          tail_q;
  logic [2:0]                   count_q;
  logic [DEPTH-1:0]             set_match;
  logic [DEPTH-1:0][DEPTH-1:0]  newer;
  logic [WORD_W-1:0]            inj_flip;
  logic                         inj_armed;

  // ---- control ------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      head_q  <= '0;
      tail_q  <= '0;
      count_q <= 3'd0;
    end
    else begin
      for (int e = 0; e < DEPTH; e++) begin
        if (enq_valid & (tail_q == WQ_PTR_W'(e))) begin
          valid_q[e] <= 1'b1;
        end
        else if (deq & (head_q == WQ_PTR_W'(e))) begin
          valid_q[e] <= 1'b0;
        end
      end
      if (enq_valid) begin
        tail_q <= tail_q + 1'b1;
      end
      if (deq) begin
        head_q <= head_q + 1'b1;
      end
      count_q <= count_q + {2'b00, enq_valid} - {2'b00, deq};
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (enq_valid & (tail_q == WQ_PTR_W'(e))) begin
        set_q[e]  <= enq_set;
        mask_q[e] <= enq_mask;
      end
    end
  end

  assign count = count_q;

  // ---- head and error injection -------------------------------------

  assign head_set  = set_q[head_q];
  assign head_mask = mask_q[head_q];
  assign inj_armed = (inj_single | inj_double) & head_mask[inj_way];
  assign inj_used  = deq & inj_armed;
  assign inj_flip  = {{(WORD_W-6){1'b0}}, inj_double, 1'b0, 1'b1, 3'b000};

  // ---- forwarding order ---------------------------------------------

  // newer[i][j] is set when entry j was queued after entry i.
  for (genvar i = 0; i < DEPTH; i++) begin : g_order
    for (genvar j = 0; j < DEPTH; j++) begin : g_pair
      assign newer[i][j] = (WQ_PTR_W'(WQ_PTR_W'(j) - head_q) > WQ_PTR_W'(WQ_PTR_W'(i) - head_q));
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_match
    assign set_match[e] = valid_q[e] & (set_q[e] == fwd_set);
  end

  // ---- words, one way at a time -------------------------------------

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic [DEPTH-1:0][WORD_W-1:0]  stored;
    logic [DEPTH-1:0]              holds;
    logic [DEPTH-1:0]              pick;
    logic [WORD_W-1:0]             newest;

    // Only the ways in the mask load, each behind its own clock gate.
    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      logic               word_clk;
      logic [WORD_W-1:0]  word_q;

      clock_gate u_gate (
        .clk      (clk),
        .enable   (enq_valid & (tail_q == WQ_PTR_W'(e)) & enq_mask[w]),
        .scan_en  (scan_en),
        .gclk     (word_clk)
      );

      always_ff @(posedge word_clk) begin
        word_q <= enq_word[w];
      end

      assign stored[e] = word_q;
      assign holds[e]  = set_match[e] & mask_q[e][w];
      assign pick[e]   = holds[e] & !(|(holds & newer[e]));
    end

    assign head_word[w] = stored[head_q]
                        ^ ((inj_armed & (inj_way == WAY_W'(w))) ? inj_flip : '0);

    // youngest queued word of this way for the set in B2
    always_comb begin
      newest = '0;
      for (int e = 0; e < DEPTH; e++) begin
        newest = newest | (pick[e] ? stored[e] : '0);
      end
    end

    assign fwd_hit[w]  = |holds;
    assign fwd_word[w] = newest;
  end

endmodule
