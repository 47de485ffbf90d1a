Integration notes
=================

Crepe-TIP is delivered as one hard macro, ``crepe_tip``, for a single instance beside the
sensor receiver (north) and the laser controller interface (south). The block is a 4:1 strip of
3,552.48 x 895.86 um with seven SRAMs, one clock, one supply pair on TopMetal1, and nothing on
TopMetal2. These notes give what the chip level must provide and what it can rely on. Figures
name the run that gave them (runs/ holds the records).

Release 2.0 is the current release. It is a new layout of the same block (run route-5), closed
at 8 ns and signed off in two grades on that one layout (runs signoff-6 and signoff-7, and with
``--release`` from clean clones in runs release-5 and release-6). Its
outline, pins, pin order and behaviour in cycles are release 1.3's, and monitor mode (CONTROL
[1], interface specification, Tracker) is part of its RTL. The chip picks a grade and times the
block with that grade's constraints:

.. list-table::
   :header-rows: 1

   * - grade
     - sign-off configuration
     - constraints
     - ``clk``, function / shift
     - ``rst_n`` bound
   * - 100 MHz
     - ``signoff/crepe_tip.toml``
     - ``constraints/func.sdc``, ``constraints/shift.sdc``
     - 10 ns / 40 ns
     - 10 ns
   * - 125 MHz
     - ``signoff/crepe_tip_125.toml``
     - ``constraints/125/func.sdc``, ``constraints/125/shift.sdc``
     - 8 ns / 40 ns
     - 8 ns

Both grades share the corners, the 5 % OCV, the uncertainties and the port budgets in ns. One
set of views serves both. Releases 1.0 to 1.3 ran at 100 MHz only. Release 1.3 is commit dc384ac
and release 1.2 commit d8fb4fd, and sections Release 1.3 and Release 1.2 give what differs in
them.

Pins
----

Signal pins are 0.20 x 0.72 um rectangles that reach the die edge, Metal2 on the north and south
edges and Metal3 on the west edge. Positions are pin centres in um from the block's origin, lower
left. Every input and output is budgeted against the mean clock arrival at the block's registers
(section Clock). The function budgets are the same in ns in both grades. Shift mode runs at
40 ns in both grades, and its budgets are 40 % and 45 % of that period.

.. list-table::
   :header-rows: 1

   * - pins
     - direction
     - edge, layer
     - position (um)
     - budget, function (100 and 125 MHz)
     - budget, shift (25 MHz)
   * - ``clk``
     - input
     - west, Metal3
     - y = 393.54
     - clock
     - clock
   * - ``rst_n``
     - input
     - west, Metal3
     - y = 385.14
     - asynchronous, bounded to the synchronizer at the grade's period (10 ns or 8 ns), no hold
     - as function, with the same bound (section Reset, scan and test)
   * - ``test_mode``, ``scan_en``
     - input
     - west, Metal3
     - y = 384.30, 400.26
     - held at 0
     - held at 1
   * - ``scan_in[7:0]``
     - input
     - west, Metal3
     - y = 385.98 to 507.78
     - arrive by 4.0 ns, hold 0
     - arrive by 16.0 ns, hold 0
   * - ``scan_out[7:0]``
     - output
     - west, Metal3
     - y = 386.82 to 506.94
     - required 4.5 ns before the edge, hold 0
     - required 18.0 ns before the edge, hold 0
   * - ``in_valid``, ``in_data[31:0]``
     - input
     - north, Metal2
     - x = 812.64 (``in_valid``) to 843.36, 0.96 um pitch
     - arrive by 4.0 ns, hold 0
     - arrive by 16.0 ns, hold 0
   * - ``out_valid``, ``out_data[31:0]``, ``out_stat_valid``, ``out_stat_data[31:0]``
     - output
     - south, Metal2
     - x = 3,153.12 to 3,215.52, 0.96 um pitch
     - required 4.5 ns before the edge, hold 0
     - required 18.0 ns before the edge, hold 0
   * - ``VDD``, ``VSS``
     - supply
     - TopMetal1 straps, full height
     - section Supplies
     -
     -

The exact position of every pin is in the abstract (``views/crepe_tip.lef``), which the views
check holds equal to the final layout. Every pin, with its layer, shape and place, is the same as
in release 1.3's abstract (``views/release_1.3/crepe_tip.lef``). ``make pin-compare`` holds the
placed layout's pins and their order to that abstract, and ``make final-pin-compare`` holds the
final layout's 121 pins to it (run route-5). The budgets assume a
``sg13g2_buf_4`` driving each input and 20 fF on each output. Each input is buffered once inside
the block, and each output leaves a buffer.

Supplies
--------

The block's supply pins are its TopMetal1 straps, 6 um wide, the full height of the block
(y = 0 to 895.86 um), at a pitch of 120 um for each net. They are release 1.3's straps.

.. list-table::
   :header-rows: 1

   * - net
     - straps
     - centres (um)
   * - ``VDD``
     - 29
     - x = 99.6 + 120 k, k = 0 to 28 (99.6 to 3,459.6)
   * - ``VSS``
     - 30
     - x = 39.6 + 120 k, k = 0 to 29 (39.6 to 3,519.6)

