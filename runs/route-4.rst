route-4: spare cells, clock routing rules, an ECO that times as sign-off does
==============================================================================

Release 1.2 readies the block for changes in metal only. The layout gains 39 clusters of spare
cells, every clock net gets a routing rule, and the ECO times each mode under its own constraints
and aims at the 50 ps hold margin itself. The reset synchronizer moves beside its pin. The RTL,
the bench, the model, the synthesized netlist and the floorplan are those of release 1.1. Every
figure below is from the layout of commit 5c8a793 as the record run signoff-4 built it from a
clean clone, unless a try is named. Each try was one ``make final`` and its reports on 8 threads,
7 to 10 minutes.

Spare cells
-----------

``flow/spare_cells.tcl`` runs after global placement. The placed logic is binned on a 20 um grid,
k-means over the occupied bins gives the sites, each moved to its nearest occupied bin, and a bin
that is still over 150 um from a site gets one of its own. The count with the fewest sites in all
is kept: 39 (30 k-means sites and 9 more). A cluster holds a scan flop with reset
(sg13g2_sdfrbp_1), two NAND2, two NOR2, two inverters, a MUX2, an XOR2, an XNOR2, an AND-OR
(a21o), an OR-AND-invert (o21ai), a buf_2 and a buf_8, and four tie-low cells and one tie-high
with eight loads each at most. The cells are legalised at once, then locked and dont_touch, and
so are their tie nets.

::

    spare_cells: 39 clusters (39 complete), 741 cells, 9624 um2, leakage 0.123 uW at typical,
    every placed cell within 142 um of a complete cluster

The spare flops first had their clock pins on the clock net. The tree builder then balanced them
too: 929 tree buffers against 791 with the clocks tied, 2.489 ns of mean insertion at slow against
2.361, and 131 ps of hold lost to fill against 82 (tries A and B below). Their clock is tied low
with the other inputs, and an ECO that uses one joins its clock to the nearest leaf. They stay off
the scan chains: their outputs are open, and the chains keep the lengths that the scan test
shifts. The project's floorplan check, placed-layout check and scan lengths leave them out by
name. The equivalence run leaves unused spares out of the flow's netlist, because the checker
counts a tied clock as a second clock and stopped undecided; a spare that an ECO uses stays.

``make spare-cells`` failed on release 1.1's database (``the layout has no spare cells``) and with
a reach limit of 100 um (``rebuffer4727 lies 155 um from the nearest complete cluster``, on try B).

Clock routing rules
-------------------

``flow/clock_rules.tcl`` runs at the end of the tree stage and gives every clock net a rule by its
level. CLOCK_WIDE is twice the width and spacing, CLOCK_SPACED twice the spacing.

.. list-table::
   :header-rows: 1

   * - level
     - nets
     - rule
     - count
   * - trunk
     - ``clk`` and the six trunk nets
     - CLOCK_WIDE
     - 7
   * - SRAM spine and taps
     - ``sram_clknet_*``
     - CLOCK_SPACED
     - 13
   * - branch
     - every other net above the register pins
     - CLOCK_SPACED
     - 373
   * - leaf
     - nets at the register pins
     - CLOCK_SPACED
     - 538

Release 1.1 had one rule, the tree builder's, on 12 nets. The leaves take the rule too: with it,
fill took 60 ps of hold at slow, and 63 ps without it (tries D and E). ``make clock-rules`` lists
every clock net with its rule and fails on a net off its level's setting; on release 1.1's DEF it
failed on all 900 clock nets.

The ECO's timer
---------------

The ECO of release 1.1 timed the flow's merged constraints, which leave ``scan_en`` free. Its worst
setup, 0.909 ns against the final report's 1.392, was a path from ``scan_en`` to a flop's scan
enable that neither mode has. Its hold aim of 60 ps covered port budgets that counted from a
register picked on placement estimates: the constraints had been read again in the ECO's session
before the routed parasitics, so the register nearest the mean arrival was picked on the wrong
wires. On release 1.1's routed layout, reading them before the parasitics gave 35.2 ps of worst
hold and reading them after gave 70.3 ps, in merged and in functional mode alike.

The ECO is now one router session a mode, function on the routed database and shift on its
result. Each extracts at sign-off's RC corners, reads the mode's SDC behind the parasitics with
the tree marked as built, and repairs limits, setup to the mode's aim and hold to 50 ps. Its
figures before and after are taken in OpenROAD by the final report's own script, because the
router's timer, given sign-off's SPEF, still read port paths up to 34 ps off on setup.
``make eco-agreement`` compares them with the final report and fails beyond 1 ps:

