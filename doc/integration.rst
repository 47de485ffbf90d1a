Integration notes
=================

Crepe-TIP is delivered as one hard macro, ``crepe_tip``, for a single instance beside the
sensor receiver (north) and the laser controller interface (south). The block is a 4:1 strip of
3,552.48 x 895.86 um with seven SRAMs, one clock, one supply pair on TopMetal1, and nothing on
TopMetal2. These notes give what the chip level must provide and what it can rely on. Figures
name the run that gave them (runs/ holds the records). Release 1.2 changed only the layout: it
added spare cells, routing rules on the clock nets and a new place for the reset synchronizer,
and run route-4 is its layout (commit d8fb4fd, signed off in runs signoff-4 and release-3).
Release 1.3 adds monitor mode (CONTROL [1], interface specification, Tracker) as a change in the
metal layers alone on release 1.2's layout (run eco-2): its layers below Metal1, its pins and its
outline are release 1.2's. Its views are in its commit (dc384ac), and section Release 1.3 lists
what the chip must redo. Release 2.0 is a new layout of the same block, with monitor mode in its
RTL and a 125 MHz grade beside the 100 MHz one; it is in progress (section Release 2.0).

Pins
----

Signal pins are 0.20 x 0.72 um rectangles that reach the die edge, Metal2 on the north and south
edges and Metal3 on the west edge. Positions are pin centres in um from the block's origin, lower left. Every
input and output is budgeted against the mean clock arrival at the block's registers (section
Clock); in shift mode the budgets are 40 % and 45 % of the 40 ns period.

.. list-table::
   :header-rows: 1

   * - pins
     - direction
     - edge, layer
     - position (um)
     - budget, function (100 MHz)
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
     - asynchronous; 10 ns to the synchronizer, no hold
     - as function; the tester drives the reset (section Reset and test)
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

The exact position of every pin is in the abstract (views/crepe_tip.lef), which the views check
holds equal to the final layout. The budgets assume a ``sg13g2_buf_4`` driving each input and
20 fF on each output. Each input is buffered once inside the block, and each output leaves a
buffer.

Supplies
--------

The block's supply pins are its TopMetal1 straps, 6 um wide, the full height of the block
(y = 0 to 895.86 um), at a pitch of 120 um for each net:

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
abstract; TopMetal2 is free over the whole block. The SRAMs' own supplies join the straps
through Metal5 inside the block, and the chip needs no connection to them.

.. list-table:: Power on the workload and static drop, route-4 (``make power-corners``)
   :header-rows: 1

   * - corner
     - supply (V)
     - power (mW)
     - of it clock / SRAMs / leakage (mW)
     - worst drop, VDD / VSS (mV)
     - worst drop (% of supply)
   * - slow, 125 C
     - 1.08
     - 24.4
     - 3.99 / 6.56 / 0.048
     - 0.406 / 0.499
     - 0.046
   * - typical, 25 C
     - 1.20
     - 30.2
     - 4.96 / 8.10 / 0.009
     - 0.449 / 0.552
     - 0.046
   * - fast, -40 C
     - 1.32
     - 38.2
     - 6.09 / 11.23 / 0.021
     - 0.499 / 0.617
     - 0.047

The workload is the bench's workload run (51,797 cycles at 100 MHz) on the final netlist, with
every pin's activity from that run. The drop is the block's own, from its TopMetal1 pins to the
cells, with the pins held at the supply. The specification gives 3 % of static drop per rail, so
the block takes about 1.5 % of that budget and leaves the rest to the chip's grid above it.
Sign-off's own figures at typical are in the README.

Clock
-----

``clk`` enters on the west edge and drives a buffered tree of its own inside the block; the
chip delivers the clock to the pin and balances its own registers against the block's insertion
delay. Port budgets count from the mean clock arrival at the block's registers (the
``at_mean_arrival`` reference of the mode's SDC), so the chip's clock at the pin plus the mean
insertion delay below is the block's reference edge.

Inside the block a trunk of large repeaters carries the clock from the pin along the map's
channel to the registers' centroid, where the register tree starts. The seven SRAMs are clocked
from a spine of their own and lead the registers on purpose, so that their hold times are met by
clock timing and not by delay cells. Their lead is internal: no port path starts or ends at an
SRAM, and the chip sees only the registers' insertion delay. Trunk, register tree and spine have
869 buffers and inverters in all, besides the 61 clock gates.

