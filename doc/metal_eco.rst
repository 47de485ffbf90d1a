Metal-only ECO
==============

From release 1.2 the block carries spare cells, so that a later logic change can be made in the
metal layers alone. ``make metal-eco`` takes a routed database with spares and a change list,
connects the spares that the list asks for, routes again only the nets whose pins changed and
writes a new final layout. No cell is placed, moved, resized or removed, the fill cells stay
where they are, and every layer below Metal1 keeps the base's shapes. The change list is a small
text file, ``flow/eco_trial.txt`` by default. Release 1.3 (commit dc384ac) is the first change of
function made this way, and section Release 1.3 describes its change. From
release 2.0 that function is part of the RTL.

Spare cells
-----------

The stage finds spares by name, ``spare_cN_FUNCTION_K`` (cluster ``N``, two digits or more,
index ``K``). A spare is free while none of its outputs has a net. Release 2.0 has 119 clusters;
until then the stage read two-digit cluster numbers only and would have left clusters 100 to
118 out. Every placed cell has a free spare of each function within the reach bars that the
block specification derives at 8 ns (140 um for ``oai21`` to 330 um for ``dff``). Its inputs sit on the cluster's tie nets
(``spare_cN_lo_K``, ``spare_cN_hi_K``), the flip-flop's clock included.

A change that uses a spare flip-flop must also do the following:

- Connect ``CLK`` to a leaf net of the register tree that no clock gate drives, with at most
  seven sinks before the change, because the Liberty's fanout limit of 8 binds the tree too. A
  gated leaf is closed in reset and between the words of its enable, so a register on it can
  miss a write.
- Leave ``RESET_B`` on its tie-high and bring a synchronous reset into ``D`` through spare gates,
  as the RTL resets every register. ``RESET_B`` is asynchronous, and in scan shift a shifted 1
  in the reset register would clear the spare and break its chain.
- Stitch it into a scan chain: ``SCE`` on a scan-enable net of the chain (at most seven loads
  before), ``SCD`` on the net that fed a chain flop's ``SCD``, and that flop's ``SCD`` on the
  spare's ``Q``. The chain then has one flop more, which the change list states.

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
   * - ``cell NAME FUNCTION [SPARE]``
     - a new cell, known as ``NAME`` in the list, built from a free spare of ``FUNCTION``, the
       instance ``SPARE`` if it is given
   * - ``net NAME``
     - a new net
   * - ``connect INSTANCE PIN NET``
     - puts the pin on ``NET``, taking it off the net that it was on (a tie net for a spare)
   * - ``disconnect INSTANCE PIN``
     - takes the pin off its net and leaves it open
   * - ``move-loads FROM TO [INSTANCE/PIN ...]``
     - moves the listed loads of ``FROM`` to ``TO``, or every input pin on ``FROM`` when none
       is listed
   * - ``chain INDEX LENGTH``
     - the length of scan chain ``INDEX`` after the change, for the scan check; the stage
       itself ignores it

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

A cell whose line names a spare takes that spare, which must be free and of the function.
Each other new cell takes the free spare of its function with the least Manhattan distance, summed
over the placed pins that will share a net with it. These are all pins of an existing net that
the cell joins, and for a new net the pins that other lines bring onto it. The cells are mapped
in the order of their ``cell`` lines. ``build/metal_eco/metal_eco.rpt`` gives the spare chosen
for each cell and its mean distance to those pins. On route-4 the trial list takes the two
inverters of cluster c12, 243 and 277 um from their pins on average, and routes four nets again
without an antenna violation (run eco-1). On release 2.0's layout it takes both inverters of
cluster c42, 112 and 101 um from their pins (run eco-3).

Stage
-----

