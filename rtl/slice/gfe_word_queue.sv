// Word queue on two single-port macros, even words in one bank and odd words in the other.
module gfe_word_queue #(
  parameter int WORD_BITS = 64,                         // 64 for codes, 256 for vertices
  parameter int SIDE_BITS = 4
) (
  input  logic clk,
  input  logic rst_n,

  // WRITE PORT
  input  logic [1:0] write_valid,                       // word 1 only together with word 0
  input  logic [1:0][WORD_BITS-1:0] write_data,
  input  logic [1:0][SIDE_BITS-1:0] write_side,
  output logic room,                                    // two more words can be taken next cycle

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

  // HELD WRITE
  // A read goes first on its bank, so that the reads keep their one word a cycle and the
  // grant depends on registers alone. A word that meets the read waits one cycle in a
  // register. The next read is on the other bank and never reaches the held word before
  // it is written.
  logic held;
  logic [5:0] held_pointer;
  logic [WORD_BITS-1:0] held_data;
  logic [SIDE_BITS-1:0] held_side;
  logic read_bank;
  logic [1:0] hold;

  assign read_grant = read_request && level != 7'd0 && !(held && held_pointer[0] == read_bank);
  assign read_bank = read_pointer[0];
  assign hold[0] = write_valid[0] && read_grant && write_pointer[0] == read_bank;
  assign hold[1] = write_valid[1] && read_grant && second_pointer[0] == read_bank;

  // BANK WRITES
  // Words of one cycle are consecutive, so they always land in different banks.
  logic [1:0] bank_write;
  logic [1:0][4:0] bank_write_address;
  logic [1:0][WORD_BITS-1:0] bank_write_data;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (held) begin
        bank_write[b] = held_pointer[0] == 1'(b);
        bank_write_address[b] = held_pointer[5:1];
        bank_write_data[b] = held_data;
      end else if (write_pointer[0] == 1'(b)) begin
        bank_write[b] = write_valid[0] && !hold[0];
        bank_write_address[b] = write_pointer[5:1];
        bank_write_data[b] = write_data[0];
      end else begin
        bank_write[b] = write_valid[1] && !hold[1];
        bank_write_address[b] = second_pointer[5:1];
        bank_write_data[b] = write_data[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (hold[0]) begin
      held_pointer <= write_pointer;
      held_data <= write_data[0];
      held_side <= write_side[0];
    end else if (hold[1]) begin
      held_pointer <= second_pointer;
      held_data <= write_data[1];
      held_side <= write_side[1];
    end
  end

  // A held word is counted at once, since no read can reach it before it is written.
  assign level_next = level + 7'(write_valid[0]) + 7'(write_valid[1]) - 7'(read_grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      level <= '0;
      held <= 1'b0;
      room <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 6'(write_valid[0]) + 6'(write_valid[1]);
      read_pointer <= read_pointer + 6'(read_grant);
      level <= level_next;
      held <= hold != 2'b00;
      room <= level_next <= 7'(DEPTH - 2) && hold == 2'b00;
    end
  end

  // SIDE INFORMATION
  logic [DEPTH-1:0][SIDE_BITS-1:0] side;

  always_ff @(posedge clk) begin
    if (held) begin
      side[held_pointer] <= held_side;
    end
    if (write_valid[0] && !hold[0]) begin
      side[write_pointer] <= write_side[0];
    end
    if (write_valid[1] && !hold[1]) begin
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
