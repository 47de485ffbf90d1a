place-1: first placement of the full RTL
=========================================

The first full RTL (LANES = 9) was synthesized, and the flow was run through detailed placement
with scan flops, chains, register copies and the power grid in place. Placement meets the goal
of this phase (slow-corner func WNS of -0.5 ns or better) with 1.245 ns to spare, at ideal clocks.

Synthesis
---------

Counts are from the synthesis cell report (``make synth``). Slacks are the synthesis timer's at
the slow corner with ideal clocks and no repair, so they are pessimistic; its own layout
estimate met 10 ns in both runs.

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - without buffers
     - flops
     - cell area (um2)
     - with scan (um2)
     - worst slack (ns)
   * - synth-1 (first full RTL)
     - 22,303
     - 21,984
     - 3,522
     - 363,867
     - 421,380
     - -1.994
   * - synth-2 (RTL of this placement)
     - 22,609
     - 22,172
     - 3,476
     - 364,626
     - 421,387
     - -1.931

Worst synthesis slack by unit (synth-2, ns): u_tracker -1.93 (lane accumulator), u_ratio -1.75
(divider remainder), u_interp -1.12, u_egress -1.05, u_correct_b -0.94, u_correct_a +0.28, u_map
+1.84, u_config +1.98, u_linebuf +3.39, u_ingress +3.59, u_planck +4.10. The cell count is about
22,600 against the planned 31,000 with nine lanes.

Outline
-------

The core follows from synth-1 at 54 % utilisation and an aspect ratio of 4:1. Scan replaces each
sg13g2_dfrbp_1 (52.62 um2) with sg13g2_sdfrbp_1 (68.95 um2).

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - standard cells with scan: 363,867 + 3,522 x 16.33
     - 421,380 um2
   * - macros: 4 x 263,947 + 96,267 + 57,521 + 49,489
     - 1,259,060 um2
   * - core area: (421,380 + 1,259,060) / 0.54
     - 3,111,926 um2
   * - width and height at 4:1: sqrt(4 x area), width / 4
     - 3,528.1 x 882.0 um
   * - height on the row grid: 233 rows x 3.78 um
     - 880.74 um
   * - width on the site grid: area / height = 7,361 sites x 0.48 um
     - 3,533.28 um
   * - utilisation: 1,680,440 / (3,533.28 x 880.74)
     - 54.0 %
   * - die: core plus 9.60 um (20 sites) east and west and 7.56 um (2 rows) north and south
     - 3,552.48 x 895.86 um

The outline is smaller than the planned 3.7 x 0.92 mm because the logic came out at about 22,600
cells. The channel between the north and south map banks is 204.1 um (the plan assumed about
240 um), of which 124.1 um is open to cells between the two pin-side keep-outs.

Macros and halos
----------------

Every SRAM LEF has all its signal pins on the bottom edge (Metal2, y = 0) and its supplies as
upright Metal4 stripes, so north macros stay R0 and south ones are mirrored (MX). Positions, as
placed by ``flow/macros.tcl``:

.. list-table::
   :header-rows: 1

   * - macro
     - orientation
     - lower left (um)
   * - map banks 0 and 1 (north)
     - R0
     - (9.60, 548.10) and (853.92, 548.10)
   * - map banks 2 and 3 (south)
     - MX
     - (9.60, 7.56) and (853.92, 7.56)
   * - band B line buffer (north)
     - R0
     - (1788.48, 748.44)
   * - band A delay (south)
     - MX
     - (1929.60, 7.56)
   * - Planck table (south, east third)
     - MX
     - (2725.92, 7.56)

- Non-pin sides keep 10 um. The macros obstruct Metal1 to Metal4 up to their outline, so a cell
  that abuts one loses the Metal2 tracks over its pins on that side; 10 um is two cell rows plus
  the 0.60 um wide-metal spacing of Metal2 and Metal3 on both sides, rounded up, and it leaves
  room for the grid's 6 um TopMetal1 straps in the 39 um rows between banks 0 and 1.
- The pin side keeps 40 um. A map bank has 350 pins on its 784 um edge (207 signals and 143 tied
  BIST pins), 0.45 pins per um. Each wire leaves on Metal2 and turns onto Metal3 or Metal5 to
  reach its register column, whose width is one scan flop (18.24 um), so about 18.24 x 0.45 = 8
  wires share each column and the turns need 8 horizontal tracks beside each other. With the
  router's Metal3 and Metal5 adjustments (0.5 and 0.15) a micron of depth gives 3.2 usable
  horizontal tracks, so the turns alone need about 3 um. The depth is set instead by the
  crowding of two facing pin edges, which the kit's notes measured: facing edges 40 um apart
  failed global routing with ten SRAMs, and 40 um halos passed. That figure is confirmed only
  once this floorplan is globally routed.
- The input pins sit in the 59.84 um gap between banks 0 and 1, which holds 39.36 um of rows
  between the halos.

Power grid
----------

The block's supply pins are full-height TopMetal1 straps, 6 um wide at 120 um pitch (each net
every 120 um), and every SRAM has Metal5 straps 1.8 um wide at 40 um pitch joining its Metal4
supply pins to TopMetal1. The straps take 9 % of Metal5 over the SRAMs, which is where signals
cross them. The grid generator filled the rows of the input gap with extra TopMetal1 straps of
its own, and no row segment was left without both supplies.

