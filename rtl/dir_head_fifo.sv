// ------------------------------------------------------------------
// dir_head_fifo.sv   FIFO with a registered head and input bypass
// ------------------------------------------------------------------

module dir_head_fifo #(
  parameter int WIDTH    = 8,
  parameter int DEPTH = 6
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  input  logic             take,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  output logic             stored
);

  // The oldest entry waits in a register of its own, so the consumer sees
  // either that register or, while nothing is stored, the input itself.
  // The remaining entries sit in a plain FIFO behind it and reach the
  // consumer only through the head register.

  localparam int BEHIND_W = $clog2(DEPTH);

  logic                head_valid_q;
  logic [WIDTH-1:0]    head_q;
  logic [BEHIND_W-1:0] behind_count;
  logic                behind_empty;
  logic [WIDTH-1:0]    behind_head;
  logic                take_head;
  logic                load_head;
  logic                behind_push;
  logic                behind_pop;

  assign behind_empty = (behind_count == '0);
  assign take_head    = take && head_valid_q;
  assign load_head    = head_valid_q ? (take && (!behind_empty || in_valid)) : (in_valid && !take);
  assign behind_push  = in_valid && head_valid_q && !(take && behind_empty);
  assign behind_pop   = take_head && !behind_empty;

  // ---- entries behind the head -------------------------------------

  dir_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH - 1)
  ) u_behind (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (behind_push),
    .push_data (in_data),
    .pop       (behind_pop),
    .head      (behind_head),
    .count     (behind_count)
  );

  // ---- head register -----------------------------------------------

  logic head_clk;

  clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (load_head),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q <= (head_valid_q && !behind_empty) ? behind_head : in_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
    end else if (head_valid_q) begin
      head_valid_q <= !take || !behind_empty || in_valid;
    end else begin
      head_valid_q <= in_valid && !take;
    end
  end

  // ---- outputs -----------------------------------------------------

  assign out_valid = head_valid_q || in_valid;
  assign out_data  = head_valid_q ? head_q : in_data;
  assign stored    = head_valid_q;

endmodule
