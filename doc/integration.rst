Integration notes
=================

These notes are for the chip team that places ``gfe_top``. Port functions and
formats are in the interface note, behaviour in the specification, and the
outline, pin spans and grid derivations in the floorplan note.

Outline and pins
----------------

The block is 832.68 x 416.34 um, with its core 1.08 um inside the die on
every side. Pins lie on M4 on the west and east edges and on M5 on the north
and south edges, in the order of ``flow/pins/gfe_top.pins``.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - edge
     - span (um)
     - ports
   * - west
     - y 3.0 to 95.0
     - L2 channel 1 (``l2_req1_*``, ``l2_ret1_*``)
   * - west
     - y 108.8 to 193.8
     - draw commands (``draw_*``) and the ring (``ring_*``)
   * - west
     - y 198.8 to 217.3
     - ``rst_n``, ``scan_en``, the scan ports, and ``clk`` at y = 208.23
   * - west
     - y 230.6 to 413.6
     - L2 channel 0 (``l2_req0_*``, ``l2_ret0_*``)
   * - east
     - y 175.8 to 235.8
     - raster link (``rast_*``)
   * - north
     - above slices 0 to 3
     - ``clu0_*`` to ``clu3_*``, each cluster over its slice
   * - south
     - below slices 4 to 7
     - ``clu4_*`` to ``clu7_*``

Every port is registered next to its pin. Port budgets are counted from the
mean clock arrival at the block's registers, so the chip's budgets must be
met against that arrival, not against the ``clk`` pin.

Clocks and resets
-----------------

- ``clk`` (714 ps) enters at the middle of the west edge, where the block's
  own trunk takes it. The insertion delay from the pin to the mean register
  is given by corner below and, for five input slews, in the ``.insertion``
  file beside each Liberty view.
- ``ring_clk`` (200 MHz) is asynchronous to ``clk``. The ring ports have
  2 ns budgets on ``ring_clk``.
- ``rst_n`` and ``ring_rst_n`` may be asserted at any time and for any
  length, and are synchronized inside the block, each in its own domain. The
  synchronizers clear at once and release on their own clock, so the block's
  valid and ready outputs are low from the first edge after a reset falls.
  ``rst_n`` must reset
  the whole core clock domain of the chip at once: the L2 channels and the
  cluster receivers must reset with the block, because the block forgets
  every request and credit.
- ``scan_en`` selects the shift mode. Chains 0 to 7 shift on ``clk`` and
  run through the slices, and chain 8 shifts on ``ring_clk``.

.. list-table::
   :header-rows: 1

   * - clock
     - insertion at SS
     - insertion at TT
     - insertion at FF
     - run
   * - ``clk``, top registers
     - 561.4 ps
     - 445.7 ps
     - 380.8 ps
     - r16

Configuration ring
------------------

The block answers to ring block number ``0x21``, with the registers of the
interface note. Every flit leaves ``ring_out`` four ``ring_clk`` cycles after
it entered, in order. A write that changes a register of the core is carried
into the core as one update, by a level request and acknowledge between the
two domains.

Assumptions about the neighbours
--------------------------------

- Each L2 channel returns lines in request order. The rates assume a latency
  of 40 cycles. Up to 64 requests are outstanding on each channel, so a
  latency above 64 cycles lowers the rate.
- Each cluster receiver holds 16 flits and returns one credit for each flit
  it consumes.
- The raster distributor may hold ``rast_ready`` low for any time.

Routing and free tracks
-----------------------

- The block routes signals on M2 to M7. Every third M7 track (at 0.144 um
  plus multiples of 0.192 um across the block) is free of wires and vias
  over the whole outline, for the command-processor and L2 buses of the
  chip. ``make free-tracks`` checks it on the final layout.
- M8 and M9 carry the power mesh only.
- The SPEF comes from the open extractor that sign-off runs, on the routed
  DEF.

Supply
------

- VDD and VSS at 0.7 V. The mesh has 1.6 um straps of each rail every
  6.25 um on M8, from 2.3 um to 407 um up the block, and every 25 um on M9.
- The mesh is fed on M9 at the chip's bumps, taken at a 50 um pitch for each
  rail with a 16 um pad, so each M9 strap lies under a column of bumps of
  its own rail. ``signoff/gfe_top_bumps.toml`` lists the feed points that
  our drop figures assume, and ``make bumps`` writes it from the layout
  settings.
- The block draws 1,150 mW at the typical corner on the sign-off workload,
  eight slices of 132.6 mW each.
- The static drop limit of 3% per rail is shared as 1% in the slice and 2%
  at the top. The slice drops 0.70% in its own run. At the top, the
  sign-off command reads 4.22% on VDD and 3.92% on VSS, because it draws each slice's current
  at the pins nearest the slice's centre. With the current spread over the
  slice's pins (``make drop``) the top drops 1.28% and 1.27%.

Revisions
---------

Three revisions share the outline, the pins, the clock tree, the macro
places and the power grid. Each is a combination of one slice and one top:

.. list-table::
   :header-rows: 1
   :widths: 14 20 20 46

   * - revision
     - slice
     - top
     - behaviour
   * - base
     - base
     - base
     - as the specification describes, with instance packing off
   * - ECO A
     - ECO A
     - base
     - a group can hold the last indices of one instance and the first of
       the next, with matches across the instance start masked; the output
       writer takes such a group one instance a cycle, so rates stay near
       the base's; the top's layout is the base's, timed with the ECO A
       slice's views
   * - ECO B
     - base
     - ECO B
     - bit 0 of ``CONTROL`` (``SKIP``, reset 0) lets the distributor pass
       over a cluster that holds fewer than four credits; with the bit at 0
       the block behaves as the base

The ring register map differs only in ``CONTROL`` bit 0, which reads as 0 in
the base and ECO A revisions. The README states which revisions are signed
off.

Hand-off
--------

``make views LEVEL=...`` collects the hand-off set of a base level in
``build/handoff/base/<level>``, and ``make eco-views ECO=eco_a`` (or
``eco_b``) those of both levels of an ECO revision in
``build/handoff/<revision>/<level>``, from the ECO's build. Each set holds
the GDS, the abstract LEF, Liberty at the slow, typical and fast corners
with their ``.insertion`` files, the final netlist, its SPEF, and one SDC
for each mode (``func`` and ``shift``) written from the final layout, with
a checksum file. The Liberty views are written one
corner a session from the boundary constraints, which leave out port
drivers. The slice's views carry the slice's own on-chip variation (5% on
cells and wires, 10% on the memories), and its ``.insertion`` files are
nominal. Our top derates the slices' arcs by its own 5% as well, so paths
out of a slice count the variation twice there. The top's views leave out
derates and hold the slices inside them. Pin order files stay in
``flow/pins``.
