r23: the ECO B revision with SLVT hold buffers on tight paths
=============================================================

Record r21 left the ECO B revision with one failing own check: flat timing
missed setup by 0.01 ps at SS on one endpoint, from ``l2_req0_ready``
through two LVT hold buffers into ``row[0].fetch.request_port.out_valid``.
The base misses on the same endpoint by 1.8 ps (run r19). The top alone
keeps +4.6 ps on it in the flow, so flat timing reads this input path
4.6 ps tighter at SS than the top alone, and the L2 return inputs about as
much (+5.1 ps against +0.5 ps).

Cause and fix
-------------

Flat timing picks its port reference register over the slices' registers
too, and that register's clock arrives later at SS and earlier at FF than
the top's own reference, so the input window closes from both sides. On
this endpoint the window has room at FF: hold is +10.9 ps in the flow and
+7.0 ps flat. Hold buffers that cannot come out can still be made faster
without moving a wire, since an SLVT buffer has the footprint and pins of
its LVT twin.

A trial in flat timing on the record r21 layout, one cell at a time:

.. code-block:: text

   swap to SLVT               setup at SS    hold at FF
   none                         -0.01 ps      +6.95 ps
   hold58709 (last buffer)      +3.59 ps      +5.90 ps
   _129012_ (AO221) as well    +10.92 ps      +4.42 ps

The ECO B stage now ends with the step ``hasten_hold_buffers``: each path
under 6 ps of setup at SS walks back from its endpoint through its hold
buffers, as the base's hold buffer trim does, and each LVT buffer takes its
SLVT twin as long as the endpoint keeps the 6 ps hold margin at FF. The walk
stops once the path reaches the 6 ps. The reserve of 6 ps is
``flat_port_reserve`` in the top's settings.

Layout
------

``make eco-layout ECO=eco_b THREADS=4`` on the closing base (the final
databases of commit ``eb00f75``, whose top DEF equals run r19's):

.. code-block:: text

   targets that differ: 245
   patch: 120 gates and 11 flops copied, 18 nets re-driven, 3 pins moved, 10 targets rewired
   dead gates swept: 59
   eco: routed repair round 1: setup -77.5 ps, hold 4.4 ps
   worst slack max 4.57
   worst slack min 5.87
   hold buffer flavour: 16 buffers made SLVT
   worst slack max 6.03
   worst slack min 5.87

Up to the new step the stage gave record r21's figures. The 16 buffers are
the last hold buffer of the request port path and of 15 L2 return inputs.

Own checks
----------

Run in the ECO's copy on its final database (``CHECK_STAGE=8_final``):

.. code-block:: text

   flat slow: 122512 registers, worst setup slack 1.4 ps
   FLAT PASS slow
   flat fast: 122512 registers, worst hold slack 2.0 ps
   FLAT PASS fast
   FLOORPLAN CHECK PASS      slvt_share 11.6% (14558 SLVT of 125368 cells)
   FOURSTATE PASS gfe_top
   SCANFLUSH PASS gfe_top
   PORTCLOCK PASS slow
   PORTCLOCK PASS fast
   FREETRACK PASS

.. list-table::
   :header-rows: 1

   * - figure
     - record r21
     - this record
   * - flow setup at SS (ps)
     - +4.57
     - +6.03
   * - flow hold at FF (ps)
     - +5.87
     - +5.87
   * - flat setup at SS (ps)
     - -0.01
     - +1.4
   * - flat hold at FF (ps)
     - +2.0
     - +2.0
   * - SLVT cells in the top
     - 14,542
     - 14,558

The step runs only in the ECO B stage. The base top (run r19) and the ECO A
revision, whose top is the base's layout, keep their flat misses.

Whole sign-off run
------------------

In the ECO's copy at commit ``cd513e7``:

.. code-block:: text

   signoff run signoff/gfe_top_eco_b.toml -j 6 --record
   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 4.219 % (at most 2), 29.5 mV at slice[1].reuse (351.36, 297.207)
         fail drop/VSS: 3.9167 % (at most 2), 27.4 mV at slice[6].reuse (540.768, 119.637)
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF OPEN gfe_top_eco_b (not signed off): 28 passed; open: ir; not applicable: lock, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - record r18 (sign-off)
     - this run
   * - setup at SS (ps)
     - +3.6
     - +5.0
   * - hold at FF (ps)
     - +5.5
     - +5.5
   * - cells added / moved / resized
     - 175 / 5 / 32
     - 175 / 5 / 48
   * - power (mW)
     -
     - 1,150.5

The run wrote its 24 figures to ``runs/signoff.csv`` under
``gfe_top_eco_b``. ``make drop DROP_CONFIG=gfe_top_eco_b`` on its power
reads 1.28% on VDD and 1.27% on VSS and passes. ``make eco-views
ECO=eco_b`` wrote the revision's hand-off set again.

The first start of this run, beside the ECO A top's run of record r22, was
stopped by the kernel for memory when both solved their drop at once. The
second start ran beside that run's DRC and the CI run, and took 201
minutes.
