// ------------------------------------------------------------------
// dir_spine_south.sv   south spine register stage for one bank
// ------------------------------------------------------------------

module dir_spine_south
  import dir_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // bank side
  input  logic         res_valid,
  input  logic [2:0]   res_kind,
  input  logic [1:0]   res_op,
  input  logic [7:0]   res_set,
  input  logic [27:0]  res_tag,
  input  logic [1:0]   res_line,
  input  logic [5:0]   res_agent,
  input  logic [15:0]  res_txn,
  input  logic [2:0]   res_way,
  input  logic [5:0]   res_tracker,
  input  logic [1:0]   res_gen,
  input  logic [27:0]  res_snp_tag,
  input  logic         res_snp_excl,
  input  logic [3:0]   res_snp_lines,
  input  logic [5:0]   res_snp_owner,
  input  logic [15:0]  res_snp_vector,
  input  logic [1:0]   res_state,
  output logic         res_credit,

  // top side
  output logic         result_valid,
  output logic [74:0]  result,
  output logic [51:0]  result_snoop,
  input  logic         credit_return
);

  // ---- valids and credits ------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      res_credit   <= 1'b0;
    end else begin
      result_valid <= res_valid;
      res_credit   <= credit_return;
    end
  end

  // ---- payload -----------------------------------------------------

  // The snoop target's owner and vector share one field, as only one of
  // them is meaningful for a given excl bit. The entry fields after the
  // operation are not taken: a snoop's final entry follows from opcode,
  // requester and line, and the state alone sets a response opcode.

  logic [15:0] snoop_holders;

  assign snoop_holders = res_snp_excl ? {10'd0, res_snp_owner} : res_snp_vector;

  always_ff @(posedge clk) begin
    result       <= {res_kind, res_op, res_set, res_tag, res_line, res_agent, res_txn, res_tracker, res_gen, res_state};
    result_snoop <= {res_way, res_snp_tag, res_snp_excl, res_snp_lines, snoop_holders};
  end

endmodule
