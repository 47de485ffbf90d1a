Design review
=============

The plan was reviewed before design work, from the requirements and the plan alone. Each
finding below was worked as a concrete case, and the specification carries the fix. A second set of cases, found later by reading the plan and the
requirements, follows in the same form (R-1 to R-4), a third for the clock schedule of release
1.1 (C-1 to C-3), a fourth for the layout changes of release 1.2 (E-1 to E-10), and a fifth
for monitor mode, release 1.3's metal-only change (M-1 to M-5 from the change's review, and
M-6 to M-13 for the cases of the change's specification). The specification's own review has
cases S-1 to S-7, and the review of release 2.0's plan has its own S-1 to S-5, which are named
with their section where both could be meant. The last section holds the review of release
3.0's derivative (K-1 to K-3). The test
column names the bench run (``+test=NAME`` of the top-level bench) or the script that covers
the case.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Map words of pixels 0 to 2 were read ahead in idle cycles, so a map write one
       cycle before a frame start landed after those reads and met pixel reads on the
       single port: pixel 0 used the old gain and W changed a frame late.
     - high
     - Three first-word registers written with the map; reads for pixel 3 onward start
       at the frame start. Guard of one idle cycle; a configuration word right before a
       frame start is discarded and the frame flagged DROP. Registers take effect at the
       frame start.
     - bench ``config``: map word 0 and WIDTH in the last cycle outside the guard and
       inside it
   * - DR-2
     - A 64 x 48 frame with H = 64 configured never reached its last line, so no flush,
       no status word and no gap ever came, and the packet setting H = 48 was dropped.
     - high
     - A frame ends after W x H pixels, at the first cycle without a pixel word, or at a
       frame start; an early end is flagged SHORT, flushed and gets its status word.
     - bench ``frames``: short, long, missing line start, frame start mid-frame, each
       followed by a normal frame
   * - DR-3
     - At W = 256 and the minimum gap the last output leaves after the next frame
       starts, so a window defined as after the last output was empty and all
       configuration between wide frames was lost.
     - medium
     - Configuration is accepted from the cycle after a frame's last pixel; only Planck
       writes wait (v >= tl + W + 15), and the specification states the gap a table load
       needs.
     - bench ``wide``: 256 x 16 at the minimum gap with emissivity and map updates in
       every gap and an early Planck write
   * - DR-4
     - Loading the new shift when the tracker finished, or at the input frame start,
       registered part of the last line of a frame with the next frame's shift.
     - medium
     - Per-frame values are taken at the accepted frame start and copied by each stage
       when the frame's first pixel reaches it.
     - bench ``workload``: consecutive frames with different shifts and emissivities,
       last and first lines checked bit-exact
   * - DR-5
     - With the shift held in 1/64 px, s + (d - s)/4 stalls up to a whole 1/16 step
       short of d.
     - medium
     - The shift is held in 1/1024 px and rounded to the nearest 1/16 step for
       registration.
     - bench ``tracker``: known shifts including one step, convergence and decay
   * - DR-6
     - An asynchronous reset in the cycle of a table write cleared the SRAM address
       registers inside the macro's hold window, so another entry could be written.
     - medium
     - Every register except the two synchronizer stages is reset synchronously, so a
       write either completes in full or is stopped before the wrapper; tables survive
       reset.
     - bench ``reset``: reset during a map write and during a Planck write, following
       frames bit-exact without reloading
   * - DR-7
     - A saturated quotient scaled by emissivity 0.5 became an ordinary mid-table
       temperature, and ratio 3.0 x 1.5 wrapped to a cold reading.
     - medium
     - The emissivity product saturates at 4.0, a saturated quotient stays saturated,
       and a saturated ratio gives the reserved code 0xFFFF, which no table entry can
       produce (interpolation is clamped to 0xFFFE).
     - bench ``arith``: B' = 0, quotient overflow, product at and above 4.0, emissivity
       below and above 1.0
   * - DR-8
     - The reset (every flip-flop), the tracker's centre sample (about 108 loads) and the
       bank select (56 to 112) were missing from the high-fanout list; cloning the
       synchronizer would break it.
     - medium
     - Reset through a root register and a register per unit after the synchronizer;
       all listed registers are cloned by location after global placement, but for the
       synchronizer's stages and the root, which take ``rst_n``'s events and are never
       copied; the fanout report counts through buffers and inverters.
     - register fanout report on the placed and routed layout; bench ``reset`` at the
       minimum length; ``make check-placed`` fails where a register that takes ``rst_n``'s
       events has a copy (run route-7)
   * - DR-9
     - The correction result cannot exceed 16,380, so its 14-bit saturation could never
       act and its test could never pass as a saturation test.
     - medium
     - The specification derives the bound; the RTL keeps 14 bits and asserts that the
       upper bits are zero.
     - bench ``arith``: largest raw, zero dark, largest gain gives 16,380

