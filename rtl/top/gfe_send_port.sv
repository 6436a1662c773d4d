// Two-entry output stage of a valid/ready link, fed through a holding register.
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

  // OUTPUT STAGE
  // The ready pin only moves the read pointer, the valid flop and a copy of
  // the take. The stage learns from that copy one cycle later which entry was
  // taken, and only then loads it again, so no data enable hangs on the pin.
  // The read pointer selects out_data alone and stays out of the push side.
  logic [WIDTH-1:0] stage [2];
  logic [1:0] stage_full;               // not counting a take in the last cycle
  logic [1:0] stage_held;
  logic [1:0] stage_full_next;
  logic stage_read;
  logic stage_release;                  // entry of the next take, as the stage learns it
  logic stage_write;
  logic take;
  logic taken;                          // take of the last cycle
  logic load;
  logic hold_valid;
  logic [WIDTH-1:0] hold_data;

  assign take = out_valid & out_ready;

  for (genvar k = 0; k < 2; k++) begin : stage_entry
    assign stage_held[k] = stage_full[k] & ~(taken & (stage_release == 1'(k)));
    assign stage_full_next[k] = stage_held[k] | (load & (stage_write == 1'(k)));
  end

  assign load = hold_valid & ~stage_held[stage_write];
  assign out_data = stage[stage_read];

  always_ff @(posedge clk) begin
    if (load & ~stage_write) begin
      stage[0] <= hold_data;
    end
    if (load & stage_write) begin
      stage[1] <= hold_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_full <= 2'b00;
      stage_read <= 1'b0;
      stage_release <= 1'b0;
      taken <= 1'b0;
      stage_write <= 1'b0;
    end else begin
      stage_full <= stage_full_next;
      stage_read <= stage_read ^ take;
      stage_release <= stage_release ^ taken;
      taken <= take;
      stage_write <= stage_write ^ load;
    end
  end

  // The valid clears with the reset itself, so that no word leaves at the
  // edges before the stage has seen it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= take ? stage_full_next[~stage_read] : stage_full_next[stage_read];
    end
  end

  // HOLDING REGISTER
  // One word waits here for a free stage entry. A second one would commit
  // picks to the link earlier, which slows a row whose ready stalls.
  logic accepted;

  assign push_ready = ~hold_valid | load;
  assign accepted = push & push_ready;

  always_ff @(posedge clk) begin
    if (accepted) begin
      hold_data <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= accepted | (hold_valid & ~load);
    end
  end

endmodule
