// APB3 slave in pclk with the configuration registers and the pclk side of both handshakes.
module eid_apb_slave
  import eid_pkg::*;
(
  input  logic         pclk,
  input  logic         presetn,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  apb_paddr,        // bits 1:0 are ignored
  // verilator lint_on UNUSEDSIGNAL
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  output logic         prst_sync_n,
  input  logic         compute_rst_n,
  input  logic         cfg_needed,
  output logic         cfg_req,
  output logic [282:0] cfg_set,
  input  logic         cfg_ack,
  output logic         tbl_req,
  output logic [1:0]   tbl_tag,
  output logic         tbl_write,
  output logic [3:0]   tbl_ring,
  output logic [7:0]   tbl_addr,
  output logic [31:0]  tbl_wdata,
  input  logic         tbl_ack,
  input  logic [1:0]   tbl_ack_tag,
  input  logic [31:0]  tbl_rdata,
  input  logic [7:0]   drop_count_gray
);

  localparam int RATIO_BITS = 28;

  localparam logic [SUM_ET_BITS-1:0] ET_RESET = SUM_ET_BITS'(1);
  localparam logic [RATIO_BITS-1:0] RATIO_RESET = 28'h0ECA8642;

  // RESET AND SYNCHRONIZERS

  logic compute_rst_n_sync;
  logic cfg_needed_sync;
  logic cfg_ack_sync;
  logic tbl_ack_sync;
  logic [7:0] drop_count_sync;
  logic [7:0] drop_count;

  eid_reset_sync u_reset_sync (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .rst_n_out (prst_sync_n)
  );

  eid_sync u_compute_rst_sync (
    .clk      (pclk),
    .async_in (compute_rst_n),
    .sync_out (compute_rst_n_sync)
  );

  eid_sync u_cfg_needed_sync (
    .clk      (pclk),
    .async_in (cfg_needed),
    .sync_out (cfg_needed_sync)
  );

  eid_sync u_cfg_ack_sync (
    .clk      (pclk),
    .async_in (cfg_ack),
    .sync_out (cfg_ack_sync)
  );

  eid_sync u_tbl_ack_sync (
    .clk      (pclk),
    .async_in (tbl_ack),
    .sync_out (tbl_ack_sync)
  );

  for (genvar b = 0; b < 8; b++) begin : g_drop_sync
    eid_sync u_sync (
      .clk      (pclk),
      .async_in (drop_count_gray[b]),
      .sync_out (drop_count_sync[b])
    );

    assign drop_count[b] = ^drop_count_sync[7:b];
  end

  // ADDRESS DECODE

  logic access;
  logic [4:0] word;
  logic register_window;
  logic hit_status;
  logic hit_commit;
  logic hit_drop;
  logic hit_et;
  logic hit_ratio;
  logic [RINGS-1:0] hit_ll;
  logic hit_table;
  logic unmapped;

  assign access = apb_psel & apb_penable;
  assign word = apb_paddr[6:2];
  assign register_window = apb_paddr[15:7] == '0;

  assign hit_status = register_window & (word == 5'd0);
  assign hit_commit = register_window & (word == 5'd1);
  assign hit_drop = register_window & (word == 5'd2);
  assign hit_et = register_window & (word == 5'd4);
  assign hit_ratio = register_window & (word == 5'd5);

  for (genvar r = 0; r < RINGS; r++) begin : g_hit_ll
    assign hit_ll[r] = register_window & (word == 5'(16 + r));
  end

  assign hit_table = (apb_paddr[15:14] == 2'b01) & (apb_paddr[13:10] < 4'(RINGS));

  assign unmapped = !(hit_status | hit_commit | hit_drop | hit_et | hit_ratio | (|hit_ll) | hit_table);

  // REGISTERS

  logic et_write;
  logic ratio_write;
  logic [RINGS-1:0] ll_write;
  logic et_clk;
  logic ratio_clk;
  logic [RINGS-1:0] ll_clk;
  logic [SUM_ET_BITS-1:0] et_threshold;
  logic [RATIO_BITS-1:0] ratio_const;
  logic [RINGS-1:0][SUM_LL_BITS-1:0] ll_threshold;

  assign et_write = access & apb_pwrite & hit_et;
  assign ratio_write = access & apb_pwrite & hit_ratio;

  eid_clock_gate u_et_gate (
    .clk     (pclk),
    .enable  (et_write | !prst_sync_n),
    .scan_en (scan_en),
    .gclk    (et_clk)
  );

  always_ff @(posedge et_clk) begin
    if (!prst_sync_n) begin
      et_threshold <= ET_RESET;
    end else begin
      et_threshold <= apb_pwdata[SUM_ET_BITS-1:0];
    end
  end

  eid_clock_gate u_ratio_gate (
    .clk     (pclk),
    .enable  (ratio_write | !prst_sync_n),
    .scan_en (scan_en),
    .gclk    (ratio_clk)
  );

  always_ff @(posedge ratio_clk) begin
    if (!prst_sync_n) begin
      ratio_const <= RATIO_RESET;
    end else begin
      ratio_const <= apb_pwdata[RATIO_BITS-1:0];
    end
  end

  for (genvar r = 0; r < RINGS; r++) begin : g_ll
    logic [SUM_LL_BITS-1:0] threshold;

    assign ll_write[r] = access & apb_pwrite & hit_ll[r];

    eid_clock_gate u_gate (
      .clk     (pclk),
      .enable  (ll_write[r] | !prst_sync_n),
      .scan_en (scan_en),
      .gclk    (ll_clk[r])
    );

    always_ff @(posedge ll_clk[r]) begin
      if (!prst_sync_n) begin
        threshold <= '0;
      end else begin
        threshold <= apb_pwdata[SUM_LL_BITS-1:0];
      end
    end

    assign ll_threshold[r] = threshold;
  end

  // CONFIGURATION HANDSHAKE

  logic cfg_release;
  logic cfg_busy;
  logic commit_write;
  logic commit;
  logic reload;
  logic cfg_ready;
  logic copy_clk;

  assign cfg_busy = cfg_req | cfg_release;
  assign commit_write = hit_commit & apb_pwrite & apb_pwdata[0];
  assign commit = access & commit_write & !cfg_busy;

  // A reload waits for the compute reset to end, so that a commit made during
  // that reset is still accepted and is the set that gets loaded.
  assign reload = !cfg_busy & cfg_needed_sync & compute_rst_n_sync;

  assign cfg_ready = compute_rst_n_sync & !cfg_needed_sync;

  always_ff @(posedge pclk) begin
    if (!prst_sync_n) begin
      cfg_req <= 1'b0;
      cfg_release <= 1'b0;
    end else begin
      cfg_req <= commit | reload | (cfg_req & !cfg_ack_sync);
      cfg_release <= cfg_busy & cfg_ack_sync;
    end
  end

  // committed copy
  eid_clock_gate u_copy_gate (
    .clk     (pclk),
    .enable  (commit | !prst_sync_n),
    .scan_en (scan_en),
    .gclk    (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (!prst_sync_n) begin
      cfg_set <= {{(RINGS * SUM_LL_BITS){1'b0}}, RATIO_RESET, ET_RESET};
    end else begin
      cfg_set <= {ll_threshold, ratio_const, et_threshold};
    end
  end

  // TABLE ACCESS

  logic tbl_done;
  logic tbl_fail;
  logic tbl_idle;
  logic tbl_start;
  logic tbl_wait;
  logic tbl_raise;
  logic tbl_match;
  logic tbl_abort;
  logic [5:0] tbl_timer;
  logic tbl_timeout;
  logic request_clk;
  logic read_clk;
  logic [31:0] tbl_read_word;

  assign tbl_idle = !tbl_req & !tbl_done & !tbl_fail;
  assign tbl_start = access & hit_table & tbl_idle & compute_rst_n_sync;
  assign tbl_wait = tbl_start | tbl_req;
  assign tbl_timeout = tbl_timer == 6'd63;
  assign tbl_match = tbl_req & tbl_ack_sync & (tbl_ack_tag == tbl_tag);
  assign tbl_abort = tbl_wait & !tbl_match & (tbl_timeout | !compute_rst_n_sync);

  // A new request waits until the last acknowledge is seen low. The compute
  // side changes tbl_ack_tag as it takes a request, and a late view of the old
  // acknowledge must never meet the new tag.
  assign tbl_raise = tbl_start & !tbl_ack_sync & !tbl_timeout;

  always_ff @(posedge pclk) begin
    if (!prst_sync_n) begin
      tbl_req <= 1'b0;
      tbl_done <= 1'b0;
      tbl_fail <= 1'b0;
      tbl_timer <= '0;
    end else begin
      tbl_req <= tbl_raise | (tbl_req & !tbl_match & !tbl_abort);
      tbl_done <= tbl_match;
      tbl_fail <= tbl_abort;
      tbl_timer <= tbl_wait ? tbl_timer + 6'd1 : 6'd0;
    end
  end

  // request payload, with a new tag per request
  eid_clock_gate u_request_gate (
    .clk     (pclk),
    .enable  (tbl_raise | !prst_sync_n),
    .scan_en (scan_en),
    .gclk    (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (!prst_sync_n) begin
      tbl_tag <= '0;
      tbl_write <= 1'b0;
      tbl_ring <= '0;
      tbl_addr <= '0;
      tbl_wdata <= '0;
    end else begin
      tbl_tag <= tbl_tag + 2'd1;
      tbl_write <= apb_pwrite;
      tbl_ring <= apb_paddr[13:10];
      tbl_addr <= apb_paddr[9:2];
      tbl_wdata <= apb_pwdata;
    end
  end

  // read word
  eid_clock_gate u_read_gate (
    .clk     (pclk),
    .enable  ((tbl_match & !tbl_write) | !prst_sync_n),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!prst_sync_n) begin
      tbl_read_word <= '0;
    end else begin
      tbl_read_word <= tbl_rdata;
    end
  end

  // APB RESPONSE

  logic access_error;
  logic [31:0] read_data;

  assign access_error = unmapped
                      | (apb_pwrite & (hit_status | hit_drop))
                      | (!apb_pwrite & hit_commit)
                      | (commit_write & cfg_busy)
                      | (hit_table & (tbl_fail | (tbl_idle & !compute_rst_n_sync)));

  always_comb begin
    read_data = '0;
    if (hit_status) begin
      read_data[1:0] = {cfg_ready, cfg_busy};
    end
    if (hit_drop) begin
      read_data[7:0] = drop_count;
    end
    if (hit_et) begin
      read_data[SUM_ET_BITS-1:0] = et_threshold;
    end
    if (hit_ratio) begin
      read_data[RATIO_BITS-1:0] = ratio_const;
    end
    for (int r = 0; r < RINGS; r++) begin
      if (hit_ll[r]) begin
        read_data = 32'(signed'(ll_threshold[r]));
      end
    end
    if (hit_table) begin
      read_data = tbl_read_word;
    end
  end

  assign apb_pready = prst_sync_n & !tbl_wait;
  assign apb_pslverr = access & apb_pready & access_error;
  assign apb_prdata = (access & apb_pready & !apb_pwrite & !access_error) ? read_data : '0;

endmodule
