Verification
============

The design is checked at three levels: protocol models of the reuse pipeline
and of the batch messages, written before their RTL; self-checking
testbenches of the slice and the top against a transaction-level reference
model; and the sign-off command with the project's own short checks. This
note gives what each covers and what it leaves out. Results and their runs
are in the README.

Protocol models
---------------

``make model`` runs two Murphi models (Debian package rumur) outside CI. Each
model must end with no error and a parsed state count within five minutes,
and each of its deliberately broken variants must fail with its own expected
error, so a model that stops finding faults fails too.

.. list-table::
   :header-rows: 1

   * - model
     - size
     - states
     - checks
   * - reuse pipeline
     - 2 lanes, 2 banks of one set, index values 0 to 2, queues of 2,
       batches of 1 or 2 groups, 1-bit epoch
     - 1,169,110
     - every slot equals the in-order result, one owner per slot in an
       epoch, groups resolve in order, the pipe drains within 13 cycles from
       every state
   * - batch messages
     - 2 slices, 4 batches, 2 slots a slice, 2 credits, order queue of 2
     - 371,285
     - records in issue order, no loss or duplicate, credits within bounds,
       no unexpected message, no deadlock

The pipeline model starts at the group register. The batch buffer, the
window and the rotation of the group former are left out, and a rule loads a
group of any index values in any clock in which the register is free or is
being emptied. The group former of the 8-edge pipeline (specification,
section "Reuse in the slice") forms the first group of a word one clock
earlier and leaves every stage after the group register as it was, so its
timing is one of the input sequences that the model explores. Three cover
points show it: groups are loaded into an empty register, in the clock in
which the group before enters its lookups, and as the first group of a batch
right behind the last group of the batch before. The model's steps stand for
these edges of the stage table:

.. list-table::
   :header-rows: 1

   * - model step
     - edges
     - what the step does
   * - load
     - 1
     - group register, with the in-group compare that the design registers
       at edge 2
   * - enter
     - 2
     - stage register and crossbar into the bank queues
   * - lookup
     - 3 and 4
     - tag read, pending compare and result queue, in one clock
   * - resolve
     - 5 and 6
     - slot stage and result register, in one clock

The model therefore takes three clocks from the group register to the
result where the design takes five, and its drain bound of 13 clocks is a
bound of the model only.

The pipeline model settled these rules, which the specification and the RTL
follow:

- A lookup is decided by the latest pending miss of its bank and set, and
  matches only when index and epoch are both equal. Any other latest entry
  is a miss without a tag read.
- A lane evicted inside its own group still goes to its bank, as an insert
  with no tag read, so that later groups see the eviction.
- A pending miss stays in the compare through the cycle in which its write
  lands, because a read of that set in the same cycle returns the old entry.
- A match on a miss whose group has resolved returns its slot as a hit. Only
  a match on an unresolved group returns "same as group g, lane l", so group
  tags cover only the groups in flight.
- The scrub starts only once every lookup has resolved and every insert has
  landed. The first group of the new epoch waits in the group register.

Each broken variant gave a counterexample, which the slice testbench repeats
as a directed sequence (``conflict`` and ``epoch`` runs). Batches are written
A, B, C, D with their epochs, and a group as (lane 0, lane 1), with index
values 0 and 2 on one set.

.. list-table::
   :header-rows: 1

   * - broken rule
     - sequence
     - wrong result
   * - no pending-miss compare
     - A = (0,0) (0,0)
     - second group gets slot 1, not 0
   * - pending miss freed a cycle early
     - A = (0,0), bubble, (0,0)
     - second group gets slot 1, not 0
   * - scrub not waiting for inserts
     - A = (0,0); B = (0,0); C (wrap) = (1,1); D = (0,1) (0,0)
     - D's 1 gets slot 0, not 1
   * - pending compare without epoch
     - A = (0,0); B = (0,1)
     - B's 0 and 1 both get slot 0
   * - in-group eviction not sent to the bank
     - A = (0,2) (0,0)
     - second 0 gets slot 0, not 2
   * - no scrub at the wrap
     - A = (0,0); B = (1,1); C = (0,1) (0,0)
     - C's 0 hits A's entry

The message model also caught an order queue without a full check, a credit
returned twice and a release without the order check.

The models leave out: more than two lanes (the in-group rule is trivial at
two), more than one set a bank, the 64-cycle scrub, instance runs and ECO A,
reset in mid-traffic (only power-up with unknown tags), the restart index,
the vertex and code queues and the cluster back-pressure, flit contents, the
row bus and ``bat_free`` as the design times it (the model frees a slot at
retirement, the design when its last read is done). Four index values, three
groups a batch and three groups in flight were tried and cut, because none
finished within the five minutes.

