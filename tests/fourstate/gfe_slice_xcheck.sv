`timescale 1ns / 1ps

module gfe_slice_xcheck;

  import gfe_pkg::*;

  localparam int RESET_CYCLES = 6;
  localparam int CREDIT_DELAY = 4;
  localparam int BURST_BATCHES = 6;
  localparam int WATCHDOG = 4000;               // cycles a burst may take
  localparam int RUN_LIMIT = 20000;
  localparam int ERROR_LIMIT = 8;

  // SLICE PORTS
  logic clk = 1'b0;
  logic rst_n;
  logic [2:0] slice_id;
  logic bat_beat_valid;
  logic [ROW_SLICES-1:0] bat_beat_dest;
  logic [3*ROW_SLICES-1:0] bat_beat_slot;
  logic [2:0] bat_beat_line;
  logic [LINE_BITS-1:0] bat_beat_data;
  logic bat_cmd_valid;
  logic [ROW_SLICES-1:0] bat_cmd_dest;
  logic [CMD_BITS-1:0] bat_cmd_data;
  logic bat_free;
  logic [2:0] bat_free_slot;
  logic clu_valid;
  logic [FLIT_BITS-1:0] clu_data;
  logic clu_credit;
  logic ret_valid;
  logic [PRIM_COUNT_BITS-1:0] ret_prims;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  gfe_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .slice_id(slice_id),
    .bat_beat_valid(bat_beat_valid),
    .bat_beat_dest(bat_beat_dest),
    .bat_beat_slot(bat_beat_slot),
    .bat_beat_line(bat_beat_line),
    .bat_beat_data(bat_beat_data),
    .bat_cmd_valid(bat_cmd_valid),
    .bat_cmd_dest(bat_cmd_dest),
    .bat_cmd_data(bat_cmd_data),
    .bat_free(bat_free),
    .bat_free_slot(bat_free_slot),
    .clu_valid(clu_valid),
    .clu_data(clu_data),
    .clu_credit(clu_credit),
    .ret_valid(ret_valid),
    .ret_prims(ret_prims),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  real period_ns = 0.714;

  always #(period_ns / 2.0) clk = ~clk;

  // COUNTERS
  int cycle;
  int errors;
  int unknown_cycles;
  bit checking;
  int flits;
  int returns;
  int checked_cycles;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // CHECK OF THE CONTROL OUTPUTS
  // A qualifier or a flit's control field counts only while its valid is high.
  // Bits 191:176 hold the kind, count, instance offset and last bit of every
  // flit kind, and the tag and topology of a header.
  function automatic string unknown_outputs();
    string names;
    names = "";
    if ($isunknown(bat_free))
      names = {names, " bat_free"};
    if (bat_free === 1'b1 && $isunknown(bat_free_slot))
      names = {names, " bat_free_slot"};
    if ($isunknown(clu_valid))
      names = {names, " clu_valid"};
    if (clu_valid === 1'b1 && $isunknown(clu_data[191:176]))
      names = {names, " clu_data[191:176]"};
    if ($isunknown(ret_valid))
      names = {names, " ret_valid"};
    if (ret_valid === 1'b1 && $isunknown(ret_prims))
      names = {names, " ret_prims"};
    if ($isunknown(scan_out))
      names = {names, " scan_out"};
    return names;
  endfunction

  always @(negedge clk) begin
    string names;
    if (checking) begin
      checked_cycles++;
      names = unknown_outputs();
      if (names != "") begin
        unknown_cycles++;
        if (unknown_cycles <= ERROR_LIMIT)
          $display("unknown at cycle %0d:%s", cycle, names);
      end
    end
  end

  // FREE SLOTS
  bit slot_free [SLOTS];

  always @(posedge clk) begin
    if (!rst_n) begin
      foreach (slot_free[s])
        slot_free[s] = 1'b0;
    end else if (bat_free === 1'b1 && !$isunknown(bat_free_slot)) begin
      slot_free[bat_free_slot] = 1'b1;
    end
  end

  // CLUSTER RECEIVER
  int credit_due[$];

  always @(posedge clk) begin
    if (!rst_n) begin
      credit_due.delete();
      clu_credit <= 1'b0;
    end else begin
      if (clu_valid === 1'b1) begin
        flits++;
        credit_due.push_back(cycle + CREDIT_DELAY);
      end
      if (credit_due.size() > 0 && credit_due[0] <= cycle) begin
        void'(credit_due.pop_front());
        clu_credit <= 1'b1;
      end else begin
        clu_credit <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && ret_valid === 1'b1)
      returns++;
  end

  // BATCH TRAFFIC
  function automatic logic [ROW_SLICES-1:0] position();
    return ROW_SLICES'(1) << slice_id[1:0];
  endfunction

  function automatic logic [CMD_BITS-1:0] descriptor(logic [2:0] slot, logic [1:0] topology, logic wide,
                                                    logic restart_en, logic [31:0] restart, int count,
                                                    int offset, logic continued, logic keep, logic replay,
                                                    int instances, int first_instance, int tag);
    logic [CMD_BITS-1:0] command;
    command = '0;
    command[126:124] = slot;
    command[123:122] = topology;
    command[121] = wide;
    command[120] = restart_en;
    command[119:88] = restart;
    command[87:80] = 8'(count);
    command[79:75] = 5'(offset);
    command[74] = continued;
    command[73] = keep;
    command[72] = replay;
    command[71:64] = 8'(instances);
    command[63:48] = 16'(first_instance);
    command[47:36] = 12'(tag);
    return command;
  endfunction

  function automatic logic [CMD_BITS-1:0] start_state(logic [2:0] slot, int carried, logic parity,
                                                     logic [31:0] carry0, logic [31:0] carry1);
    logic [CMD_BITS-1:0] command;
    command = '0;
    command[127] = 1'b1;
    command[126:124] = slot;
    command[123:122] = 2'(carried);
    command[121] = parity;
    command[63:32] = carry0;
    command[31:0] = carry1;
    return command;
  endfunction

  // Small values repeat within and across lines, so groups see hits, misses
  // and in-group matches. A strip line also holds restart values.
  function automatic logic [LINE_BITS-1:0] line_data(int batch, int line, logic wide, logic restarts);
    logic [LINE_BITS-1:0] data;
    for (int k = 0; k < 32; k++) begin
      logic [15:0] value;
      value = 16'((batch * 13 + line * 5 + k / 2) % 41);
      if (restarts && (line * 32 + k) % 17 == 16)
        value = 16'hffff;
      data[16*k +: 16] = value;
    end
    if (wide) begin
      for (int k = 0; k < 16; k++)
        data[32*k +: 32] = {16'(k % 3), data[32*k +: 16]};
    end
    return data;
  endfunction

  task automatic take_slot(output logic [2:0] slot);
    int found;
    found = -1;
    while (found < 0) begin
      @(posedge clk);
      foreach (slot_free[s])
        if (found < 0 && slot_free[s])
          found = s;
    end
    slot_free[found] = 1'b0;
    slot = 3'(found);
  endtask

  task automatic send_command(logic [CMD_BITS-1:0] command);
    bat_cmd_valid <= 1'b1;
    bat_cmd_dest <= position();
    bat_cmd_data <= command;
    @(posedge clk);
    bat_cmd_valid <= 1'b0;
    bat_cmd_dest <= '0;
  endtask

  // Beats to one slice never come on consecutive cycles.
  task automatic send_lines(logic [2:0] slot, int batch, int lines, logic wide, logic restarts);
    for (int n = 0; n < lines; n++) begin
      bat_beat_valid <= 1'b1;
      bat_beat_dest <= position();
      bat_beat_slot <= {ROW_SLICES{slot}};
      bat_beat_line <= 3'(n);
      bat_beat_data <= line_data(batch, n, wide, restarts);
      @(posedge clk);
      bat_beat_valid <= 1'b0;
      bat_beat_dest <= '0;
      @(posedge clk);
    end
  endtask

  // List, strip with restarts, continued fan, an instanced list with its
  // replay, and a 32-bit list, each on its own slot.
  task automatic send_burst(int burst);
    logic [2:0] slot;
    logic [2:0] kept;
    int tag;
    tag = burst * 16;

    take_slot(slot);
    send_command(descriptor(slot, TOPO_LIST, 1'b0, 1'b0, '0, 96, 0, 1'b0, 1'b0, 1'b0, 1, 0, tag));
    send_lines(slot, 0, 3, 1'b0, 1'b0);

    take_slot(slot);
    send_command(descriptor(slot, TOPO_STRIP, 1'b0, 1'b1, 32'h0000ffff, 60, 5, 1'b0, 1'b0, 1'b0, 1, 0,
                            tag + 1));
    send_lines(slot, 1, 3, 1'b0, 1'b1);

    take_slot(slot);
    send_command(descriptor(slot, TOPO_FAN, 1'b0, 1'b0, '0, 40, 0, 1'b1, 1'b0, 1'b0, 1, 0, tag + 2));
    send_lines(slot, 2, 2, 1'b0, 1'b0);
    send_command(start_state(slot, 2, 1'b0, 32'd7, 32'd9));

    take_slot(kept);
    send_command(descriptor(kept, TOPO_LIST, 1'b0, 1'b0, '0, 12, 0, 1'b0, 1'b1, 1'b0, 3, 0, tag + 3));
    send_lines(kept, 3, 1, 1'b0, 1'b0);
    send_command(descriptor(kept, TOPO_LIST, 1'b0, 1'b0, '0, 12, 0, 1'b0, 1'b0, 1'b1, 2, 3, tag + 3));

    take_slot(slot);
    send_command(descriptor(slot, TOPO_LIST, 1'b1, 1'b0, '0, 30, 2, 1'b0, 1'b0, 1'b0, 1, 0, tag + 4));
    send_lines(slot, 4, 2, 1'b1, 1'b0);
  endtask

  task automatic apply_reset();
    rst_n <= 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    returns = 0;
  endtask

  task automatic wait_returns(int count, int burst);
    int start;
    start = cycle;
    while (returns < count && cycle - start < WATCHDOG)
      @(posedge clk);
    if (returns < count) begin
      $display("burst %0d: %0d of %0d batches returned after %0d cycles", burst, returns, count, WATCHDOG);
      errors++;
    end
  endtask

  // REPORT
  task automatic report();
    if (flits == 0) begin
      $display("no flit was sent");
      errors++;
    end
    $display("%0d cycles checked, %0d with an unknown control output, %0d flits", checked_cycles,
             unknown_cycles, flits);
    if (errors == 0 && unknown_cycles == 0) begin
      $display("FOURSTATE PASS gfe_slice");
    end else begin
      $error("four-state check failed");
      $display("FOURSTATE FAIL gfe_slice");
    end
    $finish;
  endtask

  always @(posedge clk) begin
    if (cycle == RUN_LIMIT) begin
      $display("the run did not end within %0d cycles", RUN_LIMIT);
      errors++;
      report();
    end
  end

  // RUN
  // The design starts with every register and memory unknown. Before the first
  // edge an output that no reset clears must be unknown, or the run is not a
  // four-state one. The valid outputs clear with the reset itself.
  initial begin
    logic started_unknown;
    void'($value$plusargs("period_ns=%f", period_ns));
    slice_id = 3'd6;
    rst_n = 1'b0;
    bat_beat_valid = 1'b0;
    bat_beat_dest = '0;
    bat_beat_slot = '0;
    bat_beat_line = '0;
    bat_beat_data = '0;
    bat_cmd_valid = 1'b0;
    bat_cmd_dest = '0;
    bat_cmd_data = '0;
    clu_credit = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    #(period_ns / 4.0);
    started_unknown = $isunknown({bat_free_slot, clu_data, ret_prims});
    if (!started_unknown) begin
      $display("the outputs were known before reset, so the run did not start unknown");
      errors++;
    end

    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    checking = 1'b1;

    send_burst(1);
    wait_returns(BURST_BATCHES, 1);

    // Reset in mid-traffic, with flits and lookups in flight
    send_burst(2);
    repeat (40) @(posedge clk);
    apply_reset();

    send_burst(3);
    wait_returns(BURST_BATCHES, 3);
    repeat (100) @(posedge clk);

    report();
  end

endmodule
