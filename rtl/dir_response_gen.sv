// ------------------------------------------------------------------
// dir_response_gen.sv   response flits and ring response ports
// ------------------------------------------------------------------

module dir_response_gen
  import dir_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // response slots from dispatch, one for each bank and one for configuration
  input  logic [BANKS:0]        response_valid,
  input  logic [BANKS:0][66:0]  response,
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
  // line, with R[9:2] = set ^ tag[7:0] and
  // R[1:0] = bank ^ R[3:2] ^ R[6:5] ^ fold(tag). A configuration response
  // carries register address and data in the low tag bits. The queue keeps
  // flit bits 65:0.

  localparam int SLOTS = BANKS + 1;

  logic [SLOTS-1:0][65:0] body;

  for (genvar s = 0; s < SLOTS; s++) begin : g_format
    logic [3:0]             opcode;
    logic [5:0]             agent;
    logic [15:0]            txn;
    logic                   config_flag;
    logic [27:0]            tag;
    logic [7:0]             set;
    logic [1:0]             bank;
    logic [1:0]             line;
    logic [1:0]             fold;
    logic [7:0]             low;
    logic [LINE_ADDR_W-1:0] address;

    assign {opcode, agent, txn, config_flag, tag, set, bank, line} = response[s];

    dir_tag_fold u_fold (
      .value (tag),
      .fold  (fold)
    );

    assign low     = set ^ tag[7:0];
    assign address = config_flag ? {24'd0, tag[15:0]} : {tag, low, bank ^ fold ^ low[1:0] ^ low[4:3], line};
    assign body[s] = {address, txn, agent, opcode};
  end

  // ---- response queue ----------------------------------------------

  // Dispatch fills at most four slots a cycle, and the valid ones go to
  // consecutive entries. Entry e loads only from lane e mod 4, and a lane
  // takes the slot whose place among this cycle's slots, added to the write
  // pointer, falls on it. Each entry thus has one source.

  localparam int DEPTH = 8;
  localparam int LANES = 4;

  logic [2:0]             write_ptr_q;
  logic [2:0]             read_ptr_q;
  logic [3:0]             count;
  logic [2:0]             push_count;
  logic [SLOTS-1:0][1:0]  place;
  logic [LANES-1:0][65:0] lane;
  logic [1:0][65:0]       head;
  logic [1:0]             pop;
  logic [1:0]             pop_count;

  always_comb begin
    push_count = '0;
    for (int s = 0; s < SLOTS; s++) begin
      place[s]   = push_count[1:0] + write_ptr_q[1:0];
      push_count = push_count + 3'(response_valid[s]);
    end
  end

  always_comb begin
    lane = '0;
    for (int l = 0; l < LANES; l++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (response_valid[s] && (place[s] == 2'(l))) begin
          lane[l] = lane[l] | body[s];
        end
      end
    end
  end

  logic [DEPTH-1:0][65:0] stored;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic [2:0]  offset;
    logic        entry_clk;
    logic [65:0] entry_q;

    assign offset = 3'(e) - write_ptr_q;

    clock_gate u_clock_gate (
      .clk     (clk),
      .enable  (offset < push_count),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= lane[e % LANES];
    end

    assign stored[e] = entry_q;
  end

  assign pop_count = 2'(pop[0]) + 2'(pop[1]);
  assign head[0]   = stored[read_ptr_q];
  assign head[1]   = stored[read_ptr_q + 3'd1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q  <= '0;
      count       <= '0;
    end else begin
      write_ptr_q <= write_ptr_q + push_count;
      read_ptr_q  <= read_ptr_q + 3'(pop_count);
      count       <= count + 4'(push_count) - 4'(pop_count);
    end
  end

  // ---- output ports ------------------------------------------------

  // Port 0 takes the head while it holds a credit, port 1 the next flit.

  logic       credit0_q;
  logic       credit1_q;
  logic [NEIGHBOUR_CREDIT_W-1:0] credits0_q;
  logic [NEIGHBOUR_CREDIT_W-1:0] credits1_q;
  logic       send0;
  logic       send1;

  assign send0  = (count != 4'd0) && (credits0_q != '0);
  assign send1  = (credits1_q != '0) && (send0 ? (count >= 4'd2) : (count != 4'd0));
  assign pop[0] = send0 || send1;
  assign pop[1] = send0 && send1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit0_q       <= 1'b0;
      credit1_q       <= 1'b0;
      credits0_q      <= '0;
      credits1_q      <= '0;
      ring_rsp0_valid <= 1'b0;
      ring_rsp1_valid <= 1'b0;
      release_count   <= '0;
    end else begin
      credit0_q       <= ring_rsp0_credit;
      credit1_q       <= ring_rsp1_credit;
      credits0_q      <= credits0_q + NEIGHBOUR_CREDIT_W'(credit0_q) - NEIGHBOUR_CREDIT_W'(send0);
      credits1_q      <= credits1_q + NEIGHBOUR_CREDIT_W'(credit1_q) - NEIGHBOUR_CREDIT_W'(send1);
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
