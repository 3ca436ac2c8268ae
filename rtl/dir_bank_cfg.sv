// ------------------------------------------------------------------
// dir_bank_cfg.sv   bank registers and error counters
// ------------------------------------------------------------------

module dir_bank_cfg
  import dir_pkg::*;
  import dir_bank_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              port_rst_n,

  // configuration port
  input  logic              cfg_valid,
  input  logic              cfg_write,
  input  logic [2:0]        cfg_addr,
  input  logic [7:0]        cfg_wdata,
  output logic [7:0]        cfg_rdata,

  // error events from B2
  input  logic [WAYS-1:0]   corrected,
  input  logic [WAYS-1:0]   uncorrectable,
  input  logic              inj_used,

  // register fields
  output logic              scrub,
  output logic [WAYS-1:0]   way_en,
  output logic [WAY_W-1:0]  inj_way,
  output logic              inj_single,
  output logic              inj_double
);

  logic                    valid_q;
  logic                    write_q;
  logic [2:0]              addr_q;
  logic [7:0]              wdata_q;
  logic                    scrub_q;
  logic [WAYS-1:0]         way_en_q;
  logic [ERR_COUNT_W-1:0]  ce_count_q;
  logic [ERR_COUNT_W-1:0]  ue_count_q;
  logic [4:0]              err_inj_q;
  logic [7:0]              rdata_q;
  logic [7:0]              read_value;
  logic                    write_ctrl;
  logic                    write_way_en;
  logic                    write_ce;
  logic                    write_ue;
  logic                    write_err_inj;

  // ---- port register ------------------------------------------------

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      valid_q <= 1'b0;
    end
    else begin
      valid_q <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_q <= cfg_write;
    addr_q  <= cfg_addr;
    wdata_q <= cfg_wdata;
  end

  // ---- register writes ----------------------------------------------

  assign write_ctrl    = valid_q & write_q & (addr_q == BREG_CTRL);
  assign write_way_en  = valid_q & write_q & (addr_q == BREG_WAY_EN);
  assign write_ce      = valid_q & write_q & (addr_q == BREG_CE);
  assign write_ue      = valid_q & write_q & (addr_q == BREG_UE);
  assign write_err_inj = valid_q & write_q & (addr_q == BREG_ERR_INJ);

  // A write to an error counter clears it and wins over any count in
  // the same cycle. An injection disarms after its one corrupted write.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scrub_q    <= 1'b0;
      way_en_q   <= '1;
      ce_count_q <= '0;
      ue_count_q <= '0;
      err_inj_q  <= '0;
    end
    else begin
      if (write_ctrl) begin
        scrub_q <= wdata_q[0];
      end
      if (write_way_en) begin
        way_en_q <= wdata_q;
      end
      if (write_ce) begin
        ce_count_q <= '0;
      end
      else begin
        ce_count_q <= saturating_add(ce_count_q, corrected);
      end
      if (write_ue) begin
        ue_count_q <= '0;
      end
      else begin
        ue_count_q <= saturating_add(ue_count_q, uncorrectable);
      end
      if (write_err_inj) begin
        err_inj_q <= wdata_q[4:0];
      end
      else if (inj_used) begin
        err_inj_q[4:3] <= 2'b00;
      end
    end
  end

  // ---- read data ----------------------------------------------------

  // Addresses 5 to 7 select nothing and read as 0.
  assign read_value = ({8{addr_q == BREG_CTRL}}    & {7'b0, scrub_q})
                    | ({8{addr_q == BREG_WAY_EN}}  & way_en_q)
                    | ({8{addr_q == BREG_CE}}      & ce_count_q)
                    | ({8{addr_q == BREG_UE}}      & ue_count_q)
                    | ({8{addr_q == BREG_ERR_INJ}} & {3'b0, err_inj_q});

  // The value is taken when the read is registered and held until the
  // next read.
  always_ff @(posedge clk) begin
    if (valid_q & !write_q) begin
      rdata_q <= read_value;
    end
  end

  assign cfg_rdata  = rdata_q;
  assign scrub      = scrub_q;
  assign way_en     = way_en_q;
  assign inj_way    = err_inj_q[2:0];
  assign inj_single = err_inj_q[3];
  assign inj_double = err_inj_q[4];

  // ---- counting -----------------------------------------------------

  function automatic logic [ERR_COUNT_W-1:0] saturating_add(input logic [ERR_COUNT_W-1:0] count,
                                                            input logic [WAYS-1:0]        events);
    logic [ERR_COUNT_W:0] sum;
    sum = {1'b0, count};
    for (int w = 0; w < WAYS; w++) begin
      sum = sum + {{ERR_COUNT_W{1'b0}}, events[w]};
    end
    return sum[ERR_COUNT_W] ? '1 : sum[ERR_COUNT_W-1:0];
  endfunction

endmodule
