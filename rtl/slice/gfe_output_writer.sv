// Appends resolved groups to the vertex and code queues and counts the triangles of each batch.
module gfe_output_writer
  import gfe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // RESULTS
  input  logic res_valid,
  output logic res_ready,
  input  logic [LANES-1:0] res_lane_valid,
  input  logic [LANES-1:0][31:0] res_lane_index,
  input  logic [LANES-1:0][7:0] res_lane_code,
  input  logic [LANES-1:0] res_lane_new,
  input  logic [LANES-1:0] res_lane_instance_start,
  input  logic res_batch_last,
  input  logic [7:0] res_vertices,
  input  logic [1:0] result_topology,
  output logic result_done,

  // BATCH RECORDS
  output logic batch_begin,                             // first group of a batch taken
  input  logic record_pop,
  output logic record_valid,
  output logic [7:0] record_prims,                      // triangles of the own codes alone
  output logic [1:0] record_head_good,                  // first two own codes are not restarts

  // VERTEX QUEUE
  input  logic vertex_read,
  output logic vertex_read_grant,
  output logic [1:0][255:0] vertex_bank_data,
  output logic [1:0][3:0] vertex_bank_side,

  // CODE QUEUE
  input  logic code_read,
  output logic code_read_grant,
  output logic [1:0][63:0] code_bank_data,
  output logic [1:0][7:0] code_bank_side               // slots of the batch named up to the word's end
);

  localparam logic [3:0] FULL_WORD = 4'hf;             // vertex side of a word inside an instance
  localparam int RECORDS = 4;

  function automatic logic [3:0] count_ones(input logic [LANES-1:0] bits);
    logic [3:0] total;
    total = '0;
    for (int i = 0; i < LANES; i++) begin
      total = total + 4'(bits[i]);
    end
    return total;
  endfunction

  // GROUP ACCEPT
  logic vertex_room;
  logic code_room;
  logic record_room;
  logic batch_open;
  logic accept;
  logic first_group;
  logic instance_start;
  logic fresh;
  logic batch_end;
  logic [LANES-1:0] lane_new;

  assign res_ready = vertex_room && code_room && record_room;
  assign accept = res_valid && res_ready;
  assign first_group = !batch_open;
  assign instance_start = !first_group && (res_lane_valid & res_lane_instance_start) != '0;
  assign fresh = first_group || instance_start;
  assign batch_end = accept && res_batch_last;
  assign result_done = batch_end;
  assign batch_begin = accept && first_group;
  assign lane_new = res_lane_valid & res_lane_new;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batch_open <= 1'b0;
    end else if (accept) begin
      batch_open <= !res_batch_last;
    end
  end

  // CODE PLACEMENT
  // Positions, word boundaries and sides are worked out as the group is taken, and the
  // codes are merged into the words one cycle later.
  logic [3:0] code_fill;
  logic [7:0] code_named;                               // slots named through the open word
  logic [3:0] code_start;
  logic [LANES-1:0][3:0] code_position;
  logic [4:0] code_total;
  logic code_overflow;
  logic [3:0] code_keep_fill;
  logic [7:0] named_base;
  logic [7:0] named_current;
  logic [7:0] named_keep;

  assign code_start = fresh ? 4'd0 : code_fill;
  assign named_base = first_group ? 8'd0 : code_named;

  // New slots rise in lane order, so the last new lane of a word sets its side.
  always_comb begin
    logic [3:0] running;
    running = code_start;
    named_current = named_base;
    named_keep = named_base;
    for (int l = 0; l < LANES; l++) begin
      code_position[l] = running;
      running = running + 4'(res_lane_valid[l]);
      if (lane_new[l]) begin
        named_keep = res_lane_code[l] + 8'd1;
        if (!code_position[l][3]) begin
          named_current = res_lane_code[l] + 8'd1;
        end
      end
    end
    code_total = 5'(code_start) + 5'(count_ones(res_lane_valid));
  end

  assign code_overflow = code_total >= 5'd8;
  assign code_keep_fill = code_overflow ? 4'(code_total - 5'd8) : 4'(code_total);

  // Up to two words a group, in order: the open word of the last instance, a full word, and
  // the tail of a finished batch. A new instance holds at most eight codes, so never all three.
  logic code_flush;
  logic code_full;
  logic code_tail;

  assign code_flush = accept && instance_start && code_fill != 4'd0;
  assign code_full = accept && code_overflow;
  assign code_tail = batch_end && code_keep_fill != 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_fill <= '0;
    end else if (accept) begin
      code_fill <= res_batch_last ? 4'd0 : code_keep_fill;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      code_named <= named_keep;
    end
  end

  // VERTEX PLACEMENT
  // A vertex goes to the position of its slot less the slot of the buffer's first entry, so
  // the first word of a continued batch leaves positions 0 and 1 to the start state. A full
  // word is kept until the next vertex arrives, so that the last word of an instance is
  // always written with its count.
  logic [7:0] vertex_base;                              // slot of entry 0
  logic [3:0] vertex_fill;
  logic [7:0] vertex_start_base;
  logic [3:0] vertex_start_fill;
  logic [LANES-1:0][3:0] vertex_position;
  logic [4:0] vertex_total;
  logic vertex_overflow;
  logic [7:0] vertex_keep_base;
  logic [3:0] vertex_keep_fill;

  always_comb begin
    if (first_group) begin
      vertex_start_base = 8'd0;
      vertex_start_fill = 4'd0;
    end else if (instance_start) begin
      vertex_start_base = vertex_base + 8'(vertex_fill);
      vertex_start_fill = 4'd0;
    end else begin
      vertex_start_base = vertex_base;
      vertex_start_fill = vertex_fill;
    end
  end

  // New slots of a group are consecutive, so the last new lane sets the fill.
  always_comb begin
    vertex_total = 5'(vertex_start_fill);
    for (int l = 0; l < LANES; l++) begin
      vertex_position[l] = 4'(res_lane_code[l] - vertex_start_base);
      if (lane_new[l]) begin
        vertex_total = 5'(vertex_position[l]) + 5'd1;
      end
    end
  end

  assign vertex_overflow = vertex_total > 5'd8;
  assign vertex_keep_base = vertex_overflow ? vertex_start_base + 8'd8 : vertex_start_base;
  assign vertex_keep_fill = vertex_overflow ? 4'(vertex_total - 5'd8) : 4'(vertex_total);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vertex_base <= '0;
      vertex_fill <= '0;
    end else if (accept) begin
      vertex_base <= vertex_keep_base;
      vertex_fill <= vertex_keep_fill;
    end
  end

  // GROUP REGISTER
  logic merge_valid;
  logic [LANES-1:0] merge_code_valid;
  logic [LANES-1:0][7:0] merge_code;
  logic [LANES-1:0][3:0] merge_code_position;
  logic merge_code_overflow;
  logic merge_code_flush;
  logic [1:0] code_write_valid;
  logic [1:0][7:0] code_write_side;
  logic [LANES-1:0] merge_vertex_new;
  logic [LANES-1:0][31:0] merge_index;
  logic [LANES-1:0][3:0] merge_vertex_position;
  logic merge_vertex_overflow;
  logic merge_vertex_flush;
  logic [1:0] vertex_write_valid;
  logic [1:0][3:0] vertex_write_side;
  logic vertex_close;
  logic [3:0] vertex_tail_count;

  assign vertex_close = accept && (instance_start || vertex_overflow);
  assign vertex_tail_count = 4'(res_vertices - vertex_keep_base);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
      code_write_valid <= '0;
      vertex_write_valid <= '0;
    end else begin
      merge_valid <= accept;
      code_write_valid[0] <= code_flush || code_full || code_tail;
      code_write_valid[1] <= (code_flush && code_full) || ((code_flush || code_full) && code_tail);
      vertex_write_valid[0] <= vertex_close || batch_end;
      vertex_write_valid[1] <= vertex_close && batch_end;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      merge_code_valid <= res_lane_valid;
      merge_code <= res_lane_code;
      merge_code_position <= code_position;
      merge_code_overflow <= code_overflow;
      merge_code_flush <= code_flush;
      merge_vertex_new <= lane_new;
      merge_index <= res_lane_index;
      merge_vertex_position <= vertex_position;
      merge_vertex_overflow <= vertex_overflow;
      merge_vertex_flush <= instance_start;
      code_write_side[0] <= code_flush ? code_named : named_current;
      code_write_side[1] <= code_flush ? named_current : named_keep;
      if (vertex_close) begin
        vertex_write_side[0] <= instance_start ? vertex_fill : FULL_WORD;
      end else begin
        vertex_write_side[0] <= vertex_tail_count;
      end
      vertex_write_side[1] <= vertex_tail_count;
    end
  end

  // CODE MERGE
  // Entries past the fill of a word are never read, so a new word is not cleared.
  logic [7:0][7:0] code_buffer;                         // write-combining register
  logic [7:0][7:0] code_current;
  logic [7:0][7:0] code_spill;
  logic [7:0][7:0] code_keep;
  logic [1:0][63:0] code_write_data;

  always_comb begin
    code_current = code_buffer;
    code_spill = code_buffer;
    for (int l = 0; l < LANES; l++) begin
      if (merge_code_valid[l]) begin
        if (!merge_code_position[l][3]) begin
          code_current[merge_code_position[l][2:0]] = merge_code[l];
        end else begin
          code_spill[merge_code_position[l][2:0]] = merge_code[l];
        end
      end
    end
  end

  assign code_keep = merge_code_overflow ? code_spill : code_current;

  // Without a spill the kept word is the current one, so two selects cover every case.
  assign code_write_data[0] = merge_code_flush ? code_buffer : code_current;
  assign code_write_data[1] = merge_code_flush ? code_current : code_keep;

  always_ff @(posedge clk) begin
    if (merge_valid) begin
      code_buffer <= code_keep;
    end
  end

  // VERTEX MERGE
  logic [7:0][31:0] vertex_buffer;                      // write-combining register
  logic [7:0][31:0] vertex_current;
  logic [7:0][31:0] vertex_spill;
  logic [7:0][31:0] vertex_keep;
  logic [1:0][255:0] vertex_write_data;

  always_comb begin
    vertex_current = vertex_buffer;
    vertex_spill = vertex_buffer;
    for (int l = 0; l < LANES; l++) begin
      if (merge_vertex_new[l]) begin
        if (!merge_vertex_position[l][3]) begin
          vertex_current[merge_vertex_position[l][2:0]] = merge_index[l];
        end else begin
          vertex_spill[merge_vertex_position[l][2:0]] = merge_index[l];
        end
      end
    end
  end

  assign vertex_keep = merge_vertex_overflow ? vertex_spill : vertex_current;

  // Every instance ends on a word with its count, even an empty one, so the assembler can
  // count instances from the vertex words alone.
  assign vertex_write_data[0] = merge_vertex_flush ? vertex_buffer : vertex_current;
  assign vertex_write_data[1] = vertex_keep;

  always_ff @(posedge clk) begin
    if (merge_valid) begin
      vertex_buffer <= vertex_keep;
    end
  end

  // QUEUES
  gfe_word_queue #(
    .WORD_BITS(256),
    .SIDE_BITS(4)
  ) u_vertex_list (
    .clk(clk),
    .rst_n(rst_n),
    .write_valid(vertex_write_valid),
    .write_data(vertex_write_data),
    .write_side(vertex_write_side),
    .room(vertex_room),
    .read_request(vertex_read),
    .read_grant(vertex_read_grant),
    .bank_data(vertex_bank_data),
    .bank_side(vertex_bank_side)
  );

  gfe_word_queue #(
    .WORD_BITS(64),
    .SIDE_BITS(8)
  ) u_connectivity (
    .clk(clk),
    .rst_n(rst_n),
    .write_valid(code_write_valid),
    .write_data(code_write_data),
    .write_side(code_write_side),
    .room(code_room),
    .read_request(code_read),
    .read_grant(code_read_grant),
    .bank_data(code_bank_data),
    .bank_side(code_bank_side)
  );

  // TRIANGLE COUNT
  // A run of codes between restarts gives a triangle for each code after its second. A list
  // gives one for each third code of an instance.
  logic is_list;
  logic [1:0] run_state;
  logic [1:0] run_next;
  logic [LANES-1:0] triangle;

  assign is_list = result_topology != TOPO_STRIP && result_topology != TOPO_FAN;

  always_comb begin
    run_next = fresh ? 2'd0 : run_state;
    for (int l = 0; l < LANES; l++) begin
      triangle[l] = 1'b0;
      if (res_lane_valid[l]) begin
        if (is_list) begin
          triangle[l] = run_next == 2'd2;
          run_next = run_next == 2'd2 ? 2'd0 : run_next + 2'd1;
        end else if (res_lane_code[l] == RESTART_CODE) begin
          run_next = 2'd0;
        end else begin
          triangle[l] = run_next == 2'd2;
          run_next = run_next == 2'd2 ? 2'd2 : run_next + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      run_state <= run_next;
    end
  end

  // The group's triangles are added one cycle later, and the record is pushed then.
  logic [LANES-1:0] triangle_q;
  logic record_push;
  logic [7:0] prims_sum;
  logic [7:0] prims_total;
  logic [1:0] head_good;

  assign prims_total = prims_sum + 8'(count_ones(triangle_q));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      triangle_q <= '0;
      record_push <= 1'b0;
      prims_sum <= '0;
    end else begin
      triangle_q <= accept ? triangle : '0;
      record_push <= batch_end;
      prims_sum <= record_push ? 8'd0 : prims_total;
    end
  end

  always_ff @(posedge clk) begin
    if (batch_begin) begin
      head_good[0] <= res_lane_valid[0] && res_lane_code[0] != RESTART_CODE;
      head_good[1] <= res_lane_valid[1] && res_lane_code[1] != RESTART_CODE;
    end
  end

  // BATCH RECORDS
  // Room is checked against the records held and the one still being summed, so that a
  // batch ending in the next cycle always finds a free entry.
  logic [1:0] record_write_pointer;
  logic [1:0] record_read_pointer;
  logic [2:0] record_count;
  logic [2:0] record_held;
  logic [RECORDS-1:0][7:0] record_entry_prims;
  logic [RECORDS-1:0][1:0] record_entry_head_good;

  assign record_held = record_count + 3'(record_push) + 3'(batch_end);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_write_pointer <= '0;
      record_read_pointer <= '0;
      record_count <= '0;
      record_room <= 1'b0;
    end else begin
      record_write_pointer <= record_write_pointer + 2'(record_push);
      record_read_pointer <= record_read_pointer + 2'(record_pop);
      record_count <= record_count + 3'(record_push) - 3'(record_pop);
      record_room <= record_held < 3'(RECORDS);
    end
  end

  always_ff @(posedge clk) begin
    if (record_push) begin
      record_entry_prims[record_write_pointer] <= prims_total;
      record_entry_head_good[record_write_pointer] <= head_good;
    end
  end

  assign record_valid = record_count != 3'd0;
  assign record_prims = record_entry_prims[record_read_pointer];
  assign record_head_good = record_entry_head_good[record_read_pointer];

endmodule
