bench-2: tracker ties, survivors of three mutant draws, and the five-lane tracker
==================================================================================

We added tie cases to the ``tracker`` run, drew mutants twice more, answered each survivor with a
new case where one could catch it, and ran the tracker at LANES = 5 for the first time. The bench
still passes every run against the model, cycle-exact, and all ten runs together take 3.4 s of
simulation.

Peak scan ties
--------------

The ``tracker`` run now ends with five tie frames on top of the two it had. Each is drawn from two
levels whose pattern makes a known set of lanes share the largest sum exactly. The bench computes
the lane sums of the frame itself, checks that the tied set is the intended one, and expects the
peak that the tie rule of the interface specification gives (Tracker). The model judges every
output word as before.

.. list-table::
   :header-rows: 1

   * - frame
     - lanes at the largest sum (LANES = 9)
     - peak
   * - flat scene, bit 23 of every sum set
     - all nine
     - 4, the centre
   * - row stripes
     - 3, 4 and 5
     - 4, the centre, although lane 3 comes first
   * - checkerboard
     - 1, 3, 5 and 7
     - 1, the lowest
   * - diagonal stripes of period 4
     - 5 and 7
     - 5, the lowest
   * - near tie, band B one step higher on the right edge
     - 5 and 8, 439 above the centre
     - 5

We also added a diagonal displacement down-right, which the five-lane cross lacks, and a
diagonal one of (3/16, 3/16) px from a commanded start at zero, which converges to step (3, 3).

The flat frame does not catch the survivor of the default draw, ``u_tracker.lane_sum`` of the
centre lane, bit 23 stuck at 0 in the scan multiplexer. The mutant's own bench build, run with the
new tracker case, still passes::

    build/signoff/bench2/mutants/bench0/test=tracker.sh +verilator+seed+1 +test=tracker +period_ns=10 +signoff_mutant=12
    tracker: 57942 cycles, 40704 results, 53 status words, 37 directed checks passed, 0 failed, 0 mismatches
    BENCH PASS

The reason is in the RTL. At ``load_x`` the running maximum takes ``lane_sum[CENTRE]`` directly,
not through ``scan_sum``. The mutated multiplexer input is selected only while the scan is at the
centre lane itself, when the running maximum already holds at least the centre's sum, so a
smaller copy can never win and the peak never changes. The reasoning of run bench-1 holds. The
fault that the flat frame does catch is the same bit stuck at 0 on the load path. As a control we
cleared bit 23 of ``best_sum`` at ``load_x`` and ran the tracker case on it: the flat frame's
status word showed peak 0 instead of 4, with the shift (-330, -330) instead of (-74, -74). The
bench-1 tracker run, whose all-equal frame has bit 23 clear, passes with that fault in place.

An equivalence proof of this mutant against the original design ran out of its budget undecided.
It is proved by lemmas instead (section Proofs of the survivors).

Reset of the frame's tracker enable
-----------------------------------

The second survivor of the default draw drops the reset of ``u_config.frame_tracker_enable``.
No test can catch it. The register is read only through ``frame_update``, which needs
``complete_q``, and after reset ``complete_q`` can only follow an accepted frame start, which
loads the register from the pending value. The proof of the mutated design against the original
from reset on was undecided twice, after 1,405 s and after 559 s. It is proved by a lemma instead
(section Proofs of the survivors).

Three mutant draws
------------------

We ran ``signoff run signoff/crepe_tip.toml --only mutants`` with ``--seed 3`` and ``--seed 4``
beside the default draw. Seed 2 was used before run bench-1. The first runs of the two new draws
left six survivors, and four of them led to new cases.

- ``u_map.u_bank2.mask_q[11]`` stuck at 1 (seed 3). Every write to bank 2 also wrote bit 11 of
  dark A, which a later field write of the same pixel cleared. No dark level of the bench reached
  2048, so this went unseen. Every 53rd pixel of the realistic map now takes values spread over
  each field's range. Caught by ``tall``.
