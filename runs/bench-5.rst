bench-5: the tracker's fit on an axis on which the peak is not offset
=====================================================================

The sensor readout applies only the integer part of the offset, so a residual of up to half a
pixel on either axis is ordinary input. Up to commit b67e432 an off-centre peak set the shift
target of both axes to 1024 x the peak lane's offset. On the axis along which the peak is not
offset that target is 0, so the registration of that axis decayed to 0 by a quarter a frame.
A hot spot with band B 0.30 px right of band A and 0.50 px below it peaks at the lane below the
centre in every frame, and its shift ended at (0, 511), where s_x should be near 300.

Commit b5cf0d9 mended the RTL and the model. Such an axis now takes the parabola fit of the
centre row or column, and a degenerate fit gives half a pixel toward the larger neighbour
(interface specification, Tracker). This run adds the bench cases for it, brings the ``sums``
run's expectation, the five-lane edge-peak check and the specifications to the new rule, and
answers the survivors.

Changes
-------

.. list-table::
   :header-rows: 1

   * - file
     - change
   * - ``tb/tip_bench_pkg.sv``
     - ``parabola()`` takes the new rule and ``fit_case()`` names its cases; both sit with
       ``approach()`` in one section that the ``tracker`` and ``sums`` runs share
   * - ``tb/tip_bench_pkg.sv``, ``sums``
     - ``bright_update()`` fits every axis on which the peak is not offset. Frame 2 now
       expects peak 5 and s (334, 55), where the old rule gave (334, 12). The 36-bit wrap
       of frame 1 would now give peak 7 s (-128, 256)
   * - ``tb/tip_bench_pkg.sv``, ``tracker``
     - the five-lane edge-peak check expects the other axis to move a quarter of the way to
       the fit of the centre row or column, from the scene's own sums, instead of toward 0
   * - ``tb/tip_bench_pkg.sv``, ``tracker``
     - seven table frames at edge peaks whose centre row or column fit is degenerate, or not
       (below); a hot spot from reset (below); one frame of bright stripes over the frame
       limit (below)
   * - ``tb/mutant_proofs/config_tracker_enable_reset.*``, ``run_proofs.sh``
     - the lemma takes the pending height's width from the package and has the tasks
       ``proof_8k``, ``reach_8k`` and ``bad_8k`` (Survivors, below)
   * - interface specification
     - Tracker gives the fit of an axis on which the peak is not offset, with its table of
       cases, once, in place of the rules for a peak at the centre and elsewhere. Blocks and
       Status word say where crepe_tip's outputs differ from release 1.2's and 2.0's
   * - block specification
     - the divider's saturation flag and the quotient's width, the netlist that is no longer
       release 2.0's, the settling on scenes without a gradient and the hot spot, and the
       change after the freeze

The ``tracker`` run still checks each output word and its cycle against the model, which takes
the new rule. The new cases follow the run's other frames, so the run is the same as before up
to them. It grows from 57,942 to 209,002 cycles in crepe_tip and from 57,945 to 247,923 in
crepe_tip_8k.

Fits off the peak
~~~~~~~~~~~~~~~~~

Each frame is 32 x 24 under the tracker's flat map. Band A has spikes every fourth pixel on
every fifth line, in two sets. Band B one line further on makes the lane below the centre (or,
for y, the lane to its right) the peak, and band B on the lines of the second set gives the
centre row (or column) the sums L, M and R. The bench computes the lane sums itself and asserts
the peak and the case before it sends the frame, and then checks the status word's shift
against the rule.

.. list-table::
   :header-rows: 1

   * - axis
     - L : M : R
     - case
     - d
   * - x
     - 0 : 200 : 300
     - N > den > 0
     - 512
   * - x
     - 300 : 200 : 100
     - den = 0, N > 0 (flat)
     - -512
   * - x
     - 250 : 100 : 50
     - den < 0, N > 0 (inverted)
     - -512
   * - x
     - 200 : 100 : 200
     - den < 0, N = 0
     - 0
   * - x
     - 100 : 300 : 200
     - 0 < N < den
     - 170
   * - y
     - 300 : 200 : 0
     - N > den > 0
     - -512
   * - y
     - 50 : 100 : 250
     - den < 0, N > 0
     - 512

