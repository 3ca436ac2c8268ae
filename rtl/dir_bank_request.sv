// ------------------------------------------------------------------
// dir_bank_request.sv   request port register, buffer and credits
// ------------------------------------------------------------------

module dir_bank_request
  import dir_pkg::*;
  import dir_bank_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              port_rst_n,
  input  logic              scan_en,

  // request port
  input  logic              req_valid,
  input  bank_op_t          req_bundle,
  output logic              req_credit,

  // issue side
  input  logic              sweep_end,
  input  logic              issue,
  input  logic [SET_W-1:0]  last_set,
  output logic              cand_valid,
  output logic              cand_same_set,
  output logic              single_behind,
  output bank_op_t          cand
);

  localparam int DEPTH = BANK_REQ_DEPTH;

  logic                  in_valid_q;
  bank_op_t              in_op_q;
  logic [DEPTH-1:0]      head_q;
  logic [DEPTH-1:0]      tail_q;
  logic [DEPTH-1:0]      occupied_q;
  logic [2:0]            count_q;
  logic [2:0]            owed_q;
  logic                  credit_q;
  logic                  empty;
  logic                  push;
  logic                  pop;
  bank_op_t              head_op;
  bank_op_t [DEPTH-1:0]  entry_masked;
  logic [DEPTH-1:0]      entry_same_set;
  logic [DEPTH-1:0]      entry_single;

  // ---- port register ------------------------------------------------

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      in_valid_q <= 1'b0;
    end
    else begin
      in_valid_q <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_op_q <= req_bundle;
  end

  // ---- buffer entries -----------------------------------------------

  // The port register is the only writer, so each entry loads through
  // its own clock gate and needs no hold multiplexer.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic      entry_clk;
    bank_op_t  entry_q;

    clock_gate u_gate (
      .clk      (clk),
      .enable   (push & tail_q[e]),
      .scan_en  (scan_en),
      .gclk     (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= in_op_q;
    end

    assign entry_masked[e]   = head_q[e] ? entry_q : '0;
    assign entry_same_set[e] = (entry_q.set == last_set);
    assign entry_single[e]   = (entry_q.kind != KIND_LOOKUP);
  end

  always_comb begin
    head_op = '0;
    for (int e = 0; e < DEPTH; e++) begin
      head_op = head_op | entry_masked[e];
    end
  end

  // ---- candidate ----------------------------------------------------

  // An empty buffer passes the port register straight to issue.
  assign empty      = (count_q == 3'd0);
  assign cand_valid = !empty | in_valid_q;
  assign cand       = empty ? in_op_q : head_op;
  assign push       = in_valid_q & !(issue & empty);
  assign pop        = issue & !empty;

  // The set interlock compares every source at once, ahead of the
  // candidate multiplexer, to shorten the path to the macro pins.
  assign cand_same_set = empty ? (in_op_q.set == last_set) : ((head_q & entry_same_set) != '0);

  // A completion or clear queued behind the candidate lets a lookup go on
  // without stock, so that it never waits behind a lookup held for one.
  assign single_behind = ((occupied_q & ~head_q & entry_single) != '0)
                       | (!empty & in_valid_q & (in_op_q.kind != KIND_LOOKUP));

  // ---- pointers -----------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q     <= DEPTH'(1);
      tail_q     <= DEPTH'(1);
      count_q    <= 3'd0;
      occupied_q <= '0;
    end
    else begin
      occupied_q <= (occupied_q & ~(pop ? head_q : '0)) | (push ? tail_q : '0);
      if (push) begin
        tail_q <= {tail_q[DEPTH-2:0], tail_q[DEPTH-1]};
      end
      if (pop) begin
        head_q <= {head_q[DEPTH-2:0], head_q[DEPTH-1]};
      end
      count_q <= count_q + {2'b00, push} - {2'b00, pop};
    end
  end

  // ---- credits ------------------------------------------------------

  // The whole depth is owed once the sweep ends, then one for every
  // issued operation, and they are paid one a cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed_q   <= 3'd0;
      credit_q <= 1'b0;
    end
    else begin
      owed_q   <= owed_q
                + (sweep_end ? 3'(DEPTH) : 3'd0)
                + {2'b00, issue}
                - {2'b00, owed_q != 3'd0};
      credit_q <= owed_q != 3'd0;
    end
  end

  assign req_credit = credit_q;

endmodule
