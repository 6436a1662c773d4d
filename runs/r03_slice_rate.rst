r03: rate of the slice output
=============================

A slice-level development run fed 16-bit grid-mesh list batches to the slice
with prompt credits and measured groups resolved per cycle.

With the first output side, a batch was resolved into one connectivity macro
and drained afterwards. Draining takes about 1 + V/5 + N/8 cycles for N codes
and V vertices, about 37 cycles for a 192-index batch against 24 to resolve,
so the slice ran near 65% of the full rate. Any scheme that writes and then
reads every code through a 64-bit single-port macro has no slack at the full
rate. The output was changed to stream (design review row C1).

.. list-table::
   :header-rows: 1

   * - mesh width
     - streamed, 8 lanes, ideal upstream
     - streamed, 8 lanes, real pipeline
     - streamed, 4 lanes, real pipeline
   * - 16
     - 100%
     - 75%
     - 75%
   * - 33
     - 96.0%
     - 84.7%
     - 98.3%
   * - 65
     - 96.0%
     - not run
     - 98.0%

At 8 lanes with an ideal upstream, widths 33 and 65 were link-bound at 25
flits for 24 groups, which led to ten 16-bit values a vertex flit (review
row T5). With the real pipeline the resolve stage lost about four cycles a
batch. At 4 lanes every even width (8, 16, 32, 64) ran at exactly 75%, with
either bank hash tried (x[2:0] and x[2:0] xor x[5:3]), so the cause lies in
the pipeline, not in bank conflicts. Both go back to the resolve stage.