Later cases
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-1
     - With asynchronously reset decode registers, a reset just before an edge could
       reach the address flip-flops before the edge and the write strobe after it, so
       the wrapper wrote another entry.
     - high
     - As DR-6: no asynchronous reset outside the synchronizer; the whole write path is
       cleared at one edge.
     - bench ``reset``
   * - R-2
     - A frame start replacing pixel 1000 found the read-ahead holding words 1000 and
       later, so the new frame's first pixels used another pixel's map words.
     - high
     - First-word registers serve pixels 0 to 2 of every frame, including one in the
       first accepted cycle after reset; a frame start inside a frame is refused.
     - bench ``frames`` and ``reset``
   * - R-3
     - A mid-line frame restart wrote the line buffers at columns whose old samples
       were still to be output.
     - high
     - Frame starts inside a frame or its flush line, or less than 256 cycles after
       it, are refused and flagged GAP on the next accepted frame; the line pointer
       restarts at every accepted start.
     - bench ``frames``
   * - R-4
     - Reset-tree flip-flops in the scan chains would reset other flip-flops
       asynchronously while shifting.
     - high
     - Only the synchronizer has an asynchronous reset; the tree registers and every
       other register reset through their data input, which scan_en bypasses.
     - scan shift simulation of the netlist

Review of the specification
---------------------------

The specification changed the plan (refused early frame starts, synchronous resets, first-word
registers, a one-cycle guard), so it was reviewed again in the same way. S-6 and S-7 only corrected wording.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S-1
     - The result of pixel sigma completes in slot sigma + W + 1, but the flush line was
       W slots, so the last pixel of every frame had no slot for its result.
     - high
     - The flush line is W + 1 slots; the last one touches no line-buffer entry and may
       carry the next frame's first pixel (W = 256 at the minimum gap).
     - every bench run (last pixel of each frame); ``wide`` at the minimum gap
   * - S-2
     - A map write to pixel 0 presented in the cycle of the reset's fall was stopped at
       the bank but loaded into the first-word register, which has no reset, so bank and
       register disagreed after reset.
     - medium
     - First-word registers load only while the unit reset is released; a frame start
       in the fall cycle still applies the guard, as the specification now states.
     - bench ``reset``: reset in the cycle of a map write to pixel 0
   * - S-3
     - The tracker's deadline was the status word (tl + W + 21), later than the next
       frame start at W = 256 and the minimum gap.
     - medium
     - The update is done by tl + 34, fixed.
     - bench ``wide`` and ``workload`` (status cycles checked against the model)
   * - S-4
     - First pixel to status word was W x H + W + 20, 4,372 cycles at 256 x 16, over the
       4,352-cycle frame budget.
     - medium
     - The status word leaves at tl + 36, so W x H + 35 = 4,131 at every 4,096-pixel frame.
     - bench ``workload`` and ``wide`` print ``frame_cycles``
   * - S-5
     - Outcomes not stated: guard with a refused start or a stray pixel between, the
       address after a discarded word, a pending SHIFT across reset, the release edge.
     - medium
     - Each outcome is now stated in the interface specification.
     - bench ``config`` and ``reset``
   * - S-6
     - A frame start inside a frame was said to begin the next frame, but it is always
       refused.
     - low
     - Wording corrected.
     - bench ``frames``
   * - S-7
     - ``test_mode`` and ``scan_en`` are not registered, the bypass still passes two
       reset registers, and rst_n must be 1 while shifting.
     - low
     - Wording corrected; rst_n = 1 in shift is stated.
     - scan shift simulation

Clock schedule review
---------------------

