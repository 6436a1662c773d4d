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

Let s be the index size (2 or 4 bytes), P = 64/s the indices in a line, and
C = 512/s the indices that a slot holds (256, or 128 when wide). The batch
length of a topology comes from the ring registers:

- raw = floor(``VERT_BUDGET`` x 128 / ``EST_<topology>``);
- cap = 255 for a list, 253 for a strip or fan, and at most 128 when wide;
- L = min(raw, cap); for a list, L is rounded down to a multiple of 96 (48
  when wide) if it is at least that, else to a multiple of 3, and is at least 3.

At reset values a 16-bit list batch holds 192 indices (six lines) and a strip
or fan batch 96. A batch that starts at index p of the draw has line offset
o = (base/s + p) mod P and length min(L, C - o, count - p). A list batch that
is not the last is shortened to a multiple of 3. The last batch takes the rest
of the draw, so a list's one or two trailing indices are fetched and dropped.

A batch that is not the first of a strip or fan draw is a continued batch.
Slots 0 and 1 of its vertex list are reserved for the vertices carried from
the earlier batches, and its own indices take slots from 2.

Instanced draws
~~~~~~~~~~~~~~~

A draw of m > 1 instances whose indices fit one slot (count <= 255 and
o + count <= C) is loaded once into each slice that takes part, and replayed
there. It is cut into runs of r = floor(255 / count) instances (r at most
255), run j holding instances j x r onwards, at most r of them. Each run is
one batch, so its replayed indices count toward the 255 slots. The runs go to
the slices in round-robin order like other batches. A slice's first run of the
draw loads the slot, a later run replays it (``replay`` set), and every run
but a slice's last one keeps the slot (``keep`` set). The lines are fetched
once for each row that takes part, and each line is written into every slice
of that row that has a first run.

A draw of m > 1 instances that does not fit one slot is cut instance by
instance, each instance as a draw of its own with ``first_instance`` set.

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

The rates below assume an L2 latency of 40 cycles from request to return.
With 64 lines in flight a channel sustains one line a cycle up to a latency of
64 cycles.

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

The slice resolves ``LANES`` (8) indices a clock in order and must give
exactly these slots. A group's indices are compared with each other, and each
lookup with the misses of its bank whose entries are not yet written. An index
takes at most 8 cycles from the batch-buffer read to the vertex-list write
when there is no bank conflict. Conflicts wait in queues of four lookups per
bank. The miss count and slot base of a group update in one cycle, so that the
next group sees them.

The tag macros have no reset. After each reset the slice writes every set of
every bank invalid (64 cycles, banks in parallel) before it returns its slots
with ``bat_free``. The epoch is 8 bits wide. When it would wrap from 255 to 0,
the slice waits until the lookups and inserts of the old epoch are finished,
writes every set invalid, and only then lets the first group of the new epoch
enter its lookups. The epoch is kept narrow so that a wrap can be tested in a
short simulation, at a cost of 64 cycles in every 255 epochs.

The group former starts every instance on a new group in the base revision.
It can also pack the next instance's first indices into the free lanes of a
group, each lane carrying its own epoch and instance-start marker through the
lookups, pending misses and inserts, and masking in-group matches between
lanes of different epochs. That control is held off in the base revision. ECO A
releases it.

Vertex list and primitive codes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each miss writes its index value into the batch's vertex list at its slot, and
each own index writes its slot code into the connectivity memory in draw
order. For a continued batch the start state writes slots 0 and 1 of the
vertex list. A reserved slot that the start state leaves empty is sent with
index value 0 and named by no code.

A batch's header counts its vertices as the slots used (including reserved
ones) and its triangles as follows, for each instance:

- a list: floor(own indices / 3);
- a strip or fan: the code stream (carried codes, then own codes) split at
  each code 255, and each run of length k gives max(k - 2, 0).

Primitive assembler and cluster link
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Vertex list and connectivity memories are double-buffered, so that one batch
drains while the next is resolved. Once a batch is resolved, and for a
continued batch once its start state has arrived, the assembler sends its
header flit, its vertex flits (five slots each) and its primitive flits (21
codes each), as the interface note lays them out. A flit goes out only with a
credit. After the last flit the slice pulses ``ret_valid`` with the batch's
triangle count. The slice frees a slot with ``bat_free`` once it has read the
slot's indices for the last time.

Retirement
~~~~~~~~~~

The distributor writes each issued batch's slice, tag, instances and last-of-
draw flag into an order queue of 64 entries. The scoreboard keeps the retired
triangle counts of each slice in order, and releases the head of the order
queue to the raster link once its slice has retired it. The raster output
register is loaded whenever ``rast_ready`` is high or the register is empty.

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

The full rate is 8 x ``LANES`` = 64 indices a clock. With 16-bit indices each
L2 channel delivers 32 indices a clock, one row's share. With 32-bit indices
the two channels bound the rate at 32 indices a clock. The cluster link moves
one flit a clock. A 16-bit list of a regular grid mesh needs about 0.9 flits a
clock per slice at the full rate, so the link keeps up. A strip or fan without
reuse needs 1.6 vertex flits a clock at the full rate, so it is link-bound at
about half the rate. The testbench prints the measured figures.

Resets
------

Core reset (``rst_n`` alone)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` resets the whole core clock domain of the chip, so the L2 channels
and the cluster receivers reset with the block, and no return or credit from
before the reset arrives after it. The block synchronizes ``rst_n`` at the top
and drives a registered copy to every slice. While the synchronized reset is
asserted every valid output is low, every ready output is low, and every
batch, line, flit and record in flight is dropped. After the reset:

- the slices write their tags invalid and then return their eight slots;
- the credit counters hold 16 credits for each cluster;
- ``draw_ready`` stays low until the core has taken one update from the ring,
  which the ring side sends whenever the core domain leaves reset. A ring
  write made while the core was in reset therefore takes effect before the
  first draw after it.

Ring reset (``ring_rst_n`` alone)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring registers return to their reset values, a flit inside the block's
ring nodes is dropped, and ``ring_out_valid`` stays low during the reset.
After it the ring side sends its reset values to the core as one update. The
core carries on with its draws throughout. A draw decoded after the update
uses the reset values.

Errors
------

The block has no error reporting. A draw with ``count`` of 0 gives no batch
and no record. A list of one or two indices gives one batch of no triangles. Topology 3 is taken as a
list. An L2 return with no outstanding request cannot occur, since L2 resets
with the core.
