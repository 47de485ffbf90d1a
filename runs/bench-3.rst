bench-3: release 2.0's RTL against the locked bench, coverage, mutants and survivor proofs
==========================================================================================

Release 2.0's RTL is release 1.3's patched RTL with monitor mode in it. The locked bench and
model are release 1.3's patched ones. This record covers the bench groups, coverage and mutants
on that RTL and the survivor proofs run again on it.

Bench, coverage and mutants
---------------------------

``make bench`` (sign-off's lock, design, bench, mutants and coverage under the 125 MHz
configuration, then the same groups at LANES = 5) and ``make bench-100`` (the bench under the
100 MHz configuration):

.. list-table::
   :header-rows: 1

   * - run
     - bench
     - lines / branches
     - mutants (all / control)
     - survivors
   * - 125 MHz, LANES = 9
     - 14 of 14, frame 4,131 cycles, latency W + 20
     - 100 % / 100 %
     - 96.7 % / 100 %
     - 12: ``lane_sum[167]`` stuck at 0 in the peak scan
   * - 125 MHz, LANES = 5
     - 14 of 14, the same figures
     - passed
     - passed
     - 95: ``u_config.reset`` stuck at 0 for ``frame_tracker_enable``
   * - 100 MHz, LANES = 9 (bench alone)
     - 14 of 14, the same figures
     - not run
     - not run
     - -

Both survivors are the ones of release 1.2 and 1.3, and each has its proof below
(``tracker_scan_centre_bit23`` and ``config_tracker_enable_reset``). The five-lane runs in the
four-state simulator (``make bench-lanes5``) now include the ``monitor`` run.

Monitor survivors
-----------------

Release 1.3 listed four hand-made mutants of the monitor logic that survive every bench run
without a proof. In release 2.0 that logic is RTL, so each has a proof now, with its mutant as a
patch, a cover that reaches the case and a bad variant that must fail:

.. list-table::
   :header-rows: 1

   * - mutant
     - lemma
     - proof / reach / bad
   * - the tracker-enable term of the ingress's monitor end removed
     - ``ingress_monitor_end_enable``: the tracker's phase start is the same with and without
       the term, from any state
     - PASS / PASS / FAIL
   * - the MONITOR term of the report hold removed
     - ``tracker_report_hold_monitor``: every update phase with tracker enable 0 has MONITOR 1,
       by induction over the phase counter, given that the frame registers hold between starts
     - PASS / PASS / FAIL
   * - the reset of ``pending_monitor`` removed; the reset of ``frame_monitor`` removed
     - ``config_monitor_reset``: with tracker enable 0 either mutant's MONITOR equals the
       design's, and the frame registers hold between starts (which the lemma above assumes)
     - PASS / PASS / FAIL, FAIL, FAIL

Each mutant still passed the ``monitor``, ``config``, ``reset`` and ``random`` runs with its patch
applied to a copy of the RTL, and a control mutant (``frame_monitor_end`` stuck at 0) failed
``monitor`` and ``random``.

Survivor proofs
---------------

``tb/mutant_proofs/run_proofs.sh`` with ``SPLIT_JOBS=4``, by hand, on the release 2.0 RTL: "34
passed, 0 failed" in about 82 minutes beside layout runs. The slot-valid lemma's induction step
ran in its 41 groups (4,099 s) and failed, as it must, with the false assertion in group 12.

Weaknesses
----------

- The monitor lemmas cover nine lanes; the update phase is 28 for five lanes too, but they were
  not run with LANES = 5.
- The lemmas hold in function mode (``scan_en`` at 0). In scan shift the registers' values reach
  ``scan_out``, as every register's do.
- That MONITOR is read only together with tracker enable 0, and that the configuration unit
  takes the ingress's frame start, was read from the RTL and not proved.
- The reach traces of the two ingress and tracker lemmas use frame sizes that the configuration
  unit refuses; the bench's ``monitor`` run reaches the cases in the whole block.
- As before, that the 41 groups together make the slot-valid lemma's step is argued, not
  machine-checked.
