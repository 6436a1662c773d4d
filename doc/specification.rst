Geometry front end specification
================================

The geometry front end (GFE) takes draw commands and index buffers and feeds
the eight shader clusters of the GPU. It fetches the indices of each draw from
L2, cuts the draw into batches, removes repeated vertices within each batch,
and sends each cluster its batches as vertex lists and primitive codes. A
record of each batch goes to the raster distributor in draw order.

The block is built in two levels. The top ``gfe_top`` holds index fetch, the
distributor, the retirement scoreboard, the configuration ring and the port
registers. The reuse slice ``gfe_slice`` is hardened once and placed eight
times, one for each cluster. Ports, fields and registers are given in the
interface note. This document gives the behaviour, the sizes and the
derivations behind the floorplan and the budgets.

Normal operation
----------------

Draws and batches
~~~~~~~~~~~~~~~~~

A draw command names an index buffer (``base``, ``count``, ``wide``), a
topology, a restart value and an instance count. The distributor accepts one
draw at a time and cuts it into batches in index order. Every batch goes to
one slice, and batches are issued to the slices in strict round-robin order:
batch k after reset goes to slice k mod 8. The distributor waits for the next
slice in turn when that slice has no free batch-buffer slot, when the credit
counter of its cluster is 0, or when the scoreboard's order queue is full.
The credit counters stand beside the cluster ports, so the count that the
distributor acts on in cycle t covers the flits sent at the cluster pins up to
cycle t - 3 and the credits returned there up to cycle t - 4. That only delays
an issue, because each slice keeps its own count for the link.

Let s be the index size (2 or 4 bytes), P = 64/s the indices in a line, and
C = 512/s the indices that a slot holds (256, or 128 when wide). The batch
length of a topology comes from the ring registers:

- raw = floor(``VERT_BUDGET`` x 128 / ``EST_<topology>``);
- cap = 255 for a list, 253 for a strip or fan, and at most 128 when wide;
- L = min(raw, cap); for a list, L is rounded down to a multiple of 96 (48
  when wide) if it is at least that, else to a multiple of 3, and is at least
  3; for a strip or fan, L is at least 1.

At reset values a 16-bit list batch holds 192 indices (six lines) and a strip
or fan batch 96. A batch that starts at index p of the draw has line offset
o = (base/s + p) mod P and length min(L, C - o, count - p). A list batch that
is not the last is shortened to a multiple of 3. The last batch takes the rest
of the draw. A list's one or two trailing indices are resolved and sent as
codes like the others, and make no triangle.

A batch that is not the first of a strip or fan draw is a continued batch.
Slots 0 and 1 of its vertex list are reserved for the vertices carried from
the earlier batches, and its own indices take slots from 2.

Instanced draws
~~~~~~~~~~~~~~~

A draw of m > 1 instances whose indices fit one slot (count <= 255 and
o + count <= C) is loaded once into each slice that takes part, and replayed
there. It is cut into runs of r = floor(255 / count) instances (r at most
255), run j holding instances j x r onwards, at most r of them. Each run is
one batch, whatever the batch length L, so its replayed indices count toward
the 255 slots. The runs go to the slices in round-robin order like other
batches. A slice's first run of the draw loads the slot, a later run replays
it (``replay`` set), and every run but a slice's last one keeps the slot
(``keep`` set). The lines are fetched once for each row that takes part, and
each line is written into every slice of that row that has a first run.

A draw of m > 1 instances that does not fit one slot is cut instance by
instance, each instance as a draw of its own with ``first_instance`` set.
Only the last batch of the last instance has ``draw_end`` set.

Each instance of a run starts a new group and a new epoch in the slice, so no
vertex is reused across an instance boundary. A strip or fan run has no
carried vertices.

Index fetch
~~~~~~~~~~~

Each L2 channel serves one row: channel 0 slices 0-3, channel 1 slices 4-7.
For every batch that loads a slot, index fetch requests the lines that hold
its indices, line 0 being the one that holds index p, in line order. The lines
of a row's open batches are requested in turn, one line each, so that a slice
does not receive two lines on consecutive cycles. A return whose destination
slices overlap those of the return on the previous cycle is held one cycle, so
the rule also holds when L2 bunches its returns. Each return goes out on its
row's bus with its destination, slots and line number, and the slice writes
it into its slot. The channel keeps at most 64 requests outstanding.