- Centre lane sum, bit 10 stuck at 1 in the scan multiplexer (seed 3). A lane after the centre
  in the scan that leads it by less than 1024 lost the peak. Caught by the near-tie frame.
- ``u_reset_sync.rst_n`` inverted on the test-mode bypass (seed 4). No run set ``test_mode``.
  The ``tall`` run now runs with ``test_mode`` = 1 and ``scan_en`` = 0. Its only reset is at the
  start, and the bypass moves it two cycles earlier than any judged output. This also covers the
  last branch, so branch coverage is now 100 %.
- ``u_config.target_valid_q`` stuck at 1 (seed 4). The data word before any select in the
  ``config`` run shared its frame with other dropped words and was overwritten by a later WIDTH.
  The ``reset`` run now ends with a reset, a lone data word of 48 at address 0 and a frame at
  W = 64, which must show DROP and no FRAMING. Caught by ``reset``.

Two survivors of the new draws have no test:

- ``rec_framing`` loading in every cycle instead of at ``frame_end`` (seed 3). ``framing_q``
  changes only at a frame start or a pixel, and the next accepted start comes at least 257 cycles
  after a frame's last pixel, while the status word leaves at tl + 36. The equivalence proof was
  undecided after 537 s; a lemma proves it (section Proofs of the survivors).
- ``slot_valid`` stuck at 1 (seed 4). The line buffer then takes a slot in every gap cycle. Its
  pointer restarts at every accepted frame start and the gap slots write the received bit as 0, as
  the flush slots already did, so by reading no window of a later frame uses their data. The
  proof found a difference at the line memories' pins (``B_REN``), which is real at the macro but
  says nothing of the block's outputs, because memories are compared at their pins. A lemma
  proves it (section Proofs of the survivors).

.. list-table::
   :header-rows: 1

   * - draw
     - all modules, first run
     - all modules, bench-2
     - control logic, first run
     - control logic, bench-2
   * - default
     - 29 of 30
     - 29 of 30
     - 19 of 20
     - 19 of 20
   * - ``--seed 3``
     - 28 of 30
     - 30 of 30
     - 19 of 20
     - 19 of 20
   * - ``--seed 4``
     - 29 of 30
     - 30 of 30
     - 18 of 20
     - 19 of 20

The bars are 26 of 30 and 14 of 20. Report lines of the final runs::

    PASS  coverage     3 of 3 items passed, 114 s
            pass lines: 100 % (at least 90), 768 of 768 covered
            pass branches: 100 % (at least 90), 284 of 284 covered
    PASS  mutants      2 of 2 items passed, 254 s
            pass all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 1 set aside)
            pass control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 1 set aside)
    (--seed 3)
            pass all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 1 set aside)
            pass control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
            note: survivor 95 (control): rtl/tip_ingress.sv:256: u_egress.frame_end stuck at 1 as the condition of 'end else if (frame_end) begin', in the logic of u_ingress.rec_framing
    (--seed 4)
            pass all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
            pass control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
            note: survivor 95 (control): rtl/tip_ingress.sv:207: 'pix_go || frame_end' stuck at 1, in the logic of u_ingress.slot_valid

Proofs
------

``tools/mutant_proof.sh WORK PATCH`` applies a mutant, written as a patch of the RTL in
``tb/mutant_proofs``, to a copy of ``rtl/``, synthesizes it with the project's script (whose own
check proves the netlist against the mutated RTL), and proves the netlist against the original
RTL from reset on, with ``scan_en`` and ``test_mode`` held at 0. We ran it with two threads and a
budget of 600 s per mutant (300 s for the control). The checker's verdict lines are kept beside the script in tools/.

.. list-table::
   :header-rows: 1

   * - patch
     - outcome
   * - ``control_out_data_reset`` (``out_data`` resets to 1)
     - difference found at ``out_data[0]`` in 53 s, as it must be
   * - ``tracker_scan_centre_bit23``
     - undecided, budget used at 554 s
   * - ``config_tracker_enable_reset``
     - undecided at 559 s, and at 1,405 s in an earlier run
   * - ``ingress_rec_framing_every_cycle``
     - undecided at 537 s
   * - ``ingress_slot_valid_always``
     - difference at the line memory's read enable, not at an output