Slice latency check
-------------------

``make latency`` runs a testbench of the slice alone
(``tests/latency/gfe_slice_latency_tb.sv``) in the simulator. It measures the
latency that the specification bounds (section "Reuse in the slice") as the
number of clock edges from the edge at which a batch-buffer macro samples
the read of a batch's word to the first edge at which a vertex-list macro
samples a write. The check fails above 8 cycles, and when the written word
does not hold the batch's vertices.

The stimulus is one strip batch of the indices 8, 17, 26 and 35, which fall
on tag banks 0 to 3 and so meet no bank conflict. The batch is sent to the
idle slice as soon as the first slot is returned after the tag scrub, with
its descriptor, line and expected vertices from the reference model. Because
the batch is a single group, its vertex word is written when the batch ends
and is not held for a later group. The check does not measure a group that
spans two words (counted from the read of the second), a batch of 32-bit
indices, or the first group after an epoch wrap, which waits for the scrub.

Both edges are taken at the macro pins, which the testbench reaches by
hierarchical paths. The sign-off testbench must not reach inside the design,
so the check runs on its own, and in CI as ``gfe_slice.latency``. It also
fails when the read is not seen within 300 cycles of reset, when no write
follows within 100 cycles of the read, or when the run ends unmeasured. The
log holds ``FIGURE latency_cycles`` with the count, and its last line is
``LATENCY PASS`` with the count or ``LATENCY FAIL`` with the reason. On the
RTL of commit a92c677 it failed with 9 cycles, and it reads 8 since the group
register takes the word from the memory (run r14).

Four-state check
----------------

``make fourstate LEVEL=gfe_slice`` (or ``gfe_top``) runs a short check of the
level in the four-state simulator, from a start in which every register and
memory is unknown. The check applies reset, sends a burst of traffic, resets
the core again in mid-traffic and sends a second burst. From the end of the
first reset it fails on any cycle in which a control output is unknown, and
it fails when a burst does not finish, because a control register that turns
unknown inside the block can stall it without reaching a port. The last line
of the log is ``FOURSTATE PASS`` or ``FOURSTATE FAIL`` with the level.

.. list-table::
   :header-rows: 1

   * - level
     - traffic
     - outputs checked
   * - slice
     - a list, a strip with restarts, a continued fan with its start state,
       an instanced list and its replay, a 32-bit list
     - ``bat_free``, ``clu_valid``, ``ret_valid``, ``scan_out`` in every
       cycle, and ``bat_free_slot``, flit bits 191:176 and ``ret_prims``
       while their valid is high
   * - top
     - the same topologies as draws, a draw of no indices, a ring write and
       reads, a ring reset alone
     - every valid and ready output, ``ring_out_valid`` and
       ``ring_out_data`` at each ``ring_clk`` edge, ``scan_out``, and the
       request addresses, flit bits 191:176 and record bits 63:8 while their
       valid is high

A check that must fail is run with ``FOURSTATE_PATCH``, which patches a copy
of the RTL first. ``tests/cases/gfe_slice_credits_no_reset.patch`` takes the
reset off the slice's credit count, which leaves ``clu_valid`` unknown.
``tests/cases/gfe_slice_stage_lookup_no_reset.patch`` takes it off the lookup
mask of the slice's stage register, which stalls the slot stage from the
first cycle after reset with no unknown port. Both fail at both levels.

Two constructs of the reuse pipeline are written so that this check can pass.
The lookup mask of the stage register is reset, because the slot stage reads
it while the register is empty. The slot stage selects a lane's bank result
in AND-OR form rather than by an index taken from an empty result queue,
since an unknown index gives an unknown result even when every entry it
selects between is 0.

Scan shift check
----------------

``make scanflush LEVEL=gfe_slice`` (or ``gfe_top``) shifts patterns through
every scan chain of the level's placed database (``5_place``) in the
simulator. An ECO's build has only its final database, so the ECO
revisions' runs read ``8_final`` (``CHECK_STAGE=8_final``, which the
floorplan check takes too); fill and decap cells are left out of the
netlist there. ``tests/scan/chains.tcl`` follows each chain in the database from
its ``scan_in`` port through SI and QN to its ``scan_out`` port, across the
buffers and inverters that the repairs put in, and writes the chain list and
the netlist. Every SDFH stage inverts, and so does every inverter on the way,
so the list gives each chain's stages and inversions. Cells run on the kit's
models and the SRAMs on ``macros/``. The top runs the slices' own placed
netlist, not a shift model, so its chains 0 to 7 pass through 8 slices each
and the slice is listed and checked first.

