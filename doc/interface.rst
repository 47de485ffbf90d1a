Crepe-TIP interface specification
=================================

Crepe-TIP turns a dual-band pixel stream into a temperature per pixel. This note gives
everything that can be seen at its ports: the words it accepts, the exact arithmetic, the
cycle of every output, and the outcome wherever two requests meet on one resource. The
bench and the reference model are written from it. Cycle numbers count rising edges of
``clk``; "cycle t" is the clock period in which a word is presented at the pins and at whose
end it is sampled. Monitor mode (CONTROL [1]) came with release 1.3, and from release 2.0
it is part of the RTL; both speed grades of a release behave alike in every cycle.

Blocks
------

The note specifies two blocks built from one RTL. ``crepe_tip`` is release 2.1, which differs
from release 2.0 in one function, the tracker's fit on an axis on which the peak is not offset
(section Tracker). Section Status word says where its outputs differ from release 2.0's.
``crepe_tip_8k`` is its
derivative with a larger map and wider tracker sums, built from the same sources with the
define ``TIP_8K``. It has the same ports in the same order and on the same edges, the same
modes, and the same latencies and cycle behaviour, and it runs at 125 MHz. It differs from
crepe_tip in these items only:

.. list-table::
   :header-rows: 1

   * - Item
     - ``crepe_tip``
     - ``crepe_tip_8k``
   * - frame limit
     - W x H <= 4096, 3 <= H <= 256
     - W x H <= 8192, 3 <= H <= 512
   * - HEIGHT register
     - [8:0], 3 to 256
     - [9:0], 3 to 512
   * - start address of a select word
     - [13:0], incremented modulo 2^14
     - [14:0], incremented modulo 2^15
   * - map target
     - 0 to 16383, pixel index ``addr[13:2]``, field ``addr[1:0]``
     - 0 to 32767, field ``addr[14:13]``, pixel index ``addr[12:0]``
   * - map word of pixel sigma in a frame over the limit
     - ``sigma mod 4096``
     - ``sigma mod 8192``
   * - tracker sums
     - 36 bits
     - 37 bits
   * - largest frame: status word after its first pixel, frame period
     - 4,131 and 4,352 cycles
     - 8,227 and 8,448 cycles

A statement that names neither block holds for both. W is 16 to 256 in both.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Use
   * - ``clk``
     - in
     - 1
     - west
     - core clock, 100 MHz or 125 MHz by speed grade in crepe_tip and 125 MHz in
       crepe_tip_8k (25 MHz in scan shift)
   * - ``rst_n``
     - in
     - 1
     - west
     - reset, active low, asynchronous assertion
   * - ``test_mode``
     - in
     - 1
     - west
     - 0 in function; 1 in scan test
   * - ``scan_en``
     - in
     - 1
     - west
     - 0 in function; 1 shifts the scan chains
   * - ``scan_in``
     - in
     - 8
     - west
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - west
     - scan chain outputs
   * - ``in_valid``
     - in
     - 1
     - north
     - a word is present on ``in_data``
   * - ``in_data``
     - in
     - 32
     - north
     - input word
   * - ``out_valid``
     - out
     - 1
     - south
     - a pixel result is present on ``out_data``
   * - ``out_data``
     - out
     - 32
     - south
     - pixel result
   * - ``out_stat_valid``
     - out
     - 1
     - south
     - one pulse per frame
   * - ``out_stat_data``
     - out
     - 32
     - south
     - frame status word

Every stream input is sampled straight into a register and every output comes straight
from one; ``test_mode`` and ``scan_en`` are static controls that drive the reset bypass,
the clock gates' test enables and the scan multiplexers. The stream has no back-pressure. ``in_data`` is ignored while ``in_valid`` is 0. In function,
``test_mode`` and ``scan_en`` are held at 0 and ``scan_out`` carries no meaning.

Input word
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Pixel word
   * - [11:0]
     - band A raw sample
   * - [23:12]
     - band B raw sample
   * - [24]
     - line start
   * - [25]
     - frame start
   * - [31:26]
     - tag = 0

A word with a tag other than 0 is a configuration word:

.. list-table::
   :header-rows: 1

   * - Tag
     - Word
     - Fields
   * - 1
     - select
     - [13:0] start address ([14:0] in crepe_tip_8k), [17:16] target
   * - 2
     - data
     - [15:0] value
   * - 3 to 63
     - none
     - dropped (see Status word)

Bits that no field names are ignored.

Frames
------

A frame is a W x H region of interest sent as pixel words on consecutive cycles in raster
order, 16 <= W <= 256, with 3 <= H <= 256 and W x H <= 4096 in crepe_tip and 3 <= H <= 512
and W x H <= 8192 in crepe_tip_8k. A pixel word with the frame-start bit begins a frame and
is its pixel 0. Pixel sigma of a frame lies at column ``x = sigma mod W`` and row
``y = sigma div W``. The line-start bit is expected to be 1 exactly when x = 0, so pixel 0
carries both bits.

A frame ends:

- after its W x H-th pixel (a complete frame);
- at the first cycle that holds no pixel word (``in_valid`` = 0 or a configuration word);
- at a pixel word with the frame-start bit, which is then accepted or refused as
  described below (inside a frame it is always refused).

A frame that ends before W x H pixels is short. The n pixels received (n >= 1) are all
processed and output; the window rules below say which neighbours they use. Pixels of a
frame with W x H above the limit use map word ``sigma mod 4096`` in crepe_tip and
``sigma mod 8192`` in crepe_tip_8k. Such frames are outside the contract but are defined by
these rules.

Frames are separated by a gap of at least 256 cycles (from the cycle after a frame's last
pixel to the cycle before the next frame start), in which configuration words may be sent.
At the largest frame, 4,096 pixels and a 256-cycle gap give one frame every 4,352 cycles
(8,192 pixels and 8,448 cycles in crepe_tip_8k).

Accepted and refused frame starts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A frame start at cycle t0 is accepted when both hold for the previous accepted frame
(first pixel at t0p, last pixel at tlp, width Wp):

- t0 - tlp >= 257 (a gap of at least 256 cycles), and
- t0 - t0p >= Wp + 24.

The first frame start after reset is always accepted. The second condition only binds for
frames of fewer than Wp - 232 pixels. A frame start that is not accepted is refused: it
still ends a frame in progress, but no frame begins, so it and the pixel words after it are
dropped until the next accepted frame start. The next accepted frame is flagged GAP and
DROP.

We refuse such starts rather than run the new frame, because the previous frame's last
line may still be in the line buffers, and a frame that started then would overwrite
samples that are still to be used. The sensor receiver only starts a frame early after a fault, and the frame after the
fault is then lost as well.

At an accepted start the frame takes the pending per-frame values: W, H, the emissivity
factor, the tracker enable, MONITOR and the shift (see Tracker). Each unit copies the frame's
values when the frame's first pixel reaches it, so a value changes exactly at a frame
boundary everywhere.

Configuration
-------------

Configuration words are accepted outside frames. A select word sets the target and the
word address; each following data word writes its value at the current address and then
increments the address by one. Targets:

.. list-table::
   :header-rows: 1

   * - Target
     - Space
     - Address
     - Write
   * - 0
     - registers
     - 0 to 5
     - register at the address
   * - 1
     - map
     - 0 to 16383 (crepe_tip_8k: 0 to 32767)
     - pixel index ``addr[13:2]``, field ``addr[1:0]`` (crepe_tip_8k: field ``addr[14:13]``,
       pixel index ``addr[12:0]``)
   * - 2
     - Planck table
     - 0 to 511
     - entry ``addr[8:1]``, field ``addr[0]``
   * - 3
     - none
     - any
     - every following data word is dropped

After reset no target is selected, so data words are dropped until a select word arrives.
Every data word increments the address (modulo 2^14 in crepe_tip, 2^15 in crepe_tip_8k),
also one that is dropped: outside the target's space, an out-of-range register value, or an
early Planck word. A select word is never dropped, and the Planck window applies only to data
words. A configuration word that ends a frame is taken like any other in the gap. The address
persists across frames.