.. list-table:: Insertion delay and skew by sink group, route-4 (``make clock-tree``)
   :header-rows: 1

   * - corner
     - registers: min to max (mean), ns
     - register skew, ps
     - clock gates, ns
     - SRAMs: latency, ns (lead on the register mean)
     - worst clock slew, ps
   * - slow
     - 2.261 to 2.514 (2.376)
     - 252
     - 1.675 to 2.077
     - 0.400 to 1.177 (1.199 to 1.976)
     - 172
   * - typical
     - 1.432 to 1.579 (1.504)
     - 147
     - 1.070 to 1.324
     - 0.254 to 0.770 (0.734 to 1.250)
     - 115
   * - fast
     - 0.967 to 1.068 (1.018)
     - 101
     - 0.736 to 0.902
     - 0.170 to 0.539 (0.479 to 0.848)
     - 77

.. list-table:: SRAM clock latency by instance (ns), route-4
   :header-rows: 1

   * - SRAM
     - slow
     - typical
     - fast
   * - ``u_map.u_bank0``, ``u_map.u_bank2``
     - 0.402, 0.400
     - 0.255, 0.254
     - 0.171, 0.170
   * - ``u_map.u_bank1``, ``u_map.u_bank3``
     - 0.724, 0.720
     - 0.470, 0.467
     - 0.325, 0.322
   * - ``u_linebuf.u_lines_b`` (both ports), ``u_linebuf.u_delay_a`` (both ports)
     - 1.067, 1.059
     - 0.697, 0.692
     - 0.487, 0.482
   * - ``u_planck.u_table``
     - 1.177
     - 0.770
     - 0.539

Function and shift modes have the same tree and the same figures. Against release 1.1 (run
route-3) the mean insertion delay is 0.252 ns longer at slow (2.124 ns there) and 0.114 ns longer
at fast, and the register skew 14 ps narrower at slow. The SRAMs' latencies moved by 28 ps or
less at slow, so their lead grew by nearly as much as the registers' mean. What the chip's clock
must meet is unchanged: it brings the clock to the pin and balances against the mean insertion
delay above, which the Liberty models carry, since they give each port's timing from the clock
pin.

Every clock net is routed with a non-default rule, set after the tree is built. The clock pin's
net and the trunk take twice the default width and twice the spacing (rule ``CLOCK_WIDE``), and
every other level twice the spacing at the default width (``CLOCK_SPACED``):

.. list-table:: Clock routing rules by level, route-4 (``make clock-rules``)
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
     - 7
   * - SRAM spine and taps
     - the spine's repeater outputs and the net of each SRAM's clock buffer
     - ``CLOCK_SPACED``
     - 0.20 / 0.42
     - 13
   * - branch
     - every other net of the tree that drives no register clock pin, clock gate outputs included
     - ``CLOCK_SPACED``
     - 0.20 / 0.42
     - 373
   * - leaf
     - the nets that reach register clock pins
     - ``CLOCK_SPACED``
     - 0.20 / 0.42
     - 538

On Metal1 the rules give 0.32 um (trunk) and 0.16 um of width with 0.36 um of spacing. The leaves
take the wider spacing too, because the chip's fill took slightly less hold with it in a trial
(60 ps against 63 ps at slow), and global routing uses only about 16 % of the tracks (16.05 % on
route-4).
``make clock-rules`` follows the tree through the final DEF and fails on any net whose rule is
not its level's.

Reset, scan and test
--------------------

- ``rst_n`` is asynchronous and active low. The block synchronizes its release in two stages
  and resets everything else synchronously from them. Hold it low for at least 2 cycles of
  ``clk`` with the clock running. The first word is accepted 4 cycles after the cycle in which
  ``rst_n`` rises. Tables in the SRAMs survive reset. (Interface specification, Reset.)
- The synchronizer, its root register and the gates in front of them are placed beside the
  ``rst_n`` pin, 20 um inside the west edge, after global placement. The buffer that ``rst_n``
  drives moves with them and is kept (``sg13g2_buf_8``, dont_touch), because the repair after the
  tree otherwise takes it off the short ``rst_n`` net and sign-off's electrical check fails on a
  port without a buffer. The root's output then travels east to the unit reset registers on a
  path of a whole clock period. The 10 ns bound from ``rst_n`` is shift mode's worst path, with
  6.03 ns of slack at slow (run route-4), where it had 5.29 ns with the synchronizer placed by its
  loads 1.7 mm east of the pin.
- Function: ``test_mode`` = 0 and ``scan_en`` = 0, held statically.
- Scan test: ``test_mode`` = 1, which bypasses the reset synchronizer so that the tester drives
  the reset directly. ``rst_n`` = 1 while the chains shift, because the synchronizer's stages are
  on the chains and ``rst_n`` clears them asynchronously. ``scan_en`` = 1 shifts and 0 captures.
  Shift runs at 25 MHz; the eight chains are:

