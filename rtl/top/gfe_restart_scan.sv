// Restart scan of one row: a summary of each scanned batch from its lines.
module gfe_restart_scan
  import gfe_top_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  scan_line_t scan_line,         // enters with the line's beat
  input  logic [gfe_pkg::LINE_BITS-1:0] near_data,
  input  logic [gfe_pkg::LINE_BITS-1:0] far_data,
  input  logic release_valid,
  input  logic [ENTRY_BITS-1:0] release_entry,
  input  logic [ENTRY_BITS-1:0] read_entry,
  output summary_t read_summary,
  output logic [ENTRIES-1:0] done
);

  localparam int LANES = gfe_pkg::LINE_BITS / 16;

  // The line sits in the row bus's near register while its restarts are
  // found, and in the far register one cycle later while its values are
  // picked out, so the scan keeps no copy of the data.
  scan_line_t line_near;
  logic near_valid;
  logic far_valid;
  logic [ENTRY_BITS-1:0] far_entry;
  logic far_first;
  logic far_final;
  logic [4:0] far_low;
  logic [4:0] far_high;
  logic far_wide;
  logic far_restart;
  logic [4:0] far_last_restart;
  logic [15:0] near_lane [LANES];
  logic [15:0] far_lane [LANES];

  for (genvar j = 0; j < LANES; j++) begin : lanes
    assign near_lane[j] = near_data[16*j +: 16];
    assign far_lane[j] = far_data[16*j +: 16];
  end

  // RESTART POSITIONS
  logic [LANES-1:0] lane_match;
  logic [LANES-1:0] in_span;
  logic [LANES-1:0] hit;
  logic any_restart;
  logic [4:0] last_restart;

  for (genvar j = 0; j < LANES; j++) begin : compare
    logic [15:0] value;
    assign value = (line_near.wide && (j % 2 == 1)) ? line_near.restart[31:16] : line_near.restart[15:0];
    assign lane_match[j] = near_lane[j] == value;
  end

  for (genvar k = 0; k < LANES; k++) begin : position
    logic match;
    if (k < LANES / 2) begin : both
      assign match = line_near.wide ? (lane_match[2*k] & lane_match[2*k+1]) : lane_match[k];
    end else begin : narrow
      assign match = ~line_near.wide & lane_match[k];
    end
    assign in_span[k] = (5'(k) >= line_near.low) & (5'(k) <= line_near.high);
    assign hit[k] = line_near.restart_enable & match & in_span[k];
  end

  always_comb begin
    last_restart = 5'd0;
    for (int k = 0; k < LANES; k++) begin
      if (hit[k]) begin
        last_restart = 5'(k);
      end
    end
  end

  assign any_restart = |hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      near_valid <= 1'b0;
      far_valid <= 1'b0;
    end else begin
      near_valid <= scan_line.valid;
      far_valid <= near_valid;
    end
  end

  always_ff @(posedge clk) begin
    line_near <= scan_line;
    far_entry <= line_near.entry;
    far_first <= line_near.first;
    far_final <= line_near.final_line;
    far_low <= line_near.low;
    far_high <= line_near.high;
    far_wide <= line_near.wide;
    far_restart <= any_restart;
    far_last_restart <= last_restart;
  end

  // LINE SUMMARY
  function automatic logic [31:0] value_at(input logic [15:0] lane [LANES], input logic [4:0] index, input logic wide);
    logic [15:0] low_half;
    logic [15:0] high_half;
    low_half = wide ? lane[{index[3:0], 1'b0}] : lane[index];
    high_half = wide ? lane[{index[3:0], 1'b1}] : 16'd0;
    return {high_half, low_half};
  endfunction

  logic [5:0] after_restart;
  logic [5:0] in_line;
  logic [4:0] first_position;
  summary_t line_summary;
  summary_t summary_q;
  logic summary_valid;
  logic [ENTRY_BITS-1:0] summary_entry;
  logic summary_first;
  logic summary_final;

  assign in_line = 6'(far_high) - 6'(far_low) + 6'd1;
  assign after_restart = far_restart ? 6'(far_high) - 6'(far_last_restart) : in_line;
  assign first_position = far_restart ? far_last_restart + 5'd1 : far_low;

  assign line_summary.restart = far_restart;
  assign line_summary.count = (after_restart > 6'd2) ? 2'd2 : after_restart[1:0];
  assign line_summary.odd = after_restart[0];
  assign line_summary.total = (in_line > 6'd2) ? 2'd2 : in_line[1:0];
  assign line_summary.first = value_at(far_lane, first_position, far_wide);
  assign line_summary.last = value_at(far_lane, far_high, far_wide);
  assign line_summary.before_last = value_at(far_lane, far_high - 5'd1, far_wide);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      summary_valid <= 1'b0;
    end else begin
      summary_valid <= far_valid;
    end
  end

  always_ff @(posedge clk) begin
    summary_q <= line_summary;
    summary_entry <= far_entry;
    summary_first <= far_first;
    summary_final <= far_final;
  end

  // BATCH SUMMARIES
  // The batch's summary so far is read one cycle ahead of the merge. Lines
  // of one batch reach the scan at least two cycles apart (the return hold
  // keeps them off consecutive cycles), so that read never misses a merge.
  summary_t batch [ENTRIES];
  summary_t previous;

  always_ff @(posedge clk) begin
    previous <= batch[far_entry];
  end

  always_ff @(posedge clk) begin
    if (summary_valid) begin
      batch[summary_entry] <= summary_first ? summary_q : combine(previous, summary_q);
    end
  end

  // ASSERTIONS
  logic [15:0] reset_mark;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_mark <= RESET_MARK;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n & (reset_mark == RESET_MARK) & summary_valid & far_valid) begin
      assert (far_entry != summary_entry);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (release_valid && release_entry == ENTRY_BITS'(e)) begin
          done[e] <= 1'b0;
        end else if (summary_valid && summary_final && summary_entry == ENTRY_BITS'(e)) begin
          done[e] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    read_summary <= batch[read_entry];
  end

endmodule
