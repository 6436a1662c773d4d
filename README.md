# dottyback-gfe: geometry front end

The geometry front end of an eight-cluster GPU, in ASAP7 at 1.40 GHz. It
fetches the indices of each draw from L2, cuts draws into batches, removes
repeated vertices within each batch in one of eight reuse slices, streams
vertex lists and primitive codes to the shader clusters, and releases a
record of each batch to the raster distributor in draw order. It is built in
two levels: the top `gfe_top` and the reuse slice `gfe_slice`, hardened once
and placed eight times, with 14 SRAM macros a slice.

![The slice after placement: batch buffers and vertex lists in the side columns, tag banks in two columns around the lanes](doc/images/gfe_slice_placed.png)

The pictures are made by `make picture LEVEL=...` from the placed layout.

The specification is `doc/specification.rst`, the ports, flits and registers
are in `doc/interface.rst`, and the floorplan and its derivations in
`doc/floorplan.rst`. `doc/design_review.rst` keeps the review findings and
their fixes, `doc/verification.rst` the models and checks, and `runs/` the
record of each run that decided something.

## Status

This revision is not signed off. The whole design is synthesized and placed
at full size at both levels, and the slice is also routed (clock tree, global
and detailed routing). The top's clock tree and routing, GDS and the whole
sign-off run are not done yet. The placement figures (run r04) come from the
RTL of commit `9d960a0` for the slice and `c200764` for the top, laid out
with the scripts of commit `b21d80a`; the slice's routed figures (run r05)
from the same RTL and the scripts of commit `01caeec`; the rate is from the top testbench's
workload run at commit `c200764`, and again at `ba77153`. A CI run on a clean clone of commit `ba77153`
passed all 27 of its checks (run r06). Timing figures rest on the memories'
typical-only views and are estimates.

| target (statement of work) | measured | run |
| --- | --- | --- |
| core clock 714 ps at SS, hold at SS and FF | slice routed: +11.7 ps setup at SS, +5.5 ps hold at FF, in the flow's own extraction; top placed: -102 ps (TNS -665 ps) at commit `ba77153`, ideal clocks, against the -36 ps aimed at; -15 ps at run r04 before the slice's view changed; no hold analysis yet | r05, r06, r04 |
| ring clock 200 MHz asynchronous, scan shift 100 MHz | constrained in both modes; early sign-off passes its five checks at both levels | r04 |
| port budgets (L2 390/355, draw 320, clusters 285, raster 250, ring 2 ns) | in the constraints; judged by the early sign-off | r04 |
| outline 2:1, slices in two rows, channels at most 12 um | 789.48 x 394.74 um (2:1), channels 7.97 and 12.0 um | r04 |
| slice utilization 55% | 54.9% before placement, 57.3% after placement and repair | r04 |
| layers: slices M1-M6, top M1-M7 with every third M7 track free, M8-M9 power | held by the floorplan check | r04 |
| SLVT at most 25% of cells | about 8.5% (slice), about 3% (top) | r04 |
| static IR drop 3% per rail (1% slice, 2% top) | not run | |
| 64 16-bit indices a clock (32 at LANES = 4), at least 95% | 95.1% (30.4 indices a clock) | top bench `workload` |
| at most 8 cycles from batch-buffer read to vertex-list write | 9 cycles to the result, 11 to the vertex-list write | r03 |
| slot-update loop margin at least 60 ps at sign-off conditions | +66 ps at synthesis, about +32 ps at placement (estimates) | resolve synthesis, r04 |
| 34,000 cells a slice, 30,000 of top logic | 63,954 (slice, LANES = 4), 78,143 (top) | r01, r06 |
| strips, fans, instanced draws (rates printed, no bar) | 60.6%, 63.4%, 89.8% of the full rate | top bench |
| benches, mutants, coverage, four-state check | slice: 11 runs, mutants and coverage pass; top: 12 runs pass, mutants 26 of 30 over all modules and 18 of 20 in control logic, coverage passes; four-state check passes at both levels | CI, coverage by hand |
| equivalence of the last netlists with the RTL | proved for the routed slice and the placed top | CI |
| scan chains | 8 chains in the slice, 8 on clk plus 1 on ring_clk at the top; the shift simulation passes every chain at both levels | CI |

LANES is 4, the setting of the sizing parameter whose slice came nearest the
planned 34,000 cells (record r01), so the block takes 32 16-bit indices a
clock. Open items, each with its figure, are listed in `signoff/pending`.

## Closed and open

Closed in this revision: the specification, the interface note and the
review table; both Murphi models; the RTL of both levels; the reference
model and both testbenches; constraints by mode and level; synthesis,
floorplan, power grid, scan and placement of both levels; the slice's clock
tree and routing; CI.

Open: the top's placed timing at the current commit (run r06); the top's
clock tree and routing, GDS and the whole sign-off run at both levels;
the ECO revisions; the 8-cycle latency; the slot-loop margin; the planned
cell counts; IR drop.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing its
packages. It runs the sign-off command's lock, design, bench and mutant
checks at both levels, the four-state check, synthesis and the layout flow at
full size (the slice through detailed routing and a check of its routed
violations and slack, the top through placement), the early sign-off on each
placed layout, the floorplan and scan check, the scan shift simulation of
every chain, and the equivalence proof of the last netlist. It
prints `N passed, N failed` and fails on any failure.

Other targets: `make synth place LEVEL=gfe_slice` (or `gfe_top`), `make
views`, `make model` (the Murphi models, outside CI), `make fourstate`,
`make signoff` (every level from a clean checkout, outside CI).

The project needs the machine's `signoff` command (version 1.6d), which is
the sign-off of record, and the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, with OpenROAD, Yosys,
Verilator and rumur. The locked limits are `signoff/*.limits.toml`; the
pending list is `signoff/pending`.
