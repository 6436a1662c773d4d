r25: derated slice views, flat timing of the mended top, and both ECOs again
===========================================================================

Record r24 left the mended top with flat timing 16.0 ps short at SS, and
neither ECO laid out on the mended base. The machine was new, so both
levels were laid out again from the committed files first. The slice came
out as in record r24 (route +27.4 ps setup, +7.0 ps hold) and the top too
(route +4.2 ps, +6.7 ps), and ``make flat`` read the same -16.0 ps.

Flat timing
-----------

The worst flat path runs from ``row[0].bus.hop_beat_valid[0]`` over three
long-wire buffers into slice[0]'s ``bat_beat_valid`` and on to
``u_batch_buffer.line_data[59]``. About 345 ps of it lie inside the slice,
and the slice's timing view gave that part without the slice's 5%
variation, 16 ps in all. Twenty endpoints missed, all of them behind the
row bus and cluster credit inputs of the slices.

Each trial was laid out to the routed top (the slice's layout unchanged):

.. list-table::
   :header-rows: 1

   * - trial
     - top, routed (SS / FF)
     - flat (SS / FF)
   * - r24 flow, nominal views
     - +4.2 / +6.7 ps
     - -16.0 / +3.1 ps
   * - views with the slice's derate, the top's 5% on them as well
     - +8.6 / +6.0 ps
     - -2.2 / +3.3 ps
   * - as above, spares beside the credit flags, old SLVT step
     - -19.2 / +6.8 ps
     - not run
   * - nominal views, slice flow keeping 25 ps on the row bus and credit
       inputs
     - stopped at global route, -82.4 ps
     - not run
   * - derated views, top flow keeping 12 ps on its core inputs
     - +7.5 / -2.3 ps
     - not run
   * - derated views, SLVT step over the whole buffer chain, 14 ps
     - +11.4 / +6.0 ps
     - +3.3 / +3.3 ps

The views are now written with the slice's own derate
(``constraints/gfe_slice_view.sdc``), and the top keeps its 5% on the
slices' arcs, as the sign-off command's constraint check asks. The
variation then counts twice on paths out of a slice and once on the setup
and hold arcs at its inputs. The insertion delay file stays nominal.

With the derated views the flat miss moved to the L2 return inputs of
row[1] (-2.2 ps on ``l2_ret1_data[494]``), where flat timing picks its
port reference register over the slices' registers too. These paths carry
six hold buffers near the port, then the input buffer, then one more hold
buffer. The SLVT step of record r23 walked back from the endpoint only
through hold buffers, so it stopped at the input buffer, and at a 6 ps
reserve it found no path at all. It now walks through every single-load
buffer and swaps only the hold buffers, on paths under 14 ps, and it runs
at the end of the base's routed stage as well as in the ECO B stage. On
the base it swapped 296 buffers.

Base
----

Both levels laid out again at commit ``3017895`` with ``make views``
(THREADS = 4), and one whole sign-off run each with ``--record``:

.. code-block:: text

   SIGNOFF PASS gfe_slice: 28 passed
   SIGNOFF OPEN gfe_top (not signed off): 28 passed; open: ir
   figures: synth_cells=79028 cell_area_um2=18524 power_mw=1150.6 setup_slack_ns=0.011368
            hold_slack_ns=0.0085 timed_endpoints=1.2116e+05 bench_wide_rate_pct=87.29

The slice's figures equal record r24's (+28.0 ps setup, +7.0 ps hold,
132.74 mW). The top's setup is +11.4 ps at SS and hold +8.5 ps at FF, from
+3.3 ps and +6.4 ps in record r24. Its drop reads 4.22% on VDD and 3.92%
on VSS, the ``tool:`` item of every earlier run. Mutants 86.7% and 95% in
control logic, lines 99.2%, branches 98.3%, port skew 13.0 ps at SS. The
top's synthesis reads the slice's views, so its cell count moved with them
(79,028 from 78,263).

Own checks, all passing: the slice's floorplan, four-state, latency (8
cycles), scan shift, port clocks and slot loop (+115.2 ps); the top's
floorplan, four-state, scan shift, port clocks (-14.9 ps from the mean)
and free M7 tracks; flat timing +3.3 ps setup at SS and +3.3 ps hold at
FF. ``make drop`` passes at 1.22% on VDD and 1.13% on VSS.

ECO B
-----

Record r24's edit missed setup by 92.1 ps, with the credit flags' spare
flop far from their cones. On the new base the same stage needed no spare
move: routed, +7.0 ps setup and +5.7 ps hold. Its whole sign-off run then
failed the structure check on one undriven pin (``rebuffer15766.A``). The
edit script had counted a moved pin lost twice, once for the move and again
when its gate was swept, and so removed the OA21 that also fed that buffer.
The sweep now skips moved pins, and the script stops if a swept gate still
drives a live load. With the old sweep that check fails on this base
(``swept gate _099453_ still drives rebuffer15766/A``).