.. list-table:: Scan chains (``make scan-sim`` shifts a random pattern through each)
   :header-rows: 1

   * - chain
     - in, out
     - flops
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - 442
   * - 1
     - ``scan_in[1]``, ``scan_out[1]``
     - 447
   * - 2
     - ``scan_in[2]``, ``scan_out[2]``
     - 451
   * - 3
     - ``scan_in[3]``, ``scan_out[3]``
     - 440
   * - 4
     - ``scan_in[4]``, ``scan_out[4]``
     - 437
   * - 5
     - ``scan_in[5]``, ``scan_out[5]``
     - 439
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - 443
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - 452

These are release 1.2's chains. In release 1.3 chain 0 holds 443 flops and chain 2 holds 452,
because the two spare flip-flops that hold MONITOR are spliced into them (section Release 1.3).
Every flip-flop of the design is on a chain (3,551 with the register copies, 3,553 in release
1.3), and no chain ends on a synchronizer stage. The unused spare flip-flops are not on the
chains (section Spare cells). ``scan_en`` opens every clock gate, so every register
shifts. The SRAMs are not on the chains, and their BIST pins are tied off.

Stream
------

- The sensor receiver must keep frames 256 cycles apart (a frame start sooner is refused and
  the frame is lost) and leave one cycle without a frame start after the last configuration
  word of a gap.
- A Planck table load needs W + 15 + n cycles of gap for n words after a frame of width W.
- The laser controller receives each temperature W + 20 cycles after its pixel, and the frame
  status 36 cycles after the frame's last pixel, before the last line's temperatures when W is
  above 15. A temperature of 0xFFFF means a saturated ratio, not a reading.
- The tracker uses plain correlation sums. On scenes with a strong brightness gradient its shift
  runs to the clamp; the controller can hold the shift with the CONTROL register and set it with
  SHIFT_X and SHIFT_Y.

Fill, density and TopMetal2
---------------------------

The block is delivered without metal fill, and the kit's density rules were not checked on it:
they are global and windowed rules of the chip, and TM2.c (at least 25 % TopMetal2) can't hold
inside a block that leaves TopMetal2 to the chip. The chip's fill runs over the merged GDS:

- Metal1 to Metal5 and TopMetal1: the chip may fill the whole outline with the kit's fill rules.
  No keep-out is needed.
- TopMetal2: free over the whole block for the chip's grid, wires and fill. The block draws
  nothing on it.
- Inside the SRAMs nothing was timed with fill; the SRAMs are timed by their Liberty.

We timed the block with fill drawn by the flow's density fill on Metal1 to TopMetal1, modelled as
grounded metal (the most capacitance that fill can add), in both modes at the slow, typical and
fast corners (``make fill-timing``, run route-4). Net capacitance rises by 5.4 %. The worst setup
slack in function mode falls from 1.400 to 1.347 ns at slow, and the worst hold stays at 0.080 ns
at fast (0.081 ns with fill). Fill takes up to 66 ps of hold at slow (38 ps at typical, 21 ps at
fast) from the SRAMs' read paths into the map's capture registers, which keep 4.87 ns of hold at
slow with fill. The SRAMs' clock comes from a spine with less wire than the register tree, so
fill slows the two apart. At the endpoints with under 0.25 ns of hold, fill takes at most 14 ps
(typical) and 19 ps (fast), which the block's 50 ps hold margin covers, and none has so little
at slow. The project's check holds every endpoint, these read paths included, to the 50 ps, so
it fails at slow in both modes and stands open. On release 1.0 the fill was also drawn at the
kit's minimum spacing to signal metal (8.4 % more capacitance, run fill-1), and that was not
repeated here. The chip's flat timing should still use its own
extraction of the filled GDS.

Views
-----

``make views`` builds every view from the final layout; ``make signoff`` builds them from a
clean checkout and checks them, and sign-off holds the committed abstract and Liberty equal to
the rebuilt ones.

