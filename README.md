# dottyback-gfe: geometry front end

The geometry front end of an eight-cluster GPU, in ASAP7 at 1.40 GHz. It
fetches the indices of each draw from L2, cuts draws into batches, removes
repeated vertices within each batch in one of eight reuse slices, streams
vertex lists and primitive codes to the shader clusters, and releases a
record of each batch to the raster distributor in draw order. It is built in
two levels: the top `gfe_top` and the reuse slice `gfe_slice`, hardened once
and placed eight times, with 14 SRAM macros a slice.

![The top after routing: eight slices in two rows, the west region with index fetch and the distributor, the strips and the mid channel, its placed cells in cyan and its clock trunk in red](doc/images/gfe_top_layout.png)

The slice's picture, with its memories, placed cells and clock tree, is
`doc/images/gfe_slice_layout.png`. Both are made by `make picture
LEVEL=...` from the final layout, with the clock nets above the leaf nets in
red and without the supply grid or signal wires.

The specification is `doc/specification.rst`, the ports, flits and registers
are in `doc/interface.rst`, and the floorplan, the clock trunk and their
derivations in `doc/floorplan.rst`. `doc/design_review.rst` keeps the review
findings and their fixes, `doc/verification.rst` the models and checks,
`doc/integration.rst` the notes for the chip team, and `runs/` the record of
each run that decided something.

## Status

Current state, at commit `0d61895` (records r25 and r26); the base and ECO A layouts come from commit `dd393a0` (record r25) and the ECO B layout from commit `0d61895` (record r26). Later commits change documents and records, and put one search of the ECO stage script into a procedure, after which the ECO B layout came out with the same routed and final DEF. The resets and the ring
update were mended in the RTL of both levels (record r24): every reset
synchronizer and every register behind a valid or ready pin clears
asynchronously, and the ring update's request is held through a ring
reset. Both levels were laid out again from the committed files on the
flow of commit `3017895`, in which the slice's timing views carry its own
on-chip variation and the top's routed stage gives SLVT hold buffers to its
tight input paths:

- `gfe_slice`: `SIGNOFF PASS gfe_slice: 28 passed`, setup +28.0 ps at SS,
  hold +7.0 ps at FF, 63,806 cells at synthesis, 132.74 mW. Every own
  check passes.
- `gfe_top`: `SIGNOFF OPEN gfe_top: 28 passed; open: ir`, setup +11.4 ps at
  SS, hold +8.5 ps at FF. The open item is the top's static drop in
  sign-off, 4.22% on VDD and 3.92% on VSS against the top's 2%, a `tool:`
  item of `signoff/pending`: the command draws each slice's 190 mA at its
  supply pins' nodes nearest the slice's centre, where the slice's own grid
  spreads it over its area. The own check `make drop`, with each slice's
  current spread over its pins, stands in and passes at 1.22% and 1.13%.
- Flat timing across the hierarchy passes at +3.3 ps setup at SS and
  +3.3 ps hold at FF, and every other own check of the top passes
  (floorplan, four-state, scan shift, port clocks, free M7 tracks).
- ECO A: the edit of the mended slice adds 338 cells and moves none (400
  allowed), and sign-off proves it equal to the patched RTL.
  `SIGNOFF OPEN gfe_slice_eco_a: 27 passed; open: goals` (the packing rate,
  68% against 70%), setup +24.6 ps at SS, hold +6.9 ps at FF. The base top
  over it: `SIGNOFF OPEN gfe_top_eco_a: 26 passed; open: ir, levels`, setup +11.1 ps at SS, hold +8.5 ps at FF, the drop open as at the base and the levels check open on the slice's packing goal; `make drop` passes at 1.22%. Every own check of both levels passes, flat timing
  included (+2.8 ps setup, +3.2 ps hold).