The mended edit routed at +8.5 ps setup and +6.0 ps hold, and its own
checks passed, flat timing at +5.4 ps and +1.0 ps. Its whole sign-off run
was stopped once two checks had failed:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed
         fail all: 83.333 % (at least 85), 25 of 30 caught
         note: survivor 20 (all): rtl/top/gfe_ring_node.sv:92: '(address == ADDRESS_CONTROL) &
               (write_value[0] != skip_short)' stuck at 1, in the logic of ring_node.written
   FAIL  equiv        5 of 6 items passed
         fail registers: 4 of 26761 registers' next states differ from the synthesised netlist:
              distributor.orders_held[3], distributor.orders_held[4], distributor.orders_held[5],
              distributor.orders_held[6]

ECO B counts a skipped order as issued, so the order count's upper bits
change only on a long carry. The edit's re-drives were right on every
random pattern of the script and wrong there. With the count named as a
target of the edit, sign-off's structure, equivalence and frozen checks
pass (an ``--only`` run), but the copied counter and the credit flag that
now takes spare flop 3, 600 ps of wire from ``credits_west[3]``, miss
setup by 76.4 ps after the route. The revision stays open.

The surviving mutant sets ``written`` on every ring write. The ECO B
testbench now reads STATUS right behind a CONTROL write that keeps
``SKIP`` and right behind a write of ID, and expects no update pending.
With the mutant put into the RTL by hand, both reads fail
(``ring_out got d08600000002, expected d08600000000``), and sign-off's
mutant check on the patched RTL then reads 86.7% (26 of 30) and 95% in
control logic (an ``--only bench,mutants`` run).

ECO A
-----

Record r24's edit copied 383 cells and rewired 821 endpoints, and the
layout counted 1,825 cells added or moved. The mend did not touch the slot
assigner, but synthesis of the mended base formed its load enable
(``output_free``) as the inverse of ``res_valid`` AND NOT ``room``, behind
an inverter on ``res_valid``'s QN, where the old base had one OR gate. The
patched synthesis has no net equal to ``res_valid``, only its complement,
so the edit script's origin search stopped at that inverter, and the new
``output_free`` ranked 48th of the candidates since only one polarity was
compared. The index, spare and code registers of the slot assigner then
went through the duplicated paths.

The script now counts a base net as unchanged if the patched netlist has
it in either polarity, and ranks candidates by the nearer polarity. That
left -28.4 ps after routing, on one substitution that fed the inverse of
the writer's late accept into the instance-start term of lanes 2 and 3;
an origin now tries the constants first, from a tie cell, and a tie low
serves there.

.. code-block:: text

   substitutions: 32 input pins and 7 nets; endpoints still changed: 36
   substitutions on duplicated paths: 9 groups; endpoints still changed: 17
   copied cells: 254, new registers: 3, endpoints rewired: 96, dead cells swept: 118
   routed: setup +20.8 ps at SS, hold +6.9 ps at FF

A run with the tie's polarity reversed on purpose failed the script's
first proof (45 endpoints), and the script then copied those endpoints
again from proved nets (415 cells), so a wrong tie shows as a larger edit
and not as a wrong one.

Own checks of the revision, all passing: the ECO A slice's floorplan,
four-state, latency, scan shift, port clocks and slot loop; the base top
over it (``make eco-top``) with its floorplan, four-state, scan shift,
port clocks and free tracks; flat timing +2.8 ps setup and +3.2 ps hold.

Whole sign-off runs of the revision, each with ``--record`` in the ECO's
copy:

.. code-block:: text

   SIGNOFF OPEN gfe_slice_eco_a (not signed off): 27 passed; open: goals
     frozen: eco_cells_added_or_moved 338 (at most 400)
     fail bench_packed_instanced_rate_pct: 68 (at least 70)
     setup_slack_ns=0.024611 hold_slack_ns=0.006855
   SIGNOFF OPEN gfe_top_eco_a (not signed off): 26 passed; open: ir, levels
     fail drop/VDD: 4.2253 % (at most 2)
     fail drop/VSS: 3.9216 % (at most 2)
     fail gfe_slice: build/signoff/gfe_slice_eco_a/report.json says OPEN
     setup_slack_ns=0.011074 hold_slack_ns=0.0085

The packing goal is the pending item of record r20, and the top's levels
check is open on it. ``make drop`` on the revision's top passes at 1.22%
and 1.13%.
