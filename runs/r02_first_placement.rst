r02: first placement of both levels
===================================

The floorplan, power grid, scan swap and placement scripts ran on the r01
netlists (LANES = 8). Timing is at SS with ideal clocks, 5% OCV, 10% derate on
the typical-only memories and the clock uncertainty.

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - WNS before repair
     - WNS after repair
     - TNS after repair
   * - gfe_slice
     - 178.74 x 164.70
     - -44.6 ps, 49 endpoints
     - 0
     - 0
   * - gfe_top
     - 778.95 x 389.34
     - 5,517 failing endpoints
     - -346 ps
     - -69,217 ps

The slice was sized again from r01 at 55%: 8,819 um2 of macros, 2,975 of
halos and 9,265 of cells, scan flops and taps over 0.55. Its worst paths ran
from the slot history to the pending misses of the tag banks through a net of
fanout 16. Setup repair swapped the threshold voltage of about 33,000 cells,
which left 19.5% SLVT, inside the 25% limit.

The top's paths were long hops of the RTL: the start-state queue's read
pointer to its data, the index fetch to the restart scan, the credit counters
to the distributor, the row bus to the slices' command inputs and the
slices' retire outputs to the scoreboard. The slice budgets assume a register
beside every slice port, which the RTL did not yet have. Those paths go back
to the RTL.

Not run: clock tree, routing, hold, extraction.