.. list-table::
   :header-rows: 1

   * - view
     - what it is
     - corner and RC
     - checked by
   * - ``crepe_tip.gds``
     - the layout, cells and SRAMs merged, no metal fill
     -
     - sign-off's DRC and LVS; the kit's extra DRC rules in a run of their own on release 1.0's
       layout, no marker (run route-2), not run on this one
   * - ``views/crepe_tip.lef``
     - abstract: outline, signal pins, TopMetal1 supply pins, obstructions on Metal1 to
       TopMetal1, nothing on TopMetal2
     -
     - the views check (size, pins, layers, shapes against the final layout); sign-off's rebuilt
   * - ``views/crepe_tip_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing models, one a corner, each written in a session of its own from an SDC without
       driving cells
     - slow 1.08 V 125 C with maximum RC, typical 1.20 V 25 C nominal, fast 1.32 V -40 C with
       minimum RC
     - the views check (every port's setup, hold and clock-to-output against flat timing of
       the layout, within 10 ps); sign-off's rebuilt
   * - ``crepe_tip.v``
     - the final netlist, scan chains as stitched
     -
     - sign-off's netlist simulation and equivalence; the project's scan shift and reset checks
   * - ``crepe_tip_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - parasitics of the final layout
     - as the Liberty of the same corner
     - equal to sign-off's own extraction (runs route-2 and route-3)
   * - ``func.sdc``, ``shift.sdc``
     - each mode's constraints as read, the reference pin resolved
     -
     - read by the views check

The models merge both modes: they have no case analysis and no reset exception, so
``scan_en``, ``test_mode`` and ``rst_n`` carry setup and hold arcs, and the chip applies its own
modes. The setup and hold arcs include the block's 5 % derates. The clock-to-output arcs do not:
the chip's cell derate must apply to them, or they read about 5 % short (about 160 ps on
``out_valid`` at slow).

Spare cells
-----------

The block carries 119 clusters of spare cells (run route-5; release 1.2 and 1.3 had 39), so that a
later logic change can be made in the metal layers alone. A cluster holds 13 gates and a scan
flip-flop, with the tie cells that hold their inputs: 19 cells, 2,261 in all. The mix follows the design's own cell use (counts from the
final netlist of route-4, spares left out):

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
     - 1,901 in the design
   * - ``nor2``
     - ``sg13g2_nor2_1``
     - 2
     - 2,333 in the design
   * - ``inv``
     - ``sg13g2_inv_1``
     - 2
     - 1,867 in the design (2,561 of every size), and it inverts another spare's output
   * - ``mux2``
     - ``sg13g2_mux2_1``
     - 1
     - a select or a bypass in one cell
   * - ``xor2``, ``xnor2``
     - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
     - 1 each
     - 814 and 1,343 in the design
   * - ``ao21``
     - ``sg13g2_a21o_1``
     - 1
     - 306 in the design, and 1,806 of the inverting ``a21oi``
   * - ``oai21``
     - ``sg13g2_o21ai_1``
     - 1
     - the design's most used gate, 2,542
   * - ``buf2``, ``buf8``
     - ``sg13g2_buf_2``, ``sg13g2_buf_8``
     - 1 each
     - to drive a changed or a long net

.. figure:: spare_map.png
   :width: 100 %

   Spare clusters of route-4, each outlined in red and named. The picture is generated by
   ``make spare-map`` (``build/flow/spare_map.png``, drawn by OpenROAD's GUI offscreen, because
   highlights need it) and committed as a copy.

The clusters are placed after global placement. The placed logic is binned on a 20 um grid, and
the sites are the centres of k-means clusters of the occupied bins, with further sites for
outlying bins, at the least count that puts every occupied bin within 115 um of a site, in
Manhattan distance, for the reach bars derived at 8 ns (block specification, section
Floorplan). The cells are legalised at once, then locked and
marked dont_touch with their nets, so no later legalisation or repair moves, sizes or removes them.

Every input of a spare is tied and every output is left open. Four ``sg13g2_tielo`` a cluster
hold the 29 inputs, eight loads to a tie at most (the library's fanout limit), and one
``sg13g2_tiehi`` holds the flip-flop's ``RESET_B`` inactive. The names are
``spare_cNN_FUNCTION_K`` for a spare (cluster ``NN``, index ``K``), ``spare_cNN_tielo_K`` and
``spare_cNN_tiehi_0`` for the ties, and ``spare_cNN_lo_K`` and ``spare_cNN_hi_0`` for their nets.

The spare flip-flop's clock is tied low like its ``D``, ``SCD`` and ``SCE``. In a trial with the
spare flops on the tree, they took 138 more tree buffers and 128 ps more insertion delay at slow
than the same layout with their clocks tied (route-4, try A against try B). A change that uses
one must join its ``CLK`` to the nearest leaf net of the tree and its ``D`` to the logic. The
spare flops are not on the scan chains. A used one captures with ``SCE`` tied low, so
it is not scannable and its state is not tested by the chains.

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
cluster, or a placed cell farther from a free spare of some function than that function's bar. A cluster with a used spare is listed as used and no longer counts as complete.

After a metal ECO of the block the chip must:

- Take the block's new GDS into its merge in place of the old one. The outline, the pins and
  every layer below Metal1 are unchanged.
- Redo its metal fill over the block, because the block's wires have changed under it.
- Rerun its own DRC, LVS and antenna checks on the merged layout.
- Rerun its timing with the block's views rebuilt from the changed layout (netlist, Liberty and
  SPEF).

