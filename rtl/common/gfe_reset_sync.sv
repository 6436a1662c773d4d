// Reset synchronizer that asserts and releases the local reset on clock edges.
module gfe_reset_sync (
  input  logic clk,
  input  logic rst_n,                   // raw, asynchronous to clk
  output logic rst_n_sync
);

  logic meta;

  always_ff @(posedge clk) begin
    meta <= rst_n;
    rst_n_sync <= meta;
  end

endmodule
