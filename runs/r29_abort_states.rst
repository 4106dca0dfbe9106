r29 ABORT in each controller state on the patched RTL
=====================================================

The ABORT fix (``eco/abort_fix.patch``) makes each bin take its valid flag
as ``ev_valid && run``, so an event that leaves the window at the edge at
which an ABORT drops run is discarded rather than binned by the compare of
the slot before it. This record runs a testbench of the whole block on the
patched RTL (``build/fix/design.json``, written by ``make fix-rtl``) and,
for comparison, on the released RTL of ``design.json``. The bench takes the
controller into each state of the interface description (section 9.1),
writes ABORT, and reads STATUS and the four counters before the ABORT,
after it, after the START that follows and after the frames of that
acquisition. The command is::

    make abort-states

which runs ``bash tests/abort_states/run.sh build/abort_states
build/fix/design.json`` (``tests/abort_states.mk``). Each design is built
with ``verilator --binary --timing`` from the project root and run with
random power-up values (seed 7). The whole target took 1 min 45 s to
1 min 57 s in four runs, of which each simulation took about 2 s and each
build about 35 s.

**Result: the patched RTL passes in every state.** The released RTL gives
the same figures everywhere except at one point of the ABORT sweep in
acquire, where it adds an event in range to RANGE_COUNT.

1 Testbench
-----------

``tests/abort_states/abort_states_tb.sv`` drives only the ports of ``evp``
(APB and pixel stream) with the macro models of ``tb/models``, at a
core_clk period of 9.765625 ns and a pclk period of 40 ns. Every table word
has unity gain and zero offset. The settings are FRAMES 2, MODE 0,
CM_THRESHOLD and SHARE_THRESHOLD 0x7FFF, HIT_THRESHOLD 1000 and the edges
500 to 4500 in steps of 500. Pixels are 100 except for the peaks listed
below, whose energies the bench derives from the row mean of the
specification (section 3.2).

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 12 12 36

   * - Frame
     - Pixel (row, column)
     - Sample
     - Row mean
     - Energy
     - Outcome
   * - full
     - (12, 3)
     - 3000
     - 191
     - 2809
     - bin 4
   * - full
     - (15, 20)
     - 1800
     - 153
     - 1647
     - bin 2
   * - full
     - (20, 9)
     - 4200
     - 228
     - 3972
     - bin 6
   * - full
     - (25, 30)
     - 7000
     - 316
     - 6684
     - out of range
   * - cut
     - (2, 13)
     - 2200
     - 166
     - 2034
     - bin 3
   * - cut
     - (5, 5)
     - 2600
     -
     -
     - not counted, row 6 is cut
   * - single
     - (1, 3)
     - 3000
     - 191
     - 2809
     - bin 4

The cut frame has pix_valid low at group (6, 1) and ends there as partial.
The reference acquisition sends a full frame and then a cut frame from 700
cycles after the START write, so it ends with FRAME_COUNT 2, PARTIAL_COUNT 1,
EVENT_COUNT 4, RANGE_COUNT 1 and STATUS 0x30 (DONE and FORMAT_ERROR). Its
4,096 readout words are compared one by one with the histogram of those
four events.

The states are reached as listed below. The cycle at which the core took
each ABORT was read once from a copy of the bench that traces the
controller, and the bench itself sees only STATUS.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - State
     - Reached by
     - ABORT taken
   * - Idle
     - the end of the reference acquisition, DONE and FORMAT_ERROR set
     - 294 cycles into idle
   * - Clear
     - START, then the counters and STATUS
     - 146 of 512 cycles
   * - Acquire
     - START and one full frame, the second tagged frame withheld
     - 589 cycles into acquire
   * - Drain
     - START, a full frame and a flat one without peaks
     - 51 of 96 cycles
   * - Readout
     - the reference acquisition, after 256 words have been accepted
     - 397 cycles into readout

Drain is too short for five APB reads, so the counters are read during the
flat last frame, which adds no event, and STATUS early in drain. In every
other state STATUS is read last, and ABORT is written right after it.

After each ABORT the bench checks that STATUS shows idle without BUSY, that
DONE keeps its value in idle and is clear elsewhere, and that FORMAT_ERROR
keeps its value. It then sends a full frame while idle and checks that the
four counters still equal their values before the ABORT and that no readout
word came, except for the closing word in readout. The START that follows
must read all four counters as 0 with STATUS 0x03, and the reference
acquisition must then give its figures and its packet exactly.

A sweep then moves the single frame over 81 offsets, one cycle apart,
against an ABORT written 800 cycles after each START. Each START is written
at the same phase of the two clocks (1,000 pclk cycles are 4,096 core_clk
cycles), so only the frame moves. At each offset the event may be counted or
dropped, RANGE_COUNT must read 0 and FRAME_COUNT 1, and once the event is
dropped it must stay dropped at every later offset.

2 Results on the patched RTL
----------------------------