The chip's TopMetal2 grid lands on these straps with TopVia2. Any horizontal TopMetal2 stripe
over the block crosses every strap, so each chip stripe of a net should land a via array on
each of that net's straps it crosses. TopMetal1 between the straps is an obstruction in the
abstract, and TopMetal2 is free over the whole block. The SRAMs' own supplies join the straps
through Metal5 inside the block, and the chip needs no connection to them.

.. list-table:: Power on the workload and static drop by grade, route-5
   :header-rows: 1

   * - corner
     - supply (V)
     - grade
     - power (mW)
     - of it clock / SRAMs / leakage (mW)
     - worst drop, VDD / VSS (mV)
     - worst drop (% of supply)
   * - slow, 125 C
     - 1.08
     - 125 MHz
     - 30.24
     - 4.70 / 8.19 / 0.049
     - 0.478 / 0.485
     - 0.045
   * - typical, 25 C
     - 1.20
     - 125 MHz
     - 37.41
     - 5.83 / 10.12 / 0.010
     - 0.537 / 0.534
     - 0.045
   * - fast, -40 C
     - 1.32
     - 125 MHz
     - 47.36
     - 7.16 / 14.04 / 0.022
     - 0.599 / 0.589
     - 0.045
   * - slow, 125 C
     - 1.08
     - 100 MHz
     - 24.21
     - 3.76 / 6.56 / 0.049
     - 0.383 / 0.388
     - 0.036
   * - typical, 25 C
     - 1.20
     - 100 MHz
     - 29.93
     - 4.67 / 8.10 / 0.010
     - 0.430 / 0.427
     - 0.036
   * - fast, -40 C
     - 1.32
     - 100 MHz
     - 37.89
     - 5.73 / 11.23 / 0.022
     - 0.479 / 0.471
     - 0.036

The workload is the bench's workload run (51,797 cycles) on the final netlist, with the clock at
the grade's period and every pin's activity from that run (``make power-corners`` at 125 MHz,
``make power-corners-100`` at 100 MHz). The drop is the block's own, from its TopMetal1 pins to
the cells, with the pins held at the supply. The specification gives 3 % of
static drop per rail, so the block takes 1.5 % of that budget at 125 MHz and 1.2 % at 100 MHz,
and leaves the rest to the chip's grid above it. Sign-off's own power and drop figures at typical
are in the README.

Clock
-----

``clk`` enters on the west edge and drives a buffered tree of its own inside the block. The
chip delivers the clock to the pin and balances its own registers against the block's insertion
delay. Port budgets count from the mean clock arrival at the block's registers (the
``at_mean_arrival`` reference of the mode's SDC), so the chip's clock at the pin plus the mean
insertion delay below is the block's reference edge.

Inside the block a trunk of nine ``sg13g2_buf_16`` repeaters, 200 um apart, carries the clock
from the west pin along the map's channel to the registers' centroid (x = 1,587 um), where the
register tree starts. The seven SRAMs are clocked from a spine of their own, six
``sg13g2_buf_8`` 500 um apart from the clock port along the same channel, and one
``sg13g2_buf_8`` tap for each SRAM drives its clock pins (both ports of a two-port SRAM). The map
banks take the spine's first and third repeaters, the line buffer's two SRAMs the fifth and the
Planck table the sixth, so the SRAMs lead the registers on purpose, the banks most. Their hold
times are thus met by clock timing and not by delay cells, and no hold buffer sits at an SRAM
pin. The lead is internal. No port path starts or ends at an SRAM, and the chip sees only the
registers' insertion delay. Trunk, register tree, spine and taps have 774 buffers and inverters
in all, besides the 61 clock gates (run route-5).

.. list-table:: Insertion delay and spread by sink group, route-5 (``make clock-tree``)
   :header-rows: 1

   * - corner
     - registers: min to max (mean), ns
     - register spread, ps
     - clock gates, ns
     - SRAMs: latency, ns (lead on the register mean)
     - worst clock slew, ps
   * - slow
     - 2.317 to 2.539 (2.409)
     - 221
     - 1.718 to 2.067
     - 0.414 to 1.339 (1.071 to 1.996)
     - 173
   * - typical
     - 1.469 to 1.596 (1.526)
     - 127
     - 1.097 to 1.318
     - 0.257 to 0.837 (0.689 to 1.269)
     - 114
   * - fast
     - 0.997 to 1.078 (1.039)
     - 80
     - 0.757 to 0.903
     - 0.168 to 0.552 (0.487 to 0.871)
     - 76

