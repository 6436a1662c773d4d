package gfe_ref_pkg;

  import gfe_pkg::*;

  // INDEX MEMORY
  class gfe_index_memory;
    bit [7:0] bytes [bit [39:0]];               // unwritten bytes read as 0

    function void clear();
      bytes.delete();
    endfunction

    function void write_byte(bit [39:0] byte_address, bit [7:0] value);
      bytes[byte_address] = value;
    endfunction

    function bit [7:0] read_byte(bit [39:0] byte_address);
      if (bytes.exists(byte_address))
        return bytes[byte_address];
      return 8'h00;
    endfunction

    function void write_index(bit [39:0] byte_address, bit [31:0] value, bit wide);
      int size;
      size = wide ? 4 : 2;
      for (int k = 0; k < size; k++)
        write_byte(byte_address + 40'(k), value[8*k +: 8]);
    endfunction

    function bit [31:0] read_index(bit [39:0] byte_address, bit wide);
      bit [31:0] value;
      int size;
      value = '0;
      size = wide ? 4 : 2;
      for (int k = 0; k < size; k++)
        value[8*k +: 8] = read_byte(byte_address + 40'(k));
      return value;
    endfunction

    function void write_indices(bit [39:0] base, bit [31:0] values[$], bit wide);
      int size;
      size = wide ? 4 : 2;
      foreach (values[i])
        write_index(base + 40'(i * size), values[i], wide);
    endfunction

    function bit [LINE_BITS-1:0] read_line(bit [LINE_ADDR_BITS-1:0] line_address);
      bit [LINE_BITS-1:0] line;
      for (int k = 0; k < 64; k++)
        line[8*k +: 8] = read_byte({line_address, 6'd0} + 40'(k));
      return line;
    endfunction
  endclass

  // ONE BATCH AS ISSUED
  class gfe_ref_batch;
    int number;                                 // issue order since the model's reset
    int slice;
    bit [CMD_BITS-1:0] descriptor;              // slot field left 0
    bit continued;
    bit [CMD_BITS-1:0] start_state;             // continued batches only, slot field left 0
    bit load;                                   // lines follow the descriptor
    bit keep;
    bit replay;
    bit [LINE_ADDR_BITS-1:0] lines[$];          // line k of the slot, in order
    bit [1:0] topology;
    bit wide;
    int count;                                  // own indices of one instance
    int offset;
    int first_instance;
    int instances;
    int carried;
    bit parity;
    bit [31:0] indices[$];                      // own indices of one instance
    bit [7:0] codes[$];                         // code streams of all instances
    bit [31:0] vertex_values[$];                // vertex list in slot order
    int vertices;
    bit [15:0] prims;
    bit draw_end;
    bit [FLIT_BITS-1:0] header;
    bit [FLIT_BITS-1:0] vertex_flits[$];
    bit [FLIT_BITS-1:0] prim_flits[$];
    int prim_needs[$];                          // vertex flits that must precede each primitive flit
    bit [FLIT_BITS-1:0] flits[$];               // one legal order: header, vertex flits, primitive flits
    bit [RAST_BITS-1:0] record;

    function bit [CMD_BITS-1:0] descriptor_for(bit [2:0] slot);
      bit [CMD_BITS-1:0] command;
      command = descriptor;
      command[126:124] = slot;
      return command;
    endfunction

    function bit [CMD_BITS-1:0] start_state_for(bit [2:0] slot);
      bit [CMD_BITS-1:0] command;
      command = start_state;
      command[126:124] = slot;
      return command;
    endfunction
  endclass

  // FLITS OF ONE SLICE
  // Vertex and primitive flits of a batch may interleave, so each kind is checked in its own order.
  class gfe_flit_checker;
    gfe_ref_batch pending[$];
    bit header_taken;
    int vertex_taken;
    int prim_taken;

    function void clear();
      pending.delete();
      header_taken = 1'b0;
      vertex_taken = 0;
      prim_taken = 0;
    endfunction

    function void add(gfe_ref_batch batch);
      pending.push_back(batch);
    endfunction

    function bit idle();
      return pending.size() == 0;
    endfunction

    function gfe_ref_batch current();
      return (pending.size() > 0) ? pending[0] : null;
    endfunction

    // Returns an empty string for the expected flit, else what was wrong. The batch that the
    // flit ends is returned in finished.
    function string take(bit [FLIT_BITS-1:0] flit, output gfe_ref_batch finished);
      gfe_ref_batch batch;
      string problem;
      finished = null;
      problem = "";
      if (pending.size() == 0)
        return $sformatf("flit %h with no batch due", flit);
      batch = pending[0];

      if (!header_taken) begin
        header_taken = 1'b1;
        if (flit !== batch.header)
          problem = $sformatf("batch %0d header\n  expected %h\n  got      %h", batch.number, batch.header, flit);
      end else if (flit[191:190] == FLIT_VERTEX && vertex_taken < batch.vertex_flits.size()) begin
        if (flit !== batch.vertex_flits[vertex_taken])
          problem = $sformatf("batch %0d vertex flit %0d of %0d\n  expected %h\n  got      %h", batch.number,
                              vertex_taken, batch.vertex_flits.size(), batch.vertex_flits[vertex_taken], flit);
        vertex_taken++;
      end else if (flit[191:190] == FLIT_PRIM && prim_taken < batch.prim_flits.size()) begin
        if (vertex_taken < batch.prim_needs[prim_taken])
          problem = $sformatf("batch %0d primitive flit %0d sent after %0d of the %0d vertex flits it needs",
                              batch.number, prim_taken, vertex_taken, batch.prim_needs[prim_taken]);
        else if (flit !== batch.prim_flits[prim_taken])
          problem = $sformatf("batch %0d primitive flit %0d of %0d\n  expected %h\n  got      %h", batch.number,
                              prim_taken, batch.prim_flits.size(), batch.prim_flits[prim_taken], flit);
        prim_taken++;
      end else begin
        problem = $sformatf("batch %0d: flit %h of kind %0d not due (header sent, %0d of %0d vertex, %0d of %0d primitive flits)",
                            batch.number, flit, flit[191:190], vertex_taken, batch.vertex_flits.size(), prim_taken,
                            batch.prim_flits.size());
      end

      if (prim_taken == batch.prim_flits.size()) begin
        finished = pending.pop_front();
        header_taken = 1'b0;
        vertex_taken = 0;
        prim_taken = 0;
      end
      return problem;
    endfunction
  endclass

  // IN-ORDER MODEL OF THE BLOCK
  class gfe_ref_model;
    bit [7:0] est_list;
    bit [7:0] est_strip;
    bit [7:0] est_fan;
    bit [7:0] vert_budget;
    int slice_count;                            // slices in the round-robin, 8 in the block

    int batch_count;
    bit [FLIT_BITS-1:0] expected_flits[SLICES][$];  // one legal order per slice
    gfe_flit_checker checkers[SLICES];
    bit [RAST_BITS-1:0] expected_records[$];
    gfe_ref_batch batches[$];

    // decoded draw
    protected bit [39:0] base;
    protected int count;
    protected int instances;
    protected bit [31:0] restart;
    protected bit [1:0] topology;
    protected bit wide;
    protected bit restart_en;
    protected bit [11:0] tag;
    protected int size;
    protected int per_line;
    protected int per_slot;

    // tag banks of the epoch in progress
    protected bit tag_valid [BANKS][SETS];
    protected bit [31:0] tag_value [BANKS][SETS];
    protected bit [7:0] tag_slot [BANKS][SETS];

    function new();
      slice_count = SLICES;
      config_reset();
      reset();
    endfunction

    function void config_reset();
      est_list = 8'd32;
      est_strip = 8'd128;
      est_fan = 8'd128;
      vert_budget = 8'd96;
    endfunction

    function void reset();
      batch_count = 0;
      foreach (expected_flits[n]) begin
        expected_flits[n].delete();
        if (checkers[n] == null)
          checkers[n] = new();
        checkers[n].clear();
      end
      expected_records.delete();
      batches.delete();
    endfunction

    // BATCH LENGTH
    function int batch_length(bit [1:0] topology_code, bit wide_indices);
      int estimate;
      int budget;
      int raw;
      int cap;
      int length;
      int unit;

      case (topology_code)
        TOPO_STRIP: estimate = int'(est_strip);
        TOPO_FAN: estimate = int'(est_fan);
        default: estimate = int'(est_list);
      endcase
      if (estimate == 0)
        estimate = 1;
      budget = (vert_budget == 0) ? 1 : int'(vert_budget);
      raw = budget * 128 / estimate;

      cap = (topology_code == TOPO_STRIP || topology_code == TOPO_FAN) ? STRIP_CAP : LIST_CAP;
      if (wide_indices && cap > WIDE_CAP)
        cap = WIDE_CAP;
      length = (raw < cap) ? raw : cap;

      if (topology_code == TOPO_STRIP || topology_code == TOPO_FAN) begin
        // A budget far below the estimate gives raw = 0, which would never advance.
        if (length < 1)
          length = 1;
      end else begin
        unit = wide_indices ? 48 : 96;
        if (length >= unit)
          length -= length % unit;
        else
          length -= length % 3;
        if (length < 3)
          length = 3;
      end
      return length;
    endfunction

    function bit is_restart(bit [31:0] value);
      if (!restart_en || topology == TOPO_LIST)
        return 1'b0;
      if (wide)
        return value == restart;
      return value[15:0] == restart[15:0];
    endfunction

    // DRAW
    function void draw(bit [DRAW_BITS-1:0] command, gfe_index_memory memory);
      int first_offset;
      int runs_size;

      base = command[39:0];
      count = int'(command[63:40]);
      instances = int'(command[79:64]);
      restart = command[111:80];
      topology = command[113:112];
      wide = command[114];
      restart_en = command[115];
      tag = command[127:116];
      if (topology == 2'd3)
        topology = TOPO_LIST;
      if (instances == 0)
        instances = 1;
      size = wide ? 4 : 2;
      per_line = 64 / size;
      per_slot = 512 / size;

      if (count == 0)
        return;

      first_offset = int'((base / 40'(size)) % 40'(per_line));
      if (instances > 1 && count <= 255 && first_offset + count <= per_slot) begin
        runs_size = 255 / count;
        instanced_runs(memory, runs_size, first_offset);
      end else begin
        for (int i = 0; i < instances; i++)
          cut_instance(memory, i, i == instances - 1);
      end
    endfunction

    // CUTTING
    protected function void cut_instance(gfe_index_memory memory, int instance_number, bit last_instance);
      bit [31:0] values[$];
      int length_limit;
      int position;
      int segment_start;

      for (int p = 0; p < count; p++)
        values.push_back(memory.read_index(base + 40'(p * size), wide));
      length_limit = batch_length(topology, wide);

      position = 0;
      segment_start = 0;
      while (position < count) begin
        gfe_ref_batch batch;
        int offset;
        int length;
        bit last;
        bit [31:0] own[$];

        offset = int'((base / 40'(size) + 40'(position)) % 40'(per_line));
        length = length_limit;
        if (per_slot - offset < length)
          length = per_slot - offset;
        if (count - position < length)
          length = count - position;
        last = (position + length == count);
        if (topology == TOPO_LIST && !last)
          length -= length % 3;

        batch = new();
        batch.continued = (topology != TOPO_LIST) && (position > 0);
        batch.load = 1'b1;
        batch.offset = offset;
        batch.count = length;
        batch.first_instance = instance_number;
        batch.instances = 1;
        batch.draw_end = last_instance && (position + length == count);
        for (int k = 0; k < (offset + length + per_line - 1) / per_line; k++)
          batch.lines.push_back(LINE_ADDR_BITS'(((base + 40'(position * size)) >> 6) + 40'(k)));
        for (int k = 0; k < length; k++)
          own.push_back(values[position + k]);

        if (batch.continued)
          start_state(batch, values, segment_start, position);

        finish_batch(batch, own);

        for (int k = 0; k < length; k++)
          if (is_restart(values[position + k]))
            segment_start = position + k + 1;
        position += length;
      end
    endfunction

    protected function void instanced_runs(gfe_index_memory memory, int runs_size, int first_offset);
      bit [31:0] own[$];
      int runs;
      int first_batch;

      for (int p = 0; p < count; p++)
        own.push_back(memory.read_index(base + 40'(p * size), wide));
      runs = (instances + runs_size - 1) / runs_size;
      first_batch = batch_count;

      for (int j = 0; j < runs; j++) begin
        gfe_ref_batch batch;
        batch = new();
        batch.load = (j < slice_count);
        batch.replay = !batch.load;
        batch.keep = (j + slice_count < runs);
        batch.offset = first_offset;
        batch.count = count;
        batch.first_instance = j * runs_size;
        batch.instances = (instances - j * runs_size < runs_size) ? instances - j * runs_size : runs_size;
        batch.draw_end = (j == runs - 1);
        if (batch.load)
          for (int k = 0; k < (first_offset + count + per_line - 1) / per_line; k++)
            batch.lines.push_back(LINE_ADDR_BITS'((base >> 6) + 40'(k)));
        finish_batch(batch, own);
      end
    endfunction

    // START STATE
    protected function void start_state(gfe_ref_batch batch, ref bit [31:0] values[$], input int segment_start, input int position);
      int n;
      bit [31:0] carry0;
      bit [31:0] carry1;

      n = position - segment_start;
      carry0 = '0;
      carry1 = '0;
      if (topology == TOPO_STRIP) begin
        if (n >= 2) begin
          carry0 = values[position - 2];
          carry1 = values[position - 1];
        end else if (n == 1) begin
          carry0 = values[position - 1];
        end
      end else begin
        if (n >= 1)
          carry0 = values[segment_start];
        if (n >= 2)
          carry1 = values[position - 1];
      end

      batch.carried = (n >= 2) ? 2 : n;
      batch.parity = (topology == TOPO_STRIP && n >= 2) ? n[0] : 1'b0;
      batch.start_state = '0;
      batch.start_state[127] = 1'b1;
      batch.start_state[123:122] = 2'(batch.carried);
      batch.start_state[121] = batch.parity;
      batch.start_state[63:32] = carry0;
      batch.start_state[31:0] = carry1;
    endfunction

    // REUSE, FLITS AND RECORD
    protected function void finish_batch(gfe_ref_batch batch, bit [31:0] own[$]);
      bit [FLIT_BITS-1:0] header;
      int slot_flit[$];                         // vertex flit that holds each slot
      int per_flit;
      int next_slot;
      int prims;

      batch.topology = topology;
      batch.wide = wide;
      batch.indices = own;
      batch.vertex_values.delete();
      batch.codes.delete();
      batch.vertex_flits.delete();
      batch.prim_flits.delete();
      batch.prim_needs.delete();
      per_flit = wide ? 5 : 10;

      // reserved slots of a continued batch
      next_slot = 0;
      if (batch.continued) begin
        batch.vertex_values.push_back(batch.carried >= 1 ? batch.start_state[63:32] : 32'd0);
        batch.vertex_values.push_back(batch.carried == 2 ? batch.start_state[31:0] : 32'd0);
        next_slot = 2;
      end

      prims = 0;
      for (int i = 0; i < batch.instances; i++) begin
        bit [7:0] codes[$];
        int first_slot;
        int run;

        // new epoch
        foreach (tag_valid[b, s])
          tag_valid[b][s] = 1'b0;
        first_slot = (batch.continued && i == 0) ? 0 : next_slot;
        if (batch.continued) begin
          if (batch.carried >= 1)
            codes.push_back(8'd0);
          if (batch.carried == 2)
            codes.push_back(8'd1);
        end

        foreach (own[k]) begin
          bit [31:0] x;
          int bank;
          int set;
          x = own[k];
          bank = int'(x[2:0]);
          set = int'(6'(x[8:3] ^ x[14:9]));
          if (is_restart(x)) begin
            codes.push_back(RESTART_CODE);
          end else if (tag_valid[bank][set] && tag_value[bank][set] == x) begin
            codes.push_back(tag_slot[bank][set]);
          end else begin
            tag_valid[bank][set] = 1'b1;
            tag_value[bank][set] = x;
            tag_slot[bank][set] = 8'(next_slot);
            codes.push_back(8'(next_slot));
            batch.vertex_values.push_back(x);
            next_slot++;
          end
        end

        // triangles of the instance
        if (topology == TOPO_LIST) begin
          prims += own.size() / 3;
        end else begin
          run = 0;
          foreach (codes[k]) begin
            if (codes[k] == RESTART_CODE) begin
              prims += (run > 2) ? run - 2 : 0;
              run = 0;
            end else begin
              run++;
            end
          end
          prims += (run > 2) ? run - 2 : 0;
        end

        // vertex flits, ten 16-bit or five 32-bit values each
        for (int slot = first_slot; slot < next_slot; slot += per_flit) begin
          bit [FLIT_BITS-1:0] flit;
          int entries;
          entries = (next_slot - slot < per_flit) ? next_slot - slot : per_flit;
          flit = '0;
          flit[191:190] = FLIT_VERTEX;
          flit[189:186] = 4'(entries);
          flit[185:178] = 8'(i);
          for (int e = 0; e < entries; e++) begin
            if (wide)
              flit[32*e +: 32] = batch.vertex_values[slot + e];
            else
              flit[16*e +: 16] = batch.vertex_values[slot + e][15:0];
            slot_flit.push_back(batch.vertex_flits.size());
          end
          batch.vertex_flits.push_back(flit);
        end

        // primitive flits, 21 codes each
        for (int first = 0; first < codes.size(); first += 21) begin
          bit [FLIT_BITS-1:0] flit;
          int entries;
          int needs;
          entries = (codes.size() - first < 21) ? codes.size() - first : 21;
          flit = '0;
          flit[191:190] = FLIT_PRIM;
          flit[189:185] = 5'(entries);
          flit[184:177] = 8'(i);
          needs = 0;
          for (int e = 0; e < entries; e++) begin
            flit[8*e +: 8] = codes[first + e];
            if (codes[first + e] != RESTART_CODE && slot_flit[codes[first + e]] + 1 > needs)
              needs = slot_flit[codes[first + e]] + 1;
          end
          batch.prim_flits.push_back(flit);
          batch.prim_needs.push_back(needs);
        end

        foreach (codes[k])
          batch.codes.push_back(codes[k]);
      end

      batch.vertices = next_slot;
      batch.prims = 16'(prims);

      // descriptor
      batch.descriptor = '0;
      batch.descriptor[123:122] = topology;
      batch.descriptor[121] = wide;
      batch.descriptor[120] = restart_en && topology != TOPO_LIST;
      batch.descriptor[119:88] = wide ? restart : {16'd0, restart[15:0]};
      batch.descriptor[87:80] = 8'(batch.count);
      batch.descriptor[79:75] = 5'(batch.offset);
      batch.descriptor[74] = batch.continued;
      batch.descriptor[73] = batch.keep;
      batch.descriptor[72] = batch.replay;
      batch.descriptor[71:64] = 8'(batch.instances);
      batch.descriptor[63:48] = 16'(batch.first_instance);
      batch.descriptor[47:36] = tag;

      // The last primitive flit follows every vertex flit of the batch.
      batch.prim_flits[batch.prim_flits.size() - 1][176] = 1'b1;
      batch.prim_needs[batch.prim_needs.size() - 1] = batch.vertex_flits.size();

      // header
      header = '0;
      header[191:190] = FLIT_HEADER;
      header[189:178] = tag;
      header[177:176] = topology;
      header[175] = batch.parity;
      header[150:135] = 16'(batch.first_instance);
      header[134:127] = 8'(batch.instances);
      header[126:125] = 2'(batch.carried);
      header[124] = batch.continued;
      header[123] = wide;
      batch.header = header;

      batch.flits.delete();
      batch.flits.push_back(header);
      foreach (batch.vertex_flits[k])
        batch.flits.push_back(batch.vertex_flits[k]);
      foreach (batch.prim_flits[k])
        batch.flits.push_back(batch.prim_flits[k]);

      issue(batch);
    endfunction

    // ROUND-ROBIN ISSUE
    protected function void issue(gfe_ref_batch batch);
      batch.number = batch_count;
      batch.slice = batch_count % slice_count;
      batch_count++;

      batch.record = '0;
      batch.record[63:52] = tag;
      batch.record[51:49] = 3'(batch.slice);
      batch.record[48] = batch.draw_end;
      batch.record[47:32] = batch.prims;
      batch.record[31:16] = 16'(batch.first_instance);
      batch.record[15:8] = 8'(batch.instances);

      foreach (batch.flits[k])
        expected_flits[batch.slice].push_back(batch.flits[k]);
      checkers[batch.slice].add(batch);
      expected_records.push_back(batch.record);
      batches.push_back(batch);
    endfunction
  endclass

  // COMMAND BUILDER
  function automatic bit [DRAW_BITS-1:0] gfe_draw_command(bit [39:0] base, int count, int instances,
                                                          bit [1:0] topology, bit wide, bit restart_en,
                                                          bit [31:0] restart, bit [11:0] tag);
    bit [DRAW_BITS-1:0] command;
    command = '0;
    command[39:0] = base;
    command[63:40] = 24'(count);
    command[79:64] = 16'(instances);
    command[111:80] = restart;
    command[113:112] = topology;
    command[114] = wide;
    command[115] = restart_en;
    command[127:116] = tag;
    return command;
  endfunction

endpackage
