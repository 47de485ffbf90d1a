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

Not run on the changed layout: the rest of sign-off, which eco-1 ran on release 1.2.
