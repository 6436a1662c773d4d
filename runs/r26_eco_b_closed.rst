r26: the ECO B revision on the mended base
==========================================

Record r25 left the ECO B revision open. With the distributor's order count
named as a target of the edit, sign-off's structure, equivalence and frozen
checks passed, but setup after the route missed by 76.4 ps at SS, on
``spare_flop_3`` (the credit flag of cluster 3) and on the copied order
count.

Causes
------

The credit flag of cluster k (``short_of_credits[k]``) compares the count
that arrives from the cluster port (``credits_west[k]``). The edit gave the
eight flags the spare flops, which stand at x = 44 um, about 100 um west of
the distributor's registers; cluster 3's count, at x = 642 um, lies 827 um
from them (x plus y), about 575 ps of wire and buffers. The base's own credit flags
(``has_credit[k]``) compare the same counts and stand in the distributor, at
x = 128 to 184 um.

The copied order count's worst path runs through about a dozen gates from
``orders_held[0]`` to ``orders_held[6]``, whose registers stand at x = 104
to 118 um. The edit script seeds each new cell at the median of the
centres of its nets. One input of the count's first gates is the released
flag (``release_stage[1]``), whose register stands at x = 429 um with a
buffer tree that reaches the distributor. With the credit flags moved
alone (the second trial below), the tree's centre drew those gates to
x = 428 um, and the worst path then ran east and back west
(x = 118, 428, 207, 355, 272, 216, 133, 125 and 107 um).

Changes
-------

- The credit flags are new registers placed beside the base's own flags,
  on their clock leaves and ahead of them in their chains (the edit
  script's ``--beside``; ``[frozen]`` of the ECO B configuration lists them
  as new registers, as it lists the three ``SKIP`` registers). The spare
  flops stay unused.
- A net with a buffer tree now pulls a new cell's seed place only towards
  the tree's pin nearest the cell's place in the round before. The script
  then gives the cell the tap nearest it, as before.

Each trial was laid out from the base's final top with ``make eco-layout
ECO=eco_b`` (THREADS = 4):

.. list-table::
   :header-rows: 1

   * - trial
     - placed, after repair (SS)
     - routed (SS / FF)
   * - record r25: spare flops, seeds at net centres
     - -48.8 ps
     - -76.4 / +5.9 ps
   * - flags beside the base's flags
     - -44.4 ps (order count)
     - -80.6 / +5.6 ps (order count)
   * - flags beside the base's flags, seeds by a tree's nearest pin
       (commit ``5108d01``)
     - +0.5 ps
     - +7.3 / +6.9 ps
   * - as above, the core's copy of ``SKIP`` beside the distributor's
       turn (commit ``17f4c28``)
     - +1.4 ps
     - +11.3 / +6.8 ps
   * - as above, every other new register beside the nearest register of
       its unit and clock (commit ``0d61895``)
     - +1.4 ps
     - +11.0 / +6.0 ps

In the last three trials the first route read -217.1 ps, -159.7 ps and
-204.8 ps, on the core reset register's fan-out, and the stage's first
routed repair round closed it. The edit itself is the same in all five:
116 gates and 11 flops copied, 18 nets re-driven, 6 pins moved, 17 targets
rewired and 68 gates swept.

First whole run
---------------

On the layout of commit ``5108d01`` every own check passed in the ECO's
copy: floorplan (SLVT 9.5%, 8 spare flops off the chains), four-state,
scan shift of all 9 chains, port clocks (-14.0 ps at SS and -15.7 ps at FF
from the mean), free M7 tracks, and flat timing, +5.3 ps setup at SS and
+3.5 ps hold at FF. ``make drop`` read 1.22% on VDD and 1.14% on VSS. The
whole sign-off run failed on the clock slew of one leaf:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  frozen       6 of 6 items passed
         note: clock_tree: frozen.except allows 11 changes
   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 105.41 ps (at most 60), ring_crossing.skip_short$_DFFE_PP_/CLK; 11 of 26769 pins over
   SIGNOFF FAIL gfe_top_eco_b (not signed off): 27 passed; failed: clocks; open: ir

The edit script joins a new register to the clock leaf and chain of the
nearest register of its own unit. The core's copy of ``SKIP`` was seeded
by the distributor that reads it, at x = 128 um, and took the leaf of the
ring crossing's registers at x = 11 um, 150 um of leaf wire away. It now
stands beside the distributor's ``turn[0]`` and takes that register's
leaf.

Second whole run
----------------

On the layout of commit ``17f4c28`` every own check passed again (flat
timing +5.8 ps setup at SS and +2.8 ps hold at FF; ``make drop`` 1.22% and
1.14%), and the whole run failed on one clock pin:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 94.185 ps (at most 60), ring_crossing.copy_skip$_DFFE_PP_/CLK; 1 of 26769 pins over
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL gfe_top_eco_b (not signed off): 27 passed; failed: clocks; open: ir

The ring side's copy of ``SKIP`` took the leaf of the nearest ring
crossing register, as before, but its seed place had followed its load,
the core's copy, which now stands in the distributor. Every new register
without a place of its own now stands beside the nearest register of its
unit and clock, which is the one whose leaf it joins. On the final layout
the leaves of the three ``SKIP`` registers span 6, 3 and 16 um in x.

Sign-off
--------

On the layout of commit ``0d61895``, in the ECO's copy, every own check
passed: floorplan (SLVT 9.5%, 8 spare flops off the chains), four-state,
scan shift of all 9 chains, port clocks (-13.4 ps at SS and -14.4 ps at FF
from the mean), free M7 tracks, and flat timing, +4.1 ps setup at SS and
+3.1 ps hold at FF. ``make drop`` reads 1.22% on VDD and 1.13% on VSS. The
whole run, with ``--record``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  frozen       6 of 6 items passed
         note: clock_tree: frozen.except allows 11 changes
   PASS  mutants      2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 4.2226 % (at most 2), 29.6 mV at slice[1].reuse (351.36, 297.207)
         fail drop/VSS: 3.919 % (at most 2), 27.4 mV at slice[6].reuse (540.768, 119.637)
   SIGNOFF OPEN gfe_top_eco_b (not signed off): 28 passed; open: ir
   figures: setup_slack_ns=0.011379 hold_slack_ns=0.00863 eco_cells=179 power_mw=1150.6

The frozen check counts 171 cells added (the 127 of the edit and the
repairs' buffers), 68 removed, 59 resized and 8 moved, 179 against the
400 allowed. Mutants read 86.7% (26 of 30) and 95% in control logic.
Setup at SS and hold at FF lie within 0.2 ps of the base's (+11.4 ps and
+8.5 ps in record r25). The drop is the ``tool:`` item of every revision.
The revision is signed off but for that item.

The top's drop
--------------

The ``tool:`` item was tried again on the base top of record r25 (an
``--only ir`` run of the same command version, 1.6d): 4.2226% on VDD at
``slice[1]`` and 3.919% on VSS at ``slice[6]``, as before.