A picked request waits in a holding register until one of the port's two
output entries is free, and ``l2_req<r>_addr`` is selected from those entries
by a registered read pointer. The ready pin moves only that pointer, the valid
flop and a registered copy of the transfer, and a taken entry is loaded again
one cycle later. A request reaches the pins two cycles after it is picked, and
the port sends one a cycle while ready stays high. Note that the address
passes a 2:1 multiplexer after its registers. On the return side,
``l2_ret<r>_valid`` and ``l2_ret<r>_data`` go into registers with no enable or
reset, and ``l2_ret<r>_ready`` is decoded from registers alone.

The rates below assume an L2 latency of 40 cycles from request to return.
With 64 lines in flight and two cycles of the block's own port registers, a
channel sustains one line a cycle up to an L2 latency of about 62 cycles.

The distributor gives each slice's batches slots in alternate batch-buffer
macros where it can (the lowest free slot of the macro that the slice's last
batch did not use, else the lowest free slot), so that one macro is read
while the other is written. A draw whose base is not line-aligned fetches the
line at each batch boundary twice, once for each batch, which costs up to one
line in seven.

Restart scan and start state
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Strips and fans need state from the indices before a cut. Index fetch scans
each batch's own indices as its lines return, comparing them with the restart
value, and keeps for each batch a summary: whether it holds a restart, the
number of indices after its last restart, the first index after its last
restart, and its last two indices. A start-state unit combines the summaries
in issue order and sends each continued batch its start state over the row
bus, possibly after the batch's lines.

With the current segment being the indices after the last restart before the
cut (the whole draw so far if none), and n its length:

- carried = min(n, 2);
- a strip carries the segment's last two indices (carry0 the older), or its
  one index when n = 1;
- a fan carries the segment's first index (carry0, the centre) and its last
  index (carry1), or the centre alone when n = 1;
- parity = n mod 2 when n >= 2, else 0, for a strip; always 0 for a fan.

Reuse in the slice
~~~~~~~~~~~~~~~~~~

The slice resolves each own index of a batch to a slot. The result is defined
by processing the indices one at a time in draw order:

- Each batch, and each instance within a batch, has a new epoch.
- An index x maps to tag bank x[2:0] and set x[8:3] xor x[14:9]. Its entry is
  hit when it is valid, of the current epoch and holds x. A hit gives the
  entry's slot and changes nothing.
- Otherwise the index is a miss. It takes the next free slot, and its entry is
  overwritten with x, that slot and the epoch.
- A restart index of a strip or fan (restart enabled, equal to the restart
  value) gives code 255 and takes no slot. In a list the restart value is an
  ordinary index.

The slice resolves ``LANES`` indices a clock in order (4 in this revision, 4 to
8 allowed) and must give
exactly these slots. A group's indices are compared with each other, and each
lookup with the misses of its bank whose entries are not yet written.
Conflicts wait in queues of four lookups per
bank. The miss count and slot base of a group update in one cycle, so that the
next group sees them.

An index takes at most 8 cycles from the batch-buffer read to the vertex-list
write when there is no bank conflict. The cycles are counted from the edge at
which the batch-buffer macro samples the read of the word that holds a group's
indices to the edge at which a vertex-list macro samples the write of that
group's new vertices. The count holds for a group that finds the pipeline
empty ahead of it and is formed from the word that has just been read. A
group formed from a word read earlier, or one that waits behind another
group, takes longer by those cycles. The first group of an epoch after a
wrap also waits for the scrub described below, which adds about 65 cycles.
The vertices of a word that is still open are written with the group that
closes the word. The stages are:

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - edge
     - loaded at the edge
     - unit
   * - 0
     - batch-buffer macro samples the read, and its output register takes
       the word
     - ``u_batch_buffer``
   * - 1
     - group register (``group``), rotated from the macro's output, and the
       window register (``window_data``)
     - group former ``u_resolve.u_former``
   * - 2
     - stage register (``stage``)
     - lane compare ``u_resolve.u_compare``
   * - 3
     - tag macro samples the read, driven from the crossbar through the bank's
       issue select, and ``read_lookup``
     - tag bank ``u_resolve.g_bank[b].u_bank``
   * - 4
     - result queue (``result_queue``) and pending misses
     - tag bank
   * - 5
     - slot-stage registers (``held_*``)
     - slot assigner ``u_resolve.u_slots``
   * - 6
     - result register (``res_*``), slot base (``base``) and history
     - slot assigner
   * - 7
     - write-combining registers (``merge_*``, ``vertex_buffer``) and write
       valids
     - output writer ``u_output_writer``
   * - 8
     - vertex-list macro samples the write
     - ``u_output_writer.u_vertex_list``

