=============================
Aberaeron-EVP Event Processor
=============================

---------------------
Interface Description
---------------------

1 Overview
==========

evp receives a pixel stream from the analog front end and sends histograms
on a readout stream to the readout serializer, both on core_clk (102.4 MHz).
Software reaches it through an APB3 slave with an interrupt on pclk, which
is asynchronous to core_clk. pclk runs at 25 MHz or slower, and the
latencies of section 5.2 hold at 25 MHz. Each domain has an active-low
asynchronous reset. The design itself is described in the specification
(doc/specification.rst), which also gives the port timing in its section 9.
This description holds for LANES = 8, the size that is built.

2 Ports
=======

The ports are listed below in the order of the module header. The edge is
the side of the block on which the pin is placed.

.. list-table::
   :header-rows: 1
   :widths: 16 8 6 12 12 46

   * - Port
     - Width
     - Dir
     - Clock
     - Edge
     - Function
   * - core_clk
     - 1
     - in
     -
     - top, centre
     - Core clock
   * - pclk
     - 1
     - in
     -
     - bottom
     - APB clock
   * - core_rst_n
     - 1
     - in
     - async
     - bottom
     - Core reset, active low
   * - presetn
     - 1
     - in
     - async
     - bottom
     - APB reset, active low
   * - pix_valid
     - 1
     - in
     - core_clk
     - top
     - A group is on pix_data
   * - pix_sof
     - 1
     - in
     - core_clk
     - top
     - First group of a frame
   * - pix_sor
     - 1
     - in
     - core_clk
     - top
     - First group of a row
   * - pix_data
     - 112
     - in
     - core_clk
     - top
     - Eight 14-bit unsigned samples, pixel i in bits 14i+13 to 14i
   * - ro_valid
     - 1
     - out
     - core_clk
     - bottom
     - A readout word is on offer
   * - ro_last
     - 1
     - out
     - core_clk
     - bottom
     - Last word of a packet
   * - ro_data
     - 32
     - out
     - core_clk
     - bottom
     - Readout word
   * - ro_ready
     - 1
     - in
     - core_clk
     - bottom
     - The serializer accepts the word
   * - psel, penable, pwrite
     - 1 each
     - in
     - pclk
     - bottom
     - APB3 control
   * - paddr
     - 13
     - in
     - pclk
     - bottom
     - Byte address, bits 1:0 ignored
   * - pwdata
     - 32
     - in
     - pclk
     - bottom
     - Write data
   * - prdata
     - 32
     - out
     - pclk
     - bottom
     - Read data
   * - pready, pslverr
     - 1 each
     - out
     - pclk
     - bottom
     - Completion and error
   * - irq
     - 1
     - out
     - pclk
     - bottom
     - Interrupt, active high
   * - scan_en, test_mode
     - 1 each
     - in
     - static
     - bottom
     - Scan shift enable and test mode, low in functional use
   * - scan_in
     - 16
     - in
     - core_clk, pclk
     - bottom
     - Scan chain inputs
   * - scan_out
     - 16
     - out
     - core_clk, pclk
     - bottom
     - Scan chain outputs, tied low in the RTL until the chains are stitched

3 Pixel stream
==============

3.1 Format
----------

A group of eight samples is transferred in each core_clk cycle in which
pix_valid is high. The stream has no ready signal, so the block cannot
refuse a group. Pixel i of group g in row r is the sample of column
c = 8g + i. A row is four groups in column order and a frame is 32 rows in
row order, 128 consecutive groups in all. pix_sof is high on the first group
of a frame, and pix_sor on the first group of each row, the first group of
the frame included. Both flags are read only while pix_valid is high. The
front end holds pix_valid high for all 128 groups of a frame and may lower it
only between frames.

3.2 Format rules
----------------