.. list-table:: SRAM clock latency by instance, ns (lead on the register mean), route-5
   :header-rows: 1

   * - SRAM
     - slow
     - typical
     - fast
   * - ``u_map.u_bank0``, ``u_map.u_bank2``
     - 0.417 (1.992), 0.414 (1.996)
     - 0.260 (1.267), 0.257 (1.269)
     - 0.170 (0.869), 0.168 (0.871)
   * - ``u_map.u_bank1``, ``u_map.u_bank3``
     - 0.805 (1.605), 0.801 (1.608)
     - 0.499 (1.027), 0.497 (1.030)
     - 0.326 (0.712), 0.324 (0.714)
   * - ``u_linebuf.u_lines_b`` (both ports), ``u_linebuf.u_delay_a`` (both ports)
     - 1.214 (1.196), 1.208 (1.202)
     - 0.759 (0.767), 0.753 (0.773)
     - 0.498 (0.540), 0.493 (0.545)
   * - ``u_planck.u_table``
     - 1.339 (1.071)
     - 0.837 (0.689)
     - 0.552 (0.487)

Function and shift modes have the same tree and the same figures, and so do both grades, which
share the layout. Release 1.3 kept release 1.2's tree (run route-4), which had a trunk of six
``sg13g2_buf_16`` 300 um apart, a spine of ``sg13g2_buf_16`` and 869 buffers and inverters.
Against it the mean insertion delay of release 2.0 is 33 ps longer at slow (2.409 against 2.376
ns), 22 ps longer at typical (1.526 against 1.504 ns) and 21 ps longer at fast (1.039 against
1.018 ns). The register spread at slow is 221 ps, where release 1.2 had 252 ps and release 1.3 250
ps (run eco-2). The SRAMs lead by 1.071 to 1.996 ns at slow and 0.487 to 0.871 ns at fast, against
1.199 to 1.976 and 0.479 to 0.848 ns on route-4. What the chip's clock must meet is unchanged. It
brings the clock to the pin and balances against the mean insertion delay above, which the Liberty
models carry, since they give each port's timing from the clock pin.

Every clock net is routed with a non-default rule, set after the tree is built. The clock pin's
net and the trunk take twice the default width and twice the spacing (rule ``CLOCK_WIDE``), and
every other level twice the spacing at the default width (``CLOCK_SPACED``):

.. list-table:: Clock routing rules by level, route-5 (``make clock-rules``)
   :header-rows: 1

   * - level
     - nets
     - rule
     - width / spacing, Metal2 to Metal5 (um)
     - nets
   * - trunk
     - ``clk`` and the trunk's repeater outputs
     - ``CLOCK_WIDE``
     - 0.40 / 0.42
     - 10
   * - SRAM spine and taps
     - the spine's repeater outputs and the net of each SRAM's clock buffer
     - ``CLOCK_SPACED``
     - 0.20 / 0.42
     - 13
   * - branch
     - every other net of the tree that drives no register clock pin, clock gate outputs included
     - ``CLOCK_SPACED``
     - 0.20 / 0.42
     - 292
   * - leaf
     - the nets that reach register clock pins
     - ``CLOCK_SPACED``
     - 0.20 / 0.42
     - 521

On Metal1 the rules give 0.32 um (trunk) and 0.16 um of width with 0.36 um of spacing. The leaves
take the wider spacing too, because the chip's fill took slightly less hold with it in a trial on
release 1.2's layout (60 ps against 63 ps at slow, run route-4, tries D and E), and global routing
uses only about 16 % of the tracks (15.86 % on route-5). ``make clock-rules`` follows the tree
through the final DEF and fails on any net whose rule is not its level's. Route-5 has 836 clock
nets, where route-4 had 931.

Reset, scan and test
--------------------

- ``rst_n`` is asynchronous and active low. The block synchronizes its release in two stages
  and resets everything else synchronously from them. Hold it low for at least 2 cycles of
  ``clk`` with the clock running. The first word is accepted 4 cycles after the cycle in which
  ``rst_n`` rises. Tables in the SRAMs survive reset. (Interface specification, Reset.) The chip
  holds the laser controller off until the block's first reset has acted.
- The synchronizer, its root register and the gates in front of them are placed beside the
  ``rst_n`` pin, 20 um inside the west edge, after global placement. Placed by its loads, the
  synchronizer sat 1.7 mm east of the pin (run route-3), and the bound's path crossed that
  distance in repeaters. The buffer that ``rst_n`` drives moves with them and is kept
  (``sg13g2_buf_8``, dont_touch), because the repair after the tree otherwise takes it off the
  short ``rst_n`` net and sign-off's electrical check fails on a port without a buffer. The
  root's output then travels east to the unit reset registers on a path of a whole clock period.
- The bound from ``rst_n`` is the grade's period in both modes, and it is shift mode's worst
  path. At slow it keeps 4.578 ns of slack against the 8 ns bound of the 125 MHz grade and
  6.578 ns against the 10 ns bound of the 100 MHz grade (run route-5).
- Function: ``test_mode`` = 0 and ``scan_en`` = 0, held statically.
- Scan test: ``test_mode`` = 1, which bypasses the reset synchronizer so that the tester drives
  the reset directly. ``rst_n`` = 1 while the chains shift, because the synchronizer's stages are
  on the chains and ``rst_n`` clears them asynchronously. ``scan_en`` = 1 shifts and 0 captures.
  Shift runs at 25 MHz in both grades. The eight chains are:

.. list-table:: Scan chains of route-5 (``make scan-sim``)
   :header-rows: 1

   * - chain
     - in, out
     - flops
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - 441
   * - 1
     - ``scan_in[1]``, ``scan_out[1]``
     - 449
   * - 2
     - ``scan_in[2]``, ``scan_out[2]``
     - 450
   * - 3
     - ``scan_in[3]``, ``scan_out[3]``
     - 438
   * - 4
     - ``scan_in[4]``, ``scan_out[4]``
     - 439
   * - 5
     - ``scan_in[5]``, ``scan_out[5]``
     - 439
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - 446
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - 451

``make scan-sim`` shifted a random pattern of 515 bits through every chain of the final netlist
with no wrong bit (run route-5). The chains are stitched again in release 2.0, so the test
patterns must be generated again from its netlist. The longest chain holds 451 flops (452 in
release 1.3). Every flip-flop of the design is on a chain, 3,553 with the register copies and the
two MONITOR registers, and no chain ends on a synchronizer stage. The spare flip-flops are not on
the chains (section Spare cells). ``scan_en`` opens every clock gate, so every register shifts.
The SRAMs are not on the chains, and their BIST pins are tied off.

Stream
------

- The sensor receiver must keep frames 256 cycles apart, and at least W + 24 cycles after the
  first pixel of a short frame (a frame start sooner is refused and the frame is lost), and
  leave one cycle without a frame start after the last configuration word of a gap.
- A Planck table load needs W + 15 + n cycles of gap for n words after a frame of width W.
- The laser controller receives each temperature W + 20 cycles after its pixel, and the frame
  status 36 cycles after the frame's last pixel, before the temperatures of the frame's last
  W - 16 pixels. A temperature of 0xFFFF means a saturated ratio, not a reading.
- The tracker uses plain correlation sums. On scenes with a strong brightness gradient its shift
  runs to the clamp. The controller can hold the shift with the CONTROL register and set it with
  SHIFT_X and SHIFT_Y.

These cycle counts are the same in both grades.

Fill, density and TopMetal2
---------------------------

The block is delivered without metal fill, and the kit's density rules were not checked on it.
They are global and windowed rules of the chip, and TM2.c (at least 25 % TopMetal2) can't hold
inside a block that leaves TopMetal2 to the chip. The chip's fill runs over the merged GDS:

- Metal1 to Metal5 and TopMetal1: the chip may fill the whole outline with the kit's fill rules.
  No keep-out is needed.
- TopMetal2: free over the whole block for the chip's grid, wires and fill. The block draws
  nothing on it.
- Inside the SRAMs nothing was timed with fill. The SRAMs are timed by their Liberty.

We timed the block with fill drawn by the flow's density fill on Metal1 to TopMetal1, modelled as
grounded metal (the most capacitance that fill can add), in both modes at the slow, typical and
fast corners, under the 125 MHz grade's constraints (``make fill-timing``, run route-5):

.. list-table:: Worst slack without and with fill, ns, route-5
   :header-rows: 1

   * - corner
     - setup, function
     - setup, shift
     - hold, both modes
     - largest hold taken by fill
   * - slow
     - 0.684 / 0.629
     - 4.578 / 4.491
     - 0.271 / 0.260
     - 79.0 ps
   * - typical
     - 1.754 / 1.731
     - 5.849 / 5.787
     - 0.147 / 0.151
     - 47.1 ps
   * - fast
     - 2.371 / 2.349
     - 6.549 / 6.523
     - 0.071 / 0.073
     - 26.7 ps

Net capacitance rises by 5.61 % at every corner. Fill takes the most hold from the SRAMs' read
paths into the map's capture registers (``u_map.g_bank[0].capture[3]`` at slow), which keep
4.74 ns of hold at slow with fill. The SRAMs' clock comes from a spine with less wire than the
register tree, so fill slows the two apart. At the endpoints with under 0.25 ns of hold, fill
takes at most 19.0 ps (typical, 663 endpoints) and 15.2 ps (fast, 5,015 endpoints), which the
block's 50 ps hold margin covers, and none has so little at slow. The project's check holds every
endpoint, these read paths included, to the 50 ps, so it fails at slow in both modes and stands
open. This is the fifth attempt at it. A spine started on the register trunk passed the check on
tries 4, 5 and 7 of route-5 (38.3 to 46.8 ps), but then the SRAMs' lead followed the tree's
insertion delay, which moved by 0.35 ns from one placement to the next, and the SRAM pins took
2 to 212 hold buffers. The kept layout keeps the lead and no hold buffer at an SRAM pin (run
route-5, section Fill timing, the fifth attempt).

Hold does not depend on the period, so the hold figures above hold for the 100 MHz grade too.
Fill-aware setup was not run under the 100 MHz grade's constraints. On release 1.0 the fill was
also drawn at the kit's minimum spacing to signal metal (8.4 % more capacitance, run fill-1), and
that was not repeated here. The chip's flat timing should still use its own extraction of the
filled GDS.

Views
-----

