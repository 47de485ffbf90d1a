Integration notes
=================

Crepe-TIP is delivered as one hard macro, ``crepe_tip``, for a single instance beside the
sensor receiver (north) and the laser controller interface (south). The block is a 4:1 strip of
3,552.48 x 895.86 um with seven SRAMs, one clock, one supply pair on TopMetal1, and nothing on
TopMetal2. These notes give what the chip level must provide and what it can rely on. Figures
name the run that gave them (runs/ holds the records).

Release 2.1 is the current release. It is a new layout of the same block (run route-7), closed
at 8 ns and timed in both grades on that one layout. Its outline, pins and pin order are release
2.0's (``make final-pin-compare`` on route-7), and so are its modes and its behaviour in cycles,
except for the tracker's fit on an axis on which the peak is not offset (interface specification,
sections Tracker and Status word). Section Taking release 2.1 in place of 2.0 gives what changes
for the chip. The chip picks a grade and times the block with that grade's constraints:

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
set of views serves both. Release 2.0 is commit 2d12369 (runs route-5, signoff-6, signoff-7,
release-5 and release-6). Releases 1.0 to 1.3 ran at 100 MHz only. Release 1.3 is commit dc384ac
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
final layout's 121 pins to it (run route-7). The budgets assume a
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

.. list-table:: Power on the workload and static drop by grade, route-7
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
     - 30.54
     - 4.85 / 8.19 / 0.049
     - 0.511 / 0.454
     - 0.047
   * - typical, 25 C
     - 1.20
     - 125 MHz
     - 37.75
     - 6.02 / 10.12 / 0.010
     - 0.574 / 0.500
     - 0.048
   * - fast, -40 C
     - 1.32
     - 125 MHz
     - 47.77
     - 7.40 / 14.04 / 0.022
     - 0.640 / 0.550
     - 0.048
   * - slow, 125 C
     - 1.08
     - 100 MHz
     - 24.44
     - 3.88 / 6.56 / 0.049
     - 0.409 / 0.363
     - 0.038
   * - typical, 25 C
     - 1.20
     - 100 MHz
     - 30.21
     - 4.81 / 8.10 / 0.010
     - 0.459 / 0.400
     - 0.038
   * - fast, -40 C
     - 1.32
     - 100 MHz
     - 38.22
     - 5.92 / 11.23 / 0.022
     - 0.512 / 0.440
     - 0.039

The workload is the bench's workload run (51,797 cycles) on the final netlist, with the clock at
the grade's period and every pin's activity from that run (``make power-corners`` at 125 MHz,
``make power-corners-100`` at 100 MHz). The drop is the block's own, from its TopMetal1 pins to
the cells, with the pins held at the supply. The specification gives 3 % of
static drop per rail, so the block takes 1.6 % of that budget at 125 MHz and 1.3 % at 100 MHz,
and leaves the rest to the chip's grid above it. Sign-off's own power and drop figures at typical
for release 2.0 are in the README. Those for release 2.1 come with its sign-off record.

Clock
-----

``clk`` enters on the west edge and drives a buffered tree of its own inside the block. The
chip delivers the clock to the pin and balances its own registers against the block's insertion
delay. Port budgets count from the mean clock arrival at the block's registers (the
``at_mean_arrival`` reference of the mode's SDC), so the chip's clock at the pin plus the mean
insertion delay below is the block's reference edge.

Inside the block a trunk of nine ``sg13g2_buf_16`` repeaters, 200 um apart, carries the clock
from the west pin along the map's channel to the registers' centroid (x = 1,599 um on route-7),
where the register tree starts. The seven SRAMs are clocked from a spine of their own, six
``sg13g2_buf_8`` 500 um apart from the clock port along the same channel, and one
``sg13g2_buf_8`` tap for each SRAM drives its clock pins (both ports of a two-port SRAM). The map
banks take the spine's first and third repeaters, the line buffer's two SRAMs the fifth and the
Planck table the sixth, so the SRAMs lead the registers on purpose, the banks most. Their hold
times are thus met by clock timing and not by delay cells, and no hold buffer sits at an SRAM
pin. The lead is internal. No port path starts or ends at an SRAM, and the chip sees only the
registers' insertion delay. Trunk, register tree, spine and taps have 815 buffers and inverters
in all, besides the 61 clock gates (run route-7).

