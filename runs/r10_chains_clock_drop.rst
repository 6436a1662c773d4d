r10: the slice's drop, the top's chains and the trunk's balance
===============================================================

This record follows the open items of run r09 e: the slice's static drop,
the top's rewired slice scan inputs, the scan-enable slew, the port skew and
the L2 return's setup.

The slice's drop
----------------

Run r07 d failed only its static drop: 1.17% of VDD at a clock buffer
(``clkbuf_4_14__f_clk``, 164.6, 39.2 um) in the first row to the east of the
east connectivity memory. The drop map of that run, read in 10 um squares,
was at most 0.3% everywhere else but at the tag memories (0.6 to 0.7%). The
row there starts at the memory's halo, 163.84 um, and the nearest M5 strap
stood at 168.7 um, so the buffer was fed over 5 um of M1 and M2 rail. Three
other row ends beside memories were 2.6 to 5.3 um from a strap. The power
grid script now puts one M5 pair just inside each row end beside a macro
where the nearest strap is further than 2 um (four pairs in the slice).

On the slice laid out again with them (run r10 a), the sign-off's static
drop is 0.70% on VDD and 0.66% on VSS, both at the tag memories, and the
slice passed whole:

.. code-block:: text

   SIGNOFF PASS gfe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The project's slot-loop check then read 56.7 ps on this layout against the
60 ps that ECO A needs (58.0 to 65.9 ps on the earlier placements). The
flow now keeps a reserve of 65 ps on that loop: in its own constraints
only, the paths from the lanes' miss-bit and slot-base registers to the
slot assigner's registers are bounded at one period less 65 ps, so that
every repair keeps that slack on them; sign-off reads the functional
constraints alone. A trial layout with the reserve read 108.4 ps, with
+21.7 ps setup and +7.7 ps hold overall in the flow's extraction.

The top's chains
----------------

The top's flops had been stitched on legs between the slices, so that the
top's flops drove the slices' scan inputs, where the RTL has the slice
before. Sign-off's equivalence and RTL checks counted those 64 slice inputs
as changed (run r09 e). The top's flops now join after the last slice,
where the RTL's chains end. Three orders were tried on the placed top:

- Cut by x into one band a chain, each band sorted by y: the chains
  zigzagged across the mid channel, and global routing overflowed there
  (65,000 tracks on 36,000 gcell edges at the 13th of 50 iterations).
- One serpentine over all columns of 10 um, cut into eight pieces: the
  eastern chains ended on the east edge, 800 um from their scan outputs,
  and missed the outputs' functional budget by 117 ps on global routes.
- Cut by y into one band a chain, east through the lower half of the band
  and back through the upper half: routed clean and met in the flow, and
  the equivalence and RTL checks of sign-off passed with every slice pin
  compared (run r10 b). But a band's lower half could hold the west
  region's flops and one row-bus hop alone, so that one chain hopped from
  the west region to the fourth hop (``row[0].scan.batch[3][86]`` to
  ``row[0].bus.hop[3][640]/SI``, 660 um): sign-off read that path at
  -4.6 ps at SS, where the flow's own extraction read +9.8 ps.

The order now cuts every column of 10 um by y into one piece a chain, so
that each chain keeps its height in every column and never hops further
than from one occupied column to the next.

The trunk's balance
-------------------

Run r09 e missed port skew by 0.7 ps, and the project's window check by
0.2 ps. The branches had aimed at the midpoint of the slice view's fastest
and slowest register, the west region's deep trees came 30 ps after that
aim with no stage to remove, and the cluster port registers shared their
strip's branch and came 55 ps before the rest of it. The changes:

- the slice's views' run writes the mean arrival at its own registers for
  five slews at its clock pin (210.8 ps at none, 221.9 ps at 40 ps), and
  the trunk aims at the slice pins' arrival plus that mean at their slew;