::

    mode   corner item           before      after
    func   slow   setup_ns       1.2507     1.3999
    func   slow   hold_ns        0.2777     0.2768
    func   fast   setup_ns       4.4048     4.4048
    func   fast   hold_ns        0.0803     0.0802
    shift  slow   setup_ns       5.9862     6.0290
    shift  fast   hold_ns        0.0803     0.0802
    eco_agreement: 8 of 8 figures within 1 ps

It was seen to fail on a copy of the report with one hold figure moved by 1.5 ps. The setup aims
are 1.40 ns in function and 5.70 ns in shift, over the release's bars of 1.33 and 5.6 ns: the
spare cells' placement left the tracker's product paths at 1.20 to 1.25 ns before the ECO.

Hold is no longer repaired after the tree on placement estimates. The repair after global routing
aims at 50 ps and the ECO mends what detailed routing leaves. On release 1.1's layout that took
the hold buffers from 150 to 38 with every target kept, and none remained at the SRAM pins, where
54 had been.

Reset synchronizer
------------------

rst_n is bounded at 10 ns from its west pin to the synchronizer, counted from the registers' mean
clock arrival. Placed by its loads, the synchronizer sat 1.7 mm east of the pin, and the bound's
path, 2.4 ns of clock and 2 ns of repeaters, was shift mode's worst at 5.29 ns (try D).
``flow/reset_sync.tcl`` moves the synchronizer, the gates in front of its flops and the buffer
that rst_n drives beside the pin after global placement; its one registered output reaches the
unit resets over a whole clock period. The first such layout failed sign-off's electrical check,
because the repair after the tree had taken the port's buffer off the short net: that buffer is
now kept, at size 8. Shift setup is 6.029 ns.

Tries
-----

.. list-table::
   :header-rows: 1

   * - try
     - spare flops' clock
     - clock rules
     - ECO and reset
     - func setup (ns)
     - shift setup (ns)
     - clock buffers
     - skew at slow (ps)
     - fill, hold lost (ps)
   * - A
     - on the tree
     - none
     - release 1.1's
     - 1.150
     - 5.389
     - 929
     - 219
     - 131
   * - B
     - tied
     - none
     - release 1.1's
     - 1.219
     - 5.401
     - 791
     - 194
     - 82
   * - C
     - tied
     - trunk and spine wide, the rest spaced
     - release 1.1's
     - 1.211
     - 5.299
     - 791
     - 186
     - 91
   * - D
     - tied
     - trunk wide, the rest spaced
     - per mode, setup aims
     - 1.913
     - 5.286
     - 941
     - 173
     - 60
   * - E
     - tied
     - as D, leaves without
     - per mode, setup aims
     - 1.726
     - 5.168
     - 941
     - 189
     - 63
   * - F
     - tied
     - as D
     - as D, synchronizer moved
     - 1.806
     - 6.919
     - 816
     - 232
     - 95.5
   * - kept
     - tied
     - as D
     - as F, port buffer kept
     - 1.400
     - 6.029
     - 869
     - 252
     - 66.2

