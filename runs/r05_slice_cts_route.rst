r05: slice clock tree and routing
=================================

The slice was taken from its placed database through the clock tree, global
routing and detailed routing with the new stage scripts ``flow/6_cts.tcl``
and ``flow/7_route.tcl``, on 4 threads. Both corners are loaded in one
session. Setup is given at SS and hold at FF, with 5% OCV, 10% derate on the
typical-only memories and the clock uncertainty. Every repaired figure also
holds for hold at SS and setup at FF. All figures rest on the typical-only
memory views and are estimates.

We made two runs. Run a starts from the committed placement. Its global
route was clean, but the router stopped before its first pass, because no
pin of the 14 memories could be reached. Run b uses the same scripts from the
floorplan on, with the memory rows moved onto the M4 track grid, and routed
without a violation.

.. list-table::
   :header-rows: 1
   :widths: 8 22 10 10 10 10 12 8 12

   * - run
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - hold TNS (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - a
     - placement
     - 0 (+20.9)
     - 0
     - not run
     -
     -
     -
     - 19,003
   * - a
     - tree, before repair
     - -10.3
     - -51
     - -49.9
     - -13,705
     -
     -
     -
   * - a
     - tree, repaired
     - +4.5
     - 0
     - +5.1
     - 0
     -
     -
     - 19,389
   * - a
     - global route, before repair
     - -51.3
     - -531
     - -0.4
     - -0.4
     - see below
     -
     -
   * - a
     - global route, repaired
     - +8.8
     - 0
     - +6.6
     - 0
     - see below
     - not run
     - 19,520
   * - b
     - placement
     - 0
     - 0
     - not run
     -
     -
     -
     - 19,005
   * - b
     - tree, before repair
     - -15.3
     - -98
     - -47.5
     - -14,012
     -
     -
     -
   * - b
     - tree, repaired
     - +7.0
     - 0
     - +5.2
     - 0
     -
     -
     - 19,388
   * - b
     - global route, before repair
     - -34.8
     - -786
     - -3.2
     - -109
     - see below
     -
     -
   * - b
     - global route, repaired
     - +2.2
     - 0
     - +6.1
     - 0
     - see below
     -
     - 19,518
   * - b
     - detailed route, extracted
     - +11.7
     - 0
     - +5.5
     - 0
     -
     - 0
     - 19,518

Clock tree
----------

``clk`` reaches 11,948 registers from its pin at the middle of the south
edge. The tree has four levels of LVT buffers in run a and five in run b (BUFx12 at the root, BUFx4 to
BUFx12 below) and about 500 leaves of at most 24 registers, with clock wires
estimated on M5. Before the tree the 22 clock pins of the 14 memories were
taken off the net, and afterwards each memory got a BUFx8 of its own on the
parent net of the leaf buffer nearest to its pins, so that the memories sit
at the same depth as the registers. The figures below are run b's. Run a's
differ by less than 2 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - mean register clock arrival after the tree (ps)
     - 246.0
     - 141.8
   * - mean register clock arrival, routed and extracted (ps)
     - 235.6
     - 136.0
   * - register arrivals after the tree, without derates (ps)
     - 247.0 to 256.1
     -
   * - spread of the register arrivals with OCV (ps)
     - 43.2
     -
   * - memory clock pins after the register mean, routed (ps)
     - 5 to 34
     - 1 to 18

The top has to allow for the routed insertion delay of about 236 ps at SS
and 136 ps at FF. The scan enable tree built at placement was present (72
leaf buffers), and the tree step checks that it is.

Hold
----

Before repair 714 endpoints failed hold at FF, and 651 of them, with
-13.7 ns of the -14.0 ns total, start at input ports. The port budgets set a
minimum input delay of 0 from the mean clock arrival, so every input bit
(mostly ``bat_beat_data``) that reaches a register late in the tree needs
20 to 33 ps of delay at FF, and up to 48 ps at SS. That took 3,041 hold
buffers after the tree and 1,344 more at global route. Cell area grew 2.7%
from placement to the repaired global route, most of it in these buffers. A minimum input delay equal
to the top's shortest clock-to-output would save most of them. The memory
inputs were repaired with 15 ps more hold margin than the rest. Routed and
extracted, their worst hold slack is +30.6 ps at FF.

Global route
------------

Signals route on M2 to M6 and clocks on M4 to M6, with 25% of every layer's
capacity held back. Against that reduced capacity run b ended with 2,247
tracks of overflow on 2,207 gcell edges (1,745 on 1,735 after the repair),
1,848 of them on M6, where the power straps take tracks, and 205 on M2. No edge
was short of real tracks, and the detailed route closed. The most crowded
spot is over the west tag bank column, at 112% of what detailed routing can
fill, and 2.5% of the die is above 100%. Run a looked the same (2,236 tracks
on 2,221 edges after repair, 114% over the east tag bank column).

Detailed route
--------------

In run a the router stopped before its first pass: 2,838 pins of the 14
memories had no access point. Every memory pin is a 24 nm square on M4, and
the pins stand at multiples of 48 nm from the memory's origin, while the M4
tracks lie at 12 nm plus multiples of 48 nm. A memory whose y is not a
multiple of 48 nm therefore has every pin between two tracks. Only the
vertex lists (y = 66.72 um) are on the grid. Run b moved the others by at
most 32 nm:

.. list-table::
   :header-rows: 1

   * - memories
     - y placed (um)
     - y on the M4 grid (um)
   * - batch buffer
     - 117.52
     - 117.504
   * - connectivity
     - 41.12
     - 41.088
   * - tag banks 0 and 4
     - 117.7
     - 117.696
   * - tag banks 1 and 5
     - 85.7
     - 85.728
   * - tag banks 2 and 6
     - 53.7
     - 53.712
   * - tag banks 3 and 7
     - 21.7
     - 21.696

The floorplan settings now hold the rows on the grid. Run from the floorplan
with them, in the level's own build folder, the flow gave run b's figures to
the last digit: 0 router violations, +11.71 ps of setup and +5.45 ps of hold.
A check of the routed level (``make check-route``) fails on any router
violation or negative routed slack, and CI runs the slice through it.

Run b's router went from 8,224 violations after its first pass to none
after the fifth repair pass, and the antenna check found no violation. It laid 674,348 um of
wire and 867,258 vias, none above M6, and left no slew, capacitance or
fanout violation. The routed worst setup path runs from
``u_assembler.stage_read_select[6]`` to ``u_assembler.clu_data[33]`` (+11.7
ps), through an inverter that drives 30 loads. The worst hold path is a scan
hop from ``u_batch_buffer.upper_pending`` into
``u_batch_buffer.line_data[291]/SI`` (+5.5 ps at FF). The same database timed
in the shift mode met hold by 5.5 ps and setup by 5.46 ns.

The routed netlist was proved equal to the RTL (scan enable held low).

Run times
---------

On 4 threads, on a shared machine, run b took 102 to 159 s for the tree
stage (most of it in setup repair) and 115 to 194 s for routing: 9 to 19 s
of global route, 50 to 85 s of repair on the global routes, 33 to 48 s of
detailed route and 6 to 9 s of extraction. Floorplan to placement took 51 s.
Peak memory was 2.1 GB.

Not run
-------

Sign-off, the typical corner, repair
in the shift mode (only checked), fill, the final stage and GDS, static IR
drop, and the top's tree against this insertion delay.