In each undecided case the checker found no relation between the registers of the two designs
that it could carry from one cycle to the next. An invariant such as "the frame's tracker enable
agrees whenever a frame is open or complete" would have to be given to it.

LANES = 5
---------

The RTL was frozen with LANES fixed at 9 in ``tip_pkg``. We changed only that line, so that the
define ``TIP_LANES`` picks the lane count and 9 stays the default, because without it no bench can
build the five-lane tracker. The reference netlists written from the RTL before and after the
change are identical. The bench now takes its lane count from ``tip_pkg::LANES``.

The five-lane bench passed at the first attempt, so the RTL, the model and the specification
agree on the cross. All ten runs, and ``random`` with seed 3, passed in Verilator with the define. In the ``tracker`` run the up-left displacement peaks at lane 0, (0, -1), and the
down-right one at lane 4, (0, 1). Only that lane's axis moves by a whole pixel, and the other axis
takes d = 0 exactly. The tie frames give peaks 2, 2, 0, 3 and 3.

We did not add this bench as an ``[[extra_bench]]``. The mutants check builds every bench around
its mutated design, which it elaborates with the design's own defines, so a bench whose define
picks LANES = 5 meets the nine-lane design and fails with no mutant on. With the entry in a copy
of the configuration::

    PASS  coverage     3 of 3 items passed, 126 s
    ERROR mutants      0 of 1 items passed, 131 s
            error run: with no mutant on, run test=tracker of crepe_tip_tb does not pass on the RTL as
            Yosys reads it: BENCH FAIL, after: MISMATCH tracker: cycle 4409 out_stat_data 0x0040000f
            (frame 0 s (15, 0) peak 4), expected 0x0020000f (frame 0 s (15, 0) peak 2)

That would stop the mutants check in every run of ``make bench``. The bench runs instead as
``make bench-lanes5`` (in ``tb/checks.mk``), in the simulator, four-state, with the define given by
``tb/tip_lanes5.sv`` ahead of the RTL::

    bench-lanes5: tracker passed
    bench-lanes5: workload passed
    bench-lanes5: frames passed
    bench-lanes5: random passed

With the tracker control fault above in the RTL, the same target failed (``tracker failed``,
status word 48 with peak 0 instead of 2), so it is seen to catch a fault.

Open
----

- The five-lane bench runs in CI (``make bench-lanes5``, and sign-off's bench groups on the
  five-lane design in ``make bench``).
- All four survivors without a test are proved equal to the design by lemmas (see Proofs of the
  survivors), the gap slots survivor (seed 4) with an induction step split in groups.
- The random run gives a different stream in the simulator than in Verilator at the same seed
  (seed 3 at LANES = 5: 40 status words against 37). Both pass against the model. The likely
  cause is calls of the generator in one argument list, whose order the language leaves open.
- Not run here: gate simulation, frames over 4,096 pixels, reset edges inside a setup or recovery
  window.

Proofs of the survivors
-----------------------

The checker left every survivor undecided, so we turned to SymbiYosys with the read_slang front
end of Yosys, k-induction in Yices and ABC's PDR. A first lemma stated on the whole top ran for
900 s in PDR without an answer, so every proof below is a small lemma on the units concerned,
joined to the design by a written argument.

Every lemma follows one pattern. By construction of its patch, the mutant differs from the
original in one register or one multiplexer input. The lemma computes the mutant's value beside
the original design, from the same start, and asserts that every reader of that value sees the
same thing in both. Where the readers agree in every cycle, the two designs take the same next
state in every cycle, and by induction over the cycles they agree at every output.

The conditions are the same in every lemma:

- Both designs start from the same, otherwise arbitrary state in which the registered reset of
  every unit in the lemma is asserted, which is the state after ``rst_n`` has been low for three
  cycles. The reset may be asserted again at any later cycle.
