// Output register at the candidate ports, zero outside the output cycle.
module eid_merge_output
  import eid_merge_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic                                out_load,
  input  logic [11:0]                         out_bx,
  input  candidate_t [eid_pkg::OUT_CANDS-1:0] merged,

  output logic [7:0]                          cand_valid,
  output logic [7:0]                          cand_edge,
  output logic [31:0]                         cand_phi,
  output logic [31:0]                         cand_eta,
  output logic [119:0]                        cand_et,
  output logic [159:0]                        cand_ll,
  output logic [95:0]                         cand_bx
);

  localparam int CANDS = eid_pkg::OUT_CANDS;
  localparam int ET_BITS = eid_pkg::SUM_ET_BITS;
  localparam int LL_BITS = eid_pkg::SUM_LL_BITS;

  // The register loads in the output cycle and once more to clear, so every
  // field is zero in all other cycles.
  logic shown;
  logic load;
  logic out_clk;

  assign load = out_load & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shown <= 1'b0;
    end else begin
      shown <= out_load;
    end
  end

  eid_clock_gate u_out_gate (
    .clk     (clk),
    .enable  (out_load | shown | !rst_n),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  logic [7:0]   valid_next;
  logic [7:0]   edge_next;
  logic [31:0]  phi_next;
  logic [31:0]  eta_next;
  logic [119:0] et_next;
  logic [159:0] ll_next;
  logic [95:0]  bx_next;

  for (genvar i = 0; i < CANDS; i++) begin : gen_cand
    logic keep;

    assign keep = load & merged[i].valid;
    assign valid_next[i] = keep;
    assign edge_next[i] = keep & (merged[i].phi == 4'd0 || merged[i].phi == 4'd15);
    assign phi_next[4*i +: 4] = keep ? merged[i].phi : '0;
    assign eta_next[4*i +: 4] = keep ? merged[i].eta : '0;
    assign et_next[ET_BITS*i +: ET_BITS] = keep ? merged[i].et : '0;
    assign ll_next[LL_BITS*i +: LL_BITS] = keep ? merged[i].ll : '0;
    assign bx_next[12*i +: 12] = keep ? out_bx : '0;
  end

  always_ff @(posedge out_clk) begin
    cand_valid <= valid_next;
    cand_edge <= edge_next;
    cand_phi <= phi_next;
    cand_eta <= eta_next;
    cand_et <= et_next;
    cand_ll <= ll_next;
    cand_bx <= bx_next;
  end

endmodule
