r06: CI run on a clean clone, and the top's placed timing at that commit
=========================================================================

``.ci/run`` ran on a clean clone of commit ba77153 with an empty home folder
and a copy of the locked limits beside it. It ended ``27 passed, 0 failed``
in about 26 minutes, with three checks at a time on 4 threads each. The
longest checks were the top's function checks with mutants (675 s) and the
early sign-off runs (385 s for the slice, 704 s for the top).

The slice went through detailed routing with the figures of run r05 to the
last digit. The top, placed from a fresh synthesis, came out at a WNS of
-102.2 ps and a TNS of -665 ps at SS with ideal clocks, where run r04 had
-14.9 ps. The top's RTL and scripts are those of run r04. What changed is the
slice's timing view, written again from the slice placed with its memory rows
on the M4 grid: the top's synthesis then gave 78,143 cells instead of 78,894,
and the placement moved with it.

.. code-block:: text

   Startpoint: row[1].fetch.newest[0]
   Endpoint:   row[1].fetch.loads[7][51]
     13 stages, 9 of them repair buffers of 25 to 92 ps each
                               -102.18   slack (VIOLATED)

The path is the load table's write enable in row 1's index fetch: the decode
of the next free entry fans out to the table's 8 entries of about 60 bits,
and the table is spread along the west region. Run r04 had named this group
as one that trades places with others from one netlist to the next. A
one-hot copy of the entry pointer was tried and changed nothing, because
synthesis encodes it back into the same counter. The fix we expect to work
is to register the allocation where the table sits (one cycle later, with
the entry's busy and pending flags delayed alike), or to keep each entry's
storage in its own region beside the request logic. Until then the top is
outside the -36 ps that placement aims at.

Not run: the clock tree and routing of the top.
