Design review
=============

The plan was reviewed before any design work by reviewers who had only the
statement of work and the plan. They worked concrete cases through it and
reported each fault with its failing case. A second review of the plan and the
statement of work followed, again by reading alone. The table keeps every
finding, the fix that the specification now carries, and the test or run that
covers it. A covering entry names a run of the testbench (``+test=NAME``) or a
check of the flow. Its status in the current revision is in the README.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Six lines of a 192-index list batch reach one slice on consecutive
       cycles. The single-port batch buffer takes 256 bits a cycle, so a row
       delivers 16 indices a cycle and the block runs at half rate.
     - serious
     - Index fetch requests the open batches' lines of a row in turn. A slice
       holds the upper half of a line and writes it on the next cycle.
     - top ``workload`` (``index_rate_pct``); assertion in index fetch that
       no slice gets lines on consecutive cycles
   * - R2
     - A strip cut at 255 after a restart at index 100 counts its winding from
       the draw start and flips every triangle. A fan after a restart reuses
       the draw's first index as centre. Refetching the carried indices costs
       12 to 20% of the rate.
     - serious
     - Index fetch scans restarts in draw order and sends each continued batch
       its start state (parity, carried indices) after the fact. The
       assembler waits for it. No line is fetched twice.
     - top and slice ``strips`` and ``fans`` runs, restarts before, at and
       after a cut, odd and even
   * - R3
     - A 16-bit strip resolves 8 triangles a cycle. At three slots each the
       192-bit link is full before any vertex is sent (60%).
     - serious
     - Strips and fans are sent as a code stream, one code a triangle after
       the start triangle. The link-bound rate of each topology is stated.
     - ``strips`` and ``fans`` runs print their rates
   * - R4
     - An instanced 36-index draw cut into one batch per instance refetches
       its lines and sends one record per instance (56%).
     - serious
     - A draw that fits one slot is loaded once per slice (one line may write
       every slice of a row) and replayed in runs of instances, each run one
       batch.
     - top and slice ``instanced`` runs with their rates
   * - R5
     - The tag macros have no reset. After ``rst_n`` a replayed draw hits a
       stale entry. After power-up the four-state run shows X on the slot base
       and ``clu_valid``. An epoch wrap gives a false hit.
     - serious
     - All 64 sets of the eight banks are written invalid after each reset and
       at each epoch wrap, before any lookup of the new epoch. ``bat_free``
       returns no slot until the reset scrub is done.
     - ``replay`` and ``reset`` runs; ``epoch`` run; four-state run after
       reset
   * - R6
     - Group G+1 reads the tags a cycle before G's misses are written, so two
       vertices of a 65-wide grid get second slots and every later code
       differs from the in-order result.
     - serious
     - Each bank keeps its misses until their inserts land. A lookup that
       matches the latest one on its set takes that lane's slot.
     - Murphi model of the reuse pipeline; ``workload`` and ``conflict`` runs
       against the reference model
   * - R7
     - ``rst_n`` alone with L2 lines and cluster flits outstanding shifts
       every later return and overfills the cluster. A ring write during a
       core reset is lost.
     - serious
     - ``rst_n`` resets the whole core clock domain of the chip, L2 and the
       cluster receivers included. The ring-to-core update is a level request
       held until acknowledged, and is sent again after either reset.
     - ``core_reset``, ``ring_reset`` and ``ring_write_in_reset`` runs, each
       with an access in the first cycle after the reset, resets that fall
       between clock edges, pulses shorter than a cycle, both resets in turn
       and ring resets soon after a write
   * - R8
     - ECO A puts a 30 to 55 ps gate on each lane's miss bit, in a loop whose
       60 ps margin was stated before OCV and extraction.
     - serious
     - The margin is stated at sign-off conditions. The instance-mask gate is
       in the base loop with its input tied inactive.
     - slot-loop path group in the run record; ECO A sign-off
   * - R9
     - With registered ready, the raster and L2 request outputs send a valid
       only every other cycle, or send a batch twice.
     - serious
     - On ``l2_req<r>`` and ``rast`` the ready pin moves the read pointer of
       a two-entry output stage. ``draw`` registers its ready behind a
       two-entry skid buffer, and ``l2_ret<r>`` decodes its ready from
       registers behind a plain input register.
     - ``random`` run with random valid and ready on every port; port timing
       at sign-off
   * - R10
     - Every macro has its pins on its west edge in R0, so flipping the east
       column turns all side macros' pins against the slice edge.
     - serious
     - West column mirrored (MY), east column R0.
     - floorplan check (orientation by side)
   * - R11
     - The slice was sized without halos and lands at 76% utilization.
     - serious
     - Core = macros + halos + cells / 0.55, set from the first synthesis.
     - floorplan check (utilization)
   * - R12
     - Only two of six outer-edge macros touch the edge. The rest sit up to
       100 um inside, about 50 ps on the ``clu_*`` path.
     - minor
     - Side columns ordered from the outer edge inward. The slice's ``clu_*``
       budget is derived from the farthest macro.
     - slice port timing at sign-off

