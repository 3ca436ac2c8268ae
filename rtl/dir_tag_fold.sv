// ------------------------------------------------------------------
// dir_tag_fold.sv   two-bit XOR fold of a region tag
// ------------------------------------------------------------------

module dir_tag_fold (
  input  logic [27:0] tag,
  output logic [1:0]  fold
);

  always_comb begin
    fold = 2'b00;
    for (int i = 0; i < 14; i++) begin
      fold = fold ^ tag[2*i +: 2];
    end
  end

endmodule
