route-5: release 2.0's layout at 8 ns
=====================================

Release 2.0's frozen RTL (run place-2) through the whole flow at 8 ns, under the 125 MHz grade's
constraints. The outline, pins and pin order are release 1.3's, the pins placed from its
committed abstract. The work was on the clock: the SRAMs' lead, the tree's power and spread,
and the fifth attempt at the fill timing. The spare cells were spread again for reach bars
derived at 8 ns. Each try below is a whole run from synthesis to the final report, with the
project's reports on its final layout (``make final clock-tree hold-buffers sram-paths
power-corners power-corners-100 fill-timing spare-cells``, tries 4 to 7 and 9 with ``OUT`` set
to a folder of their own). The kept layout is try 9's settings, rebuilt in the main build.

Tries
-----

.. list-table:: Slow and fast corners, function mode, sign-off's RC; clock power at typical
   :header-rows: 1

   * - try
     - change
     - setup slow (ns)
     - hold fast (ns)
     - spread slow (ps)
     - SRAM lead slow / fast (ns)
     - clock mW 125 / 100 MHz
     - fill's hold drop (ps)
     - hold buffers (at SRAM pins)
   * - 1
     - the flow at 8 ns, pins by the pin placer
     - 0.452
     - 0.067
     - 280
     - 1.02 to 1.80 / -
     - -
     - -
     - 97 (-)
   * - 2
     - pins from release 1.3's abstract
     - 0.214
     - 0.076
     - 170
     - 1.39 to 2.15 / 0.55 to 0.91
     - 6.045 / 4.836
     - 80.6
     - 20 (0)
   * - 3
     - SRAM spine of buf_8, not buf_16
     - 0.216
     - 0.065
     - 185
     - 1.20 to 2.12 / 0.52 to 0.91
     - 5.981 / 4.785
     - 74.0
     - 22 (0)
   * - 4
     - spine from the trunk's last repeater
     - 0.221
     - 0.067
     - 198
     - 0.91 to 1.22 / 0.38 to 0.51
     - 5.989 / 4.791
     - 38.3
     - 48 (2)
   * - 5
     - spine one trunk repeater earlier; spares at 125 um, Manhattan
     - 0.648
     - 0.074
     - 214
     - 0.86 to 1.40 / 0.38 to 0.60
     - 5.957 / 4.766
     - 42.3
     - 114 (81)
   * - 6
     - banks from the trunk, the other SRAMs from the port; spares at 120 um
     - 0.614
     - 0.078
     - 241
     - 1.00 to 1.33 / 0.41 to 0.55
     - 5.971 / 4.777
     - 71.8
     - 48 (23)
   * - 7
     - no bank on the trunk spine's first repeater; spares at 110 um
     - 0.485
     - 0.050
     - 208
     - 0.86 to 1.01 / 0.37 to 0.47
     - 5.858 / -
     - 46.8
     - 250 (212)
   * - 8
     - try 3's spine from the port; spares at 115 um
     - 0.834
     - 0.060
     - 233
     - 0.81 to 1.72 / 0.37 to 0.75
     - 5.782 / 4.626
     - 84.5
     - 62 (25)
   * - 9
     - try 8 with the trunk's repeaters 200 um apart, not 300
     - 0.684
     - 0.071
     - 221
     - 1.07 to 2.00 / see below
     - see below
     - see below
     - 21 (0)

Fill timing, the fifth attempt
------------------------------

The project's check holds every endpoint to the ECO's 50 ps hold margin. As in release 1.2,
fill takes the most hold from the map's SRAM read paths, which keep about 5 ns. On try 3 the
capture register's clock gained 97 ps with fill and the bank's clock 23 ps: the bank sat on
the first spine repeater beside the port, and the registers' clock crossed 2.5 ns of trunk
and tree, most of it in long wires of the tree, which fill loads.

