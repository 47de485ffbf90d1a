place-2: the RTL at 8 ns, judged at placement
=============================================

Release 2.0 is closed at 125 MHz. Before any layout work the RTL was judged at placement at
8 ns, under the 125 MHz grade's function-mode constraints, with scan flops, clock gates, 5 % OCV
and 0.3 ns of uncertainty, at ideal clocks. The bar for freezing the RTL is a placed worst slack
of -0.4 ns (5 % of the period). The RTL is release 1.3's with monitor mode in it.

Per-stage slack
---------------

``make stage-slack`` on two placed layouts of the same RTL, both timed under
``constraints/125/func.sdc``:

- before: synthesis and placement at 10 ns, as the 100 MHz flow builds the block
  (``make stage-slack OUT=build/flow10 GRADE_SDC_DIR=$PWD/constraints`` with the 8 ns mode
  constraints);
- after: synthesis, the flow's constraints and placement at 8 ns (``make place stage-slack``).

.. list-table:: Worst setup slack at placement, slow corner, function mode (ns)
   :header-rows: 1

   * - stage group
     - before
     - after
   * - tracker lanes (product, sum)
     - -0.415
     - +0.478
   * - tracker divider
     - -0.400
     - +0.432
   * - tracker update registers
     - -0.114
     - +0.943
   * - correction A
     - +0.064
     - +0.547
   * - correction B
     - +0.070
     - +0.839
   * - registration
     - -0.306
     - +0.466
   * - ratio
     - -0.390
     - +0.478
   * - egress
     - +0.113
     - +0.746
   * - map capture (SRAM read)
     - -0.519
     - -0.315
   * - map, other stages
     - +1.456
     - +1.644
   * - line buffer
     - +0.752
     - +0.765
   * - Planck
     - +1.479
     - +1.316

Synthesis at 8 ns gave 22,625 cells (22,395 without buffers, 3,478 flops, 365,174 um2) against
22,321 at 10 ns. It maps the adders and the lane multipliers for the shorter period, and that
alone moves every unit that the plan expected to miss (tracker lanes near -0.6 ns, correction B,
ratio, registration and egress between -0.33 and -0.05 ns) to positive slack at placement.

The one stage below zero is the map's capture register at each bank, the SRAM read. At
placement the clocks are ideal and the SRAMs' own clock, which the flow builds after the tree
and which leads the registers, is not there yet, so the read gets no lead. The read takes 7.41 ns
x 1.05 at slow, and the 0.315 ns that it misses by is taken up by a lead of at least 0.6 ns; on
the first routed layouts at 8 ns the SRAMs led the register mean by 1.02 to 2.15 ns at slow
(run route-5).

No RTL change was made, so no logic moved between stages and no stage was added on the pixel
path. The tracker's frame-end budget of three cycles (its report at tl + 31, needed by tl + 34
for the status word at tl + 36) is unspent: the lanes' product stays one cycle, both axes load
the divider straight from the sums, and all three cycles stay spare.

The freeze
----------

The placed worst slack is -0.315 ns, within the bar of -0.4 ns, and every stage but the SRAM
read keeps positive slack. The RTL is frozen for release 2.0 from the commit that adds this
record. A later RTL change needs a reason from a report, a review or a failing test.

Test pins in the flow's constraints
-----------------------------------

The flow's own constraints (``flow/flow.sdc``) free ``scan_en`` and ``test_mode`` for the tree,
repair and hold repair. At 10 ns they were timed at the functional period with the 4.0 ns input
delay, a path that neither mode has. ``make test-pin-paths`` times every path from the two pins
on the placed layout of 8 ns, under the flow's constraints as they were and as they are now:

.. list-table::
   :header-rows: 1

   * - flow constraints
     - scan_en: ends, worst setup, failing
     - test_mode: ends, worst setup, failing
   * - functional period, 4.0 ns input delay (before)
     - 3,614, -2.252 ns, 1,463
     - 1, +2.925 ns, 0
   * - shift budget: 16.0 ns input delay and five cycles (after)
     - 3,614, +17.748 ns, 0
     - 1, +22.925 ns, 0

Both were timed on the same placed database, which was placed under the new constraints. The
five-cycle setup is the shift mode's 40 ns period on the 8 ns clock; function mode holds both
pins at 0 and sign-off's modes time them by case analysis, without the exception.

Not run
-------

- The per-stage slack was read at placement only. The routed figures are run route-5's.
- No other synthesis setting was tried.
