Floorplan
=========

The block is laid out in two levels. The reuse slice ``gfe_slice`` is
hardened once and placed eight times in ``gfe_top``, in two rows of four.
Row 0 (slices 0-3) stands upright under the north strip and row 1 (slices
4-7) is the same block mirrored about the x axis (MX) above the south strip,
so the outer edge of every slice faces its cluster. All sizes below are in
micrometres on the ASAP7 grid (sites of 0.054 um, rows of 0.27 um).

Slice
-----

Size
~~~~

The slice is sized at 55% utilization, counted as cell area (taps included,
fill excluded) over the core that macros and their 2 um halos leave free.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - item
     - area (um2)
     - source
   * - macros
     - 8,819
     - 4 x 64x256, 2 x 128x64, 8 x 64x64 two-port
   * - halos of 2 um
     - 2,975
     - all inside the core
   * - cells of the first synthesis
     - 8,439
     - 61,367 cells, 10,393 flops
   * - scan flops over plain flops
     - 758
     - 10,393 x 0.073
   * - taps and end caps
     - 68
     - 2,315 cells
   * - core at 55%
     - 28,640
     - 8,819 + 2,975 + 9,265 / 0.55

The first estimate of 5,900 um2 of cells gave a core of 157 x 143 um. The first
synthesis came out 57% larger, so the core was set again. The width is made 14
um larger than the height so that the top comes out at 2:1 (see below), which
gives a core of 176.58 x 162.54 um (3,270 sites by 602 rows, 28,701 um2) and,
with a margin of 1.08 um on every side for the edge pins and the end caps, a
slice of 178.74 x 164.70 um. After placement and timing repair the
utilization is 58%.

Macros
~~~~~~

Every memory macro has all its signal pins on its west edge (M4) in R0. The
memories stand in two side columns and the tag banks in two columns of four
around the lane and crossbar logic, and every column turns its pins to the
logic. West columns are therefore mirrored (MY) and east columns stay R0.

.. list-table::
   :header-rows: 1
   :widths: 22 30 18 30

   * - column
     - macros, outer edge first
     - orientation
     - x of the column
   * - west side
     - batch buffer 0, vertex list 0, connectivity 0
     - MY
     - 3.08 to 36.33
   * - west banks
     - tag banks 0-3
     - MY
     - 55.00 to 63.36
   * - east banks
     - tag banks 4-7
     - R0
     - 115.38 to 123.74
   * - east side
     - batch buffer 1, vertex list 1, connectivity 1
     - R0
     - 142.41 to 175.66

The side columns are stacked from the outer (north) edge inward with 4 um
between macros (two halos): batch buffers at y = 114.82, vertex lists at
64.02, connectivity memories at 38.42. The batch buffers are nearest the
``bat_*`` pins, which carry the widest bus, and the vertex lists and
connectivity memories follow as close to the ``clu_*`` pins as the column
allows. The narrower connectivity memory is aligned to the column's pin side.
The bank columns are 124 um tall (four banks of 28 um and three gaps of 4 um),
centred on the core, and mirror images of each other about its centre line.

We keep every row piece beside a macro at least 14 um wide, because shorter
pieces get no tap cell. This sets the bank columns 14.67 um away from the
side columns' halos and leaves 48 um in the middle for the lanes, the
crossbars and the slot assigner.

Pins
~~~~

Pins are placed from the pin order file ``flow/pins/gfe_slice.pins`` on M5,
the vertical layer, on the two horizontal edges.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - edge
     - span (x)
     - ports
   * - north (outer)
     - 4.0 to 36.0
     - ``clu_data[95:0]``, above the west vertex list and connectivity
   * - north (outer)
     - 39.0 to 140.0
     - ``bat_cmd_*``, ``bat_beat_*``, between the batch buffers
   * - north (outer)
     - 143.0 to 175.0
     - ``clu_valid``, ``clu_credit``, ``clu_data[191:96]``
   * - south (inner)
     - 50.0 to 86.0
     - ``rst_n``, ``slice_id``, ``scan_en``, ``scan_in``, ``scan_out``
   * - south (inner)
     - 89.37
     - ``clk``, at the middle of the edge, where the top's trunk taps it
   * - south (inner)
     - 92.5 to 128.0
     - ``bat_free``, ``bat_free_slot``, ``ret_valid``, ``ret_prims``

Port budgets
~~~~~~~~~~~~

Every slice port is driven by, or drives, a register of the top beside the
slice: the row bus stage and the cluster port flops in the strip above the
outer edge (24 um deep), and the reset copy, the slot release and retirement
registers in the mid channel (12 um) below the inner edge. A budget is the
part of the clock period that the top takes, counted from the mean clock
arrival. At SS the top's part of a crossing is about:

- clock-to-output of a scan flop, 90 ps;
- a buffered wire across the strip and along the edge to the pin, at most
  about 30 um, 15 ps;
- the port-register window of the top's tree, 30 ps;
- for a slice output, the setup of the top's register, 32 ps, in place of the
  clock-to-output.

