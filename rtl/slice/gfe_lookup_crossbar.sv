// Moves the lookups of the staged group into the bank queues, at most two a bank per clock.
module gfe_lookup_crossbar
  import gfe_pkg::*;
  import gfe_resolve_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic stage_valid,
  input  logic stage_load,
  input  stage_t stage,
  input  logic hold,                            // scrub pending or no free group tag
  input  logic [TAG_BITS-1:0] tag,
  output logic stage_done,

  input  logic [BANKS-1:0][2:0] room,
  output logic [BANKS-1:0][1:0] push_valid,
  output lookup_t [BANKS-1:0][1:0] push
);

  logic [LANES-1:0] sent;
  logic [LANES-1:0] waiting;
  logic [LANES-1:0] sent_now;
  logic [LANES-1:0][LANE_BITS-1:0] lane_number;
  lookup_t [LANES-1:0] lane_lookup;

  assign waiting = stage.lookup & ~sent;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_number[l] = LANE_BITS'(l);
      lane_lookup[l].index = stage.index[l][31:3];
      lane_lookup[l].epoch = stage.epoch[l];
      lane_lookup[l].tag = tag;
      lane_lookup[l].lane = lane_number[l];
      lane_lookup[l].forced = stage.forced[l];
    end
  end

  // FIRST TWO LANES OF EACH BANK
  always_comb begin
    sent_now = '0;
    for (int b = 0; b < BANKS; b++) begin
      logic [LANES-1:0] candidate;
      logic [LANES-1:0] first;
      logic [LANES-1:0] second;
      logic found_first;
      logic found_second;
      for (int l = 0; l < LANES; l++) begin
        candidate[l] = waiting[l] && stage.index[l][2:0] == 3'(b);
      end
      first = '0;
      second = '0;
      found_first = 1'b0;
      found_second = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        if (candidate[l] && found_first && !found_second) begin
          second[l] = 1'b1;
          found_second = 1'b1;
        end
        if (candidate[l] && !found_first) begin
          first[l] = 1'b1;
          found_first = 1'b1;
        end
      end
      push_valid[b][0] = stage_valid && !hold && found_first && room[b] != 3'd0;
      push_valid[b][1] = stage_valid && !hold && found_second && room[b] > 3'd1;
      push[b] = '0;
      for (int l = 0; l < LANES; l++) begin
        push[b][0] = push[b][0] | (lane_lookup[l] & {$bits(lookup_t){first[l]}});
        push[b][1] = push[b][1] | (lane_lookup[l] & {$bits(lookup_t){second[l]}});
      end
      for (int l = 0; l < LANES; l++) begin
        sent_now[l] = sent_now[l] || (first[l] && push_valid[b][0]) || (second[l] && push_valid[b][1]);
      end
    end
  end

  assign stage_done = stage_valid && !hold && (waiting & ~sent_now) == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent <= '0;
    end else if (stage_load) begin
      sent <= '0;
    end else begin
      sent <= sent | sent_now;
    end
  end

endmodule
