// Sums of one 3x3 window in two register stages.
module eid_window_engine (
  input  logic clk,
  input  logic [2:0][2:0][eid_pkg::TOWER_BITS-1:0] towers,
  output logic [eid_pkg::SUM_ET_BITS-1:0] et_sum,
  output logic signed [eid_pkg::SUM_LL_BITS-1:0] ll_sum,
  output logic [eid_pkg::ET_BITS-1:0] centre_et
);

  localparam int EB = eid_pkg::ET_BITS;
  localparam int LB = eid_pkg::LL_BITS;
  localparam int SE = eid_pkg::SUM_ET_BITS;
  localparam int SL = eid_pkg::SUM_LL_BITS;

  logic [8:0][SE-1:0] et_in;
  logic [8:0][SL-1:0] ll_in;

  always_comb begin
    for (int d = 0; d < 3; d++) begin
      for (int r = 0; r < 3; r++) begin
        et_in[3 * d + r] = SE'(towers[d][r][EB-1:0]);
        ll_in[3 * d + r] = SL'($signed(towers[d][r][EB+LB-1:EB]));
      end
    end
  end

  logic [SE-1:0] et_s_d, et_c_d;
  logic [SL-1:0] ll_s_d, ll_c_d;

  eid_tile_csa9 #(.W(SE)) u_csa_et (.in(et_in), .sum(et_s_d), .carry(et_c_d));
  eid_tile_csa9 #(.W(SL)) u_csa_ll (.in(ll_in), .sum(ll_s_d), .carry(ll_c_d));

  // carry-save register
  logic [SE-1:0] et_s, et_c;
  logic [SL-1:0] ll_s, ll_c;
  logic [EB-1:0] centre_csa;

  always_ff @(posedge clk) begin
    et_s <= et_s_d;
    et_c <= et_c_d;
    ll_s <= ll_s_d;
    ll_c <= ll_c_d;
    centre_csa <= towers[1][1][EB-1:0];
  end

  // final adder register
  always_ff @(posedge clk) begin
    et_sum <= et_s + et_c;
    ll_sum <= ll_s + ll_c;
    centre_et <= centre_csa;
  end

endmodule
