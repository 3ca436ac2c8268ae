// ------------------------------------------------------------------
// dir_response_gen.sv   response flits and ring response ports
// ------------------------------------------------------------------

module dir_response_gen
  import dir_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // response slots from dispatch
  input  logic [1:0]            response_valid,
  input  logic [1:0][66:0]      response,
  output logic [1:0]            release_count,

  // ring response ports
  output logic                  ring_rsp0_valid,
  output logic [RSP_FLIT_W-1:0] ring_rsp0_flit,
  input  logic                  ring_rsp0_credit,
  output logic                  ring_rsp1_valid,
  output logic [RSP_FLIT_W-1:0] ring_rsp1_flit,
  input  logic                  ring_rsp1_credit
);

  // ---- format ------------------------------------------------------

  // A lookup response rebuilds its line address from tag, set, bank and
  // line. A configuration response carries register address and data in
  // the low tag bits. The queue keeps flit bits 65:0.

  logic [1:0][65:0] body;

  for (genvar s = 0; s < 2; s++) begin : g_format
    logic [3:0]             opcode;
    logic [5:0]             agent;
    logic [15:0]            txn;
    logic                   config_flag;
    logic [27:0]            tag;
    logic [7:0]             set;
    logic [1:0]             bank;
    logic [1:0]             line;
    logic [1:0]             fold;
    logic [LINE_ADDR_W-1:0] address;

    assign {opcode, agent, txn, config_flag, tag, set, bank, line} = response[s];

    dir_tag_fold u_fold (
      .tag  (tag),
      .fold (fold)
    );

    assign address = config_flag ? {24'd0, tag[15:0]} : {tag, set, bank ^ fold, line};
    assign body[s] = {address, txn, agent, opcode};
  end

  // ---- response queue ----------------------------------------------

  logic [3:0]       count;
  logic [1:0][65:0] head;
  logic [1:0]       pop;

  dir_fifo #(
    .WIDTH      (66),
    .DEPTH      (8),
    .PUSH_PORTS (2),
    .POP_PORTS  (2)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      ({response_valid[0] && response_valid[1], response_valid[0] || response_valid[1]}),
    .push_data ({body[1], response_valid[0] ? body[0] : body[1]}),
    .pop       (pop),
    .head      (head),
    .count     (count)
  );

  // ---- output ports ------------------------------------------------

  // Port 0 takes the head while it holds a credit, port 1 the next flit.

  logic       credit0_q;
  logic       credit1_q;
  logic [4:0] credits0_q;
  logic [4:0] credits1_q;
  logic       send0;
  logic       send1;

  assign send0  = (count != 4'd0) && (credits0_q != 5'd0);
  assign send1  = (credits1_q != 5'd0) && (send0 ? (count >= 4'd2) : (count != 4'd0));
  assign pop[0] = send0 || send1;
  assign pop[1] = send0 && send1;

  // The credit pin registers have no reset, so a credit that a neighbour
  // returns in the last cycle of the slice's reset is still counted.

  always_ff @(posedge clk) begin
    credit0_q <= ring_rsp0_credit;
    credit1_q <= ring_rsp1_credit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits0_q      <= '0;
      credits1_q      <= '0;
      ring_rsp0_valid <= 1'b0;
      ring_rsp1_valid <= 1'b0;
      release_count   <= '0;
    end else begin
      credits0_q      <= credits0_q + 5'(credit0_q) - 5'(send0);
      credits1_q      <= credits1_q + 5'(credit1_q) - 5'(send1);
      ring_rsp0_valid <= send0;
      ring_rsp1_valid <= send1;
      release_count   <= 2'(send0) + 2'(send1);
    end
  end

  always_ff @(posedge clk) begin
    ring_rsp0_flit <= {14'd0, head[0]};
    ring_rsp1_flit <= {14'd0, send0 ? head[1] : head[0]};
  end

endmodule
