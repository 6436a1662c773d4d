diff --git a/designs/gfe_top.json b/designs/gfe_top.json
index e0ba644..18a634e 100644
--- a/designs/gfe_top.json
+++ b/designs/gfe_top.json
@@ -83,10 +83,10 @@
       "+test=random +seed=2",
       "+test=conflict",
       "+test=core_reset",
-      "+test=ring_reset",
-      "+test=ring_write_in_reset",
+      "+test=ring_resets",
       "+test=epoch",
-      "+test=wide"
+      "+test=wide",
+      "+test=skip"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/doc/design_review.rst b/doc/design_review.rst
index b5f0dbb..c3df718 100644
--- a/doc/design_review.rst
+++ b/doc/design_review.rst
@@ -83,10 +83,11 @@ First review
      - ``rst_n`` resets the whole core clock domain of the chip, L2 and the
        cluster receivers included. The ring-to-core update is a level request
        held until acknowledged, and is sent again after either reset.
-     - ``core_reset``, ``ring_reset`` and ``ring_write_in_reset`` runs, each
-       with an access in the first cycle after the reset, resets that fall
-       between clock edges, pulses shorter than a cycle, both resets in turn
-       and ring resets soon after a write
+     - ``core_reset`` and ``ring_resets`` runs (the latter holds the ring
+       reset and the ring write in reset), each with an access in the first
+       cycle after the reset, resets that fall between clock edges, pulses
+       shorter than a cycle, both resets in turn and ring resets soon after
+       a write
    * - R8
      - ECO A puts a 30 to 55 ps gate on each lane's miss bit, in a loop whose
        60 ps margin was stated before OCV and extraction.
diff --git a/doc/interface.rst b/doc/interface.rst
index cbf2b69..48a5e5e 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -291,7 +291,8 @@ and so do flits for this block with operation 0 or 3, which change no register.
    * - 0x01
      - ``CONTROL``
      - 0
-     - bits 31:0 reserved, read as 0
+     - bit 0 ``SKIP``: the distributor passes over a cluster that holds fewer
+       than four credits instead of waiting for it; bits 31:1 reserved, read as 0
    * - 0x02
      - ``EST_LIST``
      - 32
@@ -314,7 +315,8 @@ and so do flits for this block with operation 0 or 3, which change no register.
      - read only: bit 0 is 1 while the core clock domain is in reset, bit 1 while an update to the core is pending
 
 Writes to a read-only register and reserved bits are ignored. The core takes a
-new set of values as one update, which the specification describes.
+new set of values as one update, which the specification describes. A write to
+``CONTROL`` starts an update only when it changes ``SKIP``.
 
 Slice ports
 -----------
@@ -393,8 +395,8 @@ slice beats on two consecutive cycles. A descriptor that loads a slot is sent
 only after that slot's ``bat_free``, and reaches the slice before the slot's
 first line. A replay descriptor names a slot that an earlier batch of the same
 draw kept. A slice never holds more than eight batches that have not retired,
-because the order queue holds 64 batches and batches go to the slices in
-turn. Start states apply to the slice's continued batches in order, whatever
+because the order queue holds 64 entries and batches go to the slices in turn
+(a slice passed over takes an entry too). Start states apply to the slice's continued batches in order, whatever
 their slot field says.
 
 Batch descriptor (``bat_cmd_data[127]`` = 0):
diff --git a/doc/specification.rst b/doc/specification.rst
index 0f32204..404fac6 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -32,6 +32,23 @@ distributor acts on in cycle t covers the flits sent at the cluster pins up to
 cycle t - 3 and the credits returned there up to cycle t - 4. That only delays
 an issue, because each slice keeps its own count for the link.
 
+With ``SKIP`` set in the ``CONTROL`` ring register, the distributor passes over
+a slice whose cluster holds 0 to 3 credits and offers the batch to the next
+slice in turn, one slice a cycle. The slice passed over is tried again when its
+turn comes round, so a cluster that gets its credits back is served again. The
+runs of a fitting instanced draw are never passed over, because each replay
+must reach the slice that kept its slot. They wait as before. ``SKIP`` is 0
+after a ring reset, and the order of batches is then exactly the strict
+round-robin above. Whichever slices take them, the batches are released to the
+raster link in issue order, which is draw order.
+
+Skipping lets the other slices run ahead of a slow one while its batch holds
+the head of the order queue, and each slice's retired counts wait in the
+scoreboard in a queue of only eight. So a pass-over takes an order queue entry
+of its own, with no instances, and waits for a free entry like a batch. The
+64 entries then still cover at most 64 turns, eight of each slice. The
+scoreboard drops such an entry when it reaches the head, with no record.
+
 Let s be the index size (2 or 4 bytes), P = 64/s the indices in a line, and
 C = 512/s the indices that a slot holds (256, or 128 when wide). The batch
 length of a topology comes from the ring registers:
@@ -295,11 +312,13 @@ Configuration
 ~~~~~~~~~~~~~
 
 The ring registers live on ``ring_clk``. After a write to ``EST_*`` or
-``VERT_BUDGET``, the ring side holds a copy of all four registers and raises a
-request, held until the core acknowledges it. The core synchronizes the
-request, takes the copy, recomputes the batch lengths and acknowledges. A
-draw uses the values in force when it is decoded. Writes that arrive during a
-handshake are sent in the next one.
+``VERT_BUDGET``, or a write that changes ``SKIP``, the ring side holds a copy
+of the four batch-size registers and ``SKIP`` and raises a request, held until
+the core acknowledges it. The core synchronizes the request, takes the copy,
+recomputes the batch lengths and acknowledges. A draw uses the batch lengths
+in force when it is decoded. ``SKIP`` applies from the cycle in which the core
+takes the copy, so a draw in progress can have batches issued under both
+settings. Writes that arrive during a handshake are sent in the next one.
 
 Rates
 ~~~~~
@@ -374,6 +393,9 @@ line, flit and record in flight is dropped. After the reset:
   made while the core was in reset therefore takes effect before the first
   draw after it. While ``ring_rst_n`` is also asserted, the draws wait for the
   ring to leave reset.
+- the core's copy of ``SKIP`` is 0 until that update, which brings the ring's
+  value back, so skipping set before the reset applies again from the first
+  draw after it.
 
 Ring reset (``ring_rst_n`` alone)
 ~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
@@ -387,7 +409,8 @@ edges after ``ring_rst_n`` rises are dropped, and the third edge takes one
 update that the core has been asked to take when the reset begins is
 finished first. After the reset the ring side sends its reset values to the
 core as one update. The core carries on with its draws throughout. A draw
-decoded after the update uses the reset values.
+decoded after the update uses the reset values, and batches issued after it
+are not passed over.
 
 Errors
 ------