Tries 4 and 5 started the spine on the register trunk, so that the clock up to that point is
common to the SRAMs and the registers, and put every bank at least two spine repeaters and a
500 um wire from the trunk. Fill then slowed the banks' clock by 55 ps, and the check passed
(38.3 and 42.3 ps). The lead shrank with it: an SRAM on the trunk takes its clock from the
registers' own path, so its lead is the tree's insertion below the branch less the spine. The
Planck table and the line buffer, 1.2 to 1.7 mm east of the branch, led by 0.38 to 0.42 ns at
fast, and their write pins took hold buffers. Try 6 clocked those two from a spine from the port
again, and then the banks that tapped the first trunk repeater lost the check (71.8 ps: fill
slowed that bank's clock by only 25 ps). Try 7 kept every bank off that repeater and passed
(46.8 ps), but the tree came out 0.35 ns shorter, the leads fell to 0.37 ns at fast and the
repair put 212 hold buffers at SRAM pins.

The cause is therefore read: fill takes hold in proportion to the long clock wire that the
registers' path has and the SRAM's path lacks. Sharing the trunk removes part of it, but the
lead that the SRAMs' input hold needs (about 0.45 ns at fast, above the plan's 0.38 ns) is the
same difference in time, so the check and the lead pull against each other. With the tree's
insertion moving by 0.35 ns from one placement to the next, no try met both. The kept layout
keeps the lead and no hold buffer at an SRAM pin, and the check stays open with its figure
(below). A design that sets each SRAM's tap from the tree's measured insertion, rather than
from its distance, is the next step.

Clock tree
----------

The register tree hangs at the end of a trunk from the west pin to the registers' centroid
(1,587 um), and the tree builder roots it there. The SRAMs take their clock from a spine from
the port along the map's channel, one tap buffer an SRAM. The targets for 8 ns: register spread
at most 266 ps at slow, clock network at most 6.04 mW at 125 MHz and 4.83 mW at 100 MHz at
typical, and SRAM leads inside the window of the block specification (at least 0.85 ns at slow
and, as read on these tries, about 0.45 ns at fast; no delay cell at an SRAM pin).

- The spine of sg13g2_buf_8 (try 3) took 64 uW less at 125 MHz than buf_16 and met both power
  targets; the leads at slow shrank by about 0.2 ns.
- The trunk's repeaters at 200 um (try 9) add three sg13g2_buf_16 ahead of the tree. They delay
  every register alike, so they add no skew and, on the common path, no OCV, and they raise
  every SRAM's lead by about 0.25 ns at slow. On try 8 the tree came out short (2.15 ns mean at
  slow) and the Planck table and the line buffer led by 0.37 and 0.42 ns at fast, with 25 hold
  buffers at their pins; on try 9 none.

Spare cells
-----------

The reach bars were derived again for 8 ns (block specification, section Floorplan), from the
0.95 ns of setup that every stage outside the arithmetic keeps, and they run from 140 um
(``oai21``) to 330 um (``dff``). With 42 clusters spread for 150 um of straight-line reach the
farthest cell was 209 um (Manhattan) from a free ``oai21``. The sites are now placed for a
Manhattan reach: at 125 and 120 um one cell was 141 um from a free ``oai21``; at 115 um, 119
clusters of 19 cells (2,261 cells, 29,364 um2) put every cell within 124 um of a free spare of
every function.

Kept layout
-----------

Try 9's settings rebuilt in the main build (``make final``) gave try 9's figures exactly. Its
project reports (the parts of ``make signoff``) and sign-off without flags on each grade:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (10 ns)
     - release 2.0, 125 MHz
     - release 2.0, 100 MHz
   * - setup at slow, func / shift (ns)
     - 1.400 / 6.029
     - 0.684 / 4.578
     - 2.684 / 6.578
   * - hold at fast, both modes (ns)
     - 0.080
     - 0.071
     - 0.071
   * - register insertion at slow (ns), spread (ps)
     - 2.264 to 2.514, 250
     - 2.317 to 2.539, 221
     - the same
   * - SRAM lead at slow / fast (ns)
     - 1.20 to 1.98 / 0.48 to 0.85
     - 1.07 to 2.00 / 0.49 to 0.87
     - the same
   * - clock buffers, hold buffers
     - 869, 22
     - 774, 21 (none at an SRAM pin)
     - the same
   * - power on the workload at typical, sign-off (mW)
     - 30.82
     - 38.19
     - 30.56
   * - clock network at typical (mW)
     - 4.96
     - 5.83
     - 4.67
   * - static drop, sign-off
     - 0.048 %
     - 0.045 % (0.537 mV)
     - 0.036 % (0.430 mV)
   * - cells placed, cell area with spares
     - 28,407, 475,825 um2
     - 29,992, 497,608 um2
     - the same
   * - spare clusters, cells
     - 39, 741
     - 119, 2,261
     - the same
   * - fill's hold drop at slow
     - 66.1 ps
     - 79.0 ps (open)
     - the same layout
   * - largest register load
     - 21
     - 20
     - the same

