// Credits held by one shader cluster, as seen at the top's port registers.
module gfe_credit_counter (
  input  logic clk,
  input  logic rst_n,
  input  logic sent,
  input  logic returned,
  output logic [$clog2(gfe_pkg::CLUSTER_CREDITS + 1)-1:0] credits
);

  localparam int BITS = $clog2(gfe_pkg::CLUSTER_CREDITS + 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= BITS'(gfe_pkg::CLUSTER_CREDITS);
    end else if (sent & ~returned) begin
      credits <= credits - 1'b1;
    end else if (returned & ~sent) begin
      credits <= credits + 1'b1;
    end
  end

endmodule
