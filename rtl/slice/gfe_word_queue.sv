// Word queue on two single-port macros, even words in one bank and odd words in the other.
module gfe_word_queue #(
  parameter int WORD_BITS = 64,                         // 64 for codes, 256 for vertices
  parameter int SIDE_BITS = 4
) (
  input  logic clk,
  input  logic rst_n,

  // WRITE PORT
  input  logic [1:0] write_valid,                       // from registers; word 1 only with word 0
  input  logic [1:0][WORD_BITS-1:0] write_data,
  input  logic [1:0][SIDE_BITS-1:0] write_side,
  output logic room,                                    // a word pair taken now still fits next cycle

  // READ PORT
  input  logic read_request,
  output logic read_grant,
  output logic [1:0][WORD_BITS-1:0] bank_data,          // word read one cycle earlier
  output logic [1:0][SIDE_BITS-1:0] bank_side
);

  localparam int DEPTH = 64;

  // POINTERS
  logic [5:0] write_pointer;
  logic [5:0] second_pointer;
  logic [5:0] read_pointer;
  logic [6:0] level;
  logic [6:0] level_next;

  assign second_pointer = write_pointer + 6'd1;

  // BANK WRITES
  // Words of one cycle are consecutive, so they always land in different banks. A write goes
  // first on its bank and the read waits a cycle, since the write comes from registers and
  // leaves the grant as early as before.
  logic [1:0] bank_write;
  logic [1:0][4:0] bank_write_address;
  logic [1:0][WORD_BITS-1:0] bank_write_data;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (write_pointer[0] == 1'(b)) begin
        bank_write[b] = write_valid[0];
        bank_write_address[b] = write_pointer[5:1];
        bank_write_data[b] = write_data[0];
      end else begin
        bank_write[b] = write_valid[1];
        bank_write_address[b] = second_pointer[5:1];
        bank_write_data[b] = write_data[1];
      end
    end
  end

  assign read_grant = read_request && level != 7'd0 && !bank_write[read_pointer[0]];

  // The writer registers a group before it writes it, so room allows for two word pairs.
  assign level_next = level + 7'(write_valid[0]) + 7'(write_valid[1]) - 7'(read_grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      level <= '0;
      room <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 6'(write_valid[0]) + 6'(write_valid[1]);
      read_pointer <= read_pointer + 6'(read_grant);
      level <= level_next;
      room <= level_next <= 7'(DEPTH - 4);
    end
  end

  // SIDE INFORMATION
  logic [DEPTH-1:0][SIDE_BITS-1:0] side;

  always_ff @(posedge clk) begin
    if (write_valid[0]) begin
      side[write_pointer] <= write_side[0];
    end
    if (write_valid[1]) begin
      side[second_pointer] <= write_side[1];
    end
  end

  always_ff @(posedge clk) begin
    if (read_grant) begin
      bank_side[read_pointer[0]] <= side[read_pointer];
    end
  end

  // MACROS
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic bank_read;
    logic [4:0] address;

    assign bank_read = read_grant && read_pointer[0] == 1'(b);
    assign address = bank_write[b] ? bank_write_address[b] : read_pointer[5:1];

    if (WORD_BITS == 256) begin : g_vertex
      gfe_sram_64x256 u_ram (
        .clk(clk),
        .enable(bank_write[b] || bank_read),
        .write(bank_write[b]),
        .address({1'b0, address}),
        .write_data(bank_write_data[b]),
        .read_data(bank_data[b])
      );
    end else begin : g_code
      gfe_sram_128x64 u_ram (
        .clk(clk),
        .enable(bank_write[b] || bank_read),
        .write(bank_write[b]),
        .address({2'b00, address}),
        .write_data(bank_write_data[b]),
        .read_data(bank_data[b])
      );
    end
  end

endmodule
