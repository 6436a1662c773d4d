// Types and functions private to the top level of the geometry front end.
package gfe_top_pkg;

  localparam int ENTRIES = 8;                   // line loads held per row
  localparam int ENTRY_BITS = 3;
  localparam int MIN_CREDITS = 1;               // cluster credits needed to issue a batch

  // Assertions wait until reset has loaded this mark. Its bits are mixed, so
  // flops that start all ones or all zeros never match it and random ones
  // seldom do.
  localparam logic [15:0] RESET_MARK = 16'h5ac3;

  // LINE LOAD OF ONE ROW
  // One batch, or the shared load of an instanced draw with one slot for
  // each row position that takes part.
  typedef struct packed {
    logic [gfe_pkg::LINE_ADDR_BITS-1:0] address;
    logic [2:0] last_line;
    logic [4:0] offset;                         // position of the first index in line 0
    logic [4:0] last_position;                  // position of the last index in the last line
    logic [gfe_pkg::ROW_SLICES-1:0] dest;
    logic [3*gfe_pkg::ROW_SLICES-1:0] slots;
    logic [1:0] position;                       // the one position of a load that is not shared
    logic [2:0] slot;
    logic wide;
    logic restart_enable;
    logic [31:0] restart;
    logic scan;                                 // a start state needs this batch's summary
    logic shared;                               // several positions take the lines
  } load_t;

  // LINE ENTERING THE RESTART SCAN
  typedef struct packed {
    logic valid;
    logic [ENTRY_BITS-1:0] entry;
    logic first;
    logic final_line;
    logic [4:0] low;                            // positions of the batch in this line
    logic [4:0] high;
    logic wide;
    logic restart_enable;
    logic [31:0] restart;
  } scan_line_t;

  // STRIP OR FAN BATCH IN ISSUE ORDER
  typedef struct packed {
    logic row;
    logic [ENTRY_BITS-1:0] entry;               // load table entry holding its summary
    logic [1:0] position;
    logic [2:0] slot;
    logic fan;
    logic continued;                            // gets a start state
    logic scanned;                              // its summary feeds later start states
  } start_job_t;

  // ISSUED BATCH IN THE ORDER QUEUE
  typedef struct packed {
    logic [2:0] slice;
    logic [11:0] tag;
    logic draw_end;
    logic [15:0] first_instance;
    logic [7:0] instances;
  } order_t;

  // RESTART SCAN SUMMARY
  // Counts saturate at 2 because a start state carries at most two indices.
  typedef struct packed {
    logic        restart;                       // stream holds a restart index
    logic [1:0]  count;                         // indices after the last restart
    logic        odd;                           // that count is odd
    logic [1:0]  total;                         // indices in the stream
    logic [31:0] first;                         // first index after the last restart
    logic [31:0] last;
    logic [31:0] before_last;
  } summary_t;

  localparam summary_t EMPTY_SUMMARY = '0;

  function automatic logic [1:0] saturated_sum(input logic [1:0] a, input logic [1:0] b);
    logic [2:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return (sum > 3'd2) ? 2'd2 : sum[1:0];
  endfunction

  // Summary of stream a followed by stream b
  function automatic summary_t combine(input summary_t a, input summary_t b);
    summary_t result;
    result.restart = a.restart | b.restart;
    if (b.restart) begin
      result.count = b.count;
      result.odd = b.odd;
      result.first = b.first;
    end else begin
      result.count = saturated_sum(a.count, b.count);
      result.odd = a.odd ^ b.odd;
      result.first = (a.count != 2'd0) ? a.first : b.first;
    end
    result.total = saturated_sum(a.total, b.total);
    case (b.total)
      2'd0: begin
        result.last = a.last;
        result.before_last = a.before_last;
      end
      2'd1: begin
        result.last = b.last;
        result.before_last = a.last;
      end
      default: begin
        result.last = b.last;
        result.before_last = b.before_last;
      end
    endcase
    return result;
  endfunction

  // x mod 3 from the counts of set bits at even and odd positions
  function automatic logic [1:0] mod3(input logic [8:0] x);
    logic [2:0] even_ones;
    logic [2:0] odd_ones;
    logic [3:0] difference;
    even_ones = 3'(x[0]) + 3'(x[2]) + 3'(x[4]) + 3'(x[6]) + 3'(x[8]);
    odd_ones = 3'(x[1]) + 3'(x[3]) + 3'(x[5]) + 3'(x[7]);
    difference = 4'(even_ones) + 4'd8 - 4'(odd_ones);
    case (difference)
      4'd6, 4'd9, 4'd12: return 2'd1;
      4'd4, 4'd7, 4'd10, 4'd13: return 2'd2;
      default: return 2'd0;
    endcase
  endfunction

  // First set bit of mask at or after start, wrapping around
  function automatic logic [ENTRY_BITS-1:0] next_after(input logic [ENTRIES-1:0] mask, input logic [ENTRY_BITS-1:0] start);
    logic [ENTRY_BITS-1:0] choice;
    logic [ENTRY_BITS-1:0] index;
    logic found;
    choice = start;
    found = 1'b0;
    for (int unsigned i = 0; i < ENTRIES; i++) begin
      index = start + ENTRY_BITS'(i);
      if (!found && mask[index]) begin
        choice = index;
        found = 1'b1;
      end
    end
    return choice;
  endfunction

  function automatic logic [ENTRY_BITS-1:0] lowest(input logic [ENTRIES-1:0] mask);
    logic [ENTRY_BITS-1:0] choice;
    choice = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (mask[i]) begin
        choice = ENTRY_BITS'(i);
      end
    end
    return choice;
  endfunction

  function automatic logic [8:0] down_to_three(input logic [8:0] x);
    return x - 9'(mod3(x));
  endfunction

endpackage