Hot spot
~~~~~~~~

After a reset, every map pixel gets dark 0 and gain 0x4000 on both bands, Planck entry i gets
temperature i x 256 and slope 256, and WIDTH 64, HEIGHT 64, EMISSIVITY 0x8000, SHIFT_X 0,
SHIFT_Y 0 and CONTROL 1 are written, then one idle cycle. 24 frames of 64 x 64 follow at the
minimum gap, each band A(x, y) = 200 + 3500 exp(-((x - 31.3)^2 + (y - 30.7)^2) / 8) and band
B(x, y) = 0.8 A(x - 0.30, y - 0.50), both truncated.

The run expects the lane below the centre as the peak of every frame, s_y = 511 at the end, and
s_x from 256 to 358 (0.25 to 0.35 px). The band is the residual 0.30 px within 0.05 px. It must
hold the fit's bias toward the whole pixel (on this scene's sums, L = 16,234,143, M =
16,951,342 and R = 16,765,557 give d = 301, 0.294 px) and the last quarter step, which leaves s
up to 3/1024 short of d. It must exclude 0, which the old rule gives, and 512, a fit held at
half a pixel. s_y is exact, because d_y = 1024 at the lane below and the shift clamps at 511.
Note that the lane below leads the centre by only 83 in 16,951,425, so the scene lies close to
the centre peak.

.. list-table::
   :header-rows: 1

   * - configuration
     - final shift
   * - crepe_tip, LANES = 9 (125 MHz and 100 MHz)
     - s (298, 511), (0.291, 0.499) px, peak 7
   * - crepe_tip, LANES = 5
     - s (298, 511), (0.291, 0.499) px, peak 4
   * - crepe_tip_8k
     - s (298, 511), (0.291, 0.499) px, peak 7

Wide denominator
~~~~~~~~~~~~~~~~

The last frame is 64 x 96 in crepe_tip and 64 x 192 in crepe_tip_8k, over the frame limit,
under a flat map of gain 3.75. Bands A and B are 4095 on even columns and 0 on odd ones, and band
B's last column is 4095 too. The x fit's denominator then needs bit 36 (bit 37 in crepe_tip_8k)
of the divisor while its top bit stays clear: "stripes: x sums 0, 42946301794, 1385364574, den
84507239014, d 8" (crepe_tip) and "den 170812504390, d 8" (crepe_tip_8k). The run asserts both
bounds of den on its own sums, the centre as peak and the shift that d = 8 gives.

Before the mend
---------------

The new ``tracker`` run and the ``sums`` run were run on a scratch clone with
``rtl/tip_tracker.sv``, ``rtl/tip_tracker_divider.sv`` and ``model/tip_model_pkg.sv`` from
b67e432 and the new bench, in the simulator, and for nine lanes and crepe_tip_8k also in
sign-off's bench (``--only design,bench``).
The scoreboard agrees there, since the model is the old one, and the directed checks fail:

.. list-table::
   :header-rows: 1

   * - check
     - before the mend (b67e432)
     - after (b5cf0d9)
   * - hot spot, LANES = 9 and crepe_tip_8k
     - "CHECK FAIL tracker: hot spot 0.30 px right and 0.50 px down: frame 7 s (0, 511) peak 7,
       expected s_x 256 to 358 and s_y 511"
     - s (298, 511)
   * - hot spot, LANES = 5
     - the same with peak 4
     - s (298, 511)
   * - fits off the peak
     - six of the seven frames fail, for example "x fit off the peak, difference above the
       denominator: frame 5 s (318, 130) peak 7, expected peak 7 s (446, 130) from d = 512";
       the frame with N = 0 passes, as d = 0 under both rules
     - pass
   * - five-lane edge peaks
     - "status word 33: y clamps at -512 and the other axis goes to 33: frame 1 s (161, -512)
       peak 0", and status word 37
     - pass
   * - ``sums`` (crepe_tip_8k)
     - "frame 2: frame 2 s (334, 12) peak 5, expected peak 5 and shift (334, 55) from 37-bit
       sums"
     - pass