The counters in each state are listed below as FRAME_COUNT / PARTIAL_COUNT /
EVENT_COUNT / RANGE_COUNT, with STATUS in hexadecimal.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - State
     - Before ABORT
     - After ABORT
     - After START
     - After the frames
   * - Idle
     - 0x30, 2 / 1 / 4 / 1
     - 0x30, 2 / 1 / 4 / 1
     - 0x03, 0 / 0 / 0 / 0
     - 0x30, 2 / 1 / 4 / 1
   * - Clear
     - 0x03, 0 / 0 / 0 / 0
     - 0x00, 0 / 0 / 0 / 0
     - 0x03, 0 / 0 / 0 / 0
     - 0x30, 2 / 1 / 4 / 1
   * - Acquire
     - 0x05, 1 / 0 / 3 / 1
     - 0x00, 1 / 0 / 3 / 1
     - 0x03, 0 / 0 / 0 / 0
     - 0x30, 2 / 1 / 4 / 1
   * - Drain
     - 0x07, 2 / 0 / 3 / 1
     - 0x00, 2 / 0 / 3 / 1
     - 0x03, 0 / 0 / 0 / 0
     - 0x30, 2 / 1 / 4 / 1
   * - Readout
     - 0x29, 2 / 1 / 4 / 1
     - 0x20, 2 / 1 / 4 / 1
     - 0x03, 0 / 0 / 0 / 0
     - 0x30, 2 / 1 / 4 / 1
   * - Acquire, sweep
     -
     - 0x00, 1 / 0 / 1 / 0 or 1 / 0 / 0 / 0
     - 0x03, 0 / 0 / 0 / 0
     - 0x30, 2 / 1 / 4 / 1

The aborted packet in readout ended after 393 words, the last of them the
closing word with ro_data 0 and ro_last, and its 392 histogram words matched
the reference. No readout word followed the ABORT in drain. The ABORT in
clear was taken after about 146 of the 512 words of each bank, so three of
the four words that held counts from the previous acquisition (words 194,
249 and 327) lay beyond the cleared part. The next packet held the new
counts only, which shows that the next START cleared them again. The run
ends::

    SWEEP counted at offsets 0 to 60, dropped from 61 to 80
    BENCH PASS

3 Comparison with the released RTL
----------------------------------

The released RTL gives the figures of section 2 in every state. In the sweep
it differs at offset 61 only, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Offset
     - Patched RTL (EVENT_COUNT, RANGE_COUNT)
     - Released RTL (EVENT_COUNT, RANGE_COUNT)
   * - 59, 60
     - 1, 0
     - 1, 0
   * - 61
     - 0, 0
     - 0, 1
   * - 62 to 80
     - 0, 0
     - 0, 0

At offset 61 the event of lane 3 leaves the window at the edge at which run
falls. The traced copy shows ev_valid high with energy 2809 in that cycle,
and in the next one compare_valid high with the compare register still at
000000000, the result of the slot before, which lies below EDGE 0. The bin
then raises out_of_range, and the released RTL fails::

    BENCH FAIL sweep 61: counters 00   1   0   0   1 for one frame with one event in range
    BENCH FAIL 1 errors

This is the weakness that the fix removes (interface description,
section 9.1, erratum E-1 in section 12). In the patched RTL compare_valid
stays low and the event is dropped. ``run.sh`` requires the released RTL to
fail, and in the sweep only, so that the bench is seen to reach that edge.

4 Bad inputs
------------

``run.sh`` also builds a copy of the patched RTL whose controller ignores
ABORT in drain (``if (abort && state != DRAIN)`` in ``evp_control.sv``), and
requires it to fail. It fails with 9 errors, the first three in the drain
row::

    BENCH FAIL drain: STATUS 00000007 after ABORT, expected idle
    BENCH FAIL drain: counters 07   0   0   3   1 after ABORT, 07   2   0   3   1 before
    BENCH FAIL drain: 379 readout words after ABORT

A doctored expectation was tried once by hand. A copy of the bench that
expects FORMAT_ERROR to be cleared by ABORT (``after_abort.status[5] !=
1'b0`` in place of the comparison with the value before) was built on the
patched RTL in ``build/abort_states/doctored``, run with the same seed,
and failed in the idle and readout rows, the two in which FORMAT_ERROR was
set::

    BENCH FAIL idle: FORMAT_ERROR 1 after ABORT, 1 before
    BENCH FAIL readout: FORMAT_ERROR 1 after ABORT, 1 before
    BENCH FAIL 2 errors

5 Not covered
-------------

* Only RTL was run. The netlists of the fix were not simulated.
* The counters of the drain row are read during the last frame, not in
  drain, and that ABORT meets no event in flight. An ABORT in drain while
  the events of the last rows are still in the datapath was not tried.
* The sweep moves one event of one lane. Events of several lanes at the
  ABORT's edge, and the limit of about five cycles in section 9.1, cannot be
  told apart at the ports and were not checked.
* The readout was aborted with ro_ready held high. An ABORT while a word
  waits on a low ro_ready is left to the released bench (``+test=abort``).
* Only one phase of pclk against core_clk (pclk 7.3 ns after time 0) and
  one power-up seed were run in the target. Seeds 1 and 7, and registers
  at 0, were tried by hand on the patched RTL and passed.
* irq and IRQ_ENABLE were not exercised.
