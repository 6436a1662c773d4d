// Reset synchronizer that asserts the local reset at once and releases it on a clock edge.
module gfe_reset_sync (
  input  logic clk,
  input  logic rst_n,                   // raw, asynchronous to clk
  output logic rst_n_sync
);

  logic meta;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      rst_n_sync <= 1'b0;
    end else begin
      meta <= 1'b1;
      rst_n_sync <= meta;
    end
  end

endmodule