A frame starts at each valid group with pix_sof high, at row 0 group 0,
whatever came before. Inside a frame the position advances by one group in
each cycle, and the frame is complete after row 31 group 3. The cases that
break the format are listed below with their outcomes.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - pix_sof high while a frame is open (early or repeated pix_sof)
     - The open frame ends as partial with a format error. The group starts
       a new frame at row 0 group 0 and is good data of that frame when
       pix_sor is high.
   * - pix_sof high with pix_sor low
     - The new frame has a format error at its first group.
   * - pix_valid low inside an open frame
     - The cycle is a format error at its position and carries no group.
   * - pix_sor high at group 1, 2 or 3, or low at group 0, inside an open
       frame
     - The group is a format error.
   * - Valid group with pix_sof low while no frame is open (a late pix_sof,
       a stray group)
     - The group lies outside any frame. It is ignored and is not a format
       error.
   * - pix_valid low between frames
     - Idle cycle, no effect.

A frame ends as partial at its first error. The error group and all groups
after it up to the next pix_sof are bad, and the groups before it stay good.
For a tagged frame the first error sets STATUS.FORMAT_ERROR and adds one to
PARTIAL_COUNT, once per frame. Errors of untagged frames change neither.

3.3 Counting rule
-----------------

Row r of a frame is good when its last group (r, 3) is good. An event found
at row r by the window rules of the specification (section 3.3) is counted
only when all of the following hold:

* its frame is tagged,
* row r is good,
* r = 31, or row r + 1 of the same frame is good.

Events counted before an error stay counted. An event whose row below was
cut off by an error or by an early pix_sof is not counted. For example, when
pix_valid falls after groups (5, 0) and (5, 1) of a frame, a peak at row 4
column 3 is not counted. When row 10 is complete and pix_sof arrives in place
of group (11, 0), a peak at row 10 column 24 is not counted.

3.4 Frame tags
--------------

After START the block clears its banks for 512 core_clk cycles. The next
FRAMES frames that start after the clear has ended are tagged, and only
tagged frames are counted. Each started frame uses up one of FRAMES, partial
frames included. When the last tagged frame ends, complete or at its first
error, the acquisition drains and reads out. A frame that started before the
clear ended stays untagged, even though it continues into the acquisition.

Measured from the cycle in which the setup phase of the START write begins, a
frame whose pix_sof arrives before cycle 500 is untagged and the first frame
whose pix_sof arrives at cycle 600 or later is tagged. Between the two the
order of pix_sof and the end of the clear is free, because the handshake
delay varies with the phase of the clocks.

4 Readout stream
================

4.1 Transfer rule
-----------------

A word is transferred at each rising edge of core_clk at which ro_valid and
ro_ready are both high. Once ro_valid is high, ro_valid, ro_data and ro_last
hold their values until the word is transferred. A core reset is the only
exception. ro_ready may change in any cycle and may wait for ro_valid.
ro_ready goes to a register at the pin, and ro_valid, ro_last and ro_data
come from registers. With ro_ready held high a readout takes 4,096 cycles.

4.2 Order and word format
-------------------------

A readout sends bank 0 words 0 to 511 first, then bank 1, and so on up to
bank 7, 4,096 words in all. ro_last is high on the last word only. The fields
of word n are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Field
     - Value
   * - Bank b
     - n / 512, which is the column modulo 8
   * - Word w in the bank
     - n mod 512 = 16r + 4g + k, with k in 0 to 3
   * - Pixel
     - row r, column c = 8g + b (group g)
   * - ro_data[15:0]
     - count of bin 2k
   * - ro_data[31:16]
     - count of bin 2k + 1

Counts are 16-bit unsigned and saturate at 65,535. START clears the banks,
and the readout leaves them unchanged, so a packet holds the histograms of
the tagged frames of one acquisition.

4.3 Abort during readout
------------------------

When ABORT is taken during readout, the words queued inside the block are
discarded. A word on offer (ro_valid high) stays on offer, unchanged, until
it is accepted. If at least one word of the packet was offered and the last
word accepted or on offer did not carry ro_last, the block then sends one
closing word with ro_data = 0 and ro_last = 1. The closing word is sent
before any word of a later readout. A readout aborted before its first word
was offered sends nothing. The serializer therefore always sees a packet
that ends with ro_last, unless the core is reset.

