// Carry-save tree of nine operands into a sum and a carry.
module eid_tile_csa9 #(
  parameter int W = 15
) (
  input  logic [8:0][W-1:0] in,
  output logic [W-1:0] sum,
  output logic [W-1:0] carry
);

  function automatic logic [2*W-1:0] csa(input logic [W-1:0] a, input logic [W-1:0] b, input logic [W-1:0] c);
    logic [W-1:0] s;
    logic [W-1:0] m;
    s = a ^ b ^ c;
    m = (a & b) | (a & c) | (b & c);
    return {s, m << 1};
  endfunction

  // level 1: 9 -> 6
  logic [W-1:0] l1 [6];
  // level 2: 6 -> 4
  logic [W-1:0] l2 [4];
  // level 3: 4 -> 3
  logic [W-1:0] l3 [3];

  always_comb begin
    {l1[0], l1[1]} = csa(in[0], in[1], in[2]);
    {l1[2], l1[3]} = csa(in[3], in[4], in[5]);
    {l1[4], l1[5]} = csa(in[6], in[7], in[8]);
    {l2[0], l2[1]} = csa(l1[0], l1[1], l1[2]);
    {l2[2], l2[3]} = csa(l1[3], l1[4], l1[5]);
    {l3[0], l3[1]} = csa(l2[0], l2[1], l2[2]);
    l3[2] = l2[3];
    {sum, carry} = csa(l3[0], l3[1], l3[2]);
  end

endmodule
