Crepe-TIP block specification
=============================

Crepe-TIP is the two-colour ratio thermal imaging pipeline of the melt-pool camera. It
takes a dual-band pixel stream from the sensor receiver on its north edge and gives the
laser controller on its south edge a temperature per pixel, one line time plus 20 cycles
after the pixel arrived. It is one flat hard macro, ``crepe_tip``, in IHP SG13G2, clocked
at 100 MHz or 125 MHz by speed grade. What is seen at the ports (words, arithmetic, cycles, resets) is in the
interface specification; this note covers how the block is built.

The derivative ``crepe_tip_8k`` is built from the same RTL with the define ``TIP_8K``. It takes
frames of up to 8,192 pixels and 512 rows at 125 MHz, its map has four 2048-word macros read in
two cycles, and its tracker sums have 37 bits. The define is resolved by the preprocessor inside
the units and the package ``tip_pkg``, as ``TIP_LANES`` is, and the top module takes its name
from it too. A package parameter must not pick the code through a conditional generate,
because the generate block would add a scope to crepe_tip's instance names. Without the define
the code is crepe_tip's, and crepe_tip's synthesized netlist is held to release 2.1's digest
(``make netlist-compare``, in CI). The sections up to Memories give the derivative's
differences. Those from Speed grades on describe crepe_tip's layout.

Units and pipeline
------------------

The pipeline advances one slot per cycle. A slot is a received pixel or one of the W + 1
flush slots after a frame's last pixel. Cycle numbers below count from the cycle t in
which the slot's word was at the pins; a register "at t + k" holds the slot's value during
cycle t + k. Stages after the line buffers belong to the output pixel whose slot was W + 1
slots earlier, so their cycles are given relative to that pixel.

.. list-table::
   :header-rows: 1

   * - Unit (instance)
     - Work
     - Registers
     - Cycles of D
   * - ingress (``u_ingress``)
     - input register, tag decode, counters, framing check, flush slots, frame record
     - t + 1
     - 1
   * - config (``u_config``)
     - packet decode, pending and frame registers, table write port, Planck window
     - off path
     - 0
   * - map (``u_map``)
     - first-word registers, four banks read three slots ahead, capture register at each
       bank, bank mux (crepe_tip_8k: five first-word registers, banks read four slots
       ahead in two cycles)
     - capture at t + 1
     - 0
   * - correction (``u_correct_a``, ``u_correct_b``)
     - clamp(raw - dark), x gain, round
     - t + 2, t + 3
     - 2
   * - line buffer (``u_linebuf``)
     - ring of two band B lines and one band A line, 3 x 3 window, edge replacement
     - t + 4, window complete at t + W + 5
     - 2 (plus W)
   * - registration (``u_interp``)
     - bilinear band B at the frame's shift
     - t + W + 6, t + W + 7
     - 2
   * - ratio (``u_ratio``)
     - restoring division in seven stages (3, 3, 2, 2, 2, 2, 2 quotient bits), emissivity
       product in two (partial products, then sum and saturation)
     - t + W + 8 to t + W + 16
     - 9
   * - Planck (``u_planck``)
     - table read at ratio[15:8], capture, interpolation
     - t + W + 17 (address), t + W + 18 (read), t + W + 19 (capture)
     - 3
   * - egress (``u_egress``)
     - output register (interpolation sum and clamp in front of it), status word
     - t + W + 20
     - 1
   * - tracker (``u_tracker``)
     - LANES multiply-accumulate lanes on the window, frame-end update
     - off path
     - 0

D = 1 + 2 + 2 + 2 + 9 + 3 + 1 = 20, one cycle below the limit of 21.

The tracker's lanes take three stages (samples at t + W + 6, product at t + W + 7, sum at
t + W + 8), so a complete frame's sums are final from tl + 7. One restoring divider serves
both axes in turn, and the update is reported at tl + 31.

The lane sums have 36 bits in crepe_tip and 37 bits in crepe_tip_8k, and every operand after
them widens with them. The peak search compares whole sums, and the fit's L, M, R and
numerator abs(R - L) have the sums' width. The denominator 2M - L - R has two bits more (38 and
39 bits) and the divider's remainder three more (39 and 40 bits). At a centre peak the
numerator never exceeds the denominator. On an axis on which an off-centre peak is not offset,
the fit takes the centre row or column, whose numerator can exceed the denominator and whose
denominator can be zero or negative (top bit set). The divider's first step sets a flag in
either case, and the quotient is then held at 512, half a pixel toward the larger neighbour,
as the interface specification's rule gives. The flag is needed because the later quotient
bits mean nothing there and the doubled remainder could overflow its width. The quotient
therefore has 10 bits in both blocks. In crepe_tip_8k the wider compare and divider keep
crepe_tip's cycles, so the report stays at tl + 31, and the three spare cycles up to tl + 34
are the reserve for these paths at 8 ns. None of them is spent. Placed at 8 ns, the lanes'
sums keep 0.897 ns and the divider 1.069 ns (run place-3).