In the earlier revision the group register was loaded from the window
register, one edge after the window took the word. Every later stage came one
edge later than in the table, and the vertex-list write fell at edge 9. The
window register was the only stage whose paths left most of a period unused
(about 320 ps from the macro at synthesis). On either side of every other
register the logic fills most of a period, so no two stages fit into one.

In a group, each index is compared with the nearest earlier lane on the same
bank and set, which gives the same result as taking the indices one at a
time. A lookup is compared with the latest pending insert of the current
epoch on its set.

The tag macros have no reset. After each reset the slice writes every set of
every bank invalid (64 cycles, banks in parallel) before it returns its slots
with ``bat_free``. The epoch is 8 bits wide. When it would wrap from 255 to 0,
the slice waits until the lookups and inserts of the old epoch are finished,
writes every set invalid, and only then lets the first group of the new epoch
enter its lookups. The epoch is kept narrow so that a wrap can be tested in a
short simulation, at a cost of 64 cycles in every 255 epochs. After reset the
epoch is 0 and the first batch takes epoch 1.

The group former starts every instance on a new group in the base revision.
It can also pack the next instance's first indices into the free lanes of a
group, each lane carrying its own epoch and instance-start marker through the
lookups, pending misses and inserts, and masking in-group matches between
lanes of different epochs. A group never holds lanes on both sides of an
epoch wrap. That control is held off in the base revision. ECO A releases it.
The control is driven from the output of a small tie module
(``gfe_eco_tie``, instance ``u_pack_tie``) whose boundary synthesis keeps, so
the packing logic and the mask gate on the slot-update loop stay in the
netlist and are timed with it. ECO A then changes only the tie cell.

Vertex list and primitive codes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two vertex-list macros form one two-bank queue of vertex words (even
words in one macro, odd words in the other), and the two connectivity macros
one two-bank queue of code words, so that a word can be written into one bank
while another is read from the other. Each resolved group appends its new
vertices (in slot order) and its codes (in draw order) through a
write-combining register. A word holds 8 vertices or 8 codes. A word never
holds entries of two instances or two batches, so each instance starts on a
new word. The queues hold 64 words each, enough for the vertices and codes of a
continued batch (at most 33 words of each), so such a batch can be resolved
in full while it waits for its start state.

For a continued batch the start state gives slots 0 and 1, which are sent
from registers ahead of the queued vertices. A reserved slot that the start
state leaves empty is sent with index value 0 and named by no code.

The batch's triangles are counted as follows, for each instance:

- a list: floor(own indices / 3);
- a strip or fan: the code stream (carried codes, then own codes) split at
  each code 255, and each run of length k gives max(k - 2, 0).

Primitive assembler and cluster link
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The assembler streams each batch while it is being resolved. It sends the
header once the batch's first result is queued and, for a continued batch,
its start state has arrived. It then packs vertices to a flit (ten 16-bit values, or five
32-bit values when wide) and codes 21 to a flit, starting a new flit at each
instance, and sends a primitive
flit only after every vertex flit that holds a slot it names. A partly filled
flit of either kind is sent only at the end of an instance or batch, so the
packing does not depend on timing. A flit goes out only with a credit. The last
primitive flit of the batch carries the ``last`` bit, and in the next cycle
the slice pulses ``ret_valid`` with the batch's triangle count. The slice
frees a slot with ``bat_free`` once it has read the slot's indices for the
last time.

A batch is streamed rather than drained after it is resolved, because a
connectivity macro moves 8 codes a cycle in one direction only. Writing and
then reading each code through one macro would take two cycles for every
group, while a primitive flit takes 21 codes in one.

Retirement
~~~~~~~~~~

The distributor writes each issued batch's slice, tag, first instance,
instances and last-of-draw flag into an order queue of 64 entries. The scoreboard keeps the retired
triangle counts of each slice in order, and releases the head of the order
queue to the raster link once its slice has retired it. The raster link has
the same output stage as the L2 requests.

Configuration
~~~~~~~~~~~~~