The drop is derived from an estimated power, because no workload power exists yet: 41.8 mW at
the typical corner with an input activity of 0.1 and no clock tree (5.9 mW of it in the SRAMs),
taken as 60 mW to allow for the tree. The TopMetal1 straps are the sources.

.. list-table::
   :header-rows: 1

   * - path and figure
     - drop
   * - Metal1 rail between straps: i R P^2 / 8 with i = 9.2e-8 A/um (54 mW over 1.85 mm2, 3.78 um
       rows), R = 0.135 / 0.44 = 0.31 ohm/um, P = 120 um
     - 0.05 mV
   * - via stack from the rail to TopMetal1, 11 uA through about 1.1 ohm
     - 0.01 mV
   * - SRAM: 1.3 mA at most per bank over 7 straps of each net
     - under 0.1 mV

All are far under the 36 mV (3 % of 1.2 V) per rail, so strap width and pitch were set by current
density (1.7 mA per TopMetal1 strap against 90 mA allowed) and by the Metal5 left for signals,
not by the drop. Horizontal Metal5 straps across the cell rows, as the plan has them, stopped the
grid generator: with a Metal5 strap above a rail, the rail's via stack to TopMetal1 was dropped
and the generator could not repair the channel (PDN-0179), for straps between rails and on rails
of their own net alike. The cell rows therefore reach TopMetal1 directly and carry no Metal5
straps; this differs from the plan and is listed below.

Scan and copies
---------------

All 3,476 flops became sg13g2_sdfrbp_1 after the floorplan. After the first global placement the
chains were stitched by place in eight bands, each running east and back west, and then every
register with more than 20 loads (counted through buffers and inverters) got copies by place.
Cloning aims below the limit of 24 because the placer's repair copies gates and so adds loads.

- 44 registers were copied, 74 copies in all, in as few groups as the limit allows (the tracker's
  product clear, 326 loads in 18 registers, the tracker's centre sample, the unit reset registers
  and the reset root, the line buffer's first-column and first-row flags, the divider's quotient
  and first flag, the correction gains, the configuration address), and 220 idle buffers and
  inverters of the old trees were removed. The loads counted here include each register's scan
  load.
- The frame's shift weights, the emissivity factor, the stream valid and the map bank select
  needed no copies in this RTL: none drove more than 20 loads.
- Each copy joins the chain of its band behind the nearest flop. The chains hold 438 to 451 flops,
  and none ends on a synchronizer stage.
- After placement the largest register load is 20 (``make fanout``). With the limit at 24 in the
  cloning step, six quotient registers ended the flow at 25.

Timing at placement
-------------------

Slow corner, func mode, ideal clocks, 5 % OCV, 0.3 ns setup uncertainty, parasitics estimated
from placement (``make stage-slack``):

.. list-table::
   :header-rows: 1

   * - unit
     - worst slack (ns)
     - worst stage
   * - u_map
     - 1.245
     - g_bank[2].capture (SRAM read to capture register)
   * - u_ratio
     - 1.399
     - remainder_2
   * - u_interp
     - 1.489
     - product_10
   * - u_tracker
     - 1.491
     - g_lane[1].u_lane.sum
   * - u_correct_b
     - 1.693
     - out_corr
   * - u_egress
     - 1.929
     - out_data
   * - u_correct_a
     - 1.937
     - out_corr
   * - u_linebuf
     - 2.159
     - centre_q
   * - u_planck
     - 2.728
     - temperature
   * - u_config
     - 4.020
     - 
   * - u_ingress
     - 4.172
     - 

The four worst stages are the map banks' capture registers: the SRAM's clock-to-output and the
wire to the capture register arrive at about 8.1 ns against 9.4 ns required. TNS is 0. Shift
mode has 6.95 ns of slack at worst (the reset bound).

Checks
------

``make ci-flow`` from a clean build took 66 s on 8 threads:

- check-placed: clean in func, shift and the flow's own SDC (no query matches nothing,
  check_setup clean, macros fixed, legal placement, every supply pin connected, grid connected).
  It found 96 unconnected supply pins on the copies in an earlier run, fixed by a global connect
  in the cloning step.
- check-floorplan: pass (utilisation 54.9 %, halos, pin sides and layers, macro orientation and
  grids, supplies on TopMetal1 and nothing on TopMetal2, eight chains holding all 3,550 flops).
  Seen to fail on a copy of the placed DEF with bank 1 turned to FN and in_valid on the west
  edge: both were named and the check exited 1.
- equivalence: the RTL against the stitched netlist before cloning, and the placed netlist
  against that one, both equivalent. A single job of the placed netlist against the RTL was not
  conclusive, because copies of registers without reset can power up apart from their sources.
- early sign-off on the placed DEF: lock, sdc, constrained and exceptions passed.

Open and unchecked
------------------

- No Metal5 straps over the cell rows (see Power grid).
- The pin-side keep-out rests on the kit's notes until global routing.
- Hold, clock skew, routing, IR drop and the workload power are not judged before the tree and
  the route. The drop figures above are estimates.
- The sign-off configuration names ``build/synth/crepe_tip.v`` and
  ``build/flow/results/final/crepe_tip.def``; the flow writes ``build/flow/synth/crepe_tip.v``
  and ``build/flow/placed.def`` (``final.def`` after the last stage).

The picture ``runs/place-1.png`` is ``make picture`` of this layout, reduced to 800 pixels wide
with ImageMagick (``convert build/flow/placed.png -resize 800x -colors 64``).
