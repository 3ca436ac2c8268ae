// ------------------------------------------------------------------
// dir_ingress_port.sv   ring request pin register and port buffer
// ------------------------------------------------------------------

module dir_ingress_port
  import dir_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  banks_ready,

  // ring request pins
  input  logic                  req_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [REQ_FLIT_W-1:0] req_flit,
  // verilator lint_on UNUSEDSIGNAL
  output logic                  req_credit,

  // buffer head to decode
  output logic                  head_valid,
  output logic                  head_lookup,
  output logic [1:0]            head_bank,
  output logic [65:0]           head_flit,
  input  logic                  take
);

  // ---- pin register ------------------------------------------------

  logic        pin_valid_q;
  logic [65:0] pin_flit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid_q <= 1'b0;
    end else begin
      pin_valid_q <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_flit_q <= req_flit[65:0];
  end

  // ---- opcode and bank hash ----------------------------------------

  logic [1:0] pin_fold;
  logic [1:0] pin_bank;
  logic       pin_lookup;

  dir_tag_fold u_fold (
    .tag  (pin_flit_q[65:38]),
    .fold (pin_fold)
  );

  assign pin_bank   = pin_flit_q[29:28] ^ pin_fold;
  assign pin_lookup = (pin_flit_q[3:0] == OP_RD_S) || (pin_flit_q[3:0] == OP_RD_X) || (pin_flit_q[3:0] == OP_EVICT);

  // ---- port buffer -------------------------------------------------

  // The buffer is passed through while it is empty, so a flit that decode
  // takes at once never enters it.

  // verilator lint_off PINCONNECTEMPTY
  dir_head_fifo #(
    .WIDTH (69),
    .DEPTH (RING_REQ_DEPTH)
  ) u_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (pin_valid_q),
    .in_data   ({pin_lookup, pin_bank, pin_flit_q}),
    .take      (take),
    .out_valid (head_valid),
    .out_data  ({head_lookup, head_bank, head_flit}),
    .stored    ()
  );
  // verilator lint_on PINCONNECTEMPTY

  // ---- credit return -----------------------------------------------

  // The whole depth is owed from reset and is returned once every bank has
  // finished its initialization sweep.

  logic [3:0] credit_owed_q;
  logic       credit_send;

  assign credit_send = banks_ready && (credit_owed_q != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_owed_q <= 4'(RING_REQ_DEPTH);
      req_credit    <= 1'b0;
    end else begin
      credit_owed_q <= credit_owed_q + 4'(take) - 4'(credit_send);
      req_credit    <= credit_send;
    end
  end

endmodule