- ``scan_en`` and ``test_mode`` are 0.
- Every input that no unit of the lemma drives is free in every cycle, so a lemma covers more
  input sequences than the top can give it.
- The kit's clock gate is modelled as its latch and AND gate, and the proof runs in multi-clock
  mode, so a gated register loads only at an edge of its gate. Memory macros outside a lemma's
  cone have free read data, and the line memories, where a lemma needs them, hold their contents
  as the kit's model does, with arbitrary contents at the start.
- The assertion inside the egress is left out of the proof model. It is not part of any lemma.

The window timing lemma and the gap slots lemma run in single-clock mode instead, because
multi-clock mode doubles the steps that a frame needs. That is sound only where no gated register
is in the cone, and Yosys stops with an error when one is (``derived signal
\u_original.column_clk ... is used as clock, derived clocks are only supported with
clk2fflogic``, seen when an earlier gap slots check compared the window data). The model of the
window timing lemma holds no register behind a clock gate. The gap slots lemma replaces the gated
column registers by a model bank, which a lemma of its own ties to the RTL in multi-clock mode.

The files are in ``tb/mutant_proofs``: one wrapper and one ``.sby`` file per lemma, and
``formal_cells.sv`` with the clock gate and the macro views. ``tb/mutant_proofs/run_proofs.sh``
runs every lemma and every bad variant and fails on any other verdict.

.. list-table::
   :header-rows: 1

   * - survivor
     - verdict
   * - frame tracker enable without reset (default draw, control)
     - proved equivalent
   * - record FRAMING flag loaded in every cycle (seed 3)
     - proved equivalent
   * - centre lane bit 23 cleared in the scan (default draw)
     - proved equivalent
   * - ``slot_valid`` stuck at 1 (seed 4)
     - proved equivalent

Frame tracker enable
~~~~~~~~~~~~~~~~~~~~

The patch changes ``u_config.frame_tracker_enable`` only in cycles in which the configuration
unit's reset is asserted. The original then loads 1, while the mutant holds its value or takes
the pending enable at a frame start. Out of reset both load ``pending_tracker_enable`` at every
frame start. The top wires the register to the ingress alone, which reads it only in
``frame_update = complete_q && !framing_q && frame_tracker_enable``.

The lemma ``config_tracker_enable_reset`` runs on the ingress, with every input from the
configuration unit free. It asserts that whenever ``complete_q`` is 1, the ingress has accepted
a frame start since its last reset cycle. A cover of ``complete_q && !framing_q`` is reached at
step 4, so the constraints leave that case open. The ingress and the configuration unit register
the same ``reset_root``, so they are in reset in the same cycles. Between the accepted start and
the next reset both designs therefore hold the same enable, and ``frame_update`` is equal in every
cycle, since it is 0 in both while ``complete_q`` is 0.

Record FRAMING flag
~~~~~~~~~~~~~~~~~~~

The patch changes only the next state of ``u_ingress.rec_framing``. Out of reset the mutant takes
``framing_q`` in every cycle instead of at ``frame_end``. The flag is read only by the egress,
which loads it into ``out_stat_data`` at an edge of the status clock gate. That gate's enable is
``issue || reset`` and the register loads zero under reset, so the flag is read exactly in the
cycles with ``issue`` set and the reset low.

The lemma ``ingress_rec_framing_every_cycle`` runs on the ingress and the egress, wired as in the
top, with the mutant's flag as a shadow register. It asserts that in every cycle in which the
egress reads the flag, the original's flag equals the mutant's. The induction needed helper
invariants, each proved with the lemma. While the status count runs, the ingress has no open or
complete frame and accepts no start, its gap counter is exactly 222 above the status count, and
``framing_q`` equals the recorded flag.

Centre lane bit 23
~~~~~~~~~~~~~~~~~~

The patch changes ``scan_sum`` only while ``scan_lane`` selects the centre. ``scan_sum`` is read
only in the update clock's block, where it is compared with ``best_sum`` and loaded when larger.

