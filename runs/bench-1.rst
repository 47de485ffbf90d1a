bench-1: first bench, coverage and mutant runs on the full RTL
==============================================================

The top-level bench and the reference model were written from the interface specification
alone, beside the RTL and without reading it. On the first complete RTL all
ten runs passed against the model, cycle-exact, after one change of the specification that
all three followed (status word at tl + 36).

Run with ``signoff run signoff/crepe_tip.toml --only lock,design,bench`` and ``--only
mutants,coverage`` (report excerpts)::

    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        13 of 13 items passed, 15 s
    figures: bench_frame_cycles=4131 bench_latency_excess_cycles=20
    PASS  coverage     3 of 3 items passed, 18 s
    PASS  mutants      2 of 2 items passed, 72 s

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - bar
   * - lines covered
     - 100 %
     - 90 %
   * - branches covered
     - 99.6 %
     - 90 %
   * - mutants caught, all modules
     - 29 of 30
     - 26 of 30
   * - mutants caught, control logic
     - 19 of 20
     - 14 of 20
   * - largest frame cycles (first pixel to status word)
     - 4,131
     - 4,352
   * - latency minus W, every pixel
     - 20
     - 21

The branch not covered is the ``test_mode`` bypass in the reset synchronizer, which function
mode holds at 0; it is exercised by the scan shift simulation instead.

Survivors, and why no test catches them (by reading the RTL, not proved):

- ``u_tracker.lane_sum`` of the centre lane, bit 23, stuck at 0 in the peak scan's multiplexer.
  The scan starts from the centre lane's sum, and a later lane must be strictly larger to win,
  so a smaller copy of the centre's own sum can never change the peak.
- The reset of ``u_config.frame_tracker_enable``: every accepted frame start reloads it before
  any frame reads it.

Earlier survivors found by the bench's author with another draw (``--seed 2``, 28 of 30 and 20
of 20) led to a new case in the ``frames`` run: a frame start on a frame's second pixel, which
must be refused.

Not run here: gate simulation (no netlist then), LANES = 5 in the bench, frames over 4,096
pixels, reset edges inside a setup or recovery window.
