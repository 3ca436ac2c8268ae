// ------------------------------------------------------------------
// dir_bank_victim.sv   victim way choice for a full set
// ------------------------------------------------------------------

module dir_bank_victim
  import dir_pkg::*;
(
  input  logic [WAYS-1:0]  candidate,
  input  logic [WAYS-1:0]  nru,
  output logic [WAYS-1:0]  victim
);

  logic [WAYS-1:0]  preferred;
  logic [WAYS-1:0]  lowest_preferred;
  logic [WAYS-1:0]  lowest_candidate;

  // lowest not-recently-used candidate, else lowest candidate
  assign preferred = candidate & nru;

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    localparam logic [WAYS-1:0] BELOW = WAYS'((1 << w) - 1);

    assign lowest_preferred[w] = preferred[w] & ((preferred & BELOW) == '0);
    assign lowest_candidate[w] = candidate[w] & ((candidate & BELOW) == '0);
  end

  assign victim = (preferred != '0) ? lowest_preferred : lowest_candidate;

endmodule
