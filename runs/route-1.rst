route-1: clock tree, routing, ECO and the first sign-off
==========================================================

The placed design of place-1 was taken through the clock tree, global and detailed routing, the
ECO stage, fill and the GDS merge (``make final``), and then through the whole sign-off run. On
8 threads the flow from the netlist to the GDS takes about two minutes.

.. image:: route-1.png

The picture is ``make final-picture`` of ``build/flow/final.def``: cells, macros and keep-outs,
without wires, supply straps and fill.

Power grid
----------

Phase one could not add the horizontal Metal5 straps over the cell rows: with them in the rail
grid the generator stopped with PDN-0179 and a list of channels, one per rail::

    [WARNING PDN-0178] Remaining channel (9.6000, 362.6600) - (3542.8800, 378.2200) on Metal1 for nets: VSS
    [ERROR PDN-0179] Unable to repair all channels.

Metal5 runs along the rails, so no strap of that grid crosses a rail, and the generator treated
every rail as a channel to repair. We moved the row straps into a grid of their own (Metal5 and
its vias to TopMetal1 only), and the rail grid then builds as before. With each strap on a rail
of its own net, detailed routing left six TopVia1 cut shorts at the input gap, where a strap's
via and the rail stack's via overlapped at the end of a TopMetal1 strap. The straps now lie
midway between rails, 1.8 um wide, VSS and VDD five rows apart at a pitch of 20 rows (75.6 um),
which takes 4.8 % of Metal5 over the rows. No via of the two grids overlaps, and every supply
shape is connected.

Clock tree
----------

The tree builder was tried on the place-1 database, each try about 10 s:

.. list-table::
   :header-rows: 1

   * - settings (all with 8 sinks a leaf)
     - buffers
     - levels
     - latency (ns)
     - skew (ps)
     - setup slack (ns)
   * - buffers 160 um apart, no skew bound
     - 1,109
     - 22 to 30
     - 1.38 to 2.22
     - 833
     - 1.21
   * - 160 um, skew bound 150 ps
     - 1,020
     - 30 to 33
     - 2.52 to 2.61
     - 82
     - 1.39
   * - no distance, skew bound 150 ps
     - 790
     - 8 to 12
     - 1.31 to 1.52
     - 205
     - 1.37
   * - 400 um, skew bound 150 ps (taken)
     - 857
     - 14 to 16
     - 1.61 to 1.74
     - 128
     - 1.46

Without a bound the builder spends skew on setup, and at 160 um the root chain along the
3.55 mm strip grows 30 buffers deep. With 400 um and the bound the SRAM clock pins land among
the registers (1.53 ns against 1.56 to 1.73 ns), so they stay on the register tree without
being moved there by hand. The clock gates are reached about 0.7 ns ahead of their registers, as
their own branches need. After the tree the constraints are read again with the tree built, so
the port budgets count from the mean arrival, and setup and hold are repaired at both corners
with a hold margin of 0.1 ns (420 buffers for setup and 1,407 for hold). scan_en has a
buffer tree, since the flow's constraints leave it free.

On the final layout (``make clock-tree``, extracted wires, nominal RC), both modes alike:

.. list-table::
   :header-rows: 1

   * - corner
     - register latency (ns)
     - skew (ps)
     - with SRAMs (ps)
     - worst clock-path slew (ps)
   * - slow
     - 2.120 to 2.323
     - 204
     - 227
     - 159
   * - typical
     - 1.370 to 1.505
     - 134
     - 152
     - 105
   * - fast
     - 0.941 to 1.030
     - 89
     - 98
     - 71

Neither SDC sets ``set_max_transition -clock_path``, so the clock-path slew is reported over all
6,722 pins of the tree and judged against no limit of ours. Sign-off's clocks check (clock-pin
slew at typical, port registers near the mean) passes.

Routing
-------

Before global routing, 1,026 diodes (sg13g2_antennanp) were placed beside the SRAMs' untied
inputs and the gates that the SRAMs drive, since the SRAM views carry no antenna figures. Global
routing ended without overflow after five extra rounds::

    [INFO GRT-9038] Overflow of the first routes: 4639 tracks on 2446 gcell edges, 101 edges short of tracks.
    [INFO GRT-9011] Tightest area (2620.8, 604.8) (2649.6, 633.6) um: 95% of what detailed routing can fill; 0.0% of the die is above 100%.
    [INFO FLW-0009] Clock clk slack 1.450