diff --git a/doc/verification.rst b/doc/verification.rst
index ea2c011..f284500 100644
--- a/doc/verification.rst
+++ b/doc/verification.rst
@@ -391,6 +391,48 @@ placement to the next. With the flow's 65 ps reserve on the loop it reads
 ``SLOT_LOOP_EDIT=tests/cases/slot_loop_slow.tcl`` puts a buffer after every
 base bit and fails at +36.5 ps.
 
+Skipping clusters short of credits
+----------------------------------
+
+The top testbench's ``skip`` run covers ``SKIP``. With skipping possible, a
+batch's slice depends on credit counts that the testbench sees only at the
+ports, so the testbench stops placing batches in advance. Each cluster's flits
+wait until the batch's record names the cluster, and are then checked against
+that batch. All L2 lines of the open batches wait in one list that both
+channels draw from. Records are compared in issue order with the cluster field
+left out. The testbench switches between the two ways only while the core is
+idle.
+
+A cluster is made short by keeping back some of its credits, so that the
+block sees at most 16 minus that many. The run covers:
+
+- ``SKIP`` at 0 with cluster 3 at three credits, which still gets its batches
+  in strict turn;
+- ``SKIP`` at 1 with cluster 2 at two credits, cluster 6 at none (which holds
+  the head of the order queue until the queue is full) and, after a core reset
+  alone, cluster 5 at three;
+- ring writes of ``SKIP`` in mid-traffic with cluster 4 at one credit;
+- a ring reset alone with cluster 1 at two credits, after which no slice may
+  be passed over;
+- a ring reset 0 to 8 ring cycles after a write of ``SKIP`` = 1 (9 of the 63
+  spacings of delay and length), and 0 to 16 cycles after a core reset with
+  ``SKIP`` at 1 (4 of the 17), after each of which ``CONTROL`` and
+  ``STATUS`` read 0 and no slice may be passed over;
+- strict placement again at the end, from the slice after the last record's.
+
+A batch whose draw was taken after the cluster ran short, and whose header
+left before its credits came back, was issued while it was short. No record
+between the first and last of these may name that cluster, except a run of a
+fitting instanced draw, and at least 16 must be seen. The cluster must get a
+batch of a draw taken after its credits came back. With ``SKIP`` known to be
+0, and for every run, the record's cluster must follow the last one's.
+
+Removing the skip, comparing with three credits instead of four, letting runs
+skip, sending no update on a ``CONTROL`` write, keeping ``SKIP`` on in the core
+after the ring clears it, and leaving a pass-over out of the order queue each
+make the run fail. The last one fails on wrong records, because a slice's
+retired counts overrun their queue in the scoreboard.
+
 Surviving mutants
 -----------------
 
diff --git a/rtl/top/gfe_distributor.sv b/rtl/top/gfe_distributor.sv
index 47b9905..9ee72c2 100644
--- a/rtl/top/gfe_distributor.sv
+++ b/rtl/top/gfe_distributor.sv
@@ -14,6 +14,7 @@ module gfe_distributor
   input  logic [7:0] list_length [2],
   input  logic [7:0] strip_length [2],
   input  logic [7:0] fan_length [2],
+  input  logic skip_short,              // pass over a cluster short of credits
 
   // slices and clusters
   input  logic [gfe_pkg::SLICES-1:0] slot_freed,
@@ -342,7 +343,13 @@ module gfe_distributor
   end
 
   // ISSUE
-  // Batch k after reset goes to slice k mod 8, which is waited for.
+  // Batch k after reset goes to slice k mod 8, which is waited for. With
+  // skipping on, a slice whose cluster is short of credits is passed over
+  // instead, except by the runs of an instanced draw, whose replays must find
+  // the slots that the draw's first runs took in eight slices in turn.
+  // A pass-over takes an order queue entry of its own, so the entries held
+  // still span at most 64 turns and no slice holds more than eight of them,
+  // which is all that the scoreboard's retired counts have room for.
   logic [2:0] turn;
   logic row;
   logic [1:0] position;
@@ -356,6 +363,9 @@ module gfe_distributor
   logic has_slot;
   logic credit_ok;
   logic [SLICES-1:0] has_credit;
+  logic [SLICES-1:0] short_of_credits;
+  logic pass_over;
+  logic skip;
   logic [$clog2(gfe_pkg::ORDER_DEPTH):0] orders_held;
   logic order_full;
   logic table_ok;
@@ -373,7 +383,9 @@ module gfe_distributor
   assign new_slot = (|other_macro_mask) ? lowest(other_macro_mask) : lowest(slot_mask);
   assign slot = batch.replay ? kept_slot[turn] : new_slot;
   assign has_slot = batch.replay | (|slot_mask);
-  assign credit_ok = has_credit[turn];
+  assign pass_over = skip_short & ~batch.run & short_of_credits[turn];
+  assign credit_ok = has_credit[turn] & ~pass_over;
+  assign skip = batch_valid & ~loads_pending & pass_over & ~order_full;
   assign table_ok = batch.run | table_free[row];
   assign wants_start = ~batch.run & (batch.continued | batch.scanned);
   assign start_ok = ~wants_start | ~start_full;
@@ -387,7 +399,7 @@ module gfe_distributor
         last_macro[n] <= 1'b1;
       end
     end else begin
-      if (issue) begin
+      if (issue | skip) begin
         turn <= turn + 3'd1;
       end
       if (issue && !batch.replay) begin
@@ -413,6 +425,7 @@ module gfe_distributor
   always_ff @(posedge clk) begin
     for (int n = 0; n < SLICES; n++) begin
       has_credit[n] <= credits[n] >= ($clog2(gfe_pkg::CLUSTER_CREDITS + 1))'(MIN_CREDITS);
+      short_of_credits[n] <= credits[n] < ($clog2(gfe_pkg::CLUSTER_CREDITS + 1))'(SKIP_CREDITS);
     end
   end
 
@@ -422,7 +435,7 @@ module gfe_distributor
     if (!rst_n) begin
       orders_held <= '0;
     end else begin
-      orders_held <= orders_held + ($clog2(gfe_pkg::ORDER_DEPTH) + 1)'(issue)
+      orders_held <= orders_held + ($clog2(gfe_pkg::ORDER_DEPTH) + 1)'(issue | skip)
                      - ($clog2(gfe_pkg::ORDER_DEPTH) + 1)'(order_released);
     end
   end
@@ -489,7 +502,7 @@ module gfe_distributor
       allocate <= 2'b00;
     end else begin
       command_valid <= issue;
-      order_push <= issue;
+      order_push <= issue | skip;
       start_push <= issue & wants_start;
       allocate[0] <= (issue & ~batch.run & ~row) | (load_go & ~load_row);
       allocate[1] <= (issue & ~batch.run & row) | (load_go & load_row);
