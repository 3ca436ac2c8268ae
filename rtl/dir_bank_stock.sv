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

  logic                    grant_valid_q;
  logic [TRACKER_W-1:0]    grant_tracker_q;
  logic [GEN_W-1:0]        grant_gen_q;
  logic [STOCK_DEPTH-1:0]  valid_q;
  logic [TRACKER_W-1:0]    tracker_q [STOCK_DEPTH];
  logic [GEN_W-1:0]        gen_q [STOCK_DEPTH];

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

  // The entries fill from entry 0 up and a pop shifts them down by one.
  // A grant lands in the lowest entry left free by the pop. The top keeps
  // at most STOCK_DEPTH numbers outstanding, so a grant always finds one.
  logic [STOCK_DEPTH-1:0]  kept;
  logic [STOCK_DEPTH-1:0]  landing;
  logic [TRACKER_W-1:0]    kept_tracker [STOCK_DEPTH];
  logic [GEN_W-1:0]        kept_gen [STOCK_DEPTH];

  for (genvar i = 0; i < STOCK_DEPTH; i++) begin : g_entry
    if (i + 1 < STOCK_DEPTH) begin : g_shift
      assign kept[i]         = pop ? valid_q[i + 1]   : valid_q[i];
      assign kept_tracker[i] = pop ? tracker_q[i + 1] : tracker_q[i];
      assign kept_gen[i]     = pop ? gen_q[i + 1]     : gen_q[i];
    end
    else begin : g_last
      assign kept[i]         = !pop & valid_q[i];
      assign kept_tracker[i] = tracker_q[i];
      assign kept_gen[i]     = gen_q[i];
    end

    if (i == 0) begin : g_first
      assign landing[i] = grant_valid_q & !kept[i];
    end
    else begin : g_next
      assign landing[i] = grant_valid_q & kept[i - 1] & !kept[i];
    end

    always_ff @(posedge clk) begin
      tracker_q[i] <= landing[i] ? grant_tracker_q : kept_tracker[i];
      gen_q[i]     <= landing[i] ? grant_gen_q     : kept_gen[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end
    else begin
      valid_q <= kept | landing;
    end
  end

  assign ready        = valid_q[0];
  assign head_tracker = tracker_q[0];
  assign head_gen     = gen_q[0];

endmodule
