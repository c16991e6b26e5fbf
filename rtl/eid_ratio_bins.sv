// Ratio bin for each quotient 0 to 15, shared by the twelve ring slices.
module eid_ratio_bins (
  input  logic [27:0] ratio_const,
  output logic [47:0] ratio_bins     // bin of quotient v in bits 3v+2:3v
);

  // A tower with quotient v passes every constant up to v.
  always_comb begin
    for (int v = 0; v < 16; v++) begin
      ratio_bins[3*v +: 3] = '0;
      for (int k = 0; k < 7; k++) begin
        ratio_bins[3*v +: 3] += 3'(ratio_const[4*k +: 4] <= 4'(v));
      end
    end
  end

endmodule