The ring registers live on ``ring_clk``. After a write to ``EST_*`` or
``VERT_BUDGET``, the ring side holds a copy of all four registers and raises a
request, held until the core acknowledges it. The core synchronizes the
request, takes the copy, recomputes the batch lengths and acknowledges. A
draw uses the values in force when it is decoded. Writes that arrive during a
handshake are sent in the next one.

Rates
~~~~~

The full rate is 8 x ``LANES`` indices a clock, 32 at ``LANES`` = 4 (64 at
8). With 16-bit indices each L2 channel delivers up to 32 indices a clock,
twice one row's share at 4 lanes. With 32-bit indices the two channels
deliver 32 indices a clock, the full rate at 4 lanes. The statement of work
sets its rate target in 16-bit indices only, and 32-bit draws have none. The
cluster link moves one flit a clock. A 192-index batch of a 16-bit list of a
wide regular grid mesh holds about 66 vertices and needs 1 header, 7 vertex
and 10 primitive flits, 18 flits in the 48 cycles that 4 lanes take to
resolve it, so the link keeps up with room to spare. A 16-bit strip or fan
without reuse needs 0.4 vertex flits and 0.2 primitive flits a clock at 4
lanes, so the link keeps up with it too.

Strips and fans are bound by their batches in flight instead. A strip or fan
batch that is continued keeps its load-table entry until the start-state
unit has read its summary, about 64 cycles at an L2 latency of 40 cycles,
and the start-state queue holds 16 jobs. At most 16 such batches are then in
flight, so at the reset batch length of 96 indices they reach at most 16 x 96
/ 64 = 24 indices a clock, or 75% of the full rate. The start-state unit,
at 4 cycles a continued batch, gives the same bound. Raising both limits
(16 load-table entries a row, a queue of 32 and a start-state job in 3
cycles) took the testbench's figures from 61% and 63% to 72% and 75%, but
costs about 3,500 flops at the top, so the base revision keeps the bound.
The rates that the testbench measures are in the README. Its strip and fan
figures, and that of its line-aligned 32-bit grid list of 15,000 indices,
count the fill and drain of one draw, which takes the strip and fan figures
below the 75% bound.

Margins
~~~~~~~

- Slot-update loop. ECO A adds the instance-mask term to each lane's miss
  bit, which the plan review put at 30 to 55 ps. The base loop already holds
  that gate with its input tied, so the ECO only drives an existing input, and
  the loop must keep at least 60 ps of slack at sign-off conditions (SS,
  extracted parasitics, 5% OCV) so that the ECO does not need to rebuild it.
  The flow keeps a reserve of 65 ps on the loop in its own constraints, and
  the routed slice keeps 119.2 ps (run r14, ``make slot-loop``).
- IR drop. The statement of work allows 3% per rail in total. The slice's
  supply pins are fed by the top's grid, so the two drops add. The slice's
  share is 1%, the top's 2%, which leaves the larger share to the top's long
  M8 and M9 mesh between the bumps.
- Port budgets of the slice are derived from the top floorplan in the
  floorplan note.

Resets
------