``make views`` builds every view from the final layout, and one set serves both grades. Each
corner's timing model is written in a session of its own from the 100 MHz grade's function
constraints without driving cells, and ``make views`` checks the models against flat timing of
the layout under those constraints. ``make views-125`` writes the models again under the
125 MHz grade's constraints, finds them equal to the committed ones, and checks them under those
constraints. Every port's setup, hold and clock-to-output agreed with flat timing within 2.9 ps
at every corner in both checks (run route-5). ``make signoff`` builds the views from a clean
checkout and checks them, and sign-off holds the committed abstract and Liberty equal to the
rebuilt ones (passed in signoff-6, signoff-7, release-5 and release-6).

.. list-table::
   :header-rows: 1

   * - view
     - what it is
     - corner and RC
     - checked by
   * - ``crepe_tip.gds``
     - the layout, cells and SRAMs merged, no metal fill
     -
     - sign-off's DRC without the kit's extra rules, and LVS (signoff-6, signoff-7, release-5,
       release-6). The kit's whole DRC deck, extra rules included, found nothing in any part,
       LU.c and LU.c1 included (``make drc-full`` on release-5's GDS).
   * - ``views/crepe_tip.lef``
     - abstract: outline, signal pins, TopMetal1 supply pins, obstructions on Metal1 to
       TopMetal1, nothing on TopMetal2
     -
     - the views check (size, pins, layers, shapes against the final layout), sign-off's rebuilt
       check, and through the final layout ``make final-pin-compare`` against release 1.3's
       abstract
   * - ``views/crepe_tip_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing models, one a corner, each written in a session of its own from an SDC without
       driving cells, the same under either grade's constraints
     - slow 1.08 V 125 C with maximum RC, typical 1.20 V 25 C nominal, fast 1.32 V -40 C with
       minimum RC
     - the views check (every port's setup, hold and clock-to-output against flat timing of
       the layout, within 10 ps) under each grade's constraints, and sign-off's rebuilt check
   * - ``crepe_tip.v``
     - the final netlist, scan chains as stitched
     -
     - sign-off's netlist simulation and equivalence, the project's scan shift and reset checks
   * - ``crepe_tip_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - parasitics of the final layout
     - as the Liberty of the same corner
     - extracted as sign-off extracts, which runs route-2 and route-3 showed equal
   * - ``func.sdc``, ``shift.sdc``
     - the 125 MHz grade's constraints of each mode as the layout read them, the reference pin
       resolved
     -
     - not checked on their own. The chip takes the constraints of its grade (table at the
       top).

The models merge both modes. They have no case analysis and no reset exception, so ``scan_en``,
``test_mode`` and ``rst_n`` carry setup and hold arcs, and the chip applies its own modes. The
setup and hold arcs include the block's 5 % derates. The clock-to-output arcs do not, so the
chip's cell derate must apply to them, or they read about 5 % short (about 160 ps on
``out_valid`` at slow, route-5).

Spare cells
-----------

The block carries 119 clusters of spare cells (run route-5, where releases 1.2 and 1.3 had 39), so
that a later logic change can be made in the metal layers alone. A cluster holds 13 gates and a
scan flip-flop, with the tie cells that hold their inputs: 19 cells, 2,261 in all. No spare is
used in release 2.0. The mix follows the design's own cell use. It was chosen on release 1.2's
counts (route-4), and the counts below, from the final netlist of route-5 with the spares left
out and every drive strength of a function counted together, rank the functions the same way:

.. list-table:: Spare cells of a cluster
   :header-rows: 1

   * - function
     - cell
     - a cluster
     - why
   * - ``dff``
     - ``sg13g2_sdfrbp_1``
     - 1
     - the scan flip-flop of every register in the block
   * - ``nand2``
     - ``sg13g2_nand2_1``
     - 2
     - 1,819 in the design
   * - ``nor2``
     - ``sg13g2_nor2_1``
     - 2
     - 2,554 in the design
   * - ``inv``
     - ``sg13g2_inv_1``
     - 2
     - 1,766 in the design (2,632 of every size), and it inverts another spare's output
   * - ``mux2``
     - ``sg13g2_mux2_1``
     - 1
     - a select or a bypass in one cell
   * - ``xor2``, ``xnor2``
     - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
     - 1 each
     - 751 and 1,461 in the design
   * - ``ao21``
     - ``sg13g2_a21o_1``
     - 1
     - 378 in the design, and 1,635 of the inverting ``a21oi``
   * - ``oai21``
     - ``sg13g2_o21ai_1``
     - 1
     - 2,588 in the design, the most of any gate but the inverter
   * - ``buf2``, ``buf8``
     - ``sg13g2_buf_2``, ``sg13g2_buf_8``
     - 1 each
     - to drive a changed or a long net

.. figure:: spare_map.png
   :width: 100 %

   Spare clusters of route-5, each outlined in red and named. The picture is generated by
   ``make spare-map`` (``build/flow/spare_map.png``, drawn by OpenROAD's GUI offscreen, because
   highlights need it) and committed as a copy.