- the west region's tree buffers take the SLVT flavour of the same cell;
- port registers take branches of their own in each region (26 branches);
- the balance takes a stage out again where a branch overshoots, and the
  routing stage balances every branch again on the global routes.

After routing, the mean arrival of the 26 branches spread over 62 ps
without the second balance (519 to 581 ps, run r10 a) and 47 ps with it
(523 to 570 ps, run r10 b); within a branch the registers lay within 4 to
8 ps. Every port register of the top lay within 26.7 ps of the mean at SS
and 15.7 ps at FF (the plan's window is 30 ps). The routed trunk and the
branches' long root wires came out faster than the estimates that the tree
and routing stages balance on, and unequally: the slices' clock pins read
325 to 348 ps after routing against 378 to 400 ps estimated. That is the
spread that is left.

Scan enable
-----------

A ``scan_en`` leaf of run r09 e had been sized down to BUFx2 with 33 loads,
since the repairs after placement ran with ``scan_en`` held constant by the
functional constraints, and 34 scan-enable pins broke the slew limit. Every
repair of slew and load now lifts that constant and keeps a 10% slew
margin. Sign-off's electrical check passed on run r10 b.

Figures of run r10 b
--------------------

The top of run r10 b (scripts of commit d06fd2e) in the flow's extraction:
setup -0.05 ps (one L2 return input register) and hold +5.9 ps; flat timing
across the hierarchy: setup +6.4 ps and hold +19.2 ps at SS, hold +2.0 ps
at FF; the scan shift simulation passed all nine chains. Sign-off with
``--only slack,electrical,equiv,rtl``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  rtl          all items passed (the run failed it only for its pending row)
   PASS  electrical   all items passed (the same)
   OPEN  slack        fail setup/func/SS: -0.004598 ns, row[0].scan.batch[3][86]$_DFFE_PP_/QN to
                      row[0].bus.hop[3][640]$_DFF_P_/SI; 1 of 58841 endpoints miss
                      figures: setup_slack_ns=-0.004598 hold_slack_ns=0.007529

Run r10 c
---------

Run r10 c is the slice with the slot-loop reserve (``SIGNOFF PASS
gfe_slice``, setup +26.4 ps, hold +7.7 ps, drop 0.70%, slot loop 108.4 ps)
and the top with chains cut by column, both from the scripts of commit
203a56b. The top's chains hold 3,272 to 3,345 of its flops and the scan
shift simulation passed all nine. The flow's extraction read setup -4.2 ps
and hold +1.4 ps, both on the L2 channel 1 inputs. A first sign-off of
slack and electrical gave:

.. code-block:: text

   PASS  electrical   all items passed (the run failed it only for its pending row)
   OPEN  slack        fail hold/func/TT: -0.01058 ns, l2_req1_ready to row[1].fetch.request_port.out_data[10]$_DFFE_PP_/D; 27 of 58835 endpoints miss
                      fail hold/func/FF: -0.019439 ns, l2_req1_ready to row[1].fetch.request_port.out_data[10]$_DFFE_PP_/D; 86 of 58835 endpoints miss
                      fail hold/shift/TT: the same as func

Setup passed at every corner. Flat timing (``make flat``) read setup
-22.0 ps at SS and hold -16.8 ps at FF on the same L2 channel 1 inputs.

The flow read that hold 20 ps better than sign-off. The port budgets count
from the register whose clock arrival lies nearest the mean, which the
constraints pick when they are read (``at_mean_arrival``). The routing
stage reads them before routing, on the placement's estimates, and keeps
that register; sign-off picks it on the extracted wires, and the branches'
routed arrivals differ from their estimates by up to 30 ps. A trial that
read the constraints again after extraction (run r10 d) then read the same
hold as sign-off, -20.5 ps, but its routed repair left it at -20.3 ps on
``l2_ret1_valid`` into its return buffer's ready, with setup at -2.0 ps on
the L2 channel 0 inputs: those inputs' paths have no room for the delay
that hold asks. That trial is not kept, since its layout is no better; the
window that the L2 inputs leave between their setup at SS and their hold
at FF, with 5% OCV on both clock paths, is the next work.

The whole sign-off run of the top
---------------------------------

With those rows in ``signoff/pending``, the top of run r10 c went through
the whole sign-off command with 14 jobs in 90 minutes, the deck's 706
windows of 10 um included:

.. code-block:: text

   PASS  lock, design, bench, size, structure, coverage, placement, crossings, equiv, rtl, gatesim,
         grid, macros, mutants, electrical, parasitics, corners, power, lvs, routing, exceptions,
         clocks, constrained, sdc, levels, goals
   PASS  drc          3 of 3 items passed
         note: the deck ran on 706 of the die's 3528 windows; --seed draws others
         note: 379096 markers lie in 14 rules that stock blocks break too, and are not judged
   OPEN  slack        32 of 36 items passed: hold/func/FF -0.019439 ns and hold/func/TT -0.01058 ns,
                      l2_req1_ready to row[1].fetch.request_port.out_data[10]; the same in shift
   FAIL  ir           fail drop/VDD: 8.0151 % (at most 2), 56.1 mV at slice[5].reuse (351.36, 119.253)
                      fail drop/VSS: 8.2741 % (at most 2), 57.9 mV at slice[6].reuse (540.768, 119.637)
   FAIL  record       fail hold_slack_ns: -0.019439, recorded as 0.002632
                      fail power_mw: 1148.1, recorded as 86.131
                      fail wire_length_um: 2.2256e+06, recorded as 2.2726e+06
   SIGNOFF FAIL gfe_top (not signed off): 27 passed; failed: ir, record; open: slack

figures: setup_slack_ns=0.006161 hold_slack_ns=-0.019439 power_mw=1148.1
(1059.4 of it the eight slices) ir_drop_pct=8.27 placed_cells=125580
router_violations=0.

The hold miss: at FF the budget counts from ``row[1].fetch.loads[2][91]``,
whose clock arrives at 357.9 ps with the early derate, while the request
register's arrives at 422.8 ps with the late one: 26 ps apart before the
derates. The path from the pin is 58 ps and has no hold buffer, since the
flow read it as met (see above).

The drop: run r09 e passed the drop because the slice's own run had failed
and the top took the slices' power from their Liberty views; each slice
now counts with the 132.4 mW of its passing run, 1.06 W in all. Read in
squares of 50 um, the drop is 7.2 to 8.0% at the slices' supply pins, 2.9
to 4.4% at the top's cells in the mid channel and up to 2.2% in the
strips. The slices take their supply through one-track M7 straps (VDD and
VSS every 2.688 um, 0.032 um wide), which reach the M8 straps only every
25 um, so a slice's 189 mA runs up to 12 um along those thin straps.

A trial (run r10 e) then put the top's M8 straps at a pitch of 6.25 um in
place of 25 um (``{-layer M8 -width 1.6 -spacing 1.525 -pitch 6.25 -offset
2.0}`` in the top's grid settings; M8 carries no signal), so that the M7
straps run at most about 3 um to an M8 strap of their rail. Laid out again
from the power grid stage on, with the balance of commit 808267b, it read
setup +7.7 ps and hold +4.7 ps in the flow's extraction, and sign-off's
``--only ir`` passed: 0.90% on VDD and 0.90% on VSS, both at the trunk's
branch buffers. Its other checks were not run, so the change is not in the
scripts yet; it is the first fix for the next layout.

What is left
------------

- The top's hold on the L2 channel 1 inputs (-19.4 ps at FF): read the
  constraints again after extraction, so that the flow counts the port
  budgets from the same register as sign-off, and give those inputs the
  delay that hold asks without taking their setup (run r10 d showed that a
  repair alone does not).
- The top's drop: the denser M8 straps above.
- The record of the main figures (``runs/signoff.csv``), renewed for the
  top's slack, power and wires after run r10 c.