The change that clocks the SRAMs ahead of the registers (block specification, Clocks, reset and
test) was reviewed in the same way, from the requirements and the specification alone, before
release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C-1
     - The stated lead budget counted the full hold time and not the data path's own delay, and
       gave one figure for every SRAM. Worked at fast, a map bank's 0.41 ns hold time plus
       margins came to 0.51 ns against the smallest stated lead of 0.40 ns, and the fast corner,
       not slow, binds.
     - medium
     - The specification now gives each SRAM's deficit at both corners (hold time less the data
       path's delay, from the placed design), the lead needed and the lead built. Every SRAM
       input meets hold at fast with 90 ps or more. 54 delay cells remained at SRAM pins in
       release 1.1, and none in release 1.2 (E-8).
     - ``make sram-paths``, ``make final-slack``, sign-off's slack check
   * - C-2
     - "Over 3.7 ns of hold" after fill was stated for every path between an SRAM and a
       register, but holds only for the read paths.
     - low
     - Wording corrected: read paths lose hold to fill, paths into the SRAMs gain it.
     - ``make fill-timing``
   * - C-3
     - Fill was said to move only the paths between an SRAM and a register; it moves the
       registers' mean clock arrival, and with it the port paths, too.
     - low
     - Wording corrected. The fill timing times every path, ports included, against the
       budgets as they move.
     - ``make fill-timing``

Release 1.2 review
------------------