In crepe_tip_8k the map address is field-major, field x 8192 + pixel index, so a run of data
words writes one field of consecutive pixels and goes on to the next field after pixel 8191.
Bit 14 of a select word belongs to its address there, so a register or Planck data word at an
address of 16384 or more lies outside its space and is dropped. In crepe_tip that bit is
ignored.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Meaning
   * - 0
     - WIDTH
     - [8:0]
     - 64
     - W; a value outside 16 to 256 is dropped
   * - 1
     - HEIGHT
     - [8:0] (crepe_tip_8k: [9:0])
     - 64
     - H; a value outside 3 to 256 (crepe_tip_8k: 3 to 512) is dropped
   * - 2
     - EMISSIVITY
     - [15:0]
     - 0x8000
     - emissivity factor, unsigned 1.15
   * - 3
     - SHIFT_X
     - [9:0]
     - none
     - sets the tracker shift s_x, signed, 1/1024 px
   * - 4
     - SHIFT_Y
     - [9:0]
     - none
     - sets the tracker shift s_y, signed, 1/1024 px
   * - 5
     - CONTROL
     - [0]
     - 1
     - tracker enable
   * - 5
     - CONTROL
     - [1]
     - 0
     - MONITOR: with the tracker disabled, report the peak without updating the shift

The registers are pending values, which a frame takes at its start. SHIFT_X and SHIFT_Y
are commands: a value written replaces, at the next accepted frame start, the shift that the tracker
would give that axis. Range checks look at the register's own bits only, since the bits
above are ignored: value [8:0] for WIDTH, and for HEIGHT value [8:0] in crepe_tip and
value [9:0] in crepe_tip_8k. Registers cannot be read.

Map
~~~

The map holds four fields per pixel index (0 to 4095 in crepe_tip, 0 to 8191 in
crepe_tip_8k): field 0 dark A (value [11:0]), field 1 gain A (value [15:0], unsigned 2.14),
field 2 dark B ([11:0]) and field 3 gain B ([15:0]). A map write changes one field of one
pixel and takes effect for the next frame start that follows it by at least two cycles.

Map writes are made only between frames, so a map write meets a frame only at the frame's
start or end. A frame start in the cycle after the data word discards the word (see Guard).
A frame start two or more cycles after it sees the write at every pixel index, from pixel 0
on. A data word that ends a frame, or comes later in the gap, is not seen by that frame,
whose pixels have all taken their map words by then.

Planck table
~~~~~~~~~~~~

