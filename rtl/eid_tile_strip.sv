// Operand strip shared by the window engines.
module eid_tile_strip #(
  parameter int ENGINES = eid_pkg::ENGINES,
  localparam int G = 12 / ENGINES,
  localparam int Q = ENGINES + 2
) (
  input  logic clk,
  input  logic [eid_pkg::SLOTS-1:0][eid_pkg::RINGS-1:0][eid_pkg::TOWER_BITS-1:0] slots,
  input  logic [3:0] col_oh,
  input  logic [G-1:0] grp_oh,
  output logic [2:0][Q-1:0][eid_pkg::TOWER_BITS-1:0] strip
);

  localparam int TB = eid_pkg::TOWER_BITS;

  // Ring select inside each slot: ring g * ENGINES - 1 + q of group g.
  logic [eid_pkg::SLOTS-1:0][Q-1:0][TB-1:0] ring_sel;

  for (genvar k = 0; k < eid_pkg::SLOTS; k++) begin : g_slot
    for (genvar q = 0; q < Q; q++) begin : g_ring
      always_comb begin
        ring_sel[k][q] = '0;
        for (int g = 0; g < G; g++) begin
          if (g * ENGINES - 1 + q >= 0 && g * ENGINES - 1 + q < eid_pkg::RINGS) begin
            ring_sel[k][q] = ring_sel[k][q] | ({TB{grp_oh[g]}} & slots[k][g * ENGINES - 1 + q]);
          end
        end
      end
    end
  end

  // Column select: strip column d is slot c + d.
  logic [2:0][Q-1:0][TB-1:0] strip_d;

  always_comb begin
    for (int d = 0; d < 3; d++) begin
      for (int q = 0; q < Q; q++) begin
        strip_d[d][q] = '0;
        for (int c = 0; c < 4; c++) begin
          strip_d[d][q] = strip_d[d][q] | ({TB{col_oh[c]}} & ring_sel[c + d][q]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    strip <= strip_d;
  end

endmodule