``flow/metal_eco.tcl`` runs in the router through the stock flow's ``run`` target, as the ECO
of the flow does, in a flow variant of its own (``metal_eco``, or ``METAL_ECO_VARIANT``; its files
go to ``METAL_ECO``, ``build/metal_eco`` by default):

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
       It fails on any difference, naming the layer, a layer present in one GDS only, a cell
       present in one only, or Activ, GatPoly or Cont missing. The metal stack is taken from the
       kit's layer properties, so Cont and every layer below Metal1 are compared, and marker
       layers too.
   * - ``make eco-equivalence``
     - the changed netlist against the RTL that the change describes (the project's own for a
       change that keeps the function), in function mode, through the base's stitched netlist
       before cloning. The netlist is the final report's, without fill and antenna diodes.
       Release 1.3's change of function was proved in three steps of its own, described below.
   * - ``make eco-scan-sim``
     - every chain traced from ``scan_out`` back through the scan inputs to ``scan_in``, spare
       flops included, and held to the lengths of the change list's ``chain`` lines
       (``SCAN_LENGTHS=stitcher`` holds them to the stitcher's). A scan
       flop that drives logic off the chains, a dead end, a loop or a scan enable that is not
       ``scan_en`` fails. A random pattern is then shifted through every chain of the changed
       netlist.
   * - ``make eco-spare-cells``
     - for each function, spares used and left, and the farthest placed cell from a free spare
       of that function against the bar that the block specification derives (section
       Floorplan). A used spare may leave no input open.
   * - ``make eco-signoff``
     - sign-off's checks ``ECO_SIGNOFF_CHECKS`` (``routing,antenna,drc,lvs`` by default) on
       the trial layout, into ``build/signoff/metal_eco``. The configuration is the project's
       with only ``def`` and ``gds`` of ``[files]`` changed, written to ``build/metal_eco``.
       Release 1.3 had a configuration of its own instead.

Release 1.3
-----------

This section records how release 1.3 was made; its commit, dc384ac, holds every file named here.
Release 1.2 was the frozen design. Its RTL, bench, model and scripts were unchanged, so make
rebuilt its final database, and a digest of release 1.2's own layers outside the metal stack
(``make eco-base-digest``) showed that the rebuilt base was release 1.2's. Monitor mode was
described in patches of the interface and block specifications, and those patches, with the ones
for the RTL, the model, the bench, the survivor proofs and the design description, were applied
to a copy of the sources. ``make eco-layout`` made the change on the rebuilt base from the change
list, and ``make signoff`` ran the project's checks and sign-off on it with a configuration of
the release's own. That configuration had the project's locked limits, a ``[frozen]`` table whose
start was the rebuilt base, and the patched RTL's synthesis as ``files.synth``. Release 2.0 takes
the patches into its sources.

The change needs two registers and nine gates. The gates were found by hand in the cones of the
registers that the patched RTL changes, in release 1.2's final netlist:

- ``u_config.pending_monitor`` takes CONTROL [1]. Its hold term is that of the tracker enable's
  pending register (``_20773_``, neither a reset nor a CONTROL write), so a MUX2 picks between its
  own output and ``!reset & payload[1]``, a NOR2 of the unit's reset copy and the payload
  register's inverted output.
- ``u_config.frame_monitor`` takes the pending value at an accepted start. ``net5695`` is high
  when there is neither a reset nor an accepted start, so the same MUX2 and NOR2 pattern serves.
- The tracker's phases start on ``frame_update`` (``_00795_``) or on a complete frame without
  FRAMING whose MONITOR is 1: a NOR2 of ``framing_q`` and the inverted MONITOR, and an AND-OR with
  ``complete_q``. The two loads of ``_00795_`` in the phase counter move to its output.
- ``_00796_`` is low where the report keeps the shift. The OR2 that drove it now drives a new net,
  and an OR-AND-invert with an inverter gives ``_00796_`` again with the update phase (``_00971_``
  low) of a frame with MONITOR 1 and tracker enable 0 added, through a NAND2 of the frame's
  MONITOR and the tracker enable's inverted output.

.. list-table:: Spares used by release 1.3
   :header-rows: 1

   * - cell of the list
     - function
     - spare
   * - ``pending``
     - ``dff``
     - ``spare_c14_dff_0``
   * - ``pending_mux``
     - ``mux2``
     - ``spare_c14_mux2_0``
   * - ``pending_load``
     - ``nor2``
     - ``spare_c12_nor2_0``
   * - ``frame``
     - ``dff``
     - ``spare_c16_dff_0``
   * - ``frame_mux``
     - ``mux2``
     - ``spare_c16_mux2_0``
   * - ``frame_load``
     - ``nor2``
     - ``spare_c14_nor2_0``
   * - ``monitor_open``
     - ``nor2``
     - ``spare_c16_nor2_0``
   * - ``phase_start``
     - ``ao21``
     - ``spare_c19_ao21_0``
   * - ``report_monitor``
     - ``nand2``
     - ``spare_c16_nand2_0``
   * - ``report_hold``
     - ``oai21``
     - ``spare_c18_oai21_0``
   * - ``report_keep``
     - ``inv``
     - ``spare_c19_inv_0``

The list names every spare. The clusters were picked so that no cluster gives up both spares of
a function that it has two of, and so that each function with one spare a cluster loses only a
spare whose neighbours still cover its cells within the bar. With the nearest spares
(clusters 12, 16 and 19) the mux2 and oai21 readings were 365 and 238 um against bars of 280
and 200 um. The pending flop is spliced into chain 2 ahead of
``u_config.frame_emissivity[13]`` on leaf ``clknet_leaf_130_clknet_trunk_5``, and the frame flop
into chain 0 ahead of ``u_ingress.flush_count_q[0]`` on leaf ``clknet_leaf_138_clknet_trunk_5``,
so chains 0 and 2 hold 443 and 452 flops; the longest chain stays at 452. The stage routed 39
nets again, ten of them the spares' tie nets that lost loads (run eco-2).

Release 2.0 trial
-----------------

The stage was tried once on release 2.0's layout, timed at 8 ns, with the trial list of two
inverters in series on ``u_config.write_payload_q[10]`` (run eco-3). It took both inverters of
cluster 42, routed four nets again with no antenna violation, and left the base layers equal
(``make base-layers``). The netlist was equivalent to the RTL, the paths through the spares kept
5.425 ns of setup at slow and 0.286 ns of hold at fast under the 125 MHz grade's constraints,
and the layout's worst slack stayed the base's (0.684 ns at slow, 0.071 ns of hold at fast). On
the changed layout every placed cell still has a free spare of each function within its bar.
The whole sign-off passed on the changed layout under the 125 MHz grade's configuration,
31 checks (``make eco-signoff ECO_SIGNOFF_CHECKS=``, run eco-3).

Open points
-----------

- The stage repairs no timing. The changed layout's slack is read by ``make final-slack`` on it
  (``FINAL_DEF`` naming the changed layout), by ``make eco-paths`` and by sign-off. Hold, if it were short, would be mended only with
  spare buffers in the change list.
- ``disconnect`` leaves a pin open, and a spare input freed by it is not tied again.
- A net that the list touches loses all its wires and is routed again, so a clock leaf or a long
  net that gains one pin is rerouted whole.