.. list-table:: Insertion delay and spread by sink group, route-7 (``make clock-tree``)
   :header-rows: 1

   * - corner
     - registers: min to max (mean), ns
     - register spread, ps
     - clock gates, ns
     - SRAMs: latency, ns (lead on the register mean)
     - worst clock slew, ps
   * - slow
     - 2.471 to 2.683 (2.564)
     - 212
     - 1.940 to 2.209
     - 0.419 to 1.359 (1.205 to 2.145)
     - 180
   * - typical
     - 1.562 to 1.697 (1.625)
     - 135
     - 1.234 to 1.402
     - 0.257 to 0.851 (0.774 to 1.367)
     - 119
   * - fast
     - 1.063 to 1.154 (1.107)
     - 91
     - 0.848 to 0.964
     - 0.165 to 0.560 (0.547 to 0.941)
     - 79

.. list-table:: SRAM clock latency by instance, ns (lead on the register mean), route-7
   :header-rows: 1

   * - SRAM
     - slow
     - typical
     - fast
   * - ``u_map.u_bank0``, ``u_map.u_bank2``
     - 0.419 (2.145), 0.419 (2.145)
     - 0.257 (1.367), 0.258 (1.367)
     - 0.165 (0.941), 0.166 (0.940)
   * - ``u_map.u_bank1``, ``u_map.u_bank3``
     - 0.808 (1.756), 0.804 (1.760)
     - 0.502 (1.123), 0.499 (1.126)
     - 0.328 (0.778), 0.326 (0.781)
   * - ``u_linebuf.u_lines_b`` (both ports), ``u_linebuf.u_delay_a`` (both ports)
     - 1.233 (1.331), 1.229 (1.335)
     - 0.772 (0.853), 0.769 (0.855)
     - 0.507 (0.599), 0.505 (0.601)
   * - ``u_planck.u_table``
     - 1.359 (1.205)
     - 0.851 (0.774)
     - 0.560 (0.547)

Function and shift modes have the same tree and the same figures, and so do both grades, which
share the layout. Release 2.1 keeps release 2.0's clock design (trunk, register tree, SRAM spine
and taps) on a new placement. Against release 2.0 (run route-5) the mean insertion delay is
155 ps longer at slow (2.564 against 2.409 ns), 99 ps longer at typical (1.625 against 1.526 ns)
and 68 ps longer at fast (1.107 against 1.039 ns). The register spread at slow is 212 ps, where
release 2.0 had 221 ps. The SRAMs lead by 1.205 to 2.145 ns at slow and 0.547 to 0.941 ns at
fast, against 1.071 to 1.996 and 0.487 to 0.871 ns on route-5. What the chip's clock must meet is
unchanged. It brings the clock to the pin and balances against the mean insertion delay above,
which the Liberty models carry, since they give each port's timing from the clock pin.

Every clock net is routed with a non-default rule, set after the tree is built. The clock pin's
net and the trunk take twice the default width and twice the spacing (rule ``CLOCK_WIDE``), and
every other level twice the spacing at the default width (``CLOCK_SPACED``):

.. list-table:: Clock routing rules by level, route-7 (``make clock-rules``)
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
     - 299
   * - leaf
     - the nets that reach register clock pins
     - ``CLOCK_SPACED``
     - 0.20 / 0.42
     - 555

