// Writes every tag set invalid after reset and before the first group of epoch 0.
module gfe_scrub_control
  import gfe_pkg::*;
  import gfe_resolve_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic wrap_waiting,                    // the staged group opens epoch 0
  input  logic stage_load,
  input  logic drained,                         // no lookup or insert left in any bank
  output logic scrub_valid,
  output logic [5:0] scrub_set,
  output logic scrub_done,
  output logic wrap_hold
);

  logic wrap_cleared;

  assign wrap_hold = wrap_waiting && !wrap_cleared;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scrub_valid <= 1'b1;
      scrub_set <= '0;
      scrub_done <= 1'b0;
      wrap_cleared <= 1'b0;
    end else begin
      if (scrub_valid) begin
        scrub_set <= scrub_set + 6'd1;
        if (scrub_set == 6'(SCRUB_SETS - 1)) begin
          scrub_valid <= 1'b0;
          scrub_done <= 1'b1;
          wrap_cleared <= 1'b1;
        end
      end else if (wrap_hold && drained) begin
        scrub_valid <= 1'b1;
        scrub_set <= '0;
      end
      if (stage_load) begin
        wrap_cleared <= 1'b0;
      end
    end
  end

endmodule
