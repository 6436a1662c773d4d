// Top level of the geometry front end: ports, index fetch, distributor, scoreboard and ring.
module gfe_top (
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  output logic l2_req0_valid,
  input  logic l2_req0_ready,
  output logic [gfe_pkg::LINE_ADDR_BITS-1:0] l2_req0_addr,
  input  logic l2_ret0_valid,
  output logic l2_ret0_ready,
  input  logic [gfe_pkg::LINE_BITS-1:0] l2_ret0_data,
  output logic l2_req1_valid,
  input  logic l2_req1_ready,
  output logic [gfe_pkg::LINE_ADDR_BITS-1:0] l2_req1_addr,
  input  logic l2_ret1_valid,
  output logic l2_ret1_ready,
  input  logic [gfe_pkg::LINE_BITS-1:0] l2_ret1_data,
  input  logic draw_valid,
  output logic draw_ready,
  input  logic [gfe_pkg::DRAW_BITS-1:0] draw_data,
  output logic clu0_valid,
  output logic [gfe_pkg::FLIT_BITS-1:0] clu0_data,
  input  logic clu0_credit,
  output logic clu1_valid,
  output logic [gfe_pkg::FLIT_BITS-1:0] clu1_data,
  input  logic clu1_credit,
  output logic clu2_valid,
  output logic [gfe_pkg::FLIT_BITS-1:0] clu2_data,
  input  logic clu2_credit,
  output logic clu3_valid,
  output logic [gfe_pkg::FLIT_BITS-1:0] clu3_data,
  input  logic clu3_credit,
  output logic clu4_valid,
  output logic [gfe_pkg::FLIT_BITS-1:0] clu4_data,
  input  logic clu4_credit,
  output logic clu5_valid,
  output logic [gfe_pkg::FLIT_BITS-1:0] clu5_data,
  input  logic clu5_credit,
  output logic clu6_valid,
  output logic [gfe_pkg::FLIT_BITS-1:0] clu6_data,
  input  logic clu6_credit,
  output logic clu7_valid,
  output logic [gfe_pkg::FLIT_BITS-1:0] clu7_data,
  input  logic clu7_credit,
  output logic rast_valid,
  input  logic rast_ready,
  output logic [gfe_pkg::RAST_BITS-1:0] rast_data,
  input  logic ring_in_valid,
  input  logic [gfe_pkg::RING_BITS-1:0] ring_in_data,
  output logic ring_out_valid,
  output logic [gfe_pkg::RING_BITS-1:0] ring_out_data,
  input  logic scan_en,
  input  logic [gfe_pkg::SCAN_CHAINS:0] scan_in,
  output logic [gfe_pkg::SCAN_CHAINS:0] scan_out
);

  import gfe_top_pkg::*;

  localparam int SLICES = gfe_pkg::SLICES;
  localparam int R = gfe_pkg::ROW_SLICES;
  localparam int CREDIT_BITS = $clog2(gfe_pkg::CLUSTER_CREDITS + 1);

  // RESETS
  // The top's logic and each slice take their own registered copy of the
  // synchronized core reset, so that all of them leave reset together. The
  // slices' copies sit beside their reset pins and are fed through one
  // register for each column of slices, so the top's copies go through a
  // register as well. The top has one copy for the west region, one for each
  // row bus, one for the scoreboard, and one for each slice's cluster port
  // and output registers, fed like the slice's. Every copy is cleared
  // as soon as the synchronizer asserts, so a reset of any length reaches the
  // logic at its next edge.
  logic core_rst_n_sync;
  logic ring_rst_n_sync;
  logic core_rst_n_early;
  logic core_rst_n;
  logic [1:0] bus_rst_n;
  logic east_rst_n;
  logic [R-1:0] column_rst_n;
  logic [SLICES-1:0] slice_rst_n;
  logic [SLICES-1:0] link_rst_n;

  gfe_reset_sync core_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .rst_n_sync(core_rst_n_sync)
  );

  gfe_reset_sync ring_reset_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .rst_n_sync(ring_rst_n_sync)
  );

  always_ff @(posedge clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      core_rst_n_early <= 1'b0;
      column_rst_n <= '0;
    end else begin
      core_rst_n_early <= 1'b1;
      column_rst_n <= '1;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n_early) begin
    if (!core_rst_n_early) begin
      core_rst_n <= 1'b0;
      bus_rst_n <= '0;
      east_rst_n <= 1'b0;
    end else begin
      core_rst_n <= 1'b1;
      bus_rst_n <= '1;
      east_rst_n <= 1'b1;
    end
  end

  for (genvar n = 0; n < SLICES; n++) begin : slice_reset
    always_ff @(posedge clk or negedge column_rst_n[n % R]) begin
      if (!column_rst_n[n % R]) begin
        slice_rst_n[n] <= 1'b0;
        link_rst_n[n] <= 1'b0;
      end else begin
        slice_rst_n[n] <= 1'b1;
        link_rst_n[n] <= 1'b1;
      end
    end
  end

  // CONFIGURATION RING
  logic ring_written;
  logic [7:0] ring_estimate_list;
  logic [7:0] ring_estimate_strip;
  logic [7:0] ring_estimate_fan;
  logic [7:0] ring_vertex_budget;
  logic core_in_reset;
  logic update_pending;
  logic update_take;
  logic [7:0] estimate_list;
  logic [7:0] estimate_strip;
  logic [7:0] estimate_fan;
  logic [7:0] vertex_budget;
  logic lengths_done;
  logic configured;
  logic [7:0] list_length [2];
  logic [7:0] strip_length [2];
  logic [7:0] fan_length [2];

  gfe_ring_node ring_node (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n_sync),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .core_in_reset(core_in_reset),
    .update_pending(update_pending),
    .written(ring_written),
    .estimate_list(ring_estimate_list),
    .estimate_strip(ring_estimate_strip),
    .estimate_fan(ring_estimate_fan),
    .vertex_budget(ring_vertex_budget)
  );

  gfe_ring_crossing ring_crossing (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n_sync),
    .clk(clk),
    .rst_n(core_rst_n),
    .written(ring_written),
    .ring_estimate_list(ring_estimate_list),
    .ring_estimate_strip(ring_estimate_strip),
    .ring_estimate_fan(ring_estimate_fan),
    .ring_vertex_budget(ring_vertex_budget),
    .core_in_reset(core_in_reset),
    .update_pending(update_pending),
    .take(update_take),
    .estimate_list(estimate_list),
    .estimate_strip(estimate_strip),
    .estimate_fan(estimate_fan),
    .vertex_budget(vertex_budget),
    .lengths_done(lengths_done),
    .configured(configured)
  );

  gfe_batch_size batch_size (
    .clk(clk),
    .rst_n(core_rst_n),
    .start(update_take),
    .estimate_list(estimate_list),
    .estimate_strip(estimate_strip),
    .estimate_fan(estimate_fan),
    .vertex_budget(vertex_budget),
    .done(lengths_done),
    .list_length(list_length),
    .strip_length(strip_length),
    .fan_length(fan_length)
  );

  // DRAW PORT
  logic draw_held;
  logic [gfe_pkg::DRAW_BITS-1:0] draw_command;
  logic draw_pop;

  gfe_skid #(
    .WIDTH(gfe_pkg::DRAW_BITS)
  ) draw_skid (
    .clk(clk),
    .rst_n(core_rst_n),
    .enable(configured),
    .in_valid(draw_valid),
    .in_ready(draw_ready),
    .in_data(draw_data),
    .out_valid(draw_held),
    .out_data(draw_command),
    .out_pop(draw_pop)
  );

  // SLICE OUTPUT REGISTERS
  // Slot releases and retirements are registered beside each slice in the
  // mid channel and once more on their way to the west or east region.
  // Retirements of the two western columns take one more register, because
  // they cross most of the die to the scoreboard.
  logic [SLICES-1:0] slice_free;
  logic [2:0] slice_free_slot [SLICES];
  logic [SLICES-1:0] slice_retired;
  logic [gfe_pkg::PRIM_COUNT_BITS-1:0] slice_retired_prims [SLICES];
  logic [SLICES-1:0] free_near;
  logic [2:0] free_slot_near [SLICES];
  logic [SLICES-1:0] retired_near;
  logic [gfe_pkg::PRIM_COUNT_BITS-1:0] retired_prims_near [SLICES];
  logic [SLICES-1:0] slot_freed;
  logic [2:0] freed_slot [SLICES];
  logic [SLICES-1:0] retired;
  logic [gfe_pkg::PRIM_COUNT_BITS-1:0] retired_prims [SLICES];
  logic [SLICES-1:0] slice_cluster_valid;
  logic [gfe_pkg::FLIT_BITS-1:0] slice_cluster_data [SLICES];

  for (genvar n = 0; n < SLICES; n++) begin : near
    always_ff @(posedge clk) begin
      if (!link_rst_n[n]) begin
        free_near[n] <= 1'b0;
        retired_near[n] <= 1'b0;
      end else begin
        free_near[n] <= slice_free[n];
        retired_near[n] <= slice_retired[n];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      slot_freed <= '0;
    end else begin
      slot_freed <= free_near;
    end
  end

  always_ff @(posedge clk) begin
    free_slot_near <= slice_free_slot;
    retired_prims_near <= slice_retired_prims;
    freed_slot <= free_slot_near;
  end

  for (genvar n = 0; n < SLICES; n++) begin : retire_path
    if (n % R < R / 2) begin : west
      logic valid_middle;
      logic [gfe_pkg::PRIM_COUNT_BITS-1:0] prims_middle;

      always_ff @(posedge clk) begin
        if (!link_rst_n[n]) begin
          valid_middle <= 1'b0;
          retired[n] <= 1'b0;
        end else begin
          valid_middle <= retired_near[n];
          retired[n] <= valid_middle;
        end
      end

      always_ff @(posedge clk) begin
        prims_middle <= retired_prims_near[n];
        retired_prims[n] <= prims_middle;
      end
    end else begin : east
      always_ff @(posedge clk) begin
        if (!link_rst_n[n]) begin
          retired[n] <= 1'b0;
        end else begin
          retired[n] <= retired_near[n];
        end
      end

      always_ff @(posedge clk) begin
        retired_prims[n] <= retired_prims_near[n];
      end
    end
  end

  // CLUSTER PORTS AND CREDITS
  logic [SLICES-1:0] cluster_valid;
  logic [gfe_pkg::FLIT_BITS-1:0] cluster_data [SLICES];
  logic [SLICES-1:0] cluster_credit_pin;
  logic [SLICES-1:0] cluster_credit;
  logic [CREDIT_BITS-1:0] credits [SLICES];
  logic [CREDIT_BITS-1:0] credits_west [SLICES];

  assign cluster_credit_pin = {clu7_credit, clu6_credit, clu5_credit, clu4_credit,
                               clu3_credit, clu2_credit, clu1_credit, clu0_credit};

  // The link valids clear with the reset itself, so that no flit leaves at
  // the edges before the logic behind them has seen it.
  for (genvar n = 0; n < SLICES; n++) begin : link
    always_ff @(posedge clk or negedge link_rst_n[n]) begin
      if (!link_rst_n[n]) begin
        cluster_valid[n] <= 1'b0;
      end else begin
        cluster_valid[n] <= slice_cluster_valid[n];
      end
    end

    always_ff @(posedge clk) begin
      if (!link_rst_n[n]) begin
        cluster_credit[n] <= 1'b0;
      end else begin
        cluster_credit[n] <= cluster_credit_pin[n];
      end
    end
  end

  always_ff @(posedge clk) begin
    cluster_data <= slice_cluster_data;
  end

  for (genvar n = 0; n < SLICES; n++) begin : credit
    gfe_credit_counter counter (
      .clk(clk),
      .rst_n(link_rst_n[n]),
      .sent(cluster_valid[n]),
      .returned(cluster_credit[n]),
      .credits(credits[n])
    );
  end

  // Counts cross the die to the distributor through one register.
  always_ff @(posedge clk) begin
    credits_west <= credits;
  end

  assign {clu7_valid, clu6_valid, clu5_valid, clu4_valid,
          clu3_valid, clu2_valid, clu1_valid, clu0_valid} = cluster_valid;
  assign clu0_data = cluster_data[0];
  assign clu1_data = cluster_data[1];
  assign clu2_data = cluster_data[2];
  assign clu3_data = cluster_data[3];
  assign clu4_data = cluster_data[4];
  assign clu5_data = cluster_data[5];
  assign clu6_data = cluster_data[6];
  assign clu7_data = cluster_data[7];

  // DISTRIBUTOR
  logic descriptor_valid;
  logic descriptor_row;
  logic [R-1:0] descriptor_dest;
  logic [gfe_pkg::CMD_BITS-1:0] descriptor_data;
  logic [1:0] table_free;
  logic [ENTRY_BITS-1:0] free_entry [2];
  logic [1:0] allocate;
  load_t allocate_load;
  logic order_push;
  order_t order_record;
  logic [1:0] order_push_stage;
  order_t order_stage [2];
  logic order_released;
  logic [1:0] release_stage;
  logic start_full;
  logic start_push;
  start_job_t start_job;

  gfe_distributor distributor (
    .clk(clk),
    .rst_n(core_rst_n),
    .draw_valid(draw_held),
    .draw_data(draw_command),
    .draw_pop(draw_pop),
    .list_length(list_length),
    .strip_length(strip_length),
    .fan_length(fan_length),
    .slot_freed(slot_freed),
    .freed_slot(freed_slot),
    .credits(credits_west),
    .command_valid(descriptor_valid),
    .command_row(descriptor_row),
    .command_dest(descriptor_dest),
    .command_data(descriptor_data),
    .table_free(table_free),
    .free_entry(free_entry),
    .allocate(allocate),
    .allocate_load(allocate_load),
    .order_released(release_stage[1]),
    .order_push(order_push),
    .order_record(order_record),
    .start_full(start_full),
    .start_push(start_push),
    .start_job(start_job)
  );

  // START STATES
  logic [ENTRY_BITS-1:0] summary_entry;
  summary_t row_summary [2];
  logic [ENTRIES-1:0] row_done [2];
  logic [1:0] release_valid;
  logic [ENTRY_BITS-1:0] release_entry;
  logic start_command_valid;
  logic start_command_row;
  logic [R-1:0] start_command_dest;
  logic [gfe_pkg::CMD_BITS-1:0] start_command_data;
  logic [1:0] command_grant;

  // Descriptors take a row's command slot first. A start state waits for a
  // free slot, since the slice accepts it even after the batch's lines.
  assign command_grant[0] = ~(descriptor_valid & ~descriptor_row);
  assign command_grant[1] = ~(descriptor_valid & descriptor_row);

  gfe_start_state start_state (
    .clk(clk),
    .rst_n(core_rst_n),
    .push(start_push),
    .push_job(start_job),
    .full(start_full),
    .read_entry(summary_entry),
    .row_summary(row_summary),
    .row_done(row_done),
    .release_valid(release_valid),
    .release_entry(release_entry),
    .command_valid(start_command_valid),
    .command_row(start_command_row),
    .command_dest(start_command_dest),
    .command_data(start_command_data),
    .command_grant(command_grant)
  );

  // ROWS
  logic [1:0] l2_req_valid;
  logic [1:0] l2_req_ready;
  logic [gfe_pkg::LINE_ADDR_BITS-1:0] l2_req_addr [2];
  logic [1:0] l2_ret_valid;
  logic [1:0] l2_ret_ready;
  logic [gfe_pkg::LINE_BITS-1:0] l2_ret_data [2];

  assign l2_req0_valid = l2_req_valid[0];
  assign l2_req1_valid = l2_req_valid[1];
  assign l2_req0_addr = l2_req_addr[0];
  assign l2_req1_addr = l2_req_addr[1];
  assign l2_req_ready = {l2_req1_ready, l2_req0_ready};
  assign l2_ret_valid = {l2_ret1_valid, l2_ret0_valid};
  assign l2_ret_data[0] = l2_ret0_data;
  assign l2_ret_data[1] = l2_ret1_data;
  assign l2_ret0_ready = l2_ret_ready[0];
  assign l2_ret1_ready = l2_ret_ready[1];

  // row bus taps, slice n at row n / 4 and position n % 4
  logic [1:0][R-1:0] tap_beat_valid;
  logic [1:0][R-1:0][R-1:0] tap_beat_dest;
  logic [1:0][R-1:0][3*R-1:0] tap_beat_slot;
  logic [1:0][R-1:0][2:0] tap_beat_line;
  logic [1:0][R-1:0][gfe_pkg::LINE_BITS-1:0] tap_beat_data;
  logic [1:0][R-1:0] tap_command_valid;
  logic [1:0][R-1:0][R-1:0] tap_command_dest;
  logic [1:0][R-1:0][gfe_pkg::CMD_BITS-1:0] tap_command_data;

  for (genvar r = 0; r < 2; r++) begin : row
    logic beat_valid;
    logic [R-1:0] beat_dest;
    logic [3*R-1:0] beat_slot;
    logic [2:0] beat_line;
    logic [gfe_pkg::LINE_BITS-1:0] beat_data;
    scan_line_t scan_line;
    logic command_valid;
    logic [R-1:0] command_dest;
    logic [gfe_pkg::CMD_BITS-1:0] command_data;
    logic [gfe_pkg::LINE_BITS-1:0] near_data;
    logic [gfe_pkg::LINE_BITS-1:0] far_data;
    logic descriptor_here;

    gfe_index_fetch fetch (
      .clk(clk),
      .rst_n(core_rst_n),
      .l2_req_valid(l2_req_valid[r]),
      .l2_req_ready(l2_req_ready[r]),
      .l2_req_addr(l2_req_addr[r]),
      .l2_ret_valid(l2_ret_valid[r]),
      .l2_ret_ready(l2_ret_ready[r]),
      .l2_ret_data(l2_ret_data[r]),
      .table_free(table_free[r]),
      .free_entry(free_entry[r]),
      .allocate(allocate[r]),
        .allocate_load(allocate_load),
      .release_valid(release_valid[r]),
      .release_entry(release_entry),
      .beat_valid(beat_valid),
      .beat_dest(beat_dest),
      .beat_slot(beat_slot),
      .beat_line(beat_line),
      .beat_data(beat_data),
      .scan_line(scan_line)
    );

    assign descriptor_here = descriptor_valid & (descriptor_row == 1'(r));
    assign command_valid = descriptor_here | (start_command_valid & (start_command_row == 1'(r)));
    assign command_dest = descriptor_here ? descriptor_dest : start_command_dest;
    assign command_data = descriptor_here ? descriptor_data : start_command_data;

    gfe_row_bus bus (
      .clk(clk),
      .rst_n(bus_rst_n[r]),
      .beat_valid(beat_valid),
      .beat_dest(beat_dest),
      .beat_slot(beat_slot),
      .beat_line(beat_line),
      .beat_data(beat_data),
      .command_valid(command_valid),
      .command_dest(command_dest),
      .command_data(command_data),
      .near_data(near_data),
      .far_data(far_data),
      .slice_beat_valid(tap_beat_valid[r]),
      .slice_beat_dest(tap_beat_dest[r]),
      .slice_beat_slot(tap_beat_slot[r]),
      .slice_beat_line(tap_beat_line[r]),
      .slice_beat_data(tap_beat_data[r]),
      .slice_command_valid(tap_command_valid[r]),
      .slice_command_dest(tap_command_dest[r]),
      .slice_command_data(tap_command_data[r])
    );

    gfe_restart_scan scan (
      .clk(clk),
      .rst_n(core_rst_n),
      .scan_line(scan_line),
      .near_data(near_data),
      .far_data(far_data),
      .release_valid(release_valid[r]),
      .release_entry(release_entry),
      .read_entry(summary_entry),
      .read_summary(row_summary[r]),
      .done(row_done[r])
    );
  end

  // SCOREBOARD
  // Issued records cross the die to the east region, and releases come back,
  // through two registers each way.
  always_ff @(posedge clk) begin
    if (!east_rst_n) begin
      order_push_stage <= 2'b00;
      release_stage <= 2'b00;
    end else begin
      order_push_stage <= {order_push_stage[0], order_push};
      release_stage <= {release_stage[0], order_released};
    end
  end

  always_ff @(posedge clk) begin
    order_stage[0] <= order_record;
    order_stage[1] <= order_stage[0];
  end

  gfe_scoreboard scoreboard (
    .clk(clk),
    .rst_n(east_rst_n),
    .push(order_push_stage[1]),
    .push_record(order_stage[1]),
    .released(order_released),
    .retired(retired),
    .retired_prims(retired_prims),
    .rast_valid(rast_valid),
    .rast_ready(rast_ready),
    .rast_data(rast_data)
  );

  // SLICES
  // Core scan chains 0-7 run through row 0 from west to east and back
  // through row 1 from east to west, so that they leave the last slice next
  // to the scan pins. The top's own flops are stitched into them after
  // synthesis, and chain 8 on ring_clk is built there too, so it is tied off
  // here.
  logic [gfe_pkg::SCAN_CHAINS-1:0] scan_chain [SLICES+1];

  assign scan_chain[0] = scan_in[gfe_pkg::SCAN_CHAINS-1:0];
  assign scan_out = {1'b0, scan_chain[SLICES]};

  for (genvar n = 0; n < SLICES; n++) begin : slice
    localparam int LINK = (n < R) ? n : 3 * R - 1 - n;

    gfe_slice reuse (
      .clk(clk),
      .rst_n(slice_rst_n[n]),
      .slice_id(3'(n)),
      .bat_beat_valid(tap_beat_valid[n/R][n%R]),
      .bat_beat_dest(tap_beat_dest[n/R][n%R]),
      .bat_beat_slot(tap_beat_slot[n/R][n%R]),
      .bat_beat_line(tap_beat_line[n/R][n%R]),
      .bat_beat_data(tap_beat_data[n/R][n%R]),
      .bat_cmd_valid(tap_command_valid[n/R][n%R]),
      .bat_cmd_dest(tap_command_dest[n/R][n%R]),
      .bat_cmd_data(tap_command_data[n/R][n%R]),
      .bat_free(slice_free[n]),
      .bat_free_slot(slice_free_slot[n]),
      .clu_valid(slice_cluster_valid[n]),
      .clu_data(slice_cluster_data[n]),
      .clu_credit(cluster_credit[n]),
      .ret_valid(slice_retired[n]),
      .ret_prims(slice_retired_prims[n]),
      .scan_en(scan_en),
      .scan_in(scan_chain[LINK]),
      .scan_out(scan_chain[LINK+1])
    );
  end

endmodule
