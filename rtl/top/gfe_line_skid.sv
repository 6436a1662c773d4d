// Line receive buffer fed through plain input registers, its ready decoded from registers.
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
  // The pins go straight into registers with no enable, reset or gate, so no
  // logic sits between a pin and its flop. A word was taken if ready was high
  // in the cycle it was sampled, and reset clears that copy of ready instead.
  // The word is offered at once, as an entry written from the pins would be,
  // and moves to an entry only if it is not taken.
  logic [WIDTH-1:0] in_data_q;
  logic in_valid_q;
  logic ready_q;                        // in_ready when in_valid_q was sampled
  logic arrived;

  always_ff @(posedge clk) begin
    in_data_q <= in_data;
    in_valid_q <= in_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= in_ready;
    end
  end

  assign arrived = in_valid_q & ready_q;

  // ENTRIES
  logic [WIDTH-1:0] entry [2];
  logic write_pointer;
  logic read_pointer;
  logic [1:0] count;                    // words in the entries
  logic pop;
  logic pop_entry;
  logic stash;
  logic [1:0] count_next;

  assign out_valid = (count != 2'd0) | arrived;
  assign out_data = (count != 2'd0) ? entry[read_pointer] : in_data_q;
  assign pop = out_pop & out_valid;
  assign pop_entry = pop & (count != 2'd0);
  assign stash = arrived & ~(pop & (count == 2'd0));
  assign count_next = count + 2'(stash) - 2'(pop_entry);

  always_ff @(posedge clk) begin
    if (stash & ~write_pointer) begin
      entry[0] <= in_data_q;
    end
    if (stash & write_pointer) begin
      entry[1] <= in_data_q;
    end
  end

  // POINTERS AND READY
  // Ready is decoded from registers alone, so no pin is in its logic, and it
  // changes in the same cycles as a register computed from the pins would.
  // With one entry in use after a cycle of high ready, it falls only if a
  // word came in.
  logic ready_free;                     // room whether or not a word came in
  logic ready_last;                     // room unless a word came in

  assign in_ready = ready_free | (ready_last & ~in_valid_q);

  // The two ready registers clear with the reset itself, so that no word is
  // taken at the edges before the pointers have seen it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
    end else begin
      write_pointer <= write_pointer ^ stash;
      read_pointer <= read_pointer ^ pop_entry;
      count <= count_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_free <= 1'b0;
      ready_last <= 1'b0;
    end else begin
      ready_free <= enable & ((count_next == 2'd0) | ((count_next == 2'd1) & ~in_ready));
      ready_last <= enable & (count_next == 2'd1) & in_ready;
    end
  end

endmodule
