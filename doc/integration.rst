Integration notes
=================

Crepe-TIP is delivered as one hard macro, ``crepe_tip``, for a single instance beside the
sensor receiver (north) and the laser controller interface (south). These notes list what the
chip level must provide and what it can rely on.

Views
-----

``make signoff`` builds the hand-off views from a clean checkout: GDS, LEF, Liberty for the slow
and fast corners (each written in a session of its own), the final Verilog netlist, SPEF, and
the SDC of each mode. The README's target table says which of them passed sign-off.

Clock and reset
---------------

- ``clk`` at 100 MHz in function and 25 MHz in scan shift. Port budgets count from the mean
  clock arrival at the block's registers: inputs may arrive up to 4.0 ns and outputs are
  required 4.5 ns after it in function; 40 % and 45 % of the period in shift.
- ``rst_n`` is asynchronous; the block synchronizes its release. Hold it low for at least two
  cycles. The first word is accepted four cycles after the cycle in which it rises.
- In scan test, ``test_mode`` = 1 and ``rst_n`` = 1 while the chains shift.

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

Physical
--------

- The outline is a 4:1 strip (see the block specification, Floorplan). Input pins sit on the
  north edge between the first two map banks, output pins on the south edge at the east end,
  clock, reset and scan on the west edge.
- The block's supply pins are full-height TopMetal1 straps; the chip's TopMetal2 crosses them.
  The block draws nothing on TopMetal2, and its signals use Metal2 to Metal5.
- Keep 5 um between TopMetal2 lines wider than 5 um that run side by side for over 50 um above
  the block (the kit's TM2.bR); the block itself has no TopMetal2.
