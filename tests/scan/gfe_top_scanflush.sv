// Scan shift check of the top's placed netlist with the slices' own.
module gfe_top_scanflush;

  localparam int CHAINS = 9;
  localparam real SHIFT_PERIOD_NS = 10.0;

  logic clk = 0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic done;

  always #(SHIFT_PERIOD_NS / 2) clk = ~clk;

  // Both clocks take the tester's shift clock, so chain 8 on ring_clk shifts
  // in step with the others. Functional inputs are left open and float to
  // unknown, which a flop in shift mode must never pass on.
  gfe_top dut (
    .clk(clk),
    .ring_clk(clk),
    .rst_n(1'b1),
    .ring_rst_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  scan_flush #(.CHAINS(CHAINS), .LEVEL("gfe_top")) flush (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .done(done)
  );

  initial begin
    wait (done);
    $finish;
  end

endmodule