5 APB
=====

5.1 Protocol
------------

The slave follows APB3 with 32-bit data, wait states (pready) and error
responses (pslverr). The address is a byte address, and paddr[1:0] is
ignored. The transfer completes in the access-phase cycle in which pready is
high, and prdata and pslverr are valid in that cycle only. The read data of
a write, and of a refused access, is 0.

Each access except IRQ_ENABLE is carried to core_clk by a four-phase
handshake, performed there, and returned to pclk (specification,
section 6.3). The core decides whether to refuse the access when it performs
it, about one pclk cycle after the setup phase. IRQ_ENABLE is served on pclk.

5.2 Latency
-----------

The length of the access phase is listed below for each kind of access,
with the synchronizers resolving at the first edge. A late resolution adds
one cycle.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Access
     - Access phase (pclk cycles)
   * - IRQ_ENABLE, or any access while the core is in reset
     - 1
   * - Register, after at least one idle pclk cycle
     - 4
   * - Register, directly after an IRQ_ENABLE access or an access refused
       in its first cycle
     - 4
   * - Register, directly after an access carried to core_clk
     - 5
   * - Table word, performed
     - one or two more than a register
   * - Table word, refused while the controller is busy
     - as a register

The access phase does not exceed 10 pclk cycles while both domains are
out of reset and core_clk runs.

5.3 Access rules
----------------

The outcome of each kind of access is listed below for an idle controller
and for a busy one (clear, acquire, drain or readout).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Access
     - Idle
     - Busy
   * - Read of a mapped register
     - performed
     - performed
   * - Read of a table word
     - performed
     - pslverr
   * - Write of a table word
     - performed
     - pslverr, no change
   * - Write of FRAMES, MODE, a threshold or an edge
     - performed
     - pslverr, no change
   * - CONTROL with START and without ABORT
     - performed when FRAMES is not 0, otherwise pslverr
     - pslverr, no change
   * - CONTROL with ABORT
     - performed
     - performed
   * - CONTROL with neither bit
     - performed, no effect
     - performed, no effect
   * - Write of STATUS
     - performed
     - performed
   * - IRQ_ENABLE
     - performed
     - performed
   * - Write of ID or a counter, any access to an unmapped address
     - pslverr
     - pslverr

6 Registers
===========

6.1 Register map
----------------

The registers are listed below. All are 32 bits wide, and bits that are not
listed read as 0 and ignore writes. Reset values apply after a core reset,
except that of IRQ_ENABLE, which applies after presetn.

.. list-table::
   :header-rows: 1
   :widths: 16 22 18 14 30

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - RO
     - 0x4556_5001
     - Block identifier
   * - 0x004
     - CONTROL
     - WO, reads 0
     -
     - Commands, section 6.2
   * - 0x008
     - STATUS
     - RO, W1C
     - 0
     - State and flags, section 6.2
   * - 0x00C
     - FRAMES
     - RW, idle only
     - 1
     - Frames to tag
   * - 0x010
     - MODE
     - RW, idle only
     - 0
     - Window mode, section 6.2
   * - 0x014
     - CM_THRESHOLD
     - RW, idle only
     - 0x7FFF
     - Common-mode threshold
   * - 0x018
     - HIT_THRESHOLD
     - RW, idle only
     - 0x7FFF
     - Peak threshold
   * - 0x01C
     - SHARE_THRESHOLD
     - RW, idle only
     - 0x7FFF
     - Sharing threshold
   * - 0x020 + 4k
     - EDGE k (k = 0 to 8)
     - RW, idle only
     - 0
     - Bin edge e[k]
   * - 0x044
     - IRQ_ENABLE
     - RW, any time
     - 0
     - Interrupt enable
   * - 0x048
     - FRAME_COUNT
     - RO
     - 0
     - Tagged frames started
   * - 0x04C
     - PARTIAL_COUNT
     - RO
     - 0
     - Tagged frames with a format error
   * - 0x050
     - EVENT_COUNT
     - RO
     - 0
     - Events written to the banks
   * - 0x054
     - RANGE_COUNT
     - RO
     - 0
     - Events out of range
   * - 0x1000 to 0x1FFC
     - TABLE
     - RW, idle only
     - unknown
     - Table words, section 6.3