- ECO B: the edit of the mended top, with the distributor's order count
  named as a target and each new register beside a base register whose
  clock leaf it joins, adds 171 cells and moves 8 (400 allowed), and sign-off proves it equal to the patched RTL.
  `SIGNOFF OPEN gfe_top_eco_b: 28 passed; open: ir`, setup +11.4 ps at SS,
  hold +8.6 ps at FF, mutants 86.7%, the drop open as at the base; `make
  drop` passes at 1.22% and 1.13%. Every own check passes, flat timing
  included (+4.1 ps setup, +3.1 ps hold) (record r26).

## Revisions

Each revision is one slice under one top, with the same outline, pins,
clock tree, memories and grid:

| revision | slice | top | state |
| --- | --- | --- | --- |
| base | base | base | as above (record r25) |
| ECO A | ECO A: packing released, the output writer taking a packed group one instance a cycle, as a netlist edit of the mended slice (record r25) | the base top, its GDS and views made again over the ECO A slice (`make eco-top`) | slice: `SIGNOFF OPEN gfe_slice_eco_a: 27 passed; open: goals` (the packing rate, 68% against 70%), 338 cells added, setup +24.6 ps, hold +6.9 ps; top: `SIGNOFF OPEN gfe_top_eco_a: 26 passed; open: ir, levels`, setup +11.1 ps at SS, hold +8.5 ps at FF, the drop open as at the base and the levels check open on the slice's packing goal; `make drop` passes at 1.22%; every own check passes at both levels, flat timing +2.8 ps |
| ECO B | base | ECO B: CONTROL's `SKIP` bit and the distributor's pass-over, as a netlist edit of the mended top (record r26) | `SIGNOFF OPEN gfe_top_eco_b: 28 passed; open: ir`, 179 cells added or moved, setup +11.4 ps at SS, hold +8.6 ps at FF, the drop open as at the base; `make drop` passes at 1.22%; every own check passes, flat timing +4.1 ps |

The release is not made: `signoff run --release` allows nothing open, and
the top's drop stays open as a `tool:` item in every revision.

Every figure below comes from record r25 unless its row names another run.
Timing rests on the memories' typical-only views and is an estimate where it
passes through them.

RTL freeze was declared at commit `a92c677`. Since then the RTL changed
three times, each time for a reason from a report: the slice's group
register takes the batch-buffer word straight from the memory (the 8-cycle
latency), with the packing control behind a kept tie for ECO A; the top's
L2 request and raster output stages and its L2 return valid take their
pins into one to three flops (the L2 channel 1 hold of run r10 c); and the
resets and the ring update were mended (record r24). The outlines at
freeze, which the locked limits hold as goals:

| level | die (um) | area (um2) | basis |
| --- | --- | --- | --- |
| `gfe_slice` | 181.44 x 167.40 | 30,373 | 55% utilization of the core that macros and halos leave free, 14 um wider than high |
| `gfe_top` | 832.68 x 416.34 | 346,679 | 2:1, two rows of four slices, 70 um west region, 34 um strips, 12 um mid channel |

