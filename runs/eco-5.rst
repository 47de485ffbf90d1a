eco-5: the metal-only ECO stage on route-7's layouts
===================================================

The metal-only ECO stage was tried once on each of route-7's layouts, with the trial list of
runs eco-3 and eco-4 (``flow/eco_trial.txt``): two inverters in series on
``u_config.write_payload_q[10]``, which keeps the function. Commands, for each block (the
derivative with ``BLOCK=crepe_tip_8k``): ``make metal-eco base-layers eco-equivalence
eco-spare-cells eco-paths eco-signoff`` and ``make eco-scan-sim SCAN_LENGTHS=stitcher``, since the
list adds no flip-flop and the chains keep the stitcher's lengths. A first ``make eco-scan-sim``
without the lengths failed, as in eco-4, because the trial list states none.

.. list-table::
   :header-rows: 1

   * - report
     - crepe_tip (release 2.1)
     - crepe_tip_8k
   * - spares taken
     - ``spare_c43_inv_0`` and ``spare_c48_inv_0``, 283 and 317 um from their pins on average
     - ``spare_c29_inv_0`` and ``spare_c29_inv_1``, 132 and 134 um
   * - layers outside the metal stack (``make base-layers``)
     - 9 layers, 0 failures
     - 9 layers, 0 failures
   * - equivalence to the RTL through the base's stitched netlist
     - EQUIVALENT in both steps
     - EQUIVALENT in both steps
   * - paths through the used spares (``make eco-paths``)
     - setup 5.250 ns at slow, hold 0.473 ns at fast
     - setup 5.576 ns at slow, hold 0.282 ns at fast
   * - spares left (``make eco-spare-cells``)
     - 111 of 113 clusters complete, 11 of 11 functions within their bars of a free spare
     - 76 of 77 complete, 11 of 11 functions within their bars
   * - scan shift of the changed netlist
     - every chain shifts
     - every chain shifts
   * - sign-off's routing, antenna, DRC and LVS (``make eco-signoff``)
     - 4 passed (``SIGNOFF PARTIAL``, the other checks not run)
     - 4 passed (``SIGNOFF PARTIAL``, the other checks not run)

On crepe_tip the stage took the inverters from two clusters about 300 um from the net. It picks
the free spare with the least Manhattan distance summed over the pins that will share its nets,
and the paths through them keep over 5 ns of setup and 0.47 ns of hold, so nothing was changed.

Not run: the whole sign-off on either changed layout (release 2.0's trial ran it, run eco-3), and
the kit's extra DRC rules on them.
