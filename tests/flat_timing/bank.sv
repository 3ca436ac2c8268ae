// ------------------------------------------------------------------
// bank.sv   bank with a gated scan chain, flat timing case
// ------------------------------------------------------------------

module dir_bank #(
  parameter bit CLOCK_FROM_REGISTER = 1'b0
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       test_mode,
  input  logic [0:0] scan_in,
  output logic [0:0] scan_out,
  input  logic       req_valid,
  output logic       req_credit,
  output logic       res_valid,
  input  logic       res_credit
);

  logic        scan_enable;
  logic        gated_clk;
  logic        last_clk;
  logic [4:0]  chain_n;
  logic [63:0] read_data;
  logic        sram_enable;
  logic        read_scan_in;

  // scan enable tree
  BUFx2_ASAP7_75t_R u_scan_buffer (.A(scan_en), .Y(scan_enable));

  // request register
  SDFHx1_ASAP7_75t_R u_request (.CLK(clk), .D(req_valid), .SE(scan_enable), .SI(scan_in[0]), .QN(chain_n[0]));

  // three registers behind one clock gate
  clock_gate u_gate (.clk(clk), .enable(chain_n[0]), .scan_en(scan_enable), .gclk(gated_clk));

  // The bad input clocks the last gated register from a register output.
  assign last_clk = CLOCK_FROM_REGISTER ? chain_n[0] : gated_clk;

  SDFHx1_ASAP7_75t_R u_gated0 (.CLK(gated_clk), .D(res_credit), .SE(scan_enable), .SI(chain_n[0]), .QN(chain_n[1]));
  SDFHx1_ASAP7_75t_R u_gated1 (.CLK(gated_clk), .D(chain_n[1]), .SE(scan_enable), .SI(chain_n[1]), .QN(chain_n[2]));
  SDFHx1_ASAP7_75t_R u_gated2 (.CLK(last_clk),  .D(chain_n[2]), .SE(scan_enable), .SI(chain_n[2]), .QN(chain_n[3]));

  // SRAM read into an ungated register
  HB4xp67_ASAP7_75t_R u_hold_enable (.A(chain_n[0]), .Y(sram_enable));
  sram_1rw_256x64 u_sram (
    .clk   (clk),
    .ce    (sram_enable),
    .we    (1'b0),
    .addr  (8'd0),
    .wdata (64'd0),
    .rdata (read_data)
  );

  HB4xp67_ASAP7_75t_R u_hold_scan (.A(chain_n[3]), .Y(read_scan_in));
  SDFHx1_ASAP7_75t_R u_read (.CLK(clk), .D(read_data[0]), .SE(scan_enable), .SI(read_scan_in), .QN(chain_n[4]));

  // ports
  AND2x2_ASAP7_75t_R u_scan_out (.A(scan_enable), .B(chain_n[4]), .Y(scan_out[0]));
  assign req_credit = chain_n[1];
  assign res_valid  = chain_n[4];

endmodule
