// Two banks of ET and ring likelihood thresholds.
module eid_tile_config (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic cfg_valid,
  input  logic cfg_bank,
  input  logic [3:0] cfg_addr,
  input  logic [eid_pkg::SUM_LL_BITS-1:0] cfg_data,
  output logic [1:0][eid_pkg::SUM_ET_BITS-1:0] et_thr,
  output logic [1:0][eid_pkg::RINGS-1:0][eid_pkg::SUM_LL_BITS-1:0] ll_thr
);

  localparam int SE = eid_pkg::SUM_ET_BITS;
  localparam int SL = eid_pkg::SUM_LL_BITS;

  logic wr_valid;
  logic wr_bank;
  logic [3:0] wr_addr;
  logic [SL-1:0] wr_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= cfg_valid;
    end
    wr_bank <= cfg_bank;
    wr_addr <= cfg_addr;
    wr_data <= cfg_data;
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar a = 0; a <= eid_pkg::RINGS; a++) begin : g_addr
      logic gclk;

      eid_clock_gate u_cg (
        .clk     (clk),
        .enable  ((wr_valid && wr_bank == 1'(b) && wr_addr == 4'(a)) || !rst_n),
        .scan_en (scan_en),
        .gclk    (gclk)
      );

      if (a == 0) begin : g_et
        logic [SE-1:0] thr_q;
        always_ff @(posedge gclk) begin
          thr_q <= rst_n ? wr_data[SE-1:0] : '0;
        end
        assign et_thr[b] = thr_q;
      end else begin : g_ll
        logic [SL-1:0] thr_q;
        always_ff @(posedge gclk) begin
          thr_q <= rst_n ? wr_data : '0;
        end
        assign ll_thr[b][a-1] = thr_q;
      end
    end
  end

endmodule
