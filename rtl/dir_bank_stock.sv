// ------------------------------------------------------------------
// dir_bank_stock.sv   grant port register and tracker stock
// ------------------------------------------------------------------

module dir_bank_stock
  import dir_pkg::*;
  import dir_bank_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  port_rst_n,

  // grant port
  input  logic                  req_grant_valid,
  input  logic [TRACKER_W-1:0]  req_grant_tracker,
  input  logic [GEN_W-1:0]      req_grant_gen,

  // first number in stock
  input  logic                  pop,
  output logic                  ready,
  output logic [TRACKER_W-1:0]  head_tracker,
  output logic [GEN_W-1:0]      head_gen
);

  logic                  grant_valid_q;
  logic [TRACKER_W-1:0]  grant_tracker_q;
  logic [GEN_W-1:0]      grant_gen_q;
  logic [1:0]            valid_q;
  logic [TRACKER_W-1:0]  tracker_q [STOCK_DEPTH];
  logic [GEN_W-1:0]      gen_q [STOCK_DEPTH];

  // ---- port register ------------------------------------------------

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      grant_valid_q <= 1'b0;
    end
    else begin
      grant_valid_q <= req_grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    grant_tracker_q <= req_grant_tracker;
    grant_gen_q     <= req_grant_gen;
  end

  // ---- stock, entry 0 first -----------------------------------------

  // The top keeps at most two grants outstanding, so a push never finds
  // both entries full.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 2'b00;
    end
    else if (pop) begin
      valid_q <= {valid_q[1] & grant_valid_q, valid_q[1] | grant_valid_q};
    end
    else if (grant_valid_q) begin
      valid_q <= {valid_q[0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      tracker_q[0] <= valid_q[1] ? tracker_q[1] : grant_tracker_q;
      gen_q[0]     <= valid_q[1] ? gen_q[1]     : grant_gen_q;
      tracker_q[1] <= grant_tracker_q;
      gen_q[1]     <= grant_gen_q;
    end
    else if (grant_valid_q & !valid_q[0]) begin
      tracker_q[0] <= grant_tracker_q;
      gen_q[0]     <= grant_gen_q;
    end
    else if (grant_valid_q) begin
      tracker_q[1] <= grant_tracker_q;
      gen_q[1]     <= grant_gen_q;
    end
  end

  assign ready        = valid_q[0];
  assign head_tracker = tracker_q[0];
  assign head_gen     = gen_q[0];

endmodule
