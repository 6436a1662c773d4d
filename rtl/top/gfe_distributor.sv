// Distributor that cuts draws into batches and issues them to the slices in turn.
module gfe_distributor
  import gfe_top_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // draw commands
  input  logic draw_valid,
  input  logic [gfe_pkg::DRAW_BITS-1:0] draw_data,
  output logic draw_pop,

  // batch lengths in force
  input  logic [7:0] list_length [2],
  input  logic [7:0] strip_length [2],
  input  logic [7:0] fan_length [2],

  // slices and clusters
  input  logic [gfe_pkg::SLICES-1:0] slot_freed,
  input  logic [2:0] freed_slot [gfe_pkg::SLICES],
  input  logic [$clog2(gfe_pkg::CLUSTER_CREDITS + 1)-1:0] credits [gfe_pkg::SLICES],

  // row commands: batch descriptors
  output logic command_valid,
  output logic command_row,
  output logic [gfe_pkg::ROW_SLICES-1:0] command_dest,
  output logic [gfe_pkg::CMD_BITS-1:0] command_data,

  // line loads
  input  logic [1:0] table_free,
  input  logic [ENTRY_BITS-1:0] free_entry [2],
  output logic [1:0] allocate,
  output load_t allocate_load,

  // order queue and start states
  input  logic order_released,          // a record left the scoreboard
  output logic order_push,
  output order_t order_record,
  input  logic start_full,
  output logic start_push,
  output start_job_t start_job
);

  localparam int SLICES = gfe_pkg::SLICES;

  // DRAW
  logic [4:0] draw_offset;              // position of the first index in its line
  logic [gfe_pkg::LINE_ADDR_BITS-1:0] draw_line;
  logic [23:0] draw_count;
  logic [15:0] draw_instances;
  logic [1:0] draw_topology;
  logic draw_wide;
  logic draw_restart_enable;
  logic [31:0] draw_restart;
  logic [11:0] draw_tag;
  logic [7:0] draw_length;              // L of the draw's topology and index size
  logic strip_or_fan;

  // fields of the incoming command
  logic [39:0] in_base;
  logic [23:0] in_count;
  logic [15:0] in_instances;
  logic [31:0] in_restart;
  logic [1:0] in_topology;
  logic in_wide;
  logic in_restart_enable;
  logic [11:0] in_tag;
  logic [4:0] in_offset;
  logic [8:0] in_capacity;
  logic in_fits;
  logic [7:0] in_length;

  assign in_base = draw_data[39:0];
  assign in_count = draw_data[63:40];
  assign in_instances = (draw_data[79:64] == 16'd0) ? 16'd1 : draw_data[79:64];
  assign in_topology = (draw_data[113:112] == 2'd3) ? gfe_pkg::TOPO_LIST : draw_data[113:112];
  assign in_wide = draw_data[114];
  assign in_restart = in_wide ? draw_data[111:80] : {16'd0, draw_data[95:80]};
  assign in_restart_enable = draw_data[115] & (in_topology != gfe_pkg::TOPO_LIST);
  assign in_tag = draw_data[127:116];
  assign in_offset = in_wide ? {1'b0, in_base[5:2]} : in_base[5:1];
  assign in_capacity = in_wide ? 9'd128 : 9'd256;

  // An instanced draw whose indices fit one slot is loaded once and replayed.
  assign in_fits = (in_instances != 16'd1) & (in_count <= 24'd255) & ((9'(in_offset) + in_count[8:0]) <= in_capacity);

  always_comb begin
    case (in_topology)
      gfe_pkg::TOPO_STRIP: in_length = strip_length[in_wide];
      gfe_pkg::TOPO_FAN: in_length = fan_length[in_wide];
      default: in_length = list_length[in_wide];
    endcase
  end

  assign strip_or_fan = draw_topology != gfe_pkg::TOPO_LIST;

  // CUTTING STATE
  typedef enum logic [2:0] {
    IDLE,
    DIVIDE,
    LENGTH,
    SPAN,
    RUN
  } state_t;

  state_t state;
  logic [4:0] offset;
  logic [gfe_pkg::LINE_ADDR_BITS-1:0] line;
  logic [23:0] remaining;
  logic [15:0] instance_number;
  logic first;
  logic [8:0] cut_length;
  logic cut_last;

  // BATCH WAITING FOR ITS SLICE
  typedef struct packed {
    logic [gfe_pkg::LINE_ADDR_BITS-1:0] line;
    logic [2:0] last_line;
    logic [4:0] offset;
    logic [4:0] last_position;
    logic [7:0] length;
    logic continued;
    logic scanned;
    logic draw_end;
    logic [15:0] first_instance;
    logic [7:0] instances;
    logic run;                          // run of an instanced draw
    logic replay;
    logic keep;
    logic last_first_run;               // the draw's row loads follow it
  } batch_t;

  batch_t batch;
  batch_t next_batch;
  logic batch_valid;
  logic issue;
  logic load_batch;
  logic loads_pending;                  // row loads of an instanced draw wait

  // LONGEST BATCH FROM HERE
  // The room left in the slot is kept beside the offset, so the length
  // compare does not wait for it.
  logic [8:0] room;
  logic [8:0] room_cut;
  logic [8:0] limit;
  logic [8:0] cut_limit;
  logic last_instance;

  function automatic logic [8:0] room_after(input logic [4:0] position, input logic wide);
    return (wide ? 9'd128 : 9'd256) - 9'(position);
  endfunction

  function automatic logic [8:0] cut_room(input logic [8:0] free, input logic list);
    return list ? down_to_three(free) : free;
  endfunction

  assign limit = (9'(draw_length) < room) ? 9'(draw_length) : room;
  assign cut_limit = (9'(draw_length) < room_cut) ? 9'(draw_length) : room_cut;

  // LINES OF THE BATCH
  logic [8:0] span;
  logic [8:0] end_index;
  logic [3:0] lines_advanced;
  logic [4:0] next_offset;

  assign span = 9'(offset) + cut_length;
  assign end_index = span - 9'd1;
  assign lines_advanced = draw_wide ? span[7:4] : span[8:5];
  assign next_offset = draw_wide ? {1'b0, span[3:0]} : span[4:0];

  // RUNS OF AN INSTANCED DRAW
  logic [7:0] run_instances;            // instances in a full run
  logic [3:0] run_index;                // runs prepared, counted up to 8
  logic [15:0] left;                    // instances from the next run on
  logic run_last;
  logic [2:0] fit_last_line;
  logic [4:0] fit_last_position;
  logic [8:0] fit_end;
  logic divide_start;
  logic divide_done;
  logic [7:0] divide_quotient;

  assign run_last = left <= 16'(run_instances);
  assign fit_end = 9'(offset) + draw_count[8:0] - 9'd1;

  gfe_divider #(
    .DIVIDEND_BITS(8),
    .DIVISOR_BITS(8)
  ) run_divider (
    .clk(clk),
    .rst_n(rst_n),
    .start(divide_start),
    .dividend(8'd255),
    .divisor(draw_count[7:0]),
    .busy(),
    .done(divide_done),
    .quotient(divide_quotient)
  );

  always_comb begin
    next_batch = batch;
    if (state == RUN) begin
      next_batch.offset = offset;
      next_batch.length = draw_count[7:0];
      next_batch.continued = 1'b0;
      next_batch.scanned = 1'b0;
      next_batch.draw_end = run_last;
      next_batch.first_instance = instance_number;
      next_batch.instances = run_last ? left[7:0] : run_instances;
      next_batch.run = 1'b1;
      next_batch.replay = run_index[3];
      next_batch.keep = left > {5'd0, run_instances, 3'd0};
      next_batch.last_first_run = ~run_index[3] & ((run_index == 4'd7) | run_last);
    end else begin
      next_batch.line = line;
      next_batch.last_line = draw_wide ? end_index[6:4] : end_index[7:5];
      next_batch.offset = offset;
      next_batch.last_position = draw_wide ? {1'b0, end_index[3:0]} : end_index[4:0];
      next_batch.length = cut_length[7:0];
      next_batch.continued = strip_or_fan & ~first;
      next_batch.scanned = strip_or_fan & ~cut_last;
      next_batch.draw_end = cut_last & last_instance;
      next_batch.first_instance = instance_number;
      next_batch.instances = 8'd1;
      next_batch.run = 1'b0;
      next_batch.replay = 1'b0;
      next_batch.keep = 1'b0;
      next_batch.last_first_run = 1'b0;
    end
  end

  // A batch moves up only into an empty register, which keeps the issue
  // decision off the cutting state.
  assign load_batch = ((state == SPAN) | (state == RUN)) & ~batch_valid;
  assign draw_pop = (state == IDLE) & draw_valid & ~batch_valid & ~loads_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      batch_valid <= 1'b0;
      divide_start <= 1'b0;
    end else begin
      divide_start <= 1'b0;
      if (load_batch) begin
        batch_valid <= 1'b1;
      end else if (issue) begin
        batch_valid <= 1'b0;
      end
      case (state)
        IDLE: begin
          if (draw_pop && in_count != 24'd0) begin
            state <= in_fits ? DIVIDE : LENGTH;
            divide_start <= in_fits;
          end
        end
        DIVIDE: begin
          if (divide_done) begin
            state <= RUN;
          end
        end
        LENGTH: begin
          state <= SPAN;
        end
        SPAN: begin
          if (load_batch) begin
            state <= (cut_last & last_instance) ? IDLE : LENGTH;
          end
        end
        RUN: begin
          if (load_batch & run_last) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (draw_pop) begin
      draw_offset <= in_offset;
      draw_line <= in_base[39:6];
      draw_count <= in_count;
      draw_instances <= in_instances;
      draw_topology <= in_topology;
      draw_wide <= in_wide;
      draw_restart_enable <= in_restart_enable;
      draw_restart <= in_restart;
      draw_tag <= in_tag;
      draw_length <= in_length;
      offset <= in_offset;
      room <= room_after(in_offset, in_wide);
      room_cut <= cut_room(room_after(in_offset, in_wide), in_topology == gfe_pkg::TOPO_LIST);
      line <= in_base[39:6];
      remaining <= in_count;
      instance_number <= 16'd0;
      left <= in_instances;
      last_instance <= in_instances == 16'd1;
      first <= 1'b1;
      run_index <= 4'd0;
    end
    if (state == DIVIDE) begin
      run_instances <= divide_quotient;
      fit_last_line <= draw_wide ? fit_end[6:4] : fit_end[7:5];
      fit_last_position <= draw_wide ? {1'b0, fit_end[3:0]} : fit_end[4:0];
    end
    if (state == LENGTH) begin
      cut_last <= remaining <= 24'(limit);
      cut_length <= (remaining <= 24'(limit)) ? remaining[8:0] : cut_limit;
    end
    if ((state == SPAN) && load_batch) begin
      if (cut_last) begin
        offset <= draw_offset;
        room <= room_after(draw_offset, draw_wide);
        room_cut <= cut_room(room_after(draw_offset, draw_wide), ~strip_or_fan);
        line <= draw_line;
        remaining <= draw_count;
        instance_number <= instance_number + 16'd1;
        last_instance <= (instance_number + 16'd2) == draw_instances;
        first <= 1'b1;
      end else begin
        offset <= next_offset;
        room <= room_after(next_offset, draw_wide);
        room_cut <= cut_room(room_after(next_offset, draw_wide), ~strip_or_fan);
        line <= line + gfe_pkg::LINE_ADDR_BITS'(lines_advanced);
        remaining <= remaining - 24'(cut_length);
        first <= 1'b0;
      end
    end
    if ((state == RUN) && load_batch) begin
      instance_number <= instance_number + 16'(run_instances);
      left <= left - 16'(run_instances);
      if (!run_index[3]) begin
        run_index <= run_index + 4'd1;
      end
    end
    if (load_batch) begin
      batch <= next_batch;
    end
  end

  // ISSUE
  // Batch k after reset goes to slice k mod 8, which is waited for.
  logic [2:0] turn;
  logic row;
  logic [1:0] position;
  logic [7:0] free_slots [SLICES];
  logic [2:0] kept_slot [SLICES];
  logic [7:0] slot_mask;
  logic [7:0] other_macro_mask;
  logic last_macro [SLICES];             // macro of the slice's last new slot
  logic [2:0] new_slot;
  logic [2:0] slot;
  logic has_slot;
  logic credit_ok;
  logic [SLICES-1:0] has_credit;
  logic [$clog2(gfe_pkg::ORDER_DEPTH):0] orders_held;
  logic order_full;
  logic table_ok;
  logic start_ok;
  logic wants_start;
  logic [gfe_pkg::ROW_SLICES-1:0] load_dest [2];
  logic [3*gfe_pkg::ROW_SLICES-1:0] load_slots [2];

  assign row = turn[2];
  assign position = turn[1:0];
  assign slot_mask = free_slots[turn];
  // Alternate a slice's loads between its two batch-buffer macros, so that one
  // is read while the other is written.
  assign other_macro_mask = slot_mask & (last_macro[turn] ? 8'h0f : 8'hf0);
  assign new_slot = (|other_macro_mask) ? lowest(other_macro_mask) : lowest(slot_mask);
  assign slot = batch.replay ? kept_slot[turn] : new_slot;
  assign has_slot = batch.replay | (|slot_mask);
  assign credit_ok = has_credit[turn];
  assign table_ok = batch.run | table_free[row];
  assign wants_start = ~batch.run & (batch.continued | batch.scanned);
  assign start_ok = ~wants_start | ~start_full;
  assign issue = batch_valid & ~loads_pending & has_slot & credit_ok & ~order_full & table_ok & start_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= 3'd0;
      for (int n = 0; n < SLICES; n++) begin
        free_slots[n] <= 8'd0;
        last_macro[n] <= 1'b1;
      end
    end else begin
      if (issue) begin
        turn <= turn + 3'd1;
      end
      if (issue && !batch.replay) begin
        last_macro[turn] <= new_slot[2];
      end
      for (int n = 0; n < SLICES; n++) begin
        for (int s = 0; s < 8; s++) begin
          if (slot_freed[n] && freed_slot[n] == 3'(s)) begin
            free_slots[n][s] <= 1'b1;
          end else if (issue && !batch.replay && turn == 3'(n) && new_slot == 3'(s)) begin
            free_slots[n][s] <= 1'b0;
          end
        end
      end
    end
  end

  // CREDITS AND ORDER QUEUE ROOM
  // The credit counts arrive some cycles old from the cluster ports, which
  // only delays an issue, because each slice keeps its own credit count for
  // the link. Orders are counted here from issue until the scoreboard
  // reports them released, so records on their way east are counted too.
  always_ff @(posedge clk) begin
    for (int n = 0; n < SLICES; n++) begin
      has_credit[n] <= credits[n] >= ($clog2(gfe_pkg::CLUSTER_CREDITS + 1))'(MIN_CREDITS);
    end
  end

  assign order_full = orders_held == ($clog2(gfe_pkg::ORDER_DEPTH) + 1)'(gfe_pkg::ORDER_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      orders_held <= '0;
    end else begin
      orders_held <= orders_held + ($clog2(gfe_pkg::ORDER_DEPTH) + 1)'(issue)
                     - ($clog2(gfe_pkg::ORDER_DEPTH) + 1)'(order_released);
    end
  end

  always_ff @(posedge clk) begin
    if (issue & batch.run & ~batch.replay) begin
      kept_slot[turn] <= new_slot;
    end
  end

  // ROW LOADS OF AN INSTANCED DRAW
  // Each row is fetched once, after the last first run, and its lines go to
  // every slice of the row that holds a first run.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loads_pending <= 1'b0;
      load_dest[0] <= '0;
      load_dest[1] <= '0;
    end else begin
      if (issue & batch.run & ~batch.replay) begin
        load_dest[row][position] <= 1'b1;
        if (batch.last_first_run) begin
          loads_pending <= 1'b1;
        end
      end else if (loads_pending) begin
        if (load_dest[0] != '0) begin
          if (table_free[0]) begin
            load_dest[0] <= '0;
          end
        end else if (load_dest[1] != '0) begin
          if (table_free[1]) begin
            load_dest[1] <= '0;
          end
        end else begin
          loads_pending <= 1'b0;
        end
      end
    end
  end

  // Each position's field is written through a constant part-select. A
  // variable one reads into synthesis as a shift by a negative amount, which
  // a simulator of the netlist can place in the wrong bits.
  always_ff @(posedge clk) begin
    for (int p = 0; p < gfe_pkg::ROW_SLICES; p++) begin
      if (issue && batch.run && !batch.replay && position == 2'(p)) begin
        load_slots[row][3*p +: 3] <= new_slot;
      end
    end
  end

  // OUTPUT REGISTERS
  logic load_row;
  logic load_go;

  assign load_row = load_dest[0] == '0;
  assign load_go = loads_pending & (load_dest[load_row] != '0) & table_free[load_row];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      order_push <= 1'b0;
      start_push <= 1'b0;
      allocate <= 2'b00;
    end else begin
      command_valid <= issue;
      order_push <= issue;
      start_push <= issue & wants_start;
      allocate[0] <= (issue & ~batch.run & ~row) | (load_go & ~load_row);
      allocate[1] <= (issue & ~batch.run & row) | (load_go & load_row);
    end
  end

  always_ff @(posedge clk) begin
    command_row <= row;
    command_dest <= gfe_pkg::ROW_SLICES'(1) << position;
    command_data <= {1'b0, slot, draw_topology, draw_wide, draw_restart_enable, draw_restart,
                     batch.length, batch.offset, batch.continued, batch.keep, batch.replay,
                     batch.instances, batch.first_instance, draw_tag, 36'd0};
    order_record <= '{slice: turn, tag: draw_tag, draw_end: batch.draw_end,
                      first_instance: batch.first_instance, instances: batch.instances};
    start_job <= '{row: row, entry: free_entry[row], position: position, slot: slot,
                   fan: draw_topology == gfe_pkg::TOPO_FAN, continued: batch.continued,
                   scanned: batch.scanned};
    if (loads_pending) begin
      allocate_load <= '{address: draw_line, last_line: fit_last_line, offset: draw_offset,
                         last_position: fit_last_position, dest: load_dest[load_row],
                         slots: load_slots[load_row], position: 2'd0, slot: 3'd0,
                         wide: draw_wide, restart_enable: 1'b0,
                         restart: '0, scan: 1'b0, shared: 1'b1};
    end else begin
      allocate_load <= '{address: batch.line, last_line: batch.last_line, offset: batch.offset,
                         last_position: batch.last_position,
                         dest: gfe_pkg::ROW_SLICES'(1) << position,
                         slots: (3 * gfe_pkg::ROW_SLICES)'(slot) << (3 * position),
                         position: position, slot: slot, wide: draw_wide, restart_enable: draw_restart_enable,
                         restart: draw_restart, scan: batch.scanned, shared: 1'b0};
    end
  end

endmodule
