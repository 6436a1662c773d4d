`timescale 1ns / 1ps

module gfe_top_tb;

  import gfe_pkg::*;
  import gfe_ref_pkg::*;

  localparam int RING_LATENCY = 4;              // ring_clk cycles from ring_in to ring_out
  localparam int RESET_SETTLE = 8;              // clk edges of the power-up reset before outputs must be quiet
  localparam int RELEASE_QUIET = 2;             // clk edges after rst_n rises that still show reset
  localparam int RING_RESET_SETTLE = 6;         // the same for ring_out_valid, in ring edges
  localparam int RING_RELEASE_LOOSE = 3;        // ring edges after ring_rst_n rises whose flits may be dropped
  localparam int IDLE_LIMIT = 4000;             // cycles without progress before the watchdog fires

  // RESET SPACINGS
  // Both resets with the core released first, {clk edges from a ring edge to the fall of
  // rst_n, ring_rst_n after rst_n falls, rst_n low}, in clk cycles: 12 of the 1,092
  // combinations of 0-6, 0-11 and 10-22.
  localparam int BOTH_RESETS = 12;
  localparam int BOTH_RESET_SPACINGS [BOTH_RESETS][3] = '{
    '{0, 0, 10}, '{1, 2, 22}, '{2, 4, 15}, '{3, 5, 19}, '{4, 6, 12}, '{5, 3, 21}, '{0, 8, 14}, '{1, 7, 11},
    '{6, 9, 16}, '{5, 10, 18}, '{4, 11, 13}, '{3, 11, 20}
  };
  // A ring reset after a write, {ring cycles after the write leaves ring_out, ring cycles
  // held}: 9 of the 63 pairs of 0-8 and 1-7.
  localparam int WRITE_RESETS = 9;
  localparam int WRITE_RESET_SPACINGS [WRITE_RESETS][2] = '{
    '{0, 5}, '{1, 2}, '{2, 3}, '{3, 1}, '{4, 1}, '{5, 1}, '{6, 7}, '{7, 6}, '{8, 4}
  };
  // A ring reset of 5 ring cycles after a core reset, in clk cycles after rst_n rises: 3 of 0-16.
  localparam int CORE_RING_RESETS = 3;
  localparam int CORE_RING_DELAYS [CORE_RING_RESETS] = '{0, 8, 16};

  localparam bit [6:0] REG_ID = 7'h00;
  localparam bit [6:0] REG_CONTROL = 7'h01;
  localparam bit [6:0] REG_EST_LIST = 7'h02;
  localparam bit [6:0] REG_EST_STRIP = 7'h03;
  localparam bit [6:0] REG_EST_FAN = 7'h04;
  localparam bit [6:0] REG_VERT_BUDGET = 7'h05;
  localparam bit [6:0] REG_STATUS = 7'h06;
  localparam bit [31:0] ID_VALUE = 32'h0bfe0100;

  typedef struct {
    bit [RAST_BITS-1:0] record;
    int slice;
    longint batch_end;                          // batches of its slice up to and including this one
  } record_expect_t;

  typedef struct {
    bit [LINE_ADDR_BITS-1:0] address;
    longint due;
  } l2_return_t;

  typedef struct {
    int batch;
    bit [LINE_ADDR_BITS-1:0] address;
  } line_expect_t;

  typedef struct {
    bit [RING_BITS-1:0] flit;
    bit [31:0] status_mask;                     // STATUS bits that a read reply must match
    bit [31:0] status_value;
  } ring_send_t;

  typedef struct {
    bit valid;
    bit [RING_BITS-1:0] flit;
    bit [RING_BITS-1:0] mask;
    bit loose;                                  // may be dropped by a ring reset
  } ring_expect_t;

  // CLOCKS AND RESETS
  real period_ns = 0.714;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // PORTS
  logic [1:0] l2_req_valid;
  logic [1:0] l2_req_ready = '0;
  logic [LINE_ADDR_BITS-1:0] l2_req_addr [2];
  logic [1:0] l2_ret_valid = '0;
  logic [1:0] l2_ret_ready;
  logic [LINE_BITS-1:0] l2_ret_data [2] = '{default: '0};
  logic draw_valid = 1'b0;
  logic draw_ready;
  logic [DRAW_BITS-1:0] draw_data = '0;
  logic [SLICES-1:0] clu_valid;
  logic [FLIT_BITS-1:0] clu_data [SLICES];
  logic [SLICES-1:0] clu_credit = '0;
  logic rast_valid;
  logic rast_ready = 1'b0;
  logic [RAST_BITS-1:0] rast_data;
  logic ring_in_valid = 1'b0;
  logic [RING_BITS-1:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [RING_BITS-1:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS:0] scan_in = '0;
  logic [SCAN_CHAINS:0] scan_out;

  gfe_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .l2_req0_valid(l2_req_valid[0]),
    .l2_req0_ready(l2_req_ready[0]),
    .l2_req0_addr(l2_req_addr[0]),
    .l2_ret0_valid(l2_ret_valid[0]),
    .l2_ret0_ready(l2_ret_ready[0]),
    .l2_ret0_data(l2_ret_data[0]),
    .l2_req1_valid(l2_req_valid[1]),
    .l2_req1_ready(l2_req_ready[1]),
    .l2_req1_addr(l2_req_addr[1]),
    .l2_ret1_valid(l2_ret_valid[1]),
    .l2_ret1_ready(l2_ret_ready[1]),
    .l2_ret1_data(l2_ret_data[1]),
    .draw_valid(draw_valid),
    .draw_ready(draw_ready),
    .draw_data(draw_data),
    .clu0_valid(clu_valid[0]),
    .clu0_data(clu_data[0]),
    .clu0_credit(clu_credit[0]),
    .clu1_valid(clu_valid[1]),
    .clu1_data(clu_data[1]),
    .clu1_credit(clu_credit[1]),
    .clu2_valid(clu_valid[2]),
    .clu2_data(clu_data[2]),
    .clu2_credit(clu_credit[2]),
    .clu3_valid(clu_valid[3]),
    .clu3_data(clu_data[3]),
    .clu3_credit(clu_credit[3]),
    .clu4_valid(clu_valid[4]),
    .clu4_data(clu_data[4]),
    .clu4_credit(clu_credit[4]),
    .clu5_valid(clu_valid[5]),
    .clu5_data(clu_data[5]),
    .clu5_credit(clu_credit[5]),
    .clu6_valid(clu_valid[6]),
    .clu6_data(clu_data[6]),
    .clu6_credit(clu_credit[6]),
    .clu7_valid(clu_valid[7]),
    .clu7_data(clu_data[7]),
    .clu7_credit(clu_credit[7]),
    .rast_valid(rast_valid),
    .rast_ready(rast_ready),
    .rast_data(rast_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN STATE
  string test_name = "workload";
  int unsigned seed = 1;
  longint cycle = 0;
  int errors = 0;
  bit test_done = 1'b0;
  longint max_cycles = 20000;

  gfe_index_memory memory;
  gfe_ref_model model;

  // PORT BEHAVIOUR
  int l2_latency_min = 40;
  int l2_latency_max = 40;
  int l2_gap_pct = 0;                           // chance that a due return starts a pause
  int l2_req_ready_pct = 100;
  int credit_pct = 100;
  int rast_ready_pct = 100;
  int draw_gap_pct = 0;
  int ring_gap_pct = 0;

  // EXPECTED OUTPUTS
  record_expect_t expected_records [$];
  line_expect_t pending_lines [2][$];           // by channel, each batch's lines in order
  int pending_line_count = 0;
  int line_batch = 0;
  longint batches_issued [SLICES];
  longint batches_sent [SLICES];                // batches whose last flit has gone out
  longint flits_received [SLICES];

  // DRAW DRIVER
  bit [DRAW_BITS-1:0] draw_queue [$];
  longint draws_accepted = 0;
  longint last_accept_cycle = 0;
  logic next_draw_valid;
  logic [DRAW_BITS-1:0] next_draw_data;

  // L2 CHANNELS
  l2_return_t l2_queue [2][$];
  int l2_outstanding [2];
  int l2_pause [2];
  longint l2_last_due [2];
  bit l2_req_waiting [2];
  bit [LINE_ADDR_BITS-1:0] l2_req_waiting_address [2];
  logic [1:0] next_l2_req_ready;
  logic [1:0] next_l2_ret_valid;
  logic [LINE_BITS-1:0] next_l2_ret_data [2];

  // CLUSTER RECEIVERS
  int cluster_held [SLICES];                    // flits received and not yet credited back
  int credits_owed [SLICES];
  logic [SLICES-1:0] next_clu_credit;

  // RASTER SINK
  bit rast_waiting = 1'b0;
  longint records_received = 0;
  logic next_rast_ready;

  // TOTALS
  longint total_flits = 0;
  longint total_records = 0;
  longint total_lines = 0;
  longint total_ring_flits = 0;
  longint total_batches = 0;
  longint total_continued = 0;
  longint total_replayed = 0;

  // CORE RESET TRACKING
  // A clk edge is in reset when rst_n is low at it or has fallen since the edge before,
  // because the reset asserts without waiting for the clock.
  int core_low_edges = 0;
  int core_high_edges = 0;
  bit core_was_reset = 1'b0;
  bit core_started = 1'b0;                      // out of the power-up reset
  bit core_reset_edge = 1'b0;
  int core_reset_falls = 0;
  int core_reset_falls_seen = 0;
  bit ring_holds_draws = 1'b0;                  // the core must wait for the ring to leave reset

  // RATE WINDOW
  longint window_indices = 0;
  longint first_return_cycle = -1;
  longint last_return_cycle = 0;
  longint last_output_cycle = 0;
  longint return_cycles [$];
  realtime return_times [$];
  longint last_progress_cycle = 0;

  // RING
  ring_send_t ring_tx [$];
  ring_expect_t ring_history [$];
  bit [31:0] ring_regs [7];
  bit [31:0] ring_in_status_mask = '0;
  bit [31:0] ring_in_status_value = '0;
  int ring_low_edges = 0;
  int ring_high_edges = 0;
  bit ring_started = 1'b0;
  bit ring_reset_edge = 1'b0;
  int ring_reset_falls = 0;
  int ring_reset_falls_seen = 0;
  longint ring_replies = 0;
  bit ring_send_in_reset = 1'b0;
  bit [31:0] ring_last_reply = '0;
  bit [11:0] next_tag = 12'h001;
  bit [39:0] next_buffer = 40'h0;

  // CLOCKS
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.714;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #1.3;
    forever #2.5 ring_clk = ~ring_clk;
  end

  // REPORTING
  string step = "";                             // the part of the test in progress, for the messages

  function automatic void fail(string message);
    errors++;
    if (errors <= 12)
      $display("BENCH FAIL test=%s seed=%0d cycle=%0d: %s%s", test_name, seed, cycle, step == "" ? "" : {step, ": "},
               message);
  endfunction

  final begin
    if (errors == 0 && test_done)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL test=%s seed=%0d: %0d errors%s", test_name, seed, errors, test_done ? "" : ", not finished");
  end

  function automatic int random_range(int low, int high);
    return low + int'($urandom % unsigned'(high - low + 1));
  endfunction

  function automatic bit chance(int pct);
    return int'($urandom % 100) < pct;
  endfunction

  // EXPECTATIONS OF ONE DRAW
  // The model gives flits and records. Line requests come from its batches, except that an
  // instanced draw that fits one slot is fetched once for each row that takes part.
  function automatic void accept_draw(bit [DRAW_BITS-1:0] command);
    int count;
    int instances;
    int size;
    int offset;
    bit fitting;
    bit [1:0] loaded_rows;

    model.draw(command, memory);

    count = int'(command[63:40]);
    instances = (command[79:64] == 0) ? 1 : int'(command[79:64]);
    size = command[114] ? 4 : 2;
    offset = int'((command[39:0] / 40'(size)) % 40'(64 / size));
    fitting = instances > 1 && count <= 255 && offset + count <= 512 / size;
    window_indices += longint'(count) * longint'(instances);

    if (model.batches.size() != model.expected_records.size())
      fail($sformatf("model gave %0d batches and %0d records", model.batches.size(), model.expected_records.size()));

    loaded_rows = '0;
    foreach (model.batches[k]) begin
      gfe_ref_batch batch;
      int row;
      batch = model.batches[k];
      row = batch.slice / ROW_SLICES;
      if (batch.load && !(fitting && loaded_rows[row])) begin
        foreach (batch.lines[j])
          pending_lines[row].push_back('{line_batch, batch.lines[j]});
        pending_line_count += batch.lines.size();
        line_batch++;
        loaded_rows[row] = 1'b1;
      end
      batches_issued[batch.slice]++;
      total_batches++;
      total_continued += longint'(batch.continued);
      total_replayed += longint'(batch.replay);
      expected_records.push_back('{model.expected_records[k], batch.slice, batches_issued[batch.slice]});
    end
    model.batches.delete();
    model.expected_records.delete();
    for (int n = 0; n < SLICES; n++)
      model.expected_flits[n].delete();
  endfunction

  // FLUSH ON CORE RESET
  // L2, the clusters and the raster distributor reset with the core, so everything in flight goes.
  function automatic void flush_core();
    model.reset();
    for (int n = 0; n < SLICES; n++) begin
      batches_issued[n] = 0;
      batches_sent[n] = 0;
      flits_received[n] = 0;
      cluster_held[n] = 0;
      credits_owed[n] = 0;
    end
    expected_records.delete();
    pending_lines[0].delete();
    pending_lines[1].delete();
    pending_line_count = 0;
    draw_queue.delete();
    for (int r = 0; r < 2; r++) begin
      l2_queue[r].delete();
      l2_outstanding[r] = 0;
      l2_pause[r] = 0;
      l2_last_due[r] = 0;
      l2_req_waiting[r] = 1'b0;
    end
    rast_waiting = 1'b0;
  endfunction

  function automatic bit core_busy();
    bit busy;
    busy = draw_queue.size() > 0 || draw_valid === 1'b1 || expected_records.size() > 0 || pending_line_count > 0;
    for (int n = 0; n < SLICES; n++)
      busy |= !model.checkers[n].idle();
    for (int r = 0; r < 2; r++)
      busy |= l2_queue[r].size() > 0;
    return busy;
  endfunction

  // QUIET OUTPUTS IN RESET
  // Every later reset is checked from its first edge. The power-up reset is given a few
  // edges, because the registers start unknown until the reset has reached them.
  function automatic void check_quiet();
    string when;
    if (core_reset_edge && (core_started || core_low_edges >= RESET_SETTLE))
      when = $sformatf("at clk edge %0d of a core reset", core_low_edges);
    else if (!core_reset_edge && core_was_reset && core_high_edges <= RELEASE_QUIET)
      when = $sformatf("at clk edge %0d after a core reset", core_high_edges);
    else
      return;
    if (l2_req_valid !== 2'b00)
      fail($sformatf("l2_req_valid %b %s", l2_req_valid, when));
    if (l2_ret_ready !== 2'b00)
      fail($sformatf("l2_ret_ready %b %s", l2_ret_ready, when));
    if (draw_ready !== 1'b0)
      fail($sformatf("draw_ready %b %s", draw_ready, when));
    if (clu_valid !== '0)
      fail($sformatf("clu_valid %b %s", clu_valid, when));
    if (rast_valid !== 1'b0)
      fail($sformatf("rast_valid %b %s", rast_valid, when));
  endfunction

  // RASTER SINK
  function automatic void serve_raster();
    next_rast_ready = 1'b0;
    if (core_reset_edge)
      return;
    if (rast_valid === 1'b1) begin
      if (expected_records.size() == 0) begin
        fail($sformatf("record %h with none due", rast_data));
      end else begin
        record_expect_t due;
        due = expected_records[0];
        if (rast_data !== due.record)
          fail($sformatf("record %0d: got %h, expected %h", records_received, rast_data, due.record));
        if (batches_sent[due.slice] < due.batch_end)
          fail($sformatf("record %0d released before the last flit of its batch on cluster %0d", records_received,
                         due.slice));
        if (rast_ready) begin
          void'(expected_records.pop_front());
          records_received++;
          total_records++;
          last_output_cycle = cycle;
          last_progress_cycle = cycle;
        end
      end
      rast_waiting = !rast_ready;
    end else begin
      if (rast_valid !== 1'b0)
        fail($sformatf("rast_valid is %b", rast_valid));
      if (rast_waiting)
        fail("rast_valid withdrawn before the transfer");
      rast_waiting = 1'b0;
    end
    next_rast_ready = chance(rast_ready_pct);
  endfunction

  // CLUSTER RECEIVERS
  function automatic void serve_clusters();
    next_clu_credit = '0;
    if (core_reset_edge)
      return;
    for (int n = 0; n < SLICES; n++) begin
      if (clu_valid[n] === 1'b1) begin
        gfe_ref_batch finished;
        string problem;
        problem = model.checkers[n].take(clu_data[n], finished);
        if (problem != "")
          fail($sformatf("cluster %0d flit %0d: %s", n, flits_received[n], problem));
        if (finished != null)
          batches_sent[n]++;
        if (cluster_held[n] >= CLUSTER_CREDITS)
          fail($sformatf("cluster %0d flit %0d sent without a credit", n, flits_received[n]));
        flits_received[n]++;
        total_flits++;
        cluster_held[n]++;
        credits_owed[n]++;
        last_output_cycle = cycle;
        last_progress_cycle = cycle;
      end else if (clu_valid[n] !== 1'b0) begin
        fail($sformatf("clu%0d_valid is %b", n, clu_valid[n]));
      end

      // A credit driven last cycle is seen by the block at this edge, too late for this flit.
      if (clu_credit[n])
        cluster_held[n]--;
      if (credits_owed[n] > 0 && chance(credit_pct)) begin
        next_clu_credit[n] = 1'b1;
        credits_owed[n]--;
      end
    end
  endfunction

  // L2 CHANNELS
  // Lines of one batch go in line order, while batches may take turns, so a request must be
  // the first line still due of some batch. Two batches can share a boundary line, so a
  // request that matches several is credited to the one with the most lines left, which
  // never strands a later request.
  function automatic int find_line(int r, bit [LINE_ADDR_BITS-1:0] address);
    bit passed [int];
    int found;
    int found_left;
    found = -1;
    found_left = 0;
    foreach (pending_lines[r][k]) begin
      if (!passed.exists(pending_lines[r][k].batch)) begin
        if (pending_lines[r][k].address == address) begin
          int left;
          left = 0;
          for (int j = k; j < pending_lines[r].size() && pending_lines[r][j].batch == pending_lines[r][k].batch; j++)
            left++;
          if (left > found_left) begin
            found = k;
            found_left = left;
          end
        end
        passed[pending_lines[r][k].batch] = 1'b1;
      end
    end
    return found;
  endfunction

  function automatic void serve_l2(int r);
    next_l2_req_ready[r] = 1'b0;
    next_l2_ret_valid[r] = 1'b0;
    next_l2_ret_data[r] = l2_ret_data[r];
    if (core_reset_edge)
      return;

    // requests
    if (l2_req_valid[r] === 1'b1) begin
      int found;
      if (l2_req_waiting[r] && l2_req_addr[r] !== l2_req_waiting_address[r])
        fail($sformatf("l2_req%0d_addr changed from %h to %h before the transfer", r, l2_req_waiting_address[r],
                       l2_req_addr[r]));
      found = find_line(r, l2_req_addr[r]);
      if (found < 0)
        fail($sformatf("l2_req%0d for line %h, which no open batch of the row needs next", r, l2_req_addr[r]));
      if (l2_req_ready[r]) begin
        l2_return_t entry;
        if (found >= 0) begin
          pending_lines[r].delete(found);
          pending_line_count--;
        end
        l2_outstanding[r]++;
        total_lines++;
        if (l2_outstanding[r] > L2_OUTSTANDING)
          fail($sformatf("channel %0d has %0d requests outstanding", r, l2_outstanding[r]));
        entry.address = l2_req_addr[r];
        entry.due = cycle + longint'(random_range(l2_latency_min, l2_latency_max));
        if (entry.due < l2_last_due[r])
          entry.due = l2_last_due[r];
        l2_last_due[r] = entry.due;
        l2_queue[r].push_back(entry);
        l2_req_waiting[r] = 1'b0;
        last_progress_cycle = cycle;
      end else begin
        l2_req_waiting[r] = 1'b1;
        l2_req_waiting_address[r] = l2_req_addr[r];
      end
    end else begin
      if (l2_req_valid[r] !== 1'b0)
        fail($sformatf("l2_req%0d_valid is %b", r, l2_req_valid[r]));
      if (l2_req_waiting[r])
        fail($sformatf("l2_req%0d_valid withdrawn before the transfer", r));
      l2_req_waiting[r] = 1'b0;
    end

    // returns
    if (l2_ret_valid[r] && l2_ret_ready[r] === 1'b1) begin
      void'(l2_queue[r].pop_front());
      l2_outstanding[r]--;
      if (first_return_cycle < 0)
        first_return_cycle = cycle;
      last_return_cycle = cycle;
      return_cycles.push_back(cycle);
      return_times.push_back($realtime);
      last_progress_cycle = cycle;
    end else if (!core_reset_edge && core_high_edges > RELEASE_QUIET && $isunknown(l2_ret_ready[r])) begin
      fail($sformatf("l2_ret%0d_ready is %b", r, l2_ret_ready[r]));
    end

    if (l2_ret_valid[r] && l2_ret_ready[r] !== 1'b1) begin
      next_l2_ret_valid[r] = 1'b1;
    end else if (l2_queue[r].size() > 0 && l2_queue[r][0].due <= cycle + 1) begin
      if (l2_pause[r] > 0) begin
        l2_pause[r]--;
      end else if (chance(l2_gap_pct)) begin
        l2_pause[r] = random_range(0, 12);
      end else begin
        next_l2_ret_valid[r] = 1'b1;
        next_l2_ret_data[r] = memory.read_line(l2_queue[r][0].address);
      end
    end
    next_l2_req_ready[r] = chance(l2_req_ready_pct);
  endfunction

  // DRAW DRIVER
  function automatic void serve_draws();
    if (draw_valid && draw_ready === 1'b1) begin
      if (draw_queue.size() > 0) begin
        bit [DRAW_BITS-1:0] command;
        command = draw_queue.pop_front();
        if (!core_reset_edge) begin
          accept_draw(command);
          draws_accepted++;
          last_accept_cycle = cycle;
          last_progress_cycle = cycle;
        end
      end
    end else if (!core_reset_edge && core_high_edges > RELEASE_QUIET && $isunknown(draw_ready)) begin
      fail($sformatf("draw_ready is %b", draw_ready));
    end

    next_draw_data = draw_data;
    if (draw_valid && draw_ready !== 1'b1 && draw_queue.size() > 0) begin
      next_draw_valid = 1'b1;
    end else if (draw_queue.size() > 0 && !chance(draw_gap_pct)) begin
      next_draw_valid = 1'b1;
      next_draw_data = draw_queue[0];
    end else begin
      next_draw_valid = 1'b0;
    end
  endfunction

  // CORE-SIDE MONITOR
  always @(negedge rst_n)
    core_reset_falls++;

  always @(posedge clk) begin
    core_reset_edge = !rst_n || core_reset_falls != core_reset_falls_seen;
    core_reset_falls_seen = core_reset_falls;
    if (core_reset_edge) begin
      core_low_edges++;
      core_high_edges = 0;
      core_was_reset = 1'b1;
      if (core_low_edges == 1)
        flush_core();
    end else begin
      core_high_edges++;
      core_low_edges = 0;
      core_started = 1'b1;
    end

    check_quiet();
    if (ring_holds_draws && !core_reset_edge && core_high_edges > RELEASE_QUIET && draw_ready === 1'b1)
      fail($sformatf("draw_ready high %0d cycles after a core reset, with ring_rst_n still low", core_high_edges));
    serve_raster();
    serve_clusters();
    serve_l2(0);
    serve_l2(1);
    serve_draws();

    if (core_reset_edge || !core_busy())
      last_progress_cycle = cycle;
    if (cycle - last_progress_cycle > IDLE_LIMIT) begin
      fail($sformatf("no progress for %0d cycles: %0d draws queued, %0d records and %0d lines due", IDLE_LIMIT,
                     draw_queue.size(), expected_records.size(), pending_line_count));
      $finish;
    end
    if (cycle > max_cycles) begin
      fail($sformatf("cycle limit %0d reached", max_cycles));
      $finish;
    end
    if (errors >= 12)
      $finish;

    l2_req_ready <= next_l2_req_ready;
    l2_ret_valid <= next_l2_ret_valid;
    l2_ret_data[0] <= next_l2_ret_data[0];
    l2_ret_data[1] <= next_l2_ret_data[1];
    clu_credit <= next_clu_credit;
    rast_ready <= next_rast_ready;
    draw_valid <= next_draw_valid;
    draw_data <= next_draw_data;
    cycle++;
  end

  // RING REGISTERS AS SEEN FROM THE RING
  function automatic void ring_regs_reset();
    ring_regs[REG_ID] = ID_VALUE;
    ring_regs[REG_CONTROL] = '0;
    ring_regs[REG_EST_LIST] = 32'd32;
    ring_regs[REG_EST_STRIP] = 32'd128;
    ring_regs[REG_EST_FAN] = 32'd128;
    ring_regs[REG_VERT_BUDGET] = 32'd96;
    ring_regs[REG_STATUS] = '0;
  endfunction

  function automatic ring_expect_t ring_expect(logic valid, logic [RING_BITS-1:0] flit, bit [31:0] status_mask,
                                               bit [31:0] status_value);
    ring_expect_t entry;
    bit [6:0] address;
    entry.valid = valid === 1'b1;
    entry.flit = flit;
    entry.mask = '1;
    entry.loose = 1'b0;
    if (!entry.valid || flit[45:39] != RING_BLOCK_ID)
      return entry;
    address = flit[38:32];
    if (flit[47:46] == RING_OP_WRITE) begin
      if (address >= REG_EST_LIST && address <= REG_VERT_BUDGET)
        ring_regs[address] = {24'd0, flit[7:0]};
    end else if (flit[47:46] == RING_OP_READ) begin
      entry.flit[47:46] = RING_OP_REPLY;
      if (address == REG_STATUS) begin
        entry.flit[31:0] = status_value;
        entry.mask[31:0] = status_mask;
      end else if (address < REG_STATUS) begin
        entry.flit[31:0] = ring_regs[address];
      end else begin
        entry.flit[31:0] = '0;
      end
    end
    return entry;
  endfunction

  // RING DRIVER AND MONITOR
  // The ring master resets with the block, at the first ring edge after ring_rst_n falls.
  always @(negedge ring_rst_n)
    ring_reset_falls++;

  always @(posedge ring_clk) begin
    ring_expect_t entry;
    ring_reset_edge = !ring_rst_n || ring_reset_falls != ring_reset_falls_seen;
    ring_reset_falls_seen = ring_reset_falls;
    if (ring_reset_edge) begin
      ring_low_edges++;
      ring_high_edges = 0;
      if (ring_low_edges == 1) begin
        foreach (ring_history[k])
          ring_history[k].loose = 1'b1;
        ring_regs_reset();
      end
    end else begin
      ring_high_edges++;
      ring_low_edges = 0;
      ring_started = 1'b1;
    end

    // A flit that enters during the reset is dropped and changes no register.
    if (!ring_reset_edge) begin
      entry = ring_expect(ring_in_valid, ring_in_data, ring_in_status_mask, ring_in_status_value);
      entry.loose = ring_high_edges <= RING_RELEASE_LOOSE;
    end else begin
      entry = '{1'b0, ring_in_data, '1, 1'b0};
    end
    ring_history.push_back(entry);

    if (ring_history.size() > RING_LATENCY) begin
      ring_expect_t due;
      due = ring_history.pop_front();
      if (ring_reset_edge) begin
        if ((ring_started || ring_low_edges >= RING_RESET_SETTLE) && ring_out_valid !== 1'b0)
          fail($sformatf("ring_out_valid is %b at ring edge %0d of a ring reset", ring_out_valid, ring_low_edges));
      end else if (ring_out_valid === 1'b1) begin
        if (!due.valid)
          fail($sformatf("ring_out flit %h with none due", ring_out_data));
        else if ((ring_out_data & due.mask) !== (due.flit & due.mask))
          fail($sformatf("ring_out got %h, expected %h (mask %h)", ring_out_data, due.flit, due.mask));
        else
          total_ring_flits++;
        if (due.valid && ring_out_data[47:46] == RING_OP_REPLY) begin
          ring_replies++;
          ring_last_reply = ring_out_data[31:0];
        end
      end else if (ring_out_valid !== 1'b0) begin
        fail($sformatf("ring_out_valid is %b", ring_out_valid));
      end else if (due.valid && !due.loose) begin
        fail($sformatf("ring flit %h lost", due.flit));
      end
    end

    if ((!ring_reset_edge || ring_send_in_reset) && ring_tx.size() > 0 && !chance(ring_gap_pct)) begin
      ring_send_t item;
      item = ring_tx.pop_front();
      ring_in_valid <= 1'b1;
      ring_in_data <= item.flit;
      ring_in_status_mask <= item.status_mask;
      ring_in_status_value <= item.status_value;
    end else begin
      ring_in_valid <= 1'b0;
    end
  end

  // RING TASKS
  task automatic ring_send(bit [1:0] op, bit [6:0] block, bit [6:0] address, bit [31:0] data,
                           bit [31:0] status_mask = 32'hffff_fffc, bit [31:0] status_value = '0);
    ring_tx.push_back('{{op, block, address, data}, status_mask, status_value});
  endtask

  task automatic ring_write(bit [6:0] address, bit [7:0] value);
    ring_send(RING_OP_WRITE, RING_BLOCK_ID, address, {8'($urandom), 16'($urandom), value});
  endtask

  task automatic ring_read(bit [6:0] address);
    ring_send(RING_OP_READ, RING_BLOCK_ID, address, 32'($urandom));
  endtask

  task automatic ring_flush();
    while (ring_tx.size() > 0)
      @(negedge ring_clk);
    repeat (RING_LATENCY + 2)
      @(negedge ring_clk);
  endtask

  task automatic ring_status(output bit [31:0] status, input bit [31:0] mask = 32'hffff_fffc,
                             input bit [31:0] value = '0);
    ring_send(RING_OP_READ, RING_BLOCK_ID, REG_STATUS, 32'($urandom), mask, value);
    ring_flush();
    status = ring_last_reply;
  endtask

  // Polls until two reads in a row show no update pending, because writes that arrive during a
  // handshake are sent in a second one.
  task automatic ring_wait_update();
    bit [31:0] status;
    int quiet_reads;
    int polls;
    quiet_reads = 0;
    polls = 0;
    repeat (8)
      @(negedge ring_clk);
    while (quiet_reads < 2) begin
      ring_status(status);
      quiet_reads = status[1] ? 0 : quiet_reads + 1;
      polls++;
      if (polls > 200) begin
        fail("STATUS shows an update pending for 200 reads");
        $finish;
      end
    end
  endtask

  // Reads every register and sends flits that the block only passes on.
  task automatic ring_exercise();
    for (int a = 0; a <= 6; a++)
      ring_read(7'(a));
    ring_read(7'h07);
    ring_read(7'h7f);
    ring_send(RING_OP_WRITE, 7'h20, REG_EST_LIST, 32'h0000_0001);
    ring_send(RING_OP_READ, 7'h22, REG_ID, 32'h1234_5678);
    ring_send(RING_OP_REPLY, 7'h01, REG_STATUS, 32'hdead_beef);
    ring_send(2'd0, RING_BLOCK_ID, REG_EST_FAN, 32'h5555_aaaa);
    ring_send(RING_OP_WRITE, RING_BLOCK_ID, REG_ID, 32'hffff_ffff);
    ring_send(RING_OP_WRITE, RING_BLOCK_ID, REG_CONTROL, 32'hffff_ffff);
    ring_send(RING_OP_WRITE, RING_BLOCK_ID, 7'h11, 32'h0000_00ff);
    ring_read(REG_ID);
    ring_read(REG_CONTROL);
    ring_read(7'h11);
  endtask

  task automatic core_takes_ring_values();
    model.est_list = ring_regs[REG_EST_LIST][7:0];
    model.est_strip = ring_regs[REG_EST_STRIP][7:0];
    model.est_fan = ring_regs[REG_EST_FAN][7:0];
    model.vert_budget = ring_regs[REG_VERT_BUDGET][7:0];
  endtask

  // CORE TASKS
  task automatic wait_idle();
    @(negedge clk);
    while (core_busy())
      @(negedge clk);
  endtask

  task automatic wait_idle_within(int limit);
    longint start;
    start = cycle;
    @(negedge clk);
    while (core_busy() && cycle - start < longint'(limit))
      @(negedge clk);
    if (core_busy())
      fail($sformatf("not done %0d cycles later: %0d draws queued, %0d records and %0d lines due", limit,
                     draw_queue.size(), expected_records.size(), pending_line_count));
  endtask

  // Writes go out when the core is idle, so that no draw is decoded during the handshake.
  task automatic set_config(int est_list, int est_strip, int est_fan, int vert_budget);
    wait_idle();
    ring_write(REG_EST_LIST, 8'(est_list));
    ring_write(REG_EST_STRIP, 8'(est_strip));
    ring_write(REG_EST_FAN, 8'(est_fan));
    ring_write(REG_VERT_BUDGET, 8'(vert_budget));
    ring_flush();
    ring_wait_update();
    core_takes_ring_values();
  endtask

  task automatic core_reset_assert();
    @(negedge clk);
    #(period_ns * real'(random_range(0, 45)) / 100.0);
    rst_n = 1'b0;
  endtask

  task automatic core_reset_release();
    @(negedge clk);
    #(period_ns * real'(random_range(0, 45)) / 100.0);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset_assert();
    @(negedge ring_clk);
    #(real'(random_range(0, 240)) / 100.0);
    ring_rst_n = 1'b0;
  endtask

  task automatic ring_reset_release();
    @(negedge ring_clk);
    #(real'(random_range(0, 240)) / 100.0);
    ring_rst_n = 1'b1;
  endtask

  // PULSES BETWEEN EDGES
  task automatic core_pulse(real after_edge_ns, real low_ns);
    @(posedge clk);
    #(after_edge_ns);
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
  endtask

  task automatic ring_pulse(real after_edge_ns, real low_ns);
    @(posedge ring_clk);
    #(after_edge_ns);
    ring_rst_n = 1'b0;
    #(low_ns);
    ring_rst_n = 1'b1;
  endtask

  task automatic start_up();
    ring_regs_reset();
    memory = new();
    model = new();
    repeat (RING_RESET_SETTLE + 4)
      @(negedge ring_clk);
    ring_reset_release();
    repeat (3)
      @(negedge ring_clk);
    core_reset_release();
    core_takes_ring_values();
  endtask

  task automatic stats_start();
    window_indices = 0;
    first_return_cycle = -1;
    last_return_cycle = 0;
    last_output_cycle = 0;
    return_cycles.delete();
    return_times.delete();
  endtask

  function automatic real window_rate(bit to_output);
    longint span;
    if (first_return_cycle < 0)
      return 0.0;
    span = (to_output ? last_output_cycle : last_return_cycle) - first_return_cycle + 1;
    return real'(window_indices) / real'(span);
  endfunction

  task automatic print_rate(string name, bit to_output);
    real rate;
    rate = window_rate(to_output);
    $display("FIGURE %s %0.2f", name, 100.0 * rate / real'(SLICES * LANES));
  endtask

  // INDEX BUFFERS
  function automatic bit [39:0] place_indices(bit [31:0] values[$], bit wide, int index_offset);
    bit [39:0] base;
    int size;
    size = wide ? 4 : 2;
    base = next_buffer + 40'(index_offset * size);
    memory.write_indices(base, values, wide);
    next_buffer = (((base + 40'(values.size() * size) + 40'd63) >> 6) << 6) + 40'(64 * random_range(1, 4));
    return base;
  endfunction

  function automatic bit [DRAW_BITS-1:0] make_draw(bit [31:0] values[$], bit [1:0] topology, bit wide = 1'b0,
                                                   int instances = 1, bit restart_en = 1'b0,
                                                   bit [31:0] restart = 32'h0000_ffff, int index_offset = 0);
    bit [39:0] base;
    base = place_indices(values, wide, index_offset);
    next_tag++;
    return gfe_draw_command(base, values.size(), instances, topology, wide, restart_en, restart, next_tag);
  endfunction

  task automatic send(bit [DRAW_BITS-1:0] command);
    draw_queue.push_back(command);
  endtask

  task automatic send_and_wait(bit [DRAW_BITS-1:0] command);
    longint accepted;
    accepted = draws_accepted + longint'(draw_queue.size()) + 1;
    send(command);
    while (draws_accepted < accepted)
      @(negedge clk);
  endtask

  // INDEX STREAMS
  function automatic void grid_list(ref bit [31:0] values[$], input int width, input int height, input bit [31:0] first);
    for (int q = 0; q < width * height; q++) begin
      bit [31:0] corner;
      corner = first + 32'(q / width * (width + 1) + q % width);
      values.push_back(corner);
      values.push_back(corner + 32'(width + 1));
      values.push_back(corner + 1);
      values.push_back(corner + 1);
      values.push_back(corner + 32'(width + 1));
      values.push_back(corner + 32'(width + 2));
    end
  endfunction

  function automatic void grid_strips(ref bit [31:0] values[$], input int width, input int height, input bit [31:0] first,
                                      input bit [31:0] restart);
    for (int i = 0; i < height; i++) begin
      if (i > 0)
        values.push_back(restart);
      for (int j = 0; j <= width; j++) begin
        values.push_back(first + 32'(i * (width + 1) + j));
        values.push_back(first + 32'((i + 1) * (width + 1) + j));
      end
    end
  endfunction

  function automatic void grid_fans(ref bit [31:0] values[$], input int fans, input int spokes, input bit [31:0] first,
                                    input bit [31:0] restart);
    for (int f = 0; f < fans; f++) begin
      if (f > 0)
        values.push_back(restart);
      values.push_back(first + 32'(f * spokes));
      for (int k = 1; k <= spokes; k++)
        values.push_back(first + 32'(f * spokes + k));
    end
  endfunction

  function automatic void random_values(ref bit [31:0] values[$], input int count, input bit [31:0] pool_base,
                                        input int pool_size);
    for (int k = 0; k < count; k++)
      values.push_back(pool_base + 32'(random_range(0, pool_size - 1)));
  endfunction

  // A walk over a grid, so that strips and fans revisit vertices.
  function automatic void walk_values(ref bit [31:0] values[$], input int count, input bit [31:0] first, input int width);
    int row;
    int column;
    row = 0;
    column = 0;
    for (int k = 0; k < count; k++) begin
      values.push_back(first + 32'(row * width + column));
      case ($urandom % 4)
        0: column = (column + 1) % width;
        1: row = (row + 1) % width;
        2: column = (column + width - 1) % width;
        default: row = (row + width - 1) % width;
      endcase
    end
  endfunction

  function automatic void place_restarts(ref bit [31:0] values[$], input int positions[$], input bit [31:0] restart);
    foreach (positions[k])
      if (positions[k] < values.size())
        values[positions[k]] = restart;
  endfunction

  // TESTS
  // The steady state is taken between the returns of the first and last tenth of the lines,
  // each of which holds 32 indices of these line-aligned draws.
  task automatic test_workload();
    int widths[4] = '{24, 40, 64, 100};
    int first;
    int last;
    real rate;
    stats_start();
    foreach (widths[k]) begin
      bit [31:0] values[$];
      grid_list(values, widths[k], 6720 / widths[k], 32'(k * 7));
      send(make_draw(values, TOPO_LIST));
    end
    wait_idle();
    first = return_cycles.size() / 10;
    last = return_cycles.size() - 1 - return_cycles.size() / 10;
    rate = 32.0 * real'(last - first) / real'(return_cycles[last] - return_cycles[first]);
    $display("FIGURE index_rate_pct %0.2f", 100.0 * rate / real'(SLICES * LANES));
    $display("FIGURE indices_per_cycle %0.2f", rate);
    $display("FIGURE window_start_ns %0.1f", return_times[first]);
    $display("FIGURE window_end_ns %0.1f", return_times[last]);
  endtask

  // Restarts land just before, at and after a cut, with segments of both parities.
  function automatic void restart_positions(ref int positions[$], input int pattern, input int cut);
    case (pattern)
      0: ;
      1: positions = '{0};
      2: positions = '{cut - 3};
      3: positions = '{cut - 2};
      4: positions = '{cut - 1};
      5: positions = '{cut};
      6: positions = '{cut + 1};
      7: positions = '{cut + 2};
      8: positions = '{cut - 1, cut};
      9: positions = '{cut - 2, cut - 1};
      10: positions = '{10, 2 * cut - 1};
      11: positions = '{11, 2 * cut - 2};
      12: positions = '{12, 2 * cut};
      13: positions = '{13, 2 * cut + 1};
      default: positions = '{cut - 4, cut + 3, 2 * cut - 3, 2 * cut + 2, 3 * cut - 1};
    endcase
  endfunction

  task automatic restart_cases(bit [1:0] topology, int cut, int index_offset);
    for (int c = 0; c < 15; c++) begin
      bit [31:0] values[$];
      bit [31:0] restart;
      int positions[$];
      restart = (c % 2 == 0) ? 32'h0000_ffff : 32'hab12_7777;
      walk_values(values, 3 * cut + 10 + c, 32'(c * 40), 12);
      restart_positions(positions, c, cut);
      place_restarts(values, positions, restart);
      send(make_draw(values, topology, 1'b0, 1, 1'b1, restart, index_offset));
    end
  endtask

  task automatic test_strips();
    bit [31:0] values[$];
    int positions[$];

    restart_cases(TOPO_STRIP, 96, 0);

    // the restart value with restart disabled is an ordinary index, and a list ignores restart
    walk_values(values, 250, 32'hfff0, 4);
    positions = '{50, 95, 96};
    place_restarts(values, positions, 32'h0000_ffff);
    send(make_draw(values, TOPO_STRIP, 1'b0, 1, 1'b0, 32'h0000_ffff, 3));
    send(make_draw(values, TOPO_LIST, 1'b0, 1, 1'b1, 32'h0000_ffff, 0));
    wait_idle();

    values.delete();
    grid_strips(values, 64, 40, 0, 32'h0000_ffff);
    stats_start();
    send(make_draw(values, TOPO_STRIP, 1'b0, 1, 1'b1, 32'h0000_ffff));
    wait_idle();
    print_rate("strip_rate_pct", 1'b1);

    // longest batches, cut at the slot's end when line 0 does not start at offset 0
    set_config(32, 128, 128, 255);
    restart_cases(TOPO_STRIP, 251, 5);

    // batches of eight with quick returns, so that start states meet descriptors on the row bus
    set_config(32, 255, 255, 16);
    l2_latency_min = 1;
    l2_latency_max = 4;
    values.delete();
    walk_values(values, 1200, 32'd20000, 14);
    positions = '{300, 301, 700};
    place_restarts(values, positions, 32'h0000_ffff);
    send(make_draw(values, TOPO_STRIP, 1'b0, 1, 1'b1, 32'h0000_ffff));
    send(make_draw(values, TOPO_FAN, 1'b0, 1, 1'b1, 32'h0000_ffff, 7));
    wait_idle();

    // The raster link is held until the order queue fills in the middle of a strip, so
    // the start states run ahead of the distributor and wait for its next batch.
    rast_ready_pct = 0;
    for (int k = 0; k < 40; k++) begin
      values.delete();
      random_values(values, 3, 32'(k * 8), 8);
      send(make_draw(values, TOPO_LIST));
    end
    values.delete();
    walk_values(values, 300, 32'd30000, 9);
    positions = '{120, 200};
    place_restarts(values, positions, 32'h0000_ffff);
    send(make_draw(values, TOPO_STRIP, 1'b0, 1, 1'b1, 32'h0000_ffff));
    repeat (400)
      @(negedge clk);
    rast_ready_pct = 100;
    wait_idle();
  endtask

  task automatic test_fans();
    bit [31:0] values[$];

    restart_cases(TOPO_FAN, 96, 0);
    restart_cases(TOPO_FAN, 94, 2);
    wait_idle();

    grid_fans(values, 160, 40, 0, 32'h0000_ffff);
    stats_start();
    send(make_draw(values, TOPO_FAN, 1'b0, 1, 1'b1, 32'h0000_ffff));
    wait_idle();
    print_rate("fan_rate_pct", 1'b1);

    set_config(32, 128, 64, 200);
    restart_cases(TOPO_FAN, 253, 0);
    wait_idle();
  endtask

  task automatic test_instanced();
    bit [31:0] values[$];
    bit [31:0] piece[$];
    int positions[$];

    // a 3 x 2 grid piece of 36 indices, replayed in runs of seven
    grid_list(piece, 3, 2, 32'd100);
    stats_start();
    send(make_draw(piece, TOPO_LIST, 1'b0, 8 * 7 * 6));
    wait_idle();
    print_rate("instanced_rate_pct", 1'b1);

    // runs of one instance, a partial last run, fewer runs than slices
    values.delete();
    random_values(values, 200, 32'd500, 120);
    send(make_draw(values, TOPO_LIST, 1'b0, 11, 1'b0, 32'h0000_ffff, 17));
    values.delete();
    random_values(values, 3, 32'd7, 3);
    send(make_draw(values, TOPO_LIST, 1'b0, 300));
    values.delete();
    random_values(values, 40, 32'd900, 30);
    send(make_draw(values, TOPO_LIST, 1'b0, 3));
    values.delete();
    random_values(values, 255, 32'd1000, 200);
    send(make_draw(values, TOPO_LIST, 1'b0, 9));

    // strips and fans with restarts in every instance
    values.delete();
    walk_values(values, 60, 32'd2000, 6);
    positions = '{0, 7, 8, 30, 59};
    place_restarts(values, positions, 32'h0000_ffff);
    send(make_draw(values, TOPO_STRIP, 1'b0, 40, 1'b1, 32'h0000_ffff, 9));
    values.delete();
    grid_fans(values, 4, 9, 32'd3000, 32'hbeef_1234);
    send(make_draw(values, TOPO_FAN, 1'b0, 25, 1'b1, 32'hbeef_1234, 31));

    // does not fit one slot, so it is cut instance by instance
    values.delete();
    random_values(values, 240, 32'd4000, 150);
    send(make_draw(values, TOPO_LIST, 1'b0, 3, 1'b0, 32'h0000_ffff, 20));
    values.delete();
    walk_values(values, 300, 32'd5000, 9);
    send(make_draw(values, TOPO_STRIP, 1'b0, 2, 1'b1, 32'h0000_ffff, 0));

    // wide, fitting and not fitting
    values.delete();
    random_values(values, 100, 32'h0123_0000, 60);
    send(make_draw(values, TOPO_LIST, 1'b1, 6, 1'b0, 32'hffff_ffff, 12));
    random_values(values, 20, 32'h0123_0000, 60);
    send(make_draw(values, TOPO_LIST, 1'b1, 4, 1'b0, 32'hffff_ffff, 15));

    // zero instances is taken as one
    values.delete();
    random_values(values, 30, 32'd6000, 20);
    send(make_draw(values, TOPO_LIST, 1'b0, 0));
    wait_idle();
  endtask

  function automatic bit [DRAW_BITS-1:0] random_draw();
    bit [31:0] values[$];
    bit [1:0] topology;
    bit wide;
    bit restart_en;
    bit [31:0] restart;
    bit [31:0] pool_base;
    int pool_size;
    int count;
    int instances;
    int kind;

    topology = 2'($urandom);
    wide = chance(25);
    restart_en = chance(60);
    instances = 1;
    kind = random_range(0, 19);
    if (kind == 0)
      count = 0;
    else if (kind == 1)
      count = random_range(1, 2);
    else if (kind < 12)
      count = random_range(3, 300);
    else if (kind < 14)
      count = random_range(300, 900);
    else if (kind < 18) begin
      count = random_range(1, 130);
      instances = random_range(2, 40);
    end else begin
      count = random_range(200, 400);
      instances = random_range(2, 3);
    end

    pool_size = random_range(4, 300);
    if (wide) begin
      pool_base = $urandom;
      restart = chance(50) ? 32'hffff_ffff : pool_base + 32'(random_range(0, pool_size - 1));
    end else begin
      pool_base = 32'(random_range(0, 65535 - pool_size));
      restart = {16'($urandom), chance(50) ? 16'hffff : 16'(pool_base + 32'(random_range(0, pool_size - 1)))};
    end
    random_values(values, count, pool_base, pool_size);
    for (int k = 0; k < count; k++)
      if (chance(4))
        values[k] = restart;
    if (!wide)
      foreach (values[k])
        values[k] = {16'd0, values[k][15:0]};
    return make_draw(values, topology, wide, instances, restart_en, restart, random_range(0, wide ? 15 : 31));
  endfunction

  task automatic test_random();
    l2_latency_min = random_range(1, 20);
    l2_latency_max = random_range(40, 90);
    l2_gap_pct = 8;
    l2_req_ready_pct = 70;
    credit_pct = 45;
    rast_ready_pct = 55;
    draw_gap_pct = 40;
    ring_gap_pct = 30;
    for (int k = 0; k < 24; k++)
      send(random_draw());

    set_config(random_range(8, 255), random_range(8, 255), random_range(8, 255), random_range(16, 255));
    for (int k = 0; k < 24; k++)
      send(random_draw());
    wait_idle();
  endtask

  // Every index of a group in one bank, with repeats and values that share a set.
  task automatic test_conflict();
    stats_start();
    for (int d = 0; d < 12; d++) begin
      bit [31:0] values[$];
      bit [2:0] bank;
      bank = 3'(d);
      for (int t = 0; t < 150; t++) begin
        int style;
        style = random_range(0, 3);
        for (int v = 0; v < 3; v++) begin
          bit [31:0] x;
          bit [5:0] high;
          high = 6'(random_range(0, 31));
          case (style)
            0: x = {17'd0, 12'(random_range(0, 40)), bank};
            1: x = {17'd0, high, high ^ 6'(d), bank};
            2: x = {17'd0, 12'(t % 5), bank};
            default: x = {17'd0, 12'(d * 3), bank};
          endcase
          values.push_back(x);
        end
      end
      send(make_draw(values, (d % 4 == 3) ? TOPO_STRIP : TOPO_LIST, 1'b0, 1, 1'b0, 32'h0000_ffff, d));
    end
    wait_idle();
    print_rate("conflict_rate_pct", 1'b1);

    // A lookup that hits while a miss of a set one hash bit away is pending
    for (int b = 0; b < SLICES; b++) begin
      bit [31:0] values[$];
      int sets[4] = '{0, 1, 4, 5};
      for (int c = 0; c < 8; c++) begin
        bit [5:0] hit_set;
        bit [5:0] miss_set;
        bit [31:0] hit;
        hit_set = 6'(sets[c % 4] + 16 * random_range(0, 3));
        miss_set = hit_set | 6'd2;
        if (c >= 4) begin
          hit_set = miss_set;
          miss_set = miss_set & ~6'd2;
        end
        hit = set_value(3'd3, hit_set, 6'(random_range(0, 63)));
        values.push_back(hit);
        fill_other_banks(values, 12, 3'd3);
        values.push_back(set_value(3'd3, miss_set, 6'(random_range(0, 63))));
        values.push_back(set_value(3'd3, hit_set ^ 6'(4 * random_range(1, 15)), 6'(random_range(0, 63))));
        values.push_back(hit);
        values.push_back(set_value(3'd3, miss_set, 6'(random_range(0, 63))));
        values.push_back(set_value(3'd3, hit_set ^ 6'(4 * random_range(1, 15)), 6'(random_range(0, 63))));
        values.push_back(set_value(3'd3, hit_set ^ 6'(4 * random_range(1, 15)), 6'(random_range(0, 63))));
        values.push_back(hit);
        values.push_back(set_value(3'd3, hit_set ^ 6'(4 * random_range(1, 15)), 6'(random_range(0, 63))));
        values.push_back(set_value(3'd3, miss_set, 6'(random_range(0, 63))));
        values.push_back(hit);
        fill_other_banks(values, 1, 3'd3);
      end
      send(make_draw(values, TOPO_LIST));
    end
    wait_idle();
  endtask

  function automatic bit [31:0] set_value(bit [2:0] bank, bit [5:0] set, bit [5:0] high);
    return {17'd0, high, set ^ high, bank};
  endfunction

  function automatic void fill_other_banks(ref bit [31:0] values[$], input int count, input bit [2:0] bank);
    for (int k = 0; k < count; k++)
      values.push_back({17'd0, 12'(random_range(0, 4095)), bank + 3'(random_range(1, 7))});
  endfunction

  // Lists of 192-index batches, one for each slice, over values in sets 0-31 of every bank.
  function automatic void low_set_batches(ref bit [31:0] values[$], input int batches);
    for (int k = 0; k < batches * 192; k++)
      values.push_back(32'(random_range(0, 255)));
  endfunction

  function automatic void shuffle_batches(ref bit [31:0] values[$]);
    for (int k = 0; k < values.size() / 3; k++) begin
      int t;
      int u;
      t = k % 64;
      u = k - t + random_range(0, t);
      for (int v = 0; v < 3; v++) begin
        bit [31:0] held;
        held = values[3 * k + v];
        values[3 * k + v] = values[3 * u + v];
        values[3 * u + v] = held;
      end
    end
  endfunction

  // Traffic over sets 32-63 only, so that it leaves the low sets' tags alone.
  function automatic bit [DRAW_BITS-1:0] high_set_draw(int count);
    bit [31:0] values[$];
    random_values(values, count, 32'd256, 256);
    return make_draw(values, TOPO_LIST);
  endfunction

  task automatic core_reset_in_traffic(bit [DRAW_BITS-1:0] first_access);
    bit [31:0] status;
    send_and_wait(high_set_draw(20000));
    repeat (random_range(60, 250))
      @(negedge clk);
    core_reset_assert();
    repeat (RESET_SETTLE + 2)
      @(negedge clk);

    // the first access waits through the reset
    send(first_access);
    repeat (4)
      @(negedge ring_clk);
    ring_status(status, 32'hffff_fffd, 32'h0000_0001);
    repeat (20)
      @(negedge clk);
    core_reset_release();
    core_takes_ring_values();
  endtask

  // The same draw before and after a core reset. In between, a reordered copy fills the tags of
  // the first epoch, which the scrub after the second reset must clear.
  task automatic test_core_reset();
    int positions[$];
    bit [31:0] values[$];
    bit [31:0] reordered[$];
    bit [DRAW_BITS-1:0] same_draw;
    bit [DRAW_BITS-1:0] copy_draw;
    bit [31:0] status;

    low_set_batches(values, SLICES);
    reordered = values;
    shuffle_batches(reordered);
    same_draw = make_draw(values, TOPO_LIST);
    copy_draw = make_draw(reordered, TOPO_LIST);

    send(same_draw);
    wait_idle();
    core_reset_in_traffic(copy_draw);
    wait_idle();
    core_reset_in_traffic(same_draw);
    wait_idle();
    ring_status(status, 32'hffff_fffd, 32'h0000_0000);

    values.delete();
    walk_values(values, 400, 32'd9000, 10);
    positions = '{95, 200};
    place_restarts(values, positions, 32'h0000_ffff);
    send(make_draw(values, TOPO_STRIP, 1'b0, 1, 1'b1, 32'h0000_ffff));
    send(make_draw(values, TOPO_FAN, 1'b0, 1, 1'b1, 32'h0000_ffff));
    values.delete();
    grid_list(values, 3, 2, 32'd77);
    send(make_draw(values, TOPO_LIST, 1'b0, 20));
    wait_idle();

    // a reset shorter than a ring_clk cycle still gets its update
    core_reset_assert();
    repeat (5)
      @(negedge clk);
    send(same_draw);
    core_reset_release();
    wait_idle();

    core_reset_between_edges();
    core_pulse_in_traffic();
    draw_after_short_reset();
  endtask

  // Many short lists keep draw_ready, lines, flits and records moving when rst_n falls between
  // two edges. Every valid and ready output must be low from the first edge of the reset.
  task automatic core_reset_between_edges();
    bit [DRAW_BITS-1:0] draws[$];
    longint start;

    step = "rst_n low for 12 cycles in traffic";
    for (int k = 0; k < 24; k++) begin
      bit [31:0] values[$];
      random_values(values, random_range(90, 300), 32'(30000 + 500 * k), 400);
      draws.push_back(make_draw(values, TOPO_LIST));
    end
    foreach (draws[k])
      send(draws[k]);
    start = cycle;
    do
      @(negedge clk);
    while (!(draw_ready === 1'b1 && clu_valid !== '0 && l2_ret_ready === 2'b11 && l2_outstanding[0] > 0)
           && cycle - start < 3000);
    if (cycle - start >= 3000)
      fail("bench: draw_ready never high with flits and lines in flight");
    #(period_ns * 0.2);
    rst_n = 1'b0;
    repeat (12)
      @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    core_takes_ring_values();

    foreach (draws[k])
      send(draws[k]);
    wait_idle();
    step = "";
  endtask

  // A pulse of 300 ps between two edges, with 20 or more lines outstanding at an L2 latency of
  // 100 cycles and the cluster links busy. L2 and the clusters reset with it, so any request,
  // return or flit that the block carries over from before the pulse fails.
  task automatic core_pulse_in_traffic();
    bit [31:0] values[$];
    bit [DRAW_BITS-1:0] draws[$];
    longint start;

    step = "rst_n pulse of 300 ps in traffic";
    l2_latency_min = 100;
    l2_latency_max = 100;
    random_values(values, 2400, 32'd40000, 3000);
    draws.push_back(make_draw(values, TOPO_LIST));
    values.delete();
    walk_values(values, 600, 32'd50000, 12);
    draws.push_back(make_draw(values, TOPO_STRIP));
    foreach (draws[k])
      send(draws[k]);
    start = cycle;
    do
      @(negedge clk);
    while (!(clu_valid !== '0 && l2_outstanding[0] + l2_outstanding[1] >= 20) && cycle - start < 3000);
    if (cycle - start >= 3000)
      fail("bench: no flit sent with 20 lines outstanding");
    core_pulse(period_ns * 0.03, period_ns * 0.42);
    core_takes_ring_values();

    // the bench's own models reset at the next edge, so the draws go after it
    @(posedge clk);
    @(negedge clk);
    foreach (draws[k])
      send(draws[k]);
    wait_idle();
    l2_latency_min = 40;
    l2_latency_max = 40;
    step = "";
  endtask

  // A reset of two cycles, and a draw offered in the first cycle after it. The draw waits for
  // the core's update and is then carried out.
  task automatic draw_after_short_reset();
    bit [31:0] values[$];
    bit [DRAW_BITS-1:0] command;

    step = "draw offered right after rst_n low for 1.4 ns";
    grid_list(values, 10, 7, 32'd60000);
    command = make_draw(values, TOPO_LIST);
    wait_idle();
    while (draw_ready !== 1'b1)
      @(negedge clk);
    core_pulse(period_ns * 0.3, period_ns * 2.0);
    send(command);
    wait_idle_within(1500);
    step = "";
  endtask

  // Draws of 90 list indices give one batch under either configuration, so they can run
  // while the ring update lands at an unknown time.
  task automatic test_ring_reset();
    bit [31:0] values[$];
    longint accepted;

    set_config(32, 64, 64, 40);
    random_values(values, 1000, 32'd300, 400);
    send(make_draw(values, TOPO_LIST));
    send(make_draw(values, TOPO_STRIP));
    wait_idle();

    for (int k = 0; k < 30; k++) begin
      values.delete();
      random_values(values, 90, 32'(k * 50), 80);
      send(make_draw(values, TOPO_LIST));
    end
    repeat (40)
      @(negedge clk);
    for (int k = 0; k < 6; k++)
      ring_read(REG_VERT_BUDGET);
    repeat (3)
      @(negedge ring_clk);
    ring_reset_assert();
    repeat (RING_RESET_SETTLE)
      @(negedge ring_clk);
    ring_send_in_reset = 1'b1;
    ring_write(REG_VERT_BUDGET, 8'd7);
    ring_read(REG_VERT_BUDGET);
    ring_send(RING_OP_WRITE, 7'h30, REG_ID, 32'h0000_0001);
    while (ring_tx.size() > 0)
      @(negedge ring_clk);
    ring_send_in_reset = 1'b0;
    repeat (2)
      @(negedge ring_clk);

    // the first access waits through the reset
    ring_read(REG_EST_LIST);
    ring_read(REG_EST_STRIP);
    ring_read(REG_VERT_BUDGET);
    ring_read(REG_EST_FAN);
    ring_read(REG_VERT_BUDGET);
    ring_reset_release();
    ring_flush();
    ring_wait_update();
    wait_idle();
    core_takes_ring_values();

    values.delete();
    random_values(values, 1000, 32'd300, 400);
    send(make_draw(values, TOPO_LIST));
    send(make_draw(values, TOPO_STRIP));
    wait_idle();
    ring_exercise();
    ring_flush();

    // the core leaves reset while the ring is still in reset, so no update can reach it
    set_config(32, 64, 64, 40);
    ring_reset_assert();
    core_reset_assert();
    repeat (RESET_SETTLE + 2)
      @(negedge clk);
    send(make_draw(values, TOPO_LIST));
    core_reset_release();
    accepted = draws_accepted;
    repeat (300)
      @(negedge clk);
    if (draws_accepted != accepted)
      fail("a draw was taken before the core had an update from the ring");
    ring_reset_release();
    core_takes_ring_values();
    wait_idle();

    ring_reset_in_reads();
    short_ring_reset();
    for (int k = 0; k < BOTH_RESETS; k++)
      core_released_first(BOTH_RESET_SPACINGS[k][0], BOTH_RESET_SPACINGS[k][1], BOTH_RESET_SPACINGS[k][2]);
  endtask

  // ring_out_valid must be low from the first ring edge of a reset that falls between two
  // edges in a stream of reads.
  task automatic ring_reset_in_reads();
    step = "ring_rst_n falling in a stream of 40 reads";
    ring_flush();
    for (int k = 0; k < 40; k++)
      ring_read(7'(k % 7));
    repeat (12)
      @(posedge ring_clk);
    #1.1;
    ring_rst_n = 1'b0;
    repeat (8)
      @(posedge ring_clk);
    #1.1;
    ring_rst_n = 1'b1;
    ring_flush();
    ring_wait_update();
    core_takes_ring_values();
    step = "";
  endtask

  // EST_LIST = 77 cuts 16-bit lists at 96. After a ring reset of 1.5 ns between two ring
  // edges the register reads 32 and the core cuts them at 192 again.
  task automatic short_ring_reset();
    bit [31:0] values[$];

    step = "ring_rst_n pulse of 1.5 ns";
    set_config(77, 128, 128, 96);
    ring_pulse(1.7, 1.5);
    repeat (RING_RELEASE_LOOSE + 1)
      @(negedge ring_clk);
    ring_read(REG_EST_LIST);
    ring_flush();
    ring_wait_update();
    core_takes_ring_values();
    random_values(values, 400, 32'd70000, 300);
    send(make_draw(values, TOPO_LIST));
    wait_idle();
    step = "";
  endtask

  // rst_n falls phase clk edges after a ring edge, ring_rst_n falls ring_delay cycles later,
  // and rst_n rises core_low cycles after it fell. The ring stays in reset for 150 cycles
  // more, during which a draw waits.
  task automatic core_released_first(int phase, int ring_delay, int core_low);
    bit [31:0] values[$];
    bit [DRAW_BITS-1:0] command;

    step = $sformatf("rst_n %0d edges after a ring edge, ring_rst_n %0d cycles after it, rst_n low %0d cycles",
                     phase, ring_delay, core_low);
    random_values(values, 300, 32'd90000, 200);
    command = make_draw(values, TOPO_LIST);
    wait_idle();
    ring_flush();
    @(posedge ring_clk);
    repeat (phase + 1)
      @(posedge clk);
    for (int c = 0; c <= ring_delay || c <= core_low; c++) begin
      if (c > 0)
        @(posedge clk);
      #(period_ns * 0.3);
      if (c == 0) begin
        rst_n = 1'b0;
        ring_holds_draws = 1'b1;
      end
      if (c == ring_delay)
        ring_rst_n = 1'b0;
      if (c == core_low) begin
        rst_n = 1'b1;
        send(command);
      end
    end
    repeat (150)
      @(posedge clk);
    #(period_ns * 0.3);
    ring_rst_n = 1'b1;
    ring_holds_draws = 1'b0;
    core_takes_ring_values();
    wait_idle();
    step = "";
  endtask

  task automatic test_ring_write_in_reset();
    int positions[$];
    bit [31:0] values[$];
    bit [31:0] strip[$];
    bit [31:0] status;

    random_values(values, 1200, 32'd100, 500);
    send_and_wait(make_draw(values, TOPO_LIST));
    repeat (random_range(10, 40))
      @(negedge clk);
    core_reset_assert();
    repeat (RESET_SETTLE + 2)
      @(negedge clk);
    repeat (4)
      @(negedge ring_clk);
    ring_status(status, 32'hffff_fffd, 32'h0000_0001);

    ring_write(REG_EST_LIST, 8'd48);
    ring_write(REG_EST_STRIP, 8'd64);
    ring_write(REG_EST_FAN, 8'd200);
    ring_write(REG_VERT_BUDGET, 8'd40);
    ring_flush();
    ring_status(status, 32'hffff_ffff, 32'h0000_0003);
    ring_read(REG_EST_LIST);
    ring_read(REG_EST_STRIP);
    ring_read(REG_EST_FAN);
    ring_read(REG_VERT_BUDGET);
    ring_flush();

    walk_values(strip, 300, 32'd700, 8);
    positions = '{40, 79, 81};
    place_restarts(strip, positions, 32'h0000_ffff);
    send(make_draw(strip, TOPO_STRIP, 1'b0, 1, 1'b1, 32'h0000_ffff));
    repeat (10)
      @(negedge clk);
    core_reset_release();
    core_takes_ring_values();

    send(make_draw(values, TOPO_LIST));
    send(make_draw(strip, TOPO_FAN, 1'b0, 1, 1'b1, 32'h0000_ffff));
    wait_idle();
    ring_wait_update();

    status_behind_write();
    for (int k = 0; k < WRITE_RESETS; k++)
      ring_reset_after_write(WRITE_RESET_SPACINGS[k][0], WRITE_RESET_SPACINGS[k][1]);
    for (int k = 0; k < CORE_RING_RESETS; k++)
      ring_reset_after_core_reset(CORE_RING_DELAYS[k]);
  endtask

  // A read of STATUS in the ring cycle right behind a write must show the update pending.
  task automatic status_behind_write();
    bit [6:0] written[4] = '{REG_EST_LIST, REG_EST_STRIP, REG_EST_FAN, REG_VERT_BUDGET};
    bit [7:0] values[4] = '{8'd40, 8'd100, 8'd90, 8'd80};
    int gap;

    gap = ring_gap_pct;
    ring_gap_pct = 0;
    foreach (written[k]) begin
      step = $sformatf("STATUS read right behind a write of register %0d", written[k]);
      wait_idle();
      ring_flush();
      ring_wait_update();
      @(negedge ring_clk);
      ring_write(written[k], values[k]);
      ring_send(RING_OP_READ, RING_BLOCK_ID, REG_STATUS, 32'($urandom), 32'hffff_ffff, 32'h0000_0002);
      ring_flush();
    end
    ring_wait_update();
    core_takes_ring_values();
    ring_gap_pct = gap;
    step = "";
  endtask

  // EST_LIST = 128 cuts 16-bit lists at 96. The ring reset falls delay ring cycles after the
  // write has left ring_out, in whatever state the handshake is, and lasts hold ring cycles.
  // The core must then cut at 192 again.
  task automatic ring_reset_after_write(int delay, int hold);
    bit [31:0] values[$];
    bit [31:0] status;

    step = $sformatf("ring reset %0d ring cycles after a write of EST_LIST, held %0d", delay, hold);
    wait_idle();
    ring_flush();
    @(negedge ring_clk);
    ring_write(REG_EST_LIST, 8'd128);
    @(posedge ring_clk);
    repeat (RING_LATENCY + delay)
      @(posedge ring_clk);
    #1.2;
    ring_rst_n = 1'b0;
    repeat (hold)
      @(posedge ring_clk);
    #1.2;
    ring_rst_n = 1'b1;
    ring_flush();
    ring_wait_update();
    core_takes_ring_values();
    ring_status(status, 32'hffff_ffff, 32'h0000_0000);
    ring_read(REG_EST_LIST);
    ring_flush();
    random_values(values, 400, 32'd80000, 300);
    send(make_draw(values, TOPO_LIST));
    wait_idle();
    step = "";
  endtask

  // EST_LIST = 128 in the core, a core reset of 10 cycles, and a ring reset of 5 ring cycles
  // that falls delay cycles after rst_n rises.
  task automatic ring_reset_after_core_reset(int delay);
    bit [31:0] values[$];

    step = $sformatf("ring reset %0d cycles after a core reset", delay);
    set_config(128, 128, 128, 96);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    repeat (10)
      @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    if (delay > 0) begin
      repeat (delay)
        @(posedge clk);
      #(period_ns * 0.3);
    end
    ring_rst_n = 1'b0;
    repeat (5)
      @(posedge ring_clk);
    #1.2;
    ring_rst_n = 1'b1;
    ring_flush();
    ring_wait_update();
    core_takes_ring_values();
    random_values(values, 400, 32'd85000, 300);
    send(make_draw(values, TOPO_LIST));
    wait_idle();
    step = "";
  endtask

  // Probes after about 256 epochs look for tags of the first batch, which the wrap must clear.
  task automatic test_epoch();
    bit [31:0] first[$];
    int runs[3] = '{3, 3, 4};

    for (int v = 0; v < 96; v++)
      first.push_back(32'(v));
    for (int s = 0; s < SLICES; s++)
      send(make_draw(first, TOPO_LIST));

    foreach (runs[k])
      values_instanced(runs[k]);

    for (int q = 0; q < 32; q++)
      for (int s = 0; s < SLICES; s++) begin
        bit [31:0] probe[$];
        probe = '{32'(3 * q), 32'(3 * q + 1), 32'(3 * q + 2)};
        send(make_draw(probe, TOPO_LIST));
      end
    wait_idle();
  endtask

  // One run for each slice, of 85, 85 and 63 instances.
  task automatic values_instanced(int count);
    bit [31:0] values[$];
    for (int v = 0; v < count; v++)
      values.push_back(32'(256 + v));
    send(make_draw(values, TOPO_LIST, 1'b0, SLICES * (255 / count)));
  endtask

  task automatic test_wide();
    int positions[$];
    bit [31:0] values[$];

    // values that differ only above bit 15 share a set and evict each other
    for (int t = 0; t < 300; t++)
      for (int v = 0; v < 3; v++)
        values.push_back({15'(random_range(0, 3)), 1'b1, 16'(random_range(0, 40))});
    send(make_draw(values, TOPO_LIST, 1'b1, 1, 1'b0, 32'hffff_ffff, 7));

    values.delete();
    walk_values(values, 400, 32'h7654_0000, 11);
    positions = '{46, 47, 96, 128, 200};
    place_restarts(values, positions, 32'hffff_ffff);
    values[60] = 32'h0000_ffff;
    send(make_draw(values, TOPO_STRIP, 1'b1, 1, 1'b1, 32'hffff_ffff, 3));
    send(make_draw(values, TOPO_FAN, 1'b1, 1, 1'b1, 32'hffff_ffff, 0));
    send(make_draw(values, TOPO_STRIP, 1'b1, 1, 1'b1, 32'h0000_ffff, 15));
    wait_idle();

    values.delete();
    grid_list(values, 50, 50, 32'h0100_0000);
    stats_start();
    send(make_draw(values, TOPO_LIST, 1'b1));
    wait_idle();
    print_rate("wide_rate_pct", 1'b1);

    // strip and fan lengths of 64, then of 1 from a budget below the estimate
    set_config(32, 100, 100, 50);
    values.delete();
    walk_values(values, 300, 32'h0055_0000, 9);
    positions = '{64, 65, 190};
    place_restarts(values, positions, 32'hffff_ffff);
    send(make_draw(values, TOPO_FAN, 1'b1, 1, 1'b1, 32'hffff_ffff, 5));
    send(make_draw(values, TOPO_STRIP, 1'b1, 1, 1'b1, 32'hffff_ffff, 0));
    set_config(32, 200, 200, 1);
    values.delete();
    walk_values(values, 24, 32'h0066_0000, 5);
    send(make_draw(values, TOPO_FAN, 1'b1, 1, 1'b1, 32'hffff_ffff, 2));
    send(make_draw(values, TOPO_STRIP, 1'b1));
    wait_idle();
  endtask

  // SEQUENCE
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    next_buffer = {8'(random_range(1, 200)), 26'($urandom), 6'd0};
    for (int n = 0; n < SLICES; n++) begin
      batches_issued[n] = 0;
      batches_sent[n] = 0;
      flits_received[n] = 0;
      cluster_held[n] = 0;
      credits_owed[n] = 0;
    end
    for (int r = 0; r < 2; r++) begin
      l2_outstanding[r] = 0;
      l2_pause[r] = 0;
      l2_last_due[r] = 0;
      l2_req_waiting[r] = 1'b0;
    end

    start_up();
    fork
      ring_exercise();
    join_none

    // Each limit is about four times the run's length, so that a gross loss of rate fails.
    case (test_name)
      "workload": max_cycles = 20000;
      "strips": max_cycles = 8000;
      "fans": max_cycles = 9000;
      "instanced": max_cycles = 6500;
      "random": max_cycles = 12000;
      "conflict": max_cycles = 4000;
      "core_reset": max_cycles = 13000;
      "ring_reset": max_cycles = 36000;
      "ring_write_in_reset": max_cycles = 43000;
      "epoch": max_cycles = 8000;
      "wide": max_cycles = 5000;
      default: max_cycles = 0;
    endcase
    case (test_name)
      "workload": test_workload();
      "strips": test_strips();
      "fans": test_fans();
      "instanced": test_instanced();
      "random": test_random();
      "conflict": test_conflict();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "ring_write_in_reset": test_ring_write_in_reset();
      "epoch": test_epoch();
      "wide": test_wide();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // DRAIN AND FINAL CHECKS
    wait_idle();
    ring_flush();
    repeat (40)
      @(negedge clk);
    for (int n = 0; n < SLICES; n++)
      if (cluster_held[n] != 0 || credits_owed[n] != 0)
        fail($sformatf("cluster %0d holds %0d flits at the end", n, cluster_held[n]));
    for (int r = 0; r < 2; r++)
      if (l2_outstanding[r] != 0)
        fail($sformatf("channel %0d has %0d requests outstanding at the end", r, l2_outstanding[r]));
    if (ring_tx.size() != 0)
      fail("ring flits left unsent");
    $display("checked %0d draws, %0d batches (%0d continued, %0d replayed), %0d flits, %0d records, %0d lines, %0d ring flits",
             draws_accepted, total_batches, total_continued, total_replayed, total_flits, total_records, total_lines,
             total_ring_flits);
    $display("FIGURE cycles %0d", cycle);
    test_done = 1'b1;
    $finish;
  end

endmodule