6.2 Fields
----------

The fields of CONTROL, STATUS, MODE and IRQ_ENABLE are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 10 22 50

   * - Register
     - Bits
     - Field
     - Meaning
   * - CONTROL
     - 0
     - START
     - 1 starts an acquisition.
   * - CONTROL
     - 1
     - ABORT
     - 1 ends the acquisition or readout at once, in any state.
   * - STATUS
     - 0
     - BUSY
     - 1 while the controller is not idle
   * - STATUS
     - 3:1
     - STATE
     - 0 idle, 1 clear, 2 acquire, 3 drain, 4 readout
   * - STATUS
     - 4
     - DONE
     - Set when the last word of a readout is accepted, unless ABORT was
       taken before it. Cleared by writing 1, or by START.
   * - STATUS
     - 5
     - FORMAT_ERROR
     - Set by the first format error of a tagged frame. Cleared by writing
       1, or by START.
   * - MODE
     - 0
     - SUM
     - 0 rejects shared peaks, 1 adds the charge of their neighbours
   * - IRQ_ENABLE
     - 0
     - ENABLE
     - 1 enables irq

FRAMES, CM_THRESHOLD, HIT_THRESHOLD, SHARE_THRESHOLD and EDGE k use bits 15:0.
The thresholds are signed and FRAMES and the edges unsigned. FRAME_COUNT
and PARTIAL_COUNT use bits 15:0, and EVENT_COUNT and RANGE_COUNT bits 31:0.
START clears the four counters. EVENT_COUNT also counts events that meet a
saturated count. None of the counters can overflow within one acquisition,
because a frame holds at most 256 peaks.

6.3 Table words
---------------

Each table word holds the correction of one pixel, with the gain in bits
31:16 and the offset in bits 15:0, both unsigned. The word of the pixel at
row r, column c has the index ``128 * (c mod 8) + 4r + c / 8`` and the
address ``0x1000 + 4 * index``. For example, pixel (0, 0) is at 0x1000 and
pixel (31, 31) at 0x1FFC.

7 Interrupt
===========

irq is DONE, synchronized to pclk, AND IRQ_ENABLE, taken from a register on
pclk. It rises at the third or fourth pclk edge after the core_clk edge
that sets DONE. It falls at the latest in the pclk cycle that follows the
completion of the access that clears DONE, and in the cycle after a write of
0 to IRQ_ENABLE.

8 Operation
===========

An acquisition is run in these steps:

#. After power-up or a core reset, load all 1,024 table words.
#. Write FRAMES, MODE, the thresholds and the edges, and set IRQ_ENABLE if
   the interrupt is used.
#. Write START to CONTROL.
#. Wait for irq, or poll STATUS until DONE is set. The serializer receives
   the 4,096 words in the meantime.
#. Read the counters and STATUS.FORMAT_ERROR.
#. Clear DONE by writing 1 to STATUS bit 4, or leave it to the next START.

An acquisition waits in acquire until enough frames have started. ABORT ends
it at any time.

9 Requests that meet
====================

9.1 ABORT in each state
-----------------------

