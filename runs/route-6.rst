route-6: the derivative's layout and closure at 8 ns
====================================================

crepe_tip_8k's frozen RTL (run place-3) was taken through the whole flow at 8 ns on its outline,
with crepe_tip's clock, grid, repair and ECO scripts and the derivative's own settings
(``flow/8k/config.mk``) and constraints (``constraints/8k``, ``flow/8k/flow.sdc``). Three tries
were run to the final report, each in a build of its own (``make BLOCK=crepe_tip_8k
OUT=build/8k/flow_tryN final``), and the project's reports were read on each. The flow takes
about 6 minutes at 8 threads. The kept layout is try 3, which the main build rebuilds
byte-equal (the final DEF of try 2 and of the main build of the same inputs were equal too).

Tries
-----

.. list-table:: ECO timer after routing, and the project's reports (slow corner unless named)
   :header-rows: 1

   * - try
     - change
     - setup func (ns)
     - setup shift (ns)
     - hold fast (ns)
     - spread slow (ps)
     - spare reach
   * - 1
     - crepe_tip's settings, spares for crepe_tip's reach of 115 um
     - 0.945
     - 3.706
     - 0.085
     - 202
     - 131 clusters, not read against the derivative's bars
   * - 2
     - spare clusters for the derivative's own bars (reach 155 um)
     - 0.912
     - 3.356
     - 0.060
     - 192
     - 80 clusters; **fail**: ``sram_clock_spine_5`` 194 um from a free xor2 (bar 190) and
       180 um from a free o21ai (bar 180)
   * - 3 (kept)
     - the SRAM clock spine's stations counted as occupied bins for the spares
     - 0.749
     - 3.588
     - 0.074
     - see below
     - 84 clusters, every function within its bar (the o21ai's worst at 153 um)

Try 1 gave the slack that the derivative's spare bars are derived from (block specification,
section Floorplan of crepe_tip_8k): the arithmetic stages kept 0.95 to 1.19 ns, and every other
stage at least 1.221 ns (``port scan_out``), so the bars are read for 1.16 ns and range from the
o21ai's 180 um to the flip-flop's 410 um. Try 2 placed the clusters for those bars. Its SRAM
clock spine, which the flow builds after the tree at the clock port's height, ends with a
repeater at x = 2,750 um, y = 684 um, in the east part of the core where the logic leaves a gap,
and no cluster served it within two bars::

   FAIL sram_clock_spine_5 lies 194 um from the nearest free xor2 spare, over 190 um
   FAIL sram_clock_spine_5 lies 180 um from the nearest free oai21 spare, over 180 um

The spine's stations are known when the spares are placed (the clock port and the SRAMs' clock
pins are fixed by then), so the spare script counts their bins as occupied where
``SPARE_COVER_SPINE`` = 1, which only the derivative sets. crepe_tip rebuilt with the changed
script gave release 2.0's netlist, DEF and GDS layers (run digest-1). Try 3 then put every
function within its bar.

Try 3 loses 0.16 ns of function setup against try 2, in a tracker lane's sum, and keeps 0.749 ns.
No further try was made for setup: the bar is 0. Outside the arithmetic its stages keep at least
1.385 ns (``port scan_out``), above the 1.221 ns that the spare bars were read from, so the bars
still hold for it.

The kept layout
---------------

.. image:: route-6.png
   :width: 100%

.. list-table:: Try 3, the project's reports on the final layout
   :header-rows: 1

   * - figure
     - result
   * - setup at slow, ``func`` (``make final-slack``)
     - +0.749 ns (a tracker lane's sum); typical +2.108, fast +2.526
   * - setup at slow, ``shift``
     - +3.588 ns (``rst_n``'s bound of 8 ns to a reset root copy)
   * - hold at fast, both modes
     - +0.074 ns; slow +0.250
   * - ECO timer against the final report (``make eco-agreement``)
     - 8 of 8 figures within 1 ps
   * - clock tree at slow (``make clock-tree``)
     - insertion 2.511 to 2.770 ns, spread 258 ps, 890 clock buffers, worst clock slew 0.178 ns
   * - clock tree at typical and fast
     - 1.591 to 1.744 ns, 152 ps; 1.084 to 1.187 ns, 103 ps
   * - SRAM leads over the registers' mean
     - 1.273 to 2.215 ns at slow, 0.576 to 0.962 ns at fast
   * - SRAM ports (``make sram-paths``)
     - worst setup 1.988 ns at slow, worst hold 0.227 ns at fast
   * - hold buffers (``make hold-buffers``)
     - 24, all on scan data inputs, none at an SRAM pin
   * - register loads (``make final-fanout``)
     - largest 20 (``u_correct_a.gain[15]``), none over 24
   * - clock routing rules (``make clock-rules``)
     - 954 clock nets, trunk CLOCK_WIDE 10, spine, branch and leaf CLOCK_SPACED, none off its rule
   * - power on the workload (``make power-corners``, 128 x 64 frames at the 8,448-cycle period)
     - 38.98 mW at typical (31.73 slow, 48.36 fast)
   * - clock network at typical
     - 6.43 mW (trunk 0.51, branches 1.98, single 0.31, leaves 3.14, gates 0.26, SRAM spine 0.24)
   * - static drop at typical
     - VDD 0.467 mV, VSS 0.433 mV, 0.039 % of 1.2 V
   * - spare cells (``make spare-cells``)
     - 84 complete clusters, 1,596 cells, 20,728 um2; every cell within 131 um of a complete
       cluster, every function within its bar; ``make spare-cells-trial`` fails at an o21ai bar
       of 60 um, as it must
   * - timing with the chip's fill (``make fill-timing``)
     - largest hold drop 46.5 ps against the margin of 50 ps, so the check passes; worst slack
       with fill, setup 0.719 ns and hold 0.081 ns
   * - TopMetal2 (``make gds-layers``)
     - no shape
   * - cells
     - 30,783 placed (with 1,596 spare cells, 1,059 antenna diodes, the tree and 24 hold
       buffers) and 526,081 fill cells, seven macros

The spread of 258 ps is close to its bar of 266 ps; try 2, whose tree differs only by the spare
clusters, had 192 ps. The clock network's 6.43 mW is close to its bar of 6.5 mW as well, with
the leaves the largest part. Both are read again by ``make signoff``.

The clock follows crepe_tip's design on this outline: the trunk of nine sg13g2_buf_16, 200 um
apart, reaches the registers' centroid at x = 1,583 um along the map's channel, where the tree
starts with 1,329 sinks; the SRAM spine of six sg13g2_buf_8, 500 um apart, runs along the channel
to x = 2,750 um. Its leads stay inside the hold window of release 2.0 (at least 0.85 ns at slow
and 0.45 ns at fast), so no SRAM pin took a delay cell.

The ECO trial on this layout is run eco-4.

Not run
-------

- Sign-off on tries 1 to 3 in their own builds; the record run on the kept layout is run
  signoff-8.
- The kit's whole DRC deck with its extra rules (``make BLOCK=crepe_tip_8k drc-full``): it takes
  longer than a session leaves after the layout was fixed, so it is the first run of the next.
- Tries 1 and 2 have no fill timing; try 1 has no power run.
