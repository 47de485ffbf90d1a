bench-4: one bench for crepe_tip and crepe_tip_8k
=================================================

The derivative crepe_tip_8k is built from release 2.0's sources with the define ``TIP_8K``, and
the top-level bench now serves both blocks. The define reaches the bench and the model as it
reaches the RTL. It picks ``crepe_tip_8k`` as the design under test, the map's size and
field-major layout, the select word's 15-bit address and the wider HEIGHT range, and it adds the
cases that only the derivative has. Without the define the bench drives the same words in the same
cycles as release 2.0's bench and judges them by the same checks. The last set of runs below was
made on the derivative's model as committed in ab4428a and its RTL as committed in d3b0552, and
the input digests in their reports match those files. Earlier runs on the RTL before that
commit gave the same results.

Changes to the bench
--------------------

.. list-table::
   :header-rows: 1

   * - file
     - change
   * - ``tb/crepe_tip_tb.sv``
     - the design under test is ``crepe_tip_8k`` with ``TIP_8K`` and ``crepe_tip`` without it,
       on the same pins
   * - ``tb/tip_stimulus_pkg.sv``
     - map size (4,096 or 8,192 pixels), address width (14 or 15 bits) and ``map_address()``,
       which gives pixel x 4 + field for crepe_tip and field x 8192 + pixel for crepe_tip_8k;
       a select word carries address [14:0] in the derivative (bit 15 random, as every unnamed
       bit), [13:0] as before in crepe_tip
   * - ``tb/tip_bench_pkg.sv``
     - the bench's map copy and table frames sized by the map; ``load_map()`` writes one packet
       per field in the derivative; ``map_note()`` and ``map_packet()`` keep the bench's copy
       by address; existing tests address the map through ``map_address()``; frames of the
       map's size in ``workload``, ``wide`` and ``tall``; cases of the derivative's own in
       ``config``, ``frames`` and ``reset``; random map addresses and out-of-range HEIGHT
       values by block; two new runs, ``map`` and ``sums``
   * - ``tb/tip_bench_if.sv``
     - unchanged
   * - ``tb/reset_xcheck_tb.sv``, ``tb/scan_shift_tb.sv``
     - the design under test is ``crepe_tip_8k`` with ``TIP_8K``, so that the four-state reset
       check and the scan shift run on the derivative's RTL and netlists (``make
       BLOCK=crepe_tip_8k xcheck scan-sim xcheck-netlist``, in CI)
   * - ``tb/netlist_xcheck/crepe_tip.sv``
     - the netlist's wrapper takes the derivative's module names with ``TIP_8K``
   * - ``tb/mutant_proofs/tracker_scan_centre_bit23.*``, ``run_proofs.sh``
     - the lemma's word takes the sums' width from the package, and two tasks run it on the
       derivative (Survivor, below)
   * - ``tb/map_proof/``
     - new: the map unit's formal proof (run place-3 and the block specification, Map of
       crepe_tip_8k); written with the RTL, not part of the bench
   * - ``design_8k.json``, bench
     - twelve runs: the nine directed runs of crepe_tip, ``map``, ``sums`` and one random run
       (seed 1), each with ``+period_ns=8``; the second random seed was left out to stay
       within sign-off's twelve runs

Model
-----

The model was changed once for release 3.0 (commit ab4428a), before the RTL, from the
specifications. Every change:

- sizes as localparams chosen by ``TIP_8K``: map pixels 8,192 or 4,096, select address 15 or 14
  bits, HEIGHT 10 or 9 bits with a maximum of 512 or 256, lane sums 37 or 36 bits, and the
  frame arrays sized 256 x the maximum height;
- the map address of a field from one function, field x 8192 + pixel index in the derivative and
  pixel index x 4 + field in crepe_tip, and pixels take map word ``sigma mod`` the map's size;
- the select address taken and incremented at its own width, register addresses compared as
  integers, HEIGHT's range checked on its own bits, the sums' modulus from their width;
- frame records keep the nine lane sums (0 unless the tracker ran), so that a bench can print
  them.

Without the define its results are unchanged: crepe_tip's bench passed on it, and random streams
of 3.3 to 4 million cycles for each of four seeds, with resets, random configuration, frames over
the limit and tracker updates, gave no mismatch between it and release 2.0's model (a copy that
accepted HEIGHT up to 512 was flagged). The bench was not changed to fit the model. The model's
package declares sizes of the same names as the stimulus package (``MAP_PIXELS``,
``MAX_HEIGHT``), so the bench package declares its own copies of them, which keeps every reference
unambiguous in either block.

Runs of the derivative
----------------------

