// Tower path of one eta ring: ingress, bins, table lookup and read register.
module eid_ring_slice #(
  parameter int RING = 0
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  input  logic                           col_valid,
  input  logic                           col_start,
  input  logic [9:0]                     col_long,
  input  logic [9:0]                     col_short,

  input  logic                           lookup,         // ingress holds a valid column
  input  logic                           lookup_read,    // SRAM output holds a lookup
  input  logic                           read_clear,     // load the zero word
  input  logic                           active_bank,
  input  logic                           crossing_bank,
  input  logic [95:0]                    ratio_bins,     // bank b, quotient v in bits 48b+3v+2:48b+3v

  input  logic                           sram_tbl_valid,
  input  logic [3:0]                     sram_tbl_ring,
  input  logic                           sram_tbl_write,
  input  logic [7:0]                     sram_tbl_addr,
  input  logic [31:0]                    sram_tbl_wdata,
  output logic [31:0]                    sram_rdata,

  output logic [eid_pkg::TOWER_BITS-1:0] tower          // {likelihood, ET}
);

  localparam int ET_BITS = eid_pkg::ET_BITS;

  // INGRESS
  logic       ingress_clk;
  logic [9:0] long_q;
  logic [9:0] short_q;

  eid_clock_gate u_ingress_gate (
    .clk     (clk),
    .enable  (col_valid | !rst_n),
    .scan_en (scan_en),
    .gclk    (ingress_clk)
  );

  always_ff @(posedge ingress_clk) begin
    long_q <= col_long;
    short_q <= col_short;
  end

  logic start_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q <= 1'b0;
    end else begin
      start_q <= col_valid & col_start;
    end
  end

  // TOWER ET AND ENERGY BIN
  logic [ET_BITS-1:0] tower_et;
  logic               energy_saturate;
  logic [4:0]         energy_bin;

  assign tower_et = ET_BITS'(long_q) + ET_BITS'(short_q);

  // Bin 31 starts at 448.
  assign energy_saturate = (|tower_et[10:9]) | (&tower_et[8:6]);

  assign energy_bin = energy_saturate ? 5'd31 :
                      tower_et[8]     ? {3'd7, tower_et[7:6]} :
                      tower_et[7]     ? {3'd6, tower_et[6:5]} :
                      tower_et[6]     ? {3'd5, tower_et[5:4]} :
                      tower_et[5]     ? {3'd4, tower_et[4:3]} :
                      tower_et[4]     ? {3'd3, tower_et[3:2]} :
                      tower_et[3]     ? {3'd2, tower_et[2:1]} :
                                        {2'b00, tower_et[2:0]};

  // RATIO BIN
  // The fifteen tests 8 * short >= j * long give the quotient, and the bin of
  // each quotient comes ready from the centre, so the constants stay off the
  // adder paths. Each test sums 8 * short and the signed-digit terms of
  // -j * long in carry-save form and keeps the sign.
  localparam int DIFF_BITS = 16;

  function automatic int csd_digit(int value, int position);
    int rest;
    int digit;
    rest = value;
    digit = 0;
    for (int i = 0; i <= position; i++) begin
      digit = (rest % 2 == 0) ? 0 : 2 - rest % 4;
      rest = (rest - digit) / 2;
    end
    return digit;
  endfunction

  function automatic int term_count(int value);
    int count;
    count = 0;
    for (int i = 0; i < 5; i++) begin
      count += (csd_digit(value, i) != 0) ? 1 : 0;
    end
    return count;
  endfunction

  function automatic int term_position(int value, int term);
    int count;
    int position;
    count = 0;
    position = 0;
    for (int i = 0; i < 5; i++) begin
      if (csd_digit(value, i) != 0) begin
        if (count == term) begin
          position = i;
        end
        count += 1;
      end
    end
    return position;
  endfunction

  function automatic int negated_count(int value);
    int count;
    count = 0;
    for (int i = 0; i < 5; i++) begin
      count += (csd_digit(value, i) == 1) ? 1 : 0;
    end
    return count;
  endfunction

  logic [15:0] ratio_above;   // bit j: 8 * short >= j * long
  logic [15:0] ratio_quotient;
  logic [2:0]  ratio_bin;

  assign ratio_above[0] = 1'b1;

  for (genvar j = 1; j < 16; j++) begin : gen_ratio
    localparam int TERMS = term_count(j);

    logic [DIFF_BITS-1:0] base;
    logic [DIFF_BITS-1:0] term [TERMS];
    logic [DIFF_BITS-1:0] difference;

    // The free low bits of 8 * short take the +1 of each negated term.
    assign base = {3'b000, short_q, 3'(negated_count(j))};

    for (genvar t = 0; t < TERMS; t++) begin : gen_term
      localparam int POSITION = term_position(j, t);

      if (csd_digit(j, POSITION) == 1) begin : gen_negated
        assign term[t] = ~(DIFF_BITS'(long_q) << POSITION);
      end else begin : gen_added
        assign term[t] = DIFF_BITS'(long_q) << POSITION;
      end
    end

    if (TERMS == 1) begin : gen_one
      assign difference = base + term[0];
    end else begin : gen_carry_save
      logic [DIFF_BITS-1:0] sum_first;
      logic [DIFF_BITS-1:0] carry_first;

      assign sum_first = base ^ term[0] ^ term[1];
      assign carry_first = {(base[14:0] & term[0][14:0]) | (base[14:0] & term[1][14:0])
                            | (term[0][14:0] & term[1][14:0]), 1'b0};

      if (TERMS == 2) begin : gen_two
        assign difference = sum_first + carry_first;
      end else begin : gen_three
        logic [DIFF_BITS-1:0] sum_second;
        logic [DIFF_BITS-1:0] carry_second;

        assign sum_second = sum_first ^ carry_first ^ term[2];
        assign carry_second = {(sum_first[14:0] & carry_first[14:0]) | (sum_first[14:0] & term[2][14:0])
                               | (carry_first[14:0] & term[2][14:0]), 1'b0};
        assign difference = sum_second + carry_second;
      end
    end

    assign ratio_above[j] = !difference[DIFF_BITS-1];
  end

  assign ratio_quotient = ratio_above & ~{1'b0, ratio_above[15:1]};

  // A start column takes the active bank, every other column the bank of
  // the crossing under way.
  logic [1:0][2:0] bank_bin;
  logic            bank;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_bin[b] = '0;
      for (int v = 0; v < 16; v++) begin
        bank_bin[b] |= ratio_quotient[v] ? ratio_bins[48*b + 3*v +: 3] : 3'd0;
      end
    end
  end

  assign bank = start_q ? active_bank : crossing_bank;
  assign ratio_bin = bank_bin[bank];

  // SRAM PORT
  logic       table_access;
  logic       sram_enable;
  logic       sram_write;
  logic [7:0] sram_addr;

  assign table_access = sram_tbl_valid && !lookup && sram_tbl_ring == 4'(RING);
  assign sram_enable = lookup | table_access;
  assign sram_write = table_access & sram_tbl_write;
  assign sram_addr = lookup ? {energy_bin, ratio_bin} : sram_tbl_addr;

  eid_sram_256x32 u_sram (
    .clk    (clk),
    .enable (sram_enable),
    .write  (sram_write),
    .addr   (sram_addr),
    .wdata  (sram_tbl_wdata),
    .rdata  (sram_rdata)
  );

  // READ REGISTER
  logic [ET_BITS-1:0] et_q;
  logic               read_clk;

  always_ff @(posedge clk) begin
    et_q <= tower_et;
  end

  eid_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (lookup_read | read_clear | !rst_n),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  // The SRAM output is undefined after a cycle without a read, so it is
  // loaded only after a lookup.
  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      tower <= '0;
    end else begin
      tower <= {sram_rdata[eid_pkg::LL_BITS-1:0], et_q};
    end
  end

endmodule
