// Sizes and records that pass between the stages of the reuse pipeline.
package gfe_resolve_pkg;
  import gfe_pkg::*;

  // SIZING
  localparam int TRACK = 8;                     // groups between the crossbar and the slot update
  localparam int TAG_BITS = $clog2(TRACK);
  localparam int LANE_BITS = $clog2(LANES);
  localparam int PENDING = LANES;               // misses per bank awaiting their insert, the landed one included
  localparam int RESULTS = 5;                   // results per bank awaiting collection
  localparam int SCRUB_SETS = SETS;

  // RESULT KINDS
  localparam logic [1:0] KIND_HIT = 2'd0;
  localparam logic [1:0] KIND_MISS = 2'd1;
  localparam logic [1:0] KIND_SAME = 2'd2;      // same slot as a miss still being resolved

  // GROUP REGISTER
  typedef struct packed {
    logic [LANES-1:0] valid;
    logic [LANES-1:0] start;                    // first index of an instance
    logic [LANES-1:0][EPOCH_BITS-1:0] epoch;
    logic [LANES-1:0][31:0] index;
    logic first;                                // first group of a batch
    logic last;                                 // last group of a batch
    logic continued;
    logic wide;
    logic restart_active;
    logic [31:0] restart;
  } group_t;

  // STAGED GROUP
  typedef struct packed {
    logic [LANES-1:0] valid;
    logic [LANES-1:0] restart;
    logic [LANES-1:0] lookup;                   // sends a lookup to its bank
    logic [LANES-1:0] forced;                   // evicted by an earlier lane, so a miss without a tag compare
    logic [LANES-1:0] copy;                     // takes the slot of lane root
    logic [LANES-1:0] instance_cross;                    // latest match lies in an earlier instance
    logic [LANES-1:0] start;
    logic [LANES-1:0][LANE_BITS-1:0] root;
    logic [LANES-1:0][EPOCH_BITS-1:0] epoch;
    logic [LANES-1:0][31:0] index;
    logic first;
    logic last;
    logic continued;
    logic wrap;                                 // first group of epoch 0, waits for the scrub
  } stage_t;

  // TRACKED GROUP
  typedef struct packed {
    logic [LANES-1:0] valid;
    logic [LANES-1:0] restart;
    logic [LANES-1:0] lookup;
    logic [LANES-1:0] copy;
    logic [LANES-1:0] instance_cross;
    logic [LANES-1:0] start;
    logic [LANES-1:0][LANE_BITS-1:0] root;
    logic [LANES-1:0][31:0] index;
    logic first;
    logic last;
    logic continued;
  } track_t;

  // LOOKUP
  typedef struct packed {
    logic [28:0] index;                         // index bits 31:3, the bank gives the rest
    logic [EPOCH_BITS-1:0] epoch;
    logic [TAG_BITS-1:0] tag;
    logic [LANE_BITS-1:0] lane;
    logic forced;
  } lookup_t;

  // RESULT
  typedef struct packed {
    logic [TAG_BITS-1:0] tag;
    logic [LANE_BITS-1:0] lane;
    logic [1:0] kind;
    logic [7:0] value;                          // slot, or tag and lane of the matching miss
  } result_t;

  // PENDING MISS
  typedef struct packed {
    logic [28:0] index;
    logic [EPOCH_BITS-1:0] epoch;
    logic [TAG_BITS-1:0] tag;
    logic [LANE_BITS-1:0] lane;
    logic resolved;
    logic landed;                               // written at the last edge, still hidden from the tag read
    logic [7:0] slot;
  } pending_t;

  function automatic logic [5:0] set_of(input logic [28:0] high);
    // high holds index bits 31:3
    return high[5:0] ^ high[11:6];
  endfunction

endpackage
