Runs
====

One row for each run that reached a stage, newest last. Slack is at SS with
5% OCV and the clock uncertainty, in ps. A figure marked (est) rests on the
typical-only SRAM views. The records below the table explain the runs that
decided something.

``signoff.csv`` holds the sign-off command's main figures of each level,
which its record check compares with each run; it is written by the
command itself, run with ``--record``. The base's and the ECO A revision's
figures come from the whole runs of record r25, the ECO B revision top's
from record r26.

.. list-table::
   :header-rows: 1
   :widths: 8 12 14 12 10 10 8 8 8 10

   * - run
     - level
     - stage
     - RTL
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cell area (um2)
   * - r01
     - gfe_slice
     - synthesis
     - LANES 8
     - -447 (est)
     -
     -
     -
     -
     - 8,439
   * - r01
     - gfe_top
     - synthesis
     - LANES 8
     - -178 (est)
     -
     -
     -
     -
     - 9,604
   * - r02
     - gfe_slice
     - placement
     - LANES 8
     - 0 (est)
     - 0
     - not run
     - not run
     - not run
     - 9,265 (58% util.)
   * - r02
     - gfe_top
     - placement
     - LANES 8
     - -346 (est)
     - -69,217
     - not run
     - not run
     - not run
     - 12,432
   * - r04
     - gfe_slice
     - placement
     - LANES 4
     - 0 (est)
     - 0
     - not run
     - not run
     - not run
     - 8,834 synth. (57.3% util.)
   * - r04
     - gfe_top
     - placement
     - LANES 4
     - -15 (est)
     - -20
     - not run
     - not run
     - not run
     - 78,894 cells
   * - r05
     - gfe_slice
     - detailed route
     - LANES 4
     - +11.7 (est)
     - 0
     - +5.5 (FF)
     - none short of tracks
     - 0
     - 19,518 (66% util.)
   * - r06
     - gfe_top
     - placement (CI)
     - LANES 4
     - -102 (est)
     - -665
     - not run
     - not run
     - not run
     - 78,143 cells
   * - r07 a
     - gfe_slice
     - GDS, sign-off
     - LANES 4
     - +11.5 (flow)
     - 0
     - +5.5 (FF, flow)
     - none short of tracks
     - 0
     - sign-off FAIL (drop 1.29%, slew, port buffers)
   * - r07 b
     - gfe_slice
     - GDS, sign-off
     - LANES 4
     - +26.5 (sign-off)
     - 0
     - +4.2 (FF, sign-off)
     - none short of tracks
     - 0
     - SIGNOFF PASS, 74,326 placed cells
   * - r08
     - gfe_top
     - GDS
     - LANES 4
     - +5.5 (flow)
     - 0
     - +4.6 (FF, flow)
     - 85 tracks, none short at the end
     - 0
     - 78,979 cells, 832.68 x 416.34 um
   * - r07 c
     - gfe_slice
     - GDS, sign-off
     - LANES 4
     - +19.6 (sign-off)
     - 0
     - +8.2 (FF, sign-off)
     - none short of tracks
     - 0
     - SIGNOFF PASS, 74,824 placed cells
   * - r07 d
     - gfe_slice
     - GDS, sign-off
     - LANES 4
     - +29.8 (sign-off)
     - 0
     - +6.9 (FF, sign-off)
     - none short of tracks
     - 0
     - SIGNOFF FAIL (drop 1.17%), 74,481 placed cells
   * - r09 c
     - gfe_top
     - GDS, sign-off
     - LANES 4
     - passed (func)
     - 0
     - -58 (shift, rst_n)
     - none short at the end
     - 0
     - stopped; SE slew, equiv, DRC 38 of 706 windows
   * - r09 d
     - gfe_top
     - GDS, sign-off but DRC
     - LANES 4
     - -5.8 (sign-off)
     - -15
     - -7.4 (FF, sign-off)
     - none short at the end
     - 0
     - stopped; scan_en slew 91 pins
   * - r09 e
     - gfe_top
     - GDS, sign-off but DRC
     - LANES 4
     - -3.3 (sign-off)
     - -25
     - met (sign-off)
     - none short at the end
     - 0
     - every check but DRC; slack, slew, rtl open
   * - r10 a
     - gfe_slice
     - GDS, sign-off
     - LANES 4
     - +31.5 (sign-off)
     - 0
     - +6.8 (FF, sign-off)
     - none short of tracks
     - 0
     - SIGNOFF PASS (edge straps, drop 0.70%); slot loop 56.7 ps
   * - r10 b
     - gfe_top
     - GDS; sign-off of slack, electrical, equiv, rtl
     - LANES 4
     - -4.6 (sign-off)
     - -4.6
     - met (sign-off)
     - none short at the end
     - 0
     - one scan-input hop of 660 um; equiv, rtl, electrical pass
   * - r10 c
     - gfe_slice
     - GDS, sign-off
     - LANES 4
     - +26.4 (sign-off)
     - 0
     - +7.7 (FF, sign-off)
     - none short of tracks
     - 0
     - SIGNOFF PASS (slot-loop reserve, 108.4 ps); 74,610 placed cells
   * - r10 c
     - gfe_top
     - GDS, sign-off (all checks)
     - LANES 4
     - +6.2 (sign-off)
     - 0
     - -19.4 (FF, sign-off)
     - none short at the end
     - 0
     - SIGNOFF FAIL: 27 passed; ir (8.3%), record failed; slack open; DRC passes
   * - r10 a
     - gfe_top
     - GDS
     - LANES 4
     - +6.7 (flow)
     - 0
     - +12.2 (flow)
     - none short at the end
     - 0
     - chains cut by y bands; port branches; one balance
   * - r10 d
     - gfe_top
     - GDS (trial)
     - LANES 4
     - -2.0 (flow)
     - not read
     - -20.3 (FF, flow)
     - none short at the end
     - 0
     - constraints read again after extraction; not kept
   * - r10 e
     - gfe_top
     - GDS (trial); sign-off of ir
     - LANES 4
     - +7.7 (flow)
     - 0
     - +4.7 (flow)
     - none short at the end
     - 0
     - M8 straps every 6.25 um: drop 0.90% (sign-off); not yet in the scripts
   * - r13 a
     - gfe_top
     - GDS
     - a92c677
     - +0.4 (flow)
     - 0
     - -14.0 (FF, flow)
     - none short at the end
     - 0
     - r10 c's RTL; sign-off's extractor in the flow; M8 every 6.25 um; L2 inputs' hold not repairable
   * - r13 b
     - gfe_slice
     - GDS, sign-off
     - 8-cycle
     - +22.0 (flow)
     - 0
     - +7.5 (FF, flow)
     - none short at the end
     - 0
     - SIGNOFF FAIL: 28 passed; record failed; slot loop 110.9 ps
   * - r13 c
     - gfe_top
     - GDS, sign-off of slack, electrical, clocks, ir
     - L2 output stage
     - +2.9 (flow)
     - 0
     - +7.1 (FF, flow)
     - none short at the end
     - 0
     - slack passes at every corner; 16 slew pins; drop 4.2%; flat setup -4.0 ps
   * - r13 d
     - both
     - GDS
     - L2 output stage
     - +36.9 / -0.8 (flow)
     - 0 / -0.8
     - +7.2 / +11.9 (FF, flow)
     - none short at the end
     - 0
     - LVT hold buffers; the top's hold margin of 12 ps left L2 return inputs at -0.8 ps
   * - r13 e
     - gfe_top
     - GDS
     - L2 output stage
     - -1.7 (flow)
     - -2
     - +5.6 (FF, flow)
     - none short at the end
     - 0
     - hold margin 6 ps; ten hold buffers from the repairs before routing
   * - r13 f
     - gfe_top
     - GDS
     - L2 output stage
     - +1.75 (flow)
     - 0
     - +5.65 (FF, flow)
     - none short at the end
     - 0
     - hold buffers trimmed where setup misses; flat setup -1.8 ps, hold +1.7 ps
   * - r14
     - gfe_slice
     - GDS, whole sign-off
     - 93aef75
     - +37.1 (sign-off)
     - 0
     - +7.2 (FF, sign-off)
     - none short at the end
     - 0
     - closing run from a clean checkout: SIGNOFF PASS, 28 passed; every own check passes
   * - r14
     - gfe_top
     - GDS, whole sign-off
     - 93aef75
     - +0.8 (sign-off)
     - 0
     - +5.5 (FF, sign-off)
     - none short at the end
     - 0
     - closing run: SIGNOFF FAIL, 27 passed; drc failed (39 markers on the top edge); ir open (4.2%); flat -1.8 ps
   * - r14 b
     - gfe_top
     - GDS (trial), sign-off of ir
     - 93aef75
     - +2.8 (flow)
     - 0
     - +7.2 (FF, flow)
     - none short at the end
     - not run
     - M9 every 6.25 um and every strap under a bump fed: drop 3.4%; not in the scripts
   * - r14 c
     - gfe_top
     - GDS, whole sign-off
     - aa9ce4f
     - +1.7 (sign-off)
     - 0
     - +5.8 (FF, sign-off)
     - none short at the end
     - 0
     - M8 mesh stopped at the 65th pair: SIGNOFF OPEN, 28 passed; ir open (tool); DRC passes; flat -1.8 ps
   * - r16
     - gfe_slice
     - GDS, whole sign-off
     - not landed
     - +37.1 (sign-off)
     - 0
     - +7.2 (FF, sign-off)
     - none short at the end
     - 0
     - closing run from a clean checkout: SIGNOFF PASS, 28 passed; every own check passes; layout equal to r14's
   * - r16
     - gfe_top
     - GDS, whole sign-off
     - not landed
     - +1.7 (sign-off)
     - 0
     - +5.8 (FF, sign-off)
     - none short at the end
     - 0
     - closing run: SIGNOFF OPEN, 28 passed; ir open (tool, 4.22%), make drop passes (1.28%); flat -1.8 ps; layout equal to r14 c's
   * - r17
     - gfe_slice
     - ECO A edit, GDS, sign-off subsets
     - ECO A patch
     - -292.6 (sign-off)
     - -89,030
     - +7.2 (FF, sign-off)
     - none short at the end
     - 0
     - netlist edit of r14's slice: equivalence passes; the new segment logic misses setup into the result registers' enables
   * - r18
     - gfe_top
     - ECO B netlist edit, routed, GDS
     - not landed
     - +3.6 (sign-off)
     - 0
     - +5.5 (FF, sign-off)
     - none short at the end
     - not run
     - ECO B edited into the routed top: 175 cells added, 5 moved (goal 400); equiv, rtl, frozen, routing, slack, electrical, clocks, structure, crossings, bench pass
   * - r19
     - gfe_slice
     - GDS, whole sign-off
     - eb00f75
     - +37.1 (sign-off)
     - 0
     - +7.2 (FF, sign-off)
     - none short at the end
     - 0
     - closing run from a clean clone of a landed commit: SIGNOFF PASS, 28 passed; every own check passes; figures equal to r16's
   * - r19
     - gfe_top
     - GDS, whole sign-off
     - eb00f75
     - +1.7 (sign-off)
     - 0
     - +5.8 (FF, sign-off)
     - none short at the end
     - 0
     - closing run from a clean clone of a landed commit: SIGNOFF OPEN, 28 passed; ir open (tool, 4.22%), make drop passes (1.28%); flat -1.8 ps; figures equal to r16's
   * - r20
     - gfe_slice
     - ECO A netlist edit, routed, GDS, whole sign-off
     - ECO A patch at 4f38006
     - +1.6 (sign-off)
     - 0
     - +7.2 (FF, flow)
     - none short at the end
     - 0
     - one instance a cycle in the output writer: 359 cells added, none moved (goal 400); packing rate 68% against the goal of 70%
   * - r21
     - gfe_top
     - ECO B netlist edit, routed, GDS, own checks
     - ECO B patch at eb00f75
     - +4.6 (flow)
     - 0
     - +5.9 (FF, flow)
     - none short at the end
     - 0
     - the ECO B revision on r19's base: every own check passes but flat timing (-0.01 ps); whole sign-off not run
   * - r22
     - gfe_top
     - whole sign-off of the ECO A revision's top
     - ECO A patch at d18999d
     - +1.7 (sign-off)
     - 0
     - +5.8 (FF, sign-off)
     - none short at the end
     - 0
     - the base top over the ECO A slice: SIGNOFF OPEN, 26 passed; ir open (tool, 4.22%), levels open on the slice's rate goal; make drop passes (1.28%); flat -2.5 ps
   * - r23
     - gfe_top
     - ECO B netlist edit, routed, GDS, own checks, whole sign-off
     - ECO B patch at cd513e7
     - +5.0 (sign-off)
     - 0
     - +5.5 (FF, sign-off)
     - none short at the end
     - 0
     - SLVT twins for 16 hold buffers on tight paths: flat passes (+1.4 ps); SIGNOFF OPEN, 28 passed, ir open (tool, 4.22%); make drop passes (1.28%); 175 added, 5 moved
   * - r24
     - both
     - the reset and ring update mend: both levels laid out again, whole sign-off runs
     - 04bb157 (layout), d0bb52f
     - +28.0 slice, +3.3 top (sign-off)
     - 0
     - +7.0 slice, +6.4 top (FF, sign-off)
     - none short at the end
     - 0
     - slice SIGNOFF PASS, 28 passed; top SIGNOFF OPEN, 28 passed, ir open (tool, 4.22%); make drop passes (1.21%); flat -16.0 ps (open); derated slice views withdrawn; ECO revisions not laid out on this base
   * - r25
     - both
     - slice views with the slice's variation, SLVT hold buffers on the top's input paths, ECO A and ECO B edited into the new base, whole sign-off runs
     - 3017895 (base layout), dd393a0 (ECO layouts)
     - +28.0 slice, +11.4 top (sign-off)
     - 0
     - +7.0 slice, +8.5 top (FF, sign-off)
     - none short at the end
     - 0
     - slice SIGNOFF PASS, 28 passed; top SIGNOFF OPEN, 28 passed, ir open (tool, 4.22%); make drop passes (1.22%); flat +3.3 ps; ECO A: slice 338 cells, +24.6 ps, open on its packing goal, top OPEN on ir and levels (+11.1 ps); ECO B open (equivalence, then -76.4 ps)
   * - r26
     - gfe_top
     - ECO B netlist edit on the mended base, routed, GDS, own checks, three whole sign-off runs
     - ECO B patch at 0d61895
     - +11.4 (sign-off)
     - 0
     - +8.6 (FF, sign-off)
     - none short at the end
     - 0
     - credit flags beside the base's own, seeds by a buffer tree's nearest pin, new registers beside their unit's: SIGNOFF OPEN, 28 passed, ir open (tool, 4.22%); 179 cells added or moved; make drop passes (1.22%); flat +4.1 ps; the two runs before failed the clock slew limit on a new register's leaf

