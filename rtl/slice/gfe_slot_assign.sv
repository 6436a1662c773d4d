// Collects the bank results of each group in order and gives every index its slot.
module gfe_slot_assign
  import gfe_pkg::*;
  import gfe_resolve_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // STAGED GROUP
  input  logic stage_valid,
  input  logic stage_done,
  input  stage_t stage,
  output logic [TAG_BITS-1:0] stage_tag,
  output logic track_full,
  output logic track_empty,

  // BANK RESULTS
  input  logic [BANKS-1:0][1:0] result_valid,
  input  result_t [BANKS-1:0][1:0] result,
  output logic [BANKS-1:0][1:0] result_take,

  // SLOTS OF THE RESOLVED GROUP
  output logic resolve_valid,
  output logic [TAG_BITS-1:0] resolve_tag,
  output logic [LANES-1:0][7:0] resolve_slot,

  // RESULTS
  output logic res_valid,
  input  logic res_ready,
  output logic [LANES-1:0] res_lane_valid,
  output logic [LANES-1:0][31:0] res_lane_index,
  output logic [LANES-1:0][7:0] res_lane_code,
  output logic [LANES-1:0] res_lane_new,
  output logic [LANES-1:0] res_lane_instance_start,
  output logic res_batch_last,
  output logic [7:0] res_vertices
);

  // TRACK
  function automatic logic [TAG_BITS-1:0] following(input logic [TAG_BITS-1:0] pointer);
    return pointer == TAG_BITS'(TRACK - 1) ? '0 : pointer + 1'b1;
  endfunction

  track_t [TRACK-1:0] track;
  logic [TAG_BITS-1:0] write_pointer;
  logic [TAG_BITS-1:0] read_pointer;
  logic [TAG_BITS:0] track_count;
  logic resolve;

  assign stage_tag = write_pointer;
  assign track_full = track_count == (TAG_BITS + 1)'(TRACK) && !resolve;
  assign track_empty = track_count == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      track_count <= '0;
    end else begin
      if (stage_done) begin
        write_pointer <= following(write_pointer);
      end
      if (resolve) begin
        read_pointer <= following(read_pointer);
      end
      track_count <= track_count + (TAG_BITS + 1)'(stage_done) - (TAG_BITS + 1)'(resolve);
    end
  end

  always_ff @(posedge clk) begin
    if (stage_done) begin
      track[write_pointer].valid <= stage.valid;
      track[write_pointer].restart <= stage.restart;
      track[write_pointer].lookup <= stage.lookup;
      track[write_pointer].copy <= stage.copy;
      track[write_pointer].instance_cross <= stage.instance_cross;
      track[write_pointer].start <= stage.start;
      track[write_pointer].root <= stage.root;
      track[write_pointer].index <= stage.index;
      track[write_pointer].first <= stage.first;
      track[write_pointer].last <= stage.last;
      track[write_pointer].continued <= stage.continued;
    end
  end

  // COLLECT
  logic held;                                   // a complete group waits in the slot stage
  logic [TAG_BITS-1:0] collect_pointer;       // read_pointer, one further while a group is held
  logic collect_exists;
  logic [LANES-1:0] collect_lookup;
  logic [LANES-1:0][2:0] collect_bank;
  logic [LANES-1:0] got;
  logic [LANES-1:0][1:0] got_kind;
  logic [LANES-1:0][7:0] got_value;
  logic [LANES-1:0] arrive;
  logic [LANES-1:0][1:0] arrive_kind;
  logic [LANES-1:0][7:0] arrive_value;
  logic complete;
  logic transfer;
  logic [LANES-1:0][1:0] held_kind;
  logic [LANES-1:0][7:0] held_value;
  logic [LANES-1:0] held_lookup;
  logic [LANES-1:0] held_cross;
  logic held_first;
  logic held_continued;

  // A group is collected from the stage register while its lookups are still
  // being sent, because a bank holding all of them cannot drain otherwise.
  logic collect_staged;

  assign collect_staged = collect_pointer == write_pointer && track_count != (TAG_BITS + 1)'(TRACK);
  assign collect_exists = !collect_staged || stage_valid;
  assign collect_lookup = collect_staged ? stage.lookup : track[collect_pointer].lookup;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      result_take[b][0] = collect_exists && result_valid[b][0] && result[b][0].tag == collect_pointer;
      result_take[b][1] = result_take[b][0] && result_valid[b][1] && result[b][1].tag == collect_pointer;
    end
    for (int l = 0; l < LANES; l++) begin
      logic second;
      collect_bank[l] = collect_staged ? stage.index[l][2:0] : track[collect_pointer].index[l][2:0];
      second = result[collect_bank[l]][0].lane != LANE_BITS'(l);
      // AND-OR form, so that an empty bank queue's unknown lane field cannot select
      arrive[l] = collect_lookup[l] && !got[l] && result_take[collect_bank[l]][0]
                  && (result[collect_bank[l]][0].lane == LANE_BITS'(l)
                      || result_take[collect_bank[l]][1] && result[collect_bank[l]][1].lane == LANE_BITS'(l));
      arrive_kind[l] = result[collect_bank[l]][second].kind;
      arrive_value[l] = result[collect_bank[l]][second].value;
    end
  end

  assign complete = collect_exists && (!collect_staged || stage_done) && (~collect_lookup | got | arrive) == '1;
  assign transfer = complete && (!held || resolve);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      got <= '0;
      held <= 1'b0;
      collect_pointer <= '0;
    end else begin
      if (transfer) begin
        collect_pointer <= following(collect_pointer);
      end
      got <= transfer ? '0 : got | arrive;
      if (transfer) begin
        held <= 1'b1;
      end else if (resolve) begin
        held <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (arrive[l]) begin
        got_kind[l] <= arrive_kind[l];
        got_value[l] <= arrive_value[l];
      end
      if (transfer) begin
        held_kind[l] <= got[l] ? got_kind[l] : arrive_kind[l];
        held_value[l] <= got[l] ? got_value[l] : arrive_value[l];
      end
    end
    if (transfer) begin
      held_lookup <= collect_lookup;
      held_cross <= collect_staged ? stage.instance_cross : track[collect_pointer].instance_cross;
      held_first <= collect_staged ? stage.first : track[collect_pointer].first;
      held_continued <= collect_staged ? stage.continued : track[collect_pointer].continued;
    end
  end

  // SLOT UPDATE
  track_t head;
  logic spare_valid;                            // a resolved group waits behind the result register
  logic [7:0] base;
  logic [7:0] base_start;
  logic [LANES-1:0] lane_new;
  logic [LANES-1:0][LANE_BITS:0] prefix;
  logic [LANE_BITS:0] misses;
  logic [LANES:0][7:0] base_plus;
  logic [LANES-1:0][7:0] own_slot;
  logic [LANES-1:0][7:0] slot;
  logic [TRACK-1:0][LANES-1:0][7:0] history;

  assign head = track[read_pointer];
  assign resolve = held && !spare_valid;
  assign base_start = held_first ? {6'd0, held_continued, 1'b0} : base;

  // The instance_cross input forces a miss where a lane's latest match lies in an earlier
  // instance of a packed group. It sits on the slot loop on purpose, so that the
  // packing control only drives an input that already exists. The loop reads
  // copies taken at the transfer, not the track entry behind read_pointer.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_new[l] = held_lookup[l] && (held_kind[l] == KIND_MISS || held_cross[l]);
    end
    misses = '0;
    for (int l = 0; l < LANES; l++) begin
      prefix[l] = misses;
      misses = misses + (LANE_BITS + 1)'(lane_new[l]);
    end
  end

  // Every sum of the base is formed ahead, so lane_new only selects one.
  always_comb begin
    for (int k = 0; k <= LANES; k++) begin
      base_plus[k] = base_start + 8'(k);
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [TAG_BITS-1:0] same_tag;
      logic [LANE_BITS-1:0] same_lane;
      same_tag = held_value[l][LANE_BITS +: TAG_BITS];
      same_lane = held_value[l][LANE_BITS-1:0];
      if (lane_new[l]) begin
        own_slot[l] = base_plus[prefix[l]];
      end else if (held_kind[l] == KIND_SAME) begin
        own_slot[l] = history[same_tag][same_lane];
      end else begin
        own_slot[l] = held_value[l];
      end
    end
    for (int l = 0; l < LANES; l++) begin
      slot[l] = head.copy[l] ? own_slot[head.root[l]] : own_slot[l];
    end
  end

  always_ff @(posedge clk) begin
    if (resolve) begin
      base <= base_plus[misses];
      history[read_pointer] <= own_slot;
    end
  end

  assign resolve_valid = resolve;
  assign resolve_tag = read_pointer;
  assign resolve_slot = own_slot;

  // RESULT REGISTER
  // A resolved group that finds the result register stalled waits in a spare
  // register, so the slot update never waits on res_ready, a late input.
  logic output_free;
  logic [LANES-1:0][7:0] code;
  logic [LANES-1:0] spare_lane_valid;
  logic [LANES-1:0][31:0] spare_lane_index;
  logic [LANES-1:0][7:0] spare_lane_code;
  logic [LANES-1:0] spare_lane_new;
  logic [LANES-1:0] spare_lane_instance_start;
  logic spare_batch_last;
  logic [7:0] spare_vertices;

  assign output_free = !res_valid || res_ready;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      code[l] = head.restart[l] ? RESTART_CODE : slot[l];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (output_free) begin
        res_valid <= resolve || spare_valid;
        spare_valid <= 1'b0;
      end else if (resolve) begin
        spare_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (resolve && !output_free) begin
      spare_lane_valid <= head.valid;
      spare_lane_index <= head.index;
      spare_lane_code <= code;
      spare_lane_new <= lane_new;
      spare_lane_instance_start <= head.start;
      spare_batch_last <= head.last;
      spare_vertices <= base_plus[misses];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_lane_valid <= '0;
      res_batch_last <= 1'b0;
    end else if (output_free && spare_valid) begin
      res_lane_valid <= spare_lane_valid;
      res_batch_last <= spare_batch_last;
    end else if (output_free && resolve) begin
      res_lane_valid <= head.valid;
      res_batch_last <= head.last;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free && spare_valid) begin
      res_lane_index <= spare_lane_index;
      res_lane_code <= spare_lane_code;
      res_lane_new <= spare_lane_new;
      res_lane_instance_start <= spare_lane_instance_start;
      res_vertices <= spare_vertices;
    end else if (output_free && resolve) begin
      res_lane_index <= head.index;
      res_lane_code <= code;
      res_lane_new <= lane_new;
      res_lane_instance_start <= head.start;
      res_vertices <= base_plus[misses];
    end
  end

endmodule