The outcome of ABORT in each controller state is listed below. In each case
the controller is idle from the cycle after the core performs the write, DONE
is not set, and the access completes without pslverr.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - State
     - Outcome
   * - Idle
     - No effect beyond the flush of the frame tags. DONE, FORMAT_ERROR and
       the counters keep their values.
   * - Clear
     - The clear stops and the banks are left partly cleared. The next START
       clears them again.
   * - Acquire
     - Tagging stops and the tags in the datapath are cleared. Events that
       left the window stage before the edge at which the core takes the
       ABORT (about five cycles of them) may still be written and counted,
       and each is counted by its own energy. The event of each lane that
       leaves the window at that edge is dropped. The counters then keep
       their values until the next START. Parts of release 1.0 differ here
       (erratum E-1, section 12).
   * - Drain
     - No readout follows.
   * - Readout
     - The stream ends as described in section 4.3.

9.2 Other requests
------------------

The places where two requests can meet are listed below with their outcome,
or with the statement that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - APB access while an acquisition ends
     - The state in the core_clk cycle in which the core performs the access
       decides, as in section 5.3. Seen from software the order is free.
       Waiting for DONE, or for STATUS.BUSY = 0, avoids the race.
   * - START against a pix_sof near the end of the clear
     - The order is free in the window given in section 3.4.
   * - End of readout setting DONE, and a write of 1 to DONE, in one cycle
     - DONE is set.
   * - First format error of a tagged frame, and a write of 1 to
       FORMAT_ERROR, in one cycle
     - FORMAT_ERROR is set.
   * - START and ABORT in one write
     - ABORT is taken and START is ignored, without pslverr.
   * - Counter read while the counter changes
     - The read returns the value before the change of that cycle.
   * - Table access against the read of the datapath
     - Table accesses are performed only in idle, on port 0, with priority.
       No tagged group is in the datapath in idle, so no count changes.
   * - Write and read of one table word
     - APB accesses are performed one at a time, in bus order. A read after
       a write returns the written word.
   * - Histogram update, clear and readout of one bank
     - They run in different states and do not meet.
   * - Write of IRQ_ENABLE while DONE changes
     - irq follows both in the next cycle. The order is free.

10 Resets
=========

10.1 Each reset alone
---------------------

The effect of each reset alone is listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - core_rst_n asserted
     - presetn asserted
   * - Controller, configuration, DONE, FORMAT_ERROR, counters
     - reset values, the acquisition ends
     - unchanged, the acquisition goes on
   * - Table words
     - unknown
     - unchanged
   * - Bank words
     - not defined until the next START
     - unchanged
   * - Readout stream
     - ro_valid falls at once, no closing word
     - unchanged
   * - Pixel stream
     - groups are ignored
     - unchanged
   * - APB access in progress
     - completes with pslverr and prdata 0, unless the core had already
       answered it
     - abandoned without pready. A write that the core has seen is
       performed as issued, and one it has not seen is not performed.
   * - New APB accesses
     - complete in their first access-phase cycle with pslverr and prdata 0,
       once the APB side sees the reset (up to three pclk edges after
       core_rst_n falls)
     - pready stays low
   * - IRQ_ENABLE
     - unchanged
     - 0
   * - irq
     - falls within 3 pclk cycles, as DONE is 0
     - 0 at once

A reset of one domain alone cannot raise DONE or irq. After a core reset
they stay low until a new acquisition ends. After presetn, DONE can still be
read in STATUS, and irq returns within two pclk cycles after IRQ_ENABLE is
written with 1 while DONE is set.

10.2 Release
------------

The core leaves reset at the second core_clk edge after core_rst_n rises.
The APB side sees this at the fourth pclk edge after core_rst_n rises, or
one edge later, and until then it refuses each access with pslverr. An
access in the first pclk cycle after core_rst_n rises is therefore refused.

