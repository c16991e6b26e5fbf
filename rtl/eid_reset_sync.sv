// Reset synchronizer: the raw active-low reset is sampled as data.
module eid_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  eid_sync u_sync (
    .clk      (clk),
    .async_in (rst_n_in),
    .sync_out (rst_n_out)
  );

endmodule
