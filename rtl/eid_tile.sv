// Russellite-EID tile, the hardened partition placed eight times.
module eid_tile #(
  parameter int ENGINES = eid_pkg::ENGINES
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [eid_pkg::COLUMN_BITS-1:0] col_data,
  input  logic [eid_pkg::SLOTS-1:0] col_load,
  input  logic col_done,
  input  logic col_apply,
  input  logic cfg_valid,
  input  logic cfg_bank,
  input  logic [3:0] cfg_addr,
  input  logic [eid_pkg::SUM_LL_BITS-1:0] cfg_data,
  output logic [eid_pkg::TILE_CANDS-1:0] cand_valid,
  output logic [eid_pkg::TILE_CANDS*eid_pkg::SUM_ET_BITS-1:0] cand_et,
  output logic [eid_pkg::TILE_CANDS*eid_pkg::SUM_LL_BITS-1:0] cand_ll,
  output logic [eid_pkg::TILE_CANDS*4-1:0] cand_eta,
  output logic [eid_pkg::TILE_CANDS-1:0] cand_phi,
  input  logic scan_en,
  input  logic [eid_pkg::TILE_SCAN_CHAINS-1:0] scan_in,
  output logic [eid_pkg::TILE_SCAN_CHAINS-1:0] scan_out
);

  localparam int E = ENGINES;
  localparam int G = 12 / E;
  localparam int GW = $clog2(G);
  localparam int TB = eid_pkg::TOWER_BITS;
  localparam int SE = eid_pkg::SUM_ET_BITS;
  localparam int SL = eid_pkg::SUM_LL_BITS;

  // Parameter check: two, three or four engines.
  if (ENGINES < 2 || ENGINES > 4) begin : g_bad_engines
    $error("eid_tile: ENGINES must be 2, 3 or 4");
  end

  // Column store.
  logic [eid_pkg::SLOTS-1:0][eid_pkg::RINGS-1:0][TB-1:0] slots;

  eid_column_store u_store (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .col_data (col_data),
    .col_load (col_load),
    .slots    (slots)
  );

  // Issue control and tags.
  logic [3:0] col_oh;
  logic [G-1:0] grp_oh;
  logic csa_valid;
  logic [1:0] csa_col;
  logic [GW-1:0] csa_grp;
  logic csa_bank;

  eid_tile_control #(.ENGINES(E)) u_control (
    .clk       (clk),
    .rst_n     (rst_n),
    .col_done  (col_done),
    .col_apply (col_apply),
    .col_load  (col_load),
    .col_oh    (col_oh),
    .grp_oh    (grp_oh),
    .csa_valid (csa_valid),
    .csa_col   (csa_col),
    .csa_grp   (csa_grp),
    .csa_bank  (csa_bank)
  );

  // Operand select, shared by the engines.
  logic [2:0][E+1:0][TB-1:0] strip;

  eid_tile_strip #(.ENGINES(E)) u_strip (
    .clk    (clk),
    .slots  (slots),
    .col_oh (col_oh),
    .grp_oh (grp_oh),
    .strip  (strip)
  );

  // Window engines: engine e takes strip rings e .. e + 2.
  logic [E-1:0][SE-1:0] f_et;
  logic [E-1:0][SL-1:0] f_ll;
  logic [E-1:0][eid_pkg::ET_BITS-1:0] f_centre;

  for (genvar e = 0; e < E; e++) begin : g_engine
    logic [2:0][2:0][TB-1:0] towers;

    always_comb begin
      for (int d = 0; d < 3; d++) begin
        for (int r = 0; r < 3; r++) begin
          towers[d][r] = strip[d][e + r];
        end
      end
    end

    eid_window_engine u_engine (
      .clk       (clk),
      .towers    (towers),
      .et_sum    (f_et[e]),
      .ll_sum    (f_ll[e]),
      .centre_et (f_centre[e])
    );
  end

  // Threshold banks.
  logic [1:0][SE-1:0] et_thr;
  logic [1:0][eid_pkg::RINGS-1:0][SL-1:0] ll_thr;

  eid_tile_config u_config (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .cfg_valid (cfg_valid),
    .cfg_bank  (cfg_bank),
    .cfg_addr  (cfg_addr),
    .cfg_data  (cfg_data),
    .et_thr    (et_thr),
    .ll_thr    (ll_thr)
  );

  // Local maximum and thresholds.
  logic [E:0][SE-1:0] n_et;
  logic [E:0][3:0] n_eta;
  logic [E:0] n_phi;
  logic [E:0] c_valid;
  logic [E:0][SE-1:0] c_et;
  logic [E:0][SL-1:0] c_ll;
  logic [E:0][3:0] c_eta;
  logic [E:0] c_phi;
  logic c_last;

  eid_arbiter #(.ENGINES(E)) u_arbiter (
    .clk      (clk),
    .rst_n    (rst_n),
    .csa_valid(csa_valid),
    .csa_col  (csa_col),
    .csa_grp  (csa_grp),
    .csa_bank (csa_bank),
    .f_et     (f_et),
    .f_ll     (f_ll),
    .f_centre (f_centre),
    .et_thr   (et_thr),
    .ll_thr   (ll_thr),
    .n_et     (n_et),
    .n_eta    (n_eta),
    .n_phi    (n_phi),
    .c_valid  (c_valid),
    .c_et     (c_et),
    .c_ll     (c_ll),
    .c_eta    (c_eta),
    .c_phi    (c_phi),
    .c_last   (c_last)
  );

  // Best four and the tile output register.
  eid_best_four #(.ENGINES(E)) u_best_four (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .n_et       (n_et),
    .n_eta      (n_eta),
    .n_phi      (n_phi),
    .c_valid    (c_valid),
    .c_et       (c_et),
    .c_ll       (c_ll),
    .c_eta      (c_eta),
    .c_phi      (c_phi),
    .c_last     (c_last),
    .cand_valid (cand_valid),
    .cand_et    (cand_et),
    .cand_ll    (cand_ll),
    .cand_eta   (cand_eta),
    .cand_phi   (cand_phi)
  );

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  logic unused_scan_in;
  assign unused_scan_in = ^scan_in;

endmodule
