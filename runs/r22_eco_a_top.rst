r22: the ECO A revision's top, whole sign-off run
=================================================

The ECO A revision is the ECO A slice of record r20 under the base top.
Record r20 ran only the timing, equivalence and RTL groups of its top. This
record is the whole run, made in the ECO's copy on the build of record r20
(``make eco-top ECO=eco_a``: the base's final top of run r19, its GDS merged
again with the ECO A slice, and its views written again), at commit
``d18999d`` with the two pending rows of commit ``229a3d8``:

.. code-block:: text

   signoff run signoff/gfe_top_eco_a.toml -j 8 --record
   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 4.2223 % (at most 2), 29.6 mV at slice[1].reuse (351.36, 297.207)
         fail drop/VSS: 3.9199 % (at most 2), 27.4 mV at slice[6].reuse (540.768, 119.637)
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   OPEN  levels       0 of 1 items passed
         fail gfe_slice: build/signoff/gfe_slice_eco_a/report.json says OPEN
   PASS  goals        2 of 2 items passed
   SIGNOFF OPEN gfe_top_eco_a (not signed off): 26 passed; open: ir, levels; not applicable: lock, frozen, antenna, rebuilt, faults, record

The run took 150 minutes, and DRC was its last group to end (8,714 s). A
second top run started beside it (record r23) was stopped by the kernel for
memory while this run solved its drop. A swap file was added to the machine
afterwards.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base top (run r19)
     - ECO A revision's top
   * - setup at SS (ps)
     - +1.7
     - +1.7
   * - hold at FF (ps)
     - +5.8
     - +5.8
   * - power (mW)
     - 1,150.5
     - 1,151.3
   * - drop in sign-off, VDD / VSS
     - 4.22% / 3.92%
     - 4.22% / 3.92%
   * - ``make drop``, VDD / VSS
     - 1.28% / 1.27%
     - 1.28% / 1.27%
   * - flat setup at SS / hold at FF (ps)
     - -1.8 / +1.7
     - -2.5 / +0.5 (record r20)

``make drop DROP_CONFIG=gfe_top_eco_a
DROP_SLICE_REPORT=build/signoff/gfe_slice_eco_a/report.json`` in the
copy, on this run's power:

.. code-block:: text

   workload: 125260 cells at 89.5 mW, 8 slices at 132.7 mW each
   drop VDD: 1.28% (9.0 mV) at the worst of 443916 pins, 792 feed points, limit 2.0%: pass
   drop VSS: 1.27% (8.9 mV) at the worst of 443916 pins, 867 feed points, limit 2.0%: pass
   DROP PASS

The record check wrote the run's 23 figures to ``runs/signoff.csv`` under
``gfe_top_eco_a``.

Open
----

- The drop, a ``tool:`` item as at the base.
- The levels check, since the ECO A slice's own run is open on its packing
  rate goal (record r20).
- Flat timing, -2.5 ps at SS on ``l2_req0_ready`` into row 0's request
  port. In flat timing of this layout, the SLVT twin of that path's last
  hold buffer (``hold58709``) gave +1.07 ps of setup and +7.29 ps of hold at
  FF, so the step that the ECO B stage now ends with (record r23) would
  close it. It changes the top's layout, and this run judged the base's
  file, so it is not applied here.
- There is no ``[frozen]`` table, since the top's layout is the base's file
  (record r20).
