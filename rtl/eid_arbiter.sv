// Local maximum against the earlier neighbours, and thresholds, in the tile.
module eid_arbiter #(
  parameter int ENGINES = eid_pkg::ENGINES,
  localparam int G = 12 / ENGINES,
  localparam int GW = $clog2(G)
) (
  input  logic clk,
  input  logic rst_n,
  // tags of the carry-save register
  input  logic csa_valid,
  input  logic [1:0] csa_col,
  input  logic [GW-1:0] csa_grp,
  input  logic csa_bank,
  // final adder registers
  input  logic [ENGINES-1:0][eid_pkg::SUM_ET_BITS-1:0] f_et,
  input  logic [ENGINES-1:0][eid_pkg::SUM_LL_BITS-1:0] f_ll,
  input  logic [ENGINES-1:0][eid_pkg::ET_BITS-1:0] f_centre,
  // thresholds of both banks
  input  logic [1:0][eid_pkg::SUM_ET_BITS-1:0] et_thr,
  input  logic [1:0][eid_pkg::RINGS-1:0][eid_pkg::SUM_LL_BITS-1:0] ll_thr,
  // the lanes that load the candidate register at this edge (register
  // outputs), for the best four's comparisons one cycle ahead
  output logic [ENGINES:0][eid_pkg::SUM_ET_BITS-1:0] n_et,
  output logic [ENGINES:0][3:0] n_eta,
  output logic [ENGINES:0] n_phi,
  // candidate register, ENGINES + 1 lanes
  output logic [ENGINES:0] c_valid,
  output logic [ENGINES:0][eid_pkg::SUM_ET_BITS-1:0] c_et,
  output logic [ENGINES:0][eid_pkg::SUM_LL_BITS-1:0] c_ll,
  output logic [ENGINES:0][3:0] c_eta,
  output logic [ENGINES:0] c_phi,
  output logic c_last
);

  localparam int E = ENGINES;
  localparam int SE = eid_pkg::SUM_ET_BITS;
  localparam int SL = eid_pkg::SUM_LL_BITS;
  localparam int EB = eid_pkg::ET_BITS;
  localparam int KB = SE + EB;            // local-maximum key {ET sum, centre ET}
  localparam int LEN = E + 13;            // stream indices 0 .. E + 12

  // ---------------------------------------------------------------------
  // Head tags, registered with the final adder registers.

  logic h_last;                           // ... the run's last group
  logic [E-1:0][3:0] h_en;                // comparison enables, distance 1, 11, 12, 13
  logic [SE-1:0] h_thr_et;
  logic [E-1:0][SL-1:0] h_thr_ll;
  logic [E-1:0] h_lane_judged;            // lane k: centred on slot 2 or 3
  logic [E-1:0][3:0] h_lane_eta;
  logic [E-1:0] h_lane_phi;

  logic csa_last;
  logic [E-1:0][3:0] csa_en;
  logic [E-1:0][SL-1:0] csa_thr_ll;
  logic [E-1:0] csa_lane_judged;
  logic [E-1:0][3:0] csa_lane_eta;
  logic [E-1:0] csa_lane_phi;

  assign csa_last = (csa_col == 2'd3) && (csa_grp == GW'(G - 1));

  always_comb begin
    for (int p = 0; p < E; p++) begin
      logic eta_ge1;
      logic eta_le10;
      logic col_ge1;
      eta_ge1 = !(p == 0 && csa_grp == '0);
      eta_le10 = !(p == E - 1 && csa_grp == GW'(G - 1));
      col_ge1 = (csa_col != 2'd0);
      csa_en[p][0] = eta_ge1;
      csa_en[p][1] = col_ge1 && eta_le10;
      csa_en[p][2] = col_ge1;
      csa_en[p][3] = col_ge1 && eta_ge1;
      csa_thr_ll[p] = '0;
      for (int g = 0; g < G; g++) begin
        if (csa_grp == GW'(g)) begin
          csa_thr_ll[p] = ll_thr[csa_bank][g * E + p];
        end
      end
    end
    // Lane k is the window at stream index 13 + k when this group is at the
    // head: run position 12 * col + E * grp + E - 14 - k.
    for (int k = 0; k < E; k++) begin
      int pos;
      pos = 12 * int'(csa_col) + E * int'(csa_grp) + E - 14 - k;
      csa_lane_judged[k] = (pos >= 12) && (pos < 36);
      csa_lane_phi[k] = (pos >= 24);
      csa_lane_eta[k] = 4'((pos >= 24) ? pos - 24 : pos - 12);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h_last <= 1'b0;
      h_en <= '0;
      h_lane_judged <= '0;
    end else begin
      h_last <= csa_valid && csa_last;
      h_en <= csa_valid ? csa_en : '0;
      h_lane_judged <= csa_valid ? csa_lane_judged : '0;
    end
    h_thr_et <= et_thr[csa_bank];
    h_thr_ll <= csa_thr_ll;
    h_lane_eta <= csa_lane_eta;
    h_lane_phi <= csa_lane_phi;
  end

  // ---------------------------------------------------------------------
  // The window line.

  logic [E+12:E][KB-1:0] l_key;
  logic [E+12:E][SL-1:0] l_ll;
  logic [E+12:E] l_flag;

  // The whole line as seen this cycle: the head then the registered entries.
  logic [LEN-1:0][KB-1:0] v_key;
  logic [LEN-1:0][SL-1:0] v_ll;

  for (genvar j = 0; j < LEN; j++) begin : g_view
    if (j < E) begin : g_head
      assign v_key[j] = {f_et[E-1-j], f_centre[E-1-j]};
      assign v_ll[j] = f_ll[E-1-j];
    end else begin : g_line
      assign v_key[j] = l_key[j];
      assign v_ll[j] = l_ll[j];
    end
  end

  // Thresholds of the head windows.
  logic [E-1:0] pass;

  always_comb begin
    for (int p = 0; p < E; p++) begin
      pass[p] = (f_et[p] >= h_thr_et) && ($signed(f_ll[p]) >= $signed(h_thr_ll[p]));
    end
  end

  // Neighbour comparisons: head window p (stream index E - 1 - p) against
  // the windows at distance 1, 11, 12 and 13 behind it.
  localparam int DIST [4] = '{1, 11, 12, 13};

  logic [E-1:0][3:0] new_wins;            // the head window comes first

  always_comb begin
    for (int p = 0; p < E; p++) begin
      for (int n = 0; n < 4; n++) begin
        if (DIST[n] == 11) begin
          new_wins[p][n] = v_key[E-1-p] >= v_key[E-1-p+DIST[n]];
        end else begin
          new_wins[p][n] = v_key[E-1-p] > v_key[E-1-p+DIST[n]];
        end
      end
    end
  end

  // Flags after this cycle's comparisons.
  logic [LEN-1:0] beaten;
  logic [LEN-1:0] flag_now;

  always_comb begin
    beaten = '0;
    for (int p = 0; p < E; p++) begin
      for (int n = 0; n < 4; n++) begin
        beaten[E-1-p+DIST[n]] = beaten[E-1-p+DIST[n]] | (h_en[p][n] && new_wins[p][n]);
      end
    end
  end

  for (genvar j = 0; j < LEN; j++) begin : g_flag
    if (j < E) begin : g_head
      assign flag_now[j] = pass[E-1-j] && !beaten[j]
                           && (!h_en[E-1-j][0] || new_wins[E-1-j][0])
                           && (!h_en[E-1-j][1] || new_wins[E-1-j][1])
                           && (!h_en[E-1-j][2] || new_wins[E-1-j][2])
                           && (!h_en[E-1-j][3] || new_wins[E-1-j][3]);
    end else begin : g_line
      assign flag_now[j] = l_flag[j] && !beaten[j];
    end
  end

  // Shift the line by E.
  always_ff @(posedge clk) begin
    for (int j = 0; j <= 12; j++) begin
      l_key[j+E] <= v_key[j];
      l_ll[j+E] <= v_ll[j];
      l_flag[j+E] <= flag_now[j];
    end
  end

  // ---------------------------------------------------------------------
  // Candidate lanes: lane k < E is the window at stream index 13 + k, lane E
  // the window at index 12 (slot 3, eta 11) when the run's last group is at
  // the head.

  logic [E:0] lane_valid;

  always_comb begin
    for (int k = 0; k < E; k++) begin
      lane_valid[k] = h_lane_judged[k] && flag_now[13 + k];
      n_et[k] = v_key[13 + k][KB-1:EB];
      n_eta[k] = h_lane_eta[k];
      n_phi[k] = h_lane_phi[k];
    end
    lane_valid[E] = h_last && flag_now[12];
    n_et[E] = v_key[12][KB-1:EB];
    n_eta[E] = 4'd11;
    n_phi[E] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= '0;
      c_last <= 1'b0;
    end else begin
      c_valid <= lane_valid;
      c_last <= h_last;
    end
    c_et <= n_et;
    c_eta <= n_eta;
    c_phi <= n_phi;
    for (int k = 0; k <= E; k++) begin
      c_ll[k] <= v_ll[(k < E) ? 13 + k : 12];
    end
  end

endmodule