Release 1.2 changes only the layout: spare cells, routing rules on the clock nets, the reset
synchronizer beside its pin, and the repair and ECO policy for hold. The change was worked
through in the same way, from the requirements and the specification, for cases that it could
break. Figures are from run route-4.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E-1
     - The 39 spare flip-flops have their clock pins on a tie-low net. A check that every
       register is clocked finds 39 that are not, and the equivalence checker counted the tied
       clock as a second clock and stopped undecided.
     - high
     - The clock stays tied, because on the tree the spare flops took 138 more tree buffers and
       128 ps more insertion delay at slow (route-4, tries A and B). The equivalence run leaves
       unused spares out (E-6). The placed-layout check counts unclocked register pins apart from
       its other gaps and leaves out the spare flops by name.
     - ``make check-placed`` passes on route-4 in both modes and in the flow's SDC. Before the
       spares were left out it failed on all three (39 unclocked register pins, every one a
       ``spare_cNN_dff_0/CLK``), and it fails on an SDC without the clock (3,560 pins).
       Sign-off's clocks, constrained, structure and equiv checks pass with the spares
       (signoff-4).
   * - E-2
     - A change that needs a register takes a spare flip-flop. It is on no chain and its
       ``SCE`` stays tied low, so in shift it captures ``D`` and the chains never test it. The
       block is then no longer full scan.
     - medium
     - None in the layout. The chains keep the lengths of release 1.1, and the integration
       notes state that a used spare flop is not scannable.
     - Not covered. ``make scan-sim`` holds the chains' lengths to the netlist's scan flops, but
       leaves out every spare flop by name, used or not.
   * - E-3
     - The 29 tied inputs of a cluster on one tie cell would exceed the library's fanout limit
       of 8 on 39 nets.
     - low
     - A new tie cell every eight loads: four ``sg13g2_tielo`` a cluster (8, 8, 8 and 5 loads)
       and one ``sg13g2_tiehi`` for the flip-flop's reset.
     - Sign-off's electrical check, fanout included, passed (signoff-4). Route-4's DEF has 117
       tie nets of 8 loads, 39 of 5 and 39 of 1 (counted once, not a check). ``make
       spare-cells`` checks that every input is on a tie net of its cluster, not the count.
   * - E-4
     - A change that uses a spare flip-flop joins its ``CLK`` to a leaf net, which the ECO stage
       routes again. The new load and wire delay the leaf's registers, and the leaf can lose its
       spacing rule, so its registers can miss hold against the 50 ps margin.
     - medium
     - The ECO stage refuses a used spare with an open input, so the clock must be joined in the
       change list. The layout after the change is to be checked like a release.
     - Not covered. No change list that uses a spare flop has been run. ``make clock-rules`` and
       ``make clock-tree`` can read the ECO's DEF (``FINAL_DEF``), and ``make eco-signoff`` can run
       sign-off's slack on it (``ECO_SIGNOFF_CHECKS=slack``).
   * - E-5
     - With the synchronizer and its root register beside the ``rst_n`` pin, the root's output
       must reach the unit reset registers across the block in one cycle, and the synchronizer
       stages lie far from their chain neighbours.
     - medium
     - The root's output is an ordinary register path of a whole period, repaired like any
       other. The 10 ns bound from ``rst_n`` gains 0.74 ns. The buffer that ``rst_n`` drives
       moves with the synchronizer and is kept, so the port keeps its buffer.
     - ``make final-slack`` and sign-off's slack. At slow, function mode's worst setup is
       1.400 ns, and shift mode's worst is the ``rst_n`` bound at 6.029 ns. ``make
       check-floorplan``: 3,551 of 3,551 flops on chains of 437 to 452, none ending on a stage.
   * - E-6
     - The equivalence run drops spare cells from the flow's netlist. Dropping a spare that a
       metal ECO has put into the logic, or a tie cell that it still reads, would prove a
       netlist without the change.
     - high
     - A spare is dropped only while none of its outputs drives a net outside the spare nets,
       and the ties that a kept spare reads are kept.
     - ``make equivalence`` on route-4: EQUIVALENT, with all 741 spare cells left out. ``make
       eco-equivalence`` on the trial change (two spare inverters in series, run eco-1 on
       route-4): EQUIVALENT, both kept. A one-inverter change was seen to fail. The ECO stage
       refuses a new net named ``spare_...``, which would be read as a spare's net (seen to stop
       on ``net spare_bad``).
   * - E-7
     - A clock net left without its level's rule, for example one added by a repair after the
       rules are set, routes at the default spacing and takes more of the fill's hold loss.
     - low
     - The rules are set by level in one pass after the tree is built, and a second walk of the
       tree in the final DEF checks them.
     - ``make clock-rules``: 931 nets, none off its rule (trunk 7, spine and taps 13, branch 373,
       leaf 538). It failed on release 1.1's DEF (900 of 900 nets). Not covered: the spacing as
       routed, which sign-off's routing check holds to the LEF's rule.
   * - E-8
     - The repair after the tree no longer fixes hold, so hold at the SRAM inputs, where release
       1.1 had 54 delay cells, rests on the clock lead alone and could miss at fast.
     - medium
     - Hold is repaired after global routing to 50 ps and by the ECO in each mode under its own
       constraints. The lead covers each SRAM's deficit at fast (specification, Clocks, reset and
       test).
     - ``make sram-paths``: worst SRAM input hold 0.156 ns at fast (Planck table). ``make
       final-slack``: hold 0.080 ns at fast in both modes. ``make hold-buffers``: 22, none at an
       SRAM pin. ``make eco-agreement`` ties the ECO's figures to the final report's to 1 ps.
   * - E-9
     - The spare cells are legalised into the placed logic and push cells aside. The tracker
       reached the ECO at 1.25 ns of setup (its divider), under the release's bar of 1.33 ns.
     - medium
     - The ECO aims at 1.40 ns of setup in function mode and 5.70 ns in shift, above the bars.
     - ``make final-slack``: 1.400 ns in function mode and 6.029 ns in shift at slow.
   * - E-10
     - A change far from every spare cluster, or near a cluster that an earlier change has used,
       needs long wires that the metal layers may not have room for.
     - low
     - Sites at the least count that puts every occupied 20 um bin within 150 um of a cluster.
     - ``make spare-cells``: every placed cell within 142 um of a complete cluster, against its
       limit of 160 um. A cluster with a used spare no longer counts as complete.

