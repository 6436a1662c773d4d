// Line receive buffer behind a registered ready, fed through a plain input register.
module gfe_line_skid #(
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

  // INPUT REGISTER
  // The pins go straight into a register with no enable, so the port's path
  // holds no select. A word in it is offered at once, as an entry written
  // from the pins would be, and moves to an entry only if it is not taken.
  logic [WIDTH-1:0] in_data_q;
  logic in_valid_q;
  logic push;

  assign push = in_valid & in_ready;

  always_ff @(posedge clk) begin
    in_data_q <= in_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= push;
    end
  end

  // ENTRIES
  logic [WIDTH-1:0] entry [2];
  logic write_pointer;
  logic read_pointer;
  logic [1:0] count;                    // words in the entries
  logic [1:0] held;                     // words in the entries and the input register
  logic pop;
  logic pop_entry;
  logic stash;
  logic [1:0] held_next;

  assign out_valid = (count != 2'd0) | in_valid_q;
  assign out_data = (count != 2'd0) ? entry[read_pointer] : in_data_q;
  assign pop = out_pop & out_valid;
  assign pop_entry = pop & (count != 2'd0);
  assign stash = in_valid_q & ~(pop & (count == 2'd0));
  assign held_next = held + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (stash & ~write_pointer) begin
      entry[0] <= in_data_q;
    end
    if (stash & write_pointer) begin
      entry[1] <= in_data_q;
    end
  end

  // POINTERS AND READY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
      held <= 2'd0;
      in_ready <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ stash;
      read_pointer <= read_pointer ^ pop_entry;
      count <= count + 2'(stash) - 2'(pop_entry);
      held <= held_next;
      in_ready <= enable & (held_next != 2'd2);
    end
  end

endmodule
