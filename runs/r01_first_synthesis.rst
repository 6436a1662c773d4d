r01: first synthesis and the choice of LANES
============================================

Both levels were synthesized at full size with the real clock (714 ps) at
the slow corner, LVT and RVT cells, the memories by their typical-only views.
The RTL was the first complete version, before commit 9e57281, at LANES = 8.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flops
     - cell area (um2)
     - worst slack (ps, est)
     - plan
   * - gfe_slice
     - 61,353
     - 10,393
     - 8,439
     - -447
     - 34,000 cells
   * - gfe_top
     - 63,139
     - 18,426
     - 9,604
     - -178
     - 30,000 cells

The slice came out 80% over the plan. Most of it is the reuse pipeline:
synthesized alone it gave 62,434 cells at LANES = 8 and 34,449 cells at
LANES = 4 (6,640 flops, worst slack -23 ps). The tag banks with their lookup
queues and pending misses, the slot history and the crossbars all scale with
the lanes. With the output side at about 20,000 cells, LANES = 4 gives the
slice nearest the planned 34,000 cells, so LANES is set to 4. The block then
takes 32 16-bit indices a clock, and the locked rate goal is counted against
8 x LANES.

The top holds 18,400 flops of port registers, receive buffers, row-bus
stages, the order queue, the outstanding-line queues and the load tables. Its
count does not depend on LANES. It stays within the locked bound of 1.5 times
60,000 cells, and is reported against the plan's 30,000.