Release 1.3: monitor mode in metal
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M-1
     - A MONITOR register whose ``RESET_B`` is driven by the unit's reset register has an
       asynchronous reset where the RTL has a synchronous one, and in scan shift every 1 shifted
       through the reset register clears it. A clock from a gated leaf is closed in reset and
       between configuration words, so a CONTROL write can be lost.
     - high
     - ``RESET_B`` stays on its tie-high and the reset enters through a NOR2 in ``D``. Each
       register is clocked from an ungated leaf of the register tree (leaves 130 and 138).
     - ``make eco-equivalence``: EQUIVALENT (registers and resets). ``make eco-scan-sim``:
       every chain shifts, the spliced ones included. Bench ``monitor`` and sign-off's bench,
       gatesim and coverage on the patched design (runs eco-2 and release-4).
   * - M-2
     - With CONTROL = 2 and a complete frame, the patched RTL reports the peak and release
       1.2's netlist reports 15, so an equivalence run through the base's netlists fails by
       construction, and the used spare flops have no partner.
     - high
     - The patched RTL is proved directly against the changed netlist in function mode, the
       used spares kept. The ECO's configuration takes the patched RTL's synthesis as
       ``files.synth``.
     - ``make eco-equivalence`` (patched, copies and frozen proofs: EQUIVALENT), and seen to
       fail on a change list with one gate input wrong (``make eco-trials``). Sign-off's
       ``equiv`` and ``rtl`` on the ECO's configuration: PASS.
   * - M-3
     - With the patched RTL in ``rtl/``, release 1.2's base can come only from a committed
       netlist or from a second copy of the sources through the shared scripts, and any edit of
       those scripts moves the rebuilt base. A digest taken from the rebuild proves nothing.
     - high
     - ``rtl/``, the bench, the model and the scripts stay release 1.2's and rebuild its base;
       the change's sources are patches in ``eco/`` applied to a copy; the digest of the layers
       outside the metal stack was taken once from the clean-clone release run of d8fb4fd.
     - Sign-off's ``frozen`` check (base layers, placement, pins, pin order, outline, ports,
       clock tree with the two spare flops excepted): PASS. ``make eco-base-layers``: 9 layers
       equal. ``make eco-base-digest``: the rebuilt base equals the digest.
   * - M-4
     - A pattern through a chain with a spliced spare reaches ``scan_out`` one cycle later than
       in release 1.2, so identity with release 1.2 cannot hold in scan mode. The random run
       sets MONITOR in about a quarter of its writes and is no evidence of identity.
     - medium
     - Identity is stated for function mode only, on ``out_valid``, ``out_data``,
       ``out_stat_valid`` and ``out_stat_data``.
     - ``make eco-equivalence``, frozen proof: the changed netlist with both MONITOR registers
       held at 0 equals release 1.2's, register by register. ``make eco-identity-bench``: the
       frozen bench and model on the patched RTL, and the patched random run with bit 1 of
       every CONTROL write cleared.
   * - M-5
     - The frozen scan check takes its lengths from the stitcher's log and leaves spare flops
       out by name, so it fails on a correct change, and it simulates the flow's netlist.
     - medium
     - ``make eco-scan-sim`` traces each chain of the changed netlist through the scan inputs,
       spare flops included, and holds the lengths to the change list's ``chain`` lines.
     - ``make eco-scan-sim``: 443, 447, 452, 440, 437, 439, 443 and 452 flops, as stated, and
       every chain shifts. ``make eco-trials``: fails with one splice missing.
   * - M-6
     - MONITOR set, cleared and toggled between consecutive frames takes effect one frame
       late or leaks into the next frame.
     - medium
     - MONITOR is a pending value that a frame takes at its accepted start.
     - bench ``monitor``: coverage points MONITOR set, cleared and toggled between frames
   * - M-7
     - A SHIFT_X or SHIFT_Y write in the gap after a monitor frame is lost or replaced by a
       tracker update.
     - medium
     - A monitor frame's shift is that of a frame that doesn't update, so the write takes
       precedence.
     - bench ``monitor``: SHIFT_X and SHIFT_Y in the gap after a monitor frame
   * - M-8
     - A short or FRAMING frame with MONITOR 1 starts the tracker and reports a peak.
     - medium
     - Only a complete frame without FRAMING is a monitor frame.
     - bench ``monitor``: short frame and FRAMING frame with MONITOR
   * - M-9
     - A CONTROL write discarded by the guard still changes MONITOR.
     - medium
     - MONITOR is written with CONTROL's other bit through the same guarded entry.
     - bench ``monitor``: the guard discards CONTROL with and without MONITOR
   * - M-10
     - ``rst_n`` falling while the tracker works on a monitor frame leaves a status word or
       the MONITOR state behind.
     - medium
     - Reset clears the phase counter and both MONITOR registers.
     - bench ``monitor``: reset while the tracker works on a monitor frame, and a monitor frame
       right after a reset
   * - M-11
     - Ties between lanes in a monitor frame report another peak than an updating frame would.
     - low
     - The peak search is the updating frame's own.
     - bench ``monitor``: a tie with the centre among the largest, and a tie of two off-centre
       lanes
   * - M-12
     - With tracker enable 1, MONITOR changes the update or the report.
     - medium
     - The monitor terms require tracker enable 0.
     - bench ``monitor``: tracker enable with MONITOR, against the same frames with the tracker
       enable alone
   * - M-13
     - With LANES = 5 the monitor frame's peak numbering or fit differs.
     - low
     - The lane geometry is LANES's own, as for an updating frame.
     - ``make eco-bench-lanes5`` (run ``monitor``) and ``make eco-lanes5``


