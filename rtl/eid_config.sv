// Compute side of configuration and table access, with the ratio constant banks and the tile threshold loader.
module eid_config
  import eid_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         prst_sync_n,
  input  logic         cfg_req,
  input  logic [282:0] cfg_set,
  output logic         cfg_ack,
  output logic         cfg_needed,
  input  logic         tbl_req,
  input  logic [1:0]   tbl_tag,
  input  logic         tbl_write,
  input  logic [3:0]   tbl_ring,
  input  logic [7:0]   tbl_addr,
  input  logic [31:0]  tbl_wdata,
  output logic         tbl_ack,
  output logic [1:0]   tbl_ack_tag,
  output logic [31:0]  tbl_rdata,
  output logic         cfg_loaded,
  output logic         active_bank,
  input  logic         start_taken,
  input  logic         start_bank,
  output logic [55:0]  ratio_consts,    // bank b in bits 28b+27:28b
  input  logic         lookup,
  output logic         sram_tbl_valid,
  output logic [3:0]   sram_tbl_ring,
  output logic         sram_tbl_write,
  output logic [7:0]   sram_tbl_addr,
  output logic [31:0]  sram_tbl_wdata,
  input  logic [383:0] sram_rdata,
  output logic         tcfg_valid,
  output logic         tcfg_bank,
  output logic [3:0]   tcfg_addr,
  output logic [19:0]  tcfg_data
);

  localparam int RATIO_BITS = 28;
  localparam int RATIO_LSB = SUM_ET_BITS;
  localparam int LL_LSB = SUM_ET_BITS + RATIO_BITS;
  localparam int BANK_HOLD = 63;         // a bank is free 64 cycles after its last start

  // SYNCHRONIZERS

  logic cfg_req_sync;
  logic tbl_req_sync;
  logic pclk_rst_n;
  logic handshake_rst_n;

  eid_sync u_cfg_req_sync (
    .clk      (clk),
    .async_in (cfg_req),
    .sync_out (cfg_req_sync)
  );

  eid_sync u_tbl_req_sync (
    .clk      (clk),
    .async_in (tbl_req),
    .sync_out (tbl_req_sync)
  );

  eid_sync u_pclk_rst_sync (
    .clk      (clk),
    .async_in (prst_sync_n),
    .sync_out (pclk_rst_n)
  );

  assign handshake_rst_n = rst_n & pclk_rst_n;

  // CONFIGURATION CAPTURE

  logic cfg_req_seen;
  logic cfg_capture;
  logic staging_clk;
  logic [282:0] staging;

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      cfg_req_seen <= 1'b0;
    end else begin
      cfg_req_seen <= cfg_req_sync;
    end
  end

  // The staging register loads on the third clk edge after cfg_req reaches
  // its synchronizer, at most five clk periods after the pclk edge that
  // raises cfg_req: one clk period of crossing delay, one more to resolve a
  // metastable first stage, and three edges to synchronize and capture. A
  // pclk reset can change cfg_set only at the next pclk edge, and a pclk
  // period is more than five clk periods, so the capture is over by then.
  assign cfg_capture = handshake_rst_n & cfg_req_sync & !cfg_req_seen;

  eid_clock_gate u_staging_gate (
    .clk     (clk),
    .enable  (cfg_capture | !rst_n),
    .scan_en (scan_en),
    .gclk    (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    if (!rst_n) begin
      staging <= '0;
    end else begin
      staging <= cfg_set;
    end
  end

  // BANK USE

  logic [1:0][5:0] bank_count;
  logic bank_free;

  for (genvar b = 0; b < 2; b++) begin : g_bank_count
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_count[b] <= '0;
      end else if (start_taken & (start_bank == 1'(b))) begin
        bank_count[b] <= 6'(BANK_HOLD);
      end else if (bank_count[b] != '0) begin
        bank_count[b] <= bank_count[b] - 6'd1;
      end
    end
  end

  assign bank_free = bank_count[!active_bank] == '0;

  // LOADER

  logic load_wait;
  logic write_first;
  logic write_last;
  logic [3:0] write_addr;
  logic [19:0] threshold_word;

  assign write_first = load_wait & bank_free;
  assign write_last = tcfg_valid & (tcfg_addr == 4'(RINGS));

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      load_wait <= 1'b0;
      tcfg_valid <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      load_wait <= cfg_capture | (load_wait & !bank_free);
      tcfg_valid <= write_first | (tcfg_valid & !write_last);
      cfg_ack <= write_last | (cfg_ack & cfg_req_sync);
    end
  end

  // threshold writes into the inactive bank of every tile
  assign write_addr = tcfg_valid ? tcfg_addr + 4'd1 : 4'd0;

  always_comb begin
    threshold_word = 20'(staging[SUM_ET_BITS-1:0]);
    for (int r = 0; r < RINGS; r++) begin
      if (write_addr == 4'(r + 1)) begin
        threshold_word = staging[LL_LSB + SUM_LL_BITS * r +: SUM_LL_BITS];
      end
    end
  end

  always_ff @(posedge clk) begin
    tcfg_bank <= !active_bank;
    tcfg_addr <= write_addr;
    tcfg_data <= threshold_word;
  end

  // The bank flips as the last threshold write enters the tile feeds, so the
  // tiles store it one cycle after the flip. A crossing started after the flip
  // reaches its threshold stage long after that.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_bank <= 1'b0;
      cfg_loaded <= 1'b0;
    end else if (write_last) begin
      active_bank <= !active_bank;
      cfg_loaded <= 1'b1;
    end
  end

  assign cfg_needed = !cfg_loaded;

  // RATIO CONSTANT BANKS

  logic [1:0] ratio_clk;
  logic [1:0][RATIO_BITS-1:0] ratio_bank;

  for (genvar b = 0; b < 2; b++) begin : g_ratio_bank
    logic [RATIO_BITS-1:0] constants;

    eid_clock_gate u_gate (
      .clk     (clk),
      .enable  ((write_last & (active_bank != 1'(b))) | !rst_n),
      .scan_en (scan_en),
      .gclk    (ratio_clk[b])
    );

    always_ff @(posedge ratio_clk[b]) begin
      if (!rst_n) begin
        constants <= '0;
      end else begin
        constants <= staging[RATIO_LSB +: RATIO_BITS];
      end
    end

    assign ratio_bank[b] = constants;
  end

  assign ratio_consts = ratio_bank;

  // TABLE ACCESS

  logic tbl_req_seen;
  logic tbl_capture;
  logic tbl_pending;
  logic tbl_performed;
  logic capture_clk;
  logic read_clk;
  logic [31:0] ring_word;

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      tbl_req_seen <= 1'b0;
    end else begin
      tbl_req_seen <= tbl_req_sync;
    end
  end

  assign tbl_capture = handshake_rst_n & tbl_req_sync & !tbl_req_seen;

  eid_clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (tbl_capture | !rst_n),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  // The tag and the read word are held data under tbl_ack, so rst_n leaves
  // them alone: pclk may still see the acknowledge for two cycles after it.
  always_ff @(posedge clk) begin
    if (tbl_capture) begin
      tbl_ack_tag <= tbl_tag;
    end
  end

  always_ff @(posedge capture_clk) begin
    if (!rst_n) begin
      sram_tbl_write <= 1'b0;
      sram_tbl_ring <= '0;
      sram_tbl_addr <= '0;
      sram_tbl_wdata <= '0;
    end else begin
      sram_tbl_write <= tbl_write;
      sram_tbl_ring <= tbl_ring;
      sram_tbl_addr <= tbl_addr;
      sram_tbl_wdata <= tbl_wdata;
    end
  end

  // A request that falls before its spare cycle is dropped. One already
  // performed is not acknowledged once the request has fallen.
  assign sram_tbl_valid = tbl_pending & !lookup;

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      tbl_pending <= 1'b0;
      tbl_performed <= 1'b0;
      tbl_ack <= 1'b0;
    end else begin
      tbl_pending <= tbl_capture | (tbl_pending & lookup & tbl_req_sync);
      tbl_performed <= sram_tbl_valid;
      tbl_ack <= (tbl_performed | tbl_ack) & tbl_req_sync;
    end
  end

  // read word
  always_comb begin
    ring_word = '0;
    for (int r = 0; r < RINGS; r++) begin
      if (sram_tbl_ring == 4'(r)) begin
        ring_word = sram_rdata[32 * r +: 32];
      end
    end
  end

  eid_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (tbl_performed & !sram_tbl_write),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    tbl_rdata <= ring_word;
  end

endmodule
