eco-2: monitor mode in metal on release 1.2
============================================

We made release 1.3's change, monitor mode (CONTROL [1]), with the metal-only ECO stage on
release 1.2's final database as the frozen flow rebuilds it (``make eco-layout``, change list
``eco/changes.txt``). The patched RTL, model, bench, proofs and specifications are in ``eco/``;
the metal-only ECO notes describe the change list and the spares that it uses.

.. image:: eco-2.png

The picture is the changed layout with the 11 used spares and the nets routed again in cyan,
and the five clusters that gave spares labelled. The long wire to the west is the configuration
unit's reset copy, which gained two loads and was routed again whole.

Change
------

Two spare flops hold the pending and frame MONITOR registers and nine spare gates make their D
logic, the tracker's phase start and the report's hold term. The cones were read by hand in
release 1.2's final netlist, next to the patched RTL's synthesis (``build/eco/next``), which has
the two registers as ``u_config.pending_monitor`` and ``u_config.frame_monitor``.

.. list-table:: Spares used
   :header-rows: 1

   * - function
     - used
     - clusters
   * - ``dff``
     - 2
     - 14, 16
   * - ``mux2``
     - 2
     - 14, 16
   * - ``nor2``
     - 3
     - 12, 14, 16
   * - ``nand2``
     - 1
     - 16
   * - ``ao21``
     - 1
     - 19
   * - ``oai21``
     - 1
     - 18
   * - ``inv``
     - 1
     - 19

The first mapping took the spares nearest to the logic (flops in clusters 12 and 16, both
NOR2 of cluster 12, the OR-AND-invert of cluster 19). Its spare reading for a changed layout
failed: the nearest free NOR2, MUX2 and OR-AND-invert were 319, 365 and 238 um from some cells,
against bars of 220, 280 and 200 um, because cluster 12 lost both NOR2 and clusters 12 and 19
lay where no other cluster covers their cells within the bars. We moved the pending flop and its
MUX2 to cluster 14, one NOR2 to cluster 14 and the OR-AND-invert to cluster 18, where the reach
with those spares gone stays under the bars (211 um for the MUX2, 188 um for the OR-AND-invert).
The list now names every spare.

An earlier form of the report hold term used the tracker enable alone. It was equivalent to the
patched RTL, but with MONITOR held at 0 the changed netlist then differed from release 1.2's at
the report registers in the update phase of a frame with tracker enable 0, a state that no input
reaches but that a register-by-register proof can't exclude. The term now also takes the frame's
MONITOR (one NAND2 more), and the RTL patch says so.

The stage routed 39 nets again, ten of them tie nets of the spares that lost loads, with no
router violation and no antenna violation::

    metal_eco: pending (dff) on spare_c14_dff_0, as the list names it
    metal_eco: frame (dff) on spare_c16_dff_0, as the list names it
    metal_eco: report_hold (oai21) on spare_c18_oai21_0, as the list names it
    antenna violations 0
    result ok

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - sign-off's ``frozen`` on the ECO's configuration
     - PASS, 8 of 8: ports, placement, base layers, pins, pin order, outline and clock tree,
       with the two spare flops excepted (``note: clock_tree: frozen.except allows 2 changes``)
   * - ``make eco-base-layers``
     - 488 cells in both GDS, and the 9 layers outside the metal stack equal (Activ, GatPoly,
       Cont, pSD, DigiBnd, SRAM, NWell, Recog.diode, prBoundary)
   * - ``make eco-base-digest``
     - the rebuilt base's 9 layers equal the digest of release-3's GDS (``base_digest: 9 layers
       of build/flow/final.gds against eco/base_digest.txt, 0 failures``). Checked against
       release 1.1's GDS, which has no spare cells, it failed on 6 of the 9 layers (Activ,
       GatPoly, Cont, pSD, NWell, Recog.diode)
   * - ``make eco-equivalence``
     - frozen, patched and copies EQUIVALENT, in 50 s
   * - sign-off's ``equiv`` and ``rtl`` on the ECO's configuration
     - PASS (6 of 6 in 114 s, 7 of 7 in 299 s; 349 of 12,610 rtl points on random runs)
   * - ``make eco-scan-sim``
     - 443, 447, 452, 440, 437, 439, 443 and 452 flops, as the list states; 3,553 on the chains
       and 37 unused spare flops off them; every chain shifts 516 bits with none wrong
   * - ``make eco-spare-cells``
     - 11 of 11 functions within their bars; tightest oai21 at 192.5 um (bar 200), mux2 at
       211.1 um (bar 280); 34 of 39 clusters complete. It failed on the first mapping (above),
       with the oai21 bar set to 150 um on release 1.2's layout (``FAIL
       clkbuf_9_16__f_clknet_trunk_5 lies 193 um from the nearest free oai21 spare, over 150
       um``), and on a scratch copy of that database with 30 oai21 spares given output nets and
       one input left open
   * - ``make eco-trials``
     - the phase start's AND-OR on ``complete_q``: frozen NOT-EQUIVALENT; the pending flop's
       splice left out: ``FAIL spare_c14_dff_0 is in no chain``, ``FAIL chain 2: 451 flops
       traced, 452 stated``
   * - ``make eco-clock-rules``
     - 931 clock nets, none off its level's rule
   * - ``make eco-fill-timing``
     - open, as in release 1.2: fill takes 66.1 ps of hold at slow at
       ``u_map.g_bank[0].capture[54]``, which keeps 4.87 ns with fill

