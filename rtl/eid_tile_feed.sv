// Register bank above one tile for the column word, slot strobes and threshold writes.
module eid_tile_feed (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic [eid_pkg::COLUMN_BITS-1:0] column,
  input  logic [eid_pkg::SLOTS-1:0]       column_load,
  input  logic                            crossing_bank,

  input  logic                            tcfg_valid,
  input  logic                            tcfg_bank,
  input  logic [3:0]                      tcfg_addr,
  input  logic [19:0]                     tcfg_data,

  output logic                            tile_rst_n,
  output logic [eid_pkg::COLUMN_BITS-1:0] col_data,
  output logic [eid_pkg::SLOTS-1:0]       col_load,
  output logic                            col_done,
  output logic                            col_apply,
  output logic                            cfg_valid,
  output logic                            cfg_bank,
  output logic [3:0]                      cfg_addr,
  output logic [19:0]                     cfg_data
);

  // COLUMN WORD
  logic data_clk;

  eid_clock_gate u_data_gate (
    .clk     (clk),
    .enable  ((|column_load) | !rst_n),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    col_data <= column;
  end

  // STROBES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      col_load <= '0;
      cfg_valid <= 1'b0;
    end else begin
      col_load <= column_load;
      cfg_valid <= tcfg_valid;
    end
  end

  // The start strobe comes with the slot 5 write.
  assign col_done = col_load[eid_pkg::SLOTS-1];

  always_ff @(posedge clk) begin
    col_apply <= crossing_bank;
    cfg_bank <= tcfg_bank;
    cfg_addr <= tcfg_addr;
    cfg_data <= tcfg_data;
  end

  // RESET RETIMING
  always_ff @(posedge clk) begin
    tile_rst_n <= rst_n;
  end

endmodule
