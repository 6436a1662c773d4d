r24: the reset and ring update mend, laid out and signed off again
==================================================================

The RTL mend of the resets and the ring-to-core update (commits ``c80972b``
and ``04bb157``) changes both levels, so both were synthesized and laid out
again from the start. The patches of ECO A and ECO B were rebased on the
mended RTL; neither revision has been laid out on the mended base.

What changed in the RTL
-----------------------

- Every reset synchronizer asserts asynchronously and releases on its
  clock; the registers that distribute its output clear asynchronously.
- Every register behind a valid or ready pin clears asynchronously, at both
  levels, and so do the ring node's valid flops.
- The ring crossing keeps its request through a ring reset until the core
  acknowledges it, and STATUS counts a write that has not yet reached the
  handshake as pending.

Slice
-----

Layout of the mended RTL, repeated on a new machine with ``make views
LEVEL=gfe_slice THREADS=4``. The whole run ``signoff run
signoff/gfe_slice.toml -j 8 --record``:

.. code-block:: text

   SIGNOFF PASS gfe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: synth_cells=63806 cell_area_um2=10731 power_mw=132.74 period_ns=0.714
            setup_slack_ns=0.028021 hold_slack_ns=0.007013 timed_endpoints=51628

Setup is +28.0 ps at SS (``slice_id[0]`` into ``u_intake.command``) and
hold +7.0 ps at FF. An earlier run of the same layout gave the same
figures, and a second layout run gave the same DEF and GDS byte for byte.
In the earlier run the slice's own checks passed: floorplan (57.7% placed,
8.4% SLVT), four-state, latency, scan shift (8 chains of 1,493 and 1,494
flops), port clocks (+18.1 ps and +14.8 ps) and the slot loop (+115.2 ps).
The function checks read mutants 96.7% and 100% in control logic, lines
98.75% and branches 98.57%.

Top
---

Layout of the mended RTL over the slice above (the flow of commit
``04bb157``, which commit ``d0bb52f`` restores). One whole run
``signoff run signoff/gfe_top.toml -j 8 --record``:

.. code-block:: text

   SIGNOFF OPEN gfe_top: 28 passed; open: ir
   figures: synth_cells=78263 cell_area_um2=18727.2 power_mw=1151.58
            setup_slack_ns=0.003341 hold_slack_ns=0.006444 timed_endpoints=121160
            bench_index_rate_pct=96.62 bench_wide_rate_pct=87.29

Setup +3.3 ps at SS and hold +6.4 ps at FF. The drop reads 4.22% on VDD
and 3.92% on VSS, the ``tool:`` item of every earlier run; the command of
version 1.6d was tried again on this layout and reads the same. Mutants
86.7% and 95% in control logic, lines 99.2%, branches 98.3%; port skew
22.3 ps; the crossings pass, the reset crossing among them. The report
folder of this run was lost with the machine it ran on: the verdict line
and the figures above are what remains, the figures in ``runs/signoff.csv``.

Own checks on the same layout: floorplan, four-state, scan shift, port
clocks and free M7 tracks pass; ``make drop`` passes at 1.21% on VDD and
1.24% on VSS. Flat timing (``make flat``) fails: setup -16.0 ps at SS into
slice[0]'s ``line_data`` from ``bat_beat_valid``.

Flat timing: cause and the trial that was withdrawn
---------------------------------------------------

The slice's timing views are written from its final database without its
5% on-chip variation, so the setup arcs at the slice's inputs leave out 5%
of the paths inside the slice, and the top meets the row bus paths into the
slices that flat timing reads 16 ps short.

The trial wrote the views with the slice's derate and set a derate of 1.0
on the slices at the top, so that the slice's paths were derated once. It
laid out again with the spares beside the distributor's credit flags and
with SLVT twins of hold buffers on paths under the flat reserve (103
buffers). Flat timing then read -3.9 ps on five L2 return data inputs of
row[1], hold +2.2 ps at FF. The sign-off command's constraint check,
however, requires at least 5% of derate on every cell, the slices'
views included: the top's early run failed ``derate/func`` and
``derate/shift`` ("under 5%"). The trial was withdrawn (commit ``d0bb52f``),
and the flat miss of -16.0 ps stays open in the pending list. A derate in
the views and the top's 5% on top of it would count the slice's variation
twice; that layout was not tried.

Not done in this record
-----------------------

- The ECO A and ECO B revisions on the mended base: ECO B's netlist edit of
  the mended top with the spares at their old anchor missed setup by
  92.1 ps after its route, with the credit flags' spare flop 65 to 140 um
  from their cones; ECO A's edit of the mended slice missed setup by
  28.5 ps after its route, and its netlist difference counts 1,825 cells
  against the 400 limit. Neither was signed off.
- The pictures of the mended layouts.