| target (statement of work) | measured | run |
| --- | --- | --- |
| core clock 714 ps at SS, hold at SS and FF | slice: setup +28.0 ps at SS, hold +7.0 ps at FF (sign-off); top: setup +11.4 ps at SS, hold +8.5 ps at FF (sign-off); flat across the hierarchy: +3.3 ps setup at SS, +3.3 ps hold at FF; ECO A revision +2.8 ps and +3.2 ps, ECO B revision +4.1 ps and +3.1 ps (record r26) | r25, `make flat` |
| ring clock 200 MHz asynchronous, scan shift 100 MHz, modes func and shift | both modes timed at SS, TT and FF; crossings pass at both levels | r25 |
| port budgets (L2 390/355, draw 320, clusters 285, raster 250, ring 2 ns) | in the constraints, which the flow counts from the registers that sign-off picks; the top's port registers lie within 13.0 ps (SS) and 14.9 ps (FF) of the mean register arrival, against the plan's 30 ps; port skew 13.0 ps at SS (sign-off) | `make portclock`, r25 |
| outline 2:1, slices in two rows, channels at most 12 um | 832.68 x 416.34 um (2:1), channels at most 12.0 um | floorplan check, r25 |
| slice utilization 55% | 57.7% placed (cells and taps over the free core) | floorplan check, r25 |
| layers: slices M1-M6, top M1-M7 with every third M7 track free, M8-M9 power | slice signals M2-M6; top signals M2-M7, 47,957 M7 shapes and none on a free track | floorplan and free-track checks, r25 |
| SLVT at most 25% of cells | 8.4% (slice), 2.4% (top, slices not counted) | floorplan check, r25 |
| static IR drop 3% per rail (1% slice, 2% top) | slice 0.70% (sign-off); top 4.22% on VDD and 3.92% on VSS at the slices' centres, where the command draws each slice's current (sign-off, open as a `tool:` item); 1.22% and 1.13% with each slice's current spread over its pins (`make drop`, the stand-in check) | r25, `make drop` |
| 64 16-bit indices a clock (32 at LANES = 4), at least 95% | 96.6% (30.9 indices a clock) in sign-off's run of the top testbench | r25 |
| at most 8 cycles from batch-buffer read to vertex-list write | 8 cycles on a conflict-free group that finds the pipeline empty; longer behind other groups, and 73 cycles for the first group after an epoch wrap | `make latency`, r25 (cycles), r19 (the longer cases) |
| slot-update loop margin at least 60 ps at sign-off conditions | +115.2 ps at SS on the routed slice, with sign-off's extractor and the flow's 65 ps reserve on the loop | `make slot-loop`, r25 |
| 34,000 cells a slice, 30,000 of top logic (estimates) | 63,806 (slice, LANES = 4) and 79,028 (top) at synthesis; the specification's plan is corrected to the figures of run r19, with tables by unit | r25 |
| strips, fans, instanced draws, line-aligned 32-bit grid list of 15,000 indices (rates printed, no bar) | 60.9%, 63.6%, 91.1% and 87.3% of the full rate, the strip, fan and grid list figures counting the fill and drain of one draw; strips and fans reach at most 75% in steady state, since only 16 of their batches can be in flight (record r11) | r25 |
| testbenches, mutants, coverage, four-state check | slice: mutants 96.7% and 100% in control logic, lines 98.8%, branches 98.6%; top: mutants 86.7% and 95% in control logic, lines 99.2%, branches 98.3%; four-state check passes at both levels | r25 |
| equivalence of the final netlists with the RTL | both levels proved by the sign-off command, every slice pin compared at the top, and by `make equiv` in CI | r25, CI |
| scan chains | 8 chains in the slice; at the top 8 on clk through the eight slices and the top's flops after them, plus 1 on ring_clk; the shift simulation passes every chain at both levels | r25 |
| ECOs: at most 400 cells added or moved, on the frozen clock tree, macros and grid | ECO A: edited into the mended slice with 338 cells added and none moved, proved equal to the patched RTL, setup +24.6 ps at SS and hold +6.9 ps at FF in its whole sign-off run, open on the packing rate (68% against 70%); ECO B: 116 gates and 11 flops copied, 171 cells added and 8 moved in all, proved equal to the patched RTL, setup +11.4 ps at SS and hold +8.6 ps at FF in its whole sign-off run (record r26) | r25, r26 |

LANES is 4, the setting of the sizing parameter whose slice came nearest the
planned 34,000 cells (record r01), so the block takes 32 16-bit indices a
clock. Open items, each with its figure and cause, are listed in
`signoff/pending`.

## Closed and open

