proof-1: the formal proof of the derivative's map unit
======================================================

The derivative's constraints give the paths from the map banks' read data to their capture
registers two cycles for setup. That is safe only if no bank is accessed in the cycle after an
access to it, by a read or a write, and if a capture register loads only at the second edge after
its bank's read. ``tb/map_proof/`` proves both for the map unit ``tip_map`` under ``TIP_8K``, and
``make map-proof`` runs it (in CI).

Set-up
------

- SymbiYosys reads the RTL with Yosys's read_slang and ``-DTIP_8K``, with the map unit under a
  harness (``map_proof.sv``) and ``multiclock on`` for the latch clock gates.
- Each bank macro is a stand-in (``formal_cells.sv``), not a black box, so that the proof can tell
  which read a capture register took. It gives its bank number and word address from the second
  edge after a read, is free (unknown) from an access until the next edge has passed, and also
  goes unknown after a write, which is stricter than the kit's model. It holds no memory contents,
  so word values are not proved.
- Task ``proof``: abc pdr with aigsmt z3 (the first-word checks compare 56-bit words, so no
  Yices). Task ``reach``: smtbmc z3, covers to depth 30.

The properties are the six assertions of the map unit (derivative only) and two of the harness:

.. list-table::
   :header-rows: 1

   * - check
     - kind
   * - a frame starts at pixel index 0
     - input rule, assumed in the proof, asserted in every bench run
   * - a pixel that is no frame start follows one in the cycle before, with index + 1
     - input rule, assumed and asserted
   * - no map write in a pixel's cycle or the cycle after one
     - input rule, assumed and asserted
   * - map writes in consecutive cycles have consecutive pixel indices
     - input rule, assumed and asserted
   * - no bank macro is enabled in two consecutive cycles
     - proved, and asserted in every bench run
   * - a capture register's enable is high only two cycles after its bank's macro read
     - proved, and asserted in every bench run
   * - pixels 0 to 4 of a frame take first-word registers 0 to 4
     - proved (harness)
   * - from pixel 5 on, each pixel's word is its own bank's and word address's
     - proved (harness)

The input rules hold by the ingress and the configuration unit (block specification, Map of
crepe_tip_8k); the proof takes them as assumptions, each with its reason in ``map_proof.sv``, and
the map unit asserts them in every bench run of the derivative, so a bench that broke one would
fail. The proof starts in reset.

Results
-------

::

   map_proof proof  PASS  exit   0   146 s  ok
   map_proof reach  PASS  exit   0     5 s  ok
   2 passed, 0 failed

The covers reached a write to pixel 4 followed by an idle cycle and a frame start, a frame's sixth
pixel, and a write two cycles after a frame's last pixel. ``run_proof.sh`` fails on any verdict
but PASS, a non-zero exit or its time-out (1,800 s for the proof).

Seen to fail
------------

Copies of the map unit with one fault each, in a scratch folder, not committed:

.. list-table::
   :header-rows: 1

   * - bad copy
     - failing check
     - trace step
   * - read issued one cycle later (pixel + 3)
     - harness word check
     - 15
   * - capture enable one cycle early
     - capture two cycles after the read
     - 9
   * - read issued while pixel 0 is in s1 (four first-word registers, finding K-1)
     - no bank access in consecutive cycles
     - 9

Steps count half clock periods at most, since the clock is free in multiclock mode. In the bench,
the early capture and the read with pixel 0 trip the same assertions (run bench-4); the
scoreboard alone can't see an early capture, because the kit's model has no 9 ns delay.

Not covered: the contents of the words (the stand-in has none; the bench checks every word), and
the unit's behaviour while its reset is asserted, when the inputs are free and the assertions
are off.
