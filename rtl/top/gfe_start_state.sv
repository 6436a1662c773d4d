// Start states of continued strip and fan batches, from the batch summaries in issue order.
module gfe_start_state
  import gfe_top_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic push,
  input  start_job_t push_job,
  output logic full,

  // summaries of both rows
  output logic [ENTRY_BITS-1:0] read_entry,
  input  summary_t row_summary [2],
  input  logic [ENTRIES-1:0] row_done [2],
  output logic [1:0] release_valid,
  output logic [ENTRY_BITS-1:0] release_entry,

  // command register, taken when its row has no descriptor this cycle, and
  // loaded again only once empty, to keep the grant off its enables
  output logic command_valid,
  output logic command_row,
  output logic [gfe_pkg::ROW_SLICES-1:0] command_dest,
  output logic [gfe_pkg::CMD_BITS-1:0] command_data,
  input  logic [1:0] command_grant
);

  localparam int DEPTH = 16;
  localparam int POINTER_BITS = $clog2(DEPTH);

  // JOB QUEUE
  // The head job waits in its own register, off the summary read.
  start_job_t jobs [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0] stored;        // jobs in the array
  logic [POINTER_BITS:0] held;          // jobs in the array and the head
  start_job_t head;
  logic head_valid;
  logic refill;
  logic pop;

  assign full = (held + (POINTER_BITS + 1)'(push)) >= (POINTER_BITS + 1)'(DEPTH);
  assign refill = (stored != '0) & (~head_valid | pop);

  always_ff @(posedge clk) begin
    if (push) begin
      jobs[write_pointer] <= push_job;
    end
    if (refill) begin
      head <= jobs[read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      held <= '0;
      head_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(push);
      read_pointer <= read_pointer + POINTER_BITS'(refill);
      stored <= stored + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(refill);
      held <= held + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(pop);
      if (refill) begin
        head_valid <= 1'b1;
      end else if (pop) begin
        head_valid <= 1'b0;
      end
    end
  end

  // SEGMENT STATE
  // The rows' summary reads are registered, so a summary is captured one
  // cycle after its entry shows done for the head, and merged on the next
  // cycle.
  summary_t segment;
  summary_t summary_q;
  logic captured;
  logic waited;
  logic capture;
  logic sent;
  logic need_send;
  logic slot_free;
  logic send;
  summary_t summary;
  logic summary_done;
  logic merge;
  logic [31:0] carry0;
  logic [31:0] carry1;
  logic parity;

  assign read_entry = head.entry;
  assign summary = head.row ? row_summary[1] : row_summary[0];
  assign summary_done = head.row ? row_done[1][head.entry] : row_done[0][head.entry];

  assign need_send = head.continued & ~sent;
  assign slot_free = ~command_valid;
  assign send = head_valid & need_send & slot_free;
  assign capture = waited;
  assign merge = captured;
  assign pop = captured | (head_valid & ~need_send & ~head.scanned);

  always_ff @(posedge clk) begin
    summary_q <= summary;
    if (merge) begin
      segment <= combine(head.continued ? segment : EMPTY_SUMMARY, summary_q);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent <= 1'b0;
      waited <= 1'b0;
      captured <= 1'b0;
      release_valid <= 2'b00;
    end else begin
      waited <= head_valid & ~need_send & head.scanned & summary_done & ~captured & ~waited;
      captured <= capture;
      if (send) begin
        sent <= 1'b1;
      end else if (pop) begin
        sent <= 1'b0;
      end
      release_valid <= {merge & head.row, merge & ~head.row};
    end
  end

  always_ff @(posedge clk) begin
    release_entry <= head.entry;
  end

  // START STATE
  always_comb begin
    carry0 = 32'd0;
    carry1 = 32'd0;
    parity = 1'b0;
    if (head.fan) begin
      if (segment.count != 2'd0) begin
        carry0 = segment.first;
      end
      if (segment.count == 2'd2) begin
        carry1 = segment.last;
      end
    end else begin
      if (segment.count == 2'd2) begin
        carry0 = segment.before_last;
        carry1 = segment.last;
        parity = segment.odd;
      end else if (segment.count == 2'd1) begin
        carry0 = segment.last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
    end else if (send) begin
      command_valid <= 1'b1;
    end else if (command_grant[command_row]) begin
      command_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      command_row <= head.row;
      command_dest <= gfe_pkg::ROW_SLICES'(1) << head.position;
      command_data <= {1'b1, head.slot, segment.count, parity, 57'd0, carry0, carry1};
    end
  end

endmodule
