route-3: SRAM clocks scheduled, a trunk for the strip, delay cells and clock power taken back
=============================================================================================

Release 1.0 met every target, but it paid for the SRAMs' hold times with delay cells and for a
tree balanced from the west edge with clock buffers. This run takes that area and power back
with the layout alone: the RTL, the netlist (22,296 cells), the floorplan and the placement are
those of release 1.0, and the clock tree, the repairs after it and the ECO changed. Every
figure below is from ``build/flow/final.def`` of the flow as committed, unless a row names
release 1.0 (run route-2, the same layout as release-1).

.. image:: route-3.png

The picture is ``make final-picture``. The SRAM spine and the trunk are large buffers along the
map's channel and are too small to see at this scale.

What release 1.0 spent
----------------------

Hold. 1,694 hold buffers, 1,632 of them at SRAM pins (170 address, 809 data, 653 write enable,
bit mask and chip enable). The macros' hold times at the fast corner reach 0.31 ns for A_ADDR
and 0.41 ns for A_BM at small input slews, and at slow 0.67 ns. The tree balanced the SRAMs'
clock pins with the registers' (the SRAMs came 0 to 97 ps early at slow), and each request
register launches on the edge at which its SRAM captures, so every input pin found its hold time
in data delay. With ideal clocks on the placed design, the worst hold at SRAM inputs is -0.28 ns
at fast and -0.67 ns at slow; setup into the same pins has 6.9 to 9.9 ns to spare.

Clock. A count of 961 clock buffers leaves out the 32 ``sg13g2_buf_16``; the tree had 993
buffers and 61 clock gates. ``scripts/clock_parts.tcl`` sorts each cell by its place in the
tree: trunk (carries the clock to over an eighth of the registers), branch, single-load (a
repeater or balancing pad with one load), leaf (drives register clock pins), gate, and SRAM feed
(drives only SRAM clock pins). Power is each cell's own, its output net included, on the
workload at typical (``make power-corners``).

.. list-table:: Release 1.0's clock network by part, typical
   :header-rows: 1

   * - part
     - cells
     - area (um2)
     - internal + switching (mW)
     - total (mW)
   * - trunk
     - 17
     - 579
     - 0.185 + 0.199
     - 0.384
   * - branch
     - 183
     - 3,199
     - 0.646 + 0.879
     - 1.525
   * - single-load
     - 90
     - 1,072
     - 0.251 + 0.071
     - 0.322
   * - leaf
     - 692
     - 9,791
     - 1.582 + 1.532
     - 3.113
   * - gate
     - 61
     - 1,882
     - 0.137 + 0.030
     - 0.168
   * - SRAM feed
     - 11
     - 225
     - 0.065 + 0.014
     - 0.079
   * - all
     - 1,054
     - 16,748
     - 2.866 + 2.724
     - 5.590

The trunk runs from the west port along the map's channel to x = 1,852 um in five buffers of
fanout 1 (0.62 ns at typical), then turns back west for the map's registers: their branch goes
out 1.85 mm and back 1.5 mm. The leaves drive 5.1 sinks on average (252 of 692 drive four),
well under the fanout limit of 8, and buffers of size 16 sit on leaves and branches. Balancing
the SRAMs, whose clock pins sit in the channel next to the trunk, cost the tree the 90
single-load buffers of its lower levels and, with the builder's own balancing of the map's
branch, about 290 buffers in all: with the SRAMs taken off, the same builder made 701.

Attempts
--------