The testbench holds ``scan_en`` high and ``rst_n`` inactive, runs every clock
at the 10 ns shift period (``ring_clk`` takes the same clock) and leaves the
functional inputs open, so they float to unknown. Each chain gets a walking
one, a walking zero, alternating bits and then random bits, each chain with
its own offsets and seed, for as many cycles as the longest chain plus 224.
After its length in cycles, each ``scan_out`` must return exactly what went
in, inverted when the chain's inversions are odd. The log gives each chain's
length and PASS or FAIL and ends with ``SCANFLUSH PASS`` and the level, or
``SCANFLUSH FAIL``.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - stages
     - shift cycles
     - run time
   * - slice
     - 0 to 7 on ``clk``
     - 1,493 or 1,494
     - 3,020
     - 11 s
   * - top
     - 0 to 7 on ``clk``, through the 8 slices
     - 14,963 to 14,979
     - 29,990
     - 1 min, slice included
   * - top
     - 8 on ``ring_clk``
     - 267
     - 29,990
     - (same run)

A check that must fail is run with ``SCANFLUSH_EDIT``, a script that edits
the database after its chains are listed and before the netlist is written.
``tests/cases/scan_enable_cut.tcl`` ties the SE pin of the middle scan flop
low, as if the ``scan_en`` tree missed it. The chain still traces, so only
the simulation sees the flop capture its D input. It fails at both levels.

The check follows the chains that the database holds, so it proves that they
shift, not that the stitching picked the order the floorplan plans. The
floorplan check counts the chains and their flops. The capture cycle is not
simulated.

SLVT share
----------

The floorplan check (``make check-floorplan``) also counts the SLVT cells
among all standard cells of the placed level, taps, fill and decaps left
out, and fails above 25%. ``tests/cases/gfe_slice_slvt_third.tcl`` swaps
every third cell that has an SLVT twin, which gives the slice 39.4%, and is
run as ``GFE_EDIT=tests/cases/gfe_slice_slvt_third.tcl make check-floorplan``.
The placed slice has 8.9% (6,273 of 70,408 cells) and the top 2.7% (2,678 of
98,452, slices not counted), at commit 521107f.

Port-register clocks
--------------------

``make portclock LEVEL=...`` reads the final layout and the flow's extracted
wires, one corner a session, and prints the mean clock arrival over the
level's registers (its insertion delay). It then finds every register within
three logic gates of a port of the core clock, buffers and inverters not
counted, and fails if one lies more than 30 ps from the mean.
``tests/cases/port_clock_late.tcl`` puts four buffers before the clock pin
of one register that drives an output, and is run as ``PORT_EDIT=...``. On
the slice it fails at both corners (+93.9 ps at SS, +48.5 ps at FF).

.. list-table::
   :header-rows: 1

   * - level
     - insertion at SS / FF
     - port registers
     - farthest from the mean, SS / FF
   * - slice
     - 218.6 / 126.5 ps
     - 3,855
     - +18.1 / +14.8 ps
   * - top
     - 543.3 / 370.1 ps
     - 3,250
     - -13.0 / -14.9 ps

The figures are from record r25. The slice's farthest register is one of
``clu_data``, and the top's are those of ``clu3_data`` at SS and the
raster port's data at FF. On the layouts of commit f6c39c0 the top failed
at SS by 0.2 ps on one register of ``clu0_data``.

Flat timing
-----------

``make flat`` times the top's final netlist with every slice's own final
netlist under it and the slices' extracted wires read at their instance
paths, one corner a session, with the top's functional constraints. The
wires are read ahead of the constraints, as sign-off reads them, so that the
port reference register is picked on the extracted clock tree. It
fails on a negative setup slack at SS or a negative hold slack at SS or FF.
The port budgets then count from the mean over all 122,518 registers (record r25), the
slices' included, where the top's own run counts the top's registers alone.
``FLAT_SDC=tests/cases/flat_setup_short.sdc`` adds 300 ps of setup
uncertainty and fails at -306.3 ps.

At commit 6645464 the check failed: -6.3 ps of setup at SS on the L2 return
data of row 0 (input port to the return buffer), and -8.3 ps of hold at FF
on ``scan_out[5]``. Run r13 c missed by 7.9 ps on the L2 return data
(record r13), and runs r14 c, r16 and r19, which share one top layout, by
1.8 ps on the L2 request ready.

The slice's timing views carry the slice's own on-chip variation, since
the setup arcs at its inputs otherwise leave out 5% of the paths inside it
(-16.0 ps on the row bus inputs in record r24). Flat timing also reads the
top's input paths up to 11 ps tighter at SS than the top's own timing, so
the routed stage gives the hold buffers of paths under 14 ps their SLVT
twin. In record r25 the check passes at +3.3 ps of setup and +3.3 ps of
hold on the base and +2.8 ps and +3.2 ps on the ECO A revision, and in
record r26 at +4.1 ps and +3.1 ps on the ECO B revision.

