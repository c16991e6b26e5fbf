// Issue counter and window tags of the tile.
module eid_tile_control #(
  parameter int ENGINES = eid_pkg::ENGINES,
  localparam int N = 48 / ENGINES,
  localparam int G = N / 4,
  localparam int GW = $clog2(G)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic col_done,
  input  logic col_apply,
  input  logic [eid_pkg::SLOTS-1:0] col_load,
  // issue position, one-hot, read in the issue cycle by the operand select
  output logic [3:0] col_oh,
  output logic [G-1:0] grp_oh,
  // tags of the carry-save register (the arbiter registers its own tags of
  // the final adder register from these)
  output logic csa_valid,
  output logic [1:0] csa_col,
  output logic [GW-1:0] csa_grp,
  output logic csa_bank
);

  // Start strobe and bank, registered at the ports.
  logic done_q;
  logic apply_q;

  // Issue counter.
  logic active;
  logic [1:0] col;
  logic [GW-1:0] grp;
  logic bank_r;

  logic issue;
  logic issue_bank;
  logic grp_last;
  logic pos_last;

  assign issue = done_q | active;
  assign issue_bank = done_q ? apply_q : bank_r;
  assign grp_last = (grp == GW'(G - 1));
  assign pos_last = grp_last && (col == 2'd3);

  always_ff @(posedge clk) begin
    apply_q <= col_apply;
    if (!rst_n) begin
      done_q <= 1'b0;
    end else begin
      done_q <= col_done;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      col <= '0;
      grp <= '0;
      col_oh <= 4'b0001;
      grp_oh <= G'(1);
      bank_r <= 1'b0;
    end else begin
      if (done_q) begin
        bank_r <= apply_q;
      end
      if (issue) begin
        if (pos_last) begin
          active <= 1'b0;
          col <= '0;
          grp <= '0;
          col_oh <= 4'b0001;
          grp_oh <= G'(1);
        end else begin
          active <= 1'b1;
          if (grp_last) begin
            grp <= '0;
            grp_oh <= G'(1);
            col <= col + 2'd1;
            col_oh <= {col_oh[2:0], 1'b0};
          end else begin
            grp <= grp + GW'(1);
            grp_oh <= {grp_oh[G-2:0], 1'b0};
          end
        end
      end
    end
  end

  // Tag pipeline: operand register, carry-save register. The valid bits are
  // control and have a reset; the other tags are only looked at with their
  // valid bit.
  logic op_valid;
  logic [1:0] op_col;
  logic [GW-1:0] op_grp;
  logic op_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      csa_valid <= 1'b0;
    end else begin
      op_valid <= issue;
      csa_valid <= op_valid;
    end
    op_col <= col;
    op_grp <= grp;
    op_bank <= issue_bank;
    csa_col <= op_col;
    csa_grp <= op_grp;
    csa_bank <= op_bank;
  end

  // Slot reuse: slot k is read by the windows of columns k - 1 to k + 1
  // (columns 1 to 4 only), so the run still needs it until the last issue
  // cycle of column min(k + 1, 4), issue index min(k + 1, 4) * G - 1. A write
  // at the end of that last cycle is allowed: the read in the same cycle
  // still sees the old word.
  logic [4:0] issue_index;
  logic [eid_pkg::SLOTS-1:0] slot_needed;

  assign issue_index = 5'(col) * 5'(G) + 5'(grp);

  always_comb begin
    for (int k = 0; k < eid_pkg::SLOTS; k++) begin
      slot_needed[k] = issue && (issue_index < 5'(((k + 1 < 4) ? k + 1 : 4) * G - 1));
    end
  end

  // The issue counter means nothing before the first reset, so the check
  // waits for rst_n held low for eight cycles. From a random start the feed
  // registers can drop rst_n for a cycle or two before the top is reset,
  // which is no reset. The history and flag have no load outside the
  // assertion, so synthesis removes them.
  logic [7:0] low_history = '0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    low_history <= {low_history[6:0], !rst_n};
    if (&low_history) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert ((col_load & slot_needed) == '0)
        else $error("eid_tile: slot rewritten (col_load=%b) while the run in progress still reads it (issue index %0d)",
                    col_load, issue_index);
    end
  end

endmodule