A reviewer also estimated that a west-fed trunk balanced at SS opens by about
22 ps at FF against the 30 ps port-register window. No failure was shown. The
trunk is balanced by cell stages, and the sign-off check of clocks covers it.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Two batch buffers of one batch each cannot cover the L2 latency. A
       macro waits L cycles, fills in 12 and is read for 24, so the rate is
       at most 48/(L+36), 50% at L = 60.
     - serious
     - A macro holds four 16-bit batches (eight slots a slice), freed one by
       one with ``bat_free``. The L2 latency that the rates assume is stated
       (40 cycles), and 64 lines may be outstanding per channel.
     - top ``workload`` with the 40-cycle L2 model
   * - S2
     - 80 instances of a 200-index draw replayed as one run of 10 instances
       need 2,000 slots. The slot counter passes 255 and overwrites vertices.
     - serious
     - Replayed indices count toward the 255 slots. A run holds
       floor(255 / count) instances, and each run is a batch.
     - ``instanced`` runs with counts near 255 and many instances
   * - S3
     - L2 returns two lines for one slice on consecutive cycles after
       delaying the first. The slice has no per-line ready and loses half a
       line.
     - serious
     - A return whose destination slices overlap the previous cycle's is held
       one cycle through the return skid buffer.
     - top ``random`` run with bunched L2 returns
   * - S4
     - ECO A must pack the next instance into free lanes and give lanes their
       own epochs, which needs a rotator and an epoch bit per queued lookup,
       far more than 60 gates.
     - serious
     - Packing and a per-lane epoch, carried through lookups, pending misses
       and inserts, are built into the base with the packing control tied
       off. ECO A releases it.
     - ECO A bench; base runs with the control tied
   * - S5
     - A batch already loaded starts its lookups while the epoch-wrap scrub
       runs and hits a stale entry of the old epoch 0.
     - serious
     - At a wrap the first group of the new epoch waits until the old
       epoch's lookups and inserts are done and every set is invalid. The
       epoch is 8 bits so that a short run reaches the wrap.
     - ``epoch`` runs at both levels
   * - S6
     - A strip of 510 indices cut at 255 gives the second batch 257 vertices
       with its two carried ones.
     - serious
     - Strip and fan batches hold at most 253 own indices. Slots 0 and 1 of a
       continued batch are reserved for the carried vertices.
     - ``strips`` and ``fans`` runs with draws longer than two batches

Changes after the reviews
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - A batch resolved into one connectivity macro and drained afterwards
       reads 8 codes a cycle. A 192-index list batch with 60 vertices takes
       about 37 cycles to send against 24 to resolve, so the slice runs near
       65% of the full rate. Any scheme that writes and then reads every code
       through 64-bit single-port macros has no slack at the full rate.
     - serious
     - Batches stream while they are resolved. Vertex and code queues span
       both macros of their kind as two banks. The header carries no counts,
       and the last primitive flit is marked.
     - slice ``workload`` rate; top ``workload`` (``index_rate_pct``)

Review of the top's layout changes
----------------------------------

The wider outline, the clock trunk with its register branches, the copy of
the row bus's first line for the restart scan and the spare cells were
reviewed in the same way, against the statement of work, the plan and the
floorplan note. The rows give each finding and what we did with it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - L1
     - The branch means (576 to 629 ps at SS) put the mean over all
       registers at 601 ps or more, not 555 ps, so the port registers on
       the west branches would lie 62 to 74 ps from it.
     - serious
     - No fault in the layout. The branch means are the clock tree stage's
       estimates, with clock wires taken at M5's resistance; 555 ps is the
       mean on the routed and extracted top. The note now says which stage
       each figure comes from.
     - ``make portclock`` on the final top (27.2 ps at SS, 17.2 ps at FF)
   * - L2
     - The two west branches (13,475 registers) come out 32 and 44 ps late
       with no delay stage, beyond the half-stage rule, and their lateness
       is mostly wire.
     - serious
     - Fixed. The west region's trees take the SLVT flavour of the same
       buffers, come in before the aim, and are balanced by one stage like
       the other branches; the routing stage balances every branch again on
       the global routes.
     - the tree stage's and routing stage's branch reports; ``make
       portclock``
   * - L3
     - The branches aim at the slice pins plus the midpoint of the view's
       insertion (213.5 ps at SS), while the slice's port budgets count
       from its mean register arrival (224.6 ps), so registers beside the
       slices aim about 11 ps early.
     - minor
     - Fixed. The slice's views' run writes the mean arrival at its own
       registers for five slews at its clock pin, and the trunk aims at the
       slice pins' arrival plus that mean at their slew.
     - flat timing; the tree stage's branch report
   * - L4
     - The note claimed the slices stand on the sites and called the
       centre of the slice array the die's centre; row 0 is 0.12 um off the
       top's rows, which leaves a part row in the mid channel.
     - minor
     - The note is corrected. The slices stand on the M5 tracks, as the
       plan's outline did; the part row holds no cells.
     - floorplan check
   * - L5
     - The spare flops take D from their own QN and toggle every cycle,
       which contradicts "every input tied".
     - minor
     - Kept, and the note says so. A spare flop then starts and ends a
       timed path like any register; 72 such flops toggle in the block.
     - sign-off ``constrained`` and ``power``