Entry i (0 to 255) holds field 0, the temperature T_i (unsigned 12.4 K), and field 1, the
slope S_i (signed 16-bit two's complement, in 1/16 K per ratio bin). A Planck data word in
cycle v is written only if v >= tl + W + 15, where tl is the last pixel of the most recent
frame and W its width; an earlier one is dropped. Writes are always accepted before the
first frame after reset. The frame that ended never reads a word written in its gap.
Loading n Planck words after a frame of width W therefore needs a
gap of at least W + 15 + n cycles, guard included, so a full table (512 words) after a
64-wide frame needs a gap of 591 cycles, and at the minimum gap of 256 no Planck
word can be written after a frame with W >= 241.

Guard
~~~~~

The last configuration word before a frame start must be followed by at least one cycle
that holds no frame start (the guard, G = 1). A configuration word immediately
followed by a frame start is discarded, whatever its target and even when that frame start
is refused: it has no effect at all (no write, no select, no address increment), and the
next accepted frame is flagged DROP.
With one idle cycle between them the write is seen by that frame: the frame's pixel 0 uses
a map word written by it, and the frame takes a register written by it.

crepe_tip_8k keeps G = 1, although its map takes two cycles to read and no map bank may be
accessed in two consecutive cycles. Its first-word registers make the one idle cycle enough.
The map words of pixel indices 0 to 4 are held in five first-word registers, which every map
write to those indices updates together with the map, so the first five pixels of a frame
read no map bank. The frame's first bank read is pixel 5's, and it reaches its bank two or
more cycles after the bank write of the last map data word before the frame start (block
specification, section Map of crepe_tip_8k).

Arithmetic
----------

All widths are unsigned unless stated. ``>>`` is a right shift that rounds toward minus
infinity, also for signed values.

Dark and flat correction
~~~~~~~~~~~~~~~~~~~~~~~~

For each band, with raw sample r (12 bits), dark d (12 bits) and gain g (unsigned 2.14):

::

   diff = max(r - d, 0)
   corr = (diff * g + 8192) >> 14

corr is 14 bits. Since (4095 x 65535 + 8192) >> 14 = 16,380, which is below 16,383, the
14-bit saturation in the requirements can never act, and the result is kept in 14 bits
(the RTL asserts that the product's upper bits are zero).

Registration window
~~~~~~~~~~~~~~~~~~~

Output pixel sigma (column x, row y) of a frame of n received pixels uses a 3 x 3 window
N(i, j) of corrected band B, i the column offset and j the row offset in -1, 0, 1:
N(i, j) = Bc(x + i, y + j), then replaced as follows:

1. If x = 0, the left column (i = -1) takes the centre column (i = 0).
2. If x = W - 1 or sigma + 1 >= n, the right column (i = +1) takes the centre column.
3. If y = 0, the top row (j = -1) takes the middle row (j = 0).
4. The bottom row (j = +1) takes the middle row unless sigma + W + 1 < n (for x < W - 1)
   or sigma + W < n (for x = W - 1).

Rows and columns outside the frame therefore replicate the nearest one, and pixels next to
the end of a short frame use only samples that were received. Column replacements are
applied first; the result does not depend on the order.

Registration
~~~~~~~~~~~~

The frame's shift (s_x, s_y) is held in 1/1024 px, signed 10-bit, -512 to 511. Each axis is
rounded to 1/16 px steps and split into an offset and a fraction:

::

   step = (s + 32) >> 6          range -8 to 8
   o    = step >> 4              -1 or 0
   f    = step & 15              0 to 15

With P(a, b) = N(o_x + a, o_y + b) for a, b in 0, 1:

::

   B' = ( (16 - f_x)(16 - f_y) P(0,0) + f_x (16 - f_y) P(1,0)
        + (16 - f_x) f_y P(0,1) + f_x f_y P(1,1) + 128 ) >> 8

B' is 14 bits. The corrected band A of the same pixel, Ac, is used as it is.

Ratio and emissivity
~~~~~~~~~~~~~~~~~~~~

::

   sat_q = (Ac >= 4 * B')                       includes B' = 0
   q     = sat_q ? 0xFFFF : floor(Ac * 16384 / B')      unsigned 2.14, 16 bits
   p     = q * e                                 e = emissivity, unsigned 1.15
   sat   = sat_q or (p >> 15) >= 65536
   ratio = sat ? 0xFFFF : p >> 15                unsigned 2.14

The quotient is truncated, and so is the scaled product.

Planck inversion
~~~~~~~~~~~~~~~~

::

   i = ratio[15:8], frac = ratio[7:0]
   t = T_i + ((S_i * frac) >> 8)          S_i signed, so t may fall
   temperature = sat ? 0xFFFF : min(max(t, 0), 0xFFFE)

The code 0xFFFF is reserved for a saturated ratio (B' = 0, quotient overflow, or an
emissivity product of 4.0 or more); no table entry can produce it.

Tracker
-------

With LANES = 9 the lanes are the offsets (dx, dy) in -1, 0, 1, lane number
(dy + 1) x 3 + (dx + 1), centre 4. With LANES = 5 they are (0,-1), (-1,0), (0,0), (1,0)
and (0,1), numbered 0 to 4, centre 2.

During a frame, lane (dx, dy) accumulates ``a * b`` over the interior pixels
(1 <= x <= W - 2, 1 <= y <= H - 2), with ``a = Ac >> 2`` at (x, y) and ``b = Bc >> 2`` at
(x + dx, y + dy), both 12 bits, into 36 bits in crepe_tip (modulo 2^36) and 37 bits in
crepe_tip_8k (modulo 2^37). Accumulators restart at each frame's first pixel.

Neither block's sums wrap within its frame limit. A frame has (W - 2)(H - 2) interior pixels,
and each adds at most 4095^2 = 16,769,025 to a sum. The largest interior is 3,844 pixels
within W x H <= 4096 (W = H = 64) and 7,832 within W x H <= 8192 (W = 91, H = 90), and
3,844 x 4095^2 = 64,460,132,100 is below 2^36 = 68,719,476,736, while
7,832 x 4095^2 = 131,335,003,800 is below 2^37 = 137,438,953,472.

A frame updates the shift when it is complete, it is not flagged FRAMING, and its tracker
enable is 1. Its update is computed after its last pixel:

- The peak is the lane with the largest sum. Ties go to the centre if it is among the
  largest, otherwise to the lowest lane number.
- Per axis, the offset d (in 1/1024 px) is 1024 x the peak's offset on that axis if that
  offset is -1 or +1.
- On an axis on which the peak's offset is 0, at the centre or not, d is fitted with a
  parabola through the centre row (x) or the centre column (y). L, M and R are the sums of
  the lanes at -1, 0 and +1 on that axis with the other offset 0, which both lane counts
  have. With ``den = 2M - L - R`` and ``N = abs(R - L)``, d is given by the table below.
- Per axis: ``s_new = clamp(s + ((d - s) >> 2), -512, 511)``.

.. list-table::
   :header-rows: 1

   * - Fit
     - d
   * - N = 0
     - 0
   * - den <= 0 (a flat or inverted parabola), or N >= den
     - ``sign(R - L) * 512``, half a pixel toward the larger neighbour
   * - 0 < N < den
     - ``sign(R - L) * floor(N * 512 / den)``

d therefore lies in -512 to 512 on a fitted axis. At a centre peak M is at least L and R, so
den is at least N, and the table gives ``sign(R - L) * floor(N * 512 / den)`` wherever den > 0
and 0 where L = M = R. Off the centre a neighbour can be larger than M, and the second row
keeps d within half a pixel.

The update is done by cycle tl + 34, where tl is the frame's last pixel, well before the
next frame can start.

A monitor frame is a complete frame, not flagged FRAMING, whose tracker enable is 0 and
whose MONITOR is 1. Its peak is found by the rule above and reported in the status word,
but its shift is not updated: the status word's shift fields and the next frame's shift are
those of a frame that doesn't update, and a SHIFT_X or SHIFT_Y write in the gap takes
precedence as it does after any frame. With tracker enable 1, MONITOR has no effect. A
frame takes MONITOR at its accepted start, as it takes the tracker enable, so a CONTROL
write in the gap applies to the next frame and one discarded by the guard changes neither.
Monitor mode lets the registration be watched before the laser loop is closed.

s_new becomes the shift of the next frame (a SHIFT_X or SHIFT_Y write in the gap takes
precedence for its axis). A frame that doesn't update leaves s unchanged. Reset sets s to
(0, 0) and clears a pending SHIFT_X or SHIFT_Y value.

Line timing and latency
-----------------------

Each pixel takes one slot of the pipeline. The result of pixel sigma is completed in
slot sigma + W + 1, when its lower right neighbour arrives, so after a frame's last pixel
W + 1 more slots (the flush line) complete the results of its last line, with the row below
replicated as the window rules say. The line buffers are addressed by a column pointer that
restarts at 0 at every frame start. An accepted frame start comes at the earliest in the
last flush slot (W = 256 at the minimum gap). That slot only completes the last pixel's
window, whose right column and bottom row are replaced, so it reads and writes no line
buffer and may carry the next frame's first pixel; frames never share a line-buffer
entry.

The result of the pixel presented in cycle t leaves on ``out_data`` with ``out_valid`` = 1
in cycle t + W + D, with D = 20, for every received pixel of every frame. Output words keep
the input order.

.. list-table::
   :header-rows: 1

   * - Bits of ``out_data``
     - Meaning
   * - [15:0]
     - temperature, unsigned 12.4 K
   * - [29:16]
     - corrected band A, Ac
   * - [30]
     - line start (x = 0)
   * - [31]
     - frame start (sigma = 0)

``out_data`` holds its last value while ``out_valid`` is 0, and is 0 from cycle c + 3 of a reset.

Status word
-----------

The status word of a frame leaves on ``out_stat_data`` with ``out_stat_valid`` = 1 in
cycle tl + 36, where tl is its last pixel, once the tracker's update is known. The results of
the frame's last W - 16 pixels leave after it. ``out_stat_data`` holds its value otherwise,
and is 0 from cycle c + 3 of a reset.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [9:0]
     - s_x after the frame's update (signed, 1/1024 px)
   * - [19:10]
     - s_y after the frame's update
   * - [23:20]
     - peak lane of a frame that updates or of a monitor frame, 15 for any other frame
   * - [24]
     - SHORT: fewer than W x H pixels
   * - [25]
     - FRAMING: a pixel whose line-start bit differs from (x = 0)
   * - [26]
     - GAP: a frame start was refused after the previous frame start
   * - [27]
     - DROP: a word was dropped after the previous frame start, up to and including this
       frame's start cycle
   * - [31:28]
     - frame number since reset, modulo 16 (the first frame is 0)

Dropped words are: configuration words with tag 3 or more, data words with no target or
outside its space, out-of-range WIDTH or HEIGHT values, early Planck words, configuration
words discarded by the guard, and pixel words outside a frame (among them a refused
frame start and the pixels after it). The shift fields hold the
s that the next frame will take if no SHIFT write intervenes.

A complete frame's status word leaves W x H + 35 cycles after its first pixel, 4,131
cycles for every frame of 4,096 pixels, within the frame period of 4,352 cycles. The rule is
the same in crepe_tip_8k, 8,227 cycles at 8,192 pixels, within its frame period of 8,448
cycles. A monitor frame's status word leaves at the same cycle as any other frame's.

In crepe_tip, with CONTROL [1] never written with 1 and ``test_mode`` and ``scan_en`` at 0,
``out_valid``, ``out_data``, ``out_stat_valid`` and ``out_stat_data`` are those of release 1.2
and release 2.0 in every cycle up to the first updating frame whose peak is off the centre on
exactly one axis and whose fit on the other axis is not 0. From that frame's status word on,
the shift can differ from theirs, and so can the registered band B and the temperatures of
the frames after it. Each layout stitches its own scan chains, so the ``scan_out`` sequences
of one release differ from another's.

Reset
-----

``rst_n`` may fall at any time. Let cycle c be the cycle in which it falls. Results and
status words due in cycles c + 1 and c + 2 still leave, unchanged. From cycle c + 3 on,
``out_valid`` and ``out_stat_valid`` are 0, the frames in flight are abandoned without
further results or a status word, and the registers hold their reset values. Words presented in cycle c and later are ignored (they are not counted as
dropped, and reset clears the GAP and DROP history), except that a frame start in cycle c
still discards a configuration word from cycle c - 1 under the guard rule. Every other
configuration word presented before cycle c completes its write in full. The map and the Planck table are
not cleared, so tables survive reset, and no entry is ever left half-written. (If
``rst_n`` falls within a flip-flop's setup window of an edge, c may move by one cycle.)

``rst_n`` must stay low for at least 2 cycles. Let cycle r be the cycle in which it
rises. Words presented in cycles r to r + 3 are ignored; the word presented in cycle r + 4
is the first one accepted. (If ``rst_n`` rises within the synchronizer's recovery window
of an edge, r may move by one cycle.) The first frame after reset is accepted, with frame number 0,
and the Planck window is open. A frame that is in progress when rst_n falls ends with the
last pixel presented before cycle c. At power-up the tables hold unknown values and must
be loaded before use. Until cycle c + 3 of the first reset the outputs are undefined.

``test_mode`` = 1 bypasses the reset synchronizer, so that a tester controls the reset
from ``rst_n`` without the synchronizer's delay (the root and unit reset registers still
add two cycles). ``rst_n`` is held at 1 while scan chains shift, because the
synchronizer's stages are in the chains and are cleared asynchronously by it.