The lemma ``tracker_scan_centre_bit23`` runs on the tracker with its inputs free under a contract.
After a frame end with an update, and while the reset stays low, no window with ``win_valid``
and either ``win_interior`` or ``win_first`` arrives in the frame end's cycles 3 to 7, and no
other frame end arrives in its cycles 1 to 10. Under that contract the lemma asserts that at the
centre's scan step both comparisons agree and the loaded values are equal. With the helpers it
proves that ``best_sum`` is at least the centre's sum at that step, so neither design loads. The
two parts of the contract have their own lemmas, on the ingress and the line buffer, which the
top wires to the tracker directly.

- ``tracker_frame_end_spacing`` proves the second part on the ingress. After a frame end, and while
  the reset stays low, no frame end follows for 10 cycles.
- ``tracker_window_timing`` proves the first part on the ingress and the line buffer. After a
  frame end with ``complete_q`` set, and while the reset stays low, no such window leaves the line
  buffer in the frame end's cycles 3 to 7.

The window timing lemma takes the configuration unit's outputs as free inputs, with the pending
width between 16 and 256 and the pending height between 3 and 256 after the first cycle.
``config_geometry_range`` proves that range on the configuration unit after its first reset
cycle. The lemma needed helper invariants, each proved with it. In every cycle the reset
registers of the ingress and the line buffer agree and the frame geometry is in range. While a
frame is open or complete, the ingress has ``gap_count_q`` at 256, no accepted start pending and no
flush running, and otherwise its flush count is at most its gap count. While a frame is open:

- the line buffer's slot pointer equals the ingress column, and its row is the ingress row
  limited to 2;
- every line memory entry below the frame width that a pixel of this frame has written, up to
  pixel n - 4 where n is the ingress pixel count, holds the received bit;
- once the window's centre column holds a pixel of row 1 or below, the window position, its edge
  flags and the last column and row registers follow the ingress position, 4 pixels behind.

The rest follows within the induction depth of 14 cycles: the slot pipeline, the last pixels of
the frame and the first flush slots, which read received bits of the last row. In the frame end's
cycles 3 to 7 the line buffer sends the window at the last column of row H - 2 and the first four
windows of the last row, so none is interior, and no flush slot is in row 1, so none is a first
window.

Three joints are argued from the RTL and not machine-checked. Every unit registers the same
``reset_root``, so the reset that ends each contract is the one the other lemmas see. A frame end
with an update is a frame end with ``complete_q``, since ``frame_update`` contains ``complete_q``.
The ingress, the line buffer and the tracker are wired in the top exactly as in the lemmas.

Gap slots
~~~~~~~~~

With ``slot_valid`` stuck at 1, every cycle is a slot for the line buffer, also between frames.
These gap slots move its slot pointer, shift its pipeline and column bank, and write both line
memories, with the received bit 0. We expect them never to reach a window, for three reasons:

- The flush of a frame takes exactly as many slots as the frame is wide, and each writes the
  received bit 0, so after it a gap slot reads 0 and completes no window. The pointer wraps at the
  frame width, which changes only at a frame start, so no gap slot reaches a higher entry.
- At a frame start both designs restart the pointer at column 0 and row 0. An entry that the
  frame reads in its second row or below was written by the frame itself, with the same received
  bit, newest row and delayed sample in both designs. Only the older row of an entry written in
  the first row differs, and the window reads that row only for output row 0, where ``y_first_q``
  replaces it.
- After a frame, the mutant's pointer does not meet row 1 at column 0 again before the next
  frame start, so the window position registers load only in frames, as in the original.

The tracker and the interpolation take a window only when ``win_valid`` is set, through clock
gates enabled by ``win_valid`` alone or with ``win_interior`` or ``win_first``. A proof therefore
needs ``win_valid`` to be equal in every cycle and the other window outputs to be equal whenever
it is set.