Review of the specification
---------------------------

The specification, with its changes to the plan, was reviewed in the same way
by a reviewer who had only the statement of work, the plan and these
documents.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - In the group 0, 1, 520, 1, 521, 520, 1, 2 the value 521 evicts 1 from
       its set, so the last 1 is a miss. A rule that lets equal lanes share a
       slot gives it slot 1 and every later code differs.
     - serious
     - Each lane takes the result of the nearest earlier lane on its bank and
       set. A lookup takes the latest pending insert of its epoch.
     - ``conflict`` runs at both levels with evicting values in one group
   * - T2
     - A continued batch frees its slot before its start state arrives. The
       next continued batch in that slot then takes the late start state,
       and the first one waits for ever.
     - serious
     - Start states apply to a slice's continued batches in order. A slice
       holds at most eight batches that have not retired.
     - ``strips`` and ``fans`` runs with start states long after the lines
   * - T3
     - A core reset shorter than a ``ring_clk`` cycle is never seen by the
       ring side, so no update comes and ``draw_ready`` stays low.
     - serious
     - The core holds a level that asks for an update until it takes one.
     - ``core_reset`` run with a three-cycle reset
   * - T4
     - A draw whose base is not line-aligned fetches the line at every batch
       boundary twice, 6/7 of the rate at the full L2 rate.
     - minor
     - None in this revision. The cost is stated in the specification. Cutting
       the first batch at a line boundary would remove it.
     - not covered; the workload run uses aligned draws
   * - T5
     - A wide grid mesh needs 66 vertices in a 192-index batch, 25 flits in
       24 cycles at five values a flit, so the slice is link-bound at 96%.
     - serious
     - A vertex flit of a 16-bit batch carries ten values, 18 flits a batch.
     - ``workload`` runs with wide grid meshes
   * - T6
     - ``VERT_BUDGET`` of 1 with ``EST_STRIP`` above 128 gives strip batches
       of no index.
     - serious
     - A strip or fan batch holds at least one index.
     - ring register run with extreme values
   * - T7
     - With ECO A, a packed group can hold lanes of epochs 255 and 0, and no
       order of scrub and group is right for both.
     - serious
     - A group never spans an epoch wrap.
     - ECO A bench
   * - T8
     - 64 outstanding lines cover 62 cycles of L2 latency, not 64, because of
       the port registers.
     - minor
     - The figure is corrected.
     - none needed
   * - T9
     - Instanced runs of 1 to 3 indices need more than 64 queue words, so the
       claim that a queue holds more than one batch is wrong.
     - minor
     - The claim is limited to continued batches, which need at most 33
       words. Other batches stream through.
     - ``instanced`` runs of one to three indices
   * - T10
     - The order queue entry as written has no first instance, which the
       batch record needs.
     - minor
     - The entry holds it.
     - ``instanced`` runs check the records
   * - T11
     - Two batches of one slice in the same batch-buffer macro keep it busy
       every cycle at the full rate.
     - serious
     - The distributor alternates a slice's batches between the two macros
       where it can.
     - top ``workload`` rate

Review of the shortened slice pipeline
--------------------------------------

We reviewed the slice's 8-edge pipeline, in which the group register is
loaded from the batch buffer's output register in the cycle after the read,
together with the tie module of the packing control and the stage table of
the specification. Each suspected fault was run as a directed case on the
slice.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - P1
     - A batch of one index and 255 instances is followed by a batch of
       the indices 8, 17, 26 and 35 on tag banks 0 to 3, which starts epoch
       0. Its group waits in the stage register for the wrap scrub, and the
       vertex-list write comes 73 cycles after the batch-buffer read, where
       the latency statement allowed 8.
     - minor
     - The timing is as designed. The specification now names the first
       group after a wrap among the exceptions.
     - ``epoch`` runs for the slots; the latency check measures no wrap

The other cases held. The slice testbench's runs and 600 further runs (60
seeds of each run kind) passed, and they reach a word that arrives while the
window holds an older partly used word, groups that span the window word and
the arriving word, back-to-back batches, instanced replays, short tails, a
stall in the arrival cycle, the wrap hold, and 32-bit, restart and continued
batches. Directed runs of the slice alone gave 8 cycles for a group in one
word, a group that spans two words and 32-bit indices, and the edges of the
stage table. At synthesis the worst path from a batch-buffer macro through
the rotation to the group register has +29.5 ps with ideal clocks (+49.7 ps
to ``head``, +308 ps to the window register), and the netlist keeps
``u_pack_tie`` with its tie cell and the packing registers.
