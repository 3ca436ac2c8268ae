// ------------------------------------------------------------------
// dir_bank_correct.sv   B2 correction and write-queue forwarding
// ------------------------------------------------------------------

module dir_bank_correct
  import dir_pkg::*;
  import dir_bank_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // SRAM stage
  input  logic                         s1_valid,
  input  bank_op_t                     s1_op,
  input  logic [WAYS-1:0][WORD_W-1:0]  rd_word,

  // write-queue forwarding
  input  logic [WAYS-1:0]              wq_fwd_hit,
  input  logic [WAYS-1:0][WORD_W-1:0]  wq_fwd_word,

  // set of the operation now in B3
  input  logic [SET_W-1:0]             b3_set,

  // B2 register
  output logic                         b2_valid,
  output bank_op_t                     b2_op,
  output logic [WAYS-1:0][WORD_W-1:0]  b2_word,
  output logic [WAYS-1:0]              b2_poison,
  output logic [WAYS-1:0]              b2_corrected,
  output logic                         b2_near
);

  logic                         lookup;
  logic [WAYS-1:0][WORD_W-1:0]  next_word;
  logic [WAYS-1:0]              next_poison;
  logic [WAYS-1:0]              next_corrected;
  logic                         b2_valid_q;
  bank_op_t                     b2_op_q;
  logic [WAYS-1:0][WORD_W-1:0]  b2_word_q;
  logic [WAYS-1:0]              b2_poison_q;
  logic [WAYS-1:0]              b2_corrected_q;
  logic                         b2_near_q;

  // Completions and clears read nothing, so their words carry no flags.
  assign lookup = s1_valid & (s1_op.kind == KIND_LOOKUP);

  // ---- eight ways ---------------------------------------------------

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic [WORD_W-1:0]  dec_word;
    logic               dec_corrected;
    logic               dec_uncorrectable;

    dir_bank_ecc_dec u_dec (
      .word           (rd_word[w]),
      .fixed          (dec_word),
      .corrected      (dec_corrected),
      .uncorrectable  (dec_uncorrectable)
    );

    // A queued word is newer than the SRAM's and replaces it with its flags.
    assign next_word[w]      = wq_fwd_hit[w] ? wq_fwd_word[w] : dec_word;
    assign next_poison[w]    = lookup & dec_uncorrectable & !wq_fwd_hit[w];
    assign next_corrected[w] = lookup & dec_corrected & !wq_fwd_hit[w];
  end

  // ---- B2 register --------------------------------------------------

  // b2_near marks that the operation two ahead, now entering B4, has
  // this set, so B3 takes that operation's words.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b2_valid_q <= 1'b0;
    end
    else begin
      b2_valid_q <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    b2_op_q        <= s1_op;
    b2_word_q      <= next_word;
    b2_poison_q    <= next_poison;
    b2_corrected_q <= next_corrected;
    b2_near_q      <= (s1_op.set == b3_set);
  end

  assign b2_valid     = b2_valid_q;
  assign b2_op        = b2_op_q;
  assign b2_word      = b2_word_q;
  assign b2_poison    = b2_poison_q;
  assign b2_corrected = b2_corrected_q;
  assign b2_near      = b2_near_q;

endmodule
