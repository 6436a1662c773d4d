// Scan shift check of the slice's placed netlist.
module gfe_slice_scanflush;

  localparam int CHAINS = 8;
  localparam real SHIFT_PERIOD_NS = 10.0;

  logic clk = 0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic done;

  always #(SHIFT_PERIOD_NS / 2) clk = ~clk;

  // Functional inputs are left open. They float to unknown, which a flop in
  // shift mode must never pass on.
  gfe_slice dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  scan_flush #(.CHAINS(CHAINS), .LEVEL("gfe_slice")) flush (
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
