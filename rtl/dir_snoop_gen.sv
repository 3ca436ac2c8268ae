// ------------------------------------------------------------------
// dir_snoop_gen.sv   multicast snoop flits and link snoop ports
// ------------------------------------------------------------------

module dir_snoop_gen
  import dir_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // snoop slot and its targets
  input  logic                  snoop_valid,
  input  logic [1:0]            snoop_bank,
  input  logic [5:0]            snoop_tracker,
  input  logic [1:0]            snoop_gen,
  input  logic [7:0]            snoop_set,
  input  logic [27:0]           snoop_tag,
  input  logic                  snoop_excl,
  input  logic [3:0]            snoop_lines,
  input  logic [5:0]            snoop_owner,
  input  logic [5:0]            snoop_requester,
  input  logic [15:0]           snoop_txn,
  input  logic [GROUPS-1:0]     groups,
  input  logic                  zero,
  output logic [1:0]            release_count,

  // link snoop ports
  output logic                  link_snp0_valid,
  output logic [SNP_FLIT_W-1:0] link_snp0_flit,
  input  logic                  link_snp0_credit,
  output logic                  link_snp1_valid,
  output logic [SNP_FLIT_W-1:0] link_snp1_flit,
  input  logic                  link_snp1_credit
);

  // ---- format ------------------------------------------------------

  // The queue keeps flit bits 98:4. A snoop whose expected count is zero is
  // not sent.

  logic [1:0]          fold;
  logic [7:0]          low;
  logic [REGION_W-1:0] region;
  logic [5:0]          owner;
  logic [94:0]         body;
  logic                enqueue;

  // The region is rebuilt as in the response generator.
  dir_tag_fold u_fold (
    .value (snoop_tag),
    .fold  (fold)
  );

  assign low     = snoop_set ^ snoop_tag[7:0];
  assign region  = {snoop_tag, low, snoop_bank ^ fold ^ low[1:0] ^ low[4:3]};
  assign owner   = snoop_excl ? snoop_owner : 6'd0;
  assign body    = {snoop_txn, snoop_requester, snoop_gen, snoop_tracker, owner, snoop_excl, groups, snoop_lines,
                    region};
  assign enqueue = snoop_valid && !zero;

  // ---- snoop queue -------------------------------------------------

  logic [2:0]       count;
  logic [1:0][94:0] head;
  logic [1:0]       pop;

  dir_fifo #(
    .WIDTH     (95),
    .DEPTH     (4),
    .POP_PORTS (2)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (enqueue),
    .push_data (body),
    .pop       (pop),
    .head      (head),
    .count     (count)
  );

  // ---- output ports ------------------------------------------------

  // Port 0 takes the head while it holds a credit, port 1 the next flit.

  logic       credit0_q;
  logic       credit1_q;
  logic [NEIGHBOUR_CREDIT_W-1:0] credits0_q;
  logic [NEIGHBOUR_CREDIT_W-1:0] credits1_q;
  logic       send0;
  logic       send1;

  assign send0  = (count != 3'd0) && (credits0_q != '0);
  assign send1  = (credits1_q != '0) && (send0 ? (count >= 3'd2) : (count != 3'd0));
  assign pop[0] = send0 || send1;
  assign pop[1] = send0 && send1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit0_q       <= 1'b0;
      credit1_q       <= 1'b0;
      credits0_q      <= '0;
      credits1_q      <= '0;
      link_snp0_valid <= 1'b0;
      link_snp1_valid <= 1'b0;
      release_count   <= '0;
    end else begin
      credit0_q       <= link_snp0_credit;
      credit1_q       <= link_snp1_credit;
      credits0_q      <= credits0_q + NEIGHBOUR_CREDIT_W'(credit0_q) - NEIGHBOUR_CREDIT_W'(send0);
      credits1_q      <= credits1_q + NEIGHBOUR_CREDIT_W'(credit1_q) - NEIGHBOUR_CREDIT_W'(send1);
      link_snp0_valid <= send0;
      link_snp1_valid <= send1;
      release_count   <= 2'(send0) + 2'(send1) + 2'(snoop_valid && zero);
    end
  end

  always_ff @(posedge clk) begin
    link_snp0_flit <= {29'd0, head[0], SNP_INV};
    link_snp1_flit <= {29'd0, send0 ? head[1] : head[0], SNP_INV};
  end

endmodule
