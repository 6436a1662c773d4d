// Sizes, field layouts and codes shared by both levels of the geometry front end.
package gfe_pkg;

  // SIZING
  localparam int LANES = 4;                     // indices resolved per clock in one slice; 4 to 8
  localparam int SLICES = 8;
  localparam int ROW_SLICES = 4;
  localparam int BANKS = 8;                     // reuse tag banks per slice
  localparam int SETS = 64;                     // sets per tag bank
  localparam int QUEUE_DEPTH = 4;               // lookups queued per bank
  localparam int SLOTS = 8;                     // batch-buffer slots per slice, four per macro
  localparam int SLOT_WORDS = 16;               // 256-bit words per batch-buffer slot
  localparam int EPOCH_BITS = 8;
  localparam int CLUSTER_CREDITS = 16;          // flits the cluster receiver holds after reset
  localparam int L2_OUTSTANDING = 64;           // line requests in flight per L2 channel
  localparam int ORDER_DEPTH = 64;              // batches issued and not yet released
  localparam int SCAN_CHAINS = 8;               // core-clock chains per slice and at the top

  // BATCH LIMITS
  localparam int LIST_CAP = 255;                // indices in a list batch
  localparam int STRIP_CAP = 253;               // own indices of a strip or fan batch
  localparam int WIDE_CAP = 128;                // indices in any batch of 32-bit indices
  localparam logic [7:0] RESTART_CODE = 8'hff;

  // TOPOLOGY
  localparam logic [1:0] TOPO_LIST = 2'd0;
  localparam logic [1:0] TOPO_STRIP = 2'd1;
  localparam logic [1:0] TOPO_FAN = 2'd2;

  // CLUSTER FLIT KINDS
  localparam logic [1:0] FLIT_HEADER = 2'd1;
  localparam logic [1:0] FLIT_VERTEX = 2'd2;
  localparam logic [1:0] FLIT_PRIM = 2'd3;

  // RING
  localparam logic [6:0] RING_BLOCK_ID = 7'h21;
  localparam logic [1:0] RING_OP_WRITE = 2'd1;
  localparam logic [1:0] RING_OP_READ = 2'd2;
  localparam logic [1:0] RING_OP_REPLY = 2'd3;

  // WIDTHS
  localparam int LINE_BITS = 512;
  localparam int WORD_BITS = 256;
  localparam int DRAW_BITS = 128;
  localparam int FLIT_BITS = 192;
  localparam int RAST_BITS = 64;
  localparam int RING_BITS = 48;
  localparam int LINE_ADDR_BITS = 34;           // 64-byte line address, byte address bits 39:6
  localparam int CMD_BITS = 128;                // row-bus command: descriptor or start state
  localparam int PRIM_COUNT_BITS = 16;

endpackage