``ingress_slot_valid_always`` places the original line buffer and the mutant's side by side
behind one ingress, with free geometry in the proven range and free corrected samples. It
asserts exactly that: ``win_valid`` is equal in every cycle, and ``win_first``, ``win_xfirst``,
``win_interior``, ``win_b`` and ``win_a`` are equal whenever it is set. The two line memories of
each design start with their own arbitrary contents, which covers more starts than the top has.
The lemma runs in single-clock mode with the memories as arrays. A gated register cannot be in
that model, so each line buffer gets a model bank (``formal_column_window``), which has the
same registers and window multiplexer, loads on the free clock whenever the gate's enable
``valid3_q || right_valid_q`` is set, and reads the line buffer's memory outputs and flags. The
lemma compares the two model windows.

``linebuf_column_window`` closes that step. On the line buffer alone, in multi-clock mode with
the clock gate as its latch and AND gate, it proves that the column registers and the window
outputs ``win_b`` and ``win_a`` equal the model's in every step, once the model starts with the
same register contents. Its memories hold their contents, so that both banks see one read value.
The gap slots lemma lets each model bank start with any contents, so it covers that start.

The induction uses helper invariants. They are assertions of the lemma and are proved with it:

- The reset registers agree, the geometry is in range, both slot pointers lie below the frame
  width and neither row register is 3. The ingress helpers of the window timing lemma hold, and
  during a frame the original's pointer equals the ingress pixel column and row (row capped at 2).
- The lemma counts the slots without a pixel since the last pixel or reset. While the flush runs,
  that count and the flush count add up to the frame width, the original's last flush slot is
  followed by a count of exactly the frame width, and the count then keeps growing with every
  gap slot. Before the first frame the count fixes the mutant's pointer.
- The lemma keeps the last five cycles of the original's slot history and the number of slots
  the current frame has taken (up to 7). The history follows from that number in a frame and
  from the count in a gap.
- In the mutant, every entry below the frame width whose last landed write came from a slot
  without a pixel holds the received bit 0. A write lands four slots after its slot. Between
  pixels the mutant's pipeline, memory requests and write data follow its pointer, carry no
  pixel, and from the frame width plus 2 gap slots on its read data and then its two received
  flags are 0.
- While the original takes the slots of a frame and its flush, both pointers are equal, and every
  entry that the frame has written agrees in both designs: the received bit, the newest row and
  the delayed sample from the entry's first write in the frame, the older row from its first
  write in row 1 or below.
- Once a frame has taken one, two, three and four slots, the pipeline stages, memory requests,
  write data and column flags of both designs are equal in turn, and the read data are equal for
  a slot in row 1 or below (all three rows in row 2). The lemma records the row and column of the
  original's last five slots, and the model banks agree in each column row that those slots make
  equal. Outside a frame the original's pipeline is empty.
- Between frames the mutant's pointer is off row 1 at column 0, and its pipeline holds no start
  of the middle row. Before the first frame after a reset has loaded the window position, no
  window is pending in either design, and after it the window position, edge flags and last
  column and row registers are equal in both. While the centre column comes from row 1, the
  window row is 0 and the window column does not pass the slot column, so ``y_first_q`` masks
  the older row that differs.
- The lemma records, for each of the last five cycles, both slot pointers, the original's slot,
  the accepted start, the line buffer's reset and the frame width, and counts the cycles since
  its start up to 7. Each recorded cycle follows from the one before it by the pointer update of
  the line buffer and the geometry register of the ingress, and the recorded slots give the
  original's slot history bits. A start right after a slot follows the last flush slot of a frame
  of width 256.
- From that history the slot pipelines, memory requests, write addresses and column flags of
  both designs follow stage by stage, in frames and in gaps, and the received flags are 0 behind
  a slot in row 0. A gap slot of the mutant reads the received bit 0 in row 1 or below, and its
  two received flags behind it stay 0.
- The window row and column are tied to the recorded slot also while the last slots of a flush
  leave and the next frame takes its first slots. The last column register is loaded 3 cycles
  after the slot in row 1 at column 0, so for the first two columns of a frame whose flush ends
  right before the next start it holds the next frame's width minus 1. No window reads it there.
