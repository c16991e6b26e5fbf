// Sorted best four of the tile and its output register.
module eid_best_four #(
  parameter int ENGINES = eid_pkg::ENGINES
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  // keys of the lanes that load the candidate register at this edge
  input  logic [ENGINES:0][eid_pkg::SUM_ET_BITS-1:0] n_et,
  input  logic [ENGINES:0][3:0] n_eta,
  input  logic [ENGINES:0] n_phi,
  // candidate register of the arbiter
  input  logic [ENGINES:0] c_valid,
  input  logic [ENGINES:0][eid_pkg::SUM_ET_BITS-1:0] c_et,
  input  logic [ENGINES:0][eid_pkg::SUM_LL_BITS-1:0] c_ll,
  input  logic [ENGINES:0][3:0] c_eta,
  input  logic [ENGINES:0] c_phi,
  input  logic c_last,
  // tile output register
  output logic [eid_pkg::TILE_CANDS-1:0] cand_valid,
  output logic [eid_pkg::TILE_CANDS*eid_pkg::SUM_ET_BITS-1:0] cand_et,
  output logic [eid_pkg::TILE_CANDS*eid_pkg::SUM_LL_BITS-1:0] cand_ll,
  output logic [eid_pkg::TILE_CANDS*4-1:0] cand_eta,
  output logic [eid_pkg::TILE_CANDS-1:0] cand_phi
);

  localparam int B = eid_pkg::TILE_CANDS;     // 4 held items
  localparam int NC = ENGINES + 1;            // new items a cycle
  localparam int NI = B + NC;                 // items of one insertion
  localparam int SE = eid_pkg::SUM_ET_BITS;
  localparam int SL = eid_pkg::SUM_LL_BITS;
  localparam int KB = SE + 5;                 // sort key {ET sum, ~eta, ~phi}
  localparam int FB = SE + SL + 4 + 1;        // fields {et, ll, eta, phi}

  function automatic logic [KB-1:0] sort_key(input logic [SE-1:0] et, input logic [3:0] eta, input logic phi);
    return {et, ~eta, ~phi};
  endfunction

  // best-four register: fields {et, ll, eta, phi}
  logic [B-1:0] b_valid;
  logic [B-1:0][FB-1:0] b_fields;
  // item (0..B-1 held, B.. new) that each slot was taken from
  logic [B-1:0][NI-1:0] b_from;

  // ---------------------------------------------------------------------
  // Comparisons one cycle ahead.

  logic [NI-1:0][KB-1:0] item_key;
  logic [NC-1:0][KB-1:0] next_key;

  always_comb begin
    for (int i = 0; i < B; i++) begin
      item_key[i] = sort_key(b_fields[i][FB-1:FB-SE], b_fields[i][4:1], b_fields[i][0]);
    end
    for (int k = 0; k < NC; k++) begin
      item_key[B + k] = sort_key(c_et[k], c_eta[k], c_phi[k]);
      next_key[k] = sort_key(n_et[k], n_eta[k], n_phi[k]);
    end
  end

  // next item k comes before item j of this cycle
  logic [NC-1:0][NI-1:0] ahead_of_item;
  // next item m comes before next item k
  logic [NC-1:0][NC-1:0] ahead_of_next;

  always_ff @(posedge clk) begin
    for (int k = 0; k < NC; k++) begin
      for (int j = 0; j < NI; j++) begin
        ahead_of_item[k][j] <= next_key[k] > item_key[j];
      end
      for (int m = 0; m < NC; m++) begin
        ahead_of_next[m][k] <= (m != k) && (next_key[m] > next_key[k]);
      end
    end
  end

  // ---------------------------------------------------------------------
  // Insertion.

  // held item i comes before new item k
  logic [B-1:0][NC-1:0] held_first;

  always_comb begin
    for (int i = 0; i < B; i++) begin
      for (int k = 0; k < NC; k++) begin
        held_first[i][k] = |(b_from[i] & ~ahead_of_item[k]);
      end
    end
  end

  // ranks; a held item's rank is its slot plus the new items before it
  localparam int RW = $clog2(NI + 1);
  logic [B-1:0][RW-1:0] held_rank;
  logic [NC-1:0][RW-1:0] new_rank;

  always_comb begin
    for (int i = 0; i < B; i++) begin
      held_rank[i] = RW'(i);
      for (int k = 0; k < NC; k++) begin
        held_rank[i] = held_rank[i] + RW'(c_valid[k] && !held_first[i][k]);
      end
    end
    for (int k = 0; k < NC; k++) begin
      new_rank[k] = '0;
      for (int i = 0; i < B; i++) begin
        new_rank[k] = new_rank[k] + RW'(b_valid[i] && held_first[i][k]);
      end
      for (int m = 0; m < NC; m++) begin
        new_rank[k] = new_rank[k] + RW'(c_valid[m] && ahead_of_next[m][k]);
      end
    end
  end

  // one-hot select of each slot
  logic [B-1:0][NI-1:0] take;
  logic [B-1:0] ins_valid;
  logic [B-1:0][FB-1:0] ins_fields;

  always_comb begin
    for (int r = 0; r < B; r++) begin
      for (int i = 0; i < B; i++) begin
        take[r][i] = b_valid[i] && held_rank[i] == RW'(r);
      end
      for (int k = 0; k < NC; k++) begin
        take[r][B + k] = c_valid[k] && new_rank[k] == RW'(r);
      end
      ins_valid[r] = |take[r];
      ins_fields[r] = '0;
      for (int i = 0; i < B; i++) begin
        ins_fields[r] = ins_fields[r] | ({FB{take[r][i]}} & b_fields[i]);
      end
      for (int k = 0; k < NC; k++) begin
        ins_fields[r] = ins_fields[r] | ({FB{take[r][B + k]}} & {c_et[k], c_ll[k], c_eta[k], c_phi[k]});
      end
    end
  end

  // Tokens of the run's end: c_last is high in cycle S + N + 4.
  logic end_1;   // cycle S + N + 5
  logic end_2;   // cycle S + N + 6: output register loads, best four clears

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_1 <= 1'b0;
      end_2 <= 1'b0;
      b_valid <= '0;
      b_from <= '0;
    end else begin
      end_1 <= c_last;
      end_2 <= end_1;
      b_valid <= end_2 ? '0 : ins_valid;
      b_from <= end_2 ? '0 : take;
    end
    b_fields <= end_2 ? '0 : ins_fields;
  end

  // ---------------------------------------------------------------------
  // Tile output register, behind a clock gate that opens at the run's end
  // and in reset. Fields of invalid slots are zero in the best-four register.
  logic gclk_out;

  eid_clock_gate u_cg_out (
    .clk     (clk),
    .enable  (end_2 | ~rst_n),
    .scan_en (scan_en),
    .gclk    (gclk_out)
  );

  always_ff @(posedge gclk_out) begin
    for (int r = 0; r < B; r++) begin
      cand_valid[r] <= rst_n && b_valid[r];
      {cand_et[SE*r +: SE], cand_ll[SL*r +: SL], cand_eta[4*r +: 4], cand_phi[r]} <= rst_n ? b_fields[r] : '0;
    end
  end

endmodule
