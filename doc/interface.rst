Interface of the geometry front end
===================================

This note gives every port, field and register of ``gfe_top`` and ``gfe_slice``
as a testbench sees them. Bit 0 is the least significant bit. Reserved fields
are driven as 0 and ignored on input. Widths named in capitals are constants of
``gfe_pkg``.

Conventions
-----------

- Every port is synchronous to ``clk`` unless the table says otherwise.
- A valid/ready link transfers a word in each cycle in which both are high.
  A sender holds valid and data stable until the transfer. A ready may rise
  or fall in any cycle.
- A credit link (cluster ports) sends a flit in each cycle in which valid is
  high. The sender never sends without a credit. The receiver returns one
  credit, as a one-cycle pulse, for each flit it has consumed. The sender holds
  ``CLUSTER_CREDITS`` (16) credits after reset.
- Indices are unsigned. A 16-bit index is zero-extended to 32 bits wherever the
  block passes an index value on.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock, 1.40 GHz
   * - ``rst_n``
     - in
     - 1
     - core reset, asynchronous assertion, active low
   * - ``ring_clk``
     - in
     - 1
     - configuration ring clock, 200 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, asynchronous assertion, active low
   * - ``l2_req<r>_valid``, ``_ready``
     - out, in
     - 1, 1
     - line request on L2 channel r (r = 0, 1)
   * - ``l2_req<r>_addr``
     - out
     - 34
     - line address (byte address bits 39:6)
   * - ``l2_ret<r>_valid``, ``_ready``
     - in, out
     - 1, 1
     - line return on channel r
   * - ``l2_ret<r>_data``
     - in
     - 512
     - the 64-byte line, byte k in bits 8k+7:8k
   * - ``draw_valid``, ``draw_ready``
     - in, out
     - 1, 1
     - draw command link
   * - ``draw_data``
     - in
     - 128
     - draw command
   * - ``clu<n>_valid``
     - out
     - 1
     - flit to shader cluster n (n = 0..7)
   * - ``clu<n>_data``
     - out
     - 192
     - cluster flit
   * - ``clu<n>_credit``
     - in
     - 1
     - one credit returned by cluster n
   * - ``rast_valid``, ``rast_ready``
     - out, in
     - 1, 1
     - batch record link to the raster distributor
   * - ``rast_data``
     - out
     - 64
     - batch record
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 48
     - ring flit in, on ``ring_clk``
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 48
     - ring flit out, on ``ring_clk``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9
     - scan chains 0-7 on ``clk``, chain 8 on ``ring_clk``

The L2 channels return lines in the order of their requests. Channel 0 serves
the batches of slices 0-3 and channel 1 those of slices 4-7. The block never
has more than ``L2_OUTSTANDING`` (64) requests outstanding on a channel, and
accepts a return only from a request that it made since its last reset. The
testbench's L2 model answers after 40 cycles by default (the latency that the
rate figures assume, see the specification).

Draw command
------------

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - bits
     - field
     - meaning
   * - 39:0
     - ``base``
     - byte address of the first index, a multiple of the index size
   * - 63:40
     - ``count``
     - indices in one instance; 0 gives no batch
   * - 79:64
     - ``instances``
     - instance count; 0 is taken as 1
   * - 111:80
     - ``restart``
     - restart index value (its low 16 bits for 16-bit indices)
   * - 113:112
     - ``topology``
     - 0 triangle list, 1 triangle strip, 2 triangle fan; 3 is taken as a list
   * - 114
     - ``wide``
     - 1 for 32-bit indices, 0 for 16-bit
   * - 115
     - ``restart_en``
     - restart index enabled (strips and fans only; a list ignores it)
   * - 127:116
     - ``tag``
     - draw tag, returned in the batch records

Cluster flits
-------------

Each flit carries its kind in bits 191:190. A batch goes out on the cluster
link of its slice as one header flit followed by its vertex flits and its
primitive flits. Vertex flits go in slot order and primitive flits in code
order. The two kinds may interleave, but a primitive flit never comes before
the vertex flit that holds a slot it names. The last flit of a batch is a
primitive flit with its ``last`` bit set. The flits of one batch all leave
before the header of the next, and batches of one slice go out in the order
the slice received their descriptors.

