Metal-only ECO
==============

From release 1.2 the block carries spare cells, so that a later logic change can be made in the
metal layers alone. ``make metal-eco`` takes a routed database with spares and a change list,
connects the spares that the list asks for, routes again only the nets whose pins changed and
writes a new final layout. No cell is placed, moved, resized or removed, the fill cells stay
where they are, and every layer below Metal1 keeps the base's shapes. The change list is a small
text file, ``flow/eco_trial.txt`` by default.

Spare cells
-----------

The stage finds spares by name, ``spare_cNN_FUNCTION_K`` (cluster ``NN``, index ``K``). A spare
is free while none of its outputs has a net. Its inputs sit on the cluster's tie nets
(``spare_cNN_lo_K``, ``spare_cNN_hi_K``), the flip-flop's clock included, so a change that uses a
flip-flop must connect its ``CLK`` to a leaf net of the clock tree.

.. list-table::
   :header-rows: 1

   * - function
     - cell
   * - ``dff``
     - ``sg13g2_sdfrbp_1``
   * - ``nand2``, ``nor2``
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
   * - ``inv``
     - ``sg13g2_inv_1``
   * - ``mux2``
     - ``sg13g2_mux2_1``
   * - ``xor2``, ``xnor2``
     - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
   * - ``ao21``, ``oai21``
     - ``sg13g2_a21o_1``, ``sg13g2_o21ai_1``
   * - ``buf2``, ``buf8``
     - ``sg13g2_buf_2``, ``sg13g2_buf_8``

A spare named for a function but of another cell stops the stage.

Change list
-----------

One change a line, words separated by blanks, and ``#`` starts a comment. Names of existing
nets and instances are written as in the DEF (``u_config.write_payload_q\[10\]``). The lines
are applied in their order.

.. list-table::
   :header-rows: 1

   * - line
     - meaning
   * - ``cell NAME FUNCTION``
     - a new cell, known as ``NAME`` in the list, built from a free spare of ``FUNCTION``
   * - ``net NAME``
     - a new net
   * - ``connect INSTANCE PIN NET``
     - puts the pin on ``NET``, taking it off the net that it was on (a tie net for a spare)
   * - ``disconnect INSTANCE PIN``
     - takes the pin off its net and leaves it open
   * - ``move-loads FROM TO [INSTANCE/PIN ...]``
     - moves the listed loads of ``FROM`` to ``TO``, or every input pin on ``FROM`` when none
       is listed

``INSTANCE`` is a cell of the layout or a ``NAME`` from a ``cell`` line. Output ports on a net
are not moved by ``move-loads``. The trial list puts two inverters in series on a register output
net of about 0.5 mm::

    cell inv_a inv
    cell inv_b inv
    net eco_payload_n
    net eco_payload_q10
    move-loads u_config.write_payload_q\[10\] eco_payload_q10
    connect inv_a A u_config.write_payload_q\[10\]
    connect inv_a Y eco_payload_n
    connect inv_b A eco_payload_n
    connect inv_b Y eco_payload_q10

Spare choice
------------

Each new cell takes the free spare of its function with the least Manhattan distance, summed
over the placed pins that will share a net with it. These are all pins of an existing net that
the cell joins, and for a new net the pins that other lines bring onto it. The cells are mapped
in the order of their ``cell`` lines. ``build/metal_eco/metal_eco.rpt`` gives the spare chosen
for each cell and its mean distance to those pins. On route-4 the trial list takes the two
inverters of cluster c12, 243 and 277 um from their pins on average, and routes four nets again
without an antenna violation (run eco-1).

Stage
-----

``flow/metal_eco.tcl`` runs in the router through the stock flow's ``run`` target, as the ECO
of the flow does, in a flow variant of its own (``metal_eco``):

- The change list is read and checked in whole before anything changes.
- ``global_route -start_incremental``, then the edits. Spares, tie nets and other cells may be
  dont_touch; the mark is lifted for the edit and set again.
- Every touched net must keep exactly one driver, and a used spare may leave no input open.
- The wires of the touched nets are removed (``odb::dbWire_destroy``), then
  ``global_route -end_incremental`` and ``detailed_route`` route those nets, with every other
  wire kept.
- The stage fails if any cell differs from the base in master, place, orientation or status,
  if the router leaves a violation, if ``check_antennas`` finds one, or if a touched net with two
  pins or more has no wire. Antenna violations are not repaired, because a diode would be a new
  cell; the change list must be changed instead.

The database is written as ``6_1_fill.odb`` of the variant, with the base's SDC, and the stock
flow's ``do-6_report do-gds`` then writes the final database, DEF, netlist and GDS, the GDS by
the usual KLayout merge. The base is the release's ``6_final.odb`` unless ``ECO_BASE_DB`` names
another. Its SDC and GDS are taken from beside it (``ECO_BASE_SDC``, ``ECO_BASE_GDS``).

.. list-table:: Files in ``build/metal_eco``
   :header-rows: 1

   * - file
     - contents
   * - ``final.odb``, ``final.def``, ``final.v``, ``final.gds``
     - the layout after the change, as ``make final`` writes them to ``build/flow``
   * - ``base.gds``
     - a copy of the base's GDS, for the base-layer check
   * - ``metal_eco.rpt``, ``metal_eco.log``
     - spares chosen, nets routed again, antenna count and result; the router's log
   * - ``crepe_tip.toml``
     - the sign-off configuration of ``make eco-signoff``

Checks
------

.. list-table::
   :header-rows: 1

   * - target
     - check
   * - ``make base-layers``
     - every GDS layer outside the metal stack (Metal1 to TopMetal2 with their vias) of
       ``final.gds`` equals the base's, by a KLayout XOR of each layer over the cell hierarchy.
       It fails on any difference, a layer present in one GDS only, a cell present in one only,
       or Activ, GatPoly or Cont missing. The metal stack is taken from the kit's layer
       properties, so Cont and every layer below Metal1 are compared, and marker layers too.
   * - ``make eco-equivalence``
     - the project's equivalence proof with the ECO's netlist in place of the placed one: the
       RTL (``RTL_FILES``) against the stitched netlist before cloning, then that netlist
       against the ECO's. For a change that alters the function, ``RTL_FILES`` names the changed
       RTL. The netlist is the final report's, without fill and antenna diodes.
   * - ``make eco-signoff``
     - sign-off's checks ``ECO_SIGNOFF_CHECKS`` (``routing,antenna,drc,lvs`` by default) on
       the ECO's layout, into ``build/signoff/metal_eco``. The configuration is the project's
       with only ``def`` and ``gds`` of ``[files]`` changed, written to ``build/metal_eco``.

The project's proof was chosen over sign-off's ``equiv`` and ``rtl`` checks because it takes
seconds and states the RTL as a variable, so a change that alters the function is proved
against its own RTL. Sign-off's checks run on the whole release as usual.

Open points
-----------

- The stage repairs no timing and reports none. Sign-off's ``slack`` times the ECO's layout
  (``make eco-signoff ECO_SIGNOFF_CHECKS=slack``), and ``make final-slack FINAL_DEF=...`` gives
  the project's report on it. The trial of run eco-1 passed the whole sign-off this way.
- ``disconnect`` leaves a pin open, and a spare input freed by it is not tied again.
