// Line requests and returns of one L2 channel, for the batches of one row.
module gfe_index_fetch
  import gfe_top_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // L2 channel
  output logic l2_req_valid,
  input  logic l2_req_ready,
  output logic [gfe_pkg::LINE_ADDR_BITS-1:0] l2_req_addr,
  input  logic l2_ret_valid,
  output logic l2_ret_ready,
  input  logic [gfe_pkg::LINE_BITS-1:0] l2_ret_data,

  // loads from the distributor
  output logic table_free,
  output logic [ENTRY_BITS-1:0] free_entry,
  input  logic allocate,                // into free_entry of the cycle before
  input  load_t allocate_load,
  input  logic release_valid,           // the start state has read a scanned entry
  input  logic [ENTRY_BITS-1:0] release_entry,

  // to the row bus and the restart scan
  output logic beat_valid,
  output logic [gfe_pkg::ROW_SLICES-1:0] beat_dest,
  output logic [3*gfe_pkg::ROW_SLICES-1:0] beat_slot,
  output logic [2:0] beat_line,
  output logic [gfe_pkg::LINE_BITS-1:0] beat_data,
  output scan_line_t scan_line
);

  localparam int OUTSTANDING = gfe_pkg::L2_OUTSTANDING;
  localparam int POINTER_BITS = $clog2(OUTSTANDING);

  typedef struct packed {
    logic [ENTRY_BITS-1:0] entry;
    logic [2:0] line;
    logic final_line;                           // last line of its load
    logic [gfe_pkg::ROW_SLICES-1:0] dest;
    logic [1:0] position;
    logic [2:0] slot;
    logic scan;
    logic shared;
  } route_t;

  // LOAD TABLE
  // Entries are allocated and retired in order. The four oldest with lines
  // left are the open loads whose lines are requested, so that loads finish
  // one after another rather than all together. The open set is registered
  // and lags by a cycle, which only delays a new load's first request.
  localparam int OPEN = 4;

  load_t loads [ENTRIES];
  logic [ENTRIES-1:0] busy;             // entry allocated
  logic [ENTRIES-1:0] pending;          // lines left to request
  logic [2:0] next_line [ENTRIES];
  logic [ENTRY_BITS-1:0] oldest;
  logic [ENTRY_BITS-1:0] newest;        // next entry to allocate
  logic [ENTRY_BITS:0] allocated;
  logic [ENTRIES-1:0] open;
  logic retire;

  logic [ENTRIES-1:0] open_next;
  logic [ENTRIES-1:0] by_age;
  logic [ENTRIES-1:0] open_by_age;

  // An allocation in flight takes the entry named in the cycle before.
  assign free_entry = newest + ENTRY_BITS'(allocate);
  assign table_free = (allocated + (ENTRY_BITS + 1)'(allocate)) < (ENTRY_BITS + 1)'(ENTRIES);
  assign retire = (allocated != '0) & ~busy[oldest];

  // pending entries from the oldest on, and the first OPEN of them
  assign by_age = ENTRIES'({pending, pending} >> oldest);

  for (genvar i = 0; i < ENTRIES; i++) begin : open_rank
    if (i == 0) begin : first
      assign open_by_age[i] = by_age[i];
    end else begin : later
      assign open_by_age[i] = by_age[i] & ($countones(by_age[i-1:0]) < OPEN);
    end
  end

  assign open_next = ENTRIES'({open_by_age, open_by_age} >> (ENTRY_BITS'(0) - oldest));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest <= '0;
      newest <= '0;
      allocated <= '0;
      open <= '0;
    end else begin
      open <= open_next;
      oldest <= oldest + ENTRY_BITS'(retire);
      newest <= newest + ENTRY_BITS'(allocate);
      allocated <= allocated + (ENTRY_BITS + 1)'(allocate) - (ENTRY_BITS + 1)'(retire);
    end
  end

  // PICK
  // Open loads take turns one line each. A load whose slices took the last
  // request waits while another one can go, so that lines for one slice
  // come back apart and the return side seldom has to hold one. The chosen
  // line is pushed to the port and the outstanding queue on the next cycle.
  logic [ENTRIES-1:0] overlap;
  logic [ENTRIES-1:0] preferred;
  logic [ENTRIES-1:0] choices;
  logic [ENTRIES-1:0] last_pending;
  logic [ENTRY_BITS-1:0] turn;
  logic [ENTRY_BITS-1:0] chosen;
  logic [gfe_pkg::ROW_SLICES-1:0] last_request_dest;
  logic [POINTER_BITS:0] outstanding;   // without the last cycle's request and return
  logic requested;
  logic returned;
  logic room;
  logic pick;
  logic picked_valid;
  logic [ENTRY_BITS-1:0] picked_entry;
  logic [2:0] picked_line;
  logic request;
  logic request_ready;

  for (genvar e = 0; e < ENTRIES; e++) begin : entry_state
    assign overlap[e] = |(loads[e].dest & last_request_dest);
    assign last_pending[e] = next_line[e] == loads[e].last_line;
  end

  assign preferred = pending & open & ~overlap;
  assign choices = (|preferred) ? preferred : pending & open;
  assign chosen = next_after(choices, turn);
  assign room = (outstanding + (POINTER_BITS + 1)'(requested) + (POINTER_BITS + 1)'(picked_valid))
                < (POINTER_BITS + 1)'(OUTSTANDING);
  assign request = picked_valid & request_ready;
  assign pick = (|(pending & open)) & room & (~picked_valid | request_ready);

  // PUSH
  // An entry's address steps on at each pick, so the push is a plain read.
  load_t picked_load;

  assign picked_load = loads[picked_entry];

  gfe_send_port #(
    .WIDTH(gfe_pkg::LINE_ADDR_BITS)
  ) request_port (
    .clk(clk),
    .rst_n(rst_n),
    .push(request),
    .push_ready(request_ready),
    .push_data(picked_load.address),
    .out_valid(l2_req_valid),
    .out_ready(l2_req_ready),
    .out_data(l2_req_addr)
  );

  // OUTSTANDING QUEUE
  // L2 returns in request order, so a queue of routes names each return. The
  // route of a single-slice load carries its destination, so that its entry
  // frees at the last request instead of holding the table for a whole L2
  // latency. A shared load keeps its entry until the last return. Each route
  // is registered once before the queue write, to keep the request decision
  // off the queue's write enables, and carries its destinations, so that the
  // return decision reads no load entry.
  route_t head;
  logic head_valid;
  logic route_push;
  route_t route;
  load_t head_load;
  logic [gfe_pkg::ROW_SLICES-1:0] head_dest;
  logic [3*gfe_pkg::ROW_SLICES-1:0] head_slots;
  logic returned_valid;
  logic [gfe_pkg::LINE_BITS-1:0] returned_data;
  logic pop;
  logic hold;
  logic [gfe_pkg::ROW_SLICES-1:0] last_beat_dest;

  always_ff @(posedge clk) begin
    route <= '{entry: picked_entry, line: picked_line, final_line: picked_line == picked_load.last_line,
               dest: picked_load.shared ? picked_load.dest : gfe_pkg::ROW_SLICES'(1) << picked_load.position,
               position: picked_load.position, slot: picked_load.slot, scan: picked_load.scan,
               shared: picked_load.shared};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      route_push <= 1'b0;
    end else begin
      route_push <= request;
    end
  end

  gfe_queue #(
    .WIDTH($bits(route_t)),
    .DEPTH(OUTSTANDING)
  ) routes (
    .clk(clk),
    .rst_n(rst_n),
    .push(route_push),
    .push_data(route),
    .head_valid(head_valid),
    .head_data(head),
    .pop(pop)
  );

  assign head_load = loads[head.entry];
  assign head_dest = head.dest;
  assign head_slots = head.shared ? head_load.slots : (3 * gfe_pkg::ROW_SLICES)'(head.slot) << (3 * head.position);

  // RETURN
  gfe_line_skid #(
    .WIDTH(gfe_pkg::LINE_BITS)
  ) return_skid (
    .clk(clk),
    .rst_n(rst_n),
    .enable(1'b1),
    .in_valid(l2_ret_valid),
    .in_ready(l2_ret_ready),
    .in_data(l2_ret_data),
    .out_valid(returned_valid),
    .out_data(returned_data),
    .out_pop(pop)
  );

  // A return for a slice that took a line on the previous cycle waits one.
  assign hold = |(head_dest & last_beat_dest);
  assign pop = returned_valid & head_valid & ~hold;

  assign beat_valid = pop;
  assign beat_dest = head_dest;
  assign beat_slot = head_slots;
  assign beat_line = head.line;
  assign beat_data = returned_data;

  assign scan_line.valid = pop & head.scan;
  assign scan_line.entry = head.entry;
  assign scan_line.first = head.line == 3'd0;
  assign scan_line.final_line = head.final_line;
  assign scan_line.low = (head.line == 3'd0) ? head_load.offset : 5'd0;
  assign scan_line.high = head.final_line ? head_load.last_position : {~head_load.wide, 4'hf};

  assign scan_line.wide = head_load.wide;
  assign scan_line.restart_enable = head_load.restart_enable;
  assign scan_line.restart = head_load.restart;

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      requested <= 1'b0;
      returned <= 1'b0;
      picked_valid <= 1'b0;
      turn <= '0;
      last_request_dest <= '0;
      last_beat_dest <= '0;
    end else begin
      requested <= request;
      returned <= pop;
      outstanding <= outstanding + (POINTER_BITS + 1)'(requested) - (POINTER_BITS + 1)'(returned);
      if (pick) begin
        picked_valid <= 1'b1;
        turn <= chosen + 1'b1;
        last_request_dest <= loads[chosen].dest;
      end else if (request) begin
        picked_valid <= 1'b0;
      end
      last_beat_dest <= pop ? head_dest : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      picked_entry <= chosen;
      picked_line <= next_line[chosen];
    end
  end

  // TABLE UPDATE
  // An entry that a start state needs stays allocated until the start-state
  // unit has read its summary.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      pending <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (allocate && newest == ENTRY_BITS'(e)) begin
          busy[e] <= 1'b1;
          pending[e] <= 1'b1;
        end else begin
          if (pick && chosen == ENTRY_BITS'(e) && last_pending[e]) begin
            pending[e] <= 1'b0;
          end
          if (request && picked_entry == ENTRY_BITS'(e) && picked_line == loads[e].last_line
              && !loads[e].scan && !loads[e].shared) begin
            busy[e] <= 1'b0;
          end
          if (pop && head.shared && head.final_line && head.entry == ENTRY_BITS'(e)) begin
            busy[e] <= 1'b0;
          end
          if (release_valid && release_entry == ENTRY_BITS'(e)) begin
            busy[e] <= 1'b0;
          end
        end
      end
    end
  end

  // The entry's contents are written one cycle after the allocation, from a
  // registered copy of the load and one write enable a entry, so that the
  // decode of the next free entry drives eight registers rather than the
  // whole table. The entry is not read in between: its pending flag, set at
  // the allocation, makes it a choice for a pick only once the open set has
  // taken it in, one cycle later, and its busy flag, also set at the
  // allocation, keeps it from retiring.
  logic [ENTRIES-1:0] write_entry;
  load_t write_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_entry <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        write_entry[e] <= allocate && newest == ENTRY_BITS'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    write_load <= allocate_load;
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (write_entry[e]) begin
        loads[e] <= write_load;
        next_line[e] <= 3'd0;
      end else begin
        if (pick && chosen == ENTRY_BITS'(e)) begin
          next_line[e] <= next_line[e] + 1'b1;
        end
        if (request && picked_entry == ENTRY_BITS'(e)) begin
          loads[e].address <= loads[e].address + 1'b1;
        end
      end
    end
  end

endmodule
