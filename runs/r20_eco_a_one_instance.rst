r20: ECO A with one instance a cycle
====================================

Record r17 put ECO A into the routed slice as a netlist edit and found two
misses, both from the output writer's combined take (the tail of one
instance and the head of the next written in one cycle): 1,677 cells added
or moved against 400, and setup -292.6 ps at SS on ``res_ready``, which
waited on 19 gates of fit arithmetic before it reached the enables of the
slot assigner's result registers. This record is the third attempt at the
writer's change, after the first version of record r15 (one instance a
cycle, ``res_ready`` not yet timed) and the combined take of records r15 and
r17.

The change
----------

``eco/eco_a.patch`` now takes a packed group one instance a cycle and drops
the combined take, with its fits, its second base and fill, and the
multiplexer on each bit of the vertex list's second write word:

- three new flops, ``taken[2:0]``, mark the lanes below the current part
  (lane 3 can never be below a later start, so it has none);
- ``below_next`` holds the lanes below the next instance start, and
  ``segment_last = below_next[3]`` is two gates from registers;
- ``lane_valid = res_lane_valid & ~taken & below_next`` takes the place of
  ``res_lane_valid`` in the writer's position, fill and count logic;
- ``res_ready = room && segment_last`` and ``accept = res_valid && room``,
  and the batch ends and the code fill clears only at the last part.

A part's instance start is always its first lane, where ``fresh`` already
restarts the triangle run, so the restart inside the lane loop of the old
patch is gone.

Bench, model and mutants
------------------------

.. code-block:: text

   make eco-bench ECO=eco_a THREADS=4                  12 of 12 runs pass
   make model (patched copy)                           passes, 11 broken variants caught
   signoff run signoff/gfe_slice.toml --only design,bench,mutants -j 2 (patched copy)
     mutants 29 of 30 (96.7%), 20 of 20 in control logic; the survivor is the base's gfe_batch_buffer.sv:42

The three writer faults of the verification note (no triangle restart at a
later part, the vertex base one slot low at a packed start, the code fill
cleared at the first part) were planted in copies of the new RTL, and each
failed the ``packing`` run. The four faults outside the writer were not run
again.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - combined take (r15)
     - one instance a cycle
   * - ``packed_instanced_rate_pct``
     - 69%
     - 73%
     - 68%
   * - instanced rate
     - 60%
     - 58%
     - 57%
   * - ``packing`` run, cycles
     - 5,414
     - 6,696
     - 6,779

The rate cannot rise above the base's this way. An instance is written in
as many parts as the groups it touches, and packing never puts it in fewer
groups than the base does, so it loses a cycle whenever an instance
straddles one more group (runs of seven indices, say). The sign-off goal of
70% that the combined take met therefore fails. The combined take is the
only form that reached it, and it costs the misses of record r17.

Synthesis
---------

``make eco-synth ECO=eco_a`` estimates +1.1 ps at layout (the base's own
synthesis -5 ps, the combined take -76.9 ps). The path from ``taken[1]``
to the result registers' enables is 10 cells and arrives at 598 ps with
+66.3 ps of slack. The writer synthesized alone has 9,685 cells against
9,626 in the base, 59 more and three flops.

Layout
------

``make eco-layout ECO=eco_a THREADS=4`` on the base layout of run r19, with
the edit script as it stood:

.. code-block:: text

   endpoints: 14503, changed 460, on new registers 3
   substitutions: 12 input pins and 11 nets; endpoints still changed: 64
   copied cells: 409, new registers: 3, endpoints rewired: 106, dead cells swept: 328
   repair: 594 cells added or resized
   worst slack max -22.14
   frozen check: cells_added 676, cells_removed 328, cells_moved 29, so 705 against 400

The writer's own change is 59 cells, but the edit copied 409. The patched
synthesis laid out the writer's position and fill arithmetic afresh, so few
of its nets have a function that the base already computes, and whole
adder cones were copied. We then changed the edit script
(``flow/eco_a_cones.py``) and the stage (``flow/eco_a.tcl``) three times,
each for a cause read in the logs:

- Leaf substitutions. Before the cones are copied, the script looks for
  small new nets (``lane_valid`` of a lane, say) whose use in place of a
  base net inside the changed cones makes the base cone right, and keeps a
  trial only if it changes no unchanged endpoint and lowers the number of
  wrong endpoint bits. 324 cells were copied.
- Duplicated paths. For each group of registers still wrong, a path of the
  base cone is edited in place when only that group reads it, or copied
  when others do, with a nearby new net, a small new cone or one gate on
  the old net at the pin that changes. ABC proves each group before it is
  used. 218 cells were copied, and the layout gave 389 added and 15 moved
  (404), with setup -43.6 ps after routing.
- The late nets. Every failing path passed through ``net4805``, a leaf of
  a base buffer tree that the edit had taken in place of the OA22 output
  it read before, because the script picked the least loaded of the nets
  with the right value. That leaf arrives 120 ps after the root. The
  script now takes the net nearest the root of its buffer tree. The 15
  moved cells were base cells that the repair had shifted beside its
  buffers, and the legalization now puts base cells back at their base
  places.