The clusters are placed after global placement. The placed logic is binned on a 20 um grid, and
the sites are the centres of k-means clusters of the occupied bins, with further sites for
outlying bins, at the least count that puts every occupied bin within 115 um of a site, in
Manhattan distance, for the reach bars derived at 8 ns (block specification, section
Floorplan). The cells are legalised at once, then locked and marked dont_touch with their nets,
so no later legalisation or repair moves, sizes or removes them.

Every input of a spare is tied and every output is left open. Four ``sg13g2_tielo`` a cluster
hold the 29 inputs, eight loads to a tie at most (the library's fanout limit), and one
``sg13g2_tiehi`` holds the flip-flop's ``RESET_B`` inactive. The names are
``spare_cNN_FUNCTION_K`` for a spare (cluster ``NN``, two or three digits, c00 to c118, and
index ``K``), ``spare_cNN_tielo_K`` and ``spare_cNN_tiehi_0`` for the ties, and
``spare_cNN_lo_K`` and ``spare_cNN_hi_0`` for their nets.

The spare flip-flop's clock is tied low like its ``D``, ``SCD`` and ``SCE``. In a trial on
release 1.2's layout with the spare flops on the tree, they took 138 more tree buffers and 128 ps
more insertion delay at slow than the same layout with their clocks tied (route-4, try A against
try B). A change that uses one must join its ``CLK`` to the nearest leaf net of the tree and its
``D`` to the logic. The spare flops are not on the scan chains. A used one captures with ``SCE``
tied low, so it is not scannable and its state is not tested by the chains.

A change is made by the metal-only ECO stage, which maps the cells of a change list onto the
nearest free spares and routes only the nets that changed. The change list, the spare choice and
the ECO's checks are in the Metal-only ECO notes (sections Change list, Spare choice and Checks).

.. list-table:: Spare cells of route-5 (``make spare-cells``)
   :header-rows: 1

   * - figure
     - value
   * - clusters, cells with their ties
     - 119, 2,261
   * - area
     - 29,364 um2, 0.94 % of the core
   * - leakage at typical
     - 0.376 uW
   * - farthest placed cell from a complete cluster
     - 102 um
   * - farthest placed cell from a free ``oai21``, the function with the smallest bar
     - 119 um, against 140 um

``make spare-cells`` fails on a missing spare, an unused spare's input off its cluster's tie nets,
a spare that is not dont_touch or not fixed, a placed cell over 160 um from a complete
cluster, or a placed cell farther from a free spare of some function than that function's bar.
A cluster with a used spare is listed as used and no longer counts as complete.

After a metal ECO of the block the chip must:

- Take the block's new GDS into its merge in place of the old one. The outline, the pins and
  every layer below Metal1 are unchanged.
- Redo its metal fill over the block, because the block's wires have changed under it.
- Rerun its own DRC, LVS and antenna checks on the merged layout.
- Rerun its timing with the block's views rebuilt from the changed layout (netlist, Liberty and
  SPEF).

Taking release 2.0 in place of 1.3
----------------------------------

Release 2.0 is a new layout, so every view changes although the block's outline, pins and
function stay. For the chip this means:

- The block's GDS, netlist, abstract, Liberty (slow, typical and fast, one set for both grades)
  and SPEF are replaced by release 2.0's. The abstract's outline, pins and pin order are
  release 1.3's (``make final-pin-compare``, run route-5), and so are its supply straps, so the
  chip's floorplan, pin routing and TopMetal2 landing over the block stay as they are.
- The chip times the block with the constraints of its grade (table at the top). At 100 MHz these
  are release 1.3's constraints. At 125 MHz the clock is 8 ns in function mode and ``rst_n``'s
  bound is 8 ns, with the same port budgets in ns and the same shift mode at 40 ns.
- The scan chains are stitched again (section Reset, scan and test), so the test patterns must
  be generated again from release 2.0's netlist. The longest chain holds 451 flops, and shift
  stays at 25 MHz in both grades.
- The chip's metal fill over the block must be redone, because every wire of the block is new,
  and the chip's timing with fill must be run again. The block's own fill check is open
  (section Fill, density and TopMetal2).
- The block's insertion delay has changed. The register mean is 2.409 ns at slow and 1.039 ns at
  fast (route-5), against 2.376 and 1.018 ns in releases 1.2 and 1.3 (runs route-4 and eco-2),
  so the chip's clock balance against the block must be redone with release 2.0's Liberty.
- The chip's power budget takes the grade's figure, which is about a quarter higher at 125 MHz
  (section Supplies).
- The chip reruns its own DRC, LVS and antenna checks on the merged layout.
- The function, the cycles, the registers and the status fields are release 1.3's. Monitor mode
  is now part of the RTL and uses no spare cell, so every spare of the 119 clusters is free.

Release 1.3
-----------

Release 1.3 is commit dc384ac (runs eco-2, signoff-5 and release-4), and its views are in that
commit. It runs at 100 MHz under the constraints of the 100 MHz grade above, which are release
1.2's. It adds monitor mode as a change in the metal layers alone on release 1.2's layout. Its
layers below Metal1, its pins and its outline are release 1.2's, and it keeps release 1.2's clock
tree, register insertion delay and power grid.

