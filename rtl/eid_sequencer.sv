// Crossing sequencer: start rule, slot and capture strobes, crossing numbers and drop count.
module eid_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        col_valid,
  input  logic        col_start,
  input  logic [11:0] col_bx,

  input  logic        cfg_loaded,
  input  logic        active_bank,
  output logic        start_taken,
  output logic        start_bank,

  output logic        lookup,
  output logic        lookup_read,
  output logic        read_clear,

  output logic [19:0] column_load,     // bit c + 1 loads input column c, c from -1 to 18
  output logic        crossing_bank,

  output logic        pair_next,       // the pair merges register it as their capture strobe
  output logic        quad_capture,
  output logic        final_capture,
  output logic        out_load,
  output logic [11:0] out_bx,

  output logic [7:0]  drop_count_gray
);

  localparam int ISSUE_CYCLES = 48 / eid_pkg::ENGINES;
  localparam int SPACING = 26;
  localparam int COMPLETE_CYCLE = 18;                 // ingress holds column 17
  localparam int OUT_CYCLE = ISSUE_CYCLES + 34;       // last cycle before the output register loads

  // INGRESS
  logic        valid_q;
  logic        start_q;
  logic        read_q;
  logic        bx_clk;
  logic [11:0] bx_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      start_q <= 1'b0;
      read_q <= 1'b0;
    end else begin
      valid_q <= col_valid;
      start_q <= col_valid & col_start;
      read_q <= valid_q;
    end
  end

  eid_clock_gate u_bx_gate (
    .clk     (clk),
    .enable  ((col_valid & col_start) | !rst_n),
    .scan_en (scan_en),
    .gclk    (bx_clk)
  );

  // A complete crossing has no start after column 0, so bx_q still holds its
  // crossing number when column 17 arrives.
  always_ff @(posedge bx_clk) begin
    bx_q <= col_bx;
  end

  assign lookup = valid_q;
  assign lookup_read = read_q;

  // START RULE
  logic [4:0] holdoff;
  logic       take;

  assign take = start_q & cfg_loaded & (holdoff == '0) & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holdoff <= '0;
    end else if (take) begin
      holdoff <= 5'(SPACING - 1);
    end else if (holdoff != '0) begin
      holdoff <= holdoff - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crossing_bank <= 1'b0;
    end else if (take) begin
      crossing_bank <= active_bank;
    end
  end

  assign start_taken = take;
  assign start_bank = active_bank;

  // SLOT STROBES
  // Column c is checked in cycle c + 1 and its strobe leaves in cycle c + 3,
  // so bit i is high in cycle i + 2. The strobe moves up one bit a cycle
  // while no column has broken off.
  logic alive;
  logic checking;
  logic bad_column;
  logic break_off;
  logic complete;

  assign checking = |column_load[COMPLETE_CYCLE-2:0];
  assign bad_column = !valid_q | start_q;
  assign break_off = alive & checking & bad_column;
  assign complete = alive & column_load[COMPLETE_CYCLE-2] & !bad_column;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_load <= '0;
      alive <= 1'b0;
    end else begin
      column_load <= {column_load[18:0] & {19{alive}}, take};
      if (take) begin
        alive <= 1'b1;
      end else if (break_off) begin
        alive <= 1'b0;
      end
    end
  end

  // The zero words of columns -1 and 18 are loaded into the read registers,
  // which keeps the column bus free of logic out to the outer tile feeds.
  assign read_clear = take | column_load[18];

  // CROSSING NUMBERS AND CAPTURE STROBES
  // Crossings complete at least 26 cycles apart and leave the store within
  // OUT_CYCLE - 18 cycles, so two entries used in turn are enough.
  logic [1:0]  store_busy;
  logic [5:0]  store_cycle [2];
  logic [11:0] store_bx [2];
  logic        store_fill;
  logic        out_slot;
  logic        quad_next;
  logic        final_next;
  logic        out_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_fill <= 1'b0;
    end else if (complete) begin
      store_fill <= !store_fill;
    end
  end

  for (genvar s = 0; s < 2; s++) begin : gen_drain
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        store_busy[s] <= 1'b0;
      end else if (complete && store_fill == 1'(s)) begin
        store_busy[s] <= 1'b1;
      end else if (store_busy[s] && store_cycle[s] == 6'(OUT_CYCLE)) begin
        store_busy[s] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (complete && store_fill == 1'(s)) begin
        store_cycle[s] <= 6'(COMPLETE_CYCLE + 1);
        store_bx[s] <= bx_q;
      end else if (store_busy[s]) begin
        store_cycle[s] <= store_cycle[s] + 1'b1;
      end
    end
  end

  always_comb begin
    pair_next = 1'b0;
    quad_next = 1'b0;
    final_next = 1'b0;
    out_next = 1'b0;
    for (int s = 0; s < 2; s++) begin
      pair_next |= store_busy[s] && store_cycle[s] == 6'(ISSUE_CYCLES + 28);
      quad_next |= store_busy[s] && store_cycle[s] == 6'(ISSUE_CYCLES + 30);
      final_next |= store_busy[s] && store_cycle[s] == 6'(ISSUE_CYCLES + 32);
      out_next |= store_busy[s] && store_cycle[s] == 6'(OUT_CYCLE);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quad_capture <= 1'b0;
      final_capture <= 1'b0;
      out_load <= 1'b0;
    end else begin
      quad_capture <= quad_next;
      final_capture <= final_next;
      out_load <= out_next;
    end
  end

  always_ff @(posedge clk) begin
    out_slot <= store_busy[1] && store_cycle[1] == 6'(OUT_CYCLE);
  end

  assign out_bx = store_bx[out_slot];

  // DROP COUNT
  // A start inside a crossing both breaks it and is refused. The second
  // count is held for a cycle so the Gray code moves one bit at a time.
  logic       refused;
  logic       drop_pending;
  logic       drop_step;
  logic [7:0] drop_count;
  logic [7:0] drop_count_next;

  assign refused = start_q & !take;
  assign drop_step = refused | break_off | drop_pending;
  assign drop_count_next = drop_count + 8'(drop_step);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_pending <= 1'b0;
      drop_count <= '0;
      drop_count_gray <= '0;
    end else begin
      drop_pending <= (refused & break_off) | (drop_pending & (refused | break_off));
      drop_count <= drop_count_next;
      drop_count_gray <= drop_count_next ^ (drop_count_next >> 1);
    end
  end

endmodule