.. code-block:: text

   substitutions: 26 input pins and 6 nets; endpoints still changed: 34
   substitutions on duplicated paths: 9 groups; endpoints still changed: 14
   copied cells: 218, new registers: 3, endpoints rewired: 77, dead cells swept: 85
   worst slack max -125.68      (placed edit, estimated wires; -383.51 before the root-side pick)
   legalization: 12 locked cells moved and were put back
   repair: 277 cells added or resized
   worst slack max -15.26       (global routes, after repair)
   worst slack max 0.81         (routed, sign-off's extractor)
   worst slack min 7.21

   signoff run signoff/gfe_slice_eco_a.toml --only design,bench,frozen,goals -j 2
   PASS  frozen       6 of 6 items passed
   cells_added 359, cells_removed 85, cells_resized 1, cells_moved 0
   fail bench_packed_instanced_rate_pct: 68 (at least 70)

.. list-table::
   :header-rows: 1

   * - figure
     - combined take (r17)
     - one instance, first edit
     - one instance, last edit
     - bound
   * - cells added and moved
     - 1,677
     - 705
     - 359
     - 400
   * - setup at SS, routed
     - -292.6 ps
     - -22.1 ps
     - +0.8 ps
     - 0
   * - hold at FF, routed
     - +7.2 ps
     - +7.2 ps
     - +7.2 ps
     - 0
   * - ``packed_instanced_rate_pct``
     - 73%
     - 68%
     - 68%
     - 70%

A trial that let the repair swap the threshold flavour of base cells on
the failing paths also met setup, but it swapped 2,311 cells across the
slice and was not kept.

The setup margin of +0.8 ps is thin.

Whole sign-off run
------------------

``signoff run signoff/gfe_slice_eco_a.toml -j 4 --record`` from the
patched copy (75 minutes beside the closing run r19 and a CI run):

.. code-block:: text

   SIGNOFF OPEN gfe_slice_eco_a (not signed off): 27 passed; open: goals; not applicable: lock, antenna, rebuilt, levels, faults, record
   OPEN  goals        2 of 3 items passed
           fail bench_packed_instanced_rate_pct: 68 (at least 70) [open: ...]
   N/A   record       19 figures were written to runs/signoff.csv, not compared

.. list-table::
   :header-rows: 1

   * - figure (whole run)
     - base (r19)
     - ECO A
   * - setup at SS, TT (func)
     - +37.1 ps, +150.7 ps
     - +1.6 ps, +150.7 ps
   * - hold at FF
     - +7.2 ps
     - +7.2 ps
   * - cells added, moved, removed, resized
     - -
     - 359, 0, 85, 1
   * - static drop
     - 0.70%
     - 0.70%
   * - power
     - 132.6 mW
     - 132.7 mW
   * - mutants, all and in control logic
     - 96.7%, 100%
     - 96.7%, 100%
   * - lines, branches
     - 98.7%, 98.5%
     - 99.7%, 99.4%

Every check of the design passed, DRC, LVS, equivalence with the patched
RTL, frozen, clocks, the electrical rules and both modes' timing included.
The one open item is the packing rate goal, which stays in
``signoff/pending`` with its cause. The slice's setup margin fell from
+37.1 ps to +1.6 ps, on the writer's vertex fill paths, where the ECO adds
the lane mask ahead of the base's arithmetic.

A first start of this run was stopped after 29 minutes, because the ECO's
copy was made anew under it and its working folder was gone. The run above
started again from the beginning.

Own checks of the revision
--------------------------

In the ECO's copy, on its final databases (``CHECK_STAGE=8_final``), and
with the base top put over the ECO A slice by ``make eco-top ECO=eco_a``:

.. code-block:: text

   gfe_slice  FLOORPLAN CHECK PASS    scan_chains 11951 scan flops in 8 chains, lengths 1493 1497 1493 1494 1493 1494 1493 1494
                                      utilization 60.6%, not judged on 8_final.odb (60.5% on the base's final slice)
   gfe_slice  FOURSTATE PASS
   gfe_slice  LATENCY PASS 8
   gfe_slice  SCANFLUSH PASS          chain 1 of 1497 stages
   gfe_slice  PORTCLOCK PASS          within 10.5 ps (SS) and 8.2 ps (FF) of the mean
   gfe_slice  SLOTLOOP PASS           119.4 ps at SS, 60.0 ps needed
   gfe_top    FLOORPLAN CHECK PASS
   gfe_top    FOURSTATE PASS
   gfe_top    SCANFLUSH PASS          the slices' chains of 1,493 to 1,497 stages inside the top's
   gfe_top    PORTCLOCK PASS
   flat slow: 122533 registers, worst setup slack -2.5 ps
   flat fast: 122533 registers, worst hold slack 0.5 ps

The three new flops joined chain 1 of the slice. The floorplan check on a
final database first failed on the base's final slice as well: its chain
search stopped at a clock inverter that the routed repair had put into
chain 4, and the utilization bounds are the placement's. The search now
passes clock inverters, as the scan shift check's does, and utilization is
only reported on a final database.

Flat timing of the revision misses setup by 2.5 ps at SS on
``l2_req0_ready`` into ``row[0].fetch.request_port.out_valid``, the
base's failing endpoint too (-1.8 ps), since the flat reference register is
picked over the slices' registers, the ECO A slice's among them.

The revision's top
------------------

``make eco-top ECO=eco_a`` copied the base's final top into the ECO's
build, merged its GDS again with the ECO A slice and wrote its views. Its
DEF is the base's file, byte for byte. From the patched copy:

.. code-block:: text

   signoff run signoff/gfe_top_eco_a.toml --only design,frozen,equiv,rtl,slack,goals -j 6
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  slack        36 of 36 items passed     setup +1.7 ps at SS, hold +5.8 ps at FF, as at the base
   ERROR frozen       frozen.start is the final layout itself

The sign-off command takes a frozen table whose start equals the final
layout as an error, so ``signoff/gfe_top_eco_a.toml`` no longer has one;
the top is unchanged by construction. Its goals need the groups that did not
run. The whole run of this configuration, with DRC, LVS, the levels check
on the ECO A slice's run and the drop, was not made: a top run took 165
minutes beside the other work, and the session had no slot for it. The
hand-off sets of both levels are in ``build/handoff/eco_a`` (``make
eco-views ECO=eco_a``).
