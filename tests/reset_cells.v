// Sequential ASAP7 cells for the reset simulation, able to start from random states.
`timescale 1ns/1ps

// The kit's UDP flops cannot be preset, so the state lives in a reg here.
// A rising clock from or to X keeps the state only when it equals the data,
// as the kit's altos_dff does.
module reset_cells_state (
  input      clock,
  input      next,
  output reg state
);

  reg previous;

  // The draw waits one delta so that the testbench has seeded $urandom.
  initial begin
    state = 1'bx;
    previous = 1'bx;
    #0;
    if ($test$plusargs("random_start"))
      state = $urandom;
  end

  always @(clock) begin
    if (previous === 1'b0 && clock === 1'b1)
      state <= next;
    else if (clock !== 1'b0 && previous !== clock && state !== next)
      state <= 1'bx;
    previous = clock;
  end

endmodule

// PLAIN FLOPS
module DFFHQNx1_ASAP7_75t_R (QN, D, CLK);
  output QN;
  input D, CLK;
  reset_cells_state u_state (.clock(CLK), .next(~D), .state(QN));
endmodule

module DFFHQNx2_ASAP7_75t_R (QN, D, CLK);
  output QN;
  input D, CLK;
  reset_cells_state u_state (.clock(CLK), .next(~D), .state(QN));
endmodule

module DFFHQNx3_ASAP7_75t_R (QN, D, CLK);
  output QN;
  input D, CLK;
  reset_cells_state u_state (.clock(CLK), .next(~D), .state(QN));
endmodule

// SCAN FLOPS
// QN only, so the flop inverts in shift as well as in capture.
module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  reset_cells_state u_state (.clock(CLK), .next(~(SE ? SI : D)), .state(QN));
endmodule

module SDFHx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  reset_cells_state u_state (.clock(CLK), .next(~(SE ? SI : D)), .state(QN));
endmodule

module SDFHx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  reset_cells_state u_state (.clock(CLK), .next(~(SE ? SI : D)), .state(QN));
endmodule

// CLOCK GATE
// The latch is open while CLK is low; an X on CLK keeps it only when the
// enable agrees, as the kit's altos_latch does.
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;

  reg enable_latch;

  initial begin
    enable_latch = 1'bx;
    #0;
    if ($test$plusargs("random_start"))
      enable_latch = $urandom;
    if (CLK === 1'b0)
      enable_latch = ENA | SE;
  end

  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0)
      enable_latch = ENA | SE;
    else if (CLK !== 1'b1 && enable_latch !== (ENA | SE))
      enable_latch = 1'bx;
  end

  assign GCLK = CLK & enable_latch;

endmodule