@@ -503,7 +516,7 @@ module gfe_distributor
                      batch.length, batch.offset, batch.continued, batch.keep, batch.replay,
                      batch.instances, batch.first_instance, draw_tag, 36'd0};
     order_record <= '{slice: turn, tag: draw_tag, draw_end: batch.draw_end,
-                      first_instance: batch.first_instance, instances: batch.instances};
+                      first_instance: batch.first_instance, instances: skip ? 8'd0 : batch.instances};
     start_job <= '{row: row, entry: free_entry[row], position: position, slot: slot,
                    fan: draw_topology == gfe_pkg::TOPO_FAN, continued: batch.continued,
                    scanned: batch.scanned};
diff --git a/rtl/top/gfe_ring_crossing.sv b/rtl/top/gfe_ring_crossing.sv
index 33ef035..c990fd6 100644
--- a/rtl/top/gfe_ring_crossing.sv
+++ b/rtl/top/gfe_ring_crossing.sv
@@ -1,4 +1,4 @@
-// Qualified crossing of the batch-size registers from ring_clk to clk.
+// Qualified crossing of the ring registers that the core takes, from ring_clk to clk.
 module gfe_ring_crossing (
   input  logic ring_clk,
   input  logic ring_rst_n,              // synchronized
@@ -11,6 +11,7 @@ module gfe_ring_crossing (
   input  logic [7:0] ring_estimate_strip,
   input  logic [7:0] ring_estimate_fan,
   input  logic [7:0] ring_vertex_budget,
+  input  logic ring_skip_short,
   output logic core_in_reset,           // on ring_clk
   output logic update_pending,          // on ring_clk
 
@@ -20,6 +21,7 @@ module gfe_ring_crossing (
   output logic [7:0] estimate_strip,
   output logic [7:0] estimate_fan,
   output logic [7:0] vertex_budget,
+  output logic skip_short,
   input  logic lengths_done,
   output logic configured
 );
@@ -35,6 +37,7 @@ module gfe_ring_crossing (
   logic [7:0] copy_strip;
   logic [7:0] copy_fan;
   logic [7:0] copy_budget;
+  logic copy_skip;
 
   // core domain state seen from the ring
   logic acknowledge;
@@ -94,6 +97,7 @@ module gfe_ring_crossing (
       copy_strip <= ring_estimate_strip;
       copy_fan <= ring_estimate_fan;
       copy_budget <= ring_vertex_budget;
+      copy_skip <= ring_skip_short;
     end
   end
 
@@ -115,8 +119,11 @@ module gfe_ring_crossing (
   // and the next one, taken after the reset, carries the ring's values.
   assign start = request_core & ~acknowledge & ~busy;
 
+  // The skip bit is reset with the core, unlike the values, because the
+  // distributor reads it in every cycle and not only for a decoded draw.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
+      skip_short <= 1'b0;
       busy <= 1'b0;
       take <= 1'b0;
       acknowledge <= 1'b1;
@@ -128,6 +135,7 @@ module gfe_ring_crossing (
       if (start) begin
         take <= 1'b1;
         busy <= 1'b1;
+        skip_short <= copy_skip;
       end
       if (busy & lengths_done) begin
         busy <= 1'b0;
diff --git a/rtl/top/gfe_ring_node.sv b/rtl/top/gfe_ring_node.sv
index 95aaf80..8b31469 100644
--- a/rtl/top/gfe_ring_node.sv
+++ b/rtl/top/gfe_ring_node.sv
@@ -8,11 +8,12 @@ module gfe_ring_node (
   output logic [gfe_pkg::RING_BITS-1:0] ring_out_data,
   input  logic core_in_reset,           // synchronized
   input  logic update_pending,
-  output logic written,                 // one of the four batch-size registers was written
+  output logic written,                 // a register that the core takes was written
   output logic [7:0] estimate_list,
   output logic [7:0] estimate_strip,
   output logic [7:0] estimate_fan,
-  output logic [7:0] vertex_budget
+  output logic [7:0] vertex_budget,
+  output logic skip_short               // CONTROL bit 0
 );
 
   localparam logic [31:0] ID_VALUE = 32'h0bfe_0100;
@@ -65,7 +66,7 @@ module gfe_ring_node (
   always_comb begin
     case (address)
       ADDRESS_ID: read_value = ID_VALUE;
-      ADDRESS_CONTROL: read_value = 32'd0;
+      ADDRESS_CONTROL: read_value = {31'd0, skip_short};
       ADDRESS_EST_LIST: read_value = {24'd0, estimate_list};
       ADDRESS_EST_STRIP: read_value = {24'd0, estimate_strip};
       ADDRESS_EST_FAN: read_value = {24'd0, estimate_fan};
@@ -76,15 +77,22 @@ module gfe_ring_node (
   end
 
   // REGISTERS
+  // A CONTROL write sends an update only when it changes the bit, so that
+  // writes of its reserved bits alone leave the core as it was.
   always_ff @(posedge ring_clk) begin
     if (!ring_rst_n) begin
       estimate_list <= 8'd32;
       estimate_strip <= 8'd128;
       estimate_fan <= 8'd128;
       vertex_budget <= 8'd96;
+      skip_short <= 1'b0;
       written <= 1'b0;
     end else begin
-      written <= write & (address >= ADDRESS_EST_LIST) & (address <= ADDRESS_VERT_BUDGET);
+      written <= write & (((address >= ADDRESS_EST_LIST) & (address <= ADDRESS_VERT_BUDGET))
+                          | ((address == ADDRESS_CONTROL) & (write_value[0] != skip_short)));
+      if (write & (address == ADDRESS_CONTROL)) begin
+        skip_short <= write_value[0];
+      end
       if (write & (address == ADDRESS_EST_LIST)) begin
         estimate_list <= write_value;
       end
diff --git a/rtl/top/gfe_scoreboard.sv b/rtl/top/gfe_scoreboard.sv
index 470bffb..4f81710 100644
--- a/rtl/top/gfe_scoreboard.sv
+++ b/rtl/top/gfe_scoreboard.sv
@@ -25,6 +25,7 @@ module gfe_scoreboard
   order_t head;
   logic head_valid;
   logic release_head;
+  logic passed_over;
 
   gfe_queue #(
     .WIDTH($bits(order_t)),
@@ -64,7 +65,7 @@ module gfe_scoreboard
   logic [SLICES-1:0] take;
 
   for (genvar n = 0; n < SLICES; n++) begin : retire_fifo
-    assign take[n] = release_head & (head.slice == 3'(n));
+    assign take[n] = release_head & ~passed_over & (head.slice == 3'(n));
 
     always_ff @(posedge clk) begin
       if (retired[n]) begin
@@ -97,7 +98,8 @@ module gfe_scoreboard
   logic [gfe_pkg::PRIM_COUNT_BITS-1:0] head_prims;
 
   assign head_prims = counts[head.slice][count_read[head.slice]];
-  assign release_head = head_valid & (waiting[head.slice] != 4'd0) & record_ready;
+  assign passed_over = head.instances == 8'd0;
+  assign release_head = head_valid & (passed_over | ((waiting[head.slice] != 4'd0) & record_ready));
   assign record = {head.tag, head.slice, head.draw_end, head_prims, head.first_instance, head.instances, 8'd0};
 
   gfe_send_port #(
@@ -105,7 +107,7 @@ module gfe_scoreboard
   ) rast_port (
     .clk(clk),
     .rst_n(rst_n),
-    .push(release_head),
+    .push(release_head & ~passed_over),
     .push_ready(record_ready),
     .push_data(record),
     .out_valid(rast_valid),
diff --git a/rtl/top/gfe_top.sv b/rtl/top/gfe_top.sv
index cdb3144..5dae26c 100644
--- a/rtl/top/gfe_top.sv
+++ b/rtl/top/gfe_top.sv
@@ -133,6 +133,7 @@ module gfe_top (
   logic [7:0] ring_estimate_strip;
   logic [7:0] ring_estimate_fan;
   logic [7:0] ring_vertex_budget;
+  logic ring_skip_short;
   logic core_in_reset;
   logic update_pending;
   logic update_take;
@@ -140,6 +141,7 @@ module gfe_top (
   logic [7:0] estimate_strip;
   logic [7:0] estimate_fan;
   logic [7:0] vertex_budget;
+  logic skip_short;
   logic lengths_done;
   logic configured;
   logic [7:0] list_length [2];
@@ -159,7 +161,8 @@ module gfe_top (
     .estimate_list(ring_estimate_list),
     .estimate_strip(ring_estimate_strip),
     .estimate_fan(ring_estimate_fan),
-    .vertex_budget(ring_vertex_budget)
+    .vertex_budget(ring_vertex_budget),
+    .skip_short(ring_skip_short)
   );
 
   gfe_ring_crossing ring_crossing (
@@ -172,6 +175,7 @@ module gfe_top (
     .ring_estimate_strip(ring_estimate_strip),
     .ring_estimate_fan(ring_estimate_fan),
     .ring_vertex_budget(ring_vertex_budget),
+    .ring_skip_short(ring_skip_short),
     .core_in_reset(core_in_reset),
     .update_pending(update_pending),
     .take(update_take),
@@ -179,6 +183,7 @@ module gfe_top (
     .estimate_strip(estimate_strip),
     .estimate_fan(estimate_fan),
     .vertex_budget(vertex_budget),
+    .skip_short(skip_short),
     .lengths_done(lengths_done),
     .configured(configured)
   );
@@ -385,6 +390,7 @@ module gfe_top (
     .list_length(list_length),
     .strip_length(strip_length),
     .fan_length(fan_length),
+    .skip_short(skip_short),
     .slot_freed(slot_freed),
     .freed_slot(freed_slot),
     .credits(credits_west),
diff --git a/rtl/top/gfe_top_pkg.sv b/rtl/top/gfe_top_pkg.sv
index 881b9d5..dced175 100644
--- a/rtl/top/gfe_top_pkg.sv
+++ b/rtl/top/gfe_top_pkg.sv
@@ -4,6 +4,7 @@ package gfe_top_pkg;
   localparam int ENTRIES = 8;                   // line loads held per row
   localparam int ENTRY_BITS = 3;
   localparam int MIN_CREDITS = 1;               // cluster credits needed to issue a batch
+  localparam int SKIP_CREDITS = 4;              // with skipping on, a cluster below this is passed over
 
   // Assertions wait until reset has loaded this mark. Its bits are mixed, so
   // flops that start all ones or all zeros never match it and random ones
@@ -54,6 +55,7 @@ package gfe_top_pkg;
   } start_job_t;
 
   // ISSUED BATCH IN THE ORDER QUEUE
+  // A slice passed over leaves an entry of no instances, which releases no record.
   typedef struct packed {
     logic [2:0] slice;
     logic [11:0] tag;
diff --git a/signoff/gfe_top.toml b/signoff/gfe_top.toml
index af75075..5737a2c 100644
--- a/signoff/gfe_top.toml
+++ b/signoff/gfe_top.toml
@@ -72,8 +72,8 @@ reason = "level request of a ring update, held until the core acknowledges it"
 
 [[crossing]]
 scheme = "qualified"
-from = ["ring_crossing.copy_list*", "ring_crossing.copy_strip*", "ring_crossing.copy_fan*", "ring_crossing.copy_budget*"]
-reason = "copy of the ring registers, loaded before the request rises and held until the acknowledge returns; the core takes it only after request_sync"
+from = ["ring_crossing.copy_list*", "ring_crossing.copy_strip*", "ring_crossing.copy_fan*", "ring_crossing.copy_budget*", "ring_crossing.copy_skip*"]
+reason = "copy of the ring registers, CONTROL's SKIP bit included, loaded before the request rises and held until the acknowledge returns; the core takes it only after request_sync"
 
 # CORE TO RING
 [[crossing]]
diff --git a/tb/top/gfe_top_tb.sv b/tb/top/gfe_top_tb.sv
index ce4d0af..4a455ec 100644
--- a/tb/top/gfe_top_tb.sv
+++ b/tb/top/gfe_top_tb.sv
@@ -30,6 +30,14 @@ module gfe_top_tb;
   // A ring reset of 5 ring cycles after a core reset, in clk cycles after rst_n rises: 3 of 0-16.
   localparam int CORE_RING_RESETS = 3;
   localparam int CORE_RING_DELAYS [CORE_RING_RESETS] = '{0, 8, 16};
+  // The same two with SKIP = 1 written or in force instead of EST_LIST = 128: 9 of the 63
+  // pairs, and 4 of the 17 delays.
+  localparam int SKIP_WRITE_RESETS = 9;
+  localparam int SKIP_WRITE_RESET_SPACINGS [SKIP_WRITE_RESETS][2] = '{
+    '{0, 6}, '{1, 2}, '{2, 4}, '{3, 1}, '{4, 2}, '{5, 1}, '{6, 7}, '{7, 3}, '{8, 5}
+  };
+  localparam int SKIP_CORE_RING_RESETS = 4;
+  localparam int SKIP_CORE_RING_DELAYS [SKIP_CORE_RING_RESETS] = '{0, 5, 11, 16};
 
   localparam bit [6:0] REG_ID = 7'h00;
   localparam bit [6:0] REG_CONTROL = 7'h01;
@@ -39,13 +47,27 @@ module gfe_top_tb;
   localparam bit [6:0] REG_VERT_BUDGET = 7'h05;
   localparam bit [6:0] REG_STATUS = 7'h06;
   localparam bit [31:0] ID_VALUE = 32'h0bfe0100;
+  localparam bit [RAST_BITS-1:0] CLUSTER_FIELD = RAST_BITS'(7) << 49;
+
+  // skipping as the bench knows it when a draw is taken
+  localparam int SKIP_OFF = 0;
+  localparam int SKIP_ON = 1;
+  localparam int SKIP_CHANGING = 2;
 
   typedef struct {
     bit [RAST_BITS-1:0] record;
     int slice;
     longint batch_end;                          // batches of its slice up to and including this one
+    longint accepted;                           // cycle in which its draw was taken
+    int skip;
+    bit run;                                    // run of an instanced draw that fits one slot
   } record_expect_t;
 
+  typedef struct {
+    bit [FLIT_BITS-1:0] flit;
+    longint cycle;
+  } flit_arrival_t;
+
   typedef struct {
     bit [LINE_ADDR_BITS-1:0] address;
     longint due;
@@ -244,6 +266,28 @@ module gfe_top_tb;
   realtime return_times [$];
   longint last_progress_cycle = 0;
 
+  // SKIPPING
+  // Once a batch's slice can depend on the clusters' credits, the bench no longer places the
+  // batches in advance. A cluster's flits wait until the record of their batch names the
+  // cluster, and are checked against that batch then.
+  bit placed_late = 1'b0;
+  int skip_state = SKIP_OFF;
+  int last_cluster = SLICES - 1;                // cluster of the last record
+  int credit_hold [SLICES];                     // credits each cluster keeps back
+  flit_arrival_t cluster_flits [SLICES][$];
+  gfe_ref_batch expected_batches [$];
+  gfe_flit_checker late_checker;
+  longint slices_passed = 0;
+
+  // one cluster short of credits, and the records seen meanwhile
+  int short_cluster = -1;
+  longint short_from = 0;
+  longint short_until = 0;
+  int window_cluster [$];
+  bit window_inside [$];
+  longint window_accepted [$];
+  bit window_run [$];
+
   // RING
   ring_send_t ring_tx [$];
   ring_expect_t ring_history [$];
@@ -322,29 +366,41 @@ module gfe_top_tb;
     if (model.batches.size() != model.expected_records.size())
       fail($sformatf("model gave %0d batches and %0d records", model.batches.size(), model.expected_records.size()));
 
+    // Placed late, all lines wait in one list that both channels draw from. A fitting draw of
+    // eight runs or more loads both rows.
+    if (placed_late && fitting && model.batches.size() < SLICES)
+      fail($sformatf("bench: a fitting draw of %0d runs has no known rows", model.batches.size()));
+
     loaded_rows = '0;
     foreach (model.batches[k]) begin
       gfe_ref_batch batch;
       int row;
+      bit loaded;
       batch = model.batches[k];
-      row = batch.slice / ROW_SLICES;
-      if (batch.load && !(fitting && loaded_rows[row])) begin
+      row = placed_late ? 0 : batch.slice / ROW_SLICES;
+      loaded = placed_late ? loaded_rows == 2'b11 : loaded_rows[row];
+      if (batch.load && !(fitting && loaded)) begin
         foreach (batch.lines[j])
           pending_lines[row].push_back('{line_batch, batch.lines[j]});
         pending_line_count += batch.lines.size();
         line_batch++;
-        loaded_rows[row] = 1'b1;
+        loaded_rows = placed_late ? {loaded_rows[0], 1'b1} : loaded_rows | (2'b01 << row);
       end
       batches_issued[batch.slice]++;
       total_batches++;
       total_continued += longint'(batch.continued);
       total_replayed += longint'(batch.replay);
-      expected_records.push_back('{model.expected_records[k], batch.slice, batches_issued[batch.slice]});
+      expected_records.push_back('{model.expected_records[k], batch.slice, batches_issued[batch.slice], cycle,
+                                   skip_state, fitting});
+      expected_batches.push_back(batch);
     end
     model.batches.delete();
     model.expected_records.delete();
-    for (int n = 0; n < SLICES; n++)
+    for (int n = 0; n < SLICES; n++) begin
       model.expected_flits[n].delete();
+      if (placed_late)
+        model.checkers[n].clear();
+    end
   endfunction
 
   // FLUSH ON CORE RESET
@@ -359,6 +415,10 @@ module gfe_top_tb;
       credits_owed[n] = 0;
     end
     expected_records.delete();
+    expected_batches.delete();
+    for (int n = 0; n < SLICES; n++)
+      cluster_flits[n].delete();
+    last_cluster = SLICES - 1;
     pending_lines[0].delete();
     pending_lines[1].delete();
     pending_line_count = 0;
@@ -417,12 +477,21 @@ module gfe_top_tb;
       end else begin
         record_expect_t due;
         due = expected_records[0];
-        if (rast_data !== due.record)
-          fail($sformatf("record %0d: got %h, expected %h", records_received, rast_data, due.record));
-        if (batches_sent[due.slice] < due.batch_end)
-          fail($sformatf("record %0d released before the last flit of its batch on cluster %0d", records_received,
-                         due.slice));
+        if (placed_late) begin
+          if ((rast_data & ~CLUSTER_FIELD) !== (due.record & ~CLUSTER_FIELD))
+            fail($sformatf("record %0d: got %h, expected %h with any cluster", records_received, rast_data,
+                           due.record));
+        end else begin
+          if (rast_data !== due.record)
+            fail($sformatf("record %0d: got %h, expected %h", records_received, rast_data, due.record));
+          if (batches_sent[due.slice] < due.batch_end)
+            fail($sformatf("record %0d released before the last flit of its batch on cluster %0d", records_received,
+                           due.slice));
+        end
         if (rast_ready) begin
+          if (placed_late)
+            check_placed_late(int'(rast_data[51:49]), due, expected_batches[0]);
+          void'(expected_batches.pop_front());
           void'(expected_records.pop_front());
           records_received++;
           total_records++;
@@ -450,11 +519,15 @@ module gfe_top_tb;
       if (clu_valid[n] === 1'b1) begin
         gfe_ref_batch finished;
         string problem;
-        problem = model.checkers[n].take(clu_data[n], finished);
-        if (problem != "")
-          fail($sformatf("cluster %0d flit %0d: %s", n, flits_received[n], problem));
-        if (finished != null)
-          batches_sent[n]++;
+        if (placed_late) begin
+          cluster_flits[n].push_back('{clu_data[n], cycle});
+        end else begin
+          problem = model.checkers[n].take(clu_data[n], finished);
+          if (problem != "")
+            fail($sformatf("cluster %0d flit %0d: %s", n, flits_received[n], problem));
+          if (finished != null)
+            batches_sent[n]++;
+        end
         if (cluster_held[n] >= CLUSTER_CREDITS)
           fail($sformatf("cluster %0d flit %0d sent without a credit", n, flits_received[n]));
         flits_received[n]++;
@@ -470,13 +543,55 @@ module gfe_top_tb;
       // A credit driven last cycle is seen by the block at this edge, too late for this flit.
       if (clu_credit[n])
         cluster_held[n]--;
-      if (credits_owed[n] > 0 && chance(credit_pct)) begin
+      if (credits_owed[n] > credit_hold[n] && chance(credit_pct)) begin
         next_clu_credit[n] = 1'b1;
         credits_owed[n]--;
       end
     end
   endfunction
 
+  // RECORD OF A BATCH PLACED LATE
+  // Its flits must be the next ones waiting on the cluster that the record names. The slices
+  // passed over since the last record must be none with skipping off, and none for a run.
+  function automatic void check_placed_late(int cluster, record_expect_t due, gfe_ref_batch batch);
+    gfe_ref_batch finished;
+    longint header_cycle;
+    int passed;
+    string problem;
+
+    passed = (cluster + 2 * SLICES - last_cluster - 1) % SLICES;
+    slices_passed += longint'(passed);
+    if (passed != 0 && due.run)
+      fail($sformatf("record %0d: a run of an instanced draw passed over %0d slices", records_received, passed));
+    if (passed != 0 && due.skip == SKIP_OFF)
+      fail($sformatf("record %0d: %0d slices passed over with skipping off", records_received, passed));
+    last_cluster = cluster;
+
+    late_checker.clear();
+    late_checker.add(batch);
+    finished = null;
+    header_cycle = -1;
+    while (finished == null && cluster_flits[cluster].size() > 0) begin
+      flit_arrival_t arrival;
+      arrival = cluster_flits[cluster].pop_front();
+      if (header_cycle < 0)
+        header_cycle = arrival.cycle;
+      problem = late_checker.take(arrival.flit, finished);
+      if (problem != "")
+        fail($sformatf("cluster %0d: %s", cluster, problem));
+    end
+    if (finished == null)
+      fail($sformatf("record %0d released before the last flit of its batch on cluster %0d", records_received,
+                     cluster));
+
+    if (short_cluster >= 0) begin
+      window_cluster.push_back(cluster);
+      window_inside.push_back(due.accepted > short_from && header_cycle >= 0 && header_cycle < short_until);
+      window_accepted.push_back(due.accepted);
+      window_run.push_back(due.run);
+    end
+  endfunction
+
   // L2 CHANNELS
   // Lines of one batch go in line order, while batches may take turns, so a request must be
   // the first line still due of some batch. Two batches can share a boundary line, so a
@@ -507,6 +622,8 @@ module gfe_top_tb;
   endfunction
 
   function automatic void serve_l2(int r);
+    int lines;
+    lines = placed_late ? 0 : r;
     next_l2_req_ready[r] = 1'b0;
     next_l2_ret_valid[r] = 1'b0;
     next_l2_ret_data[r] = l2_ret_data[r];
@@ -519,13 +636,13 @@ module gfe_top_tb;
       if (l2_req_waiting[r] && l2_req_addr[r] !== l2_req_waiting_address[r])
         fail($sformatf("l2_req%0d_addr changed from %h to %h before the transfer", r, l2_req_waiting_address[r],
                        l2_req_addr[r]));
-      found = find_line(r, l2_req_addr[r]);
+      found = find_line(lines, l2_req_addr[r]);
       if (found < 0)
         fail($sformatf("l2_req%0d for line %h, which no open batch of the row needs next", r, l2_req_addr[r]));
       if (l2_req_ready[r]) begin
         l2_return_t entry;
         if (found >= 0) begin
-          pending_lines[r].delete(found);
+          pending_lines[lines].delete(found);
           pending_line_count--;
         end
         l2_outstanding[r]++;
@@ -687,6 +804,8 @@ module gfe_top_tb;
     if (flit[47:46] == RING_OP_WRITE) begin
       if (address >= REG_EST_LIST && address <= REG_VERT_BUDGET)
         ring_regs[address] = {24'd0, flit[7:0]};
+      if (address == REG_CONTROL)
+        ring_regs[address] = {31'd0, flit[0]};
     end else if (flit[47:46] == RING_OP_READ) begin
       entry.flit[47:46] = RING_OP_REPLY;
       if (address == REG_STATUS) begin
@@ -829,7 +948,7 @@ module gfe_top_tb;
     ring_send(RING_OP_REPLY, 7'h01, REG_STATUS, 32'hdead_beef);
     ring_send(2'd0, RING_BLOCK_ID, REG_EST_FAN, 32'h5555_aaaa);
     ring_send(RING_OP_WRITE, RING_BLOCK_ID, REG_ID, 32'hffff_ffff);
-    ring_send(RING_OP_WRITE, RING_BLOCK_ID, REG_CONTROL, 32'hffff_ffff);
+    ring_send(RING_OP_WRITE, RING_BLOCK_ID, REG_CONTROL, 32'hffff_fffe);
     ring_send(RING_OP_WRITE, RING_BLOCK_ID, 7'h11, 32'h0000_00ff);
     ring_read(REG_ID);
     ring_read(REG_CONTROL);
@@ -1796,6 +1915,22 @@ module gfe_top_tb;
     end
     ring_wait_update();
     core_takes_ring_values();
+
+    // A CONTROL write that keeps SKIP, and a write of ID, send no update.
+    step = "STATUS read right behind a CONTROL write that keeps SKIP";
+    wait_idle();
+    ring_flush();
+    ring_wait_update();
+    @(negedge ring_clk);
+    ring_write(REG_CONTROL, {7'($urandom), ring_regs[REG_CONTROL][0]});
+    ring_send(RING_OP_READ, RING_BLOCK_ID, REG_STATUS, 32'($urandom), 32'hffff_ffff, 32'h0000_0000);
+    ring_flush();
+    step = "STATUS read right behind a write of ID";
+    @(negedge ring_clk);
+    ring_write(REG_ID, 8'($urandom));
+    ring_send(RING_OP_READ, RING_BLOCK_ID, REG_STATUS, 32'($urandom), 32'hffff_ffff, 32'h0000_0000);
+    ring_flush();
+    ring_wait_update();
     ring_gap_pct = gap;
     step = "";
   endtask
@@ -1939,6 +2074,306 @@ module gfe_top_tb;
     wait_idle();
   endtask
 
+  // SKIPPING CLUSTERS SHORT OF CREDITS
+  // The bench switches between placing batches in advance and late only while the core is
+  // idle. The first batch after the switch goes to the slice after the last record's.
+  // The checker is made here and not at the start, because making an object draws on the
+  // random numbers of the thread, which would change every other run's stimulus.
+  task automatic place_late();
+    wait_idle();
+    if (late_checker == null)
+      late_checker = new();
+    placed_late = 1'b1;
+    last_cluster = (model.batch_count + SLICES - 1) % SLICES;
+  endtask
+
+  task automatic place_in_advance();
+    wait_idle();
+    if (skip_state != SKIP_OFF)
+      fail("bench: batches placed in advance with skipping on");
+    placed_late = 1'b0;
+    model.batch_count = last_cluster + 1;
+    for (int n = 0; n < SLICES; n++)
+      batches_sent[n] = batches_issued[n];
+  endtask
+
+  // Until the update has landed, every batch not yet released may go either way.
+  task automatic mark_skip_changing();
+    foreach (expected_records[k])
+      expected_records[k].skip = SKIP_CHANGING;
+    skip_state = SKIP_CHANGING;
+  endtask
+
+  task automatic set_skip(bit on);
+    mark_skip_changing();
+    ring_write(REG_CONTROL, {7'($urandom), on});
+    ring_flush();
+    ring_wait_update();
+    skip_state = on ? SKIP_ON : SKIP_OFF;
+  endtask
+
+  // Lists of several sizes, a strip and a fan cut into continued batches, a fitting draw of ten
+  // runs, an instanced draw cut instance by instance and a 32-bit list.
+  task automatic mixed_draws(int lists, bit [31:0] first);
+    bit [31:0] values[$];
+    int positions[$];
+    for (int k = 0; k < lists; k++) begin
+      values.delete();
+      random_values(values, random_range(100, 900), first + 32'(k * 1000), 600);
+      send(make_draw(values, TOPO_LIST));
+    end
+    values.delete();
+    walk_values(values, 500, first + 32'd20000, 12);
+    positions = '{60, 97, 98, 300};
+    place_restarts(values, positions, 32'h0000_ffff);
+    send(make_draw(values, TOPO_STRIP, 1'b0, 1, 1'b1, 32'h0000_ffff));
+    send(make_draw(values, TOPO_FAN, 1'b0, 1, 1'b1, 32'h0000_ffff));
+    values.delete();
+    grid_list(values, 3, 2, first + 32'd30000);
+    send(make_draw(values, TOPO_LIST, 1'b0, 70));
+    values.delete();
+    random_values(values, 300, first + 32'd40000, 200);
+    send(make_draw(values, TOPO_LIST, 1'b0, 3));
+    values.delete();
+    random_values(values, 400, first + 32'd50000, 300);
+    send(make_draw(values, TOPO_LIST, 1'b1));
+  endtask
+
+  // Cluster n keeps back held credits, so that the block sees at most 16 - held of them.
+  // A first draw gives every slice a batch, which runs the cluster down. Draws taken after
+  // that, while it is short, are issued to the other slices. Once its credits are back it
+  // must get batches again.
+  task automatic short_window(int n, int held, int lists, int hold_cycles);
+    bit [31:0] values[$];
+    longint start;
+    int first;
+    int last;
+    int issued_short;
+    int after;
+
+    window_cluster.delete();
+    window_inside.delete();
+    window_accepted.delete();
+    window_run.delete();
+    short_cluster = n;
+    short_from = longint'(1) << 60;
+    short_until = longint'(1) << 60;
+    credit_hold[n] = held;
+    random_values(values, SLICES * 192, 32'(n * 4096), 4000);
+    send(make_draw(values, TOPO_LIST));
+    start = cycle;
+    while (credits_owed[n] < held && cycle - start < 3000)
+      @(negedge clk);
+    if (credits_owed[n] < held)
+      fail($sformatf("cluster %0d never held %0d credits back", n, held));
+    short_from = cycle + 8;
+    repeat (10)
+      @(negedge clk);
+
+    mixed_draws(lists, 32'(n * 100000));
+    repeat (hold_cycles)
+      @(negedge clk);
+    short_until = cycle;
+    credit_hold[n] = 0;
+    mixed_draws(2, 32'(n * 100000 + 60000));
+    wait_idle();
+
+    first = -1;
+    last = -1;
+    issued_short = 0;
+    after = 0;
+    foreach (window_inside[k]) begin
+      if (window_inside[k]) begin
+        if (first < 0)
+          first = k;
+        last = k;
+        issued_short++;
+      end
+      if (window_cluster[k] == n && window_accepted[k] > short_until)
+        after++;
+    end
+    if (issued_short < 16)
+      fail($sformatf("only %0d batches were issued while cluster %0d was short", issued_short, n));
+    for (int k = first; k >= 0 && k <= last; k++)
+      if (window_cluster[k] == n && !window_run[k])
+        fail($sformatf("cluster %0d got a batch while it held at most %0d credits", n, CLUSTER_CREDITS - held));
+    if (after == 0)
+      fail($sformatf("cluster %0d got no batch after its credits came back", n));
+    $display("cluster %0d at %0d credits: %0d batches issued meanwhile, none to it; %0d after its credits came back",
+             n, CLUSTER_CREDITS - held, issued_short, after);
+    short_cluster = -1;
+  endtask
+
+  task automatic test_skip();
+    bit [31:0] values[$];
+
+    // skipping off: a cluster with three credits still gets its batches in turn
+    credit_hold[3] = 13;
+    mixed_draws(4, 32'd0);
+    wait_idle();
+    credit_hold[3] = 0;
+
+    place_late();
+    set_skip(1'b1);
+    ring_read(REG_CONTROL);
+    short_window(2, 14, 6, 600);
+
+    // no credits, so that cluster 6 holds back the records behind its batch
+    short_window(6, 16, 16, 2500);
+
+    // ring writes in mid-traffic, with cluster 4 at one credit
+    credit_hold[4] = 15;
+    mixed_draws(8, 32'd700000);
+    repeat (random_range(100, 300))
+      @(negedge clk);
+    set_skip(1'b0);
+    repeat (random_range(50, 200))
+      @(negedge clk);
+    set_skip(1'b1);
+    mixed_draws(4, 32'd800000);
+    repeat (random_range(50, 200))
+      @(negedge clk);
+    set_skip(1'b0);
+    set_skip(1'b1);
+    credit_hold[4] = 0;
+    wait_idle();
+
+    // core reset alone: the core takes the ring's bit again before its first draw
+    random_values(values, 3000, 32'd900000, 2000);
+    send(make_draw(values, TOPO_LIST));
+    repeat (random_range(100, 300))
+      @(negedge clk);
+    core_reset_assert();
+    repeat (RESET_SETTLE + 2)
+      @(negedge clk);
+    core_reset_release();
+    core_takes_ring_values();
+    short_window(5, 13, 6, 600);
+
+    // ring reset alone: skipping is off after the ring's update
+    credit_hold[1] = 14;
+    mixed_draws(4, 32'd1000000);
+    repeat (random_range(100, 300))
+      @(negedge clk);
+    mark_skip_changing();
+    ring_reset_assert();
+    repeat (RING_RESET_SETTLE)
+      @(negedge ring_clk);
+    ring_reset_release();
+    ring_flush();
+    ring_wait_update();
+    skip_state = SKIP_OFF;
+    ring_read(REG_CONTROL);
+    mixed_draws(4, 32'd1100000);
+    wait_idle();
+    credit_hold[1] = 0;
+
+    // ring resets after a write of SKIP and after a core reset, with cluster 2 at two credits
+    for (int k = 0; k < SKIP_WRITE_RESETS; k++)
+      skip_reset_after_write(SKIP_WRITE_RESET_SPACINGS[k][0], SKIP_WRITE_RESET_SPACINGS[k][1]);
+    for (int k = 0; k < SKIP_CORE_RING_RESETS; k++)
+      skip_reset_after_core_reset(SKIP_CORE_RING_DELAYS[k]);
+    credit_hold[2] = 0;
+
+    // batches placed in advance again, from the slice after the last one
+    place_in_advance();
+    mixed_draws(2, 32'd1200000);
+    wait_idle();
+    $display("%0d slices passed over", slices_passed);
+    if (slices_passed == 0)
+      fail("no slice was passed over");
+  endtask
+
+  // RESET VALUES AFTER SKIP
+  // Cluster n keeps back 14 credits, so that the block sees at most two. The first list gives
+  // every slice a batch and runs the cluster down, and the second reaches its turn again while
+  // it holds two, where the batch must wait for credits and not pass over it.
+  task automatic lists_past_short_cluster(int n, bit [31:0] first);
+    bit [31:0] values[$];
+    longint start;
+
+    credit_hold[n] = 14;
+    random_values(values, SLICES * 192, first, 2000);
+    send(make_draw(values, TOPO_LIST));
+    start = cycle;
+    while (credits_owed[n] < 14 && cycle - start < 3000)
+      @(negedge clk);
+    if (credits_owed[n] < 14)
+      fail($sformatf("cluster %0d never held 14 credits back", n));
+    values.delete();
+    random_values(values, random_range(1600, 2000), first + 32'd5000, 2000);
+    send(make_draw(values, TOPO_LIST));
+    wait_idle();
+  endtask
+
+  // SKIP = 1 is written with the reset values in force, and ring_rst_n falls delay ring cycles
+  // after the write has left ring_out, in whatever state the handshake is, for hold ring
+  // cycles. CONTROL and STATUS must then read 0, and no batch may pass over cluster 2.
+  task automatic skip_reset_after_write(int delay, int hold);
+    bit [31:0] status;
+
+    step = $sformatf("ring reset %0d ring cycles after a write of SKIP = 1, held %0d", delay, hold);
+    wait_idle();
+    ring_flush();
+    mark_skip_changing();
+    @(negedge ring_clk);
+    ring_write(REG_CONTROL, {7'($urandom), 1'b1});
+    @(posedge ring_clk);
+    repeat (RING_LATENCY + delay)
+      @(posedge ring_clk);
+    #1.2;
+    ring_rst_n = 1'b0;
+    repeat (hold)
+      @(posedge ring_clk);
+    #1.2;
+    ring_rst_n = 1'b1;
+    ring_flush();
+    ring_wait_update();
+    skip_state = SKIP_OFF;
+    ring_status(status, 32'hffff_ffff, 32'h0000_0000);
+    ring_read(REG_CONTROL);
+    ring_flush();
+    lists_past_short_cluster(2, 32'(1300000 + 10000 * delay + 1000 * hold));
+    step = "";
+  endtask
+
+  // SKIP = 1 in the ring and the core, a core reset of 10 cycles, and a ring reset of 5 ring
+  // cycles that falls delay cycles after rst_n rises. The ring's reset values must reach the
+  // core, so CONTROL and STATUS read 0 and no batch may pass over cluster 2 afterwards.
+  task automatic skip_reset_after_core_reset(int delay);
+    bit [31:0] status;
+
+    step = $sformatf("ring reset %0d cycles after a core reset, with SKIP = 1", delay);
+    set_skip(1'b1);
+    mark_skip_changing();
+    @(posedge clk);
+    #(period_ns * 0.3);
+    rst_n = 1'b0;
+    repeat (10)
+      @(posedge clk);
+    #(period_ns * 0.3);
+    rst_n = 1'b1;
+    if (delay > 0) begin
+      repeat (delay)
+        @(posedge clk);
+      #(period_ns * 0.3);
+    end
+    ring_rst_n = 1'b0;
+    repeat (5)
+      @(posedge ring_clk);
+    #1.2;
+    ring_rst_n = 1'b1;
+    ring_flush();
+    ring_wait_update();
+    skip_state = SKIP_OFF;
+    core_takes_ring_values();
+    ring_status(status, 32'hffff_ffff, 32'h0000_0000);
+    ring_read(REG_CONTROL);
+    ring_flush();
+    lists_past_short_cluster(2, 32'(1500000 + 10000 * delay));
+    step = "";
+  endtask
+
   // SEQUENCE
   initial begin
     void'($value$plusargs("test=%s", test_name));
@@ -1951,6 +2386,7 @@ module gfe_top_tb;
       flits_received[n] = 0;
       cluster_held[n] = 0;
       credits_owed[n] = 0;
+      credit_hold[n] = 0;
     end
     for (int r = 0; r < 2; r++) begin
       l2_outstanding[r] = 0;
@@ -1975,8 +2411,10 @@ module gfe_top_tb;
       "core_reset": max_cycles = 13000;
       "ring_reset": max_cycles = 36000;
       "ring_write_in_reset": max_cycles = 43000;
+      "ring_resets": max_cycles = 80000;
       "epoch": max_cycles = 8000;
       "wide": max_cycles = 5000;
+      "skip": max_cycles = 80000;
       default: max_cycles = 0;
     endcase
     case (test_name)
@@ -1989,8 +2427,13 @@ module gfe_top_tb;
       "core_reset": test_core_reset();
       "ring_reset": test_ring_reset();
       "ring_write_in_reset": test_ring_write_in_reset();
+      "ring_resets": begin
+        test_ring_reset();
+        test_ring_write_in_reset();
+      end
       "epoch": test_epoch();
       "wide": test_wide();
+      "skip": test_skip();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
@@ -2007,6 +2450,9 @@ module gfe_top_tb;
         fail($sformatf("channel %0d has %0d requests outstanding at the end", r, l2_outstanding[r]));
     if (ring_tx.size() != 0)
       fail("ring flits left unsent");
+    for (int n = 0; n < SLICES; n++)
+      if (cluster_flits[n].size() != 0)
+        fail($sformatf("cluster %0d has %0d flits that no record claimed", n, cluster_flits[n].size()));
     $display("checked %0d draws, %0d batches (%0d continued, %0d replayed), %0d flits, %0d records, %0d lines, %0d ring flits",
              draws_accepted, total_batches, total_continued, total_replayed, total_flits, total_records, total_lines,
              total_ring_flits);
