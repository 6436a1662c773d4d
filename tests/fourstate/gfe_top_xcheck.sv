`timescale 1ns / 1ps

module gfe_top_xcheck;

  import gfe_pkg::*;

  localparam int RESET_CYCLES = 32;             // covers the core synchronizer and five ring_clk cycles
  localparam int L2_LATENCY = 20;
  localparam int CREDIT_DELAY = 4;
  localparam int WATCHDOG = 8000;               // cycles a burst may take
  localparam int RUN_LIMIT = 40000;
  localparam int ERROR_LIMIT = 8;
  localparam int CLUSTERS = SLICES;

  // TOP PORTS
  logic clk = 1'b0;
  logic rst_n;
  logic ring_clk = 1'b0;
  logic ring_rst_n;
  logic [1:0] l2_req_valid;
  logic [1:0] l2_req_ready;
  logic [1:0][LINE_ADDR_BITS-1:0] l2_req_addr;
  logic [1:0] l2_ret_valid;
  logic [1:0] l2_ret_ready;
  logic [1:0][LINE_BITS-1:0] l2_ret_data;
  logic draw_valid;
  logic draw_ready;
  logic [DRAW_BITS-1:0] draw_data;
  logic [CLUSTERS-1:0] clu_valid;
  logic [CLUSTERS-1:0][FLIT_BITS-1:0] clu_data;
  logic [CLUSTERS-1:0] clu_credit;
  logic rast_valid;
  logic rast_ready;
  logic [RAST_BITS-1:0] rast_data;
  logic ring_in_valid;
  logic [RING_BITS-1:0] ring_in_data;
  logic ring_out_valid;
  logic [RING_BITS-1:0] ring_out_data;
  logic scan_en;
  logic [SCAN_CHAINS:0] scan_in;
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

  real period_ns = 0.714;

  always #(period_ns / 2.0) clk = ~clk;
  always #2.5 ring_clk = ~ring_clk;

  // COUNTERS
  int cycle;
  int errors;
  int unknown_cycles;
  int checked_cycles;
  int checked_ring_cycles;
  bit checking;
  bit ring_checking;
  int flits;
  int records;
  int draws_ended;
  int ring_flits_out;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // CHECK OF THE CONTROL OUTPUTS
  // Addresses, records and flit control fields count only while their valid
  // is high. Bits 191:176 of a flit hold its kind and control fields.
  function automatic string unknown_outputs();
    string names;
    names = "";
    for (int r = 0; r < 2; r++) begin
      if ($isunknown(l2_req_valid[r]))
        names = {names, $sformatf(" l2_req%0d_valid", r)};
      if (l2_req_valid[r] === 1'b1 && $isunknown(l2_req_addr[r]))
        names = {names, $sformatf(" l2_req%0d_addr", r)};
      if ($isunknown(l2_ret_ready[r]))
        names = {names, $sformatf(" l2_ret%0d_ready", r)};
    end
    if ($isunknown(draw_ready))
      names = {names, " draw_ready"};
    for (int n = 0; n < CLUSTERS; n++) begin
      if ($isunknown(clu_valid[n]))
        names = {names, $sformatf(" clu%0d_valid", n)};
      if (clu_valid[n] === 1'b1 && $isunknown(clu_data[n][191:176]))
        names = {names, $sformatf(" clu%0d_data[191:176]", n)};
    end
    if ($isunknown(rast_valid))
      names = {names, " rast_valid"};
    if (rast_valid === 1'b1 && $isunknown(rast_data[63:8]))
      names = {names, " rast_data"};
    if ($isunknown(scan_out[SCAN_CHAINS-1:0]))
      names = {names, " scan_out"};
    return names;
  endfunction

  function automatic string unknown_ring_outputs();
    string names;
    names = "";
    if ($isunknown(ring_out_valid))
      names = {names, " ring_out_valid"};
    if ($isunknown(ring_out_data))
      names = {names, " ring_out_data"};
    if ($isunknown(scan_out[SCAN_CHAINS]))
      names = {names, $sformatf(" scan_out[%0d]", SCAN_CHAINS)};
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

  always @(negedge ring_clk) begin
    string names;
    if (ring_checking) begin
      checked_ring_cycles++;
      names = unknown_ring_outputs();
      if (names != "") begin
        unknown_cycles++;
        if (unknown_cycles <= ERROR_LIMIT)
          $display("unknown at ring_clk edge %0d:%s", checked_ring_cycles, names);
      end
    end
  end

  // INDEX MEMORY
  // Small values repeat within and across lines, so the tag banks see hits,
  // misses and in-group matches. Some values are the restart value 0xffff.
  function automatic logic [LINE_BITS-1:0] line_data(logic [LINE_ADDR_BITS-1:0] address);
    logic [LINE_BITS-1:0] data;
    for (int k = 0; k < 32; k++) begin
      logic [15:0] value;
      value = 16'((int'(address[15:0]) * 7 + k / 2) % 97);
      if ((int'(address[7:0]) + k) % 29 == 0)
        value = 16'hffff;
      data[16*k +: 16] = value;
    end
    return data;
  endfunction

  // L2 CHANNELS
  // Lines return in request order after a fixed latency. A core reset drops
  // every request, as the L2 ports reset with the core.
  logic [LINE_ADDR_BITS-1:0] l2_address [2][$];
  int l2_due [2][$];

  always @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      if (!rst_n) begin
        l2_address[r].delete();
        l2_due[r].delete();
        l2_ret_valid[r] <= 1'b0;
        l2_req_ready[r] <= 1'b0;
      end else begin
        if (l2_req_valid[r] === 1'b1 && l2_req_ready[r]) begin
          l2_address[r].push_back(l2_req_addr[r]);
          l2_due[r].push_back(cycle + L2_LATENCY);
        end
        if (l2_ret_valid[r] && l2_ret_ready[r] === 1'b1) begin
          void'(l2_address[r].pop_front());
          void'(l2_due[r].pop_front());
        end
        l2_req_ready[r] <= cycle % 7 != 3;
        if (l2_due[r].size() > 0 && l2_due[r][0] <= cycle) begin
          l2_ret_valid[r] <= 1'b1;
          l2_ret_data[r] <= line_data(l2_address[r][0]);
        end else begin
          l2_ret_valid[r] <= 1'b0;
        end
      end
    end
  end

  // CLUSTER RECEIVERS
  int credit_due [CLUSTERS][$];

  always @(posedge clk) begin
    for (int n = 0; n < CLUSTERS; n++) begin
      if (!rst_n) begin
        credit_due[n].delete();
        clu_credit[n] <= 1'b0;
      end else begin
        if (clu_valid[n] === 1'b1) begin
          flits++;
          credit_due[n].push_back(cycle + CREDIT_DELAY);
        end
        if (credit_due[n].size() > 0 && credit_due[n][0] <= cycle) begin
          void'(credit_due[n].pop_front());
          clu_credit[n] <= 1'b1;
        end else begin
          clu_credit[n] <= 1'b0;
        end
      end
    end
  end

  // RASTER LINK
  always @(posedge clk) begin
    if (!rst_n) begin
      rast_ready <= 1'b0;
    end else begin
      if (rast_valid === 1'b1 && rast_ready) begin
        records++;
        if (rast_data[48] === 1'b1)
          draws_ended++;
      end
      rast_ready <= cycle % 4 != 1;
    end
  end

  // CONFIGURATION RING
  always @(posedge ring_clk) begin
    if (ring_rst_n && ring_out_valid === 1'b1)
      ring_flits_out++;
  end

  task automatic ring_send(logic [1:0] operation, logic [6:0] address, logic [31:0] value);
    @(posedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_data <= {operation, RING_BLOCK_ID, address, value};
    @(posedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_data <= '0;
  endtask

  // DRAWS
  function automatic logic [DRAW_BITS-1:0] draw_command(logic [39:0] base, int count, int instances,
                                                       logic [1:0] topology, logic wide, logic restart_en,
                                                       int tag);
    logic [DRAW_BITS-1:0] command;
    command = '0;
    command[39:0] = base;
    command[63:40] = 24'(count);
    command[79:64] = 16'(instances);
    command[111:80] = wide ? 32'hffffffff : 32'h0000ffff;
    command[113:112] = topology;
    command[114] = wide;
    command[115] = restart_en;
    command[127:116] = 12'(tag);
    return command;
  endfunction

  task automatic send_draw(logic [DRAW_BITS-1:0] command);
    draw_valid <= 1'b1;
    draw_data <= command;
    do
      @(posedge clk);
    while (draw_ready !== 1'b1);
    draw_valid <= 1'b0;
  endtask

  // A list, a strip and a fan with restarts, an instanced list, a 32-bit list
  // and a draw of no indices, which gives no record.
  localparam int BURST_DRAWS = 5;

  task automatic send_burst(int burst);
    int tag;
    tag = burst * 8;
    send_draw(draw_command(40'h0000_1000, 600, 1, TOPO_LIST, 1'b0, 1'b0, tag));
    send_draw(draw_command(40'h0000_8002, 300, 1, TOPO_STRIP, 1'b0, 1'b1, tag + 1));
    send_draw(draw_command(40'h0001_0000, 250, 1, TOPO_FAN, 1'b0, 1'b1, tag + 2));
    send_draw(draw_command(40'h0002_0000, 0, 1, TOPO_LIST, 1'b0, 1'b0, tag + 3));
    send_draw(draw_command(40'h0002_0040, 36, 5, TOPO_LIST, 1'b0, 1'b0, tag + 4));
    send_draw(draw_command(40'h0003_0004, 200, 1, TOPO_LIST, 1'b1, 1'b0, tag + 5));
  endtask

  task automatic wait_draws(int count, int burst);
    int start;
    start = cycle;
    while (draws_ended < count && cycle - start < WATCHDOG)
      @(posedge clk);
    if (draws_ended < count) begin
      $display("burst %0d: %0d of %0d draws ended after %0d cycles", burst, draws_ended, count, WATCHDOG);
      errors++;
    end
  endtask

  // REPORT
  task automatic report();
    if (flits == 0 || records == 0) begin
      $display("no traffic: %0d flits, %0d records", flits, records);
      errors++;
    end
    if (ring_flits_out == 0) begin
      $display("no ring flit came out");
      errors++;
    end
    $display("%0d core and %0d ring cycles checked, %0d with an unknown control output, %0d flits, %0d records",
             checked_cycles, checked_ring_cycles, unknown_cycles, flits, records);
    if (errors == 0 && unknown_cycles == 0) begin
      $display("FOURSTATE PASS gfe_top");
    end else begin
      $error("four-state check failed");
      $display("FOURSTATE FAIL gfe_top");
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
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    l2_req_ready = '0;
    l2_ret_valid = '0;
    l2_ret_data = '0;
    draw_valid = 1'b0;
    draw_data = '0;
    clu_credit = '0;
    rast_ready = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    #(period_ns / 4.0);
    started_unknown = $isunknown({clu_data, rast_data, ring_out_data});
    if (!started_unknown) begin
      $display("the outputs were known before reset, so the run did not start unknown");
      errors++;
    end

    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    ring_rst_n <= 1'b1;
    checking = 1'b1;
    @(posedge ring_clk);
    ring_checking = 1'b1;

    ring_send(RING_OP_WRITE, 7'h02, 32'd40);
    ring_send(RING_OP_READ, 7'h00, 32'd0);
    send_burst(1);
    wait_draws(BURST_DRAWS, 1);

    // Core reset in mid-traffic, then a ring reset alone
    send_burst(2);
    repeat (300) @(posedge clk);
    rst_n <= 1'b0;
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    draws_ended = 0;
    @(posedge ring_clk);
    ring_rst_n <= 1'b0;
    repeat (2) @(posedge ring_clk);
    ring_rst_n <= 1'b1;

    ring_send(RING_OP_READ, 7'h06, 32'd0);
    send_burst(3);
    wait_draws(BURST_DRAWS, 3);
    repeat (100) @(posedge clk);

    report();
  end

endmodule
