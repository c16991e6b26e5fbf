// Reset of the eid_top netlist from an unknown or random start, with outputs checked for X.
`timescale 1ns/1ps
module eid_top_reset_tb;

  localparam real CLK_PERIOD = 0.941;
  localparam real PCLK_PERIOD = 10.0;
  localparam real RESET_LENGTH = 4 * PCLK_PERIOD;   // interface minimum
  localparam int READY_POLLS = 10;
  localparam int ACCESS_CYCLES = 80;   // a table access times out after 64

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic         col_valid = 1'b0;
  logic         col_start = 1'b0;
  logic [11:0]  col_bx = '0;
  logic [119:0] col_long = '0;
  logic [119:0] col_short = '0;
  logic [15:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic         scan_en = 1'b0;

  logic [7:0]   cand_valid;
  logic [7:0]   cand_edge;
  logic [31:0]  cand_phi;
  logic [31:0]  cand_eta;
  logic [119:0] cand_et;
  logic [159:0] cand_ll;
  logic [95:0]  cand_bx;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  integer seed;

  eid_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .col_valid   (col_valid),
    .col_start   (col_start),
    .col_bx      (col_bx),
    .col_long    (col_long),
    .col_short   (col_short),
    .cand_valid  (cand_valid),
    .cand_edge   (cand_edge),
    .cand_phi    (cand_phi),
    .cand_eta    (cand_eta),
    .cand_et     (cand_et),
    .cand_ll     (cand_ll),
    .cand_bx     (cand_bx),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_in     ('0),
    .scan_out    ()
  );

  // CLOCKS
  // pclk is offset so that its edges never meet those of clk.
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #1.7;
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  // X MONITORS
  // Both resets fall at time 0, so every output is judged from the fourth
  // edge of its clock on.
  integer clk_edges = 0;
  integer pclk_edges = 0;
  integer clk_samples = 0;
  integer pclk_samples = 0;
  integer unknown_valid = 0;
  integer unknown_edge = 0;
  integer unknown_fields = 0;
  integer slot_samples = 0;
  integer unknown_pready = 0;
  integer unknown_pslverr = 0;
  real first_valid = -1.0;
  real first_edge = -1.0;
  real first_fields = -1.0;
  real first_pready = -1.0;
  real first_pslverr = -1.0;

  always @(posedge clk) clk_edges <= clk_edges + 1;
  always @(posedge pclk) pclk_edges <= pclk_edges + 1;

  // Icarus misjudges $isunknown on an indexed part-select, so each slot's
  // fields are copied first.
  logic [54:0] fields;

  always @(negedge clk) begin
    if (clk_edges >= 4) begin
      clk_samples = clk_samples + 1;
      if ($isunknown(cand_valid)) begin
        if (unknown_valid == 0)
          first_valid = $realtime;
        unknown_valid = unknown_valid + 1;
      end
      if ($isunknown(cand_edge)) begin
        if (unknown_edge == 0)
          first_edge = $realtime;
        unknown_edge = unknown_edge + 1;
      end
      for (int slot = 0; slot < 8; slot++) begin
        fields = {cand_phi[4*slot +: 4], cand_eta[4*slot +: 4], cand_et[15*slot +: 15], cand_ll[20*slot +: 20],
                  cand_bx[12*slot +: 12]};
        if (cand_valid[slot] === 1'b0) begin
          slot_samples = slot_samples + 1;
          if ($isunknown(fields)) begin
            if (unknown_fields == 0)
              first_fields = $realtime;
            unknown_fields = unknown_fields + 1;
          end
        end
      end
    end
  end

  always @(negedge pclk) begin
    if (pclk_edges >= 4) begin
      pclk_samples = pclk_samples + 1;
      if ($isunknown(apb_pready)) begin
        if (unknown_pready == 0)
          first_pready = $realtime;
        unknown_pready = unknown_pready + 1;
      end
      if ($isunknown(apb_pslverr)) begin
        if (unknown_pslverr == 0)
          first_pslverr = $realtime;
        unknown_pslverr = unknown_pslverr + 1;
      end
    end
  end

  // APB
  // Signals are driven after the edge and sampled at it. A transfer is given
  // up when apb_pready is unknown or never rises, so a broken netlist still
  // ends its run quickly.
  task automatic apb_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error, output logic ended);
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    ended = 1'b0;
    for (int wait_cycles = 0; wait_cycles < ACCESS_CYCLES && !ended; wait_cycles++) begin
      @(posedge pclk);
      if (apb_pready === 1'b1) begin
        ended = 1'b1;
        read_data = apb_prdata;
        error = apb_pslverr;
      end else if (apb_pready !== 1'b0) begin
        break;
      end
    end
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic wait_ready(output logic ready, output int polls);
    logic [31:0] status;
    logic error;
    logic ended;
    ready = 1'b0;
    polls = 0;
    ended = 1'b1;
    while (polls < READY_POLLS && !ready && ended) begin
      apb_access(1'b0, 16'h0000, '0, status, error, ended);
      ready = ended && status[1] === 1'b1 && error === 1'b0;
      polls++;
    end
  endtask

  // SEQUENCE
  logic ready_power_up;
  logic ready_after_compute;
  logic ready_after_apb;
  logic table_ended;
  logic table_error;
  int polls_power_up;
  int polls_after_compute;
  int polls_after_apb;

  initial begin
    logic [31:0] data;

    if ($value$plusargs("random_start=%d", seed)) begin
      seed = $urandom(seed);
      $display("start: random flops, seed %0d", seed);
    end else begin
      $display("start: unknown flops");
    end

    // power-up: presetn released first
    #(RESET_LENGTH + 0.3);
    presetn = 1'b1;
    #(5.1);
    rst_n = 1'b1;
    wait_ready(ready_power_up, polls_power_up);

    // rst_n alone, during a table read, which must end either way
    fork
      apb_access(1'b0, 16'h4000, '0, data, table_error, table_ended);
      begin
        #(3 * PCLK_PERIOD);
        rst_n = 1'b0;
        #(RESET_LENGTH);
        rst_n = 1'b1;
      end
    join
    wait_ready(ready_after_compute, polls_after_compute);

    // presetn alone
    #(2.3);
    presetn = 1'b0;
    #(RESET_LENGTH);
    presetn = 1'b1;
    wait_ready(ready_after_apb, polls_after_apb);
    repeat (20) @(posedge clk);

    // RESULTS
    report("cand_valid", unknown_valid, clk_samples, first_valid);
    report("cand_edge", unknown_edge, clk_samples, first_edge);
    report_fields();
    report("apb_pready", unknown_pready, pclk_samples, first_pready);
    report("apb_pslverr", unknown_pslverr, pclk_samples, first_pslverr);
    report_ready("ready_power_up", ready_power_up, polls_power_up);
    if (table_ended)
      $display("CHECK table_read_ended pass apb_pslverr %b", table_error);
    else
      $display("CHECK table_read_ended FAIL the table read across rst_n never ended");
    report_ready("ready_after_rst_n", ready_after_compute, polls_after_compute);
    report_ready("ready_after_presetn", ready_after_apb, polls_after_apb);
    $display("RESET DONE at %0.1f ns, %0d clk and %0d pclk cycles", $realtime, clk_edges, pclk_edges);
    $finish;
  end

  task automatic report_ready(input string name, input logic ready, input int polls);
    if (ready)
      $display("CHECK %s pass CFG_STATUS.ready high at read %0d", name, polls);
    else
      $display("CHECK %s FAIL CFG_STATUS.ready not high in %0d reads", name, polls);
  endtask

  task automatic report(input string name, input integer unknown, input integer samples, input real first);
    if (unknown == 0)
      $display("CHECK %s pass known in all %0d cycles", name, samples);
    else
      $display("CHECK %s FAIL unknown in %0d of %0d cycles, first at %0.3f ns", name, unknown, samples, first);
  endtask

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