Records
-------

- ``r01_first_synthesis.rst``: first synthesis of both levels, and the choice
  of LANES.
- ``r02_first_placement.rst``: first placement of both levels.
- ``r03_slice_rate.rst``: the slice's rate with the drained output and with
  the streamed one.
- ``r04_placement.rst``: placement of both levels at LANES = 4 with the
  pipelined top, and what closed the top's paths.
- ``r05_slice_cts_route.rst``: the slice's clock tree and routing, and the
  memory rows moved onto the M4 track grid.
- ``r06_ci_trial.rst``: the CI run on a clean clone, and the top's placed
  timing at that commit.
- ``r07_slice_gds_signoff.rst``: the slice to GDS and its first two whole
  sign-off runs.
- ``r08_top_trunk_route.rst``: the top's clock trunk and branches, the wider
  west region, and the top routed to GDS.
- ``r09_top_signoff.rst``: the top's sign-off runs and the fixes between
  them.
- ``r10_chains_clock_drop.rst``: the slice's drop, the top's chains after
  the last slice, the trunk's balance, and the first whole sign-off run of
  the top.
- ``r11_strip_fan_rate.rst``: why strips and fans run at 60.6% and 63.4%
  of the full rate, and the trials of a fix.
- ``r12_eco_readiness.rst``: ECO B as a patch, and the cells that differ
  from the frozen netlists for both ECOs.
