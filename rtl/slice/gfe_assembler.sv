// Streams each batch to the cluster as a header, vertex flits and primitive flits.
module gfe_assembler
  import gfe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // BATCH RECORDS
  input  logic batch_begin,
  output logic record_pop,
  input  logic record_valid,
  input  logic [7:0] record_prims,
  input  logic [1:0] record_head_good,

  // VERTEX QUEUE
  output logic vertex_read,
  input  logic vertex_read_grant,
  input  logic [1:0][255:0] vertex_bank_data,
  input  logic [1:0][3:0] vertex_bank_side,

  // CODE QUEUE
  output logic code_read,
  input  logic code_read_grant,
  input  logic [1:0][63:0] code_bank_data,
  input  logic [1:0][7:0] code_bank_side,

  // DESCRIPTOR AND START STATE
  output logic drain_done,                              // registered, one cycle after the last flit
  input  logic [11:0] drain_tag,
  input  logic [1:0] drain_topology,
  input  logic drain_continued,
  input  logic drain_wide,
  input  logic [7:0] drain_count,
  input  logic [7:0] drain_instances,
  input  logic [15:0] drain_first_instance,
  input  logic start_valid,
  input  logic [1:0] start_carried,
  input  logic start_parity,
  input  logic [31:0] start_carry0,
  input  logic [31:0] start_carry1,

  // CLUSTER LINK
  output logic clu_valid,
  output logic [FLIT_BITS-1:0] clu_data,
  input  logic clu_credit,

  // RETIREMENT
  output logic ret_valid,
  output logic [PRIM_COUNT_BITS-1:0] ret_prims
);

  localparam int STAGE = 8;                             // code words staged ahead of the flits
  localparam logic [3:0] FULL_WORD = 4'hf;

  // CREDITS
  logic [4:0] credits;
  logic credit_ok;
  logic send_header;
  logic send_vertex;
  logic send_prim;
  logic send;

  assign credit_ok = credits != 5'd0;
  assign send = send_header || send_vertex || send_prim;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 5'(CLUSTER_CREDITS);
    end else begin
      credits <= credits - 5'(send) + 5'(clu_credit);
    end
  end

  // BATCH STATE
  // The descriptor and start-state views move on one cycle after drain_done, so no header
  // goes out while drain_done is high.
  logic streaming;                                      // header sent, last flit not yet
  logic [3:0] begun;                                    // batches begun and not yet headed
  logic [1:0] drain_carried;
  logic header_ready;
  logic batch_continued;
  logic batch_wide;
  logic [1:0] batch_carried;
  logic [7:0] batch_count;
  logic [7:0] batch_instances;
  logic last_sent;

  assign drain_carried = drain_continued ? start_carried : 2'd0;
  assign header_ready = !streaming && !drain_done && begun != 4'd0 && (!drain_continued || start_valid);
  assign send_header = credit_ok && header_ready;
  assign record_pop = drain_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      streaming <= 1'b0;
      begun <= '0;
      drain_done <= 1'b0;
    end else begin
      if (send_header) begin
        streaming <= 1'b1;
      end else if (last_sent) begin
        streaming <= 1'b0;
      end
      begun <= begun + 4'(batch_begin) - 4'(send_header);
      drain_done <= last_sent;
    end
  end

  always_ff @(posedge clk) begin
    if (send_header) begin
      batch_continued <= drain_continued;
      batch_wide <= drain_wide;
      batch_carried <= drain_carried;
      batch_count <= drain_count;
      batch_instances <= drain_instances;
    end
  end

  // VERTEX WINDOW
  // The two bank outputs hold the current vertex word and the next one. A bank is read
  // again only after its word is used up, so the macro's output register is the buffer.
  logic [1:0] vertex_held;                              // bank holds a word not yet used up
  logic vertex_bank;                                    // bank of the current word
  logic vertex_read_bank;
  logic [2:0] vertex_offset;
  logic [7:0] vertex_instance;                          // instances finished in the batch
  logic vertex_done;
  logic vertex_first;
  logic [7:0] slots_sent;

  assign vertex_read = !vertex_held[vertex_read_bank];

  logic [255:0] word0;
  logic [255:0] word1;
  logic [3:0] side0;
  logic [3:0] side1;
  logic [3:0] count0;
  logic [3:0] count1;
  logic [3:0] left0;
  logic [4:0] both;
  logic [3:0] vertex_cap;
  logic need1;
  logic [3:0] vertex_take;
  logic vertex_instance_end;
  logic [4:0] vertex_end;
  logic [1:0] vertex_used;                              // words used up by this step
  logic [2:0] vertex_offset_next;
  logic vertex_step_ready;
  logic vertex_skip;
  logic vertex_flit_ready;

  assign word0 = vertex_bank_data[vertex_bank];
  assign word1 = vertex_bank_data[!vertex_bank];
  assign side0 = vertex_bank_side[vertex_bank];
  assign side1 = vertex_bank_side[!vertex_bank];
  assign count0 = side0 == FULL_WORD ? 4'd8 : side0;
  assign count1 = side1 == FULL_WORD ? 4'd8 : side1;
  assign left0 = count0 - 4'(vertex_offset);
  assign both = 5'(left0) + 5'(count1);
  assign vertex_cap = batch_wide ? 4'd5 : 4'd10;

  // A 16-bit flit of ten values moves the offset by two, so it stays even and the next flit
  // never reaches past the following word.
  always_comb begin
    need1 = 1'b0;
    vertex_take = vertex_cap;
    vertex_instance_end = 1'b0;
    if (side0 != FULL_WORD) begin
      if (left0 <= vertex_cap) begin
        vertex_take = left0;
        vertex_instance_end = 1'b1;
      end
    end else if (left0 < vertex_cap) begin
      need1 = 1'b1;
      if (side1 != FULL_WORD && both <= 5'(vertex_cap)) begin
        vertex_take = 4'(both);
        vertex_instance_end = 1'b1;
      end
    end
  end

  assign vertex_end = 5'(vertex_offset) + 5'(vertex_take);

  always_comb begin
    if (vertex_instance_end) begin
      vertex_used = need1 ? 2'd2 : 2'd1;
      vertex_offset_next = 3'd0;
    end else begin
      vertex_used = vertex_end[4:3];
      vertex_offset_next = vertex_end[2:0];
    end
  end

  assign vertex_step_ready = streaming && !vertex_done && vertex_held[vertex_bank]
                             && (!need1 || vertex_held[!vertex_bank]);
  assign vertex_skip = vertex_step_ready && vertex_take == 4'd0;
  assign vertex_flit_ready = vertex_step_ready && vertex_take != 4'd0;

  logic vertex_step;

  assign vertex_step = send_vertex || vertex_skip;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vertex_held <= '0;
      vertex_bank <= 1'b0;
      vertex_read_bank <= 1'b0;
      vertex_offset <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (vertex_read_grant && vertex_read_bank == 1'(b)) begin
          vertex_held[b] <= 1'b1;
        end else if (vertex_step && vertex_bank == 1'(b) && vertex_used != 2'd0) begin
          vertex_held[b] <= 1'b0;
        end else if (vertex_step && vertex_bank != 1'(b) && vertex_used == 2'd2) begin
          vertex_held[b] <= 1'b0;
        end
      end
      if (vertex_read_grant) begin
        vertex_read_bank <= !vertex_read_bank;
      end
      if (vertex_step) begin
        vertex_bank <= vertex_bank ^ vertex_used[0];
        vertex_offset <= vertex_offset_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send_header) begin
      vertex_instance <= '0;
      vertex_done <= 1'b0;
      vertex_first <= 1'b1;
      slots_sent <= '0;
    end else if (vertex_step) begin
      vertex_instance <= vertex_instance + 8'(vertex_instance_end);
      vertex_done <= vertex_instance_end && vertex_instance + 8'd1 == batch_instances;
      vertex_first <= vertex_first && vertex_skip;
      slots_sent <= slots_sent + 8'(vertex_take);
    end
  end

  // VERTEX FLIT
  logic [15:0][31:0] vertex_window;
  logic [9:0][15:0] narrow_entry;
  logic [4:0][31:0] wide_entry;
  logic [FLIT_BITS-1:0] vertex_flit;

  assign vertex_window = {word1, word0};

  always_comb begin
    for (int k = 0; k < 10; k++) begin
      narrow_entry[k] = 4'(k) < vertex_take ? vertex_window[{vertex_offset[2:1], 1'b0} + 4'(k)][15:0] : 16'd0;
    end
    for (int k = 0; k < 5; k++) begin
      wide_entry[k] = 4'(k) < vertex_take ? vertex_window[4'(vertex_offset) + 4'(k)] : 32'd0;
    end
    if (vertex_first && batch_continued) begin
      narrow_entry[0] = batch_carried != 2'd0 ? start_carry0[15:0] : 16'd0;
      narrow_entry[1] = batch_carried == 2'd2 ? start_carry1[15:0] : 16'd0;
      wide_entry[0] = batch_carried != 2'd0 ? start_carry0 : 32'd0;
      wide_entry[1] = batch_carried == 2'd2 ? start_carry1 : 32'd0;
    end
  end

  always_comb begin
    vertex_flit = '0;
    vertex_flit[191:190] = FLIT_VERTEX;
    vertex_flit[189:186] = vertex_take;
    vertex_flit[185:178] = vertex_instance;
    vertex_flit[159:0] = batch_wide ? wide_entry : narrow_entry;
  end

  // CODE STAGING
  // Code words wait in a ring of registers, read one a cycle while there is room. The room
  // check ignores words leaving in the same cycle to keep the read request off the flit
  // decision.
  logic [STAGE-1:0][63:0] stage_codes;
  logic [STAGE-1:0][7:0] stage_named;                   // slots named up to the end of each word
  logic [2:0] stage_write_pointer;
  logic [2:0] stage_read_pointer;
  logic [STAGE-1:0] stage_read_select;                  // one-hot copy of the read pointer
  logic [3:0] stage_count;
  logic code_arrive;
  logic code_arrive_bank;
  logic code_read_bank;
  logic [2:0] code_pop;
  logic [2:0] plan_pop;                                 // words the next primitive flit uses up

  assign code_read = 4'(stage_count) + 4'(code_arrive) < 4'(STAGE);

  // The window of four words is read through the one-hot pointer, which keeps the wide
  // selects on registers.
  logic [STAGE-1:0] turned_select;

  // The default keeps the variable-index writes from reading their own output.
  always_comb begin
    turned_select = '0;
    for (int e = 0; e < STAGE; e++) begin
      turned_select[(e + 32'(plan_pop)) % STAGE] = stage_read_select[e];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_count <= '0;
      stage_write_pointer <= '0;
      stage_read_pointer <= '0;
      stage_read_select <= STAGE'(1);
      code_arrive <= 1'b0;
      code_arrive_bank <= 1'b0;
      code_read_bank <= 1'b0;
    end else begin
      stage_count <= stage_count - 4'(code_pop) + 4'(code_arrive);
      stage_write_pointer <= stage_write_pointer + 3'(code_arrive);
      stage_read_pointer <= stage_read_pointer + code_pop;
      if (send_prim) begin
        stage_read_select <= turned_select;
      end
      code_arrive <= code_read_grant;
      if (code_read_grant) begin
        code_arrive_bank <= code_read_bank;
        code_read_bank <= !code_read_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (code_arrive) begin
      stage_codes[stage_write_pointer] <= code_bank_data[code_arrive_bank];
      stage_named[stage_write_pointer] <= code_bank_side[code_arrive_bank];
    end
  end

  // PRIMITIVE FLIT PLAN
  // The size and words of the next primitive flit are registered a cycle ahead, both for
  // the flit that waits and for the one after it, so the send decision only picks one.
  logic [2:0] code_offset;
  logic [7:0] code_left;                                // own codes left in the instance
  logic [7:0] code_instance;
  logic code_first;
  logic [4:0] plan_take;
  logic [4:0] plan_span;
  logic [2:0] plan_words;
  logic [2:0] plan_end;                                 // stage entry of the flit's last word
  logic plan_instance_end;
  logic plan_last;

  logic [2:0] after_offset;
  logic [7:0] after_left;
  logic [7:0] after_instance;
  logic [7:0] after_instances;
  logic [1:0] after_carried;
  logic [2:0] after_read_pointer;
  logic [4:0] after_room;
  logic [4:0] after_take;
  logic [4:0] after_span;
  logic [2:0] after_words;
  logic after_instance_end;

  always_comb begin
    if (send_header) begin
      after_offset = 3'd0;
      after_left = drain_count;
      after_instance = 8'd0;
      after_instances = drain_instances;
      after_carried = drain_carried;
      after_read_pointer = stage_read_pointer;
    end else begin
      after_offset = plan_instance_end ? 3'd0 : plan_span[2:0];
      after_left = plan_instance_end ? batch_count : code_left - 8'(plan_take);
      after_instance = code_instance + 8'(plan_instance_end);
      after_instances = batch_instances;
      after_carried = 2'd0;
      after_read_pointer = stage_read_pointer + plan_pop;
    end
    after_room = 5'd21 - 5'(after_carried);
    after_take = after_left < 8'(after_room) ? 5'(after_left) : after_room;
    after_span = 5'(after_offset) + after_take;
    after_words = 3'((6'(after_span) + 6'd7) >> 3);
    after_instance_end = 8'(after_take) == after_left;
  end

  always_ff @(posedge clk) begin
    if (send_header || send_prim) begin
      code_offset <= after_offset;
      code_left <= after_left;
      code_instance <= after_instance;
      code_first <= send_header;
      plan_take <= after_take;
      plan_span <= after_span;
      plan_words <= after_words;
      plan_pop <= after_instance_end ? after_words : 3'(after_span >> 3);
      plan_end <= after_read_pointer + after_words - 3'd1;
      plan_instance_end <= after_instance_end;
      plan_last <= after_instance_end && after_instance + 8'd1 == after_instances;
    end
  end

  // Slots are taken in code order, so a word names no slot at or above its side. The
  // reserved slots of a continued batch go in its first vertex flit.
  logic prim_ready;

  assign code_pop = send_prim ? plan_pop : 3'd0;
  assign last_sent = send_prim && plan_last;
  assign prim_ready = streaming && 4'(plan_words) <= stage_count
                      && stage_named[plan_end] <= slots_sent
                      && !(code_first && batch_continued && vertex_first)
                      && (!plan_last || (vertex_done && record_valid));

  logic [1:0] code_carried;
  logic [31:0][7:0] code_window;
  logic [20:0][7:0] code_shifted;
  logic [20:0][7:0] code_field;
  logic [FLIT_BITS-1:0] prim_flit;

  assign code_carried = code_first ? batch_carried : 2'd0;

  always_comb begin
    code_window = '0;
    for (int j = 0; j < 4; j++) begin
      for (int e = 0; e < STAGE; e++) begin
        if (stage_read_select[(e + STAGE - j) % STAGE]) begin
          code_window[8*j +: 8] = code_window[8*j +: 8] | stage_codes[e];
        end
      end
    end
    for (int q = 0; q < 21; q++) begin
      code_shifted[q] = code_window[5'(q) + 5'(code_offset)];
    end
    for (int p = 0; p < 21; p++) begin
      if (5'(p) < 5'(code_carried)) begin
        code_field[p] = 8'(p);
      end else if (5'(p) >= 5'(code_carried) + plan_take) begin
        code_field[p] = 8'd0;
      end else if (code_carried == 2'd0 || p < 1) begin
        code_field[p] = code_shifted[p];
      end else if (code_carried == 2'd1 || p < 2) begin
        code_field[p] = code_shifted[p - 1];
      end else begin
        code_field[p] = code_shifted[p - 2];
      end
    end
  end

  always_comb begin
    prim_flit = '0;
    prim_flit[191:190] = FLIT_PRIM;
    prim_flit[189:185] = 5'(code_carried) + plan_take;
    prim_flit[184:177] = code_instance;
    prim_flit[176] = plan_last;
    prim_flit[167:0] = code_field;
  end

  // HEADER FLIT
  logic [FLIT_BITS-1:0] header_flit;

  always_comb begin
    header_flit = '0;
    header_flit[191:190] = FLIT_HEADER;
    header_flit[189:178] = drain_tag;
    header_flit[177:176] = drain_topology;
    header_flit[175] = drain_continued && start_parity;
    header_flit[150:135] = drain_first_instance;
    header_flit[134:127] = drain_instances;
    header_flit[126:125] = drain_carried;
    header_flit[124] = drain_continued;
    header_flit[123] = drain_wide;
  end

  // ARBITRATION
  // Vertex flits go first, so that codes never wait on a vertex flit that could go, unless
  // the code staging is full and its reads would stop.
  logic stage_full;

  assign stage_full = 4'(stage_count) + 4'(code_arrive) >= 4'(STAGE - 3);
  assign send_vertex = credit_ok && vertex_flit_ready && !(stage_full && prim_ready);
  assign send_prim = credit_ok && prim_ready && !send_vertex;

  // OUTPUT REGISTER
  // The link valid clears with the reset itself, as the top's copy does.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clu_valid <= 1'b0;
    end else begin
      clu_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send_header) begin
      clu_data <= header_flit;
    end else if (send_vertex) begin
      clu_data <= vertex_flit;
    end else if (send_prim) begin
      clu_data <= prim_flit;
    end
  end

  // RETIREMENT
  // Own codes at the head of a continued batch close triangles with the carried codes.
  logic [7:0] prims;

  always_comb begin
    prims = record_prims;
    if (batch_carried == 2'd2 && record_head_good[0]) begin
      prims = prims + 8'd1;
    end
    if (batch_carried != 2'd0 && record_head_good == 2'b11) begin
      prims = prims + 8'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ret_valid <= 1'b0;
    end else begin
      ret_valid <= drain_done;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_prims <= '0;
    end else if (drain_done) begin
      ret_prims <= 16'(prims);
    end
  end

endmodule
