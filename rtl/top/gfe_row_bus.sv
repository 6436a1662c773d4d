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

  // One register set per stage: near (positions 0 and 1) and far (positions
  // 2 and 3). Payload registers have no reset.
  typedef struct packed {
    logic [R-1:0] beat_dest;
    logic [3*R-1:0] beat_slot;
    logic [2:0] beat_line;
    logic [gfe_pkg::LINE_BITS-1:0] beat_data;
    logic [R-1:0] command_dest;
    logic [gfe_pkg::CMD_BITS-1:0] command_data;
  } payload_t;

  logic [1:0] stage_beat_valid;
  logic [1:0] stage_command_valid;
  payload_t stage [2];
  payload_t incoming;

  assign incoming.beat_dest = beat_dest;
  assign incoming.beat_slot = beat_slot;
  assign incoming.beat_line = beat_line;
  assign incoming.beat_data = beat_data;
  assign incoming.command_dest = command_dest;
  assign incoming.command_data = command_data;

  // STAGES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_beat_valid <= 2'd0;
      stage_command_valid <= 2'd0;
    end else begin
      stage_beat_valid <= {stage_beat_valid[0], beat_valid};
      stage_command_valid <= {stage_command_valid[0], command_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage[0] <= incoming;
    stage[1] <= stage[0];
  end

  assign near_data = stage[0].beat_data;
  assign far_data = stage[1].beat_data;

  // TAPS
  for (genvar p = 0; p < R; p++) begin : tap
    localparam int S = (p < 2) ? 0 : 1;
    assign slice_beat_valid[p] = stage_beat_valid[S];
    assign slice_beat_dest[p] = stage[S].beat_dest;
    assign slice_beat_slot[p] = stage[S].beat_slot;
    assign slice_beat_line[p] = stage[S].beat_line;
    assign slice_beat_data[p] = stage[S].beat_data;
    assign slice_command_valid[p] = stage_command_valid[S];
    assign slice_command_dest[p] = stage[S].command_dest;
    assign slice_command_data[p] = stage[S].command_data;
  end

  // No slice may take beats on two consecutive cycles.
  always_ff @(posedge clk) begin
    if (rst_n & stage_beat_valid[0] & stage_beat_valid[1]) begin
      assert ((stage[0].beat_dest & stage[1].beat_dest) == '0);
    end
  end

endmodule
