// In-order queue whose head is loaded from a registered window of the oldest entries.
module gfe_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 64,
  parameter int GROUPS = 8                      // entries read ahead of the head
) (
  input  logic clk,
  input  logic rst_n,
  input  logic push,                            // the caller keeps at most DEPTH entries
  input  logic [WIDTH-1:0] push_data,
  output logic head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic pop
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int ROW_BITS = POINTER_BITS - GROUP_BITS;

  logic [WIDTH-1:0] entries [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0] settled;               // entries the window can see, not yet in the head
  logic pushed;
  logic refill;
  logic [WIDTH-1:0] window [GROUPS];

  // ENTRIES
  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer] <= push_data;
    end
  end

  // WINDOW
  // Group g holds the entry of the next GROUPS from the read pointer whose
  // low pointer bits are g. The window is one cycle old, so an entry is
  // counted as settled only two cycles after its push, and the head moves on
  // by at most one entry a cycle, which the window always covers.
  for (genvar g = 0; g < GROUPS; g++) begin : group
    logic [ROW_BITS-1:0] row;

    assign row = read_pointer[POINTER_BITS-1:GROUP_BITS] + ROW_BITS'(GROUP_BITS'(g) < read_pointer[GROUP_BITS-1:0]);

    always_ff @(posedge clk) begin
      window[g] <= entries[{row, GROUP_BITS'(g)}];
    end
  end

  // HEAD
  assign refill = (settled != '0) & (~head_valid | pop);

  always_ff @(posedge clk) begin
    if (refill) begin
      head_data <= window[read_pointer[GROUP_BITS-1:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      settled <= '0;
      pushed <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(push);
      read_pointer <= read_pointer + POINTER_BITS'(refill);
      settled <= settled + (POINTER_BITS + 1)'(pushed) - (POINTER_BITS + 1)'(refill);
      pushed <= push;
      if (refill) begin
        head_valid <= 1'b1;
      end else if (pop) begin
        head_valid <= 1'b0;
      end
    end
  end

endmodule