Release 2.0: the 125 MHz speed grade
------------------------------------

The speed grade's plan, its limits, the specifications, the monitor patches, the RTL of the
tracker, map, correction, registration, ratio and egress, the constraints, the flow scripts and
the run records of releases 1.0 to 1.3 were reviewed with concrete cases. Found sound: the map
read at slow with release 1.2's lead, the line buffer and Planck reads, the port budgets at
8 ns, the locked bench's cycle counts and the fit of the cells in the fixed outline.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S-1
     - The tracker's report is ready at tl + 31 and needed by tl + 34, so the frame end has
       three spare cycles, not five. Splitting the lane's multiply and registering both axes'
       divider loads would use all three; one more cycle and the status word carries the
       previous frame's shift and peak.
     - high
     - The budget is stated as three cycles. Synthesized at 8 ns the lanes and the divider keep
       0.43 ns and more at placement, so none is spent and all three stay spare (block
       specification, Speed grades).
     - Run place-2 (per-stage slack before and after). Bench runs ``tracker``, ``monitor`` and
       ``workload`` on the release 2.0 RTL against the locked model, the status word at
       tl + 36 (``make bench``, ``make signoff-lanes5``, ``make bench-lanes5``).
   * - S-2
     - The flow's constraints freed ``scan_en`` and ``test_mode`` at the functional period: at
       8 ns the 4.0 ns input delay puts a false -1.09 ns on every scan enable, which repair
       would buffer for and the freeze gate would read.
     - high
     - The flow's constraints give both pins the shift budget (an input delay of 16 ns and five
       cycles); the freeze gate and the per-stage slack read the function-mode constraints.
     - ``make test-pin-paths`` on the placed 8 ns layout: ``scan_en`` at -2.252 ns with 1,463
       failing ends under the old constraints, +17.748 ns and none under the new (run
       place-2). Not covered: the registers' scan data inputs are still timed at 8 ns in the
       flow's constraints (run route-5, Scan data paths in the flow's constraints).
   * - S-3
     - A lead of 0.6 ns at slow, sized for the read, leaves about 0.25 ns at fast, and the hold
       buffers return at every map input.
     - medium
     - The lead is a window: at least 0.85 ns at slow for the SRAM inputs' hold, about 0.6 ns
       for the read, under 5 ns for input setup, no delay cell at an SRAM pin. On the tries of
       route-5 the inputs needed about 0.45 ns at fast, above the 0.38 ns first read; the trunk's
       repeaters at 200 um hold every lead above that.
     - ``make clock-tree`` (leads at every corner), ``make sram-paths`` and ``make
       hold-buffers`` on the layout (run route-5: no hold buffer at an SRAM pin).
   * - S-4
     - Caps of 38.75 mW at 125 MHz leave no room for the flops that 8 ns needs, and one
       design description and SDC for both grades would time and measure one grade at the
       other's period and reset bound.
     - high
     - Caps of 40.0 mW (125 MHz) and 32.0 mW (100 MHz) as goals in each configuration. Each
       grade has its own design description and SDCs with its period and reset bound, and its
       bench runs at its own period.
     - ``make power-corners`` and ``make power-corners-100`` (run route-5); sign-off of both
       configurations.
   * - S-5
     - The spare reach bars came from the 1.27 ns of setup kept at 10 ns, which 8 ns does not
       keep, and nothing compared the new pins and pin order with release 1.3's.
     - medium
     - Bars derived again for 8 ns from the setup that every stage outside the arithmetic
       keeps (0.95 ns), with the spares spread for them; the pins are placed from release 1.3's
       committed abstract and compared with it.
     - ``make spare-cells`` and ``make spare-cells-trial`` (fails at a bar the layout misses);
       ``make pin-compare`` and ``make pin-compare-trial`` (fails with one pin moved by one
       track). Sign-off's frozen table could not serve: it refuses a start without cells
       ("start.v holds no cell in crepe_tip").