Try F failed sign-off's electrical check on rst_n. The tree builder's result moves with small
changes of the placement (941 and 816 buffers in tries D and F, which differ in the
synchronizer's place alone), and so do the tree's insertion delay and the hold that fill takes.

Fill timing
-----------

The routing rules on every clock level were the fourth attempt at the fill check, after the three
spine layouts of route-3. ``make fill-timing`` on the kept layout::

    mode   corner    setup     fill   change       hold     fill   change   worst hold drop  at (its slack with fill)
    func   slow     1.3999   1.3467  -0.0532     0.2768   0.2747  -0.0021            0.0662  u_map.g_bank[0].capture[54]$_DFF_P_/D (4.8687)
    func   typ      3.8445   3.8205  -0.0240     0.1567   0.1570  +0.0003            0.0383  u_map.g_bank[0].capture[54]$_DFF_P_/D (2.8459)
    func   fast     4.4048   4.3895  -0.0153     0.0802   0.0806  +0.0004            0.0213  u_map.g_bank[0].capture[54]$_DFF_P_/D (1.6707)

Fill still takes more than the 50 ps margin at slow, from the map's read paths, which keep 4.87 ns
with fill. Across the layouts of this release the figure ran from 60 to 131 ps and followed the
tree that the builder made more than the rules: the registers' clock has about 2.4 ns of trunk
and tree behind it, the SRAMs' clock a short spine, and fill slows the longer network more.
Where hold is under 0.25 ns, fill takes at most 19 ps. The check was not changed and its row in
``signoff/pending`` stays.

Before and after
----------------

Release 1.1's figures are from route-3, release 1.2's from the kept layout. Sign-off's own
figures are from the record runs signoff-3 and signoff-4.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup at slow, function / shift (ns)
     - 1.392 / 5.801
     - 1.400 / 6.029
   * - hold at fast, both modes (ns)
     - 0.090
     - 0.080
   * - hold buffers (``make hold-buffers``)
     - 151
     - 22
   * - delay cells at SRAM pins
     - 54
     - 0
   * - clock buffers and inverters
     - 838
     - 869
   * - mean register insertion at slow / typical / fast (ns)
     - 2.124 / 1.341 / 0.904
     - 2.376 / 1.504 / 1.018
   * - register spread at slow / typical / fast (ps)
     - 266 / 162 / 106
     - 252 / 147 / 101
   * - clock network power at slow / typical / fast (mW)
     - 3.90 / 4.83 / 5.93
     - 3.99 / 4.96 / 6.09
   * - power on the workload at slow / typical / fast (mW, ``make power-corners``)
     - 24.33 / 30.07 / 38.04
     - 24.41 / 30.17 / 38.17
   * - sign-off's power_mw at typical
     - 30.70
     - 30.81
   * - sign-off's cell_area_um2
     - 465,444
     - 475,825 (466,201 without the spares)
   * - spare cells: area, leakage at typical
     -
     - 9,624 um2, 0.123 uW
   * - largest register load
     - 20
     - 20
   * - hold lost to fill at slow (ps)
     - 64
     - 66.2
   * - worst static drop
     - 0.041 %
     - 0.047 %

The clock network takes 4.96 mW at typical against release 1.1's 4.83, a target of this release that
is missed. The spare flops are not on the tree and take none of it. The part of single-fanout
repeaters in the tree grew from 74 cells and 0.20 mW to 120 cells and 0.37 mW, and the builder's
result moves with the placement (tries D and F above); try F had 4.78 mW. No layout was made for the
clock power alone: a new layout would have voided the run of the kit's extra DRC rules on the
release GDS, which takes close to four hours.

Extra DRC rules
---------------

``make drc-full`` (sign-off's DRC check alone, with ``extra_rules = true`` and ``patience = 8``)
was started twice: at 16:16 on try F's GDS, and at 17:01 on the kept layout's GDS, which equals
the GDS of signoff-4 and release-3 record by record but for the time stamps. Sign-off runs the
extra rules in parts, one core each. By part, on the kept layout's GDS:

.. list-table::
   :header-rows: 1

   * - part
     - rules
     - time
     - markers
   * - main rules, front end and back end
     - the kit's main deck
     - 7 and 5 min
     - 0
   * - wells (tiled)
     - the kit's well rules
     - 10 min
     - 0
   * - extra 0
     - NW.a and the other well rules of the extra deck (179 rules)
     - 2 h 37 min
     - 0
   * - extra 1, 2, 3
     - LU.a; LU.d; LU.d1
     - 18, 18 and 13 min
     - 0
   * - extra 5
     - metal rules of the extra deck, M1.c and others (88 rules)
     - 7 min
     - 0
   * - extra 4
     - LU.c and LU.c1
     - not finished: still running after 3 h at landing
     - unknown

Try F's GDS gave the same: no marker in any finished part, and LU.c and LU.c1 still running after
3 h 40 min (they took 3 h 27 min alone on release 1.0's GDS in route-2). With the record run, the
release run and the trial's sign-off beside them, the two runs could not end inside the session.
The latch-up rules LU.c and LU.c1 are therefore not checked on release 1.2.

Not run or open
---------------

- The fill check stays open in ``signoff/pending``.
- The kit's whole DRC deck with the extra rules did not finish. See Extra DRC rules below.
- The clock network's power at typical (4.96 mW against 4.83), above.
- Crosstalk is still not analysed; the clock rules are its usual guard, not a measure of it.
- A spare flop used in an ECO is not scannable (its scan enable stays tied low), and no ECO that
  uses a spare flop was tried.
