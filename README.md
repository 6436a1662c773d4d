# dottyback-gfe: geometry front end

The geometry front end of an eight-cluster GPU, in ASAP7 at 1.40 GHz. It
fetches the indices of each draw from L2, cuts draws into batches, removes
repeated vertices within each batch in one of eight reuse slices, streams
vertex lists and primitive codes to the shader clusters, and releases a
record of each batch to the raster distributor in draw order. It is built in
two levels: the top `gfe_top` and the reuse slice `gfe_slice`, hardened once
and placed eight times, with 14 SRAM macros a slice.

![The top after routing: eight slices in two rows, the west region with index fetch and the distributor, the strips and the mid channel](doc/images/gfe_top_layout.png)

The pictures (`doc/images/gfe_top_layout.png` above,
`doc/images/gfe_slice_layout.png` for the slice) are made by `make picture
LEVEL=...` from the final layout.

The specification is `doc/specification.rst`, the ports, flits and registers
are in `doc/interface.rst`, and the floorplan, the clock trunk and their
derivations in `doc/floorplan.rst`. `doc/design_review.rst` keeps the review
findings and their fixes, `doc/verification.rst` the models and checks,
`doc/integration.rst` the notes for the chip team, and `runs/` the record of
each run that decided something.

## Status

This revision is not signed off. The slice passed the sign-off command whole
on its previous placement (`SIGNOFF PASS gfe_slice`, run r07 c); its current
placement fails only the static drop (1.17% against its 1% share, run r07
d). The top is routed to GDS and has been through every sign-off check but
DRC (run r09 e, `SIGNOFF FAIL`: setup -3.3 ps, port skew 0.7 ps over,
scan-enable slew, the equivalence checks' rewired slice scan inputs and the
slice's drop); its DRC, over four hours on this machine, has not been run
to its end. Every figure below
comes from the RTL of commit `b9834af` and the scripts of commit `f6c39c0`
(a CI run on a clean clone rebuilds both levels to the same slack), unless
its row names another run. Timing rests on the memories' typical-only views
and is an estimate where it passes through them.

RTL freeze is declared at commit `b9834af`. From here an RTL change needs a
reason from a report, a review or a failing test. The outlines at freeze:

| level | die (um) | area (um2) | basis |
| --- | --- | --- | --- |
| `gfe_slice` | 181.44 x 167.40 | 30,373 | 55% utilization of the core that macros and halos leave free, 14 um wider than high |
| `gfe_top` | 832.68 x 416.34 | 346,679 | 2:1, two rows of four slices, 70 um west region, 34 um strips, 12 um mid channel |

| target (statement of work) | measured | run |
| --- | --- | --- |
| core clock 714 ps at SS, hold at SS and FF | slice: setup and hold met at every corner (sign-off); top: setup -3.3 ps at SS on 13 L2 return endpoints, hold met at every corner (sign-off); flat across the hierarchy: setup +11.8 ps and hold +17.4 ps at SS, hold -4.8 ps at FF (open) | r07 d, r09 e, `make flat` |
| ring clock 200 MHz asynchronous, scan shift 100 MHz, modes func and shift | both modes timed at SS, TT and FF; crossings pass at both levels | r07 d, r09 e |
| port budgets (L2 390/355, draw 320, clusters 285, raster 250, ring 2 ns) | in the constraints; the top's port registers lie within 30.2 ps (SS, one register over the 30 ps window, open) and 18.6 ps (FF) of the mean arrival of 557.2 ps (SS) and 364.8 ps (FF) | `make portclock` |
| outline 2:1, slices in two rows, channels at most 12 um | 832.68 x 416.34 um (2:1), channels 7.97 and 12.0 um | floorplan check |
| slice utilization 55% | 54.9% before placement, 58.0% placed (cells and taps over the free core) | floorplan check |
| layers: slices M1-M6, top M1-M7 with every third M7 track free, M8-M9 power | slice signals M2-M6; top signals M2-M7, 50,676 M7 shapes and none on a free track | floorplan and free-track checks |
| SLVT at most 25% of cells | 8.9% (slice), 2.7% (top, slices not counted) | floorplan check |
| static IR drop 3% per rail (1% slice, 2% top) | slice 1.17% on VDD (open, 0.70% on the previous placement); top passes at the 792 VDD and 867 VSS bump points | r07 d, r09 e |
| 64 16-bit indices a clock (32 at LANES = 4), at least 95% | 95.1% (30.4 indices a clock) | top testbench `workload` |
| at most 8 cycles from batch-buffer read to vertex-list write | 9 cycles to the result, 11 to the vertex-list write (open) | r03 |
| slot-update loop margin at least 60 ps at sign-off conditions | +65.9 ps at SS on the routed slice, flow's extraction; +58.0 to +65.9 ps over the last three placements | `make slot-loop` |
| 34,000 cells a slice, 30,000 of top logic | 63,954 (slice, LANES = 4), 78,336 (top) (open) | r01, synthesis |
| strips, fans, instanced draws (rates printed, no bar) | 60.6%, 63.4%, 89.8% of the full rate | top testbench |
| testbenches, mutants, coverage, four-state check | slice: 11 runs, mutants 96.7% and 100% in control logic, lines 98.7%, branches 98.5%; top: 12 runs, mutants 27 of 30 and 19 of 20 in control logic, lines 99.2%, branches 98.3%; four-state check passes at both levels | r07 d, r09 e |
| equivalence of the final netlists with the RTL | slice proved by the sign-off command; top proved by `make equiv` with the slices' scan inputs left out (the sign-off checks count them as changed, see pending) | r07 d, CI |
| scan chains | 8 chains in the slice, 8 on clk plus 1 on ring_clk at the top; the shift simulation passes every chain at both levels | CI |
| ECO readiness | 104 spare gates and 8 spare flops beside the slot assigner and beside the distributor | r07, r08 |

LANES is 4, the setting of the sizing parameter whose slice came nearest the
planned 34,000 cells (record r01), so the block takes 32 16-bit indices a
clock. Open items, each with its figure, are listed in `signoff/pending`.

## Closed and open

Closed: the specification, the interface note and the review table; both
Murphi models; the RTL of both levels and its freeze; the reference model
and both testbenches; constraints by mode and level; synthesis, floorplan,
power grid, scan, placement, clock tree, routing, fill and GDS at both
levels; the top's own clock trunk; spare cells; the slice's sign-off; the
project's own checks (floorplan and SLVT share, four-state, scan shift, port
register clocks, flat timing, free M7 tracks, slot loop), each seen to fail
on a case in `tests/cases/`; CI through detailed routing at both levels.

