r08: the top's clock trunk, its west region, and the top routed
================================================================

The top went through its clock tree, global and detailed routing and the
final stage for the first time, with the slice of run r07 b as a routed
block. All runs are on 4 threads, with the slice's views written from its
final database. Setup is at SS and hold at FF, in the flow's own extraction.

Clock tree
----------

The first tree hung all 24,413 top registers on one branch from the die's
centre and left the tree builder to reach them. Its tree was 19 levels deep
and 755 ps long, because the registers lie in thin bands along 790 um of
strips and a 28 um west region. We split the registers by region instead
(the west region's two halves, and each column's north strip, south strip
and middle rows), root each branch beside its column's tap, and add whole
delay stages at each root until the branch's mean arrival meets the slices'
registers.

.. list-table::
   :header-rows: 1

   * - trunk
     - slice clock pins at SS / FF
     - top registers' mean at SS
     - repaired WNS / hold after the tree
   * - LVT BUFx12, one register branch
     - 413 / 263 ps
     - 1,034 ps
     - not repaired
   * - LVT BUFx12, 14 branches
     - 419 / 268 ps
     - 649 ps
     - -48 / -15 ps
   * - SLVT BUFx12, 14 branches
     - 357 / 245 ps
     - 586 ps
     - -21 / 0 ps

A trunk stage was about 40 ps in LVT at SS, nearly all of it the buffer's own
delay, so the trunk's twelve buffers are SLVT. The L2 return paths took the
worst of the remaining misses: their hold at FF against the mean-arrival
reference needs four to six hold buffers, which cost about 130 ps at SS.

West region
-----------

With every port buffered before global placement, global routing of the
first routed trial ended with about 30,000 gcell edges short of tracks:

.. code-block:: text

   [INFO GRT-9038] Overflow: 39499 tracks on 29925 gcell edges, 2822 edges short of tracks.
   M2  48.19%  13230   M4  54.73%  13822   M6  55.12%  12315
   [ERROR GRT-0116] Global routing finished with congestion.

Nearly all of it was horizontal, in the strips and the mid channel beside
slices 0 and 4. The west region (27 um of core) held 5,540 um2 of cells at
61%, and another 2,800 um2 of its logic had spilled into those strips. Every
wire between the two halves needs a horizontal track in the strips, since the
slices block M1 to M6 and M7 runs vertically. The west region is now 70 um
wide and the strips 34 um deep, which keeps the outline at 2:1 (832.68 x
416.34 um) with the same slice.

On the wider floorplan the hops from the row bus's first register to slice 1
missed by 90 ps on global routes. That register fed both slice 0 and the
restart scan, so the placer set it between the two. The restart scan now
reads a copy of its own, and the registers that take the slices' slot
releases and retirements are held beside their pins in the mid channel, as
the ones that drive the slices' inputs already were.

.. list-table::
   :header-rows: 1

   * - top
     - placed WNS
     - after the tree WNS / hold
     - global route WNS / hold, overflow
     - routed WNS / hold, violations
   * - 27 um west region
     - 0
     - +0.2 / -10.8 ps
     - 30,000 edges short, stopped
     - not run
   * - 70 um west region
     - -38 ps
     - -49 / -6 ps
     - -90 / +5 ps, 96 tracks
     - not run (beyond the 20 ps limit)
   * - and the row-bus copy and held slice outputs
     - 0
     - -15 / +0.1 ps
     - -32 / +4 ps, 85 tracks
     - +5.5 / +4.6 ps, 0

Detailed routing starts on the top from -40 ps on global routes, because its
last misses were a few row-bus hops that routed wires bring back.

Result
------

The top has 78,979 cells after synthesis (12,403 um2), 25,708 flops and the
eight slices; 296,369 fill and decap cells fill its rows. Its final
stage and GDS merge pass, and the free-track check reads 49,345 M7 shapes,
none on the free tracks. The slices' clock pins arrive within 3 ps of each
other (368 ps at SS, 255 ps at FF), and every branch lies within 45 ps of its
target of 585 ps at SS; the two west branches, with 5,737 and 7,738
registers, come out 32 and 44 ps late with no stage added.

Not run here: the sign-off command on the top (run r09), and flat timing
across the hierarchy (see the README).
