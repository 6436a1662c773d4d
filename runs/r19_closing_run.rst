r19: the closing run at a landed commit
=======================================

Run r16 was made from a commit that was lost before it landed, so its
figures name no commit in the history. Run r19 repeats it: one ``make
signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` from a clean
clone of commit ``eb00f75``, which holds the same sources and scripts. It
built both levels from their sources to GDS, ran the sign-off command whole
on the slice and then on the top, the project's own checks, and the drop
check ``make drop``.

The top's DEF came out byte for byte the same as a second build of the
same commit in another folder, and every sign-off figure of both levels is
that of run r16, so ``--record`` left ``runs/signoff.csv`` as it was. Make
exits with an error, since the flat timing check fails.

Outcome
-------

.. code-block:: text

   SIGNOFF PASS gfe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN gfe_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   FLAT FAIL: negative setup slack -1.8 ps at slow (build/flat/slow.max.end.rpt)
   drop VDD: 1.28% (9.0 mV) at the worst of 443916 pins, 792 feed points, limit 2.0%: pass
   drop VSS: 1.27% (8.9 mV) at the worst of 443916 pins, 867 feed points, limit 2.0%: pass

.. list-table::
   :header-rows: 1

   * - check
     - gfe_slice
     - gfe_top
   * - setup at SS (func)
     - +37.1 ps
     - +1.7 ps
   * - hold at FF (func)
     - +7.2 ps
     - +5.8 ps
   * - static drop, sign-off (VDD, VSS)
     - 0.70%
     - 4.22%, 3.92% (open, ``tool:``)
   * - static drop, ``make drop`` (VDD, VSS)
     - not run
     - 1.28%, 1.27%
   * - power
     - 132.6 mW
     - 1,150 mW (the slices' 1,061 mW included)
   * - placed cells
     - 74,857
     - 125,260
   * - mutants (all, control)
     - 96.7%, 100%
     - 90%, 95%
   * - lines, branches
     - 98.7%, 98.5%
     - 99.2%, 98.3%
   * - DRC
     - passes (65 of 323 windows drawn)
     - passes (706 windows)

The own checks of the slice passed: floorplan, four-state, latency (8
cycles), scan shift, port clocks and the slot loop (119.2 ps). Of the top's,
floorplan, four-state, scan shift, port clocks and free M7 tracks passed,
and flat timing missed setup by 1.8 ps at SS, as in runs r14 and r16. The
failing endpoint is ``row[0].fetch.request_port.out_valid``, from
``l2_req0_ready`` through two LVT hold buffers; the worst hold, +1.7 ps at
FF, is on the L2 channel 1 return data inputs. An earlier version of this
record and of the pending row put the setup miss on those inputs too.

The run shared the machine with the ECO work of records r20 and r21, one
layout or check at a time, so its time is not the command's own: 253 minutes from the clone to the drop check, of which the top's sign-off run took 165, most of them in its 706 DRC windows.
