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
  // A line is registered at the port and written a half at a time on the next
  // two cycles, so that no port reaches the read grant or the macro pins.
  logic beat_take;
  logic lower_pending;
  logic upper_pending;
  logic [2:0] line_slot_q;
  logic [2:0] line_number_q;
  logic [LINE_BITS-1:0] line_data;

  assign beat_take = beat_valid && beat_dest[position];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lower_pending <= 1'b0;
      upper_pending <= 1'b0;
    end else begin
      lower_pending <= beat_take;
      upper_pending <= lower_pending;
    end
  end

  // Lines never reach a slice on consecutive cycles, so a line is taken only
  // while the one before it is writing its upper half from the old contents.
  always_ff @(posedge clk) begin
    if (beat_take) begin
      line_slot_q <= beat_slot[3*position +: 3];
      line_number_q <= beat_line;
      line_data <= beat_data;
    end
  end

  assign line_valid = upper_pending;
  assign line_slot = line_slot_q;
  assign line_number = line_number_q;

  // WRITE SELECT
  logic [1:0] write_macro;
  logic [5:0] write_address;
  logic [WORD_BITS-1:0] write_data;

  assign write_macro[0] = (lower_pending || upper_pending) && !line_slot_q[2];
  assign write_macro[1] = (lower_pending || upper_pending) && line_slot_q[2];
  assign write_address = {line_slot_q[1:0], line_number_q, upper_pending};
  assign write_data = upper_pending ? line_data[LINE_BITS-1:WORD_BITS] : line_data[WORD_BITS-1:0];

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
