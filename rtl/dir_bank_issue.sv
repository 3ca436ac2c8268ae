// ------------------------------------------------------------------
// dir_bank_issue.sv   B0 issue, sweep and SRAM port drive
// ------------------------------------------------------------------

module dir_bank_issue
  import dir_pkg::*;
  import dir_bank_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         port_rst_n,

  // result credit port
  input  logic                         res_credit,

  // candidate from the request buffer
  input  logic                         cand_valid,
  input  logic                         cand_same_set,
  input  logic                         single_behind,
  input  bank_op_t                     cand,
  output logic                         issue,
  output logic                         sweep_end,

  // pipeline and queue state
  input  logic                         stock_ready,
  input  logic                         b3_valid,
  input  logic                         enq_valid,
  input  logic [2:0]                   wq_count,
  input  logic [SET_W-1:0]             wq_head_set,
  input  logic [WAYS-1:0]              wq_head_mask,
  input  logic [WAYS-1:0][WORD_W-1:0]  wq_head_word,
  output logic                         wq_write,

  // SRAM stage register
  output logic                         s1_valid,
  output bank_op_t                     s1_op,

  // macro pins
  output logic [WAYS-1:0]              sram_ce,
  output logic                         sram_we,
  output logic [SET_W-1:0]             sram_addr,
  output logic [WAYS-1:0][WORD_W-1:0]  sram_wdata
);

  logic              res_credit_q;
  logic [2:0]        credits_q;
  logic              sweep_q;
  logic [SET_W-1:0]  sweep_set_q;
  logic              s1_valid_q;
  bank_op_t          s1_op_q;
  logic              lookup;
  logic              same_set;
  logic [2:0]        pending_q;
  logic              wq_room;
  logic              sram_read;
  logic [SET_W-1:0]  idle_set;

  // ---- credit port register and count -------------------------------

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      res_credit_q <= 1'b0;
    end
    else begin
      res_credit_q <= res_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_q <= 3'd0;
    end
    else begin
      credits_q <= credits_q + {2'b00, res_credit_q} - {2'b00, issue};
    end
  end

  // ---- initialization sweep -----------------------------------------

  assign sweep_end = sweep_q & (sweep_set_q == '1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_q     <= 1'b1;
      sweep_set_q <= '0;
    end
    else begin
      if (sweep_q) begin
        sweep_set_q <= sweep_set_q + 1'b1;
      end
      if (sweep_end) begin
        sweep_q <= 1'b0;
      end
    end
  end

  // ---- issue rules --------------------------------------------------

  // Every operation in the SRAM, B2 and B3 stages may still add a write
  // queue entry, so a lookup issues only while those and the queued
  // entries leave room for its own. pending_q counts both.
  assign lookup    = (cand.kind == KIND_LOOKUP);
  assign same_set  = s1_valid_q & cand_same_set;
  assign wq_room   = pending_q < 3'(WQ_DEPTH);

  assign issue     = !sweep_q
                   & cand_valid
                   & (credits_q != 3'd0)
                   & !same_set
                   & (!lookup | ((stock_ready | single_behind) & wq_room));

  assign sram_read = issue & lookup;
  assign wq_write  = !sweep_q & !sram_read & (wq_count != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 3'd0;
    end
    else begin
      pending_q <= pending_q
                 + {2'b00, issue}
                 - {2'b00, b3_valid & !enq_valid}
                 - {2'b00, wq_write};
    end
  end

  // ---- SRAM stage register ------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid_q <= 1'b0;
    end
    else begin
      s1_valid_q <= issue;
    end
  end

  always_ff @(posedge clk) begin
    s1_op_q <= cand;
  end

  assign s1_valid = s1_valid_q;
  assign s1_op    = s1_op_q;

  // ---- macro pins ---------------------------------------------------

  assign idle_set  = sweep_q ? sweep_set_q : wq_head_set;
  assign sram_addr = sram_read ? cand.set : idle_set;

  assign sram_we   = !sram_read;

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    assign sram_ce[w]    = sweep_q | sram_read | (wq_write & wq_head_mask[w]);
    assign sram_wdata[w] = sweep_q ? INIT_WORD : wq_head_word[w];
  end

endmodule
