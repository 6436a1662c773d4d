// Batch buffer of the slice, eight slots in two single-port macros, with line writes ahead of reads.
module gfe_batch_buffer
  import gfe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [1:0] position,                          // row position, slice_id[1:0]

  // ROW BUS LINES
  input  logic beat_valid,
  input  logic [ROW_SLICES-1:0] beat_dest,
  input  logic [3*ROW_SLICES-1:0] beat_slot,
  input  logic [2:0] beat_line,
  input  logic [LINE_BITS-1:0] beat_data,

  // READ PORT
  input  logic read_request,
  input  logic [2:0] read_slot,
  input  logic [3:0] read_word,
  output logic read_grant,
  output logic [WORD_BITS-1:0] read_data,

  // LINE WRITTEN
  output logic line_valid,
  output logic [2:0] line_slot,
  output logic [2:0] line_number
);

  // LINE INTAKE
  logic beat_take;
  logic [2:0] beat_own_slot;

  assign beat_take = rst_n && beat_valid && beat_dest[position];
  assign beat_own_slot = beat_slot[3*position +: 3];

  // The upper half of a line is written on the next cycle. Lines never reach a slice on
  // consecutive cycles, so the two halves never meet a second line.
  logic upper_pending;
  logic [2:0] upper_slot;
  logic [2:0] upper_line;
  logic [WORD_BITS-1:0] upper_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper_pending <= 1'b0;
    end else begin
      upper_pending <= beat_take;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_take) begin
      upper_slot <= beat_own_slot;
      upper_line <= beat_line;
      upper_data <= beat_data[LINE_BITS-1:WORD_BITS];
    end
  end

  assign line_valid = upper_pending;
  assign line_slot = upper_slot;
  assign line_number = upper_line;

  // WRITE SELECT
  logic [1:0] write_macro;
  logic [5:0] write_address;
  logic [WORD_BITS-1:0] write_data;

  assign write_macro[0] = (beat_take && !beat_own_slot[2]) || (upper_pending && !upper_slot[2]);
  assign write_macro[1] = (beat_take && beat_own_slot[2]) || (upper_pending && upper_slot[2]);
  assign write_address = beat_take ? {beat_own_slot[1:0], beat_line, 1'b0} : {upper_slot[1:0], upper_line, 1'b1};
  assign write_data = beat_take ? beat_data[WORD_BITS-1:0] : upper_data;

  // READ ARBITRATION
  logic read_macro_q;

  assign read_grant = read_request && !write_macro[read_slot[2]];

  always_ff @(posedge clk) begin
    if (read_grant) begin
      read_macro_q <= read_slot[2];
    end
  end

  // MACROS
  logic [1:0][WORD_BITS-1:0] macro_data;

  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic read_macro;

    assign read_macro = read_grant && read_slot[2] == 1'(m);

    gfe_sram_64x256 u_sram (
      .clk(clk),
      .enable(write_macro[m] || read_macro),
      .write(write_macro[m]),
      .address(write_macro[m] ? write_address : {read_slot[1:0], read_word}),
      .write_data(write_data),
      .read_data(macro_data[m])
    );
  end

  assign read_data = macro_data[read_macro_q];

endmodule
