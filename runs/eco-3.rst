eco-3: the metal-only ECO stage on release 2.0's layout at 8 ns
================================================================

The stage was tried once on release 2.0's final database (run route-5) with a change that keeps
the function, as eco-1 was on release 1.2: two spare inverters in series on
``u_config.write_payload_q[10]`` (``flow/eco_trial.txt``, ``make metal-eco``).

The stage first found 100 free spares of each single function, not 119: its pattern for a spare's
name read two-digit cluster numbers only, and release 2.0 has 119 clusters. The pattern now
takes any number, and the trial was made again.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - spares chosen (``metal_eco.rpt``)
     - ``spare_c42_inv_0`` and ``spare_c42_inv_1``, 112 and 101 um from their pins on average
   * - nets routed again
     - 4: the two new nets, the register's net and the cluster's tie net
   * - antennas after the route
     - 0
   * - ``make eco-equivalence``
     - EQUIVALENT, both steps (the RTL against the stitched netlist in mode reset, and the
       copies in mode replace); 2,259 unused spares left out, the two used kept
   * - ``make base-layers``
     - 9 layers outside the metal stack, 0 failures
   * - ``make eco-paths`` (through the used spares, 125 MHz constraints)
     - setup 5.425 ns at slow, hold 0.286 ns at fast, both modes
   * - ``make final-slack`` on the changed layout (``FINAL_DEF=build/metal_eco/final.def``)
     - setup 0.684 ns func and 4.578 ns shift at slow, hold 0.071 ns at fast: the base's figures
   * - ``make eco-spare-cells`` (the changed reading with the 8 ns bars)
     - 118 of 119 clusters complete, every function within its bar of a free spare

``make eco-signoff`` then ran sign-off's routing, antenna, DRC (without the extra rules) and LVS
checks on the changed layout::

    PASS  antenna      1 of 1 items passed, 90 s
    PASS  routing      6 of 6 items passed, 913 s
    PASS  lvs          13 of 13 items passed, 1346 s
    PASS  drc          3 of 3 items passed, 1547 s

The whole sign-off then ran on the changed layout, as eco-1 did on release 1.2, with ``make
eco-signoff ECO_SIGNOFF_CHECKS=`` (every check, the 125 MHz grade's configuration with the
changed layout's files)::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 829 s
    PASS  rtl          7 of 7 items passed, 1053 s
    PASS  lvs          13 of 13 items passed, 1199 s
    PASS  drc          3 of 3 items passed, 1452 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS crepe_tip_125: 31 passed; not applicable: frozen, levels, faults

Its figures equal the base's but for the wire length (1.6653e+06 against 1.6652e+06 um) and the
hold slack (0.071241 against 0.071236 ns). A first whole run wrote the configuration's copy as
``crepe_tip.toml``, and sign-off, which takes the file's name as the design's, then failed its
lock check (the 100 MHz grade's limits not included) and its record check (compared with the
100 MHz grade's rows). The copy now keeps the configuration's own name, and the run above is the
second. The kit's extra DRC rules were not run on the changed layout.
