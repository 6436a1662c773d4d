r07: slice to GDS and its first whole sign-off runs
===================================================

The slice went from synthesis to GDS with the new final stage
(``flow/8_final.tcl``) and the GDS merge (``flow/gds.py``), on 4 threads, and
then through two whole runs of the sign-off command on
``signoff/gfe_slice.toml`` with 8 jobs. Every row is filled, decaps first,
just before detailed routing, so the router sees the decaps' M1 shapes.

Run a is the layout of commit 01ece88's scripts with fill and the final
stage added. Its sign-off run (about 30 minutes) passed 18 checks and failed
these:

.. code-block:: text

   FAIL  structure    fail unread_input: slice_id[2]
   FAIL  ir           fail drop/VDD: 1.2919 % (at most 1), 9.04 mV at u_resolve.g_bank[7].u_bank.u_tags.u_macro
   FAIL  electrical   fail slew/func/SS: 761 pins over; worst u_output_writer.vertex_buffer[56]$_DFFE_PP_/SE 0.425 ns (at most 0.32)
                      fail port_buffers: 524 ports meet logic with no buffer or pad between
   FAIL  record       runs/signoff.csv has no row for gfe_slice

and the rows of ``signoff/pending`` that no longer failed (slack, routing,
antenna, parasitics, clocks, DRC, LVS). The causes and fixes:

- ``slice_id[2]`` is the slice's row, which the slice does not use. It is now
  allowed, with that reason.
- The drop was worst at the register files. A register file is 8.4 um wide,
  so the core's M5 straps at 5.4 um crossed its M4 supply pins once or
  twice. The memories' grid now adds M5 straps at 2.16 um over every memory.
- One ``scan_en`` leaf buffer served every scan flop in a 20 um square, up to
  300 of them. A leaf now drives at most 24.
- Every switching port now meets a buffer, put in before global placement
  (scan ports after stitching).

Run b also has the spare cells beside the slot assigner and the registers
that take listed block outputs held beside their pins (at the top only). It
passed: ``SIGNOFF PASS gfe_slice: 27 passed``.

Run c is the slice of commit 521107f, whose ``scan_en`` leaf buffers stand
at the centres of their loads (see run r09), with the routed repair round
in the flow (not needed here) and the GDS written without dates. It passed
again.

Run d is the slice of commit f6c39c0, whose placement repair now sees the
``scan_en`` tree (its constant lifted). It passed every check but the
static drop: 1.17% on VDD (8.2 mV) at a clock buffer beside the east
connectivity memory, against the slice's 1% share. Its figures are the
ones in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - run a
     - run b
     - run c
     - run d
   * - setup slack at SS (sign-off)
     - passed (report overwritten by run b)
     - +26.5 ps
     - +19.6 ps
     - +29.8 ps
   * - hold slack at FF (sign-off)
     - passed (report overwritten by run b)
     - +4.2 ps
     - +8.2 ps
     - +6.9 ps
   * - setup / hold in the flow's extraction
     - +11.5 / +5.5 ps
     - +23.6 / +7.6 ps
     - +14.5 / +8.1 ps
     - +26.6 / +6.9 ps
   * - router violations, DRC markers judged
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - static drop VDD / VSS
     - 1.29% / 1.25%
     - 0.77% (5.4 mV)
     - 0.70% (4.9 mV)
     - 1.17% (8.2 mV), VDD
   * - power at TT, workload
     - passed (report overwritten)
     - 132.3 mW (94.6 mW memories)
     - 132.2 mW (94.6 mW memories)
     - 132.5 mW
   * - clock latency / skew at SS
     - passed (report overwritten)
     - 223 ps / 26 ps
     - 239 ps / 14 ps
     - 232 ps / 26 ps
   * - placed cells (no fill or taps), utilization
     - not kept
     - 74,326, 66.0%
     - 74,824, 66.0%
     - 74,481, 66.0%
   * - mutants (all, control)
     - pass
     - 96.7%, 100%
     - 96.7%, 100%
     - 96.7%, 100%

The sign-off figures of run d are in ``runs/signoff.csv`` (written by the
run with ``--record``). The memories' power is what their Liberty states
plus the plan's figure for each, so power and drop are estimates; the DRC
ran on 65 of the die's 323 windows, and 31,941 markers of rules that stock
blocks break too are not judged. LVS traces metal and vias to every pin, and
extracts no devices, since the kit has no LVS deck.