psel is held low while presetn is asserted. The APB side leaves reset at
the second pclk edge after presetn rises, and its synchronizers sample the
core at the third and fourth. An access whose setup phase falls in the first
four pclk cycles after presetn rises is taken up at the fifth edge, in its
access phase (psel and penable high), and then completes with wait states as
if its setup phase had ended there. An access in the first pclk cycle after
presetn rises is therefore performed, four pclk cycles later than on a
settled bus. If core_clk is stopped while the core holds an access begun
before presetn, answered or not, a new access other than IRQ_ENABLE waits
with pready low until core_clk runs and the core has let that access go,
and is then performed with its own address and data. The core holds an
access from the second or third core_clk edge after its setup phase ends.
An access that the core did not yet hold when presetn was asserted is
dropped, also with core_clk stopped. A new access then waits with pready
low only until core_clk runs, and it is performed with its own address and
data at any restart of core_clk.

10.3 Both resets
----------------

When both resets are asserted, both domains are reset as in section 10.1.
They may be released in either order. No access is accepted while either
domain is in reset, since the APB side holds pready low during its own reset
and refuses each access while it sees the core in reset. A refused access is
not performed. When both resets are released, together or one after the
other, an access in the first four pclk cycles after the later release is
either performed or refused with pslverr, and the order is free, because the
core leaves reset about two core_clk cycles after core_rst_n rises while the
APB side takes up to four pclk edges to see it. Software that needs a known
outcome waits four pclk cycles after the later release.

10.4 Minimum length
-------------------

Each reset must be asserted for at least 8 pclk cycles (320 ns), alone or
together with the other. The specification derives this length in its
section 6.5. Shorter resets are not supported.

In test_mode the reset synchronizers pass the pins through. Functional
behaviour is specified only with test_mode and scan_en low.

11 Integration notes
====================

* The readout serializer shares the core reset at chip level, so that a
  packet cut off by a core reset is discarded on both sides.
* Software reloads all table words after each core reset, before the next
  START, because a core reset can corrupt a table word.
* IRQ_ENABLE returns to 0 after presetn and must be written again.
* Accesses other than IRQ_ENABLE need core_clk. With core_clk stopped and
  core_rst_n high, such an access waits with pready low, and it is
  performed once core_clk runs again.
* The front end cannot be stalled. Breaks in its format cost events as
  described in section 3.
* The pixel stream and core_clk are placed on the top edge, all other pins
  on the bottom edge.

11.1 Low-power revision
-----------------------

The low-power revision of the compact die (specification, section 16),
signed off as evp_compact_lp at 102.4 MHz and evp_fast_lp at 115.2 MHz,
changes nothing that is seen at the ports or in the registers, apart from
the first access after presetn (section 10.2). Its ports, pin order, port
timing, register map and the outcomes of sections 3 to 10 are otherwise
those of the fixed compact die of release 1.3. It carries the ABORT fix,
and erratum E-1 does not apply to it.

The clock of each macro port is gated inside the block, and a port is
clocked in every cycle in which it is selected and in the cycle after.
Only the power differs. Scan shift (scan_en high) opens every gate, and the
macros are clocked in every shift cycle as before.

12 Errata
=========

12.1 E-1 Counters after an ABORT in acquire
-------------------------------------------

The erratum is described below.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Description
   * - Parts
     - The frozen die of release 1.0, signed off as evp and evp-eco, and
       with its presetn ECO as evp_presetn and evp_eco_presetn. The
       compact layouts of releases 1.1 and 1.2 have the same RTL, and
       release 1.3 replaces them.
   * - Condition
     - ABORT is taken in acquire (STATUS.STATE = 2) at the edge at which an
       event leaves the window stage.
   * - Effect
     - That event of each lane is classified by the energy of the group
       slot before it in the same lane, not by its own. An event in range
       can be added to RANGE_COUNT and an event out of range to
       EVENT_COUNT, and the event is written to a bank by that
       classification. No readout follows an ABORT and the next START
       clears the banks, so the histograms are not affected.
   * - Affected registers
     - EVENT_COUNT and RANGE_COUNT
   * - Workaround
     - EVENT_COUNT and RANGE_COUNT are not valid after an ABORT until the
       next START clears them. Software that aborts an acquisition does not
       use their values.
   * - Fixed in
     - The compact die from release 1.3, which drops the event as section
       9.1 gives
