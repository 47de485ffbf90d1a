digest-1: release 2.0's digest and the comparisons that keep crepe_tip as released
==================================================================================

Release 3.0 adds the derivative ``crepe_tip_8k`` to the tree that builds release 2.0's
``crepe_tip``, so from the first shared edit on we need to show that ``crepe_tip`` still builds
to release 2.0. ``scripts/release_digest.py`` writes and checks the digest
``views/release_2.0/crepe_tip.digest``:

- the sha256 of the synthesized netlist and of the final DEF;
- for each GDS layer and datatype, one sha256 over the shapes of every cell, sorted, and one over
  the placements of every cell, so that the GDS's time stamps and record order don't count;
- the sha256 of each of the 34 files that the flow reads from the netlist to the GDS, as the
  Makefile's stage inputs list them for ``crepe_tip``, with ``scripts/export.tcl``, both grades'
  mode SDCs and both design descriptions. The RTL and the synthesis script are judged by the
  netlist.

The digest was written once by ``make release-digest RELEASE_BUILD=...`` from the build of
release-5, the clean clone of 2d12369 in which ``make signoff SIGNOFF_GRADES=125`` gave SIGNOFF
PASS. The file entries are read from commit 2d12369 itself (``git show``).

Checks
------

.. list-table::
   :header-rows: 1

   * - target
     - runs in
     - compares
   * - ``make netlist-compare``
     - CI
     - crepe_tip's synthesized netlist from the current tree
   * - ``make flow-inputs-compare``
     - CI
     - the files that crepe_tip's flow reads now (set and contents)
   * - ``make release-compare``
     - ``make signoff``
     - netlist, final DEF and GDS layers of the rebuilt layout

Results on the builds at hand:

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - release-6's build (the 100 MHz clean clone) and route-5's build: netlist, DEF, GDS
     - PASS; the GDS layer digests of all three builds are equal, though the files differ from
       byte 20 on (time stamps)
   * - crepe_tip synthesized from the tree with the derivative's RTL edits in it
     - PASS (``ok netlist``)
   * - eco-3's layout (the metal-only trial on route-5)
     - FAIL: the DEF differs, and layers 10/0, 30/0, 50/0, 67/0 and the placements differ
       (Metal1 150,692 shapes against 150,682, and five more placements)
   * - crepe_tip synthesized from a copy of the RTL with the egress's two frame bits swapped
     - FAIL (``netlist ... differs from the release's``)
   * - the tree with one comment line added to ``flow/pdn.tcl``
     - FAIL (``input flow/pdn.tcl: differs from the release's``)

A file that crepe_tip's flow reads now but the release's did not, or the reverse, fails the
inputs comparison too. The digest's GDS check takes about 15 s on this layout.

Shared scripts made to serve both blocks
----------------------------------------

Three files that crepe_tip's flow reads were changed so that one set serves the derivative too:
the macro script finds the map banks by their one-port 64-bit masters, the pin script can also
keep release 1.3's pin order in windows of another outline (crepe_tip still copies the
abstract's pins), and the layout reads take the block's memories from ``LAYOUT_SRAMS`` when it is
set. The Makefile builds either block by ``BLOCK``. A rebuild of crepe_tip to the GDS with these
files and that Makefile, in a build of its own, gave:

::

   ok   netlist: build/flow/synth/crepe_tip.v equals the release's
   ok   def: build/flow/final.def equals the release's
   ok   gds: 35 layers and the instances of build/flow/final.gds equal the release's
   release_digest: PASS against views/release_2.0/crepe_tip.digest

The placed DEF was byte-equal to release-5's as well. ``make flow-inputs-compare`` then failed on
the three files, as it must, and ``make flow-inputs-retake`` took the inputs again from commit
c0095bf, which holds them; the digest's header names that commit. The netlist, DEF and GDS
entries stay release-5's.

Later the spare-cell script gained a setting that only the derivative turns on (the SRAM clock
spine's stations counted as occupied bins). A rebuild of crepe_tip with it gave the same three
``ok`` lines and PASS, and the inputs were taken again from its commit, as the digest's header
says.

Not covered: the flow's own installed scripts and the tools themselves, which the digest can't
see; ``make release-compare`` shows their effect in a rebuild.
