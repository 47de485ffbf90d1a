views-1: hand-off views at the sign-off corners
===============================================

``make views`` was run three times on the final layout of the ECO (``build/flow/final.def``,
342,254 components), on 4 threads, about 2.5 minutes a run. It writes the GDS, the abstract, the
netlist, the SDC of each mode and, for each of the slow, typical and fast corners, a SPEF and a
Liberty model, and then checks them against the layout. The abstract and the three Liberty files
are committed under ``views/``.

What changed
------------

The first views took every corner's wires from the flow's nominal extraction, so the slow and
fast models were timed on the same capacitance. The wires are now extracted once at sign-off's
RC corners (capacitance x1.12 at slow, x1.00 at typical, x0.88 at fast, with the cut resistances
of the technology LEF), and each corner's model is written in a session of its own from that
corner's SPEF.

The models were written from the functional SDC, whose case analysis left ``scan_en`` and
``test_mode`` without any arc, and whose false hold path left ``rst_n`` without a hold arc. The
model is now timed with the clock, uncertainty, derates and output load of the functional SDC
only: no driving cell, no case analysis, no port delay and no reset exception. Every input then
has setup and hold arcs, merged over both modes, and the chip applies its own modes and reset
exceptions.

The router's abstract blocked TopMetal1 over the whole die, supply straps included. We keep its
obstructions on Metal1 to Metal5 and replace the TopMetal1 one by the die outside the straps (64
rectangles), so that the chip can land TopVia2 on every strap. Nothing lies on TopMetal2.

The SDC of each mode is now written back after it is read with the slow corner's wires, so that
the port budgets' reference pin is resolved and the file no longer sources sign-off's own Tcl file.

.. list-table::
   :header-rows: 1

   * - view
     - before
     - views-1
   * - SPEF and Liberty
     - nominal wires at every corner
     - slow, typical and fast RC as sign-off extracts them
   * - inputs with setup and hold arcs
     - 41 of 44 (``scan_en``, ``test_mode`` none, ``rst_n`` setup only)
     - 44 of 44
   * - TopMetal1 in the abstract
     - one obstruction over the die and the straps
     - 64 obstructions between and beside the straps
   * - mode SDCs
     - copies of the sources
     - as read, reference pin resolved
   * - check against the layout
     - none
     - ``scripts/check_views.py``
   * - another run on the same layout
     - not tried
     - every view byte for byte equal (the SPEF's date is blanked)

Check of the views
------------------

The check reads the final DEF and compares the abstract's size, pin names, directions, layers
and shapes with it, and looks for any shape on TopVia2 or TopMetal2. It then times the layout
flat with each corner's SPEF, and the corner's Liberty as one cell in a wrapper, both in OpenROAD
and under the same constraints: the model's SDC, every port timed from the clock's edge at the
clock port, no input slew, 20 fF on the outputs, and no clock uncertainty. For each input it
compares setup and hold, for each output the latest and earliest clock-to-output (236 figures a
corner), and fails beyond 10 ps.

.. list-table:: Largest difference, Liberty minus flat, views-1
   :header-rows: 1

   * - corner
     - setup
     - hold
     - clock-to-output max
     - clock-to-output min
   * - slow
     - +1.2 ps (``rst_n``)
     - -1.2 ps (``in_data[3]``)
     - +4.5 ps (``scan_out[6]``)
     - -2.6 ps (``out_stat_data[27]``)
   * - typical
     - +1.1 ps (``scan_en``)
     - -0.8 ps (``in_data[5]``)
     - +1.6 ps (``out_stat_data[25]``)
     - -1.9 ps (``out_stat_data[13]``)
   * - fast
     - +0.5 ps (``scan_en``)
     - -0.2 ps (``scan_in[7]``)
     - +1.9 ps (``out_stat_data[29]``)
     - -1.1 ps (``out_stat_data[21]``)

::

    check_views: abstract 3552.48 x 895.86 um, 119 signal and 2 supply pins, obstructions on Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
    check_views: slow 236 port figures compared
    check_views: slow clock-to-output max worst +4.5 ps at scan_out[6] (flat 4.3777 ns, Liberty 4.3822 ns)
    check_views: tolerance 10 ps; PASS

The setup and hold arcs carry the block's 5 % derates. The clock-to-output arcs do not, and agree
with flat timing only once the chip's cell derate is applied to them, as in the check.

The check was seen to fail on two bad copies of the views. In the first, the fast Liberty was
replaced by the slow one and one pin of the abstract was moved by 2 um::

    FAIL abstract: pin in_valid shapes differ: abstract has [('Metal2', 814.54, 895.14, 814.74, 895.86)], layout has [('Metal2', 812.54, 895.14, 812.74, 895.86)]
    FAIL fast Liberty: nominal voltage 1.08, the corner's is 1.32 V
    FAIL fast: in_data[0] hold 1.5117 ns in the Liberty, 0.6563 ns flat (+855.4 ps)
    FAIL fast: 236 port figures beyond the tolerance in all
    check_views: fast clock-to-output max worst +2760.0 ps at out_stat_data[19] (flat 1.7453 ns, Liberty 4.5054 ns)
    check_views: tolerance 10 ps; FAIL, 14 problems

In the second, the abstract got a TopMetal2 rectangle and an output turned input, and the model's
SDC a driving cell::

    FAIL abstract: shapes on TopMetal2
    FAIL abstract: pin out_data[0] is INPUT, OUTPUT in the layout
    FAIL build/views_check/bad2/model.sdc: drives the ports with a cell, which would count in every arc

Sign-off's ``rebuilt`` check passed on the committed copies (4 of 4 items).

Open points
-----------

- The views follow the layout. After each new final layout, ``make views`` must be run and its
  abstract and Liberty copied to ``views/``, or sign-off's ``rebuilt`` check fails.
- The check compares the Liberty at one point of its tables (no input slew, 20 fF). Other slews
  and loads, the clock pin's own arcs and the pin capacitances are not compared.
- The abstract's obstructions on Metal1 to Metal5 cover the whole die and are checked only for
  being there. Its antenna figures are not checked.
- The SPEF was not compared with sign-off's own extraction in this run.
- Each mode's SDC names a reference pin chosen with the slow corner's wires. Sign-off chooses
  one for each corner, and the two were not compared. The netlist and the GDS are not checked
  beyond being written.
- The merged models are pessimistic for the functional mode, since they keep the scan paths.
