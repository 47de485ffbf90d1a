route-7: both blocks laid out again with the tracker's fit and a single reset root
=================================================================================

Two defects needed a change to the RTL or the flow of both blocks, so both were taken through the
whole flow again from synthesis, each once, at 8 ns:

- The tracker now takes the centre row's or column's parabola fit on an axis on which the peak
  is not offset (commit b5cf0d9, bench run bench-5). The RTL adds a saturation flag and its first
  step flag to the divider, and the target's select now reads the peak lane's offset on its own
  axis.
- The register that samples the reset's assertion is never copied (commit 95f037a). The cloning
  step copied every register over 20 loads but the synchronizer's stages. The derivative's
  reset root drove 21 loads at that step and got a copy, so two root registers took ``rst_n``'s
  fall, each from its own flop, and could take it in different cycles. ``NEVER_CLONED`` now names
  the stages and the root in both blocks' settings.

The flow runs in about 5 minutes a block at 8 threads. Both builds were made in the main build
from the committed files, and clean clones of 20ad3f2 rebuilt both final DEFs byte-equal (the
folders of the whole DRC deck's runs).

Cloning and the placed check
----------------------------

With the root kept single, the cloning step reports::

   clone: u_reset_sync.reset_root$_DFF_P_ kept single with 20 loads      (crepe_tip)
   clone: u_reset_sync.reset_root$_DFF_P_ kept single with 21 loads      (crepe_tip_8k)

The loads are the twelve unit reset registers, their copies and the scan load, all below the
limit of 24. The unit reset registers are still copied, and each copy samples the root
synchronously.

``make check-placed`` now also runs ``scripts/check_async_samplers.tcl``. It finds every register
that ``rst_n`` reaches at a sampled pin or at its set or clear, through combinational cells and
through the registers that it clears, and fails where two of them share the clock and the
function at their inputs. On the previous commit's placements it failed on the derivative's and
passed on crepe_tip's, where the root had 20 loads and was not copied::

   u_reset_sync.reset_root$_DFF_P_ (sg13g2_sdfrbp_1): D from rst_n, u_reset_sync.stage2_q$_DFF_PN0_; 11 loads
   u_reset_sync.reset_root$_DFF_P__copy1 (sg13g2_sdfrbp_1): D from rst_n, u_reset_sync.stage2_q$_DFF_PN0_; 12 loads
   FAIL copies on one clock with the same inputs: u_reset_sync.reset_root$_DFF_P_, u_reset_sync.reset_root$_DFF_P__copy1

It also failed on hand-made copies of the root behind a buffer and behind copied gates, on a copy
of the first stage, and on a list of asynchronous inputs that names no port. On both new
placements it passes: three registers take ``rst_n``'s events, the two stages and the root, and
none has a copy. It does not look at copies made after placement (none is made there), at logic
duplicated deeper than four gates, or at macros' pins.

Tries
-----

crepe_tip was laid out once. The derivative needed two tries:

.. list-table:: ECO timer after routing, and the project's reports
   :header-rows: 1

   * - block, try
     - setup func, slow (ns)
     - setup shift, slow (ns)
     - hold, fast (ns)
     - spread, slow (ps)
     - spares
   * - crepe_tip
     - 0.682
     - 4.598
     - 0.069
     - 212
     - 113 clusters, every function within its bar
   * - crepe_tip_8k, try 1
     - 1.046
     - 4.572
     - 0.058
     - 245
     - 76 clusters; **fail**: ``sram_clock_u_planck_u_table`` 190 um from the nearest cluster,
       over 180 um
   * - crepe_tip_8k, try 2 (kept)
     - 0.875
     - 4.434
     - 0.064
     - 237
     - 77 clusters, every cell within 134 um of a complete cluster

The derivative's spare step counts the SRAM clock spine's stations as occupied bins
(``SPARE_COVER_SPINE``, run route-6), but not the taps, which the clock stage places halfway
between the spine and each SRAM's clock pin. On try 1 the Planck table's tap stood in the empty
east part of the core. The taps' places are known when the spares are placed, since the clock
port and the macros are fixed, so the spare step now counts them too (commit 20ad3f2). The
setting is the derivative's alone, and crepe_tip rebuilt with the changed script gave a final DEF
byte-equal to its build before the change.

The kept layouts
----------------

.. image:: route-7.png
   :width: 100%

.. image:: route-7-8k.png
   :width: 100%

.. list-table:: The project's reports on the final layouts (slow corner unless named)
   :header-rows: 1

   * - figure
     - crepe_tip
     - crepe_tip_8k
   * - setup, ``func`` (``make final-slack``)
     - +0.683 ns (``u_correct_a.diff``) at 8 ns; typical +2.156, fast +2.573; +2.683 at 10 ns
     - +0.876 ns; typical +2.145, fast +2.549
   * - setup, ``shift``
     - +4.587 ns (``rst_n``'s bound of 8 ns to the root), +6.587 at 10 ns
     - +4.429 ns (``rst_n``'s bound of 8 ns to the root)
   * - hold, fast, both modes
     - +0.071 ns; slow +0.282
     - +0.066 ns; slow +0.276
   * - ECO timer against the final report (``make eco-agreement``)
     - 8 of 8 figures within 1 ps
     - 8 of 8 figures within 1 ps
   * - clock tree, slow (``make clock-tree``)
     - insertion 2.471 to 2.683 ns, spread 212 ps, 815 clock buffers, worst clock slew 0.180 ns
     - insertion 2.416 to 2.654 ns, spread 237 ps, 828 clock buffers, worst clock slew 0.193 ns
   * - clock tree, typical and fast
     - 135 ps; 1.063 to 1.154 ns, 91 ps
     - 156 ps; 1.018 to 1.123 ns, 105 ps
   * - SRAM leads over the registers' mean
     - 1.205 to 2.145 ns slow, 0.547 to 0.941 ns fast
     - 1.122 to 2.087 ns slow, 0.503 to 0.901 ns fast
   * - SRAM ports (``make sram-paths``)
     - worst setup 1.332 ns slow, worst hold 0.228 ns fast
     - worst setup 1.887 ns slow, worst hold 0.183 ns fast
   * - hold buffers (``make hold-buffers``)
     - 24: 23 at port registers, 1 on a scan data input; none at an SRAM pin
     - 120: 14 at port registers, 104 on scan data inputs, 2 at register and gate inputs; none
       at an SRAM pin
   * - register loads (``make final-fanout``)
     - largest 20 (``u_config.reset``), none over 24
     - largest 21 (the reset root), none over 24
   * - clock routing rules (``make clock-rules``)
     - 877 clock nets, none off its level's rule
     - 892 clock nets, none off its level's rule
   * - power on the workload at typical (``make power-corners``)
     - 37.75 mW at 125 MHz (slow 30.54, fast 47.77); 30.21 mW at 100 MHz
     - POWER8K
   * - clock network at typical
     - 6.02 mW at 125 MHz (bar 6.04), 4.81 mW at 100 MHz (bar 4.83)
     - CLOCK8K
   * - static drop at typical
     - 0.048 % at 125 MHz, 0.038 % at 100 MHz
     - DROP8K
   * - spare cells (``make spare-cells``)
     - 113 clusters, 2,147 cells, 27,884 um2; every cell within 105 um of a complete cluster,
       every function within its bar; the trial fails at an o21ai bar of 60 um, as it must
     - 77 clusters, 1,463 cells, 19,000 um2; every cell within 134 um, every function within
       its bar; the trial fails as it must
   * - timing with the chip's fill (``make fill-timing``)
     - **open**: fill takes 59.4 ps of hold at ``u_map.g_bank[0].capture[12]``, which keeps
       4.63 ns with fill; at most 20 ps where hold is under 0.25 ns
     - **listed**: 59.7 ps at ``u_map.g_bank[0].capture[51]``, which keeps 6.44 ns with fill;
       at most 19 ps where hold is under 0.25 ns
   * - pins against release 1.3's abstract (``make final-pin-compare``)
     - equal
     - not compared (its own outline)
   * - views against the layout (``make views``, ``make views-125``)
     - within 2.8 ps; the models under the 125 MHz constraints equal the committed ones
     - within 2.7 ps
   * - scan chains (``make scan-sim``)
     - 8 chains of 439 to 450 flops, every chain shifts
     - 8 chains of 454 to 480 flops, every chain shifts
   * - TopMetal2 (``make gds-layers``)
     - no shape
     - no shape

Against release 2.0's layout (route-5), crepe_tip keeps the same worst setup within 1 ps and its
pins and outline, and its spread fell from 221 to 212 ps. The clock network grew from 5.83 to
6.02 mW at 125 MHz and from 4.67 to 4.81 mW at 100 MHz, both within their bars by 0.02 mW, with
the leaves the largest part (3.01 mW). The fill timing fell from 79.0 to 59.4 ps and stays open
as listed. Against route-6, the derivative gained 0.13 ns of function setup and lost 21 ps of
spread, and its hold repair took 120 buffers against 24, 104 of them on scan data inputs and
none at an SRAM pin. Its
fill timing missed the check where route-6 passed at 46.5 ps; the target allows a listed miss
with its figure, and the row is in ``signoff/pending``.

Not run
-------

- Sign-off on the derivative's try 1.
- The kit's whole DRC deck with its extra rules on the new GDS of either block was started in
  clean clones of 20ad3f2 (run release-8 gives what finished).