On Metal1 the rules give 0.32 um (trunk) and 0.16 um of width with 0.36 um of spacing. The leaves
take the wider spacing too, because the chip's fill took slightly less hold with it in a trial on
release 1.2's layout (60 ps against 63 ps at slow, run route-4, tries D and E), and global routing
uses only about 16 % of the tracks (16.18 % on route-7). ``make clock-rules`` follows the tree
through the final DEF and fails on any net whose rule is not its level's. Route-7 has 877 clock
nets, none off its level's rule, where route-5 had 836.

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
- The root register is never copied (``NEVER_CLONED`` in the flow's settings), because two
  copies could take ``rst_n``'s fall in different cycles and assert the unit resets a cycle
  apart, and ``make check-placed`` in CI fails on any copy of a register that takes ``rst_n``'s
  events. The unit reset registers behind the root are copied instead, and the root drives 20
  loads (run route-7, against the limit of 24).
- The bound from ``rst_n`` is the grade's period in both modes, and it is shift mode's worst
  path, into the root register. At slow it keeps 4.587 ns of slack against the 8 ns bound of the
  125 MHz grade and 6.587 ns against the 10 ns bound of the 100 MHz grade (run route-7).
- Function: ``test_mode`` = 0 and ``scan_en`` = 0, held statically.
- Scan test: ``test_mode`` = 1, which bypasses the reset synchronizer so that the tester drives
  the reset directly. ``rst_n`` = 1 while the chains shift, because the synchronizer's stages are
  on the chains and ``rst_n`` clears them asynchronously. ``scan_en`` = 1 shifts and 0 captures.
  Shift runs at 25 MHz in both grades. The eight chains are:

.. list-table:: Scan chains of route-7 (``make scan-sim``)
   :header-rows: 1

   * - chain
     - in, out
     - flops
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - 442
   * - 1
     - ``scan_in[1]``, ``scan_out[1]``
     - 450
   * - 2
     - ``scan_in[2]``, ``scan_out[2]``
     - 450
   * - 3
     - ``scan_in[3]``, ``scan_out[3]``
     - 439
   * - 4
     - ``scan_in[4]``, ``scan_out[4]``
     - 446
   * - 5
     - ``scan_in[5]``, ``scan_out[5]``
     - 441
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - 442
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - 446

``make scan-sim`` shifted a random pattern of 514 bits through every chain of the final netlist
with no wrong bit (run route-7). The chains are stitched again in release 2.1, so the test
patterns must be generated again from its netlist. The longest chain holds 450 flops (451 in
release 2.0). Every flip-flop of the design is on a chain, 3,556 with the register copies and the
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
fast corners, under the 125 MHz grade's constraints (``make fill-timing``, run route-7):

.. list-table:: Worst slack without and with fill, ns, route-7
   :header-rows: 1

   * - corner
     - setup, function
     - setup, shift
     - hold, both modes
     - largest hold taken by fill
   * - slow
     - 0.683 / 0.618
     - 4.587 / 4.496
     - 0.282 / 0.305
     - 59.4 ps
   * - typical
     - 2.156 / 2.100
     - 5.853 / 5.800
     - 0.152 / 0.165
     - 35.6 ps
   * - fast
     - 2.573 / 2.543
     - 6.548 / 6.516
     - 0.071 / 0.077
     - 20.7 ps

Net capacitance rises by 5.37 % at every corner. Fill takes the most hold from the SRAMs' read
paths into the map's capture registers (``u_map.g_bank[0].capture[12]`` at every corner), which
keep 4.63 ns of hold at slow with fill. The SRAMs' clock comes from a spine with less wire than
the register tree, so fill slows the two apart. At the endpoints with under 0.25 ns of hold, fill
takes at most 20.0 ps (typical, 630 endpoints) and 10.9 ps (fast, 4,824 endpoints), which the
block's 50 ps hold margin covers, and none has so little at slow. The project's check holds every
endpoint, these read paths included, to the 50 ps, so it fails at slow in both modes and stands
open, at 59.4 ps against 79.0 ps on release 2.0's layout (run route-5). The fifth attempt at it
(run route-5, section Fill timing, the fifth attempt) started the spine on the register trunk
and passed the check on tries 4, 5 and 7 (38.3 to 46.8 ps), but then the SRAMs' lead followed the
tree's insertion delay, which moved by 0.35 ns from one placement to the next, and the SRAM pins
took 2 to 212 hold buffers. Releases 2.0 and 2.1 keep the lead and no hold buffer at an SRAM pin.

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
constraints. Every port's setup, hold and clock-to-output agreed with flat timing within 2.8 ps
at every corner in both checks (run route-7). ``make signoff`` builds the views from a clean
checkout and checks them, and sign-off holds the committed abstract and Liberty equal to the
rebuilt ones. That passed on release 2.1's views (signoff-9 and release-8), as on release
2.0's.

.. list-table::
   :header-rows: 1

   * - view
     - what it is
     - corner and RC
     - checked by
   * - ``crepe_tip.gds``
     - the layout, cells and SRAMs merged, no metal fill
     -
     - sign-off's DRC without the kit's extra rules, LVS, and the kit's whole DRC deck
       (``make drc-full``). On release 2.1's GDS sign-off's DRC and LVS passed (signoff-9,
       release-8), and the whole deck found nothing, LU.c and LU.c1 included (release-8). On
       release 2.0's GDS it found nothing too (release-5).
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
chip's cell derate must apply to them, or they read about 5 % short (about 165 ps of the
3.456 ns that flat timing gives ``out_valid`` at slow, route-7).

