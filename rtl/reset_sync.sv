// ------------------------------------------------------------------
// reset_sync.sv   two-flop reset synchronizer with test bypass
// ------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic meta_q;
  logic sync_q;

  // asynchronous assert, synchronous deassert
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      sync_q <= meta_q;
    end
  end

  // The pin reset drives the logic directly in test mode, so that scan
  // capture sees a controllable reset.
  assign rst_sync_n = test_mode ? rst_n : sync_q;

endmodule
