// Six column slots of 12 towers in gated flops.
module eid_column_store (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [eid_pkg::COLUMN_BITS-1:0] col_data,
  input  logic [eid_pkg::SLOTS-1:0] col_load,
  output logic [eid_pkg::SLOTS-1:0][eid_pkg::RINGS-1:0][eid_pkg::TOWER_BITS-1:0] slots
);

  for (genvar k = 0; k < eid_pkg::SLOTS; k++) begin : g_slot
    logic gclk;

    eid_clock_gate u_cg (
      .clk     (clk),
      .enable  (col_load[k] | ~rst_n),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    logic [eid_pkg::COLUMN_BITS-1:0] slot_q;

    always_ff @(posedge gclk) begin
      slot_q <= col_data;
    end

    assign slots[k] = slot_q;
  end

endmodule
