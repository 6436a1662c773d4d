// One reuse tag bank: lookup queue, tag read and compare, misses awaiting their insert.
module gfe_tag_bank
  import gfe_pkg::*;
  import gfe_resolve_pkg::*;
#(
  parameter logic [2:0] BANK = 3'd0
)
(
  input  logic clk,
  input  logic rst_n,

  // LOOKUPS
  input  logic [1:0] push_valid,
  input  lookup_t [1:0] push,
  output logic [2:0] room,

  // RESULTS
  output logic [1:0] result_valid,              // the two oldest results
  output result_t [1:0] result,
  input  logic [1:0] result_take,               // taken in order, the second only with the first

  // SLOTS OF A RESOLVED GROUP
  input  logic resolve_valid,
  input  logic [TAG_BITS-1:0] resolve_tag,
  input  logic [LANES-1:0][7:0] resolve_slot,

  // SCRUB
  input  logic scrub_valid,
  input  logic [5:0] scrub_set,
  output logic idle
);

  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam int PENDING_BITS = $clog2(PENDING + 1);
  localparam int RESULT_BITS = $clog2(RESULTS + 1);

  lookup_t [QUEUE_DEPTH-1:0] queue;
  logic [QUEUE_BITS-1:0] queue_count;
  logic read_valid;
  lookup_t read_lookup;
  pending_t [PENDING-1:0] pending;
  logic [PENDING_BITS-1:0] pending_count;
  result_t [RESULTS-1:0] result_queue;
  logic [RESULT_BITS-1:0] result_count;

  // ISSUE
  // A read is issued only when its compare can finish in the next clock, because
  // the tag word is valid for one clock and the pending misses move on after it.
  logic landed_pop;
  logic [1:0] taken;
  logic result_space;
  logic pending_space;
  logic issue;
  lookup_t issue_lookup;

  assign room = 3'(QUEUE_DEPTH) - 3'(queue_count);
  assign taken = 2'(result_take[0]) + 2'(result_take[1]);
  assign landed_pop = pending_count != '0 && pending[0].landed;
  assign result_space = (RESULT_BITS + 1)'(result_count) + (RESULT_BITS + 1)'(read_valid)
                        < (RESULT_BITS + 1)'(RESULTS) + (RESULT_BITS + 1)'(taken);
  assign pending_space = (PENDING_BITS + 1)'(pending_count) + (PENDING_BITS + 1)'(read_valid)
                         < (PENDING_BITS + 1)'(PENDING) + (PENDING_BITS + 1)'(landed_pop);
  assign issue = (queue_count != '0 || push_valid[0]) && result_space && pending_space && !scrub_valid;
  assign issue_lookup = queue_count != '0 ? queue[0] : push[0];

  // QUEUE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      read_valid <= 1'b0;
    end else begin
      queue_count <= queue_count + QUEUE_BITS'(push_valid[0]) + QUEUE_BITS'(push_valid[1]) - QUEUE_BITS'(issue);
      read_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      logic [QUEUE_BITS:0] from;
      from = (QUEUE_BITS + 1)'(k) + (QUEUE_BITS + 1)'(issue);
      if (from < (QUEUE_BITS + 1)'(queue_count)) begin
        queue[k] <= issue ? queue[(k + 1 < QUEUE_DEPTH) ? k + 1 : k] : queue[k];
      end else if (from == (QUEUE_BITS + 1)'(queue_count)) begin
        queue[k] <= push[0];
      end else begin
        queue[k] <= push[1];
      end
    end
    if (issue) begin
      read_lookup <= issue_lookup;
    end
  end

  // TAG MACRO
  logic [63:0] read_data;
  logic write_enable;
  logic [5:0] write_address;
  logic [63:0] write_data;
  logic [PENDING_BITS-1:0] write_entry;
  logic write_insert;

  assign write_entry = landed_pop ? PENDING_BITS'(1) : PENDING_BITS'(0);
  assign write_insert = write_entry < pending_count && pending[write_entry].resolved && !scrub_valid;
  assign write_enable = scrub_valid || write_insert;
  assign write_address = scrub_valid ? scrub_set : set_of(pending[write_entry].index);
  assign write_data = scrub_valid ? 64'h0
                                  : {15'h0000, 1'b1, pending[write_entry].epoch, pending[write_entry].slot,
                                     pending[write_entry].index, BANK};

  gfe_regfile_64x64 u_tags (
    .clk           (clk),
    .read_enable   (issue),
    .read_address  (set_of(issue_lookup.index)),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // COMPARE
  // The newest pending miss of the set decides, since its insert overwrites
  // whatever the tag word holds.
  logic [5:0] read_set;
  logic [PENDING-1:0] set_match;
  logic [PENDING-1:0] entry_match;
  logic pending_hit;
  logic newest_match;
  pending_t newest;
  result_t outcome;
  logic miss;

  assign read_set = set_of(read_lookup.index);

  always_comb begin
    for (int k = 0; k < PENDING; k++) begin
      set_match[k] = PENDING_BITS'(k) < pending_count && set_of(pending[k].index) == read_set;
      entry_match[k] = pending[k].index == read_lookup.index && pending[k].epoch == read_lookup.epoch;
    end
    pending_hit = 1'b0;
    newest_match = 1'b0;
    newest = pending[0];
    for (int k = 0; k < PENDING; k++) begin
      if (set_match[k]) begin
        pending_hit = 1'b1;
        newest_match = entry_match[k];
        newest = pending[k];
      end
    end
    outcome.tag = read_lookup.tag;
    outcome.lane = read_lookup.lane;
    outcome.kind = KIND_MISS;
    outcome.value = '0;
    if (read_lookup.forced) begin
      outcome.kind = KIND_MISS;
    end else if (pending_hit) begin
      if (newest_match) begin
        if (newest.resolved) begin
          outcome.kind = KIND_HIT;
          outcome.value = newest.slot;
        end else begin
          outcome.kind = KIND_SAME;
          outcome.value = 8'({newest.tag, newest.lane});
        end
      end
    end else if (read_data[48] && read_data[47:40] == read_lookup.epoch && read_data[31:3] == read_lookup.index) begin
      outcome.kind = KIND_HIT;
      outcome.value = read_data[39:32];
    end
    miss = read_valid && outcome.kind == KIND_MISS;
  end

  // PENDING MISSES
  pending_t [PENDING-1:0] pending_work;
  pending_t [PENDING-1:0] pending_next;
  pending_t added;

  always_comb begin
    pending_work = pending;
    for (int k = 0; k < PENDING; k++) begin
      if (resolve_valid && !pending[k].resolved && pending[k].tag == resolve_tag) begin
        pending_work[k].resolved = 1'b1;
        pending_work[k].slot = resolve_slot[pending[k].lane];
      end
    end
    if (write_insert) begin
      pending_work[write_entry].landed = 1'b1;
    end
    added.index = read_lookup.index;
    added.epoch = read_lookup.epoch;
    added.tag = read_lookup.tag;
    added.lane = read_lookup.lane;
    added.resolved = 1'b0;
    added.landed = 1'b0;
    added.slot = '0;
    for (int k = 0; k < PENDING; k++) begin
      if (PENDING_BITS'(k) < pending_count - PENDING_BITS'(landed_pop)) begin
        pending_next[k] = landed_pop ? pending_work[(k + 1 < PENDING) ? k + 1 : k] : pending_work[k];
      end else begin
        pending_next[k] = added;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_count <= '0;
    end else begin
      pending_count <= pending_count - PENDING_BITS'(landed_pop) + PENDING_BITS'(miss);
    end
  end

  always_ff @(posedge clk) begin
    pending <= pending_next;
  end

  // RESULT QUEUE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_count <= '0;
    end else begin
      result_count <= result_count - RESULT_BITS'(taken) + RESULT_BITS'(read_valid);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < RESULTS; k++) begin
      if (RESULT_BITS'(k) < result_count - RESULT_BITS'(taken)) begin
        case (taken)
          2'd0: result_queue[k] <= result_queue[k];
          2'd1: result_queue[k] <= result_queue[(k + 1 < RESULTS) ? k + 1 : k];
          default: result_queue[k] <= result_queue[(k + 2 < RESULTS) ? k + 2 : k];
        endcase
      end else begin
        result_queue[k] <= outcome;
      end
    end
  end

  assign result_valid[0] = result_count != '0;
  assign result_valid[1] = result_count > RESULT_BITS'(1);
  assign result = result_queue[1:0];
  assign idle = queue_count == '0 && !read_valid && result_count == '0 && pending_count == '0;

endmodule
