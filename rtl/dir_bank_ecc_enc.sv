// ------------------------------------------------------------------
// dir_bank_ecc_enc.sv   (64,57) SEC-DED encoder for one way
// ------------------------------------------------------------------

module dir_bank_ecc_enc
  import dir_pkg::*;
  import dir_bank_pkg::*;
(
  input  logic [ENTRY_W-1:0]  entry,
  output logic [WORD_W-1:0]   word
);

  logic [CHECK_W-1:0]  check;

  // data bits
  for (genvar index = 0; index < ENTRY_W; index++) begin : g_data
    assign word[data_position(index)] = entry[index];
  end

  // check bits
  for (genvar bit_index = 0; bit_index < CHECK_W; bit_index++) begin : g_check
    assign check[bit_index] = ^(entry & entry_check_mask(bit_index));
    assign word[1 << bit_index] = check[bit_index];
  end

  // overall parity, taken straight from the data to save a level
  assign word[0] = ^(entry & entry_parity_mask());

endmodule