A trial with a wrong gate in the pending register's data logic (its NOR2 on payload [1] instead
of its inverse) was also run. The frozen proof cannot see it, since it holds that register at 0,
and the patched proof stopped undecided after 1,958 s (``INCONCLUSIVE (exit 2):
budget-exhausted``). The target failed, as an undecided proof fails, but the fault was not
refuted. The trial that ``make eco-trials`` keeps is the phase-start fault.

Timing before and after
-----------------------

.. list-table:: Worst slack (ns), release 1.2's rebuilt base and the changed layout
   :header-rows: 1

   * - mode, corner
     - base setup
     - changed setup
     - base hold
     - changed hold
   * - func, slow
     - 1.3999
     - 1.3999
     - 0.2768
     - 0.2776
   * - shift, slow
     - 6.0290
     - 6.0285
     - 0.2768
     - 0.2776
   * - func, typical
     - 3.8445
     - 3.8431
     - 0.1567
     - 0.1572
   * - func, fast
     - 4.4048
     - 4.4041
     - 0.0802
     - 0.0802

The worst paths through the used spares (``make eco-paths``) keep 3.832 ns of setup at slow
(through the report hold term into ``report_x``) and 0.162 ns of hold at fast, in shift mode on
the frame flop's scan input. No hold buffer was needed. Register spread at slow went from 252 to
250 ps with the two flops on leaves 130 and 138; the largest register load is 21
(``u_config.reset`` copy 1, which feeds both new NOR2), against 20 before. Power on the workload
is 30.18 mW at typical (30.17 before), and the clock network 4.96 mW as before.

Extra DRC rules
---------------

``make eco-drc-full`` runs sign-off's DRC with the kit's extra rules on a copy of this GDS, which
equals the release run's GDS record by record but for the time stamps (release-4). Beside it,
sign-off's DRC ran with the configuration that ``make drc-full`` writes at d8fb4fd on release
1.2's GDS from run release-3, whose layers outside the metal stack are the digest's. Sign-off runs the deck in parts; the table gives the error count
that each part's own log states, for the parts that had ended when release 1.3 landed.

.. list-table:: Parts of the extra DRC rules, errors in each part's log
   :header-rows: 1

   * - part
     - release 1.3's GDS
     - release 1.2's GDS
   * - main deck (front, back, wells)
     - 0
     - 0
   * - well rules (179, NW and the rest)
     - 0, after 2 h 43 min
     - 0, after 3 h 1 min
   * - LU.a, LU.d, LU.d1
     - 0 each
     - 0 each
   * - metal rules (88)
     - 0
     - 0
   * - LU.c and LU.c1
     - 0 each, after 4 h 7 min
     - 0 each, after 4 h 16 min
   * - sign-off's verdict
     - ``PASS  drc  3 of 3 items passed, 16346 s``
     - ``PASS  drc  3 of 3 items passed, 16325 s``

LU.c and LU.c1 read only layers outside the metal stack: Activ, GatPoly, Cont, nSD, pSD, NWell
and the PWell block, through the tie and device layers that the deck derives from them. Those
layers are equal in release 1.2's and release 1.3's GDS (digest and XOR above, and sign-off's
frozen base layers), so each run's result for these two rules also stands for the other release.
Sign-off passed the whole deck on both GDS.

Not run here: nothing of the next base spin beyond placement.
