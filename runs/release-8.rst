release-8: release 2.1 and the derivative signed off with --release from clean clones
===================================================================================

Two clean clones of commit 75acc16, each with an empty build folder, ran ``make signoff`` with
an empty HOME and only PATH and the kit's and flow's variables set (as CI runs)::

   make signoff SIGNOFF_GRADES="125 100"      # crepe_tip, 100 minutes
   make signoff SIGNOFF_GRADES=8k             # crepe_tip_8k, 86 minutes

Both ran side by side, beside the runs of the kit's whole DRC deck below.

Rebuild
-------

Both clones rebuilt route-7's layouts: the final DEFs are byte-equal to the main build's, and
crepe_tip's rebuild equals release 2.1's digest::

   ok   netlist: build/flow/synth/crepe_tip.v equals the release's
   ok   def: build/flow/final.def equals the release's
   ok   gds: 35 layers and the instances of build/flow/final.gds equal the release's
   release_digest: PASS against views/release_2.1/crepe_tip.digest

Project checks
--------------

Every project check of ``make signoff`` passed in both clones but the fill timing, which is
listed for both blocks in ``signoff/pending`` and reported as open::

   signoff: fill-timing open, as listed
   signoff: crepe_tip_8k.fill-timing open, as listed

The derivative's map proof passed again (``map_proof proof PASS, 114 s``), and crepe_tip's
five-lane runs passed (``2 passed, 0 failed``).

Sign-off
--------

Each configuration gave SIGNOFF PASS with ``--release``, 31 checks, the record check included
against the record runs of signoff-9::

   crepe_tip_125                 crepe_tip                     crepe_tip_8k
   PASS  slack   36 of 36, 193 s  PASS  slack   36 of 36, 113 s  PASS  slack   36 of 36, 169 s
   PASS  rtl      7 of 7,  944 s  PASS  rtl      7 of 7,  898 s  PASS  rtl      7 of 7, 1461 s
   PASS  lvs     13 of 13,1067 s  PASS  lvs     13 of 13,1019 s  PASS  lvs     13 of 13,1696 s
   PASS  drc      3 of 3, 1271 s  PASS  drc      3 of 3, 1227 s  PASS  drc      3 of 3, 2046 s
   PASS  goals    5 of 5          PASS  goals    5 of 5          PASS  goals    5 of 5
   PASS  record  17 of 17         PASS  record  17 of 17         PASS  record  18 of 18

   SIGNOFF PASS crepe_tip_125: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS crepe_tip: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS crepe_tip_8k: 31 passed; not applicable: frozen, levels, faults

Figures are those of signoff-9: setup 0.683 ns at 8 ns and 2.683 ns at 10 ns for crepe_tip,
0.876 ns for the derivative, hold 0.071 and 0.065 ns, power 38.54, 30.83 and 39.30 mW at
typical against the goals of 40.0, 32.0 and 46.0 mW.

The kit's whole DRC deck
------------------------

``make drc-full`` (sign-off's DRC with the kit's extra rules, LU.c and LU.c1 included) ran on
each block's GDS in clean clones of 20ad3f2, whose flow inputs are those of 75acc16 and whose
final DEFs are byte-equal to the release clones'. Both started at 01:18.

crepe_tip's ended at 04:29 after 11,614 s::

   PASS  drc          3 of 3 items passed, 11614 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, ... (the kit's)
           note: density was not checked

Its deck item reads "ran 862 KLayout rules" with 0 violations, so every part of the deck, LU.c
and LU.c1 included, found nothing on release 2.1's GDS.

The derivative's run had ended every other part by 03:50, and was still in the part that holds
LU.c and LU.c1 at 06:22, after 5 h 4 min, when the session's time to land ran out. It ends with
the session, so the derivative's whole deck has no verdict: it stays a target of release 3.0, to
be started at the beginning of a session, with about 6 h to run.
