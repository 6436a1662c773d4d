// Returns batch-buffer slots to the distributor with bat_free.
module gfe_slot_release (
  input  logic clk,
  input  logic rst_n,
  input  logic scrub_done,
  input  logic slot_free_valid,
  input  logic [2:0] slot_free_slot,
  output logic bat_free,
  output logic [2:0] bat_free_slot
);

  typedef enum logic [1:0] {
    WAIT_SCRUB,
    RETURN_ALL,
    RUNNING
  } state_t;

  state_t state;
  logic [2:0] next_slot;

  // After reset every slot is returned, one a cycle, once the tags are scrubbed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WAIT_SCRUB;
      next_slot <= '0;
      bat_free_slot <= '0;
    end else begin
      case (state)
        WAIT_SCRUB: begin
          if (scrub_done) begin
            state <= RETURN_ALL;
          end
        end
        RETURN_ALL: begin
          bat_free_slot <= next_slot;
          next_slot <= next_slot + 3'd1;
          if (next_slot == 3'd7) begin
            state <= RUNNING;
          end
        end
        default: begin
          bat_free_slot <= slot_free_slot;
        end
      endcase
    end
  end

  // The valid clears with the reset itself, as the link valids do.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bat_free <= 1'b0;
    end else begin
      case (state)
        WAIT_SCRUB: bat_free <= 1'b0;
        RETURN_ALL: bat_free <= 1'b1;
        default: bat_free <= slot_free_valid;
      endcase
    end
  end

endmodule