Monitor mode uses 11 of the 741 spare cells: two flip-flops, two MUX2, three NOR2, a NAND2, an
AND-OR, an OR-AND-invert and an inverter, in clusters 12, 14, 16, 18 and 19 (the metal-only ECO
notes list each). No cell was added, moved or resized. Release 1.2's GDS and release 1.3's differ
only on Metal1 to Metal5 and their vias (``make eco-base-layers``, run eco-2). Against release 1.2
the chip had to:

- Replace the block's GDS, netlist, abstract, Liberty and SPEF by release 1.3's. The abstract's
  pins and outline are unchanged.
- Redo the metal fill over the block, because 39 nets were routed again, two clock leaves among
  them.
- Rerun its timing with release 1.3's views. Monitor mode adds two registers on the register
  tree (leaves 130 and 138 of the trunk) and takes the register spread at slow from 252 to
  250 ps.
- Regenerate the test patterns. Chains 0 and 2 are one flop longer (443 and 452 flops), because
  the two spare flip-flops that hold MONITOR are spliced into them. The longest chain is still
  452 flops, so the shift time is unchanged.

With CONTROL [1] never written with 1, release 1.3's function outputs are release 1.2's
(interface specification, Status word). Fill takes 66.1 ps of hold at slow on release 1.3, and
its fill check is open too (run eco-2). The kit's whole DRC deck, LU.c and LU.c1 included, passed
on release 1.3's GDS and on release 1.2's (run eco-2).

Release 1.2
-----------

Release 1.2 is commit d8fb4fd (runs route-4, signoff-4 and release-3). It changed only the
layout of release 1.1. It added spare cells (39 clusters, 741 cells), routing rules on every clock
net and a new place for the reset synchronizer beside its pin. It runs at 100 MHz. Its figures
that differ from release 2.0's:

.. list-table:: Release 1.2's layout, run route-4
   :header-rows: 1

   * - figure
     - release 1.2
   * - power on the workload, slow / typical / fast (``make power-corners``)
     - 24.4 / 30.2 / 38.2 mW, clock 3.99 / 4.96 / 6.09 mW, SRAMs 6.56 / 8.10 / 11.23 mW
   * - worst static drop
     - 0.046 % at slow and typical, 0.047 % at fast (0.499 / 0.552 / 0.617 mV on VSS)
   * - register insertion delay, min to max (mean), and spread
     - 2.261 to 2.514 ns (2.376), 252 ps at slow, 1.432 to 1.579 ns (1.504), 147 ps at typical,
       0.967 to 1.068 ns (1.018), 101 ps at fast
   * - SRAM lead on the register mean
     - 1.199 to 1.976 ns at slow, 0.734 to 1.250 ns at typical, 0.479 to 0.848 ns at fast
   * - clock tree
     - trunk of six ``sg13g2_buf_16`` 300 um apart, spine of ``sg13g2_buf_16``, 869 buffers and
       inverters, worst clock slew 172 ps at slow
   * - clock nets by level, trunk / spine and taps / branch / leaf
     - 7 / 13 / 373 / 538
   * - scan chains 0 to 7
     - 442, 447, 451, 440, 437, 439, 443 and 452 flops, 3,551 in all
   * - ``rst_n``'s 10 ns bound in shift mode at slow
     - 6.03 ns of slack
   * - fill (``make fill-timing``)
     - net capacitance +5.4 %, setup in function mode at slow 1.400 to 1.347 ns, hold at fast
       0.080 to 0.081 ns, up to 66 ps of hold taken at slow (38 ps at typical, 21 ps at fast),
       check open
   * - kit's whole DRC deck
     - LU.c and LU.c1 unfinished in route-4's run, passed on release 1.2's GDS in eco-2's run

The derivative crepe_tip_8k
--------------------------

Release 3.0 adds ``crepe_tip_8k``, a second macro for a camera that needs twice the region of
interest: frames of up to 8,192 pixels and 512 rows, at 125 MHz only. It has crepe_tip's ports in
the same order and on the same edges, the same modes, reset figures, latency (W + 20) and status
word cycle (tl + 36), and the stream and packet rules of the interface specification with the
derivative's widths (select address [14:0], HEIGHT [9:0], field-major map addresses). The chip's
sender must write map packets field-major (field x 8192 + pixel index). The guard stays one idle
cycle. Figures below are from the kept layout (run route-6) by the project's reports; sign-off's
own figures come with its record run (run signoff-8).

.. list-table::
   :header-rows: 1

   * - item
     - crepe_tip_8k
   * - die, core (um)
     - 3,327.36 x 1,474.20, core 9.60 to 3,317.76 by 7.56 to 1,466.64
   * - sign-off configuration, limits
     - ``signoff/crepe_tip_8k.toml``, ``signoff/crepe_tip_8k.limits.toml``
   * - mode constraints
     - ``constraints/8k/func.sdc`` (8 ns), ``constraints/8k/shift.sdc`` (40 ns), ``rst_n`` bound
       at 8 ns in both
   * - views
     - ``views/8k/crepe_tip_8k.lef`` and ``crepe_tip_8k_{slow,typ,fast}.lib``, and from ``make
       BLOCK=crepe_tip_8k views`` the GDS, netlist, SPEF and mode SDCs in ``build/8k/views``

