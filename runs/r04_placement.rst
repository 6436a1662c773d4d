r04: placement at LANES = 4
===========================

Both levels were synthesized and placed again after LANES went to 4, the
slice's output was pipelined and streamed, and the top's long hops got
registers beside every slice. The slice's RTL is that of commit 9d960a0, the
top's that of commit c200764, and the scripts those of commit b21d80a. Timing
is at SS with ideal clocks, 5% OCV, 10% derate on the typical-only memories
and the clock uncertainty.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - die (um)
     - utilization
     - WNS (ps)
     - TNS (ps)
     - worst path
   * - gfe_slice
     - 63,954
     - 181.44 x 167.40
     - 57.3%
     - 0 (+20.9)
     - 0
     - connectivity queue room flag
   * - gfe_top
     - 78,894
     - 789.48 x 394.74
     - slices and logic
     - -14.9
     - -19.6
     - distributor command data into the row-1 bus entry

The top's first trial on the pipelined RTL was at -144 ps. Its worst paths
then came from the scan stitch, whose chains ran in x-bands: a chain started
at a west pin and jumped to flops in the east. The chains now follow the
slices' RTL order (0-1-2-3-7-6-5-4), and each top flop joins the nearest leg
of its chain. The L2 return pins reached their skid buffer 60 ps late and the
hop registers were away from the slices' pins, so the registers within two
gates of every port, and the flops that drive each slice's row-bus pins, are
now placed beside their pins before global placement. At a placement density
of 0.45 and 0.65 the placer spread index fetch up to 500 um along the south
strip, and its control paths failed by up to 312 ps on wire. At 0.8 the west
logic stays compact.

The top's margin moves with small netlist changes: the same scripts gave
+1.1, -35.4, -65.4, -12.4 and -14.9 ps on netlists that differed only
slightly. The same groups trade places: the distributor's command select into
the row-bus entry registers, the restart scan's near stage, its summary
register and the index-fetch route queue. These go back to the RTL (a copy
of the command register per row, and a registered lane match in the restart
scan). A trial global route of the top found 34 gcell edges over capacity,
up to 144%, where the west region meets the mid channel. The slice's global
route was clean.

Both floorplan checks pass, and both early sign-off runs pass their five
checks (lock, placement taps, sdc, constrained, exceptions).

Not run: clock tree, hold, routing, extraction.

Sign-off lines from a CI run on a clean clone of commit bfc0a0f (early runs
on the placed DEFs, then the function checks):

.. code-block:: text

   gfe_slice early   PASS  placement    2 of 2 items passed
   gfe_slice early   PASS  exceptions   3 of 3 items passed
   gfe_slice early   PASS  constrained  19 of 19 items passed
   gfe_slice early   PASS  sdc          20 of 20 items passed
   gfe_top early     PASS  placement    2 of 2 items passed
   gfe_top early     PASS  exceptions   3 of 3 items passed
   gfe_top early     PASS  constrained  19 of 19 items passed
   gfe_top early     PASS  sdc          21 of 21 items passed
   gfe_slice         PASS  bench        14 of 14 items passed
   gfe_slice         PASS  mutants      2 of 2 items passed
   gfe_top           PASS  bench        16 of 16 items passed
   gfe_top           OPEN  mutants      1 of 2 items passed

The same run's equivalence proof of the placed top failed: the stitched
chains pass through repair buffers between slices, and leaving the slices'
scan outputs out of the proof left those buffers without a source. With only
the slices' scan inputs left out, the placed top was proved equal to the RTL.