Spare cells
-----------

The block carries 113 clusters of spare cells (run route-7, where release 2.0 had 119 and
releases 1.2 and 1.3 had 39), so that a later logic change can be made in the metal layers alone.
A cluster holds 13 gates and a scan flip-flop, with the tie cells that hold their inputs: 19
cells, 2,147 in all. No spare is used in release 2.1. The mix follows the design's own cell use.
It was chosen on release 1.2's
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

   The 113 spare clusters of release 2.1's layout (route-7), each outlined in red and named. The
   picture is generated by ``make spare-map`` (``build/flow/spare_map.png``, drawn by OpenROAD's
   GUI offscreen, because highlights need it) and committed as a copy.

The clusters are placed after global placement. The placed logic is binned on a 20 um grid, and
the sites are the centres of k-means clusters of the occupied bins, with further sites for
outlying bins, at the least count that puts every occupied bin within 115 um of a site, in
Manhattan distance, for the reach bars derived at 8 ns (block specification, section
Floorplan). The cells are legalised at once, then locked and marked dont_touch with their nets,
so no later legalisation or repair moves, sizes or removes them.

Every input of a spare is tied and every output is left open. Four ``sg13g2_tielo`` a cluster
hold the 29 inputs, eight loads to a tie at most (the library's fanout limit), and one
``sg13g2_tiehi`` holds the flip-flop's ``RESET_B`` inactive. The names are
``spare_cNN_FUNCTION_K`` for a spare (cluster ``NN``, two or three digits, c00 to c112, and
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

.. list-table:: Spare cells of route-7 (``make spare-cells``)
   :header-rows: 1

   * - figure
     - value
   * - clusters, cells with their ties
     - 113, 2,147
   * - area
     - 27,884 um2, 0.90 % of the core
   * - leakage at typical
     - 0.357 uW
   * - farthest placed cell from a complete cluster
     - 105 um
   * - farthest placed cell from a free ``oai21``, the function with the smallest bar
     - 137 um, against 140 um
   * - functions with a free spare within their bar of every placed cell
     - 11 of 11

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

Taking release 2.1 in place of 2.0
----------------------------------

Release 2.1 is a new layout with one change of function, so every view changes although the
outline and pins stay. For the chip this means:

- The block's GDS, netlist, abstract, Liberty and SPEF are replaced by release 2.1's. The
  abstract's outline, pins and pin order are release 2.0's (``make final-pin-compare``, run
  route-7), and so are its supply straps. The constraints of each grade are unchanged.
- The scan chains are stitched again, so the test patterns must be generated again from release
  2.1's netlist. The chains hold 439 to 450 flops (route-7), against 438 to 451 in release 2.0.
- The insertion delay has moved. The register mean is 2.564 ns at slow, 1.625 ns at typical and
  1.107 ns at fast (route-7), against 2.409, 1.526 and 1.039 ns in release 2.0 (route-5), so the
  chip's clock balance against the block must be redone with release 2.1's Liberty.
- The power on the workload at typical is 37.75 mW at 125 MHz and 30.21 mW at 100 MHz (route-7),
  against 37.41 and 29.93 mW in release 2.0 (route-5).
- The tracker's fit on an axis on which the peak is not offset has changed. The outputs are
  release 2.0's up to the first updating frame whose peak is off the centre on exactly one axis
  (interface specification, sections Tracker and Status word), so chip tests that check the
  shift or the temperatures after such a frame must follow release 2.1's fit.
- The reset root is a single register, so a fall of ``rst_n`` asserts every unit reset in the
  same cycle. The reset figures at the pins are unchanged (section Reset, scan and test).
- The chip's metal fill over the block, its timing with fill and its own DRC, LVS and antenna
  checks on the merged layout must be run again, because every wire of the block is new.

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
- The scan chains are stitched again, so the test patterns must be generated again from release
  2.0's netlist. The longest chain holds 451 flops, and shift stays at 25 MHz in both grades.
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
---------------------------

Release 3.0 adds ``crepe_tip_8k``, a second macro for a camera that needs twice the region of
interest: frames of up to 8,192 pixels and 512 rows, at 125 MHz only. It has crepe_tip's ports in
the same order and on the same edges, the same modes, reset figures, latency (W + 20) and status
word cycle (tl + 36), and the stream and packet rules of the interface specification with the
derivative's widths (select address [14:0], HEIGHT [9:0], field-major map addresses). The chip's
sender must write map packets field-major (field x 8192 + pixel index). The guard stays one idle
cycle. Figures below are from its layout of run route-7 by the project's reports. Sign-off
passed on that layout with ``--record`` (run signoff-9) and with ``--release`` from a clean
clone (run release-8).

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

Clock. The trunk reaches the registers' centroid at x = 1,564 um, and the registers see 2.416 to
2.654 ns of insertion at slow (mean 2.508 ns), 1.018 to 1.123 ns at fast, with 237 ps of spread
at slow against the bar of 266 ps. The SRAMs lead the registers by 1.122 to 2.087 ns at slow and
0.503 to 0.901 ns at fast, from their own spine. The tree has 828 buffers and inverters besides
its 63 clock gates, and all 892 clock nets carry their level's rule. Setup keeps +0.876 ns at
slow in function mode and +4.429 ns in shift mode, and hold +0.066 ns at fast. The repair left
120 hold buffers (14 at port registers, 104 on scan data inputs, 2 at other register and gate
inputs), none at an SRAM pin.

Reset. As in crepe_tip the root register is a single register, never copied, and it drives 21
loads (route-7, against the limit of 24).

Scan. Eight chains of 454 to 480 flip-flops (3,694 in all), from ``scan_in[i]`` to
``scan_out[i]`` on the west edge, stitched by location. ``make BLOCK=crepe_tip_8k scan-sim``
shifted a pattern of 544 bits through each with no wrong bit (route-7). The chains differ from
crepe_tip's, so its test patterns can't be reused.

Power and drop. On the workload (128 x 64 frames at the 8,448-cycle period) the block takes
38.44 mW at typical, 31.28 mW at slow and 47.72 mW at fast, of which the clock network takes
6.07 mW at typical (route-7, ``make BLOCK=crepe_tip_8k power-corners``). The static drop is
0.054 % of the supply at every corner (0.457 mV on VDD and 0.645 mV on VSS at typical), which
leaves nearly all of the specification's 3 % to the chip's grid.

Fill. With the chip's fill on Metal1 to TopMetal1 modelled as grounded wires (``make
BLOCK=crepe_tip_8k fill-timing``, route-7), the largest hold that fill takes from any endpoint is
59.7 ps at slow, at the map's read path into ``u_map.g_bank[0].capture[51]``, which keeps 6.44 ns
of hold with fill. That is over the ECO's 50 ps margin, so the check fails at slow in both modes
and is listed as a known miss with its figure. At the endpoints with under 0.25 ns of hold, fill
takes at most 18.7 ps (typical) and 13.0 ps (fast), and none has so little at slow. Net
capacitance rises by 6.05 %, and setup with fill keeps 0.863 ns in function mode at slow.

Spare cells. 77 clusters of crepe_tip's mix, 1,463 cells (route-7), placed so that every cell has
a free spare of each function within the derivative's own reach bars (block specification,
Floorplan of crepe_tip_8k). Every placed cell lies within 134 um of a complete cluster. The places
of the SRAM clock spine's stations and taps count as occupied when the clusters are sited
(``SPARE_COVER_SPINE``), because the last station and the Planck table's tap stand in the east
part of the core, away from the logic.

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
  1.2 and 1.3 (run eco-2) and 2.0 (run release-5). It was not run on release 1.1's (run
  release-2). On release 2.1's GDS it passed with 0 errors (run release-8). It checks the
  SRAMs as black boxes, and density was not checked.
- The SPEF was not compared with sign-off's own extraction on release 2.0's or 2.1's layout.
- ``make clock-rules`` checks the rule that each clock net carries, not the spacing of its wires
  as routed. Sign-off's routing check holds nets with a non-default rule to the LEF's spacing,
  not to the rule's.
- The spare cells were not simulated. The unused ones are left out of the equivalence proof,
  whose checker would count a spare flip-flop's tied clock as a second clock.
- No views were built from a metal ECO's layout of release 2.0. The metal-only ECO stage was
  tried once on it with a change that keeps the function (run eco-3), and it repairs no timing.
  On release 2.1's layout and the derivative's it was tried with the same change, and sign-off's
  routing, antenna, DRC and LVS checks passed on the changed layouts (run eco-5); the whole
  sign-off was not run on them.