- ``r13_extraction_latency_hold.rst``: sign-off's extractor in the flow,
  the L2 port windows, the 8-cycle slice and the top's drop.
- ``r15_eco_a.rst``: ECO A as a patch, the output writer's change that
  packing needs, and the tests of the patched slice.
- ``r14_closing_run.rst``: the closing run from a clean checkout, the top's
  DRC markers on its top edge and the fix, and the second attempt at the
  top's drop.
- ``r16_closing_run.rst``: the closing run with the fixed top grid and the
  own drop check, from a clean checkout.
- ``r17_eco_a_layout.rst``: ECO A as a netlist edit of the routed slice, its
  size against the 400 cells, and the setup paths that the change made.
- ``r18_eco_b_layout.rst``: ECO B as a netlist edit of the routed top, its
  repairs and incremental route, and its sign-off groups.
- ``r19_closing_run.rst``: the closing run repeated from a clean clone of a
  landed commit.
- ``r20_eco_a_one_instance.rst``: ECO A with the output writer taking one
  instance a cycle, and the edit that brought it within 400 cells and
  timing.
- ``r21_eco_b_revision.rst``: the ECO B revision on the closing base, with
  its own checks and hand-off sets.
- ``r22_eco_a_top.rst``: the whole sign-off run of the ECO A revision's
  top.
- ``r23_eco_b_flat.rst``: SLVT hold buffers on the ECO B top's tight paths
  for flat timing, and the revision's whole sign-off run.
- ``r24_reset_mend.rst``: the reset and ring update mend laid out again at
  both levels, their whole sign-off runs, and the flat timing of the
  mended top.
- ``r25_flat_views_ecos.rst``: timing views with the slice's own variation
  and the flat timing they close, and both ECOs edited into the mended
  base and signed off again.
- ``r26_eco_b_closed.rst``: the ECO B edit's register places and cell
  seeds that closed its timing on the mended base, and its whole sign-off
  runs.