The sums are plain products without mean removal, as the requirements define them. On a scene
with a strong intensity gradient across the region (a hot spot on a sloped background, as in
the bench's workload) the largest sum then lies at an edge lane, in the direction in which the
image grows brighter, and the shift walks to its clamp instead of to the true offset. The model
and the RTL agree on this. It is a limit of the method, noted for the laser-loop integration.
On scenes without such a gradient the shift settles near the offset, but short of it by up to
about half, because the three-point fit is biased toward the whole pixel (run bench-5). An
offset of up to half a pixel on one axis is registered too when the peak lies on the other
axis's neighbour lane. A hot spot with band B 0.30 px right of band A and 0.50 px below it
peaks at the lane below the centre, and its shift settles at 0.291 px on x, with y at its
clamp of 511/1024 px (bench run ``tracker``, crepe_tip with either lane count and
crepe_tip_8k).

Units of crepe_tip_8k
~~~~~~~~~~~~~~~~~~~~~

The derivative changes five units. The others, and the line buffers' and Planck table's
macros, are crepe_tip's, since W is at most 256 in both blocks.

.. list-table::
   :header-rows: 1

   * - Unit
     - crepe_tip
     - crepe_tip_8k
   * - ingress
     - pixel index [11:0], row counter [7:0], frame height [8:0]
     - pixel index [12:0], row counter [8:0], frame height [9:0]
   * - config
     - address [13:0], map index address [13:2], field address [1:0], HEIGHT [8:0]
       checked for 3 to 256
     - address [14:0], field address [14:13], map index address [12:0], HEIGHT [9:0]
       checked for 3 to 512
   * - line buffer
     - output row [7:0], for the window's edge flags and the tracker's interior
     - output row [8:0]
   * - map
     - four RM_IHPSG13_1P_1024x64_c2_bm_bist, bank index[11:10], word index[9:0], read
       three slots ahead in one cycle, three first-word registers
     - four RM_IHPSG13_1P_2048x64_c2_bm_bist, bank index[1:0], word index[12:2], read four
       slots ahead in two cycles, five first-word registers
   * - tracker
     - sums 36 bits, denominator 38, remainder 39
     - sums 37 bits, denominator 39, remainder 40

Size and lane count
~~~~~~~~~~~~~~~~~~~

The planned size is taken from the measured counts at LANES = 9: 22,296 synthesized cells and
29,084 as placed, with the clock tree, repair buffers and antenna diodes (run route-1). The
requirements' figure of about 31,000 cells is a count as placed, and the placed count meets it.
Synthesis settings alone move the synthesized count by about half, so the size limit allows
twice the synthesized count, 45,000 cells. The tracker alone is about 9,900 cells with nine
lanes and 6,500 with five (run synth-1); nine lanes come nearer to the planned size, so LANES
stays 9. Nothing was added to reach it.

The derivative's first synthesis gave 23,207 cells, 3,618 of them flip-flops, with 436,674 um2
of standard cells counted with their scan flip-flops (run place-3). The plan's estimate was
about 23,000, so the planned size of crepe_tip_8k is corrected to 23,207 synthesized cells. Its
locked ceiling of 46,000 cells is about twice that count. The 582 cells above crepe_tip's 22,625
come from the map's two more first-word registers, its third read stage and wider addresses, and
from the wider tracker sums and fit.

Map read-ahead
~~~~~~~~~~~~~~

A map word must reach the correction in the same cycle as its pixel leaves the input
register (t + 1). In crepe_tip the bank read takes the wrapper's address register, the
macro's clock edge and the capture register, so the read of pixel sigma is issued while pixel
sigma - 3 is in the input register. The words of pixels 0, 1 and 2 are held in three
first-word registers of 56 bits, written together with the bank by every map write to
those pixels. At an accepted frame start, pixels 0 to 2 take the first-word registers
while the banks are read for pixel 3 onward, so a frame can start at any cycle after the
guard, including the first accepted cycle after reset, without priming. The first-word
registers have no reset, like the tables they mirror.

Map of crepe_tip_8k
~~~~~~~~~~~~~~~~~~~

The derivative's map holds 8,192 pixel indices in four banks of
RM_IHPSG13_1P_2048x64_c2_bm_bist, each behind the wrapper ``tip_sram_1p_2048x64``, which
registers request, address, data and mask as ``tip_sram_1p_1024x64`` does. The banks are
interleaved, so pixel index i lies in bank i[1:0] at word i[12:2], and the pixels of a frame
visit the banks in turn. The macro's clock-to-output at the slow corner is about 9 ns, more
than the 8 ns period, so a read takes two cycles and is requested four slots ahead. With pixel
j in the input register (s1) during cycle n, the read of pixel j + 4 goes as follows:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Read of pixel j + 4
   * - n
     - requested at the bank of index j + 4
   * - end of n
     - the wrapper's request and address registers load
   * - end of n + 1
     - the macro clocks the read
   * - end of n + 3
     - the bank's capture register loads A_DOUT, at the second edge after the read edge
   * - n + 4
     - pixel j + 4 is in s1 and takes the capture register of its bank

Pixel sigma's map word therefore reaches the correction during t + 1, as in crepe_tip. Each
bank is read every fourth cycle, so its capture register keeps the word for the four cycles
until its next load. A capture register loads only in the second cycle after its bank's macro
read, never after a write.

Five first-word registers of 56 bits hold the words of pixel indices 0 to 4. Every map write to
one of these indices, in any field, writes its first-word register together with the bank. At
an accepted frame start pixels 0 to 4 take the first-word registers, and no read is requested
while pixel 0 is in s1, since pixel 4 comes from a register. The frame's first bank read is
pixel 5's (bank 1), requested while pixel 1 is in s1. Four registers would not be enough. A
configuration word at the pins in cycle v writes its macro at the end of v + 3, and the guard
lets a frame start come at t0 = v + 2. The read of pixel 4 (bank 0) would then be requested
at t0 + 1 and reach the macro at the end of t0 + 2 = v + 4, one cycle after a write to bank 0.
With five registers the first read reaches its macro at the end of t0 + 3 >= v + 5.

Every access of a bank, read or write, comes two or more cycles after that bank's previous
access, counted at the macro's clock edges. Because of this, no access of a bank falls between
a read and its capture, and a capture edge can meet only a new access at the same edge.

- Within a frame the pixel index rises by one a cycle and the bank is index[1:0], so each bank
  is read every fourth cycle. This holds where the index wraps from 8191 to 0 in a frame over
  the limit, since bank 3 is followed by bank 0.
- The map address is field-major, so consecutive map data words write consecutive pixel
  indices and thus consecutive banks, across a field boundary and the address wrap too (index
  8191 is in bank 3, index 0 in bank 0). Two map writes in a row reach one bank only with a
  select word between their data words, which takes a cycle, so they are at least two cycles
  apart. A discarded word makes no access.
- For a frame start after a write, the last configuration word at v writes its macro at the
  end of v + 3. A frame start at v + 1 discards the word, so a start that keeps it comes at
  t0 >= v + 2, and the frame's first read reaches its macro at the end of t0 + 3 >= v + 5.
- For a frame end before a write, the last read of the frame is requested while its last
  pixel is in s1 (tl + 1) and reaches its macro at the end of tl + 2. The first configuration
  word after the frame comes at v >= tl + 1, and its write reaches the macro at the end of
  v + 3 >= tl + 4.
- Frames are at least 257 cycles apart, and a reset only clears requests.

The sign-off constraints of the derivative take two cycles for setup on exactly the paths from
the banks' A_DOUT to their capture registers, with hold checked at the launch edge. Both rules
above (bank accesses two or more cycles apart, capture only in the second cycle after a read)
must hold in every bench run of crepe_tip_8k, checked by assertions in the map unit, and in a
formal proof of the map unit, since the exception rests on them.

The two-cycle path also needs A_DOUT to hold the read word until its capture, and to stay put
when a write meets a capture at one edge (the last read of a frame and the first write after
it, above). We read this in the kit's documents of the macro:

- The datasheet of RM_IHPSG13_1P_2048x64_c2_bm_bist, section Operation Tables, gives the
  operations by A_MEN, A_REN and A_WEN: with A_MEN high, a read for A_REN alone, a write for
  A_WEN alone, a write-through for both, and no operation otherwise. Its section Timing
  Diagrams shows A_DOUT taking a new value a clock-to-output delay after a read edge and after
  a write-through edge, and keeping the written word through the no-operation cycle that
  follows. The diagram starts from an unknown output and shows no new value at its plain
  write edge, but it draws no plain write after a read, so the datasheet alone does not settle
  the output on a write.
- The behavioural model, module RM_IHPSG13_1P_2048x64_c2_bm_bist, instantiates the core
  module SRAM_1P_behavioral_bm_bist in its functional branch and in its timed branch alike.
  In the core, A_DOUT is a continuous assignment from the register ``dr_r``, and the one always
  block on the rising edge of the selected clock assigns ``dr_r`` in two cases only: on a
  write with A_REN high (write-through, the merged word) and on a read (A_MEN and A_REN high,
  A_WEN low, the addressed word). With A_MEN low, or on a write with A_REN low, ``dr_r`` and
  so A_DOUT keep their value. The functional branch has no delay, and the timed branch's
  specify block gives A_CLK to A_DOUT 1.0 ns, so neither shows the 9 ns of the macro, and the
  bench can't see a capture made one cycle early. The assertions above stand in for it.

The wrapper drives A_REN only on a read, so every write is a plain write, which in the model
leaves A_DOUT at the last read word until the bank's next read.

The macro's Liberty at the slow corner (slow_1p08V_125C, 1.08 V and 125 C) gives A_CLK to
A_DOUT 8.99 to 9.29 ns rising and 8.88 to 9.16 ns falling over its table of clock slews (0.008
to 0.595 ns) and loads (0.8 to 64 fF). We budget the two-cycle path with the worst entry:

.. list-table::
   :header-rows: 1

   * - Term
     - ns
   * - clock-to-output, 9.294 x 1.05 OCV
     - 9.76
   * - setup uncertainty
     - 0.30
   * - capture register setup (sg13g2_sdfrbp_1 at 1.08 V and 125 C, data slew up to
       0.234 ns, the macro's largest output transition)
     - 0.42
   * - total
     - 10.48
   * - two periods at 8 ns
     - 16.00

That leaves 5.52 ns for the wire from A_DOUT to the capture register and for clock skew. In
one period the path would miss by 2.48 ns before any wire.

Configuration pipeline
~~~~~~~~~~~~~~~~~~~~~~

A configuration word at the pins in cycle v is decoded from the input register during
v + 1 into the write register (v + 2), which loads the macro wrapper's registers, the
first-word registers or the pending registers at the end of v + 2. A map macro writes at
the end of v + 3. A pixel read that is issued at the end of v + 2 (a frame start in
cycle v + 1) would meet the write on the single port; the guard discards the write.

crepe_tip_8k keeps these cycles: decode in v + 1, the write register at v + 2, the wrapper,
first-word and pending registers loaded at the end of v + 2, and the macro write at the end of
v + 3. Its address register has 15 bits. The map index is address [12:0] and the field address
[14:13], the Planck space is address [14:9] = 0, and the register space is address < 6 over
all 15 bits. A first-word register takes a write to index 0 to 4 in any field. A frame start
in cycle v + 1 would bring pixel 5's read to its macro at the end of v + 4, one cycle after the
write, and the guard discards the write as in crepe_tip.

The Planck window is a down-counter loaded with W + 15 at every accepted pixel. A Planck
write is made only while it is zero, which gives the rule v >= tl + W + 15 of the
interface specification; the last table read of the frame is issued at the end of
tl + W + 16.

Per-frame values
~~~~~~~~~~~~~~~~

At an accepted frame start the ingress takes W and H, the configuration unit copies
the emissivity factor, the tracker enable and MONITOR into frame registers, and the tracker
sets the frame's shift. Each stage that uses a per-frame value copies it from the frame
register when the frame's first pixel (or first output pixel) reaches it. A frame
register changes only at the next accepted start, at least W + 24 cycles later, after
the previous frame's first output pixel has passed every stage.

Monitor mode
~~~~~~~~~~~~

Monitor mode came with release 1.3 as a metal-only change and is part of the RTL from
release 2.0. The configuration unit holds MONITOR in a pending register
(``pending_monitor``), written with CONTROL, and a frame register (``frame_monitor``), loaded at
the accepted start. Both reset to 0 through their D logic, as every register of the unit
does.

- The ingress gives ``frame_monitor_end`` at the end of a complete frame that is not flagged
  FRAMING, with tracker enable 0 and MONITOR 1. The tracker's phases then start as they do
  for ``frame_update``, so the peak is known once the lanes are scanned (phase 15 with nine
  lanes) and the report comes at tl + 31.
- The report registers keep the shift (``report_hold``) at the end of every frame that
  doesn't update and at the update phase of a monitor frame. The second report of a monitor
  frame carries its peak lane, and the egress still issues the status word at tl + 36.
- The update phase tells a monitor frame from an updating one by the frame's tracker enable.
  That register changes only at the next accepted start, no earlier than tl + 257, while the
  update phase is tl + 30, so the two never overlap.

Line buffers
~~~~~~~~~~~~

The band B macro (256 x 32) holds, per column position, the corrected samples of the
two previous rows and one metadata bit (received pixel) of the newer row; the band A
macro (256 x 16) holds the previous row's corrected band A. The position pointer counts
slots modulo W and restarts at every accepted frame start. A position is read in the
slot before it is written, so no port reads and writes one address in the same cycle.
Three column registers form the 3 x 3 window, and the replacement rules of the interface
specification are applied on their outputs.

Status word
~~~~~~~~~~~

The ingress closes a frame's record (SHORT, FRAMING, GAP, DROP, frame number) at its end,
at tl + 2, and the tracker reports the update (or the unchanged shift and peak lane 15) by
tl + 34. A monitor frame is reported twice, with peak lane 15 at its end and with its peak at
tl + 31, both times with the unchanged shift. The egress issues the status word at tl + 36, a fixed time after the last pixel,
so one record is enough: the next frame cannot end before tl + 258. Because the status no
longer waits for the last line's results, a frame's status word always leaves within
W x H + 35 cycles of its first pixel, 4,131 cycles at 4,096 pixels (8,227 at 8,192 pixels in
crepe_tip_8k), whatever the width.

The last flush slot of a frame only completes the window of its last pixel, whose right
column and bottom row are replaced, so it touches no line-buffer entry; at W = 256 and the
minimum gap it carries the next frame's first pixel.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Contents
   * - ``u_map`` banks 0 to 3, crepe_tip
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - 784.48 x 336.46
     - dark A [11:0], gain A [27:12], dark B [39:28], gain B [55:40]; bank = index[11:10]
   * - ``u_map`` banks 0 to 3, crepe_tip_8k
     - RM_IHPSG13_1P_2048x64_c2_bm_bist
     - 784.48 x 626.70
     - fields as crepe_tip's; bank = index[1:0], word = index[12:2]
   * - ``u_planck`` table
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 416.64 x 118.78
     - temperature [15:0], slope [31:16]
   * - ``u_linebuf`` band B lines
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - newer row [13:0], older row [27:14], received bit [28]
   * - ``u_linebuf`` band A delay
     - RM_IHPSG13_2P_256x16_c2_bm_bist
     - 419.95 x 136.97
     - previous row [13:0]

The other three memories are the same in both blocks. Each macro sits behind a wrapper
(``tip_sram_*``, ``tip_sram_1p_2048x64`` for the derivative's banks) that registers address,
data, bit mask and enables, ties the BIST pins off and A_DLY/B_DLY to 1. Field writes use the
bit mask, so no write reads the word first. The address and data registers have no reset; the
enables are cleared by the synchronous reset.

Speed grades
------------

From release 2.0 one layout serves two grades of crepe_tip. Each grade has its own sign-off
configuration, design description and mode constraints, and both keep the corners, the 5 % OCV,
the uncertainties (0.3 ns setup, 0.05 ns hold) and the port budgets in ns, since the neighbours'
delays do not shrink with the clock.

.. list-table::
   :header-rows: 1

   * - grade
     - ``clk`` in func / shift
     - ``rst_n`` bound
     - power on the workload at typical
     - clock network at typical
   * - 100 MHz
     - 10 ns / 40 ns
     - 10 ns
     - at most 32.0 mW
     - at most 4.83 mW
   * - 125 MHz
     - 8 ns / 40 ns
     - 8 ns
     - at most 40.0 mW
     - at most 6.04 mW

The layout is closed at 8 ns under the 125 MHz grade's constraints. Hold does not depend on the
period and the port budgets are the same in ns, so the 100 MHz grade is signed off on the same
layout with its own constraints. Each grade's bench runs the clock at its own period, so each
measures power at its own clock.

No RTL change was needed for 8 ns (run place-2). Synthesized at 10 ns and timed at 8 ns, the
tracker's lanes and divider, the ratio and registration missed by 0.3 to 0.42 ns at placement.
Synthesized and placed at 8 ns, every stage but the map's SRAM read keeps at least 0.43 ns, and
the read is met once the SRAMs' clock leads the registers (section Clocks, reset and test). No
logic moved between stages and no stage was added. The tracker's frame-end budget is three
cycles, from its report at tl + 31 to tl + 34, when the egress needs it for the status word at
tl + 36. None of the three is spent, and all stay spare.

Clocks, reset and test
----------------------

There is one clock, ``clk``. Clock gates (``tip_clock_gate``, cell sg13g2_slgcp_1) enable
the datapath register banks on their valid, the tracker lanes on their window valid and
the configuration banks on their write enable; their test enable is ``scan_en``. A gate in
front of registers that have a reset is held open while the reset is asserted, so a gate
never hides a reset.

``rst_n`` clears the two flip-flops of the synchronizer (``tip_reset_sync``)
asynchronously. The synchronizer feeds a root register, and each unit registers the root
once more for its own flip-flops, which are all reset synchronously. Every register is
therefore cleared at a clock edge, in a timed path, so a reset that arrives during a table
write either lets the write finish in full or stops it at the write register: no address,
data or enable can be caught half-cleared. The wrapper address and data registers have no reset
and load every cycle; the macro ignores them while its enable register, which reset clears,
is 0. The first-word registers have no reset either, but take a write only while the unit
reset is released, so they always agree with the bank. With ``test_mode`` = 1 the synchronizer is
bypassed. The reset tree's depth (synchronizer 2, root 1, unit 1) sets the interface's
reset figures: outputs stop from the third cycle after the fall, and the first word is
accepted four cycles after the cycle of the rise.

Clock distribution: ``clk`` enters on the west edge. A trunk of nine sg13g2_buf_16, 200 um
apart along the map's channel, carries it to the centroid of the clock sinks (x = 1,599 um on
route-7), where the register tree starts; the tree balances every register and clock gate. The
SRAMs are not in that tree. A spine of six sg13g2_buf_8, 500 um apart, runs from the clock pin
along the channel, and a sg13g2_buf_8 between the spine and each SRAM drives its clock pins (both
ports of a two-port SRAM). The SRAMs therefore lead the registers on purpose, the map banks (west)
most and the Planck table (east) least. Every SRAM input comes from a register clocked on the
same edge, and with balanced clocks each input's hold time, less the data path's own delay and
with the 50 ps hold uncertainty, leaves the deficit below (worst pin of each SRAM, placed design,
ideal clocks). The lead must cover that deficit, the ECO's 50 ps margin and the 5 % derates on
both clock paths (5 % of the two latencies added). On the tries of route-5 the repair put hold
buffers at the pins of every SRAM that led by less than about 0.45 ns at fast, so that figure,
not the 0.29 to 0.38 ns below, is the working bar at fast.

At 8 ns the trunk's repeaters stand 200 um apart, not 300 um. The three more repeaters delay
every register alike, so they add no skew and, on the path that every register shares, no OCV,
and they raise each SRAM's lead by about 0.25 ns at slow. The tree's own insertion moved by
0.35 ns from one placement to the next, and with 300 um the Planck table and the line buffer led
by only 0.37 and 0.42 ns at fast on one of them (run route-5). The spine takes buf_8 rather than
buf_16, which saved 64 uW of clock power at 125 MHz.

.. list-table:: Lead needed and lead built, ns (lead from run route-7)
   :header-rows: 1

   * - SRAM
     - deficit, fast / slow
     - needed, fast / slow
     - lead, fast / slow
   * - map banks 0 to 3
     - 0.28 / 0.67
     - 0.38 / 0.85
     - 0.778 to 0.941 / 1.756 to 2.145
   * - line buffer (band B lines)
     - 0.24 / 0.59
     - 0.36 / 0.80
     - 0.599 / 1.331
   * - band A delay
     - 0.17 / 0.36
     - 0.29 / 0.57
     - 0.601 / 1.335
   * - Planck table
     - 0.22 / 0.50
     - 0.34 / 0.72
     - 0.547 / 1.205

The fast corner binds: the lead shrinks more from slow to fast than the hold times do. The lead
costs only setup into the SRAM inputs, which keep at least 2.642 ns at slow (run route-7), and
the read paths gain it. No port path starts or ends at an SRAM, so the lead does not reach the
port budgets, which count from the registers' mean clock arrival. The chip's metal fill slows
every path a little. It slows the register tree more than the spine, so the paths between an
SRAM and a register move most. The map's read paths lose the most, 59.4 ps of hold at slow on
route-7 (79.0 ps on route-5), and keep 4.63 ns, while paths into the SRAMs gain hold and lose
setup.
Starting the spine on the trunk kept fill under 50 ps, but the lead then shrank with the tree,
and the SRAM pins took hold buffers. Run route-5 gives the tries.

Clock routing rules: after the tree is built every clock net gets a non-default rule by its
level.

.. list-table:: Clock routing rules
   :header-rows: 1

   * - level
     - nets
     - rule
   * - trunk
     - ``clk`` and the trunk's repeater outputs
     - twice the width and twice the spacing (``CLOCK_WIDE``)
   * - SRAM spine and taps
     - the spine's repeater outputs and each SRAM's clock net
     - twice the spacing (``CLOCK_SPACED``)
   * - branch
     - the rest of the tree above the leaves, clock gate outputs included
     - twice the spacing
   * - leaf
     - nets that reach register clock pins
     - twice the spacing

The leaves take the spacing rule too, because global routing uses only about 16 % of the tracks
and fill took slightly less hold with it in a trial (60 ps against 63 ps at slow, run route-4,
tries D and E). The
integration notes give the net counts (section Clock).

Repair and ECO: the repair after the tree mends setup only. Hold is repaired after global
routing to a margin of 50 ps, and the ECO mends what routing leaves. The ECO times each mode
under its own constraints, read after the routed parasitics so that the port budgets count from
the routed tree, and aims at 50 ps of hold and, at 8 ns, at 0.05 ns (function) and 3.70 ns
(shift) of setup. After routing the ECO timer reads 0.682 ns in function mode and 4.598 ns in
shift mode (run route-7), so both aims stay well below. No delay cell sits at an SRAM pin, and
the layout has 24 hold buffers, 23 of them at port registers and one on a scan data input (run
route-7).

Scan: after the floorplan every flip-flop becomes sg13g2_sdfrbp_1, and eight chains of
about equal length are stitched by placement from ``scan_in`` to ``scan_out`` on the west
edge. No chain ends on a synchronizer stage. Shift runs at 25 MHz. Since only the
synchronizer has an asynchronous reset, no shifted value can reset another register. The spare
flip-flops are added after the chains are stitched and stay off them (section Floorplan). A
metal-only change that uses one splices it into a chain.

Registers with high fanout (the unit reset registers, the frame's shift weights, the
emissivity factor, the stream valid, the tracker's centre sample and the map bank select)
are cloned after global placement, by location, until no register drives more than 24
loads counted through buffers and inverters. The synchronizer's stages and the root register,
which take ``rst_n``'s events, are never cloned, because two copies could take its fall in
different cycles. The root drives 20 loads on route-7.

Floorplan
---------

The block is a 4:1 strip with data flowing west to east, the input on the north edge and the
output on the south edge. Figures are from the first placement (run place-1 in runs/).

- Core: standard cells with scan (421,380 um2 at synth-1) plus macros (1,259,060 um2) over the
  starting utilisation of 54 % give 3,111,926 um2; at 4:1 and on the row and site grids this is
  233 rows of 3.78 um by 7,361 sites of 0.48 um, 3,533.28 x 880.74 um. The die adds 9.60 um east
  and west and 7.56 um north and south: 3,552.48 x 895.86 um.
- West, map: banks 0 and 1 on the north edge (R0, pins facing south), banks 2 and 3 under them on
  the south edge (MX, pins facing north). Every SRAM has its signal pins on its bottom edge in
  Metal2. The channel between the rows of banks is 204.1 um, of which 124.1 um is open to cells
  between the pin-side keep-outs. Ingress, configuration, the capture registers, the bank mux and
  both corrections sit in it. The input pins sit in the 59.84 um gap between banks 0 and 1.
- Middle, alignment: the band B line buffer on the north edge (R0) and the band A delay on the
  south edge (MX), pins facing each other, with registration and the tracker between and east
  of them.
- East, ratio and output: divider and emissivity product, the Planck table on the south edge
  (MX), and the output pins on the south edge east of it beside the egress.
- West edge: clk, rst_n, test_mode, scan_en, scan_in and scan_out. The reset synchronizer, its
  root register and the gates in front of them are moved beside rst_n after global placement.
  Placed by their loads they sat 1.7 mm east of the pin, and the 10 ns bound from rst_n was
  shift mode's worst path at 5.29 ns of slack (run route-4, try D). Beside the pin it keeps
  4.587 ns against the 125 MHz grade's 8 ns bound and 6.587 ns against the 100 MHz grade's 10 ns
  (run route-7), and the root's output reaches the unit resets on a path of a whole period. The
  buffer that rst_n drives moves with them and is kept (sg13g2_buf_8, dont_touch), so the port
  keeps its input buffer through the repair after the tree.
- Spare cells: clusters of 13 gates and a scan flip-flop with five tie cells are placed after
  global placement and legalised at once. Their sites are k-means centres of the occupied 20 um
  bins of the placed logic, with more sites for outlying bins, so that every occupied bin lies
  within 115 um (Manhattan) of a cluster. They are locked and dont_touch, with their nets. Route-7
  has 113 clusters, which take 27,884 um2 (0.90 % of the core). Every input is tied, every output
  is open, and the flip-flop's clock is tied low and its reset held inactive. The integration
  notes give the mix and the map (section Spare cells).

  A change leaves clusters with used spares, which no longer count as complete. Each function is
  therefore held to a bar of its own: every placed cell must lie within the bar of a free spare
  of that function, in Manhattan distance between cell centres, because the wires run in x and
  y. The bars come from the setup that a later change can spend. A spare d um from the change
  adds two wires of about d um, one from the net's driver to the spare and one from the spare
  back to the loads.

  At 8 ns the arithmetic of the pixel path and the tracker keeps little setup: the lanes'
  products and sums, the registration's products, the ratio's divider and product, the
  correction's multiply, the tracker's divider and comparisons and the egress's interpolation
  sum keep 0.22 to 0.99 ns at slow (run route-5). A metal change inside such a stage is timed
  on the changed layout and uses a spare of the nearest cluster; the bars do not cover it.
  Every other stage (configuration, ingress, control and status, the frame registers, the
  addressing of the map, line buffers and Planck table, the scan ports) keeps at least 1.0 ns,
  or 0.95 ns before the late derate of 1.05, and the bars are read for 0.95 ns.

  We take the driver to be ``sg13g2_o21ai_1``, the weakest spare and the design's most used
  gate, with four loads (12 fF), a 0.17 ns slew at its input and the flow's signal wire of
  2.07 ohm and 0.194 fF per um at slow (0.173 fF scaled by 1.12). Each wire is an Elmore pi
  load on the cell that drives it, and the slower slew at its far end is taken through the
  next cell's tables, the worse of rise and fall at each stage. Each spare drives the wire back
  with its own output, so the bar differs by function, and the stronger cells reach farther.
  The flip-flop ends the path, so only the wire into ``D`` counts, with the setup time that its
  slower slew adds; its clock joins the nearest leaf net of the tree, and that wire is timed
  with the changed layout. ``scripts/spare_bars.py`` reads the cost from the kit's slow Liberty
  and gives each bar, rounded down to 10 um. For 1.27 ns, the setup that every function path
  kept at 10 ns, it gives release 1.3's bars exactly (200 um for ``oai21`` to 450 um for
  ``dff``). Every slew stays under 1.2 ns, inside the Liberty's limit of 2.5 ns.

  .. list-table:: Reach of a free spare at 8 ns (``scripts/spare_bars.py --budget 0.95``)
     :header-rows: 1

     * - function
       - cell
       - bar (um)
     * - ``oai21``
       - ``sg13g2_o21ai_1``
       - 140
     * - ``xor2``, ``xnor2``
       - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
       - 150
     * - ``nor2``
       - ``sg13g2_nor2_1``
       - 160
     * - ``nand2``
       - ``sg13g2_nand2_1``
       - 170
     * - ``mux2``
       - ``sg13g2_mux2_1``
       - 190
     * - ``inv``, ``ao21``
       - ``sg13g2_inv_1``, ``sg13g2_a21o_1``
       - 200
     * - ``buf2``
       - ``sg13g2_buf_2``
       - 250
     * - ``buf8``
       - ``sg13g2_buf_8``
       - 270
     * - ``dff``
       - ``sg13g2_sdfrbp_1``
       - 330

  The smallest bar, the o21ai's 140 um, sets the cluster spacing: every occupied bin of the
  placed logic lies within 115 um (Manhattan) of a cluster's site, which leaves 25 um for the
  cluster's own extent and legalisation. ``make spare-cells`` holds the final layout to the
  bars, and ``make spare-cells-trial`` shows the reading failing with the o21ai's bar at 60 um.

  A used spare may leave no input open. An input that a change leaves on a tie is reported,
  because the change may mean it (a ``nor2`` with one input low is an inverter), and a used
  flip-flop keeps its reset on the tie.
- Keep-outs: 10 um on a macro's sides without pins (two rows plus the wide-metal spacing of
  Metal2 and Metal3, rounded up) and 40 um on its pin side, where about eight wires of each
  18.24 um register column turn from Metal2 onto Metal3 or Metal5; the 40 um depth is the
  kit's measured figure for facing pin edges, and every layout since route-1 was routed with it.
- Signals route on Metal2 to Metal5. The SRAMs block Metal1 to Metal4, so only Metal5 crosses
  them.

Floorplan of crepe_tip_8k
~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative keeps crepe_tip's arrangement and data flow, in an outline that its taller map
sets. Figures are from its first synthesis and placement (run place-3).

- Core height: the two rows of 2048-word banks (626.70 um each) and a channel as wide as
  crepe_tip's (207.8 um with the halos and pin-side keep-outs) need 1,461.2 um, and the row grid
  of 3.78 um gives 386 rows, 1,459.08 um. The channel is then 205.7 um.
- Core width: standard cells with scan (436,674 um2) plus macros (2,169,810 um2) over the
  starting utilisation of 54 % give 4,826,823 um2, and over 1,459.08 um that is 3,308.1 um, so
  6,892 sites of 0.48 um, 3,308.16 um. The starting utilisation is then 54.00 %, which
  ``make start-utilisation`` holds to 53.5 to 54.5 % in CI.
- Die: 9.60 um east and west and 7.56 um north and south, as crepe_tip, so 3,327.36 x
  1,474.20 um, 4,905,114 um2, inside the specification's band of 4,800,000 to 5,000,000 um2. The
  block is 2.26:1, not 4:1, because the map's macros fix its height.
- West, map: banks 0 and 1 on the north edge (R0), banks 2 and 3 under them on the south edge
  (MX), and the input pins in the 60 um gap between banks 0 and 1, as in crepe_tip. The map
  takes 1,629 um of the width.
- East of the map, crepe_tip's order: the band B line buffer on the north edge 150 um east of the
  map, the band A delay under its middle on the south edge, and the Planck table on the south
  edge 400 um from the east end, with the output pins centred in the strip east of it. A trial
  with both line-buffer macros on the two sides of the map's channel, extending it east, placed
  worse (run place-3), so the edges were kept.
- Pins: crepe_tip's names, and their order and pitch along each edge from release 1.3's
  abstract. The 20 west pins are centred on the channel.
- Spare cells: the same clusters as crepe_tip's, with reach bars derived by the same rule from
  the derivative's own slack. On its first routed layout (run route-6, try 1) the arithmetic
  stages kept 0.95 to 1.19 ns at slow, and every other stage at least 1.221 ns (the scan_out
  port), or 1.16 ns before the late derate of 1.05. ``scripts/spare_bars.py --budget 1.16``
  then gives the bars below, and the o21ai's 180 um sets the cluster reach at 155 um, which
  leaves 25 um for the cluster's extent and legalisation as in crepe_tip. A complete cluster
  must lie within the o21ai's bar of every placed cell.

  .. list-table:: Reach of a free spare in crepe_tip_8k (``--budget 1.16``)
     :header-rows: 1

     * - function
       - bar (um)
     * - ``oai21``
       - 180
     * - ``xor2``, ``xnor2``
       - 190
     * - ``nor2``
       - 200
     * - ``nand2``
       - 220
     * - ``inv``, ``mux2``
       - 250
     * - ``ao21``
       - 260
     * - ``buf2``
       - 320
     * - ``buf8``
       - 340
     * - ``dff``
       - 410

Clock and power grid of crepe_tip_8k
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's clock is built as crepe_tip's, for its own outline, with these targets:

.. list-table::
   :header-rows: 1

   * - target
     - bar
     - layout of run route-7
   * - insertion at slow, from the clock pin
     - at most 3.0 ns, the trunk reaching the registers' centroid 1.6 mm from the west edge
     - 2.416 to 2.654 ns
   * - register spread at slow
     - at most 266 ps
     - 237 ps
   * - clock network at typical, 125 MHz workload
     - at most 6.5 mW
     - 6.07 mW
   * - SRAM leads over the registers' mean
     - at least 0.85 ns at slow and 0.45 ns at fast for hold, under about 5 ns for input setup,
       no delay cell at an SRAM pin
     - 1.122 to 2.087 ns at slow, 0.503 to 0.901 ns at fast, no delay cell at an SRAM pin
   * - routing rule
     - on every clock net
     - 892 nets, none off its level's rule

The trunk keeps nine sg13g2_buf_16 at 200 um and ends at x = 1,564 um on route-7, and the SRAM
spine keeps six sg13g2_buf_8 at 500 um, to x = 2,750 um, both along the map's channel. The
spine's last station and the Planck table's tap stand in the east part of the core away from
the logic, so the bins of the spine's stations and of the taps count as occupied when the spare
clusters are sited (``SPARE_COVER_SPINE``, section Floorplan of crepe_tip_8k).

The grid is crepe_tip's. Its straps do not depend on the core's height: the TopMetal1 straps run
the full height and the chip's TopMetal2 feeds them along their length, and the drop is set by
the Metal1 rails and Metal5 straps between them, whose pitch is unchanged. The power density is
lower than crepe_tip's (about 39 mW over 4.83 mm2 against 38 mW over 3.11 mm2), so the drop
scales down from crepe_tip's 0.045 % to about 0.035 %, far inside the specification's 3 % per
rail. The project's report gave 0.054 % (VDD 0.457 mV, VSS 0.645 mV) at typical on the layout of
run route-7, above that estimate and above crepe_tip's 0.048 %, though still far inside the 3 %.
Why VSS drops more than VDD there was not looked into.

Power grid
~~~~~~~~~~

The block's supply pins are full-height TopMetal1 straps, 6 um wide at 120 um pitch per net.
Each SRAM has Metal5 straps, 1.8 um wide at 40 um pitch, that join its Metal4 supply pins to
TopMetal1; they take 9 % of the Metal5 over the SRAMs. Metal1 rails follow the rows and reach
TopMetal1 through via stacks. Nothing is drawn on TopMetal2. With an estimated 60 mW (41.8 mW at
the typical corner with an input activity of 0.1, plus an allowance for the clock tree) the
estimated static drop is below 0.2 mV per rail, against the specification's 3 % (36 mV), so the
strap sizes are set by current density and by the Metal5 left for signals. The Metal5 straps
across the cell rows form a grid of their own, 1.8 um wide, VSS and VDD five rows apart at a pitch
of 20 rows (75.6 um), midway between rails, because in the rail grid the generator could not
repair the rails beneath them (PDN-0179; run route-1). The static drop on release 2.1's layout is
at most 0.048 % at 125 MHz and 0.039 % at 100 MHz over the three corners (run route-7).

RTL freeze
----------

The RTL is frozen from the commit that adds this section. The first whole sign-off run on the
routed layout (run route-1) called for no RTL change, so the freeze takes the RTL as it was
routed. The outline is fixed with it:

.. list-table::
   :header-rows: 1

   * - item
     - width (um)
     - height (um)
     - area (um2)
   * - die
     - 3,552.48
     - 895.86
     - 3,182,525 (die_area_um2)
   * - core
     - 3,533.28
     - 880.74
     - 3,111,901

The core is the 54 % starting utilisation of the first synthesis at 4:1 (section Floorplan);
the die adds 9.60 um east and west and 7.56 um north and south. From here on an RTL change
needs a reason from a report, a review or a failing test, recorded in runs/.

Release 2.0's RTL is release 1.3's RTL with monitor mode in it, which release 1.3 made in metal.
Placed at 8 ns, it met the freeze bar of -0.4 ns with -0.315 ns at the map's SRAM read, whose
lead comes with the tree (run place-2). It is frozen for release 2.0 from the commit of that run
record, with the outline above and release 1.3's pins and pin order.

The derivative's RTL is frozen from the commit of its run record place-3, with the outline of
section Floorplan of crepe_tip_8k. Placed at 8 ns under its functional constraints, with scan
flip-flops, clock gates, OCV and uncertainty, every stage kept at least 0.863 ns against the
freeze bar of -0.4 ns, so no RTL change and no stage were needed, and the tracker's three spare
frame-end cycles stay spare.

.. list-table::
   :header-rows: 1

   * - item
     - width (um)
     - height (um)
     - area (um2)
   * - die
     - 3,327.36
     - 1,474.20
     - 4,905,114 (die_area_um2)
   * - core
     - 3,308.16
     - 1,459.08
     - 4,826,870

After both freezes the tracker's fit on an axis on which the peak is not offset changed the RTL
of both blocks (section Units and pipeline), for the failing bench case recorded in run
bench-5. It adds no stage and no cycle, and the update is still done by tl + 34.
