// Two-entry receive buffer behind a registered ready, written straight from the pins.
module gfe_skid #(
  parameter int WIDTH = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,                  // low holds ready low
  input  logic in_valid,
  output logic in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic out_pop
);

  logic [WIDTH-1:0] entry [2];
  logic write_pointer;
  logic read_pointer;
  logic [1:0] count;
  logic push;
  logic pop;
  logic [1:0] count_next;

  assign push = in_valid & in_ready;
  assign pop = out_pop & out_valid;
  assign count_next = count + 2'(push) - 2'(pop);

  // ENTRIES
  // While ready is high the entry at the write pointer is free, so it samples
  // the pins every cycle and the pin valid only moves the pointer.
  always_ff @(posedge clk) begin
    if (in_ready & ~write_pointer) begin
      entry[0] <= in_data;
    end
    if (in_ready & write_pointer) begin
      entry[1] <= in_data;
    end
  end

  // POINTERS AND READY
  // Ready clears with the reset itself, so that no word is taken at the
  // edges before the pointers have seen it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
    end else begin
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ pop;
      count <= count_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= enable & (count_next != 2'd2);
    end
  end

  assign out_valid = count != 2'd0;
  assign out_data = entry[read_pointer];

endmodule