On the mended RTL with the bench as it was, the five-lane ``tracker`` run failed its two
edge-peak checks ("status word 33: y clamps at -512 and the other axis goes to -61: frame 1 s
(-189, -512) peak 0"), because that check expected d = 0 on the other axis. The nine-lane runs
have no such check.

Runs
----

All on the working tree with b5cf0d9's RTL and model and the bench above:

.. list-table::
   :header-rows: 1

   * - command
     - result
     - figures
   * - ``make bench``, crepe_tip 125 MHz (lock, design, bench, mutants, coverage)
     - 14 of 14 bench items, 11 runs BENCH PASS
     - frame 4,131 cycles, latency W + 20; lines 100 % (782 of 782), branches 100 % (294 of
       294); mutants 96.7 % (29 of 30), control 95 % (19 of 20)
   * - ``make bench``, then the five-lane runs (design, bench, coverage, mutants)
     - 14 of 14
     - frame 4,131, latency W + 20; lines 100 % (782 of 782), branches 100 % (304 of 304);
       mutants 100 % (30 of 30), control 95 % (19 of 20)
   * - ``make bench-100`` (lock, design, bench at 10 ns)
     - 14 of 14
     - frame 4,131, latency W + 20
   * - ``make bench-8k`` (lock, design, bench, mutants, coverage)
     - 15 of 15, 12 runs BENCH PASS
     - frame 8,227, latency W + 20, 4.6 s of simulation over the runs; lines 100 % (795 of
       795), branches 100 % (299 of 299); mutants 96.7 % (29 of 30), control 95 % (19 of 20)
   * - ``make xcheck``, ``make BLOCK=crepe_tip_8k xcheck``
     - "xcheck: RTL outputs known after reset", both
     -
   * - ``make bench-lanes5 LANES5_DIR=build/tfit/bench5`` (the simulator, four states)
     - tracker, workload, frames, random and monitor passed
     -

The derivative's coverage counts 795 lines and 299 branches, against 790 and 295 in bench-4, for
the divider's flag and its first step.

Mutants of the new logic
------------------------

Sign-off's draws caught the one mutant of the new logic that they took (``coarse_y == 12'sd0``,
by ``tall`` and ``random``). We ran 14 hand-made mutants of the new lines on copies of the RTL
with the ``tracker`` run in the simulator, for crepe_tip at nine and five lanes and for
crepe_tip_8k, and the run failed on each in all three: the flag without its numerator test,
without N >= den, without the sign, set at every step, never set, ignored, held at 511 instead of
512, made sticky, or taken with ``remainder != 0`` dropped; each axis back to the old target
rule, and each axis's selection taken from the other's offset; and the sign read from bit ACC_W
instead of ACC_W + 1. The last one passed until the wide-denominator frame was added, because
within the frame limit no denominator reaches 2^ACC_W in magnitude. With that frame it fails at
"stripes: frame 8 s (351, 383) peak 4, expected the centre and s (225, 383) from d = 8".

The new checks were also seen to fail on their own bad inputs, in a copy of the bench: a
``flat`` frame with R = 150 fails "x fit off the peak, flat: peak lane 7, sums 960000, 640000,
480000 (inverted)", and stripes of 64 rows fail "stripes: x sums 0, 28326284162, 913751102
give den 55738817222, to lie in [2^36, 2^37) with the column tied".

Survivors
~~~~~~~~~

