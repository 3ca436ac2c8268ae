// ------------------------------------------------------------------
// slice.sv   slice with a gated scan chain, flat timing case
// ------------------------------------------------------------------

module dir_slice (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       test_mode,
  input  logic [4:0] scan_in,
  output logic [4:0] scan_out,
  input  logic       ring_req0_valid,
  output logic       ring_req0_credit,
  input  logic       link_ack0_valid,
  output logic       link_snp0_valid
);

  logic       scan_enable;
  logic       gated_clk;
  logic [4:0] chain_n;
  logic [6:0] port_in;
  logic [6:0] port_delayed;
  logic       last_scan_in;

  // hold delay on every input that reaches a register
  assign port_in = {link_ack0_valid, ring_req0_valid, scan_in};

  for (genvar i = 0; i < 7; i++) begin : g_hold
    logic [1:0] stage;
    HB4xp67_ASAP7_75t_R u_delay0 (.A(port_in[i]), .Y(stage[0]));
    HB4xp67_ASAP7_75t_R u_delay1 (.A(stage[0]),   .Y(stage[1]));
    HB4xp67_ASAP7_75t_R u_delay2 (.A(stage[1]),   .Y(port_delayed[i]));
  end

  // scan enable tree
  BUFx2_ASAP7_75t_R u_scan_buffer (.A(scan_en), .Y(scan_enable));

  // five registers, the middle three behind one clock gate
  SDFHx1_ASAP7_75t_R u_first (.CLK(clk), .D(port_delayed[5]), .SE(scan_enable), .SI(port_delayed[0]), .QN(chain_n[0]));

  clock_gate u_gate (.clk(clk), .enable(chain_n[0]), .scan_en(scan_enable), .gclk(gated_clk));

  SDFHx1_ASAP7_75t_R u_gated0 (.CLK(gated_clk), .D(chain_n[0]), .SE(scan_enable), .SI(chain_n[0]), .QN(chain_n[1]));
  SDFHx1_ASAP7_75t_R u_gated1 (.CLK(gated_clk), .D(chain_n[1]), .SE(scan_enable), .SI(chain_n[1]), .QN(chain_n[2]));
  SDFHx1_ASAP7_75t_R u_gated2 (.CLK(gated_clk), .D(chain_n[2]), .SE(scan_enable), .SI(chain_n[2]), .QN(chain_n[3]));

  // hold delay out of the gated registers
  HB4xp67_ASAP7_75t_R u_hold (.A(chain_n[3]), .Y(last_scan_in));
  SDFHx1_ASAP7_75t_R u_last (.CLK(clk), .D(port_delayed[6]), .SE(scan_enable), .SI(last_scan_in), .QN(chain_n[4]));

  AND2x2_ASAP7_75t_R u_scan_out (.A(scan_enable), .B(chain_n[4]), .Y(scan_out[0]));
  assign ring_req0_credit = chain_n[1];
  assign link_snp0_valid  = chain_n[4];

  // banks, each on a chain of its own
  dir_bank u_bank0 (.clk, .rst_n, .scan_en(scan_enable), .test_mode, .scan_in(port_delayed[1]), .scan_out(scan_out[1]),
                    .req_valid(chain_n[1]), .req_credit(), .res_valid(), .res_credit(port_delayed[6]));
  dir_bank u_bank1 (.clk, .rst_n, .scan_en(scan_enable), .test_mode, .scan_in(port_delayed[2]), .scan_out(scan_out[2]),
                    .req_valid(chain_n[1]), .req_credit(), .res_valid(), .res_credit(port_delayed[6]));
  dir_bank u_bank2 (.clk, .rst_n, .scan_en(scan_enable), .test_mode, .scan_in(port_delayed[3]), .scan_out(scan_out[3]),
                    .req_valid(chain_n[1]), .req_credit(), .res_valid(), .res_credit(port_delayed[6]));
  dir_bank u_bank3 (.clk, .rst_n, .scan_en(scan_enable), .test_mode, .scan_in(port_delayed[4]), .scan_out(scan_out[4]),
                    .req_valid(chain_n[1]), .req_credit(), .res_valid(), .res_credit(port_delayed[6]));

endmodule
