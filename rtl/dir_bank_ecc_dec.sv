// ------------------------------------------------------------------
// dir_bank_ecc_dec.sv   (64,57) SEC-DED decoder for one way
// ------------------------------------------------------------------

module dir_bank_ecc_dec
  import dir_pkg::*;
  import dir_bank_pkg::*;
(
  input  logic [WORD_W-1:0]  word,
  output logic [WORD_W-1:0]  fixed,
  output logic               corrected,
  output logic               uncorrectable
);

  logic [CHECK_W-1:0]  syndrome;
  logic                parity;

  // syndrome and parity
  for (genvar bit_index = 0; bit_index < CHECK_W; bit_index++) begin : g_syndrome
    assign syndrome[bit_index] = ^(word & cover_mask(bit_index));
  end

  assign parity = ^word;

  // single error at the syndrome's position, position 0 when it is 0
  for (genvar position = 0; position < WORD_W; position++) begin : g_fix
    assign fixed[position] = word[position] ^ (parity & (syndrome == CHECK_W'(position)));
  end

  assign corrected     = parity;
  assign uncorrectable = !parity & (syndrome != '0);

endmodule