Free M7 tracks
--------------

``make free-tracks LEVEL=gfe_top`` reads every wire and via of the final DEF,
supply nets included, and fails on an M7 shape on or across a free track (at
0.144 um plus multiples of 0.192 um). ``tests/cases/m7_on_free_track.def``
has one wire on a free track and one across one, and fails on both. The
routed top has 47,957 M7 shapes and none on the free tracks (record r25).

Top drop with the slices' current on their pins
-----------------------------------------------

The sign-off command draws each slice's current at the nodes of its M6
supply pins nearest the slice's centre, so its drop at the top stands as a
``tool:`` item in ``signoff/pending`` (see the floorplan note, section
"Power grid"). ``make drop`` stands in for it. It runs the router's drop
analysis on the final top, with the sign-off run's power of every top cell
(``power/instances.tsv`` of the top's run), each slice at its own run's
power, and the feed points of ``signoff/gfe_top_bumps.toml``. That analysis
spreads an instance's current over the nodes of its supply pins. Layers take
the platform's resistance per square, and M8 and M9, which the platform
leaves without one, take M7's. The check fails if the worst instance pin on
either rail drops more than the top's 2%, and on a missing or unread input.

In record r25 it reads 1.22% on VDD and 1.13% on VSS. In run r16, over slice[1] the M6-M7 vias of each via column carry 2.4 to 3.8 mA
of VDD, against 0.02 to 46 mA in sign-off's analysis.
``DROP_EDIT=tests/cases/drop_sparse_m8.tcl`` keeps one M8 strap in four,
the pitch of run r10 c, and fails at 3.34% and 2.87%.

The check spreads a slice's current evenly over its pin nodes. In the slice
most of the current is drawn by the memories along its sides, so the real
spread is uneven, and the check does not model that. The slice's own drop
(0.70% in its own run) comes on top, against the 3% of the statement of
work.

Slot-update loop
----------------

``make slot-loop`` reports the worst setup slack at SS, on the final slice
with the flow's extracted wires, of every path from the registers that make
the lanes' miss bits (``held_lookup``, ``held_kind``, ``held_cross``) or from
the slot base to a register of the slot assigner, and fails under the 60 ps
that ECO A needs. The routed slice has had +61.1 ps (commit 9b2fa76), +58.0
ps (commit 521107f, whose placement moved with the ``scan_en`` leaves) and
+65.9 ps (commit f6c39c0), so the margin moves by several ps from one
placement to the next. With the flow's 65 ps reserve on the loop it reads
+115.2 ps (record r25).
``SLOT_LOOP_EDIT=tests/cases/slot_loop_slow.tcl`` puts a buffer after every
base bit and fails at +36.5 ps.

Surviving mutants
-----------------

The sign-off command's mutation check passes at both levels. These mutants
survive the top's testbench, with our reading of each:

- ``gfe_top_pkg.sv:126``, a constant of the list room's rounding. The room
  left in a slot is at least 225 indices (113 wide) while a list batch is at
  most 192 (96), so the rounding never decides a list cut. No output defined
  by the specification changes.
- ``gfe_resolve_pkg.sv:95``, one bit of a bank's set match of pending entry 3.
  A bank issues a tag read only while fewer than four misses are pending, so
  entry 3's match is never used while a lookup is compared.
- ``gfe_scrub_control.sv:22``, slice 3's scrub done at reset. Slice 3 then
  frees its slots early at its own ports, but every slice leaves reset in
  the same cycle and slice 3 gets its first batch after slices 0 to 2, so
  nothing changes at the top's ports. The slice's testbench is where it can
  be seen; the top's mutation run uses the top's testbench only.
- ``gfe_group_former.sv:422``, the quotient register of instance packing,
  which is read only with packing on; packing is tied off until ECO A.

The slice's testbench leaves one survivor, ``gfe_batch_buffer.sv:42``, a
reset stuck inactive in the logic of the batch buffer's upper-half flag. The
``reset`` run drives its reset in traffic in the cycle after a line, so the
slice takes the reset while that line is still being written. The mutant then
writes the line's upper half where the design drops it, and no port shows the
difference. After the reset every slot is returned, and a loading batch
rewrites all its lines before its first read. Only a replay of that slot
across the reset could read the word, and the interface does not allow one.

These are listed here as weaknesses of the testbenches, not as equivalent
mutants: none was proved equivalent.
