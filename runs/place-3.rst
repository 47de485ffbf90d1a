place-3: the derivative's first synthesis, outline and RTL timing at placement
===============================================================================

crepe_tip_8k's RTL (commit d3b0552) was synthesized and placed at 8 ns on the outline derived
from that synthesis, under the derivative's own constraints (``constraints/8k``, with the
two-cycle setup on the map banks' reads) and the flow's own (``flow/8k/flow.sdc``, which takes the
scan data inputs to the shift budget from placement on). The bar for freezing the RTL is a placed
worst slack of -0.4 ns, with scan flip-flops, clock gates, 5 % OCV and 0.3 ns of uncertainty, at
ideal clocks. Commands: ``make BLOCK=crepe_tip_8k place stage-slack picture`` and
``make ci-flow-8k``.

First synthesis
---------------

::

   standard cells                  23207       377593.9
   flops                            3618       190370.5
   standard cells with scan        23207       436674.4
   macros                              7      2169810.2

23,207 cells against the plan's estimate of about 23,000 and crepe_tip's 22,625; the planned size
is corrected to it in the block specification (section Size and lane count). The synthesis
estimate at ideal clocks and wire load from area had its worst path at -1.70 ns in a tracker
lane's sum (crepe_tip's: -1.55 ns, which placed at +0.48 ns in run place-2).

Outline
-------

Two rows of 2048-word banks and a channel as wide as crepe_tip's give 386 rows (1,459.08 um).
At 54 % of 436,674 + 2,169,810 um2 the core is 3,308.16 um wide, and the die is 3,327.36 x
1,474.20 um, 4,905,114 um2, inside the limits' band of 4.8 to 5.0 mm2 (block specification,
section Floorplan of crepe_tip_8k). ``make start-utilisation`` gives::

   ok   starting utilisation 54.00 % (cells with scan 436674 um2, macros 2169810 um2, core 4826870 um2), bar 53.5 to 54.5 %

and fails on the derivative's cells over crepe_tip's core (83.76 %).

Floorplan trials
----------------

East of the map the core is 1,459 um high, against 881 um in crepe_tip, so the line-buffer
macros on the north and south edges stand far apart. Two arrangements were placed:

.. list-table:: Placement at 8 ns, slow corner, function mode
   :header-rows: 1

   * - arrangement
     - worst stage (ns)
     - worst unit
     - HPWL after detailed placement (um)
   * - A: crepe_tip's, line buffer on the north edge, delay on the south edge (kept)
     - +0.863
     - u_linebuf.right_middle_received_q
     - 1,622,443
   * - B: both line-buffer macros on the two sides of the map's channel, extending it east
     - +0.648
     - u_interp.product_10
     - 1,701,003

In B the registration and tracker logic spread around the delay macro, which then stood in the
middle of the core, and the wires grew by 4.8 %. A keeps the logic in one body between the
macros, with the Planck table and the output strip to its south-east. A was kept. B was a trial
of the macro script in a build of its own and is not committed. The east fifth of the core holds
no logic in A; it is the price of a map whose height sets the core's.

.. image:: place-3.png
   :width: 100%

Per-stage slack (arrangement A)
-------------------------------

::

   unit                 slack
   u_linebuf            0.863
   u_tracker            0.897
   u_interp             0.971
   u_correct_a          0.997
   u_ratio              1.016
   top                  1.202
   u_correct_b          1.209
   u_egress             1.287
   u_planck             1.456
   u_ingress            1.921
   u_config             2.099
   u_map                2.507
   u_reset_sync         4.752

The tracker's lanes keep 0.897 ns with 37-bit sums and its divider 1.069 ns, against crepe_tip's
0.478 and 0.432 ns at the same stage (run place-2). The map's capture registers keep 2.507 ns
under the two-cycle setup. Shift mode keeps 6.030 ns. No unit is near the bar, so the RTL needed
no change and no stage was added; the tracker's three spare frame-end cycles stay spare.

The placed layout has 29,544 components with the seven macros and 131 spare-cell clusters
(2,489 cells, 32,325 um2, placed for crepe_tip's reach of 115 um; the derivative's own bars come
with its layout), 55.4 % of the core.

Checks
------

``make ci-flow-8k`` on this layout:

- floorplan and scan check: utilisation, 7 macros oriented and on the grids, no cell in a halo or
  pin keep-out, 121 ports on their edges, supply pins on TopMetal1, 8 chains of 452 to 474
  flip-flops holding all 3,698;
- placed checks under ``func``, ``shift`` and the flow's constraints: pass;
- equivalence of the placed netlist to the RTL: EQUIVALENT in both steps;
- sign-off's early run: lock, constrained, exceptions and sdc PASS. Its note names the two
  multicycle lines of ``constraints/8k/func.sdc`` as needing the project's proof, which is the
  map unit's formal proof (``make map-proof``) and the map unit's assertions in every bench run.

RTL freeze
----------

The derivative's RTL is frozen from the commit of this record, with the outline above, which
``flow/8k/config.mk`` holds. A later RTL change needs a reason from a report, a review or a
failing test.

Not run
-------

- Clock tree, routing and sign-off beyond the early run; the layout is the next step.
- Global routing of either arrangement, so the trials compare placement only.
