// Forward electron identifier for one phi sector: ring slices, tile row, merge and APB.
module eid_top
  import eid_merge_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic                            col_valid,
  input  logic                            col_start,
  input  logic [11:0]                     col_bx,
  input  logic [119:0]                    col_long,
  input  logic [119:0]                    col_short,

  output logic [7:0]                      cand_valid,
  output logic [7:0]                      cand_edge,
  output logic [31:0]                     cand_phi,
  output logic [31:0]                     cand_eta,
  output logic [119:0]                    cand_et,
  output logic [159:0]                    cand_ll,
  output logic [95:0]                     cand_bx,

  input  logic                            pclk,
  input  logic                            presetn,
  input  logic [15:0]                     apb_paddr,
  input  logic                            apb_psel,
  input  logic                            apb_penable,
  input  logic                            apb_pwrite,
  input  logic [31:0]                     apb_pwdata,
  output logic [31:0]                     apb_prdata,
  output logic                            apb_pready,
  output logic                            apb_pslverr,

  input  logic                            scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [eid_pkg::SCAN_CHAINS-1:0] scan_in,   // top chains are stitched after synthesis
  // verilator lint_on UNUSEDSIGNAL
  output logic [eid_pkg::SCAN_CHAINS-1:0] scan_out
);

  localparam int RINGS = eid_pkg::RINGS;
  localparam int TILES = eid_pkg::TILES;
  localparam int TOWER_BITS = eid_pkg::TOWER_BITS;
  localparam int COLUMN_BITS = eid_pkg::COLUMN_BITS;
  localparam int TILE_CHAINS = eid_pkg::TILE_SCAN_CHAINS;
  localparam int OUT_CANDS = eid_pkg::OUT_CANDS;
  localparam int SLOTS = eid_pkg::SLOTS;

  // COMPUTE RESET
  logic compute_rst_n;

  eid_reset_sync u_compute_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (compute_rst_n)
  );

  // APB SLAVE
  logic         prst_sync_n;
  logic         cfg_needed;
  logic         cfg_req;
  logic [282:0] cfg_set;
  logic         cfg_ack;
  logic         tbl_req;
  logic [1:0]   tbl_tag;
  logic         tbl_write;
  logic [3:0]   tbl_ring;
  logic [7:0]   tbl_addr;
  logic [31:0]  tbl_wdata;
  logic         tbl_ack;
  logic [1:0]   tbl_ack_tag;
  logic [31:0]  tbl_rdata;
  logic [7:0]   drop_count_gray;

  eid_apb_slave u_apb_slave (
    .pclk            (pclk),
    .presetn         (presetn),
    .apb_paddr       (apb_paddr),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .scan_en         (scan_en),
    .prst_sync_n     (prst_sync_n),
    .compute_rst_n   (compute_rst_n),
    .cfg_needed      (cfg_needed),
    .cfg_req         (cfg_req),
    .cfg_set         (cfg_set),
    .cfg_ack         (cfg_ack),
    .tbl_req         (tbl_req),
    .tbl_tag         (tbl_tag),
    .tbl_write       (tbl_write),
    .tbl_ring        (tbl_ring),
    .tbl_addr        (tbl_addr),
    .tbl_wdata       (tbl_wdata),
    .tbl_ack         (tbl_ack),
    .tbl_ack_tag     (tbl_ack_tag),
    .tbl_rdata       (tbl_rdata),
    .drop_count_gray (drop_count_gray)
  );

  // CONFIGURATION AND TABLE ACCESS
  logic                  cfg_loaded;
  logic                  active_bank;
  logic                  start_taken;
  logic                  start_bank;
  logic [55:0]           ratio_consts;
  logic                  lookup;
  logic                  sram_tbl_valid;
  logic [3:0]            sram_tbl_ring;
  logic                  sram_tbl_write;
  logic [7:0]            sram_tbl_addr;
  logic [31:0]           sram_tbl_wdata;
  logic [32*RINGS-1:0]   sram_rdata;
  logic                  tcfg_valid;
  logic                  tcfg_bank;
  logic [3:0]            tcfg_addr;
  logic [19:0]           tcfg_data;

  eid_config u_config (
    .clk            (clk),
    .rst_n          (compute_rst_n),
    .scan_en        (scan_en),
    .prst_sync_n    (prst_sync_n),
    .cfg_req        (cfg_req),
    .cfg_set        (cfg_set),
    .cfg_ack        (cfg_ack),
    .cfg_needed     (cfg_needed),
    .tbl_req        (tbl_req),
    .tbl_tag        (tbl_tag),
    .tbl_write      (tbl_write),
    .tbl_ring       (tbl_ring),
    .tbl_addr       (tbl_addr),
    .tbl_wdata      (tbl_wdata),
    .tbl_ack        (tbl_ack),
    .tbl_ack_tag    (tbl_ack_tag),
    .tbl_rdata      (tbl_rdata),
    .cfg_loaded     (cfg_loaded),
    .active_bank    (active_bank),
    .start_taken    (start_taken),
    .start_bank     (start_bank),
    .ratio_consts   (ratio_consts),
    .lookup         (lookup),
    .sram_tbl_valid (sram_tbl_valid),
    .sram_tbl_ring  (sram_tbl_ring),
    .sram_tbl_write (sram_tbl_write),
    .sram_tbl_addr  (sram_tbl_addr),
    .sram_tbl_wdata (sram_tbl_wdata),
    .sram_rdata     (sram_rdata),
    .tcfg_valid     (tcfg_valid),
    .tcfg_bank      (tcfg_bank),
    .tcfg_addr      (tcfg_addr),
    .tcfg_data      (tcfg_data)
  );

  // SEQUENCER
  logic        lookup_read;
  logic        read_clear;
  logic [19:0] column_load;
  logic        crossing_bank;
  logic        pair_next;
  logic        quad_capture;
  logic        final_capture;
  logic        out_load;
  logic [11:0] out_bx;

  eid_sequencer u_sequencer (
    .clk             (clk),
    .rst_n           (compute_rst_n),
    .scan_en         (scan_en),
    .col_valid       (col_valid),
    .col_start       (col_start),
    .col_bx          (col_bx),
    .cfg_loaded      (cfg_loaded),
    .active_bank     (active_bank),
    .start_taken     (start_taken),
    .start_bank      (start_bank),
    .lookup          (lookup),
    .lookup_read     (lookup_read),
    .read_clear      (read_clear),
    .column_load     (column_load),
    .crossing_bank   (crossing_bank),
    .pair_next       (pair_next),
    .quad_capture    (quad_capture),
    .final_capture   (final_capture),
    .out_load        (out_load),
    .out_bx          (out_bx),
    .drop_count_gray (drop_count_gray)
  );

  // RING SLICES AND COLUMN BUS
  logic [95:0]            ratio_bins;
  logic [COLUMN_BITS-1:0] column;

  // The bins of both banks go to every ring slice, which picks its bank with
  // its own copy of the start register. One shared select at the centre had
  // to reach all twelve SRAM addresses in the cycle after a start.
  for (genvar b = 0; b < 2; b++) begin : gen_ratio_bins
    eid_ratio_bins u_ratio_bins (
      .ratio_const (ratio_consts[28*b +: 28]),
      .ratio_bins  (ratio_bins[48*b +: 48])
    );
  end

  for (genvar r = 0; r < RINGS; r++) begin : gen_ring
    eid_ring_slice #(
      .RING (r)
    ) u_ring_slice (
      .clk            (clk),
      .rst_n          (compute_rst_n),
      .scan_en        (scan_en),
      .col_valid      (col_valid),
      .col_start      (col_start),
      .col_long       (col_long[10*r +: 10]),
      .col_short      (col_short[10*r +: 10]),
      .lookup         (lookup),
      .lookup_read    (lookup_read),
      .read_clear     (read_clear),
      .active_bank    (active_bank),
      .crossing_bank  (crossing_bank),
      .ratio_bins     (ratio_bins),
      .sram_tbl_valid (sram_tbl_valid),
      .sram_tbl_ring  (sram_tbl_ring),
      .sram_tbl_write (sram_tbl_write),
      .sram_tbl_addr  (sram_tbl_addr),
      .sram_tbl_wdata (sram_tbl_wdata),
      .sram_rdata     (sram_rdata[32*r +: 32]),
      .tower          (column[TOWER_BITS*r +: TOWER_BITS])
    );
  end

  // TILE FEEDS AND TILES
  logic [3:0]             tile_valid [TILES];
  logic [59:0]            tile_et [TILES];
  logic [79:0]            tile_ll [TILES];
  logic [15:0]            tile_eta [TILES];
  logic [3:0]             tile_phi [TILES];
  logic [TILE_CHAINS-1:0] tile_scan [TILES+1];

  assign tile_scan[0] = scan_in[TILE_CHAINS-1:0];

  for (genvar t = 0; t < TILES; t++) begin : gen_tile
    logic                   tile_rst_n;
    logic [COLUMN_BITS-1:0] col_data;
    logic [SLOTS-1:0]       col_load;
    logic                   col_done;
    logic                   col_apply;
    logic                   cfg_valid;
    logic                   cfg_bank;
    logic [3:0]             cfg_addr;
    logic [19:0]            cfg_data;

    eid_tile_feed u_feed (
      .clk           (clk),
      .rst_n         (compute_rst_n),
      .scan_en       (scan_en),
      .column        (column),
      .column_load   (column_load[2*t +: SLOTS]),
      .crossing_bank (crossing_bank),
      .tcfg_valid    (tcfg_valid),
      .tcfg_bank     (tcfg_bank),
      .tcfg_addr     (tcfg_addr),
      .tcfg_data     (tcfg_data),
      .tile_rst_n    (tile_rst_n),
      .col_data      (col_data),
      .col_load      (col_load),
      .col_done      (col_done),
      .col_apply     (col_apply),
      .cfg_valid     (cfg_valid),
      .cfg_bank      (cfg_bank),
      .cfg_addr      (cfg_addr),
      .cfg_data      (cfg_data)
    );

    eid_tile u_tile (
      .clk        (clk),
      .rst_n      (tile_rst_n),
      .col_data   (col_data),
      .col_load   (col_load),
      .col_done   (col_done),
      .col_apply  (col_apply),
      .cfg_valid  (cfg_valid),
      .cfg_bank   (cfg_bank),
      .cfg_addr   (cfg_addr),
      .cfg_data   (cfg_data),
      .cand_valid (tile_valid[t]),
      .cand_et    (tile_et[t]),
      .cand_ll    (tile_ll[t]),
      .cand_eta   (tile_eta[t]),
      .cand_phi   (tile_phi[t]),
      .scan_en    (scan_en),
      .scan_in    (tile_scan[t]),
      .scan_out   (tile_scan[t+1])
    );
  end

  // Chains 0 to 5 run through the tiles, the top chains are tied off until
  // scan insertion.
  assign scan_out = {{(eid_pkg::SCAN_CHAINS - TILE_CHAINS){1'b0}}, tile_scan[TILES]};

  // MERGE
  candidate_t [OUT_CANDS-1:0] pair_merged [TILES/2];
  candidate_t [OUT_CANDS-1:0] quad_merged [2];
  candidate_t [OUT_CANDS-1:0] final_merged;

  for (genvar p = 0; p < TILES / 2; p++) begin : gen_pair
    eid_merge_pair #(
      .PAIR (p)
    ) u_merge_pair (
      .clk        (clk),
      .rst_n      (compute_rst_n),
      .scan_en    (scan_en),
      .capture_next (pair_next),
      .west_valid (tile_valid[2*p]),
      .west_et    (tile_et[2*p]),
      .west_ll    (tile_ll[2*p]),
      .west_eta   (tile_eta[2*p]),
      .west_phi   (tile_phi[2*p]),
      .east_valid (tile_valid[2*p+1]),
      .east_et    (tile_et[2*p+1]),
      .east_ll    (tile_ll[2*p+1]),
      .east_eta   (tile_eta[2*p+1]),
      .east_phi   (tile_phi[2*p+1]),
      .merged     (pair_merged[p])
    );
  end

  for (genvar q = 0; q < 2; q++) begin : gen_quad
    eid_merge_eight #(
      .INPUTS        (OUT_CANDS),
      .REGISTER_DATA (1'b1)
    ) u_merge_quad (
      .clk     (clk),
      .rst_n   (compute_rst_n),
      .scan_en (scan_en),
      .capture (quad_capture),
      .west    (pair_merged[2*q]),
      .east    (pair_merged[2*q+1]),
      .merged  (quad_merged[q])
    );
  end

  eid_merge_eight #(
    .INPUTS        (OUT_CANDS),
    .REGISTER_DATA (1'b0)
  ) u_merge_final (
    .clk     (clk),
    .rst_n   (compute_rst_n),
    .scan_en (scan_en),
    .capture (final_capture),
    .west    (quad_merged[0]),
    .east    (quad_merged[1]),
    .merged  (final_merged)
  );

  eid_merge_output u_output (
    .clk        (clk),
    .rst_n      (compute_rst_n),
    .scan_en    (scan_en),
    .out_load   (out_load),
    .out_bx     (out_bx),
    .merged     (final_merged),
    .cand_valid (cand_valid),
    .cand_edge  (cand_edge),
    .cand_phi   (cand_phi),
    .cand_eta   (cand_eta),
    .cand_et    (cand_et),
    .cand_ll    (cand_ll),
    .cand_bx    (cand_bx)
  );

endmodule