Closed: the specification with its stage table and measured size, the
interface note and the review tables; both Murphi models; the RTL of both
levels with the reset and ring update mend; the reference model and both
testbenches; constraints by mode and level; synthesis, floorplan, power
grid, scan, placement, clock tree, routing with sign-off's extractor, fill
and GDS at both levels; the top's own clock trunk and its balance; spare
cells; timing views with the slice's own variation; the slice's sign-off
(`SIGNOFF PASS`, record r25); the top's sign-off but for the drop item
(`SIGNOFF OPEN`, record r25); the 8-cycle latency; the project's own
checks (floorplan and SLVT share, four-state, latency, scan shift, port
register clocks, flat timing, free M7 tracks, slot loop, the top's drop
with the slices' current on their pins), each seen to fail on a bad input,
and passing on the base and on both ECO revisions' final databases; CI
through detailed routing at both levels; ECO A and ECO B as patches with
their tests, and as scripted netlist edits of the routed base within their
400 cells; the hand-off sets (`make views`, `make eco-views`).

Both ECO revisions are laid out and signed off on the mended base, open
only where the pending list says (records r25 and r26).

Open, each in `signoff/pending` with its figure and cause: the top's static
drop in sign-off (a `tool:` item in every revision, for which `make drop`
stands in and passes); ECO A's packing rate (68% against its goal of 70%),
since a writer that takes one instance a cycle cannot beat the base and the
combined take that reached 73% did not fit in 400 cells or in the clock
(record r20), which also leaves the ECO A revision's levels check open.
Not done: `make signoff` with the ECO revisions in it, from a clean
checkout, as one command, and the release, which allows nothing open.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing its
packages. It runs the sign-off command's lock, design, bench and mutant
checks at both levels, the four-state check, the slice latency check,
synthesis and the layout flow at
full size through detailed routing, fill and GDS at both levels (the slice
first, since the top's synthesis reads its views), a check of each level's
router violations and slack (a negative slack passes only while
`signoff/pending` lists it), the top's free M7 tracks, the early sign-off on
each placed layout, the floorplan and scan check, the scan shift simulation
of every chain, and the equivalence proof of each final netlist. It prints
`N passed, N failed` and fails on any failure.

`make signoff` builds the base revision's levels from a clean checkout to
GDS, runs the sign-off command on the slice and then on the top, and the
project's own checks, and then does the same for each ECO revision through
`make signoff-eco ECO=eco_a` and `ECO=eco_b` (outside CI; its failures are
the next work). It has not been run as one command with the ECO revisions
in it. In record r25 its parts ran one at a time on a 15-core machine: the
slice's layout took 4 minutes and the top's 14, the slice's sign-off run
about 20 minutes and the top's 68, and one top run fits in the machine's
memory at a time. Other targets: `make
synth place route final LEVEL=gfe_slice` (or `gfe_top`), `make views`
(the hand-off set in `build/handoff`), `make flat`, `make drop`, `make portclock`, `make slot-loop`, `make free-tracks`, `make model`
(the Murphi models, outside CI), `make fourstate`, `make latency`, `make
scanflush`, `make bumps` (the top's supply feed points).

An ECO is a patch in `eco/` against the frozen sources. `make eco-bench
ECO=eco_a` (or `eco_b`) and `make eco-synth ECO=...` apply it to a copy in
`build/ECO/src` and run the level's bench or synthesis there, and
`flow/eco_diff.py` counts the cells that differ from the base netlist (run
r12). `make eco-layout ECO=...` then edits the base's routed level into the
ECO's netlist and places, repairs and routes only the change
(`flow/eco_a_cones.py` and `flow/eco_a.tcl`, `flow/eco_b_cones.py` and
`flow/eco_b.tcl`), and `signoff/gfe_slice_eco_a.toml` and
`signoff/gfe_top_eco_b.toml`, run from the patched copy, judge it with a
`[frozen]` table against the base's final layout (records r17 and r18).
`make eco-top ECO=eco_a` puts the base top over the ECO A slice in the
ECO's build (its GDS and views made again), which
`signoff/gfe_top_eco_a.toml` judges. `make signoff-eco ECO=...` lays out an
ECO revision from the base's final databases and runs its sign-off and own
checks at both levels, and `make eco-views ECO=...` writes its hand-off
sets to `build/handoff/ECO`.

The project needs the machine's `signoff` command (version 1.6d), which is
the sign-off of record, and the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, with OpenROAD, Yosys,
Verilator, KLayout's Python module and rumur. The locked limits are
`signoff/*.limits.toml`; the pending list is `signoff/pending`.