- Once the original's pointer has passed row 2 of a frame, every entry below the frame width
  agrees in all its rows.

A second attempt ran the induction at depths 2 and 3, where the solver returns an induction
counterexample within about two minutes, and added a helper for each unreachable start state
that such a counterexample showed. It ended with a counterexample at depth 2 on the window data:
the start state held the last windows of a frame of width 256 while the next frame took its
first slots, with the old frame's recorded slots free.

A third attempt added the recorded history above. We ran the induction at depth 1, where a
counterexample came back within one to three minutes, and added a helper for each one. Two of
them showed our own mistakes: a bound that wrapped at the slot count's limit of 1,023 in 10-bit
arithmetic, so that a helper held trivially, and a last column helper that is false in the corner
described above, which we restricted. Once no counterexample came back quickly, one solver call
on the whole step ran for over an hour at depth 1 without a verdict (and over two hours at
depths 2 and 3 with an earlier set). With the frame width held at 16, 17 and 100 in every cycle,
the same step passed in about 1.5, 1.5 and 14 minutes, so the cost grows with the number of
memory entries in play.

The induction step was then proved in parts, by ``tb/mutant_proofs/run_split.sh``. The lemma
gives every assertion a group: the compared window outputs (group 1), the helpers in blocks
(groups 2 and 7 to 13) and the line memory entries, 8 to a group (groups 16 to 47). A few
assertions outside these blocks, such as the cycle count's tie to the start, belong to every
group. Compiled with ``SPLIT``, the lemma checks the group that its input ``check_group`` names,
or all of them at 0. Each part is a two-step bounded run without initial values
(``--noinit``): a constraints file sets ``check_group`` to 0 in step 0, whose assertions are
assumed (``--assume-skipped 0``), and to the group in step 1, whose assertions are checked
(``-t 1:2``). So each part shows that from any state that satisfies every assertion, one step
leads to a state that satisfies its group. Every assertion is in some group, so together the
parts show the whole induction step at depth 1. The base task runs the lemma from reset with
every assertion over 4 steps, and the induction at depth 1 needs only its first. Every
reachable state from reset therefore satisfies every assertion, the window comparison included.

On the files of commit 15d3004 all 41 groups passed (``41 of 41 groups passed``). The slowest
group, 8 memory entries (group 19), took 664 s, and the whole split step 1,710 s with 10 runs
side by side, 15,417 s of solver time in all. Each part first checks that its assumptions,
every assertion in step 0 included, can hold together (``Checking assumptions in step 1..``), so
no part passed on contradictory assumptions. The base task passed in 39 s. With ``BAD_SPLIT``
the lemma gets one false assertion in group 12 (that the lemma never runs for 7 cycles). The
split run of that group failed after 23 s, with its counterexample in step 1
(``Assert failed ... ingress_slot_valid_always.sv:803``, the false assertion), so a failing group
is seen and reported.

Two joints are argued from the RTL and not machine-checked. The patch changes only the line
buffer's ``slot_valid`` input, and the top wires the ingress to the line buffer as the lemma
does, so all other inputs of the line buffer are the same in both designs. The line buffer's
window outputs go only to the tracker and the interpolation, which read them as stated above.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - lemma
     - engine
     - verdict
     - time
   * - ``config_tracker_enable_reset``
     - k-induction, depth 4
     - PASS
     - 1 s
   * - ``ingress_rec_framing_every_cycle``
     - k-induction, depth 4
     - PASS
     - 1 s
   * - ``tracker_scan_centre_bit23``
     - k-induction, depth 8
     - PASS
     - 2 s
   * - ``tracker_frame_end_spacing``
     - k-induction, depth 4
     - PASS
     - 1 s
   * - ``config_geometry_range``
     - k-induction, depth 4
     - PASS
     - 1 s
   * - ``tracker_window_timing``
     - k-induction, depth 14
     - PASS
     - 578 s
   * - ``linebuf_column_window``
     - k-induction, depth 4, multi-clock
     - PASS
     - 2 s
   * - ``ingress_slot_valid_always``
     - base case bounded over 4 steps; induction step at depth 1 in 41 groups
     - PASS
     - 39 s and 1,710 s