The survivors are the known ones. ``u_tracker.lane_sum`` of the centre, bit 23, stuck at 0 in the
peak scan (26 in crepe_tip, 27 in crepe_tip_8k) has the lemma ``tracker_scan_centre_bit23``.
``u_config.reset`` stuck at 0 for ``frame_tracker_enable`` (95 in crepe_tip at both lane
counts) has the lemma ``config_tracker_enable_reset``. The RTL change moved the derivative's
control draw, which now takes that mutant as 94 (bench-4 drew 20 of 20 caught). The lemma read
crepe_tip's ingress alone, so it now takes the pending height from the package and runs on the
derivative too.

By hand with SymbiYosys, on the mended RTL:

.. list-table::
   :header-rows: 1

   * - lemma
     - tasks and verdicts
   * - ``tracker_scan_centre_bit23``
     - proof PASS, bad FAIL, proof_8k PASS, bad_8k FAIL (115 s)
   * - ``config_tracker_enable_reset``
     - proof PASS, reach PASS, bad FAIL, proof_8k PASS, reach_8k PASS, bad_8k FAIL
   * - ``tracker_report_hold_monitor``
     - proof PASS, reach PASS, bad FAIL
   * - ``config_tracker_enable_read``
     - proof PASS, reach PASS, bad FAIL

These are the lemmas that read the tracker's or the divider's RTL, and the one for the new
survivor of the derivative. The others of ``run_proofs.sh`` were not run again.

Settling without a gradient
---------------------------

The block specification says how far the shift settles from a residual. We measured it with a
scene that is not part of the bench, in a copy of it: 64 x 64 frames under the hot spot's map
and table, 26 frames from reset, band A = 1500 plus 16 cosines of amplitude 120 in random
directions and phases, with periods drawn from a range, and band B = 0.9 A(x - 0.20, y) or
0.9 A(x + 0.20, y). Every frame peaked at the centre. Final s_x, in px, for three draws:

.. list-table::
   :header-rows: 1

   * - periods (px)
     - offset +0.20
     - offset -0.20
   * - 2.0 to 2.5
     - 0.101, 0.125, 0.118
     - -0.106, -0.130, -0.122
   * - 2.0 to 4.0
     - 0.147, 0.160, 0.142
     - -0.154, -0.162, -0.147
   * - 3.0 to 6.0
     - 0.166, 0.166, 0.178
     - -0.182, -0.172, -0.171
   * - 6.0 to 12.0
     - 0.177, 0.177, 0.116
     - -0.205, -0.213, -0.270

The finer the texture, the more the three-point fit is pulled toward the whole pixel, up to
about half the offset. With periods of 6 px and more a draw carries enough of a gradient across
the region to move the result either way. With periods of 12 to 24 px two of three draws
peaked at an edge lane at one offset or both, and the shift ran toward the clamps. s_y moved by
up to 0.040 px without a y offset, as the cosines' directions couple the axes.

Not run
-------

- Sign-off's gate simulation, and any layout step. The divider's flag and the target
  multiplexer were not timed. The layout runs in build/flow and build/8k/flow were left alone.
- ``make netlist-compare``, which needs synthesis. crepe_tip's RTL differs from release 2.0's
  in the tracker, so its netlist can no longer equal release 2.0's digest.
- The derivative with LANES = 5, as in bench-4.
- The lemmas of ``run_proofs.sh`` that read neither the tracker nor the divider.

Weaknesses
----------

- The hot spot's peak is the lane below by a margin of 83 in 16,951,425. The scene is the one in
  which the defect was seen, and its peak is asserted in every frame, so a change that moves the
  peak to the centre fails the run instead of weakening it.
- The texture figures come from three draws of one kind of texture for each range of periods,
  in a scratch copy of the bench.
- ``make xcheck`` drives 40 idle cycles after reset and reaches no update. The divider's flag
  and first-step registers have no reset and are unknown until the first division. The
  four-state runs of ``make bench-lanes5``, and every directed run with random seed 1 (seed 3
  at five lanes) in the simulator for crepe_tip at both lane counts and for crepe_tip_8k,
  judged each status word with ``!==`` and found no unknown value.