Open: the top's DRC and the items of its sign-off run listed in
`signoff/pending`; the 8-cycle latency; the planned cell counts; the ECO
revisions; the top's own LEF and Liberty for hand-off.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing its
packages. It runs the sign-off command's lock, design, bench and mutant
checks at both levels, the four-state check, synthesis and the layout flow at
full size through detailed routing, fill and GDS at both levels (the slice
first, since the top's synthesis reads its views), a check of each level's
router violations and slack (a negative slack passes only while
`signoff/pending` lists it), the top's free M7 tracks, the early sign-off on
each placed layout, the floorplan and scan check, the scan shift simulation
of every chain, and the equivalence proof of each final netlist. It prints
`N passed, N failed` and fails on any failure.

`make signoff` builds every level from a clean checkout to GDS, runs the
sign-off command on the slice and then on the top, and the project's own
checks (outside CI; its failures are the next work). Other targets: `make
synth place route final LEVEL=gfe_slice` (or `gfe_top`), `make views`, `make
flat`, `make portclock`, `make slot-loop`, `make free-tracks`, `make model`
(the Murphi models, outside CI), `make fourstate`, `make scanflush`, `make
bumps` (the top's supply feed points).

The project needs the machine's `signoff` command (version 1.6d), which is
the sign-off of record, and the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, with OpenROAD, Yosys,
Verilator, KLayout's Python module and rumur. The locked limits are
`signoff/*.limits.toml`; the pending list is `signoff/pending`.