1. A latency target for the SRAM clock pins in the tree builder (``set_clock_latency`` on the
   pins and the builder's option that builds such latencies as skew). At 0.8 ns the SRAMs came
   0.87 ns early at slow, short of their need with derates, and 834 hold buffers stayed; at
   1.1 ns only 66 remained, but the builder got the lead by delaying the registers to 2.73 ns,
   0.46 ns more insertion, with 892 clock buffers. Not kept.
2. SRAM clock pins off the tree, hung back on it at an earlier point. With the registers alone
   the builder made 701 buffers (skew 69 ps by its estimate). The tree offered no net of the right
   time near the Planck table and the line buffer with a free load, so those SRAMs stayed short
   of their lead: 103 to 326 hold buffers, depending on the pick. Not kept, but the first half
   stays.
3. A spine of its own for the SRAMs: ``sg13g2_buf_16`` repeaters from the clock port along the
   channel, one tap buffer a SRAM. Kept (``flow/sram_clocks.tcl``).
4. A trunk with regional taps built by the builder on named nets (``-clk_nets``): it left the
   nets behind the clock gates unbuffered (fanouts to 154, slews of 6 ns), and with those nets
   named too it built each alone, unbalanced, 838 buffers. Not kept.
5. A hand-placed trunk whose cells the builder may not touch: the builder keeps it and roots the
   register tree at its end, balancing everything below. Kept (``flow/clock_trunk.tcl``). Two
   taps (map and logic) on it gave 840 buffers against 813 for one, so the trunk has one.
6. Settings of the builder. Run to the end: a slew aim of 150 ps (latency 1.6 ns, but setup
   1.26 ns at slow, from slower clock edges and gated-branch skew); buffers 600 um apart (setup
   1.14 to 1.24 ns, because the tracker's gated lanes came 0.24 ns apart); a trunk and spine
   500 um apart with no buffer above size 8 (setup 1.94 ns and 50 hold buffers, but shift setup
   5.04 ns, the insertion having risen to 2.6 ns); the trunk 300 um apart with no buffer above
   size 8 (0.4 mW less at typical than with them). Run to the tree only: buffers 800 to 1,200 um
   apart (664 to 670 buffers, latency 1.8 to 2.0 ns by the builder's estimate, and more SRAM hold
   buffers as the registers came earlier). Kept: trunk 300 um apart, spine 500 um apart, buffers
   400 um apart, sizes 1 to 8.
7. The ECO. Its repair at the 50 ps margin left a scan input at 46 ps in the final report, because
   the database's port budgets count from a register chosen on placement estimates (6 ps apart).
   Reading the constraints again in the ECO's two-corner session over-repaired ports (302 hold
   buffers); a 60 ps aim made the router's hold repair pad every end that met hold narrowly, 222
   delay cells for two ends. Kept: a 60 ps aim with the router's flag that keeps the repair to
   the ends that miss (3 cells). The new tree also left shift setup at 5.559 ns, under release
   1.0's 5.615, on rst_n's 10 ns bound to the synchronizer 1.7 mm east of its pin, so the ECO
   sizes the five smaller repeaters of that path up to ``sg13g2_buf_8`` (5.801 ns).

The tree as built
-----------------

The SRAMs' clock pins are taken off the clock net before the tree. A trunk of six
``sg13g2_buf_16``, 300 um apart along the channel at the clock pin's height, carries the clock to
the centroid of the sinks (x = 1,587 um), and the builder roots the register tree there with
buffers and inverters of sizes 1 to 8. After the tree, a spine of six ``sg13g2_buf_16``, 500 um
apart, runs from the clock port along the channel to x = 2,750 um, and a ``sg13g2_buf_8`` halfway
between the spine and each SRAM drives its clock pins (both ports of a two-port SRAM). The SRAMs
then lead the register mean by 0.98 to 1.73 ns at slow and by 0.39 to 0.74 ns at fast, nearest
first; the Planck table, farthest east, has the smallest lead.

.. list-table:: Insertion delay and skew, function mode (shift is the same), ``make clock-tree``
   :header-rows: 1

   * - corner
     - registers, release 1.0: min to max (mean), spread
     - registers, route-3
     - SRAMs' lead on the register mean, route-3
     - clock buffers
   * - slow
     - 2.186 to 2.394 (2.298), 208 ps
     - 2.008 to 2.274 (2.124), 266 ps
     - 0.975 (Planck table) to 1.733 (map bank 2)
     - 993, 838
   * - typical
     - 1.361 to 1.494 (1.435), 133 ps
     - 1.267 to 1.429 (1.341), 162 ps
     - 0.601 to 1.095
     -
   * - fast
     - 0.901 to 0.989 (0.951), 89 ps
     - 0.852 to 0.958 (0.904), 106 ps
     - 0.393 to 0.741
     -

Release 1.0's SRAMs led the mean by 0 to 0.10 ns. The register spread rose from 208 to 266 ps
at slow with the smaller buffers; the report's flag, at 300 ps (the window around the mean that
sign-off allows a block's port registers), stays clear. The worst clock-path slew is 172 ps at
slow, 119 ps at typical (sign-off's limit at typical is 150 ps).

.. list-table:: The clock network by part, route-3, typical (release 1.0 above)
   :header-rows: 1

   * - part
     - cells
     - area (um2)
     - total (mW)
   * - trunk (the six hand-placed buffers and the builder's upper levels)
     - 22
     - 532
     - 0.349
   * - branch
     - 180
     - 2,627
     - 1.390
   * - single-load
     - 74
     - 804
     - 0.202
   * - leaf
     - 549
     - 6,891
     - 2.474
   * - gate
     - 61
     - 1,882
     - 0.183
   * - SRAM feed (spine and taps)
     - 13
     - 437
     - 0.233
   * - all
     - 899
     - 13,172
     - 4.83

Where the SRAMs' lead falls
---------------------------

``make sram-paths`` times each SRAM port: setup and hold into its inputs, and the read paths out
of its data pins. The lead costs setup into the inputs and gives it to the read paths; both
ports of the two-port SRAMs are listed. Function mode at slow (``clock`` is the late arrival at
the port's clock pin, in ns)::

    port                      clock   in_setup    in_hold read_setup  read_hold
    u_linebuf.u_delay_a A     1.086      7.512      0.516          -          -
    u_linebuf.u_delay_a B     1.085      7.389      0.534      4.212      3.724
    u_linebuf.u_lines_b A     1.092      7.041      0.282          -          -
    u_linebuf.u_lines_b B     1.092       7.01      0.909       3.89      3.901
    u_map.u_bank0 A           0.415      5.842      0.976      3.058      5.031
    u_map.u_bank1 A           0.734      6.725      0.648      2.836      5.318
    u_map.u_bank2 A           0.411      5.474      0.996      2.804      5.034
    u_map.u_bank3 A           0.733      6.552      0.667      2.821      5.284
    u_planck.u_table A        1.206      7.654      0.326      4.326      3.901

and at fast::

    port                      clock   in_setup    in_hold read_setup  read_hold
    u_linebuf.u_delay_a A     0.479      8.779      0.183          -          -
    u_linebuf.u_delay_a B     0.479      8.735      0.188      7.752      1.291
    u_linebuf.u_lines_b A     0.483      8.635      0.105          -          -
    u_linebuf.u_lines_b B     0.482      8.624      0.313      7.626      1.342
    u_map.u_bank0 A           0.174      8.157      0.425      7.366      1.717
    u_map.u_bank1 A           0.315      8.482      0.271      7.247      1.847
    u_map.u_bank2 A           0.171       8.04      0.429      7.293      1.716
    u_map.u_bank3 A           0.315      8.429      0.277      7.251       1.84
    u_planck.u_table A        0.537      8.855       0.09      7.768       1.36

Setup into the inputs keeps at least 5.47 ns at slow (map bank 2, which leads most), and the
map banks' reads, release 1.0's worst paths (1.428 ns), now have 2.80 ns. The worst hold of the
block is the Planck table's input at fast, 90 ps: it leads least, by 0.39 ns. Shift mode gives
the same hold and 30 ns more setup. The worst setup path at slow is now the tracker's divider,
from ``u_tracker.phase[2]`` to ``u_tracker.u_divider.remainder[35]``, 1.392 ns.

Worst paths
-----------

Setup at slow, function mode: the tracker's divider, whose clocks come from two branches of the
register tree (``make final-slack``; sign-off's slack check gave the same 1.3918 ns)::

    Startpoint: u_tracker.phase[2]$_DFFE_PP_
    Endpoint: u_tracker.u_divider.remainder[35]$_DFF_P_
                        0.0615    0.0041    2.1882 ^ u_tracker.phase[2]$_DFFE_PP_/CLK (sg13g2_sdfrbp_1)
                                           10.1571   data arrival time
                        0.0708    0.0024   12.0378 ^ u_tracker.u_divider.remainder[35]$_DFF_P_/CLK (sg13g2_sdfrbp_1)
                                 -0.3000   11.7378   clock uncertainty
                                  0.1535   11.8914   clock reconvergence pessimism
                                 -0.3425   11.5489   library setup time
                                            1.3918   slack (MET)

Hold at fast: the Planck table's bit mask, whose SRAM leads least. Its clock comes down the whole
spine; no delay cell sits on the data path::

    Startpoint: u_planck.u_table.mask_q[28]$_DFF_P_
    Endpoint: u_planck.u_table.u_macro
                        0.0316    0.0014    0.8177 ^ u_planck.u_table.mask_q[28]$_DFF_P_/CLK (sg13g2_sdfrbp_1)
                        0.0775    0.0016    0.9759 ^ u_planck.u_table.u_macro/A_BM[28] (RM_IHPSG13_1P_256x32_c2_bm_bist)
         1    0.0351    0.0167    0.0743    0.4822 ^ sram_clock_spine_5/X (sg13g2_buf_16)
         1    0.0163    0.0148    0.0527    0.5350 ^ sram_clock_u_planck_u_table/X (sg13g2_buf_8)
                        0.0198    0.0018    0.5368 ^ u_planck.u_table.u_macro/A_CLK (RM_IHPSG13_1P_256x32_c2_bm_bist)
                                  0.0500    0.5868   clock uncertainty
                                  0.2994    0.8862   library hold time
                                            0.0897   slack (MET)

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - target of release 1.1
     - release 1.0 (route-2)
     - route-3
   * - hold buffers, at most 300 (``make hold-buffers``)
     - 1,694
     - 151
   * - standard-cell area, at most 475,000 um2 (sign-off's cell_area_um2)
     - 491,695
     - 465,444
   * - power on the workload, typical, at most 31.0 mW (sign-off's power_mw)
     - 31.81
     - 30.70
   * - clock network at typical, under 5.59 mW (project report)
     - 5.59
     - 4.83
   * - setup at slow, function, at least 1.33 ns
     - 1.428
     - 1.392
   * - hold at fast, both modes, at least 50 ps
     - 0.091
     - 0.090
   * - shift setup at slow, as before
     - 5.615
     - 5.801
   * - timing with the chip's fill (``make fill-timing``)
     - setup 1.412, 29.5 ps of hold taken at most
     - setup 1.360; 64 ps of hold taken at slow (missed, below)
   * - register loads, at most 24
     - 20
     - 20
   * - clock buffers
     - 993
     - 838
   * - placed cells
     - 29,303
     - 27,676

Hold buffers by the endpoints that they delay (``make hold-buffers``):

.. list-table::
   :header-rows: 1

   * - endpoint group
     - release 1.0
     - route-3
   * - SRAM address pins
     - 170
     - 0
   * - SRAM data pins
     - 809
     - 25
   * - SRAM other pins (write enable, bit mask, chip enable)
     - 653
     - 29
   * - port registers
     - 18
     - 12
   * - output ports
     - 2
     - 0
   * - other: scan data inputs
     - 38
     - 76
   * - other: register and gate inputs
     - 4
     - 9
   * - total
     - 1,694
     - 151

The SRAM pins keep 54 hold buffers, from the repair after the tree, which works on placement
estimates with a 100 ps aim; the routed layout has 90 ps or more at every SRAM input at fast.
The scan data inputs gained 38, from the wider register skew.

Power on the workload at every corner (``make power-corners``):

.. list-table::
   :header-rows: 1

   * - corner
     - total, release 1.0 (mW)
     - total, route-3 (mW)
     - clock, release 1.0 / route-3 (mW)
     - combinational, release 1.0 / route-3 (mW)
     - worst drop, route-3 (% of supply)
   * - slow
     - 25.20
     - 24.33
     - 4.49 / 3.90
     - 2.96 / 2.65
     - 0.041
   * - typical
     - 31.18
     - 30.07
     - 5.59 / 4.83
     - 3.63 / 3.24
     - 0.041
   * - fast
     - 39.44
     - 38.04
     - 6.89 / 5.93
     - 4.44 / 3.95
     - 0.040

Of the 1.11 mW saved at typical, the clock network gives 0.76 (leaves 0.64, branches 0.14, the
trunk and single-load buffers 0.16, against 0.15 more for the SRAM spine and taps and 0.02 more
for the gates) and the combinational logic, without the delay cells, 0.39; the registers take
0.05 more (13.90 mW) and the SRAMs the same (8.10 mW). Sign-off's own power figure is higher than ours by about 0.6 mW on either layout, because
its workload gives the registers more activity (14.45 mW sequential against our 13.90 on a
trial of this flow).

Fill
----

``make fill-timing`` draws the chip's fill over the block, as grounded metal on Metal1 to
TopMetal1, and times every mode and corner with and without it. It fails: at slow, fill takes
64 ps of hold from the line buffer's read data, over the 50 ps that the check allows at any
endpoint::

    mode   corner    setup     fill   change       hold     fill   change   worst hold drop  at (its slack with fill)
    func   slow     1.3918   1.3604  -0.0314     0.2818   0.3116  +0.0298            0.0639  u_linebuf.right_q[6]$_DFF_P_/D (3.8589)
    func   typ      3.9421   3.9124  -0.0297     0.1723   0.1767  +0.0044            0.0386  u_map.g_bank[2].capture[13]$_DFF_P_/D (2.9050)
    func   fast     4.4544   4.4321  -0.0223     0.0897   0.0982  +0.0085            0.0230  u_map.g_bank[2].capture[13]$_DFF_P_/D (1.6976)
    FAIL func slow: fill takes 0.0639 ns of hold at u_linebuf.right_q[6]$_DFF_P_/D, more than the ECO's margin of 0.050 ns

The endpoints that lose most are the SRAMs' read paths, which keep 3.7 ns of hold or more at
slow. Their launch clock comes from the SRAM spine, their capture clock from the register tree,
and fill adds 110 ps to the tree's path and 46 ps to the spine's (at the map banks 76 and 15),
because the tree has more wire. In release 1.0 both clocks came from the one tree and the worst
drop was 29.5 ps. At the endpoints with under 0.25 ns of hold, where the margin is what covers
fill, it takes at most 24.6 ps (typical) and 14.6 ps (fast); no endpoint has so little at slow.
The check is kept as it is and stands open in ``signoff/pending``.

Attempts at the fill drop:

1. The spine as built, from the clock port: 64 ps at slow.
2. The spine rooted at the trunk's end, so that the SRAMs and the registers share the trunk:
   the SRAMs' lead fell to 0.68 to 0.98 ns at slow and the layout had 743 hold buffers, over the
   target of 300; its fill timing was not run.
3. The spine's repeaters 800 um apart instead of 500, so that more of its delay is wire: 92 hold
   buffers, but fill still took 61 ps at slow (map bank 0's read, 5.03 ns left), and function
   setup fell to 1.186 ns at slow.

Delay cells in the SRAM taps would cut the lead without adding wire, so they cannot narrow the
gap; that was reasoned, not run.

Checks seen to fail
-------------------

- ``make clock-tree`` on release 1.0's layout flags every SRAM (none leads the earliest register)
  and exits 1: five flags at slow, six at fast.
- The power table refuses a figure file whose clock parts do not add up to the clock group
  (an edited ``clock_leaf_mw``: "the clock parts add up to 4.477 mW, not the clock group's
  5.59048").

Not done, or left
-----------------

- The register spread at slow is 58 ps wider than release 1.0's.
- The ECO's session reads setup at 0.91 ns where the final report reads 1.39 ns: it times both
  modes' paths under the flow's constraints, with scan_en free. It repairs nothing on setup here,
  but a flow that trusted that figure would.