Each k-induction proof reported ``summary: successful proof by k-induction.`` and
``DONE (PASS, rc=0)``, the gap slots base task ``DONE (PASS, rc=0)``, and each group of the split
step ``Status: PASSED``. The times are from one run of ``run_proofs.sh`` on the files of commit
15d3004, which held 20 checks and ended with ``20 passed, 0 failed`` after 2,557 s. The
window timing lemma had ended undecided in PDR after 900 s, twice, in multi-clock mode with the line
memory mapped to registers and no helpers. A first k-induction run with the helpers, still in
multi-clock mode, failed its induction step, because there the clock may stand still for any
number of steps and 14 steps hold too few cycles. In single-clock mode it passed.

The first k-induction run of the gap slots lemma, at depth 6, failed its induction step after
21 minutes. Its counterexample starts after a reset and before any frame, with the mutant's
pointer in row 2 but only 93 slots counted since the reset, and a gap slot then reads a stale
received bit. We added the helper that ties the count to the pointer before the first frame, and
the one that the window position has been loaded once the original's pointer is in row 1 at
column 4 or beyond. Runs at depths 6 and 8 with these helpers passed their base cases and were
still in the induction step, without a verdict, when their time limit stopped them after 40
minutes. That version was not proved; the attempts above followed.

Every setup was seen to fail once on a bad input, a mutant or a lemma that must not hold, with the
same constraints otherwise. Each failure below is a counterexample from the start state, not an
induction failure, except the split one, which is a failing group of the split step. The bad
variants of ``tracker_window_timing`` and ``ingress_slot_valid_always`` are bounded runs from
reset without the helpers, which only the induction needs.

.. list-table::
   :header-rows: 1

   * - setup
     - bad input
     - counterexample
   * - ``config_tracker_enable_reset``
     - no reset at the start
     - ``complete_q`` without an accepted start, step 1
   * - ``ingress_rec_framing_every_cycle``
     - the mutant records the flag at the next frame start instead
     - the egress reads a different flag, step 71
   * - ``tracker_scan_centre_bit23``
     - bit 23 cleared on the left lane (3) instead of the centre
     - a different comparison at lane 3, step 19
   * - ``tracker_frame_end_spacing``
     - the record of a frame end is kept through a reset
     - a frame end in the reset cycle and another 3 cycles later
   * - ``config_geometry_range``
     - the range claimed before the reset has acted
     - width and height out of range at step 0
   * - ``tracker_window_timing``
     - the claim widened to cycle 2 after the frame end
     - a 16 x 3 frame whose last interior window, at column 14 of row 1, leaves in cycle 2, step 52
   * - ``ingress_slot_valid_always``
     - the mutant's line buffer without the flush slots
     - a frame ended short in its first row, and the first window that the flush completes is
       missing, step 22
   * - ``ingress_slot_valid_always``
     - the older row of the centre column compared in every window
     - the first window of a frame, where the older rows differ and ``y_first_q`` masks them,
       step 22
   * - ``ingress_slot_valid_always``, split step
     - a false assertion in group 12: the lemma never runs for 7 cycles
     - group 12 fails in step 1, from a start state at least 7 cycles after the lemma's start
   * - ``linebuf_column_window``
     - the model bank loaded in every cycle
     - the model loads at the first edge while the gate is off, step 1

Open
~~~~

- The gap slots lemma's induction step is proved in groups. That the groups together make the
  whole step is argued above from the lemma's text (every assertion has a group), not
  machine-checked. The one solver call on the whole step was stopped without a verdict.
- The split step takes 1,710 s on 10 cores, so ``run_proofs.sh`` is not part of CI. It is
  run by hand, as here.
- The lemmas start from the reset state. A difference that exists only before the reset has
  reached every unit is not covered.
- The window timing lemma takes about 10 minutes, most of it in one induction step.
