Integration notes
=================

Crepe-TIP is delivered as one hard macro, ``crepe_tip``, for a single instance beside the
sensor receiver (north) and the laser controller interface (south). The block is a 4:1 strip of
3,552.48 x 895.86 um with seven SRAMs, one clock, one supply pair on TopMetal1, and nothing on
TopMetal2. These notes give what the chip level must provide and what it can rely on. Figures
name the run that gave them (runs/ holds the records); release-2, release 1.1, is the release
build.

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

.. list-table:: Power on the workload and static drop, route-3 (``make power-corners``)
   :header-rows: 1

   * - corner
     - supply (V)
     - power (mW)
     - of it clock / SRAMs / leakage (mW)
     - worst drop, VDD / VSS (mV)
     - worst drop (% of supply)
   * - slow, 125 C
     - 1.08
     - 24.3
     - 3.90 / 6.56 / 0.047
     - 0.384 / 0.448
     - 0.041
   * - typical, 25 C
     - 1.20
     - 30.1
     - 4.83 / 8.10 / 0.009
     - 0.421 / 0.486
     - 0.041
   * - fast, -40 C
     - 1.32
     - 38.0
     - 5.93 / 11.23 / 0.021
     - 0.459 / 0.526
     - 0.040

The workload is the bench's workload run (51,797 cycles at 100 MHz) on the final netlist, with
every pin's activity from that run. The drop is the block's own, from its TopMetal1 pins to the
cells, with the pins held at the supply. The specification gives 3 % of static drop per rail, so
the block takes about 1 % of that budget and leaves the rest to the chip's grid above it.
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
SRAM, and the chip sees only the registers' insertion delay.

.. list-table:: Insertion delay and skew by sink group, route-3 (``make clock-tree``)
   :header-rows: 1

   * - corner
     - registers: min to max (mean), ns
     - register skew, ps
     - clock gates, ns
     - SRAMs: latency, ns (lead on the register mean)
     - worst clock slew, ps
   * - slow
     - 2.008 to 2.274 (2.124)
     - 266
     - 1.435 to 1.780
     - 0.391 to 1.149 (0.975 to 1.733)
     - 172
   * - typical
     - 1.267 to 1.429 (1.341)
     - 162
     - 0.911 to 1.126
     - 0.246 to 0.740 (0.601 to 1.095)
     - 119
   * - fast
     - 0.852 to 0.958 (0.904)
     - 106
     - 0.619 to 0.764
     - 0.163 to 0.511 (0.393 to 0.741)
     - 89

.. list-table:: SRAM clock latency by instance (ns), route-3
   :header-rows: 1

   * - SRAM
     - slow
     - typical
     - fast
   * - ``u_map.u_bank0``, ``u_map.u_bank2``
     - 0.395, 0.391
     - 0.250, 0.246
     - 0.165, 0.163
   * - ``u_map.u_bank1``, ``u_map.u_bank3``
     - 0.699, 0.698
     - 0.444, 0.444
     - 0.300, 0.300
   * - ``u_linebuf.u_lines_b`` (both ports), ``u_linebuf.u_delay_a`` (both ports)
     - 1.040, 1.034
     - 0.669, 0.665
     - 0.460, 0.456
   * - ``u_planck.u_table``
     - 1.149
     - 0.740
     - 0.511

Function and shift modes have the same tree and the same figures. Against release 1.0 the mean
insertion delay is 0.17 ns shorter at slow (2.298 ns there) and 0.05 ns shorter at fast, and the
register skew 58 ps wider at slow. What the chip's clock must meet is unchanged: it brings the
clock to the pin and balances against the mean insertion delay above, which the Liberty models
carry, since they give each port's timing from the clock pin.

Reset, scan and test
--------------------

- ``rst_n`` is asynchronous and active low. The block synchronizes its release in two stages
  and resets everything else synchronously from them. Hold it low for at least 2 cycles of
  ``clk`` with the clock running. The first word is accepted 4 cycles after the cycle in which
  ``rst_n`` rises. Tables in the SRAMs survive reset. (Interface specification, Reset.)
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

Every flip-flop of the block is on a chain (3,551 with the register copies), and no chain ends
on a synchronizer stage. ``scan_en`` opens every clock gate, so every register shifts. The SRAMs
are not on the chains, and their BIST pins are tied off.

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
fast corners (``make fill-timing``, run route-3). Net capacitance rises by 5.4 %. The worst setup
slack in function mode falls from 1.392 to 1.360 ns at slow, and the worst hold improves at
every corner. Fill takes up to 64 ps of hold at slow (39 ps at typical, 23 ps at fast) from the
SRAMs' read paths, which keep 3.86 ns or more of hold at slow: the SRAMs' clock comes from a
spine with less wire than the register tree, so fill slows the two apart. At the endpoints with
under 0.25 ns of hold, fill takes at most 25 ps (typical) and 15 ps (fast), which the block's
50 ps hold margin covers; none has so little at slow. The project's check holds every endpoint,
these read paths included, to the 50 ps, so it fails at slow and stands open. On release 1.0
the fill was also drawn at the kit's minimum spacing to signal metal (8.4 % more capacitance,
run fill-1); that was not repeated here. The chip's flat timing should still use its own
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
- The kit's extra DRC rules (3 h 40 min on this die) ran on release 1.0's layout, not on release
  1.1's, whose clock tree, repairs and routing differ.
