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
  input  logic [1:0][3:0] code_bank_side,

  // DESCRIPTOR AND START STATE
  output logic drain_done,
  input  logic [11:0] drain_tag,
  input  logic [1:0] drain_topology,
  input  logic drain_continued,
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
  logic streaming;                                      // header sent, last flit not yet
  logic [3:0] begun;                                    // batches begun and not yet headed
  logic [1:0] carried;
  logic header_ready;
  logic batch_last;

  assign carried = drain_continued ? start_carried : 2'd0;
  assign header_ready = !streaming && begun != 4'd0 && (!drain_continued || start_valid);
  assign send_header = credit_ok && header_ready;
  assign drain_done = send_prim && batch_last;
  assign record_pop = drain_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      streaming <= 1'b0;
      begun <= '0;
    end else begin
      if (send_header) begin
        streaming <= 1'b1;
      end else if (drain_done) begin
        streaming <= 1'b0;
      end
      begun <= begun + 4'(batch_begin) - 4'(send_header);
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
  logic vertex_first;
  logic [7:0] slots_sent;
  logic vertex_done;

  assign vertex_read = !vertex_held[vertex_read_bank];
  assign vertex_done = vertex_instance == drain_instances;

  logic [255:0] word0;
  logic [255:0] word1;
  logic [3:0] side0;
  logic [3:0] side1;
  logic [3:0] count0;
  logic [3:0] count1;
  logic [3:0] left0;
  logic [4:0] both;
  logic need1;
  logic [2:0] vertex_take;
  logic vertex_instance_end;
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

  always_comb begin
    need1 = 1'b0;
    vertex_take = 3'd5;
    vertex_instance_end = 1'b0;
    vertex_used = 2'd0;
    vertex_offset_next = vertex_offset + 3'd5;
    if (side0 != FULL_WORD) begin
      if (left0 <= 4'd5) begin
        vertex_take = 3'(left0);
        vertex_instance_end = 1'b1;
        vertex_used = 2'd1;
        vertex_offset_next = 3'd0;
      end
    end else if (left0 == 4'd5) begin
      vertex_used = 2'd1;
    end else if (left0 < 4'd5) begin
      need1 = 1'b1;
      vertex_used = 2'd1;
      if (side1 != FULL_WORD && both <= 5'd5) begin
        vertex_take = 3'(both);
        vertex_instance_end = 1'b1;
        vertex_used = 2'd2;
        vertex_offset_next = 3'd0;
      end
    end
  end

  assign vertex_step_ready = streaming && !vertex_done && vertex_held[vertex_bank]
                             && (!need1 || vertex_held[!vertex_bank]);
  assign vertex_skip = vertex_step_ready && vertex_take == 3'd0;
  assign vertex_flit_ready = vertex_step_ready && vertex_take != 3'd0;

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
      vertex_first <= 1'b1;
      slots_sent <= '0;
    end else if (vertex_step) begin
      vertex_instance <= vertex_instance + 8'(vertex_instance_end);
      vertex_first <= vertex_first && vertex_skip;
      slots_sent <= slots_sent + 8'(vertex_take);
    end
  end

  // VERTEX FLIT
  logic [15:0][31:0] vertex_window;
  logic [4:0][31:0] entry;
  logic [FLIT_BITS-1:0] vertex_flit;

  assign vertex_window = {word1, word0};

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      entry[k] = 3'(k) < vertex_take ? vertex_window[4'(vertex_offset) + 4'(k)] : 32'd0;
    end
    if (vertex_first && drain_continued) begin
      entry[0] = carried != 2'd0 ? start_carry0 : 32'd0;
      entry[1] = carried == 2'd2 ? start_carry1 : 32'd0;
    end
  end

  always_comb begin
    vertex_flit = '0;
    vertex_flit[191:190] = FLIT_VERTEX;
    vertex_flit[189:187] = vertex_take;
    vertex_flit[186:179] = vertex_instance;
    vertex_flit[159:0] = entry;
  end

  // CODE STAGING
  // Code words are staged in registers, read one a cycle while there is room. The room
  // check ignores words leaving in the same cycle to keep the read request off the flit
  // decision.
  logic [STAGE-1:0][63:0] stage_codes;
  logic [STAGE-1:0][3:0] stage_new;                     // new slots named in each word
  logic [3:0] stage_count;
  logic code_arrive;
  logic code_arrive_bank;
  logic code_read_bank;
  logic [2:0] code_pop;

  assign code_read = 4'(stage_count) + 4'(code_arrive) < 4'(STAGE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_count <= '0;
      code_arrive <= 1'b0;
      code_arrive_bank <= 1'b0;
      code_read_bank <= 1'b0;
    end else begin
      stage_count <= stage_count - 4'(code_pop) + 4'(code_arrive);
      code_arrive <= code_read_grant;
      if (code_read_grant) begin
        code_arrive_bank <= code_read_bank;
        code_read_bank <= !code_read_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < STAGE; i++) begin
      if (4'(i) + 4'(code_pop) < stage_count) begin
        stage_codes[i] <= stage_codes[i + 32'(code_pop)];
        stage_new[i] <= stage_new[i + 32'(code_pop)];
      end else if (code_arrive && 4'(i) + 4'(code_pop) == stage_count) begin
        stage_codes[i] <= code_bank_data[code_arrive_bank];
        stage_new[i] <= code_bank_side[code_arrive_bank];
      end
    end
  end

  // PRIMITIVE FLIT
  logic [2:0] code_offset;
  logic [7:0] code_left;                                // own codes left in the instance
  logic [7:0] code_instance;
  logic code_first;
  logic [7:0] named_before;                             // new slots named by the words already used
  logic [1:0] code_carried;
  logic [4:0] code_room;
  logic [4:0] code_take;
  logic [4:0] code_span;
  logic [2:0] code_words;
  logic code_instance_end;
  logic [4:0][7:0] named_through;
  logic prim_ready;

  assign code_carried = code_first ? carried : 2'd0;
  assign code_room = 5'd21 - 5'(code_carried);
  assign code_take = code_left < 8'(code_room) ? 5'(code_left) : code_room;
  assign code_span = 5'(code_offset) + code_take;
  assign code_words = 3'((6'(code_span) + 6'd7) >> 3);
  assign code_instance_end = 8'(code_take) == code_left;
  assign code_pop = send_prim ? (code_instance_end ? code_words : 3'(code_span >> 3)) : 3'd0;
  assign batch_last = code_instance_end && code_instance + 8'd1 == drain_instances;

  // Slots are taken in code order, so the codes up to the end of a word name exactly the
  // slots counted up to it. Reserved slots of a continued batch count as named.
  always_comb begin
    logic [7:0] running;
    running = named_before + (drain_continued ? 8'd2 : 8'd0);
    for (int j = 0; j <= 4; j++) begin
      named_through[j] = running;
      if (j < 4) begin
        running = running + 8'(stage_new[j]);
      end
    end
  end

  assign prim_ready = streaming && 4'(code_words) <= stage_count
                      && named_through[code_words] <= slots_sent
                      && (!batch_last || (vertex_done && record_valid));

  always_ff @(posedge clk) begin
    if (send_header) begin
      code_offset <= '0;
      code_left <= drain_count;
      code_instance <= '0;
      code_first <= 1'b1;
      named_before <= '0;
    end else if (send_prim) begin
      code_offset <= code_instance_end ? 3'd0 : code_span[2:0];
      code_left <= code_instance_end ? drain_count : code_left - 8'(code_take);
      code_instance <= code_instance + 8'(code_instance_end);
      code_first <= 1'b0;
      named_before <= named_through[code_pop] - (drain_continued ? 8'd2 : 8'd0);
    end
  end

  logic [31:0][7:0] code_window;
  logic [20:0][7:0] code_shifted;
  logic [20:0][7:0] code_field;
  logic [FLIT_BITS-1:0] prim_flit;

  assign code_window = stage_codes[3:0];

  always_comb begin
    for (int q = 0; q < 21; q++) begin
      code_shifted[q] = code_window[5'(q) + 5'(code_offset)];
    end
    for (int p = 0; p < 21; p++) begin
      if (5'(p) < 5'(code_carried)) begin
        code_field[p] = 8'(p);
      end else if (5'(p) < 5'(code_carried) + code_take) begin
        code_field[p] = code_shifted[5'(p) - 5'(code_carried)];
      end else begin
        code_field[p] = 8'd0;
      end
    end
  end

  always_comb begin
    prim_flit = '0;
    prim_flit[191:190] = FLIT_PRIM;
    prim_flit[189:185] = 5'(code_carried) + code_take;
    prim_flit[184:177] = code_instance;
    prim_flit[176] = batch_last;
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
    header_flit[126:125] = carried;
  end

  // ARBITRATION
  // Vertex flits go first, so that codes never wait on a vertex flit that could go, unless
  // the code staging is full and its reads would stop.
  logic stage_full;

  assign stage_full = 4'(stage_count) + 4'(code_arrive) >= 4'(STAGE - 3);
  assign send_vertex = credit_ok && vertex_flit_ready && !(stage_full && prim_ready);
  assign send_prim = credit_ok && prim_ready && !send_vertex;

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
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
  logic retire;
  logic [7:0] retire_prims;

  always_comb begin
    prims = record_prims;
    if (carried == 2'd2 && record_head_good[0]) begin
      prims = prims + 8'd1;
    end
    if (carried != 2'd0 && record_head_good == 2'b11) begin
      prims = prims + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire <= 1'b0;
      ret_valid <= 1'b0;
      ret_prims <= '0;
    end else begin
      retire <= drain_done;
      ret_valid <= retire;
      if (retire) begin
        ret_prims <= 16'(retire_prims);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drain_done) begin
      retire_prims <= prims;
    end
  end

endmodule
