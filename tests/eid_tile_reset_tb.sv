// Reset of the eid_tile netlist from an unknown or random start, with outputs checked for X.
`timescale 1ns/1ps
module eid_tile_reset_tb;

  localparam real CLK_PERIOD = 0.941;
  localparam int RESET_CYCLES = 43;   // four pclk periods of the top
  localparam int RUN_CYCLES = 40;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic [323:0] col_data = '0;
  logic [5:0]   col_load = '0;
  logic         col_done = 1'b0;
  logic         col_apply = 1'b0;
  logic         cfg_valid = 1'b0;
  logic         cfg_bank = 1'b0;
  logic [3:0]   cfg_addr = '0;
  logic [19:0]  cfg_data = '0;
  logic         scan_en = 1'b0;

  logic [3:0]   cand_valid;
  logic [59:0]  cand_et;
  logic [79:0]  cand_ll;
  logic [15:0]  cand_eta;
  logic [3:0]   cand_phi;

  integer seed;

  eid_tile dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .col_data   (col_data),
    .col_load   (col_load),
    .col_done   (col_done),
    .col_apply  (col_apply),
    .cfg_valid  (cfg_valid),
    .cfg_bank   (cfg_bank),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .cand_valid (cand_valid),
    .cand_et    (cand_et),
    .cand_ll    (cand_ll),
    .cand_eta   (cand_eta),
    .cand_phi   (cand_phi),
    .scan_en    (scan_en),
    .scan_in    ('0),
    .scan_out   ()
  );

  always #(CLK_PERIOD / 2) clk = ~clk;

  // X MONITOR
  // rst_n falls at time 0, so the outputs are judged from the fourth edge on.
  integer edges = 0;
  integer samples = 0;
  integer unknown_valid = 0;
  integer unknown_fields = 0;
  integer slot_samples = 0;
  real first_valid = -1.0;
  real first_fields = -1.0;
  logic [3:0] seen_valid = '0;

  always @(posedge clk) edges <= edges + 1;

  // Icarus misjudges $isunknown on an indexed part-select, so each slot's
  // fields are copied first.
  logic [39:0] fields;

  always @(negedge clk) begin
    if (edges >= 4) begin
      samples = samples + 1;
      if ($isunknown(cand_valid)) begin
        if (unknown_valid == 0)
          first_valid = $realtime;
        unknown_valid = unknown_valid + 1;
      end
      for (int slot = 0; slot < 4; slot++) begin
        fields = {cand_et[15*slot +: 15], cand_ll[20*slot +: 20], cand_eta[4*slot +: 4], cand_phi[slot]};
        if (cand_valid[slot] === 1'b0) begin
          slot_samples = slot_samples + 1;
          if ($isunknown(fields)) begin
            if (unknown_fields == 0)
              first_fields = $realtime;
            unknown_fields = unknown_fields + 1;
          end
        end
      end
      if (!$isunknown(cand_valid))
        seen_valid = seen_valid | cand_valid;
    end
  end

  // STIMULUS
  // Inputs change on the falling edge, half a cycle away from the sampling edge.
  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Likelihoods are kept positive so that local maxima pass the likelihood
  // thresholds and each run has candidates to show.
  task automatic load_slots();
    for (int slot = 0; slot < 6; slot++) begin
      @(negedge clk);
      for (int ring = 0; ring < 12; ring++) begin
        col_data[27*ring +: 11] = 11'($urandom_range(0, 2046));
        col_data[27*ring + 11 +: 16] = 16'($urandom_range(0, 32767));
      end
      col_load = 6'b1 << slot;
      col_done = slot == 5;
    end
    @(negedge clk);
    col_load = '0;
    col_done = 1'b0;
  endtask

  logic [3:0] first_run_valid;
  logic [3:0] last_run_valid;

  initial begin
    if ($value$plusargs("random_start=%d", seed)) begin
      seed = $urandom(seed);
      $display("start: random flops, seed %0d", seed);
    end else begin
      $display("start: unknown flops");
    end

    cycles(RESET_CYCLES);
    rst_n = 1'b1;
    cycles(10);

    // bank 0 thresholds: ET 20 GeV, every ring likelihood 0
    for (int address = 0; address < 13; address++) begin
      @(negedge clk);
      cfg_valid = 1'b1;
      cfg_addr = 4'(address);
      cfg_data = address == 0 ? 20'd40 : 20'd0;
    end
    @(negedge clk);
    cfg_valid = 1'b0;

    // run after reset
    load_slots();
    cycles(RUN_CYCLES);
    first_run_valid = seen_valid;
    seen_valid = '0;

    // reset in the middle of a run
    load_slots();
    cycles(6);
    rst_n = 1'b0;
    cycles(RESET_CYCLES);
    rst_n = 1'b1;
    cycles(20);

    // run after that reset; thresholds are cleared again
    load_slots();
    cycles(RUN_CYCLES);
    last_run_valid = seen_valid;

    // RESULTS
    if (unknown_valid == 0)
      $display("CHECK cand_valid pass known in all %0d cycles", samples);
    else
      $display("CHECK cand_valid FAIL unknown in %0d of %0d cycles, first at %0.3f ns",
               unknown_valid, samples, first_valid);
    report_fields();
    $display("CHECK run_after_reset %s cand_valid %b", first_run_valid != 0 ? "pass" : "FAIL", first_run_valid);
    $display("CHECK run_after_second_reset %s cand_valid %b", last_run_valid != 0 ? "pass" : "FAIL", last_run_valid);
    $display("RESET DONE at %0.1f ns, %0d clk cycles", $realtime, edges);
    $finish;
  end

  task automatic report_fields();
    if (slot_samples == 0)
      $display("CHECK cand_fields FAIL no slot had cand_valid known low");
    else if (unknown_fields == 0)
      $display("CHECK cand_fields pass known in all %0d slot cycles with cand_valid low", slot_samples);
    else
      $display("CHECK cand_fields FAIL unknown in %0d of %0d slot cycles with cand_valid low, first at %0.3f ns",
               unknown_fields, slot_samples, first_fields);
  endtask

endmodule
