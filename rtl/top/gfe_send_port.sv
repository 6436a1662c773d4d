// Output register of a valid/ready link whose ready pin enables it directly.
module gfe_send_port #(
  parameter int WIDTH = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic push,
  output logic push_ready,
  input  logic [WIDTH-1:0] push_data,
  output logic out_valid,
  input  logic out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0] entry [2];
  logic read_pointer;
  logic [1:0] count;                    // entries held, including one just loaded
  logic ready_q;
  logic offered;
  logic was_empty;
  logic taken;
  logic offer_valid;
  logic [WIDTH-1:0] offer_data;
  logic load;
  logic write_pointer;
  logic accepted;

  // OFFER
  // Only the output register hangs on the ready pin. The queue learns one
  // cycle later that its head was loaded and meanwhile offers the entry
  // behind it.
  assign taken = offered & (ready_q | was_empty);
  assign offer_valid = count > 2'(taken);
  assign offer_data = entry[read_pointer ^ taken];
  assign load = out_ready | ~out_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (load) begin
      out_valid <= offer_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      out_data <= offer_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      offered <= 1'b0;
      was_empty <= 1'b1;
    end else begin
      ready_q <= out_ready;
      offered <= offer_valid;
      was_empty <= ~out_valid;
    end
  end

  // QUEUE
  assign push_ready = (count - 2'(taken)) != 2'd2;
  assign accepted = push & push_ready;
  assign write_pointer = read_pointer ^ count[0];

  always_ff @(posedge clk) begin
    if (accepted) begin
      entry[write_pointer] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 1'b0;
      count <= 2'd0;
    end else begin
      read_pointer <= read_pointer ^ taken;
      count <= count - 2'(taken) + 2'(accepted);
    end
  end

endmodule
