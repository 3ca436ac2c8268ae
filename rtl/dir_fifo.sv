// ------------------------------------------------------------------
// dir_fifo.sv   clock-gated FIFO, up to two pushes and pops
// ------------------------------------------------------------------

module dir_fifo #(
  parameter int WIDTH      = 8,
  parameter int DEPTH      = 4,
  parameter int PUSH_PORTS = 1,
  parameter int POP_PORTS  = 1,
  localparam int PTR_W     = (DEPTH > 1) ? $clog2(DEPTH) : 1,
  localparam int COUNT_W   = $clog2(DEPTH + 1)
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic [PUSH_PORTS-1:0]                 push,
  input  logic [PUSH_PORTS-1:0][WIDTH-1:0]      push_data,
  input  logic [POP_PORTS-1:0]                  pop,
  output logic [POP_PORTS-1:0][WIDTH-1:0]       head,
  output logic [COUNT_W-1:0]                    count
);

  // A second push or pop is only valid together with the first, and two
  // pushes need an even depth so that they always land on opposite parities.

  logic [PTR_W-1:0] wr_ptr_q;
  logic [PTR_W-1:0] rd_ptr_q;
  logic [PTR_W-1:0] wr_ptr_next1;
  logic [PTR_W-1:0] rd_ptr_next1;
  logic [PTR_W-1:0] wr_ptr_next2;
  logic [PTR_W-1:0] rd_ptr_next2;
  logic             push_second;
  logic             pop_second;
  logic [1:0]       push_count;
  logic [1:0]       pop_count;

  function automatic logic [PTR_W-1:0] advance(input logic [PTR_W-1:0] ptr);
    if (ptr == PTR_W'(DEPTH - 1)) begin
      return '0;
    end
    return ptr + 1'b1;
  endfunction

  assign wr_ptr_next1 = advance(wr_ptr_q);
  assign rd_ptr_next1 = advance(rd_ptr_q);
  assign wr_ptr_next2 = advance(wr_ptr_next1);
  assign rd_ptr_next2 = advance(rd_ptr_next1);

  // ---- pointers and count ------------------------------------------

  if (PUSH_PORTS > 1) begin : g_push_second
    assign push_second = push[PUSH_PORTS-1];
  end else begin : g_push_single
    assign push_second = 1'b0;
  end

  if (POP_PORTS > 1) begin : g_pop_second
    assign pop_second = pop[POP_PORTS-1];
  end else begin : g_pop_single
    assign pop_second = 1'b0;
  end

  assign push_count = 2'(push[0]) + 2'(push_second);
  assign pop_count  = 2'(pop[0]) + 2'(pop_second);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr_q <= '0;
      rd_ptr_q <= '0;
      count    <= '0;
    end else begin
      count <= count + COUNT_W'(push_count) - COUNT_W'(pop_count);
      if (push_count == 2'd2) begin
        wr_ptr_q <= wr_ptr_next2;
      end else if (push_count == 2'd1) begin
        wr_ptr_q <= wr_ptr_next1;
      end
      if (pop_count == 2'd2) begin
        rd_ptr_q <= rd_ptr_next2;
      end else if (pop_count == 2'd1) begin
        rd_ptr_q <= rd_ptr_next1;
      end
    end
  end

  // ---- write buses -------------------------------------------------

  // With two pushes, even entries take one bus and odd entries the other,
  // so each entry loads from a single source.

  logic [1:0][WIDTH-1:0] write_bus;
  logic [DEPTH-1:0]      write_enable;

  if (PUSH_PORTS > 1) begin : g_two_buses
    assign write_bus[0] = wr_ptr_q[0] ? push_data[PUSH_PORTS-1] : push_data[0];
    assign write_bus[1] = wr_ptr_q[0] ? push_data[0] : push_data[PUSH_PORTS-1];
  end else begin : g_one_bus
    assign write_bus[0] = push_data[0];
    assign write_bus[1] = push_data[0];
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_enable
    assign write_enable[e] = (push[0] && (wr_ptr_q == PTR_W'(e))) || (push_second && (wr_ptr_next1 == PTR_W'(e)));
  end

  // ---- storage -----------------------------------------------------

  logic [DEPTH-1:0][WIDTH-1:0] stored;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    localparam int BUS = (PUSH_PORTS > 1) ? (e % 2) : 0;

    logic [WIDTH-1:0] entry_q;
    logic             entry_clk;

    clock_gate u_clock_gate (
      .clk     (clk),
      .enable  (write_enable[e]),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= write_bus[BUS];
    end

    assign stored[e] = entry_q;
  end

  // ---- read ports --------------------------------------------------

  assign head[0] = stored[rd_ptr_q];

  if (POP_PORTS > 1) begin : g_second_head
    assign head[POP_PORTS-1] = stored[rd_ptr_next1];
  end

endmodule