Repair at global routing added 138 buffers and 68 hold buffers, and antenna repair 20 diodes.
Detailed routing closed in four rounds with no violation and no antenna, on Metal2 to Metal5
only (1,661,429 um of wire, 214,458 vias, none on TopMetal1 or TopMetal2).

ECO
---

The ECO stage (``make eco``) extracts the routed design, counts setup and hold at both corners,
slew, capacitance, fanout and antenna violations, repairs them on extracted wires with
incremental routing when any is left, and places the fill cells (sg13g2_fill_1 and _2, no
decap). On this run it had nothing to repair:

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - setup slack (ns)
     - 1.436
     - 1.436
   * - hold slack (ns)
     - 0.044
     - 0.044
   * - slew, capacitance, fanout, antennas
     - 0, 0, 0, 0
     - 0, 0, 0, 0

Timing on the routed design
---------------------------

Slow corner, func mode, extracted wires (``make final-slack``). The map banks' capture registers
still bind, with 1.430 ns against 1.245 ns at placement with ideal clocks.

.. list-table::
   :header-rows: 1

   * - unit
     - worst slack (ns)
   * - u_map
     - 1.430
   * - u_tracker
     - 1.551
   * - u_correct_b
     - 1.670
   * - u_ratio
     - 1.724
   * - u_interp
     - 1.876
   * - u_egress
     - 1.955
   * - u_correct_a
     - 2.005
   * - u_linebuf
     - 3.027
   * - u_planck
     - 3.421

Shift mode has 5.78 ns at worst. The largest register load on the final layout is 20
(``make final-fanout``), against the limit of 24.

Sign-off
--------

Two whole runs were made on the same layout (the final DEF of a clean checkout's build has the
same hash). The first ran every check with the kit's extra DRC rules. The second is ``make signoff
SIGNOFF_FLAGS=--record``, with ``[decks] extra_rules = false`` as a release of over 10,000 cells
has it. It rebuilt the clock tree to the GDS, passed the sign-off command and every check of the
project's, and wrote ``runs/signoff.csv``::

    PASS  slack        36 of 36 items passed, 126 s
    PASS  clocks       10 of 10 items passed, 192 s
    PASS  ir           2 of 2 items passed, 618 s
    PASS  routing      6 of 6 items passed, 907 s
    PASS  lvs          13 of 13 items passed, 1261 s
    PASS  drc          3 of 3 items passed, 1485 s
    figures: ... cell_area_um2=4.9006e+05 wire_length_um=1.6614e+06 power_mw=31.712 period_ns=10 setup_slack_ns=1.4284 hold_slack_ns=0.027108 ...
    SIGNOFF PASS crepe_tip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - mode
     - hold slack, fast / typical / slow (ns)
   * - func
     - 0.027 / 0.109 / 0.185
   * - shift
     - 0.027 / 0.109 / 0.185

The worst hold is the line buffer's write address into its SRAM (u_linebuf.u_lines_b) at the
fast corner: the flow's 0.1 ns margin came out as 27 ps in sign-off's extraction. Setup has
1.428 ns at worst, the power is 31.7 mW on the workload and the static drop passes the 3 % limit
with the supplies fed over the TopMetal1 pins. Nothing failed, so signoff/pending holds no row of
this layout.

In the first run all checks but drc had passed by 1,025 s. The kit's main DRC rules and five of
the six parts of the extra rules finished clean, the well rules last after 2 h 5 min. The part
that holds the latch-up rules LU.c and LU.c1 was still running after 2 h 30 min.

The stricter antenna deck of the kit's notes, which counts a diode only where a low metal joins
it, found no marker in the final GDS (21 minutes on one core).

Open and unchecked
------------------

- The extra DRC rules' latch-up part (LU.c, LU.c1) had not finished when this record was written.
- Sign-off did not check metal density ([decks] density is off), and the block has no metal fill.
- Our clock-tree report uses the nominal extraction rules at every corner; sign-off's timing
  scales them to maximum and minimum RC.
- The logic fills the core only up to about x = 3,000 um; the rest east of the Planck table holds
  the output pins and fill cells. The outline was derived for the planned 31,000 cells.
