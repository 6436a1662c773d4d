// Pipelined line and command bus along one row's outer strip.
module gfe_row_bus (
  input  logic clk,
  input  logic rst_n,

  // from index fetch and the command mux, in the west region
  input  logic beat_valid,
  input  logic [gfe_pkg::ROW_SLICES-1:0] beat_dest,
  input  logic [3*gfe_pkg::ROW_SLICES-1:0] beat_slot,
  input  logic [2:0] beat_line,
  input  logic [gfe_pkg::LINE_BITS-1:0] beat_data,
  input  logic command_valid,
  input  logic [gfe_pkg::ROW_SLICES-1:0] command_dest,
  input  logic [gfe_pkg::CMD_BITS-1:0] command_data,

  // the same line on two consecutive cycles, for the restart scan
  output logic [gfe_pkg::LINE_BITS-1:0] near_data,
  output logic [gfe_pkg::LINE_BITS-1:0] far_data,

  // slice taps, position p of the row
  output logic [gfe_pkg::ROW_SLICES-1:0] slice_beat_valid,
  output logic [gfe_pkg::ROW_SLICES-1:0][gfe_pkg::ROW_SLICES-1:0] slice_beat_dest,
  output logic [gfe_pkg::ROW_SLICES-1:0][3*gfe_pkg::ROW_SLICES-1:0] slice_beat_slot,
  output logic [gfe_pkg::ROW_SLICES-1:0][2:0] slice_beat_line,
  output logic [gfe_pkg::ROW_SLICES-1:0][gfe_pkg::LINE_BITS-1:0] slice_beat_data,
  output logic [gfe_pkg::ROW_SLICES-1:0] slice_command_valid,
  output logic [gfe_pkg::ROW_SLICES-1:0][gfe_pkg::ROW_SLICES-1:0] slice_command_dest,
  output logic [gfe_pkg::ROW_SLICES-1:0][gfe_pkg::CMD_BITS-1:0] slice_command_data
);

  localparam int R = gfe_pkg::ROW_SLICES;

  // The entry register sits in the west region beside index fetch, and one
  // hop register sits in the strip beside each slice's pins, so that every
  // slice input leaves a register next to it. Payload registers have no
  // reset.
  typedef struct packed {
    logic [R-1:0] beat_dest;
    logic [3*R-1:0] beat_slot;
    logic [2:0] beat_line;
    logic [gfe_pkg::LINE_BITS-1:0] beat_data;
    logic [R-1:0] command_dest;
    logic [gfe_pkg::CMD_BITS-1:0] command_data;
  } payload_t;

  logic entry_beat_valid;
  logic entry_command_valid;
  payload_t entry;
  logic [R-1:0] hop_beat_valid;
  logic [R-1:0] hop_command_valid;
  payload_t hop [R];
  payload_t incoming;

  assign incoming.beat_dest = beat_dest;
  assign incoming.beat_slot = beat_slot;
  assign incoming.beat_line = beat_line;
  assign incoming.beat_data = beat_data;
  assign incoming.command_dest = command_dest;
  assign incoming.command_data = command_data;

  // ENTRY AND HOPS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_beat_valid <= 1'b0;
      entry_command_valid <= 1'b0;
      hop_beat_valid <= '0;
      hop_command_valid <= '0;
    end else begin
      entry_beat_valid <= beat_valid;
      entry_command_valid <= command_valid;
      hop_beat_valid <= {hop_beat_valid[R-2:0], entry_beat_valid};
      hop_command_valid <= {hop_command_valid[R-2:0], entry_command_valid};
    end
  end

  // The restart scan reads the line a cycle after the entry from a copy of
  // its own, so that the first hop stays beside slice 0 rather than between
  // it and the west region.
  logic [gfe_pkg::LINE_BITS-1:0] scan_copy;

  always_ff @(posedge clk) begin
    entry <= incoming;
    hop[0] <= entry;
    scan_copy <= entry.beat_data;
    for (int p = 1; p < R; p++) begin
      hop[p] <= hop[p-1];
    end
  end

  assign near_data = entry.beat_data;
  assign far_data = scan_copy;

  // TAPS
  for (genvar p = 0; p < R; p++) begin : tap
    assign slice_beat_valid[p] = hop_beat_valid[p];
    assign slice_beat_dest[p] = hop[p].beat_dest;
    assign slice_beat_slot[p] = hop[p].beat_slot;
    assign slice_beat_line[p] = hop[p].beat_line;
    assign slice_beat_data[p] = hop[p].beat_data;
    assign slice_command_valid[p] = hop_command_valid[p];
    assign slice_command_dest[p] = hop[p].command_dest;
    assign slice_command_data[p] = hop[p].command_data;
  end

  // ASSERTIONS
  logic [15:0] reset_mark;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_mark <= gfe_top_pkg::RESET_MARK;
    end
  end

  // No slice may take beats on two consecutive cycles.
  always_ff @(posedge clk) begin
    if (rst_n & (reset_mark == gfe_top_pkg::RESET_MARK) & entry_beat_valid & hop_beat_valid[0]) begin
      assert ((entry.beat_dest & hop[0].beat_dest) == '0);
    end
  end

endmodule