Header flit (kind 1):

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - bits
     - field
     - meaning
   * - 189:178
     - ``tag``
     - draw tag
   * - 177:176
     - ``topology``
     - the topology used (a draw's 3 is sent as 0)
   * - 175
     - ``parity``
     - 1 when the first triangle of the batch is odd in its strip (winding flipped)
   * - 174:151
     - reserved
     -
   * - 150:135
     - ``first_instance``
     - instance number of the batch's first instance
   * - 134:127
     - ``instances``
     - instances in the batch (1 to 255)
   * - 126:125
     - ``carried``
     - carried start vertices (0 to 2) ahead of the batch's own codes
   * - 124
     - ``continued``
     - slots 0 and 1 are reserved for carried vertices; a reserved slot that
       ``carried`` leaves empty is sent with index value 0
   * - 123
     - ``wide``
     - vertex flits carry 32-bit index values (else 16-bit)
   * - 122:0
     - reserved
     -

Vertex flit (kind 2): bits 189:186 hold the number of valid entries (1 to 5
for a wide batch, 1 to 10 otherwise), bits 185:178 the instance offset within
the batch, and entry k the index value of one slot: bits 32k+31:32k (k =
0..4) in a wide batch, bits 16k+15:16k (k = 0..9) otherwise. Entries go in
slot order. The vertices of each instance start a new flit, and a flit is sent
partly filled only at the end of an instance or batch.

Primitive flit (kind 3): bits 189:185 hold the number of valid codes (1 to
21), bits 184:177 the instance offset, bit 176 the ``last`` bit, and code k
(k = 0..20) an 8-bit slot in bits 8k+7:8k. Code 255 is a restart. The codes
of each instance start a new flit, and a flit is sent partly filled only at
the end of an instance or batch. The code stream of an instance is its carried start codes (slot 0, then
slot 1) followed by one code for each own index in draw order.

Bits 177:160 of a vertex flit and bits 175:168 of a primitive flit are
reserved, and so are the entries and codes beyond a flit's count.

Within each instance, a list makes one triangle of each three codes in turn,
and drops a last one or two codes. A strip makes triangle t of a run of codes
between restarts from its codes t, t+1, t+2, with the winding of odd t
flipped. The header's parity is added to t in the batch's first run only, and
every later run starts at t = 0. A fan makes triangle t from the run's first
code and codes t+1 and t+2. Only the cluster forms triangles. The block counts them for the batch
record, as the specification says.

Batch record
------------

One 64-bit record goes to ``rast_data`` for each batch, in the order in which
the batches were issued.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - bits
     - field
     - meaning
   * - 63:52
     - ``tag``
     - draw tag
   * - 51:49
     - ``cluster``
     - slice and cluster number
   * - 48
     - ``draw_end``
     - last batch of its draw
   * - 47:32
     - ``prims``
     - triangles in the batch
   * - 31:16
     - ``first_instance``
     - first instance of the batch
   * - 15:8
     - ``instances``
     - instances in the batch
   * - 7:0
     - reserved
     -

Configuration ring
------------------

The ring carries one 48-bit flit per ``ring_clk`` cycle with ``ring_in_valid``
high. Bits 47:46 hold the operation (0 none, 1 write, 2 read, 3 read reply),
bits 45:39 the block number, bits 38:32 the register address and bits 31:0 the
data. The block answers to block number ``0x21``. Every flit that enters
leaves ``ring_out`` four ``ring_clk`` cycles later, in order. A write to this
block is performed and passed on unchanged. A read of this block leaves as a
read reply with the register's value in its data field. A read of an address
that this block does not have returns 0. Flits for other blocks pass unchanged,
and so do flits for this block with operation 0 or 3, which change no register.

.. list-table::
   :header-rows: 1
   :widths: 10 18 12 60

   * - address
     - register
     - reset
     - meaning
   * - 0x00
     - ``ID``
     - 0x0bfe0100
     - read only
   * - 0x01
     - ``CONTROL``
     - 0
     - bits 31:0 reserved, read as 0
   * - 0x02
     - ``EST_LIST``
     - 32
     - bits 7:0: estimated unique vertices per index of a list, in 1/128 units (1 to 255; 0 is taken as 1 but reads back as 0)
   * - 0x03
     - ``EST_STRIP``
     - 128
     - the same for strips
   * - 0x04
     - ``EST_FAN``
     - 128
     - the same for fans
   * - 0x05
     - ``VERT_BUDGET``
     - 96
     - bits 7:0: estimated unique vertices a batch should hold (1 to 255; 0 is taken as 1 but reads back as 0)
   * - 0x06
     - ``STATUS``
     - 0
     - read only: bit 0 is 1 while the core clock domain is in reset, bit 1 while an update to the core is pending

Writes to a read-only register and reserved bits are ignored. The core takes a
new set of values as one update, which the specification describes.

Slice ports
-----------

The slice's ports are driven by the top, by registers beside the slice, so the
testbench of the slice drives them directly.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - port
     - dir
     - width
     - function
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock and the top's copy of the core reset, active low, which asserts at any time and releases on a ``clk`` edge
   * - ``slice_id``
     - in
     - 3
     - the slice's number, constant; bits 1:0 give its position in its row
   * - ``bat_beat_valid``
     - in
     - 1
     - a line is on the row bus
   * - ``bat_beat_dest``
     - in
     - 4
     - row positions that take the line (several for an instanced draw)
   * - ``bat_beat_slot``
     - in
     - 12
     - bits 3p+2:3p give the batch-buffer slot for position p
   * - ``bat_beat_line``
     - in
     - 3
     - line number within the slot (0 to 7)
   * - ``bat_beat_data``
     - in
     - 512
     - the line as returned by L2
   * - ``bat_cmd_valid``
     - in
     - 1
     - a command is on the row bus
   * - ``bat_cmd_dest``
     - in
     - 4
     - row positions that take the command (one-hot)
   * - ``bat_cmd_data``
     - in
     - 128
     - batch descriptor or start state
   * - ``bat_free``, ``bat_free_slot``
     - out
     - 1, 3
     - one-cycle pulse: the slot is free for a new batch
   * - ``clu_valid``, ``clu_data``, ``clu_credit``
     - out, out, in
     - 1, 192, 1
     - the cluster link, as at the top
   * - ``ret_valid``, ``ret_prims``
     - out
     - 1, 16
     - one-cycle pulse after the last flit of a batch, with its triangle count
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - scan, all chains on ``clk``

A slice takes a beat or command when its valid is high and the bit of its row
position (``slice_id[1:0]``) is set in the destination. The top never sends a
slice beats on two consecutive cycles. A descriptor that loads a slot is sent
only after that slot's ``bat_free``, and reaches the slice before the slot's
first line. A replay descriptor names a slot that an earlier batch of the same
draw kept. A slice never holds more than eight batches that have not retired,
because the order queue holds 64 batches and batches go to the slices in
turn. Start states apply to the slice's continued batches in order, whatever
their slot field says.

Batch descriptor (``bat_cmd_data[127]`` = 0):

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - bits
     - field
     - meaning
   * - 126:124
     - ``slot``
     - batch-buffer slot that holds the indices
   * - 123:122
     - ``topology``
     - 0 list, 1 strip, 2 fan
   * - 121
     - ``wide``
     - 32-bit indices
   * - 120
     - ``restart_en``
     - restart enabled (never set for a list)
   * - 119:88
     - ``restart``
     - restart value
   * - 87:80
     - ``count``
     - own indices of one instance (1 to 255)
   * - 79:75
     - ``offset``
     - position of the first index in line 0 of the slot (0-31, or 0-15 when wide)
   * - 74
     - ``continued``
     - a strip or fan batch that a start state will follow; slots 0 and 1 are reserved
   * - 73
     - ``keep``
     - the slot stays loaded after this batch, for a later replay
   * - 72
     - ``replay``
     - the slot was loaded for an earlier batch; no lines follow
   * - 71:64
     - ``instances``
     - instances in the batch (1 to 255)
   * - 63:48
     - ``first_instance``
     - instance number of the first instance
   * - 47:36
     - ``tag``
     - draw tag
   * - 35:0
     - reserved
     -

Start state (``bat_cmd_data[127]`` = 1), sent once for each continued batch,
before or after its lines:

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - bits
     - field
     - meaning
   * - 126:124
     - ``slot``
     - the continued batch's slot
   * - 123:122
     - ``carried``
     - carried start vertices (0 to 2)
   * - 121
     - ``parity``
     - parity of the batch's first triangle
   * - 63:32
     - ``carry0``
     - first carried index (a strip's older vertex, a fan's centre)
   * - 31:0
     - ``carry1``
     - second carried index (a strip's newer vertex, a fan's last vertex)

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - indices of one group on the same tag bank and set
     - each lane takes the result of the nearest earlier lane on that set: its
       slot if the values are equal, else a miss, as in draw order
   * - a lookup and pending inserts on the same set
     - the latest pending insert on the set decides, as if it had been written
   * - a read and a write of one tag set in the same cycle
     - the read returns the old entry; the pending insert covers it
   * - a batch-buffer read and a line write on one macro in the same cycle
     - the write goes first; the read waits one cycle
   * - a line and a command for one slice in the same cycle
     - both are taken
   * - several open batches ready for an L2 request
     - requested in turn over the row's slices, one line each, so that no slice gets two consecutive lines
   * - two returns for one slice on consecutive cycles
     - the second is held one cycle (``l2_ret<r>_ready`` low)
   * - several slices with a retired batch
     - released in issue order only
   * - a ring write while the core is in reset
     - taken by the core after its reset ends
   * - a ring reset while an update is on its way to the core
     - the core may take that update; the reset values follow as one update after the reset
   * - a draw command and a ring update in the same cycle
     - the draw uses the values in force before the update