Release 1.3
-----------

Monitor mode uses 11 of the 741 spare cells: two flip-flops, two MUX2, three NOR2, a NAND2, an
AND-OR, an OR-AND-invert and an inverter, in clusters 12, 14, 16, 18 and 19 (the metal-only ECO
notes list each). No cell was added, moved or resized, and the fill is unchanged. Release 1.2's
GDS and release 1.3's differ only on Metal1 to Metal5 and their vias (``make eco-base-layers``,
run eco-2). For the chip this means:

- The block's GDS, netlist, abstract, Liberty and SPEF are replaced by release 1.3's. The
  abstract's pins and outline are unchanged.
- The chip's metal fill over the block must be redone, because 39 nets were routed again, two
  clock leaves among them.
- The chip's timing must be rerun with release 1.3's views. Monitor mode adds two registers on
  the register tree (leaves 130 and 138 of the trunk) and takes the register spread at slow
  from 252 to 250 ps.
- The test patterns must be regenerated: chains 0 and 2 are one flop longer (443 and 452).
  The longest chain is still 452 flops, so the shift time is unchanged.
- With CONTROL [1] never written with 1, the function outputs are release 1.2's (interface
  specification, Status word).

Release 2.0
-----------

Release 2.0 is a new layout of the same block, with monitor mode in its RTL, closed at 8 ns and
signed off in two grades, 100 MHz and 125 MHz. It is in progress; the figures below are run
route-5's. Its outline, pins and pin order are release 1.3's (``make pin-compare`` against
release 1.3's abstract). For the chip this means:

- The block's GDS, netlist, abstract, Liberty and SPEF are all new. One set of views serves both
  grades. They are not yet written from the release layout.
- The chip times the block with the constraints of its grade: ``constraints/func.sdc`` and
  ``constraints/shift.sdc`` at 100 MHz, ``constraints/125/func.sdc`` and
  ``constraints/125/shift.sdc`` at 125 MHz. The port budgets are the same in ns (4.0 ns in,
  4.5 ns out), and ``rst_n``'s bound is the grade's period.
- The scan chains are stitched again: 441, 449, 450, 438, 439, 439, 446 and 451 flops, the
  longest 451. The test patterns must be generated again.
- The chip's metal fill over the block must be redone. Fill takes up to 85 ps of hold at slow
  from the map's SRAM read paths, which keep about 5 ns (project's check open, run route-5).
- The spare cells are 119 clusters of 19 cells, spread for the reach bars derived at 8 ns
  (block specification, section Floorplan; metal-only ECO notes).
- The function, the cycles and the status fields are release 1.3's.

Not checked
-----------

- The Liberty models were compared with flat timing only at the SDC's port environment (a
  ``sg13g2_buf_4`` driver, 20 fF loads); other input slews and loads, the clock pin's own arcs and
  the pin capacitances were not compared.
- The abstract's obstructions on Metal1 to Metal5 cover the whole block; they were checked to be
  there, not against the metal that the block uses. The abstract's antenna figures, as the
  router wrote them, were not checked against the layout.
- Crosstalk was not analysed, in the block or with the chip's fill and TopMetal2 wires above it.
- The kit's density rules were not run on the block, with or without fill. Fill inside the SRAMs
  and TopMetal2 over the block were not timed.
- The power figures leave out the switching of the SRAMs' read-data nets and their loads, whose
  activity the timer drops (about 1 % of the total, estimated, not run). Current density in the
  grid was not checked.
- The block's hold at its ports was timed against the SDC's budgets, not in the chip's flat
  timing. The block keeps 50 ps of hold margin for the chip's fill and flat timing.
- Gate-level simulation ran without delays (sign-off's and the project's netlist checks); no
  simulation with back-annotated delays was run.
- Reset edges inside a flip-flop's setup or recovery window were not simulated.
- The kit's extra DRC rules (3 h 40 min on this die) ran on release 1.0's layout, not on the
  layouts of releases 1.1 and 1.2, whose clock tree, repairs and routing differ.
- ``make clock-rules`` checks the rule that each clock net carries, not the spacing of its wires
  as routed. Sign-off's routing check holds nets with a non-default rule to the LEF's spacing,
  not to the rule's.
- The spare cells were not simulated. The unused ones are left out of the equivalence proof,
  whose checker would count a spare flip-flop's tied clock as a second clock.
- The hand-off views were not built from a metal ECO's layout, and the metal-only ECO stage
  neither repairs nor reports timing.