Pins. The 33 inputs are on the north edge on Metal2, from x = 808.80 um at 0.96 um pitch, in the
gap between map banks 0 and 1. The 66 outputs are on the south edge on Metal2 from x =
3,086.40 um, east of the Planck table. The 20 west pins are on Metal3 from y = 675.36 um, on the
map's channel. Each edge keeps crepe_tip's pin order and pitch; the supply pins are the full-height
TopMetal1 straps, and nothing is drawn on TopMetal2.

Constraints. The port budgets are crepe_tip's in ns (4.0 ns in, 4.5 ns out, from the registers'
mean clock arrival). The functional constraints carry one exception of their own: the paths from
the map banks' read data (``u_map.u_bank*.u_macro/A_DOUT``) to their capture registers
(``u_map.g_bank*.capture``) have two cycles for setup, with hold at the launch edge, because the
2048-word macro's clock-to-output (up to 9.3 ns at slow) exceeds the period. The map unit's formal
proof (``make map-proof``) shows that no bank is accessed in the cycle after an access to it and
that a capture register loads only at the second edge after its bank's read, and assertions in the
map unit check both in every bench run. A chip that times the block flat must keep that exception
on exactly these paths.

Clock. The trunk reaches the registers' centroid at x = 1,583 um, and the registers see 2.511 to
2.770 ns of insertion at slow, 1.084 to 1.187 ns at fast, with 258 ps of spread at slow. The SRAMs
lead the registers by 1.273 to 2.215 ns at slow and 0.576 to 0.962 ns at fast, from their own
spine. Setup keeps +0.749 ns at slow in function mode and hold +0.074 ns at fast.

Scan. Eight chains of 452 to 474 flip-flops, from ``scan_in[i]`` to ``scan_out[i]`` on the west
edge, stitched by location; ``make BLOCK=crepe_tip_8k scan-sim`` shifts a pattern through each.
The chains differ from crepe_tip's, so its test patterns can't be reused.

Power and drop. On the workload (128 x 64 frames at the 8,448-cycle period) the block takes
38.98 mW at typical, 31.73 mW at slow and 48.36 mW at fast, of which the clock network takes
6.43 mW at typical. The static drop is 0.039 % of 1.2 V at typical, which leaves nearly all of the
specification's 3 % to the chip's grid.

Fill. With the chip's fill on Metal1 to TopMetal1 modelled as grounded wires, the largest hold
that fill takes from any endpoint is 46.5 ps at slow (a scan data input of the tracker), within
the ECO's 50 ps margin; setup with fill keeps 0.719 ns in function mode at slow (``make
BLOCK=crepe_tip_8k fill-timing``).

Spare cells. 84 clusters of crepe_tip's mix, placed so that every cell has a free spare of each
function within the derivative's own reach bars (block specification, Floorplan of crepe_tip_8k).

Not checked
-----------

- The Liberty models were compared with flat timing only at the models' port environment
  (inputs without a driving cell, 20 fF on each output). Other input slews and loads, the clock
  pin's own arcs and the pin capacitances were not compared.
- The abstract's obstructions on Metal1 to Metal5 cover the whole block. They were checked to be
  there, not against the metal that the block uses. The abstract's antenna figures, as the
  router wrote them, were not checked against the layout.
- Crosstalk was not analysed, in the block or with the chip's fill and TopMetal2 wires above it.
- The kit's density rules were not run on the block, with or without fill. Fill inside the SRAMs
  and TopMetal2 over the block were not timed. Fill-aware timing ran under the 125 MHz grade's
  constraints only.
- The power figures leave out the switching of the SRAMs' read-data nets and their loads, whose
  activity the timer drops (about 1 % of the total, estimated, not run). Current density in the
  grid was not checked.
- The block's hold at its ports was timed against the SDC's budgets, not in the chip's flat
  timing. The block keeps 50 ps of hold margin for the chip's fill and flat timing.
- Gate-level simulation ran without delays (sign-off's and the project's netlist checks). No
  simulation with back-annotated delays was run.
- Reset edges inside a flip-flop's setup or recovery window were not simulated.
- The kit's whole DRC deck, extra rules included, passed on the GDS of releases 1.0 (run route-2),
  1.2 and 1.3 (run eco-2) and 2.0 (run release-5), and was not run on release 1.1's (run
  release-2). It checks the SRAMs as black boxes, and density was not checked.
- The SPEF was not compared with sign-off's own extraction on release 2.0's layout.
- ``make clock-rules`` checks the rule that each clock net carries, not the spacing of its wires
  as routed. Sign-off's routing check holds nets with a non-default rule to the LEF's spacing,
  not to the rule's.
- The spare cells were not simulated. The unused ones are left out of the equivalence proof,
  whose checker would count a spare flip-flop's tied clock as a second clock.
- No views were built from a metal ECO's layout of release 2.0. The metal-only ECO stage was
  tried once on it with a change that keeps the function (run eco-3), and it repairs no timing.
