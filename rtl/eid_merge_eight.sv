// Merge of two sorted candidate lists into the best eight, a compare stage then a select stage.
module eid_merge_eight
  import eid_merge_pkg::*;
#(
  parameter int INPUTS = 8,
  parameter bit REGISTER_DATA = 1'b1   // else only the selects are registered
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                capture,

  input  candidate_t [INPUTS-1:0]             west,     // lower phi, held after the capture
  input  candidate_t [INPUTS-1:0]             east,
  output candidate_t [eid_pkg::OUT_CANDS-1:0] merged
);

  localparam int OUTPUTS = eid_pkg::OUT_CANDS;

  // Only west i against east j with i + j < OUTPUTS can decide a place
  // among the first OUTPUTS, so the others are never compared.
  function automatic int pair_index(int west_index, int east_index);
    int index;
    index = east_index;
    for (int i = 0; i < west_index; i++) begin
      index += (OUTPUTS - i < INPUTS) ? OUTPUTS - i : INPUTS;
    end
    return index;
  endfunction

  // Entries that can reach an output slot
  function automatic int first_source(int slot);
    return (slot - INPUTS > 0) ? slot - INPUTS : 0;
  endfunction

  function automatic int last_source(int slot);
    return (slot < INPUTS - 1) ? slot : INPUTS - 1;
  endfunction

  function automatic int select_index(int slot, int source);
    int index;
    index = source - first_source(slot);
    for (int s = 0; s < slot; s++) begin
      index += last_source(s) - first_source(s) + 1;
    end
    return index;
  endfunction

  localparam int PAIRS = pair_index(INPUTS, 0);
  localparam int SELECTS = select_index(OUTPUTS, first_source(OUTPUTS));

  // COMPARE STAGE
  // Valid first, then higher ET, then lower eta. West wins a tie, because
  // every west phi is below every east phi.
  localparam int KEY_BITS = 1 + eid_pkg::SUM_ET_BITS + 4;

  logic [KEY_BITS-1:0] west_key [INPUTS];
  logic [KEY_BITS-1:0] east_key [INPUTS];
  logic                compare_clk;
  logic [PAIRS-1:0]    west_wins;

  for (genvar i = 0; i < INPUTS; i++) begin : gen_key
    assign west_key[i] = {west[i].valid, west[i].et, ~west[i].eta};
    assign east_key[i] = {east[i].valid, east[i].et, ~east[i].eta};
  end

  eid_clock_gate u_compare_gate (
    .clk     (clk),
    .enable  (capture | !rst_n),
    .scan_en (scan_en),
    .gclk    (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    for (int i = 0; i < INPUTS; i++) begin
      for (int j = 0; j < INPUTS; j++) begin
        if (i + j < OUTPUTS) begin
          west_wins[pair_index(i, j)] <= west_key[i] >= east_key[j];
        end
      end
    end
  end

  // SELECT STAGE
  // Each entry goes to its own index plus the number of entries of the
  // other list ahead of it. Both lists are sorted, so that number is where
  // its run of wins or losses ends.
  logic               select_load;
  logic               select_clk;
  logic [SELECTS-1:0] west_select;
  logic [SELECTS-1:0] east_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_load <= 1'b0;
    end else begin
      select_load <= capture;
    end
  end

  eid_clock_gate u_select_gate (
    .clk     (clk),
    .enable  (select_load | !rst_n),
    .scan_en (scan_en),
    .gclk    (select_clk)
  );

  always_comb begin
    logic west_take;
    logic east_take;
    for (int s = 0; s < OUTPUTS; s++) begin
      for (int i = 0; i < INPUTS; i++) begin
        if (i >= first_source(s) && i <= last_source(s)) begin
          west_take = 1'b1;
          east_take = 1'b1;
          if (s > i) begin
            west_take &= !west_wins[pair_index(i, s - i - 1)];
            east_take &= west_wins[pair_index(s - i - 1, i)];
          end
          if (s - i < INPUTS) begin
            west_take &= west_wins[pair_index(i, s - i)];
            east_take &= !west_wins[pair_index(s - i, i)];
          end
          west_select[select_index(s, i)] = west_take;
          east_select[select_index(s, i)] = east_take;
        end
      end
    end
  end

  if (REGISTER_DATA) begin : gen_data
    candidate_t [OUTPUTS-1:0] merged_next;

    always_comb begin
      for (int s = 0; s < OUTPUTS; s++) begin
        merged_next[s] = '0;
        for (int i = 0; i < INPUTS; i++) begin
          if (i >= first_source(s) && i <= last_source(s)) begin
            merged_next[s] |= west_select[select_index(s, i)] ? west[i] : '0;
            merged_next[s] |= east_select[select_index(s, i)] ? east[i] : '0;
          end
        end
      end
    end

    always_ff @(posedge select_clk) begin
      merged <= merged_next;
    end
  end else begin : gen_select
    // The inputs are held until the next capture, so the merged list can
    // come straight from them through the registered selects.
    logic [SELECTS-1:0] west_select_q;
    logic [SELECTS-1:0] east_select_q;

    always_ff @(posedge select_clk) begin
      west_select_q <= west_select;
      east_select_q <= east_select;
    end

    always_comb begin
      for (int s = 0; s < OUTPUTS; s++) begin
        merged[s] = '0;
        for (int i = 0; i < INPUTS; i++) begin
          if (i >= first_source(s) && i <= last_source(s)) begin
            merged[s] |= west_select_q[select_index(s, i)] ? west[i] : '0;
            merged[s] |= east_select_q[select_index(s, i)] ? east[i] : '0;
          end
        end
      end
    end
  end

endmodule