That is 135 ps for an input and 77 ps for an output, so every data port gets
150 ps (21% of the period) in both directions. The slice keeps 544 ps. The
longest inner path to a port is the ``clu_*`` path from the connectivity
memories, whose pins lie up to 126 um from the outer edge (about 60 ps of
buffered wire), well inside that share.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ports
     - edge
     - input (ps)
     - output (ps)
   * - ``bat_*``, ``clu_credit``
     - outer
     - 150
     -
   * - ``clu_valid``, ``clu_data``
     - outer
     -
     - 150
   * - ``rst_n``, ``slice_id``
     - inner
     - 150
     -
   * - ``bat_free*``, ``ret_*``
     - inner
     -
     - 150
   * - ``scan_in``, ``scan_out``
     - inner
     - 285.6
     - 285.6

Scan ports take 40% of the period, as at the top. In shift mode every port
takes 40% of the 10 ns period.

Top
---

Outline
~~~~~~~

With slice width Ws and height Hs, vertical channels c, mid channel m,
strips S and end regions Wwest and Weast, a 2:1 outline needs

  Wwest + Weast + 4 Ws + 3 c = 2 (2 Hs + 2 S + m),

so Ws = Hs + S + (2m - 3c - Wwest - Weast)/4. With c = 8, m = 12, S = 24,
Wwest = 28 and Weast = 12 this is Ws = Hs + 14, which is why the slice is 14
um wider than high.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - region
     - size (um)
     - contents
   * - west region
     - 28.03
     - L2, draw and ring ports, index fetch, distributor, ring nodes
   * - slices
     - 178.74 x 164.70
     - at x = 28.03 + 186.72 k, rows at y = 24.03 (MX) and 200.73 (R0)
   * - vertical channels
     - 7.98
     - branches of the clock trunk, reset copies
   * - mid channel
     - 12.00
     - clock trunk, reset, retirement and issue-order buses
   * - north and south strips
     - 24.03 and 23.91
     - row index bus, cluster port flops, credit counters
   * - east region
     - 12.02
     - scoreboard, raster port

The slice pitch is 186.72 um, a multiple of the M5 pitch (0.048 um), so the
slices' M5 pins stay on the top's tracks; the vertical channels are 7.98 um
for that reason. The die is 778.95 x 389.34 um (14,425 sites by 1,442 rows),
2.0007 to 1. No channel between slices is wider than 12 um.

Pins
~~~~

Pins are placed from ``flow/pins/gfe_top.pins``: M4 on the west and east
edges, M5 on the north and south edges.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - edge
     - span
     - ports
   * - west
     - y 3 to 95
     - L2 channel 1 (row 1 half)
   * - west
     - y 98 to 183
     - draw commands and the ring
   * - west
     - y 185 to 204
     - ``rst_n``, scan, and ``clk`` at the middle (y = 194.67)
   * - west
     - y 207 to 386
     - L2 channel 0 (row 0 half)
   * - east
     - y 165 to 225
     - raster link
   * - north
     - above slice n
     - ``clu0_*`` to ``clu3_*``
   * - south
     - below slice n
     - ``clu4_*`` to ``clu7_*``

Each port's register is placed next to its pin.

Clock
~~~~~

``clk`` enters at the middle of the west edge, level with the mid channel. A
trunk runs east along the mid channel, taps each slice's clock pin at the
middle of its inner edge (x = 89.37 within the slice), and branches up the
vertical channels to the strips. The trunk is built in the clock tree stage.

Layers and power
----------------

Routing layers
~~~~~~~~~~~~~~

The slice routes on M1 to M6. The top routes on M1 to M7, and M8 and M9 carry
power only. Of every three M7 tracks (pitch 0.064 um, first track at 0.016
um) the top uses two, at 0.016 and 0.080 um plus multiples of 0.192 um. The
third, at 0.144 um plus multiples of 0.192 um, stays free over the whole
outline for the command-processor and L2 buses of the chip. The router sees
only the two used tracks of each group, because the floorplan replaces the
M7 track grid with two grids of pitch 0.192 um.

Power grid
~~~~~~~~~~

The static IR drop limit of 3% per rail is shared as 1% in the slice and 2% at
the top, since their drops add.

- Slice: M1 and M2 rails, M5 straps (0.12 um) and M6 straps (0.288 um) at a
  5.4 um pitch, and the M6 straps as the supply pins. The memories' M4 supply
  pins join the M5 straps.
- Top: the same rails and M5/M6 straps in its own regions, M7 straps of one
  track width (VDD and VSS on the two used tracks of a group, every 2.688
  um), which land on the slices' M6 pins, and a mesh of 1.6 um straps on M8
  and M9 at a 25 um pitch over the whole block.
- The mesh is fed on M9 at the chip's bumps, which we take at a 50 um pitch
  for each rail, so each M9 strap lies under a column of bumps of its own
  rail. Feed points are spread over each bump's 16 um pad rather than at one
  point, because the thin M9 adds about twice the drop under a point feed.