Other parts on the kept layout: ``make final-pin-compare`` (121 pins and their order equal release
1.3's abstract), ``make gds-layers`` (no TopMetal2 shape), ``make clock-rules`` (836 clock nets,
each on its level's rule), ``make sram-paths`` (worst setup 1.197 ns at slow, hold 0.331 ns),
``make spare-cells`` (every function within its bar; farthest free ``oai21`` 119 um against
140) and ``make spare-cells-trial`` (fails with an ``oai21`` bar of 60 um), ``make scan-sim``
(chains of 441, 449, 450, 438, 439, 439, 446 and 451 flops, 0 wrong bits), ``make xcheck``,
``make xcheck-netlist``, ``make bench-lanes5`` with the ``monitor`` run, and ``make views``
(abstract and Liberty within 2.9 ps of flat timing at every corner). Sign-off on each grade's
configuration, without flags::

    SIGNOFF FAIL crepe_tip_125 (not signed off): 29 passed; failed: rebuilt, record; not applicable: frozen, levels, faults
    SIGNOFF FAIL crepe_tip (not signed off): 29 passed; failed: rebuilt, record; not applicable: frozen, levels, faults

``rebuilt`` found no built abstract, because ``make views`` ran after the runs had started, and
``record`` had no record of the new layout. Timing, power, drop, DRC without the extra rules,
LVS, equivalence and the bench passed in both.

Fill by the check on the kept layout::

    func   slow     0.6841   0.6290  -0.0551     0.2708   0.2604  -0.0104            0.0790  u_map.g_bank[0].capture[3]$_DFF_P_/D (4.7435)
    FAIL func slow: fill takes 0.0790 ns of hold at u_map.g_bank[0].capture[3]$_DFF_P_/D, more than the ECO's margin of 0.050 ns

Scan data paths in the flow's constraints
-----------------------------------------

The flow's constraints free ``scan_en`` so that the shift paths get hold repair, and with it they
time every register's scan data input (``SCD``) at the 8 ns period, which neither mode has:
function mode holds ``scan_en`` at 0, and shift mode times those paths at 40 ns. A later trial on
the same commit added five cycles for setup (and four for hold) to the ``SCD`` pins in the flow's
constraints, as ``scan_en`` and ``test_mode`` already have, and ran the flow again to the final
report in a build of its own. The placed layout was byte-equal to the kept one. After the tree the
repair took back its buffering step, which on the kept layout had removed 585 buffers, inserted
423 and sized 823 cells, so the tree stage ended at 0.326 ns of setup instead of 0.842 ns:

.. list-table:: The ECO timer after routing, slow corner (ns)
   :header-rows: 1

   * - layout
     - setup, func
     - setup, shift
     - hold
   * - kept (route-5)
     - 0.556
     - 4.582
     - 0.071
   * - scan data inputs at the shift budget
     - 0.391
     - 3.412
     - 0.065

The change is right for the constraints but not taken for release 2.0: it gives another layout,
which would need its own closure and every sign-off run again, and this one was no better. The
flow's constraints therefore still time the scan data inputs at 8 ns. The paths are short, and
sign-off times them in shift mode at 40 ns.

Not run
-------

- Sign-off was not run on the tries in their own builds; the ECO's own timing in sign-off's
  OpenROAD and the project's reports were. It ran on the kept layout (above).
- Tries 1 and 7 have no power run at 100 MHz; try 1 has none at all.