Core reset (``rst_n`` alone)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` resets the whole core clock domain of the chip, so the L2 channels
and the cluster receivers reset with the block, and no return or credit from
before the reset arrives after it. The block synchronizes ``rst_n`` at the top
and drives a registered copy to every slice. The synchronizer and the copies
clear as soon as ``rst_n`` falls and release on ``clk`` edges, so a pulse
that falls and rises between two edges resets the block as a long reset
does. The registers behind every valid and ready output clear with them, so
these outputs are low from the first ``clk`` edge after ``rst_n`` falls until
the logic leaves reset, and no port takes a transfer meanwhile. Every batch,
line, flit and record in flight is dropped. After the reset:

- the slices write their tags invalid and then return their eight slots;
- the credit counters hold 16 credits for each cluster;
- ``draw_ready`` stays low until the core has taken one update from the ring.
  The core holds a level that asks for an update from its reset until it
  takes one, and the ring side sends one whenever it sees that level, so
  even a reset shorter than a ``ring_clk`` cycle gets its update. A ring write
  made while the core was in reset therefore takes effect before the first
  draw after it. While ``ring_rst_n`` is also asserted, the draws wait for the
  ring to leave reset.

Ring reset (``ring_rst_n`` alone)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ring_rst_n`` is synchronized as ``rst_n`` is, on ``ring_clk``. The ring
registers return to their reset values, a flit inside the block's ring nodes
is dropped, and ``ring_out_valid`` is low from the first ``ring_clk`` edge
after ``ring_rst_n`` falls. Flits on ``ring_in`` at the first two ``ring_clk``
edges after ``ring_rst_n`` rises are dropped, and the third edge takes one
(the fourth, if ``ring_rst_n`` rises within a setup time of an edge). An
update that the core has been asked to take when the reset begins is
finished first. After the reset the ring side sends its reset values to the
core as one update. The core carries on with its draws throughout. A draw
decoded after the update uses the reset values.

Errors
------

The block has no error reporting. A draw with ``count`` of 0 gives no batch
and no record. A list of one or two indices gives one batch of no triangles. Topology 3 is taken as a
list. An L2 return with no outstanding request cannot occur, since L2 resets
with the core.

Size
----

Planned and measured
~~~~~~~~~~~~~~~~~~~~

The statement of work estimates 34,000 cells a slice (at the planned eight
lanes) and 30,000 cells of top logic, and gives no estimate by unit, so the
units are compared with these totals only. Those estimates are corrected
here to the measured design: the plan of this revision is 64,000 cells and
12,000 flops a slice at ``LANES`` = 4 and 78,400 cells and 26,700 flops of
top logic, at synthesis (run r13). Both levels lie within the 110,000 cells
that the sign-off command fits at one level. Nothing was padded or cut to
reach these figures.

.. list-table::
   :header-rows: 1

   * - level
     - planned cells
     - synthesized cells
     - flops
   * - ``gfe_slice`` (``LANES`` = 4)
     - 34,000
     - 64,031
     - 11,948
   * - ``gfe_top`` (slices not counted)
     - 30,000
     - 78,395
     - 26,741

The tables below come from the synthesized netlist and the final netlist of
each level of run r14. They are generated by the script
``flow/cell_table.py`` (``make cell-table``, which reads ``build/gfe_slice``
and ``build/gfe_top``), and every later netlist is counted the same way.
Flops are counted by their register names, which keep the RTL hierarchy.
Synthesis names no other cell, so the script counts each other cell with the
unit of the nearest registers and memories that it feeds. Logic that feeds
only output ports or the slices is counted with the unit of the nearest
registers that drive it. The logic of a unit is therefore approximate, and
the two netlists differ by up to 5% for the same unit (``resolve/slots``).
The cells that the layout adds are counted by the names the flow gives them,
and logic cells that the layout put in place of synthesized logic are
counted with the units.

.. list-table:: gfe_slice
   :header-rows: 1

   * - unit
     - synthesis cells
     - synthesis flops
     - final cells
     - final flops
   * - assembler
     - 7,980
     - 902
     - 7,816
     - 902
   * - batch_buffer
     - 1,869
     - 521
     - 1,866
     - 521
   * - intake
     - 4,782
     - 1,543
     - 4,770
     - 1,543
   * - output_writer
     - 9,459
     - 1,471
     - 9,465
     - 1,471
   * - resolve/bank
     - 22,958
     - 4,064
     - 22,878
     - 4,064
   * - resolve/compare
     - 1,213
     - 201
     - 1,225
     - 201
   * - resolve/crossbar
     - 74
     - 4
     - 72
     - 4
   * - resolve/former
     - 6,664
     - 1,192
     - 6,578
     - 1,192
   * - resolve/scrub
     - 62
     - 9
     - 65
     - 9
   * - resolve/slots
     - 8,927
     - 2,032
     - 8,598
     - 2,032
   * - slot_release
     - 39
     - 9
     - 39
     - 9
   * - **logic and registers**
     - **64,027**
     - **11,948**
     - **63,372**
     - **11,948**
   * - tie cells
     - 2
     -
     - 651
     -
   * - clock tree
     -
     -
     - 549
     -
   * - scan enable tree
     -
     -
     - 245
     -
   * - port buffers
     -
     -
     - 883
     -
   * - repair buffers
     -
     -
     - 4,738
     -
   * - hold buffers
     -
     -
     - 4,195
     -
   * - spares
     -
     -
     - 224
     - 8
   * - taps and end caps
     -
     -
     - 4,515
     -
   * - fill
     -
     -
     - 37,910
     -
   * - decap
     -
     -
     - 37,845
     -
   * - **standard cells**
     - **64,029**
     - **11,948**
     - **155,127**
     - **11,956**
   * - macro fakeram7_128x64
     - 2
     -
     - 2
     -
   * - macro fakeram7_64x256
     - 4
     -
     - 4
     -
   * - macro fakeregfile_64x64
     - 8
     -
     - 8
     -
   * - macro gfe_eco_tie
     - 1
     -
     -
     -

.. list-table:: gfe_top
   :header-rows: 1

   * - unit
     - synthesis cells
     - synthesis flops
     - final cells
     - final flops
   * - batch_size
     - 795
     - 214
     - 796
     - 214
   * - core_reset_sync
     - 3
     - 2
     - 3
     - 2
   * - credit/counter
     - 262
     - 40
     - 288
     - 40
   * - distributor
     - 3,378
     - 842
     - 3,353
     - 842
   * - draw_skid
     - 785
     - 259
     - 785
     - 259
   * - retire_path/west
     - 136
     - 68
     - 137
     - 68
   * - ring_crossing
     - 229
     - 81
     - 227
     - 81
   * - ring_node
     - 614
     - 229
     - 577
     - 229
   * - ring_reset_sync
     - 3
     - 2
     - 3
     - 2
   * - row/bus
     - 16,928
     - 7,674
     - 16,902
     - 7,674
   * - row/fetch
     - 23,760
     - 8,074
     - 23,734
     - 8,074
   * - row/scan
     - 12,051
     - 2,418
     - 12,012
     - 2,418
   * - scoreboard
     - 13,779
     - 4,246
     - 13,811
     - 4,246
   * - start_state
     - 1,764
     - 566
     - 1,772
     - 566
   * - gfe_top itself
     - 3,906
     - 2,026
     - 3,905
     - 2,026
   * - **logic and registers**
     - **78,393**
     - **26,741**
     - **78,305**
     - **26,741**
   * - tie cells
     - 2
     -
     - 61
     -
   * - clock tree
     -
     -
     - 1,601
     -
   * - scan enable tree
     -
     -
     - 1,216
     -
   * - port buffers
     -
     -
     - 2,947
     -
   * - repair buffers
     -
     -
     - 27,674
     -
   * - hold buffers
     -
     -
     - 13,227
     -
   * - spares
     -
     -
     - 224
     - 8
   * - taps and end caps
     -
     -
     - 18,946
     -
   * - fill
     -
     -
     - 59,360
     -
   * - decap
     -
     -
     - 240,338
     -
   * - **standard cells**
     - **78,395**
     - **26,741**
     - **443,899**
     - **26,749**
   * - block gfe_slice
     - 8
     -
     - 8
     -

Where the size goes
~~~~~~~~~~~~~~~~~~~

The slice is 88% over the estimate at half the planned lanes. Most of
it is state that holds 32-bit indices, which every index path carries
because wide draws share it with 16-bit ones:

- The tag banks (``resolve/bank``) take 22,958 cells and 4,064 flops, over
  a third of the slice. Each bank holds its pending misses (1,664 flops in all
  banks), a queue of four lookups (1,376) and its results (600), and every
  lookup is compared with the pending misses of its bank.
- The slot assigner (``resolve/slots``) holds 1,304 flops of slot tracking.
- The output writer and the assembler stage 256-bit vertex words and 64-bit
  code words and build 192-bit flits (17,439 cells together).
- The intake keeps eight descriptors, each with its 32-bit restart value
  (256 flops), and eight start states of two 32-bit carried indices (512).

The top has 2.6 times the estimate, and its flops alone nearly reach
the plan. About 10,700 flops hold 512-bit L2 lines and their tags: the
stages along each row bus (6,630), the restart scan's own copy of the line (1,024) and the
return buffers of index fetch (3,072). The queues add most of the rest:
the order queue of 64 records (2,560 flops) and the retired counts (1,024)
of the scoreboard, the 64 routes of each channel's outstanding requests
(2,304 in both), the load tables (1,664) and the batch summaries (1,632).
The cluster port registers hold 1,536 flops.

Two flow settings add to the counts. The synthesis keeps every register of
the RTL, including constant and duplicate ones, so that the sign-off RTL
check can match them one to one. Its share was not measured. Scan replaces
each flop with a scan flop, which adds area (872 um2 in the slice, derived
in the floorplan note) but no cell, and the scan enable needs a buffer tree
(245 cells in the slice, 1,216 at the top, run r14).

The layout adds 10,826 cells to the slice (74,857 placed cells) and 46,860
to the top (125,255), most of them buffers of timing repair and hold
repair (run r14). Taps, end caps, fill and decaps come on top
of those, and take no part in the plan's figures.
