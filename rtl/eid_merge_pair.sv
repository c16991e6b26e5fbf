// Pair merge of two neighbouring tiles' best four into a sorted eight.
module eid_merge_pair
  import eid_merge_pkg::*;
#(
  parameter int PAIR = 0
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                capture_next, // the capture strobe a cycle early

  input  logic [3:0]                          west_valid,   // tile 2 * PAIR
  input  logic [59:0]                         west_et,
  input  logic [79:0]                         west_ll,
  input  logic [15:0]                         west_eta,
  input  logic [3:0]                          west_phi,

  input  logic [3:0]                          east_valid,   // tile 2 * PAIR + 1
  input  logic [59:0]                         east_et,
  input  logic [79:0]                         east_ll,
  input  logic [15:0]                         east_eta,
  input  logic [3:0]                          east_phi,

  output candidate_t [eid_pkg::OUT_CANDS-1:0] merged
);

  localparam int CANDS = eid_pkg::TILE_CANDS;
  localparam int ET_BITS = eid_pkg::SUM_ET_BITS;
  localparam int LL_BITS = eid_pkg::SUM_LL_BITS;

  // CAPTURE STROBE
  // Each pair merge registers the sequencer's strobe beside itself, so that
  // the four merges can sit under their tile pairs along the strip.
  logic capture;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture <= 1'b0;
    end else begin
      capture <= capture_next;
    end
  end

  // TILE CANDIDATES
  // The tile gives only its own column, so the sector phi is 2t plus it.
  candidate_t [CANDS-1:0] west;
  candidate_t [CANDS-1:0] east;

  for (genvar i = 0; i < CANDS; i++) begin : gen_cand
    assign west[i].valid = west_valid[i];
    assign west[i].et = west_et[ET_BITS*i +: ET_BITS];
    assign west[i].ll = west_ll[LL_BITS*i +: LL_BITS];
    assign west[i].eta = west_eta[4*i +: 4];
    assign west[i].phi = {west_valid[i] ? 3'(2 * PAIR) : 3'd0, west_phi[i]};

    assign east[i].valid = east_valid[i];
    assign east[i].et = east_et[ET_BITS*i +: ET_BITS];
    assign east[i].ll = east_ll[LL_BITS*i +: LL_BITS];
    assign east[i].eta = east_eta[4*i +: 4];
    assign east[i].phi = {east_valid[i] ? 3'(2 * PAIR + 1) : 3'd0, east_phi[i]};
  end

  eid_merge_eight #(
    .INPUTS        (CANDS),
    .REGISTER_DATA (1'b1)
  ) u_merge (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .capture (capture),
    .west    (west),
    .east    (east),
    .merged  (merged)
  );

endmodule