Release 3.0: the 8K derivative
------------------------------

The derivative's plan, the requirements, the interface and block specifications, the
integration notes, the RTL of the map, ingress, configuration and tracker, the 125 MHz
constraints, the flow scripts, release 2.0's layout and RTL timing records, and the kit's SRAM
datasheets, Liberty and behavioural models were reviewed with concrete cases. Found sound: 37-bit
sums, a 15-bit select address and HEIGHT [9:0], the two-cycle read's setup and hold, a read-ahead
of four, the spacing of reads within a frame and between frames, the 2048-word macro's input
timing tables, the macro area and a core of 386 rows, the frame of 8,227 of 8,448 cycles and,
once corrected, the power estimate.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K-1
     - A select word and four data words write all four fields of pixel 4. With the bank taken
       from index[1:0] and index-major addresses, bank 0 is written at the ends of v + 3 to
       v + 6, 8 ns apart, against the macro's 9 ns access, and a frame starting at v + 5 reads
       pixel 4 from bank 0 8 ns after the last write. Neither the Liberty nor the untimed model
       shows it.
     - high
     - Every bank access, read or write, at least two cycles after the bank's previous access.
       Map addresses are field-major (field x 8192 + pixel index), so a packet's data words walk
       the banks. Five first-word registers serve pixels 0 to 4, so a frame's first bank read
       (pixel 5) reaches its macro two cycles after the last write that the guard lets through,
       with the guard kept at one cycle (interface specification, Guard; block specification,
       Map of crepe_tip_8k).
     - The map unit's formal proof, over reads and writes (``make map-proof``, in CI; a copy that
       reads with pixel 0 fails it). The map unit's assertions in every bench run of the
       derivative. Bench run ``map``: packets that write all four fields of consecutive pixels
       and a frame start in the first cycle after the guard (run bench-4).
   * - K-2
     - The plan named no design description, mode SDCs or flow SDC of the derivative's own, so its
       two-cycle exception would land in ``constraints/125/func.sdc`` and time crepe_tip's
       one-cycle reads against 16 ns, and its scan data exception in the flow's constraints would
       move crepe_tip's layout. CI compared only the netlist.
     - high
     - The derivative has ``design_8k.json``, ``constraints/8k`` and ``flow/8k`` of its own. CI
       compares crepe_tip's netlist and every file that its flow reads with release 2.0's digest.
       A shared script changed to serve both blocks is taken only after a rebuild of crepe_tip
       with it equals release 2.0's netlist, DEF and GDS layers.
     - ``make netlist-compare`` and ``make flow-inputs-compare`` in CI, each seen to fail on a
       changed input; ``make release-compare`` on the rebuilds of run digest-1 and in ``make
       signoff``.
   * - K-3
     - Choosing the 2048-word wrapper through a package parameter needs a conditional generate,
       which adds a scope to every bank's instance path and its clock tap, and moves crepe_tip's
       netlist and DEF.
     - medium
     - The derivative's differences are chosen by the define ``TIP_8K`` in the preprocessor
       inside the units, and every instance, register and generate name of crepe_tip stays.
     - ``make netlist-compare`` in CI from the first shared RTL edit on: crepe_tip's netlist
       equals release 2.0's (run digest-1).

The power estimate was corrected to about 44.0 mW (the rest of the pipeline runs 8,192 of 8,448
cycles against 4,096 of 4,352), and the cap is 46.0 mW.

A reading of release 2.0 after its release found four points, handled here:

- The power caps were not goals of either grade's configuration, so sign-off measured power but
  did not hold it to its cap. The locked limits of both grades now hold them as goals on
  ``power_mw`` (32.0 and 40.0 mW).
- The flow's constraints still time every scan data input at 8 ns, which is over-tight. Release
  2.0 keeps them as listed; the derivative's flow constraints take those inputs to the shift
  budget from placement on (``flow/8k/flow.sdc``).
- The fill timing stays open for crepe_tip (79.0 ps). The derivative's layout runs the same check
  with the same bar.
- The spare cells of crepe_tip are kept. The derivative derives its own reach bars from its own
  slack (block specification, Floorplan of crepe_tip_8k).
