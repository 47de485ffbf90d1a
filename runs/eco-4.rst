eco-4: the metal-only ECO stage on the derivative's layout
==========================================================

The metal-only ECO stage was tried once on crepe_tip_8k's kept layout (run route-6, try 3), with
the trial list that release 2.0's trial used (``flow/eco_trial.txt``): two inverters in series on
``u_config.write_payload_q[10]``, which keeps the function. The net has the same name in both
blocks. Commands, each with ``BLOCK=crepe_tip_8k``: ``make metal-eco base-layers eco-equivalence
eco-paths eco-spare-cells`` and ``make eco-scan-sim SCAN_LENGTHS=stitcher`` (the list adds no
flip-flop, so the chains keep the stitcher's lengths).

::

   metal_eco: inv_a (inv) on spare_c27_inv_1, 124.5 um from its 5 pins on average
   metal_eco: inv_b (inv) on spare_c27_inv_0, 120.3 um from its 4 pins on average
   base_layers: 9 layers outside the metal stack, 0 failures
   rtl: Verdict: EQUIVALENT (exit 0)
   copies: Verdict: EQUIVALENT (exit 0)
   eco_paths: func slow 2 spares, worst setup 5.003, worst hold 0.720 ns
   eco_paths: func fast 2 spares, worst setup 6.710, worst hold 0.222 ns
   spare_cells: changed layout, 84 clusters (83 complete), 1596 cells, 2 spares used, ...,
     11 of 11 functions within their bars of a free spare from all 28128 placed cells
   eco-scan-sim: every chain of build/8k/metal_eco/final.v shifts

Both inverters came from cluster c27, about 120 um from their pins, within the inverter's bar of
250 um. Every layer outside the metal stack, Cont and the layers below Metal1 included, equals the
base's, and the changed netlist is equivalent to the RTL through the base's stitched netlist.
With the two spares used, every placed cell still has a free spare of each function within its
bar.

The first ``make eco-scan-sim`` failed because the trial list states no chain lengths, and a
second because the scan shift bench was built without the derivative's define; the Makefile now
passes it. The run with the stitcher's lengths passed.

Sign-off's layout checks on the changed layout (``make BLOCK=crepe_tip_8k eco-signoff``, the
derivative's configuration with the ECO's DEF and GDS) passed: routing, antenna, DRC (without the
extra rules) and LVS, ``SIGNOFF PARTIAL crepe_tip_8k (not signed off): 4 passed``. The whole
sign-off on the changed layout, which release 2.0's trial ran (run eco-3), was not run.