Each run checks every output word and its cycle against the model, as before, so every pixel's
result is due W + 20 cycles after it and every status word at tl + 36. The RTL's map assertions
(no bank access in the cycle after another, capture only at the second edge after its bank's
read, and the map's input contract) are active in every run.

.. list-table::
   :header-rows: 1

   * - run
     - what it covers in crepe_tip_8k
     - cycles
     - directed checks
   * - ``workload``
     - eight 128 x 64 frames at the 8,448-cycle period, emissivity and shift commands as in
       crepe_tip's workload; the activity for power
     - 100,952
     - 18
   * - ``wide``, ``tall``
     - 256 x 32 and 16 x 512 frames at the minimum gap
     - 67,160, 58,712
     - 5, 4
   * - ``config``
     - crepe_tip's cases with the derivative's addresses (the map address wraps from 32767
       to 0); then HEIGHT 512 taken and 513 dropped in a full 16 x 512 frame, HEIGHT
       0xFE04 dropped and 0xFC04 taken, dark B of pixel 3 through a select address with bit 14
       set, and a WIDTH word and a Planck word in the window dropped because bit 14 puts them
       outside their spaces, each alone before its frame
     - 46,440
     - 31
   * - ``frames``
     - crepe_tip's cases; then a 64 x 160 frame over the limit, whose pixels from 8,192 on take
       the map words from 0 again
     - 54,379
     - 35
   * - ``reset``
     - crepe_tip's cases; then resets falling in the middle of frames at pixels 500 to 503, one
       in each cycle of the bank rotation, each followed by a frame start in r + 4; a map word
       for pixel 4 in the cycle of the fall; a select word in r + 4, its data word and a frame
       start after the guard
     - 19,275
     - 42
   * - ``arith``, ``tracker``, ``monitor``
     - crepe_tip's cases unchanged
     - 4,377, 57,945, 32,077
     - 74, 37, 30
   * - ``map``
     - every field of indices 0 to 3, 4,095, 4,096 and 8,188 to 8,191 (first and last word of
       each bank), then a frame that uses them; packets over the end of a field and over the
       end of the address space; nine frames each started in the first cycle after the guard,
       right after a word for pixel 0 to 8; a packet per field over pixels 0 to 9; the four
       fields of pixels 4, 5 and 0 through select words; map words in tl + 1 after a complete
       and a short frame, to the bank of the frame's last read, which that frame does not see
       and the next one does
     - 66,799
     - 111
   * - ``sums``
     - three bright 128 x 64 frames under a flat map of gain 3.75 (below)
     - 58,712
     - 12
   * - ``random``, seed 1
     - random legal and illegal streams, map addresses over pixels 0 to 1,023 of each field
     - 60,694
     - 1

The ``map`` run checks the result of each rewritten pixel on its own, from the bench's copy of
the map, with the tracker off, the shift at (0, 0) and emissivity 1.0. Each such check also
asserts that the new words change that pixel's result, so a stale word can't pass.

The ``sums`` run sums the lanes itself and derives the peak and the shift update from the sums
taken to 37 bits and to 36 bits. Frame 0 is flat at the largest raw sample, so every sum is
115,132,638,852 and needs bit 36. Frames 1 and 2 carry a ripple of period 8 x 4 px on a level
chosen so that the sums lie on both sides of 2^36. In frame 1 the centre and right lanes are above
it and band B is moved by 0.3 px right and 0.2 px up, so the fit runs on both axes. In frame 2
band B is moved by 0.8 px right and only the right lane is above 2^36. The run asserts that each
status word gives the 37-bit result and that a 36-bit wrap would give another, and prints both
("sums of frame 1: 68442678991 to 68794115626; 37 bits give peak 4 s (104, 16), 36 bits peak 7
s (0, 256)"):

.. list-table::
   :header-rows: 1

   * - frame
     - status word
     - from 36-bit sums it would be
   * - 0
     - peak 4, s (0, 0)
     - the same (every lane wraps alike)
   * - 1
     - peak 4, s (104, 16)
     - peak 7, s (0, 256)
   * - 2
     - peak 5, s (334, 12)
     - peak 4, s (-49, 55)

Results
-------

.. list-table::
   :header-rows: 1

   * - configuration
     - bench
     - figures
   * - crepe_tip, 125 MHz (``--only design,bench``)
     - design 14 of 14, bench 11 of 11 runs BENCH PASS
     - frame_cycles 4,131, latency_excess_cycles 20
   * - crepe_tip, 100 MHz (``--only design,bench``)
     - design 14 of 14, bench 11 of 11 runs BENCH PASS
     - frame_cycles 4,131, latency_excess_cycles 20
   * - crepe_tip_8k (``--only design,bench``)
     - design 14 of 14, bench 12 of 12 runs BENCH PASS, 5.2 to 6.5 s of simulation together
       over the runs made
     - frame_cycles 8,227, latency_excess_cycles 20
   * - crepe_tip_8k (``--only bench,mutants,coverage``)
     - bench passed again; lines 100 % (790 of 790), branches 100 % (295 of 295); mutants
       96.7 % (29 of 30), control 100 % (20 of 20)
     - the same

Every run log of crepe_tip at both grades is equal line by line to that of release 2.0's bench
on release 2.0's RTL and model, run before any change here (status words with their cycles,
check counts and figures; only the simulator's run time lines differ).

Earlier runs of the derivative, before its flow files were committed, failed ``design`` only on
"3 named files do not exist: flow/8k/config.mk, constraints/8k/func.sdc,
constraints/8k/shift.sdc". Its bench passed in each of them.

Survivor
--------

The one survivor is the known one, now at 37 bits: ``u_tracker.lane_sum[171]`` stuck at 0 in
``scan_sum = lane_sum[lane]``, bit 23 of the centre lane in the peak scan (bit 23 of lane 4 was
``lane_sum[167]`` at 36 bits). No pin can show it. The scan starts with ``best_sum`` at the
centre's sum, which only grows, so the centre's scanned value, which the mutant can only lower,
is never strictly larger and never loaded. The lemma ``tracker_scan_centre_bit23`` now takes its
mutant word's width from the package and has the tasks ``proof_8k`` and ``bad_8k`` (smtbmc z3,
with the define): proof PASS by k-induction, and its bad variant (the left lane) FAIL as it
must; ``proof`` and ``bad`` on crepe_tip gave PASS and FAIL as before. Like the other survivor
proofs it runs by hand (``tb/mutant_proofs/run_proofs.sh``).

A second draw (``--only mutants --seed 2``) passed as well, with two survivors that no pin can
show. ``rec_number`` loaded in every cycle instead of at a frame end holds the same value at
every status word, because the frame number changes only at an accepted start, which comes 257
or more cycles after the previous frame's end. ``table_request`` stuck at 1 adds Planck table
reads in idle cycles, whose data no capture register takes.

Checks seen to fail
-------------------

Each new check was seen to fail on a copy of the RTL with one edit, built as sign-off builds the
bench and run with the mismatch limit raised, so that the directed checks run after the
scoreboard's first mismatches:

.. list-table::
   :header-rows: 1

   * - edit of the copy
     - runs
     - seen
   * - tracker sums of 36 bits, in the RTL and in a copy of the model, so that the scoreboard
       agrees
     - ``sums``
     - "frame 1: frame 1 s (0, 256) peak 7, expected peak 4 and shift (104, 16) from 37-bit
       sums", and frame 2 likewise; no mismatch
   * - four first-word registers
     - ``map``, ``reset``
     - pixel 4 wrong in four ``map`` checks and two ``reset`` checks
   * - fields 1 and 2 swapped in the map address
     - ``map``
     - every checked pixel wrong
   * - HEIGHT of 9 bits
     - ``config``, ``tall``
     - the status cycles of frames 11 to 13 in ``config``, the flags of every frame in ``tall``
   * - bit 14 ignored by the register space, or by the Planck space
     - ``config``
     - DROP missing on frame 13, or on frame 14 with entry 100 overwritten
   * - a bank read with pixel 0 for pixel 4
     - ``map``, ``reset``, ``workload``
     - the RTL's assertion that no bank is accessed in the cycle after another, in ``map``
       at the frame started right after a word for pixel 0; ``reset`` and ``workload`` passed
   * - no reset of the third read stage
     - ``reset``, ``map``, ``workload``
     - the capture assertion in ``reset``; the other two passed

A copy with an edit that changes no logic passed ``config``.

Not run
-------

- ``make bench-lanes5`` (crepe_tip with LANES = 5 in the four-state simulator) and
  ``make signoff-lanes5``, and no run of the derivative with LANES = 5.
- Sign-off's gate simulation of either block.
- The survivor proofs of ``tb/mutant_proofs`` other than the one copy above, and the map unit's
  formal proof.
- The ``map`` and ``sums`` runs on crepe_tip: both are runs of the derivative alone. They were
  run once on crepe_tip by hand while the bench was written. ``map`` passed, and ``sums``
  failed only its own scene checks, since within 4,096 pixels no sum reaches 2^36.

Weaknesses
----------

- The ``map`` run's own result checks hold only at shift (0, 0) and emissivity 1.0, with the
  tracker off. Elsewhere the map is judged by the scoreboard alone.
- The levels of the ``sums`` frames were found outside the bench. The run asserts on every pass
  that the sums still lie on both sides of 2^36 and that the wrap would change the result, so a
  change of the scene or the map fails the run instead of weakening it.
- The frames after the resets of the bank rotation are 64 x 64 (the reset values) and cut short
  at 600 pixels, within the 1,024 map words that the run loads.
