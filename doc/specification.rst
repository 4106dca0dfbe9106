=============================
Aberaeron-EVP Event Processor
=============================

-------------
Specification
-------------

1 Design
========

Aberaeron-EVP is the spectroscopic event processor of a CdTe X-ray imaging
readout chip. It takes the digitized samples of a 32 x 32 pixel sensor,
removes their offset, gain and common-mode errors, finds X-ray events in
3 x 3 windows and adds each event to an eight-bin energy histogram of its
pixel. The block is built on the sky130 PDK with the sky130_fd_sc_hd cells
and 12 SRAM macros. It synthesizes to about 27,500 standard cells (36,500
once placed with scan, clock gates and repair) and is signed off as one
level, ``evp``.

The analog front end delivers eight 14-bit samples in each core_clk cycle in
row order and cannot be stalled. A core_clk of 102.4 MHz (9.765625 ns)
carries 819.2 Mpixel/s, which is 800 kframes/s. Software configures the
block over APB3 on pclk, a clock of 25 MHz or slower that is asynchronous to
core_clk.
The histograms leave between acquisitions on a 32-bit valid/ready stream to
the readout serializer of the chip. Ports, registers and protocols are
specified in the interface description (doc/interface.rst).

The datapath has five stages:

* Correction subtracts a 16-bit offset and applies a 16-bit gain for each
  pixel, both held in four 256 x 32 table SRAMs that are read on both ports.
* Common-mode removal subtracts the mean of each row, taken over the pixels
  below a programmable threshold.
* The window stage keeps the local maxima of 3 x 3 windows built from two
  flop line buffers. It classifies each peak as isolated or shared and, by
  mode, either adds the charge of its neighbours to the peak or rejects it.
* Binning maps the energy of each event into one of eight programmable bins.
* Histogramming increments 16-bit saturating counts in eight 512 x 32 bank
  SRAMs, one per column modulo 8, each holding 128 pixels by 8 bins.

2 Sizing
========

2.1 Lanes and geometry
----------------------

The parameter LANES sets the number of pixels in a group. It is 8 in this
design, and only 8 is built and signed off. The RTL also elaborates at
LANES = 4, the only other value in the range 4 to 8 that divides a 32-pixel
row. Each lane adds 100 kframes/s. The geometry that follows from LANES is
listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - LANES = 8
     - LANES = 4
   * - GROUPS = 32 / LANES
     - 4
     - 8
   * - GROUP_BITS = log2(GROUPS)
     - 2
     - 3
   * - Cycles per row, per frame
     - 4, 128
     - 8, 256
   * - Frame rate at 102.4 MHz
     - 800 kframes/s
     - 400 kframes/s
   * - Column of pixel i in group g
     - 8g + i
     - 4g + i
   * - Table of lane i
     - i / 2, port i mod 2
     - i, port 0
   * - Bank of lane i
     - i
     - 2i + group[2]

2.2 Macros
----------

The macros are listed below with their sizes from the LEF views of the PDK.
Both values of LANES use the same 12 macros.

.. list-table::
   :header-rows: 1
   :widths: 10 8 40 20 11 11

   * - Role
     - Count
     - Macro
     - Size (um)
     - Each (mm2)
     - Total (mm2)
   * - Table
     - 4
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - 479.78 x 397.50
     - 0.191
     - 0.763
   * - Bank
     - 8
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - 683.10 x 416.54
     - 0.285
     - 2.276
   * - All
     - 12
     -
     -
     -
     - 3.039

The macros are used only through the wrappers evp_sram_256x32 and
evp_sram_512x32. Port 0 reads and writes, port 1 only reads. A macro samples
its inputs at the rising edge of its clock and gives read data after the
falling edge, and the read data is captured at the next rising edge. The
macros have a typical Liberty view only, and all macro figures in this
specification are therefore estimates.

2.3 Cell estimate
-----------------

The cell count per unit is listed below, as first estimated and as the first
synthesis of the full design gave it (run r05, with every module kept, so its
sum exceeds the flat count of 27,465 cells by about 1,000).

.. list-table::
   :header-rows: 1
   :widths: 22 28 20 30

   * - Unit
     - Module
     - Estimate
     - First synthesis
   * - Pixel input
     - evp_pixel_in
     - 1,500
     - 458
   * - Tables
     - evp_tables
     - 1,500
     - 1,066
   * - Correction
     - evp_correct (8)
     - 18,000
     - 7,460
   * - Common mode
     - evp_common_mode
     - 7,000
     - 4,170
   * - Window
     - evp_window
     - 23,000
     - 7,776
   * - Binning
     - evp_bin (8)
     - 4,000
     - 2,396
   * - Update
     - evp_bank (8)
     - 5,000
     - 1,345
   * - Readout
     - evp_readout
     - 2,000
     - 1,140
   * - Control
     - evp_control
     - 1,000
     - 80
   * - Registers
     - evp_apb, evp_regs
     - 3,000
     - 2,545
   * - Wire stages
     - in the units above
     - 2,500
     - in the units above
   * - Sum
     -
     - 68,500
     - 28,436

The estimate was about three times too high, mostly in the window stage and
the correction multipliers, which synthesis maps to compound cells. The
planned size of the block is therefore corrected to about 28,000 synthesized
cells at 8 lanes. Placement adds scan, clock gates, taps and repair buffers,
and r05 holds 36,544 cells besides the taps. The sign-off limit of 113,000
cells, which the size check allows 1.5 times, is a ceiling and stays as the
specification sets it.

3 Arithmetic
============

All arithmetic is bit exact, and the reference model follows it. The table
word and its address map are given in the interface description, section 6.

3.1 Correction
--------------

Each lane corrects its 14-bit unsigned sample with the offset and gain of
its pixel, both 16-bit unsigned, in these steps:

#. ``d = sample - offset`` as a 17-bit signed value.
#. ``p = d * gain`` as a 33-bit signed product.
#. ``c = (p + 8192) >>> 14`` with an arithmetic shift, which rounds half up.
#. c is clamped to the range -32,768 to 32,767.

A gain of 0x4000 is unity. For example, a sample of 2,100 with an offset of
2,000 and a gain of 0x4000 gives c = 100.

3.2 Common mode
---------------

Over the 32 pixels of a row, S is the sum of c over the pixels with
c < CM_THRESHOLD (signed compare) and N is their number (0 to 32). The mean
is 0 when N = 0 and ``floor((2S + N) / (2N))`` otherwise, which rounds half
up with the division taken toward minus infinity. Each pixel of the row then
gives ``m = clamp16(c - mean)``. S needs 21 bits and the mean fits in 16 bits
signed. For example, S = -5 and N = 2 give a mean of -2.

3.3 Window
----------

The window works on m (16 bits signed) with these rules for a pixel p at
row r, column c with value v:

* Its neighbours are the 8 pixels around it. A neighbour is in frame when
  its row and column both lie in 0 to 31. Neighbours out of frame take part
  in no comparison, no sharing test and no sum.
* Pixel (r1, c1) is earlier than (r2, c2) in row order when r1 < r2, or when
  r1 = r2 and c1 < c2.
* p is a peak when v >= HIT_THRESHOLD, v is greater than each earlier
  neighbour in frame, and v is at least each later neighbour in frame. Two
  peaks therefore cannot be adjacent.
* A neighbour n of a peak qualifies when it is in frame and
  m(n) >= SHARE_THRESHOLD. A peak with at least one qualifying neighbour is
  shared, and otherwise isolated.
* In rejecting mode (MODE.SUM = 0) a shared peak is dropped, and an isolated
  peak has the energy E = clamp(v, 0, 65535).
* In summing mode (MODE.SUM = 1) the energy is v plus m(n) of each
  qualifying neighbour n that touches no other peak earlier than p in row
  order, clamped to 0 to 65,535. A neighbour touches a peak when the peak is
  one of its 8 neighbours, and all peaks count here, whether they are counted
  as an event or not. The sum is formed in at least 20 bits signed.

For example, peaks at (10, 5) = 3,000 and (10, 7) = 2,800 with (10, 6) = 600
and SHARE_THRESHOLD = 300 give 3,600 and 2,800 in summing mode, because the
charge of (10, 6) goes only to the earlier peak.

3.4 Binning
-----------

The nine edges e0 to e8 are 16-bit unsigned. An event goes to the lowest bin
k in 0 to 7 for which ``e[k] <= E < e[k+1]``. When no such k exists, the
event is out of range. It then adds one to RANGE_COUNT and is not written.

3.5 Histogram update
--------------------

Lane i writes bank i (at LANES = 4, bank 2i + group[2]). The word address is
``{row[4:0], group[1:0], bin[2:1]}`` and bin[0] selects the half, bits 15:0
for 0 and bits 31:16 for 1. The selected count is incremented and saturates
at 65,535. Readout sends the words unchanged, as described in the interface
description, section 4.

4 Pipeline
==========

4.1 Free-running slots
----------------------

The datapath is free running. Each stage takes a group slot in each cycle
and passes it on in the next, and a valid bit marks the slots that carry a
group. No stage stalls, waits or freezes. Each unit has a fixed latency,
given by a localparam, and registers its outputs. Between units a slot
travels on a bus of registered signals with the prefix of its stage:

* X_valid, X_tag and X_good, the metadata flags of the slot,
* X_row[4:0] and X_group[GROUP_BITS-1:0], its position,
* X_data[W*LANES-1:0], with lane i in bits W*i+W-1 to W*i.

Data flops are clock gated through evp_clock_gate with the enable ``run``,
which is high while the controller is not idle. Metadata flops (valid, tag,
good, row, group) are not gated. ``flush`` is a one-cycle pulse from
evp_control on START and ABORT that clears the tags of all slots in the
datapath.

Because no stage waits for later input, a tagged group leaves the datapath a
fixed number of cycles after it entered. The window stage evaluates slot
(r, g) GROUPS + 1 cycles after it arrives, whatever has arrived by then, and
does not wait for a next valid row. A group of an aborted
acquisition therefore cannot stay inside a stage and be counted in the next
acquisition (R-1). The metadata flops must stay ungated for the same reason.
If they were gated by run, an ABORT would stop a tagged slot in place, and
the next START would release it into the new acquisition.

4.2 Units and latencies
-----------------------

The units are listed below in data-flow order with their latencies. The
localparam in each unit is the authority.

.. list-table::
   :header-rows: 1
   :widths: 18 22 40 20

   * - Unit
     - Module
     - Latency (core_clk cycles)
     - Localparam
   * - Pixel input
     - evp_pixel_in
     - 2 (pin registers, then position and format check)
     -
   * - Tables
     - evp_tables
     - 3 (wire stage, macro, capture)
     - TABLE_LATENCY
   * - Correction
     - evp_correct (8)
     - 4
     - CORRECT_LATENCY
   * - Common mode
     - evp_common_mode
     - GROUPS + 5 = 9
     - CM_LATENCY
   * - Window
     - evp_window
     - GROUPS + 5 = 9
     - WINDOW_LATENCY
   * - Binning
     - evp_bin (8)
     - 2
     - BIN_LATENCY
   * - Update to write
     - evp_bank (8)
     - 4 (wire stage, read, capture, write)
     - BANK_UPDATE_LATENCY
   * - Readout read
     - evp_bank (8)
     - 3
     - BANK_READ_LATENCY

From the pixel pins to the bank write the latencies add up to 33 cycles,
which include the wait of the common-mode stage for the end of the row and
the wait of the window stage for the row below. The drain of evp_control
(DRAIN_CYCLES) is 96 cycles, nearly three times that.

4.3 Units
---------

evp_pixel_in registers the pixel pins (stage 1). Stage 2 tracks the frame
position, applies the format rules of the interface description
(section 3), sets the good flag and the frame tag, counts the tagged frames
and issues the table read request aligned with the slot.

evp_tables reads one table word per lane in each cycle. Table t serves lane
2t on port 0 and lane 2t + 1 on port 1 at the word ``{lane[0], row[4:0],
group[1:0]}``. A registered copy of the read address next to each macro
forms a wire stage, and the read data is captured at the rising edge after
the read. Configuration accesses from evp_regs use port 0 and take priority
over the read of the datapath.

evp_correct is instantiated once per lane and carries no metadata. Its
multiplier takes two pipeline stages.

evp_common_mode receives the slot metadata four cycles ahead of the
corrected data (INPUT_LEAD = 4) and realigns it. It sums and counts each row,
performs one division every four cycles, and holds each pixel until the mean
of its row is ready. It adds the row flag cm_row_good, described in
section 5.2.

evp_window holds rows r - 1 and r in two flop line buffers of 32 x 16 bits
and evaluates row r while row r + 1 enters. The slot that arrives one row
after slot (r, g) counts as its row below only when it is valid, belongs to
row r + 1 and group g, and its row is good. Lane 0 needs lane 7 of the
previous group and lane 7 needs lane 0 of the next group, which adds one
cycle to the wait. The peak flags of two rows (64 bits) serve the
earlier-peak rule of section 3.3. The comparisons, the flag logic and the
sum take four stages, and the carry-save tree of the nine-operand sum is
split over two of them. ev_valid already contains the tag, row and mode
rules.

evp_bin compares the energy with the nine edges in two stages.

evp_bank registers its inputs next to the macro, since the bank sits about
1 mm from the window stage. An update reads port 1, captures the read data
at the next rising edge, and writes the incremented half through port 0 with
a two-byte mask at the edge after that. A pixel gives at most one event per
frame, and a new frame needs its rows 0 and 1 before its first event can
count. Two updates of one word are therefore at least eight cycles apart,
even on a malformed stream, which is more than the four cycles of an update,
and no forwarding path is built. An assertion in
evp_bank checks that no two updates of one word are in flight, and that
update, clear and readout do not overlap.

evp_readout reads the banks in readout order and drives the readout stream
from an output FIFO. A bank read is issued only against a free FIFO entry,
counting the reads in flight. With this credit count ro_ready may fall in
any cycle and no word is lost (DR-1). ro_ready is registered at the pin, and
the FIFO holds at least six words, the round trip from a bank read to the
registered ro_ready.

5 Control
=========

5.1 Acquisition
---------------

evp_control runs each acquisition through the states listed below. The code
is the value of STATUS.STATE.

.. list-table::
   :header-rows: 1
   :widths: 12 8 50 30

   * - State
     - Code
     - Action
     - Next state
   * - Idle
     - 0
     - Waits for START.
     - Clear, when START is accepted
   * - Clear
     - 1
     - Writes 0 to all 512 words of the eight banks through port 0, one
       word of each bank per cycle.
     - Acquire, after 512 cycles
   * - Acquire
     - 2
     - Tags the next FRAMES frames that start.
     - Drain, when the last tagged frame ends
   * - Drain
     - 3
     - Waits DRAIN_CYCLES for the datapath to empty.
     - Readout, after DRAIN_CYCLES
   * - Readout
     - 4
     - Sends the 4,096 bank words.
     - Idle with DONE set, when the last word is accepted

START is accepted only in idle with FRAMES not 0. It clears DONE,
FORMAT_ERROR and the four counters, and pulses flush. ABORT is taken in any
state. It returns the controller to idle at once, without DONE, and pulses
flush. During readout ABORT also ends the stream in the way described in the
interface description, section 4.3 (R-3). Configuration writes and commands
other than ABORT are refused unless the controller is idle. A setting
therefore cannot change in the middle of an acquisition (DR-4).

An ABORT in acquire drops run at the edge at which the last event of each
lane may leave the window. In the RTL of releases 1.0 to 1.2 the bins count
that event by the compare of the slot before it, so EVENT_COUNT and
RANGE_COUNT can split it wrongly (runs/r28_mutant_contract.rst, sections 5
and 6). On the compact die from release 1.3 the event is dropped instead
(section 15). On the frozen die the defect stays as an erratum
(interface description, section 12).

5.2 Frame tags and good flags
-----------------------------

Each group carries a frame tag from the input stage. While acquire is high
and fewer than FRAMES tagged frames have started, a pix_sof starts a tagged
frame. Each started frame uses up one, partial frames included, and a
partial frame ends at its first error. An error in the last tagged frame
therefore still ends the acquisition (R-4). Frames that start before the
clear has ended, or after the last tagged frame, are untagged. An event
counts only when the tag of its row is set. Row 31 of the frame before the
acquisition, which is evaluated while the first tagged row 0 enters, is
therefore not counted (DR-3).

evp_pixel_in decides a good flag for each group from the format rules of the
interface description, section 3. The flag is carried as a row flag (R-2).
Row r of a frame is good when its last group (r, 3) is good, which implies
that the whole row and all rows above it arrived back to back without error.
A peak at row r < 31 counts only when row r + 1 of the same frame is good
as well (interface description, section 3.3). The three rows of a counted
window then come from good rows of one frame. A group that starts a
frame early (pix_sof inside an open frame) is good data of its new frame.

Events reach the banks 33 cycles after their pixels, long before a later
error can be seen. Because they cannot be taken back, the events of a
frame that were counted before its first error stay counted (DR-2). A tagged
frame with an error sets STATUS.FORMAT_ERROR and adds one to PARTIAL_COUNT.

6 Clocks and resets
===================

6.1 Clocks
----------

The clocks are listed below with their periods in each mode.

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 54

   * - Clock
     - func (ns)
     - shift (ns)
     - Sinks
   * - core_clk
     - 9.765625
     - 40
     - All logic except the APB side, and the 24 macro clock pins
   * - pclk
     - 40
     - 40
     - evp_apb, the pclk side of the handshake, irq

All clocks are used on their rising edge. There are no clock groups.
pclk runs at 25 MHz or slower, and the access latencies of the interface
description (section 5.2) hold at 25 MHz.

6.2 Crossings
-------------

The signals that cross between the domains are listed below with their
schemes.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - Signal
     - From
     - To
     - Scheme
   * - req
     - pclk
     - core_clk
     - evp_sync in evp_regs
   * - req_addr, req_write, req_wdata
     - pclk
     - core_clk
     - held while req is high
   * - ack
     - core_clk
     - pclk
     - evp_sync in evp_apb
   * - req_seen (the request as evp_regs has synchronized it)
     - core_clk
     - pclk
     - evp_sync in evp_apb
   * - ack_rdata, ack_err
     - core_clk
     - pclk
     - held while ack is high
   * - done
     - core_clk
     - pclk
     - evp_sync in evp_apb
   * - core reset
     - core_rst_n
     - pclk
     - evp_reset_sync on pclk, then evp_sync
   * - core_rst_n, presetn
     - pin
     - its domain
     - evp_reset_sync
   * - presetn
     - pin
     - core_clk
     - evp_reset_sync on core_clk, which gates the first flop of the request
       synchronizer in evp_regs

Each crossing is bounded by ``set_max_delay -ignore_clock_latency`` of one
core_clk period (9.766 ns) with ``set_false_path -hold``. There is no
blanket false path.

6.3 Access handshake
--------------------

An APB access reaches the core through a four-phase handshake. In the setup
phase evp_apb captures paddr, pwrite and pwdata in holding registers and
raises req. evp_regs sees req through a two-flop synchronizer, performs the
access once, decides whether to refuse it, and raises ack with the read data
and error held in registers. evp_apb sees ack through a two-flop
synchronizer, completes the APB access and lowers req. evp_regs lowers ack
when it sees req low. Its synchronized request returns to pclk through a
third synchronizer, and evp_apb takes up the next access for the core only
once it sees that request low, and raises the next req only once it sees
ack low.

The holding registers on both sides have no reset. A request that the core
has already seen when presetn is asserted is then performed with the address
and data it was issued with, and a request that the core has not seen is not
performed at all (DR-6). The core has seen a request once it has passed both
flops of the request synchronizer. DONE is a level held in evp_regs and reaches pclk
through a synchronizer, so a reset of one domain alone can only lower irq
(DR-5).

6.4 Resets
----------

Each domain has an evp_reset_sync with two flops, asynchronous assertion and
synchronous release. A third one on pclk brings the core reset to the APB
side, where a further evp_sync retimes it before it steers the transfer
logic, and a fourth on core_clk brings presetn to the core. In test_mode the reset synchronizers pass the pin through, which gives
the tester control of the reset of the scan flops.

A core reset returns the controller, the registers, the counters and the
datapath metadata to their reset values. The macros have no reset. An
interrupted table write can leave a wrong word, and all table words
therefore count as unknown after a core reset. Software reloads them (R-5).
presetn resets evp_apb and its synchronizers, which then show no request
held by the core, no acknowledge and the core out of reset. Two flops
(sampled_once, sampled), cleared by presetn and set one after the other
from its release, hold off every transfer until these synchronizers have
sampled the core. The APB side therefore takes up an access from the fifth
pclk edge after the pin rises. presetn also clears req, but with core_clk
stopped the core cannot see req fall. While presetn, as the core domain's
evp_reset_sync gives it, is low, the request synchronizer of evp_regs does
not pass its first flop on. A request that was still in that flop is
dropped, with or without core_clk, and the first flop holds the present
req by the time the synchronizer opens again, two core_clk edges after
presetn rises. A request that the core had already synchronized stays,
answered or not. An access for the core is therefore taken up, and the
holding registers loaded, only while the synchronized request of the core
is low, so that the request still held is performed with its own words
before the next one. presetn asserted near a core_clk edge can leave the
second flop metastable, as a first synchronizer flop can be. It has the rest
of the cycle to settle, and either value is a legal outcome, since the
request is then dropped or performed with its own words. The outcomes seen at
the ports are listed in the interface description, section 10.

6.5 Minimum reset length
------------------------

A reset must last until the logic that it does not reset has seen it and
settled. The needs of each reset are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - Reset
     - What must settle
     - Time
   * - core_rst_n
     - The pclk side sees the core reset through its reset synchronizer and
       the following two-flop synchronizer, up to three pclk edges, and
       lowers req at the next edge. A shorter reset would let the core leave
       reset, see the old request and perform an access that the pclk side
       has already refused.
     - 4 pclk cycles, 160 ns
   * - presetn
     - evp_apb and its synchronizers reset asynchronously, and the core's
       request synchronizer stops passing its first flop on without a
       core_clk edge. After the release the pclk side waits until its
       synchronizers have sampled the core, loads the holding registers only
       once the core's synchronized request is low, and raises req only once
       ack is low. The core need not see req fall or finish an access during
       the reset, so the need holds with core_clk stopped too.
     - 0
   * - either
     - The datapath metadata, the controller and the readout reset
       asynchronously and need no clock edge. Data flops have no reset and
       are qualified by the valid bits.
     - 0
   * - both
     - The longer of the two.
     - 160 ns

The specification sets the minimum length of each reset, alone or together
with the other, to 8 pclk cycles (320 ns), twice the longest need.

7 Power
=======

The power estimate at the typical corner is listed below. The macro figures
are those that the static IR-drop analysis adds.

.. list-table::
   :header-rows: 1
   :widths: 40 15 20 25

   * - Consumer
     - Count
     - Each (mW)
     - Total (mW)
   * - Bank macros
     - 8
     - 3
     - 24
   * - Table macros
     - 4
     - 2
     - 8
   * - Logic (estimate)
     - standard cells
     -
     - about 100
   * - Block
     -
     -
     - about 132

At 1.80 V the block draws about 73 mA, taken as 75 mA in each rail (vccd1 and
vssd1). The static drop must stay below 2% of the supply, 36 mV, on each
rail. Because evp is a single level, it takes the whole of this budget. The
logic figure is replaced by the result of the workload run of the testbench.

The grid has met1 rails in the standard-cell rows, met4 straps over the
standard-cell areas and met5 straps over the whole core, joined to the met4
rings of the macros. The block supply pins are its met5 straps. Signals are
routed on met1 to met4 only.

7.1 Supply feed
---------------

Because met5 is the top metal of the PDK, no wire of the chip can cross the
block above its straps. The chip grid joins each met5 strap only where the
strap ends, at the left and right edges of the core (x = 10.12 um and
3,525.90 um). Each rail has 64 straps of 3.2 um at a pitch of 27.2 um, and
the static IR-drop analysis feeds it with an ideal supply at both ends of
every strap, 128 points per rail. The points lie half a strap width inside
each end and are generated from the layout DEF by tests/power_sources.py
into the [power] section of signoff/evp.toml. The drop is counted from these
points, so the drop of the chip grid up to the block edges is not part of
the 36 mV.

7.2 Expected drop
-----------------

At the workload power of 128 mW, which includes the macro figures above,
each rail carries 71.1 mA. A met5 strap has 0.0285 ohm per square, which is
8.9 mohm/um at 3.2 um, or 31.3 ohm over its 3,515.8 um. The 64 straps of a
rail in parallel have 0.489 ohm. A load spread evenly along a line that is
fed at both ends drops I R / 8 at the middle, 4.3 mV (0.24%). The macros
draw 93 mW in four columns, and the outer columns lie within 750 um of the
edges, so 54% of the current is drawn in the outer quarters of the width.
The same line model with the load of the placed layout, each macro taken
half at each of its two met4 rings, gives 4.7 mV at x = 1,810 um. The drop
below met5 (met4 straps, via stacks and rails) was 0.78 mV in sign-off run
r12, which held the straps ideal. The expected worst drop is therefore about
5.5 mV (0.31%) on each rail. The estimates and the analysis are compared
below.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Drop
     - vccd1
     - vssd1
   * - Even load, met5 only
     - 4.3 mV
     - 4.3 mV
   * - Layout load, met5 plus local
     - 5.5 mV
     - 5.5 mV
   * - Sign-off analysis, edge feed, 1.6 um straps (r12 layout)
     - 6.29 mV (0.35%)
     - 6.54 mV (0.36%)
   * - Sign-off analysis, edge feed, 3.2 um straps (run r18)
     - 3.75 mV (0.21%)
     - 4.16 mV (0.23%)
   * - Limit
     - 36 mV (2%)
     - 36 mV (2%)

The analysis of the 1.6 um straps read less than the estimate because a
macro draws more of its current through the ring nearer the feed, and the
met1 rails of the channels carry about a tenth of the lateral current.

7.3 Current density
-------------------

Every wire segment and via of the analysis must carry no more than the
average DC limit of its layer in the technology LEF. The limits of the
supply wires and vias are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 30 20

   * - Layer
     - Supply shape
     - Limit (mA)
   * - met1
     - 0.48 um rail
     - 1.34
   * - via
     - 5 cuts
     - 1.45
   * - via2, via3
     - 4 cuts
     - 1.92
   * - met4
     - 1.6 um strap
     - 10.9
   * - via4
     - 2 cuts
     - 4.98
   * - met5
     - 3.2 um strap
     - 32.5

The tightest point is the via4 where a strap crosses a macro ring. The
analysis draws the current of each macro from its pin nodes at the height
of the macro centre, so the via4 at that height takes about half of the
current of its ring. With 1.6 um straps that join had a single cut, and the
outer rings of banks 0, 1 and 6 carried 2.70, 2.65 and 2.54 mA there
against 2.49 mA. The 3.2 um straps give two cuts at every join but the
ring ends, and the worst via4 carries 65.7% of its limit in run r18. The
project check ``make current-density`` judges the currents of a sign-off run
(tests/check_current_density.py).

8 Floorplan
===========

8.1 Outline
-----------

Utilization counts cells, tap cells and macros over the core area. The
macros take 3.039 mm2, the cells about 0.9 mm2 and the tap cells about
0.1 mm2, 4.04 mm2 in all. At the specified starting utilization of 58% the
core needs 6.97 mm2. A 2:1 die of height H with a 10 um core margin meets

   (2H - 20)(H - 20) = area / 0.58

which gives H = 1,881 um. The first outline is therefore a 3,760 x 1,880 um
die with a 3,740 x 1,860 um core (6.956 mm2, 58.1% utilization). At RTL
freeze the same formula is applied to the placed cell and tap area, and the
outline is then fixed (DR-7).

The first synthesis gave about a third of the estimated cells, so the first
outline is filled to only 51.3% (sign-off run r06). The layout of r06 holds
3.039 mm2 of macros, 0.463 mm2 of cells and about 0.061 mm2 of tap cells,
3.563 mm2 in all. The formula then asks for a 6.143 mm2 core and gives
H = 1,767.6 um, which is rounded up to the fixed outline below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Outline
     - Die (um)
     - Core (um)
   * - First outline
     - 3,760 x 1,880
     - 3,740 x 1,860
   * - Fixed at RTL freeze
     - 3,536 x 1,768 (6,251,648 um2)
     - 3,516 x 1,748 (57.97%)

The fixed outline is 112 um lower and 224 um narrower than the first one.
The bands of section 8.2 keep their macro rows and channels, and the logic
band is reduced from 350 um to 237.3 um. The columns of section 8.3 move
closer together. The first layout of the fixed outline is placed at 57.3%
(floorplan check) and ends at 57.7% after the tree, repair and routing
(clock report), both run r10. The signed-off layout of r12, with the wider
centre gap of section 8.3, is placed at 57.1% and ends at 57.4%.

8.2 Bands
---------

The data flow runs from the pixel pins on the top edge to the readout and
APB pins on the bottom edge. The core is stacked in the bands listed below,
from the bottom, for the fixed outline. The macro rows take 1,230.58 um of
the 1,748 um core height, and the 517.42 um that remain form the channels,
with the halos inside them. The first outline had a logic band of 350 um and
a top channel of 89 um.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Band
     - Height (um)
     - Contents
   * - Bottom channel
     - 90
     - Port 0 of row A, readout, APB, scan and reset pins and their logic
   * - Bank row A
     - 416.54
     - Banks 1, 3, 5, 7, port 0 facing down
   * - Channel C1
     - 100
     - Port 1 of row A, port 0 of row B, update logic
   * - Bank row B
     - 416.54
     - Banks 0, 2, 4, 6, port 0 facing down
   * - Logic band
     - 237.3
     - Correction under the tables, common mode, window, binning
   * - Table row
     - 397.50
     - Tables 0 to 3, port 0 facing down
   * - Top channel
     - 87.4
     - Pixel pins, input registers, port 1 of the tables

The bands add up to 1,748 um. The bottom channel is 91.76 um and channel C1
100.96 um; the top edge of each macro row lies 0.8 um above a multiple of
6.9 um, the gcell pitch of global route.

8.3 Columns
-----------

Because the macros have pins on all four edges, each macro needs an open
channel on each side (DR-9). The pin edges are listed below for a macro in R0
orientation.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Edge
     - Port
     - Pins
   * - Bottom
     - 0
     - din0, wmask0, dout0, two address bits, and addr1[8:7] of a bank
   * - Left
     - 0
     - clk0, csb0, web0, the other address bits
   * - Top
     - 1
     - dout1, clk1, the low address bits
   * - Right
     - 1
     - csb1, the other address bits

The banks stand in four columns, 60 um in from the sides of the core. The
two gaps at the port 0 edges are 80 um wide and the centre gap 503.6 um
(first outline: three gaps of 269.2 um and sides of 100 um). The wide centre
gap holds the window and common mode, which overflowed the logic band in
global route when they were placed along it (run r11). Column j holds banks
2j and 2j + 1 under table j, so each lane pair runs straight down from its
table to its banks. Alternate columns are mirrored about the
vertical axis, so that the port 0 edges of two columns face one gap and their
port 1 edges another.

The correction lanes of table j, lanes 2j and 2j + 1, are held in a
placement region under that table (run r15). Placed freely, they stood by
the centre gap, and the read data of each table (64 bits) and the raw pixels
crossed the logic band to reach them. A region spans the width of its
table and the logic band between the table and bank 2j, less a strip of
24 um inside each halo. The placer keeps other cells
out of a region, so these strips hold the read capture of port 0 of the table
and of port 1 of the bank, with its repair buffers, within the reach of
section 8.4. A region holds the registers of its two lanes and every gate
whose loads all lie in one of them. The script that makes the regions finds
the macros by query and derives the boxes from their places. The regions of
the fixed outline are listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 12 30 30

   * - Region
     - Lanes
     - x (um)
     - y (um)
   * - correction_table_0
     - 0, 1
     - 171.58 to 651.36
     - 1,069.80 to 1,239.10
   * - correction_table_1
     - 2, 3
     - 934.72 to 1,414.50
     - 1,069.80 to 1,239.10
   * - correction_table_2
     - 4, 5
     - 2,121.52 to 2,601.30
     - 1,069.80 to 1,239.10
   * - correction_table_3
     - 6, 7
     - 2,884.66 to 3,364.44
     - 1,069.80 to 1,239.10

Common mode and window sit together at the centre, because each lane needs
its neighbours and lane 7 borders lane 0 of the next group. Binning and the
update logic of each bank are planned in the gap beside its port 0 edge. No
region holds them, and the placer puts binning in the centre gap at the
height of row A and channel C1. The write follows its read by one
cycle and must reach the opposite corner of the macro, about 960 um of
route. The buses between these places carry registered lane words, with one
wire stage each way. The macros are placed by a script that finds them by
query, with halos. Soft placement blockages cover only the mouths of narrow
channels, not the places given to the update logic and the capture
registers.

8.4 SRAM read pins
------------------

The read data pins dout0 and dout1 allow at most 27.56 fF. This is about
100 um of met3 at the maximum RC of the slow corner, together with the input
of the capture flop. Each capture register therefore stands within 100 um of
route of its pin, with no logic in between, or the pin gets a buffer that the
read budget counts (DR-10).

9 Timing budget
===============

9.1 Corners
-----------

Setup is timed at ss_100C_1v60 with maximum RC and hold at ff_n40C_1v95 with
minimum RC. tt_025C_1v80 is the typical corner. The derate is 5% early and
late on cells and nets, and the uncertainty is 0.3 ns for setup and 0.05 ns
for hold. Hold buffers must stay below 2% of the cell area.

The macros have a typical Liberty view only (1.8 V, 25 C), and their cell
delays are derated by 10% early and late at every corner. This is the
derate that the sdc item of sign-off's timing checks requires of an
instance with only a typical view. It is also the process spread of
sram_1rw1r_32_256_8_sky130, the one SRAM family of the PDK with process
views. The ratios of that family's clock-to-output delays to those of its
TT_1p8V_25C file are listed below. They are read from the clk0 to dout0
cell_rise and cell_fall tables at the second load index (6.89 fF). The
rows of these tables are equal and do not depend on the input slew, and the
other two loads give the same ratios within 0.003 (0.02 at 100 C).

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Liberty file
     - Process, voltage, temperature
     - Ratio to typical
   * - SS_1p8V_25C
     - slow, 1.8 V, 25 C
     - 1.100
   * - FF_1p8V_25C
     - fast, 1.8 V, 25 C
     - 0.900
   * - TT_1p7V_25C
     - typical, 1.7 V, 25 C
     - 1.059
   * - TT_1p9V_25C
     - typical, 1.9 V, 25 C
     - 0.948
   * - TT_1p8V_0C
     - typical, 1.8 V, 0 C
     - 0.766
   * - TT_1p8V_100C
     - typical, 1.8 V, 100 C
     - 13.18

The ratios are taken to hold for the project's macros, whose typical
delays differ from this family's. The derate covers process alone, while
the slow corner of the cells is also at 1.60 V and 100 C and the fast
corner at 1.95 V and -40 C. The
delay moves 5 to 6% for 0.1 V, which gives about 12% more at 1.60 V and
about 8% less at 1.95 V. Before temperature, the slow macro is then about
1.10 x 1.12 = 1.23 times typical against the 1.10 of the derate. The family
does not bound temperature. Its 0 C file is 23% faster than 25 C, and its
100 C file is 13.2 times slower than typical, which no temperature effect
of that size explains, and that file is not used. The setup and hold
constraints are the same in all seven files, and only the cell delays are
derated. The project's macros have 0.34 to 0.53 ns of clock-to-output in
their typical views, and each further 10% costs at most about 0.05 ns of
the read budget of section 9.3.

9.2 Stage budget
----------------

The logic allowed between two scan flops at the slow corner is derived
below.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ns
   * - core_clk period
     - 9.766
   * - Setup uncertainty
     - -0.30
   * - Setup of a scan flop
     - -0.38
   * - Clock to output
     - -0.83
   * - Remaining
     - 8.26
   * - After the 5% derate (8.26 / 1.05)
     - 7.86
   * - Planned logic per stage
     - 7.5

The 0.36 ns kept back covers clock skew and wire that the logic estimate
leaves out. A full adder or a mux4 costs about 1.2 ns at the slow corner, so
a stage holds about six such levels. The window sum does not fit one stage
(DR-8), and the comparisons, flags and sum of the window take four stages,
with the carry-save tree split over two. The multiplier of the correction
takes two stages.

9.3 Port and macro budgets
--------------------------

The budgets at the ports and macros are listed below. Each port is driven by
a sky130_fd_sc_hd__buf_2 and loaded with 15 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 16 28 26

   * - Path
     - External delay
     - Budget
     - Means
   * - pix_* to input registers
     - 3.9 ns
     - 9.77 - 3.9 - 0.3 = 5.57 ns
     - registers at the pins
   * - ro_ready to its register, registers to ro_valid, ro_last, ro_data
     - 4.9 ns
     - 9.77 - 4.9 - 0.3 = 4.57 ns
     - registered at the pins, FIFO with credit count
   * - APB inputs and outputs, irq
     - 20 ns
     - 40 - 20 - 0.3 = 19.7 ns
     - registered at the pins
   * - scan_in, scan_out
     - 25% of the period
     - 75% of the period, less uncertainty
     - first and last flops of the chains
   * - SRAM read data to capture registers
     -
     - (4.88 - 0.38 - 0.3) / 1.05 = about 4.0 ns from the falling edge
     - capture registers within 100 um of route
   * - Bank capture register to port 0 of the same bank
     -
     - 9.77 - 0.3 - 0.1 macro setup = about 9.3 ns
     - update logic beside its macro

The pixel delay is short because the front end abuts the block, and the
readout delay is long because the serializer lies across the die.

10 Test
=======

The block has full scan. After the floorplan each flop is swapped for its
scan equivalent, and after a first global placement the flops are stitched
by location into 16 chains (scan_in[15:0] to scan_out[15:0]) of about 1,100
flops each. No chain mixes core_clk and pclk flops, and the pclk flops form a
separate chain. No chain ends on the first flop of a synchronizer.
scan_en gets a buffer tree. The chains are stitched within the leaf clusters
of the clock tree to keep hold repair small. The RTL ties scan_out low until
the chains are stitched.

The clock gates are sky130_fd_sc_hd__sdlclkp cells behind evp_clock_gate,
with GATE on the enable and SCE on scan_en. All gated clocks therefore run
during shift. The modes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Mode
     - scan_en
     - test_mode
     - Use
   * - func
     - 0
     - 0
     - functional operation
   * - shift
     - 1
     - 1
     - scan shift, with the periods of section 6.1

A shift simulation through each chain checks the stitching.

11 Sign-off levels
==================

The block is one level, evp, with top module ``evp``. Its configuration
signoff/evp.toml includes the locked limits in signoff/evp.limits.toml. At
its planned size the block fits one flat sign-off run on this machine, so it
has no partition, and its flat timing is that of the sign-off run itself.
The late kit-update ECO is signed off by a separate configuration,
signoff/evp_eco.toml, which includes the same limits and adds a [frozen]
table and the targets of the ECO. The presetn fix (section 6.4) is an ECO
of both, signed off as signoff/evp_presetn.toml and
signoff/evp_eco_presetn.toml with the same limits and a [frozen] table each.

12 RTL freeze
=============

The RTL is frozen at the sources of commit ad97317, after the first whole
sign-off run (r06) of its layout. Every later change of ``rtl/`` needs a
reason from a sign-off report, a review finding or a failing test, and its
commit names that reason. The outline is fixed at the same point, as
section 8.1 gives it. From freeze on, CI also holds the testbench to the
coverage bar of 90% of lines and branches (r06 reached 99.5% and 98.8%).

13 Compact derivative
=====================

13.1 Scope
----------

The compact derivative is evp on a smaller die of 3,250 x 1,625 um. It has
the RTL, constraints, modes, clocks, ports and pin order of release 1.0, and
only its layout differs. The late kit update (doc/kit_update.rst) is in
force from synthesis on. The banned cells are excluded from synthesis and
from every repair, and the router's RC and the extraction rules of every
corner are the scaled ones. The layout needs no ECO. Its floorplan
answers the findings DR-14 to DR-18 of the design review (section 3).
Every figure of this section that is not a dimension is derived from
release 1.0 and is an estimate until the derivative's own runs replace it.

13.2 Outline
------------

The die is 3,250 x 1,625 um (5.281 mm2), and the core lies 10 um inside
each edge, 3,230 x 1,605 um (5.184 mm2). The placed area is taken from the
release 1.0 ECO layout, 3.039 mm2 of macros and 0.440 mm2 of cells and taps,
3.479 mm2 in all. The utilization is therefore 3.479 / 5.184 = 67.1%. The
floorplan check holds the compact layout to 67% with a band of 64 to 70%,
and the released outline keeps 58% with its band of 55 to 61% (DR-18). The
released layout was placed at 57.1% and ended at 57.4% (section 8.1), 0.5
to 0.8 points above 3.479 / 6.146 = 56.6%, and the same ratio gives about
67.7 to 68.1% on the compact core, inside its band. The two outlines are
compared below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 1.0
     - Compact
   * - Die (um)
     - 3,536 x 1,768
     - 3,250 x 1,625
   * - Core (um)
     - 3,516 x 1,748
     - 3,230 x 1,605
   * - Core area (mm2)
     - 6.146
     - 5.184
   * - Placed area (mm2)
     - 3.479
     - about 3.479
   * - Utilization target, check band
     - 58%, 55 to 61%
     - 67%, 64 to 70%

13.3 Bands
----------

The three macro rows take 2 x 416.54 + 397.50 = 1,230.58 um of the
1,605 um core height, and 374.42 um remain for the channels (517.42 um in
release 1.0). The top edge of each macro row stays 0.8 um above a multiple
of the 6.9 um gcell pitch. The bands are listed below from the bottom, with
the core starting at y = 10 um. Each band holds what section 8.2 gives it,
except that common mode, the window and binning move to the centre region
of section 13.5.

.. list-table::
   :header-rows: 1
   :widths: 24 16 30 30

   * - Band
     - Height (um)
     - y (um)
     - Top edge
   * - Bottom channel
     - 77.96
     - 10.00 to 87.96
     -
   * - Bank row A
     - 416.54
     - 87.96 to 504.50
     - 6.9 x 73 + 0.8
   * - Channel C1
     - 87.16
     - 504.50 to 591.66
     -
   * - Bank row B
     - 416.54
     - 591.66 to 1,008.20
     - 6.9 x 146 + 0.8
   * - Logic band
     - 147.60
     - 1,008.20 to 1,155.80
     -
   * - Table row
     - 397.50
     - 1,155.80 to 1,553.30
     - 6.9 x 225 + 0.8
   * - Top channel
     - 61.70
     - 1,553.30 to 1,615.00
     -

The logic band is 89.7 um lower than in release 1.0, and the bottom
channel, channel C1 and the top channel lose 13.8, 13.8 and 25.7 um.

13.4 Columns and tables
-----------------------

The four bank columns take 4 x 683.10 = 2,732.40 um of the 3,230 um core
width, and 497.60 um remain for the sides and gaps (783.60 um in
release 1.0). The columns and gaps are listed below from the left, with the
core starting at x = 10 um. Columns 0 and 2 are mirrored (MY) as in
release 1.0, so the port 0 edges of columns 0 and 1, and of columns 2 and
3, face each other across a port 0 gap. Column j holds bank 2j in row B and
bank 2j + 1 in row A.

.. list-table::
   :header-rows: 1
   :widths: 30 20 30 20

   * - Item
     - Width (um)
     - x (um)
     - Orientation
   * - Left side
     - 40.00
     - 10.00 to 50.00
     -
   * - Column 0
     - 683.10
     - 50.00 to 733.10
     - MY
   * - Port 0 gap
     - 70.00
     - 733.10 to 803.10
     -
   * - Column 1
     - 683.10
     - 803.10 to 1,486.20
     - R0
   * - Centre gap
     - 278.00
     - 1,486.20 to 1,764.20
     -
   * - Column 2
     - 683.10
     - 1,764.20 to 2,447.30
     - MY
   * - Port 0 gap
     - 70.00
     - 2,447.30 to 2,517.30
     -
   * - Column 3
     - 683.10
     - 2,517.30 to 3,200.40
     - R0
   * - Right side
     - 39.60
     - 3,200.40 to 3,240.00
     -

Note that the port 0 gaps are 10 um narrower than in release 1.0. At the
released outline, gaps of 70 um cost about 0.25 ns of setup against 80 um
(runs/r11_centre_gap.rst), with the window and common mode in the centre
gap.

In release 1.0 each table was centred over its column. In the derivative
each table stands at the edge of its column away from the centre, so that
the opening between tables 1 and 2 is as wide as the columns allow. The
table places are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 16 34 34

   * - Table
     - Column
     - x (um)
     - Edge
   * - 0
     - 0
     - 50.14 to 529.92
     - left edge of column 0, on the 0.46 um site grid
   * - 1
     - 1
     - 803.16 to 1,282.94
     - left edge of column 1, on the 0.46 um site grid
   * - 2
     - 2
     - 1,967.42 to 2,447.20
     - right edge of column 2, on the 0.46 um site grid
   * - 3
     - 3
     - 2,720.44 to 3,200.22
     - right edge of column 3, on the 0.46 um site grid

The opening between tables 1 and 2 is 1,967.42 - 1,282.94 = 684.48 um wide.

13.5 Placement regions
----------------------

Common mode, the window and binning share one placement region at the
centre (DR-14, DR-15). The region must hold at least 0.385 mm2, which at the
placement density of 0.60 gives room for 0.385 x 0.60 = 0.231 mm2 of cells:
the window (about 0.129 mm2, run r11), common mode (about 0.074 mm2) and
about 0.028 mm2 for binning. The register file and the pixel input's
position and format logic join them. The register file's thresholds and
bin edges (about 400 nets) end in the centre, and from the APB pins they
filled the foot of the centre gap. The position logic addresses every
table and tags every group, while the pixel sample registers stay at their
pins (runs/r23_compact_floorplan.rst). Only the bank requests, 11 nets a
lane, and the APB request and acknowledge words leave the region. Common
mode stands at the foot of the opening, next to the logic band, and the
paths from the correction outputs of lanes 0 and 7 to the row sum are
judged at ss_100C_1v60 (DR-17).

The boxes of the centre region are listed below. The flow finds the tables
and banks by query and builds the boxes from their edges (flow/regions.tcl).

.. list-table::
   :header-rows: 1
   :widths: 40 22 22 16

   * - Box
     - x (um)
     - y (um)
     - Area (mm2)
   * - Opening, from the capture strip over bank row B to the tables' tops
     - 1,292.94 to 1,957.42
     - 1,042.20 to 1,543.30
     - 0.333
   * - Centre gap, inside the halos of columns 1 and 2
     - 1,496.20 to 1,754.20
     - 591.66 to 1,042.20
     - 0.116
   * - Centre region
     -
     -
     - 0.449

The correction lanes of table j keep a region in the logic band between
the table and bank 2j (DR-16). Less the 10 um halos and the 24 um capture
strips of section 8.3, the band leaves 147.60 - 2 x (10 + 24) = 79.60 um.
Across the width of the table alone, 479.78 x 79.60 um = 0.038 mm2 would
hold about 0.022 mm2 of lane cells (r15: 21,900 um2 a table), 57% before
padding and about 80% with it. Each region therefore widens sideways along
the band to the middle of the gap to the next table, or to the core's
edge, but not under the opening. It also takes its half of the table row
beside the table, clear of the table's halo and capture strip, where the
port 1 read data of the odd lane comes round the table. The regions are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 14 14

   * - Table
     - Band box, x (um)
     - Table-row box, x (um)
     - Area (mm2)
     - Fill (padded)
   * - 0
     - 10.00 to 666.54
     - 563.92 to 666.54
     - 0.096
     - 25.4% (36.8%)
   * - 1
     - 666.54 to 1,282.94
     - 666.54 to 769.16
     - 0.092
     - 26.2% (38.0%)
   * - 2
     - 1,967.42 to 2,583.82
     - 2,481.20 to 2,583.82
     - 0.092
     - 26.1% (37.9%)
   * - 3
     - 2,583.82 to 3,240.00
     - 2,583.82 to 2,686.44
     - 0.095
     - 25.9% (37.4%)

The band boxes span y 1,042.20 to 1,121.80 um and the table-row boxes
1,121.80 to 1,543.30 um. The centre region holds 0.232 mm2 of cells, a fill
of 51.6%, or 73.0% with the two sites of padding a side that global
placement adds, so it is filled above the placement density. A larger
centre region was tried and overflowed (r23b, r23i). The regions guide
global placement only, and they are freed ahead of the clock tree,
because they kept every tree buffer out of the centre region.

The floorplan check (make check-floorplan LAYOUT=compact) reads the die,
core and utilization band of each layout from its settings in
flow/layouts/. In the compact layout each correction region must keep the
capture strips, span its table within the limits of flow/regions.tcl and
keep every box beside its table 34 um clear of the macros. The centre
region must lie in the opening and the centre gap, hold at least
0.385 mm2 and overlap no correction region. Every named cell of common
mode, the window, binning and the further units of CENTRE_UNITS must be a
member of group centre and stand inside it. A region fails when its cells
fill it above the placement density of 0.60 without padding, and the fill
with padding is reported as well. The pins of each edge must follow the
order of flow/layouts/pin_order.txt.

13.6 Pins
---------

The pins keep the edges, layer and order of release 1.0 (doc/integration.rst,
section 3). core_clk enters at the centre of the top edge (x = 1,625.0 um)
beside the pixel pins, and all other signal pins lie on the bottom edge.
The pins take the positions that the 286 um shorter edges allow. The
155 pins of the bottom edge need only 155 x 0.92 = 142.6 um at the
minimum pitch, and the shorter edges do not constrain the order.

13.7 Supply grid
----------------

The grid keeps the straps of section 7: met4 straps of 1.60 um at a pitch
of 27.14 um and met5 straps of 3.20 um at a pitch of 27.20 um, fed at both
ends. With 1,605 / 27.2 = 59.0, each rail has about 59 met5 straps of about
3,230 um (64 of 3,515.8 um in release 1.0) and about 118 feed points a
rail.

The drop and current density are estimated by scaling the release 1.0 ECO
figures of run r21 at the same power of about 129 mW, which is about
71.7 mA a rail. The drop of a strap fed at both ends scales with the
current per strap times the strap length. The met5 drop changes by
(64 / 59) x (3,230 / 3,515.8) = 1.085 x 0.919 = 0.997 against
release 1.0. The drop below met5
is taken as unchanged, since the met4 pitch and the macros are the same.
The worst via4 carries a share of its macro's current that the met5 pitch
and the macro height set. Both are kept, and its current density is taken
as unchanged. If every via instead carried 1.085 times its current,
as the current per strap does, it would reach about 72%. The estimates are
listed below and are to be replaced by the sign-off run of the compact
layout.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 ECO (r21)
     - Compact, estimate
   * - met5 straps a rail, length
     - 64, 3,515.8 um
     - about 59, about 3,230 um
   * - Current per strap
     - 71.7 / 64 = 1.12 mA
     - 71.7 / 59 = about 1.22 mA
   * - Static IR drop, worst rail
     - 0.23% (4.18 mV, vssd1)
     - about 0.23%
   * - Current density, worst via
     - 66.0% of the limit
     - about 66%, at most about 72%

14 Speed grade
==============

14.1 Grades
-----------

The compact layout is sold at two grades of core_clk, 102.4 MHz
(9.765625 ns) and 115.2 MHz (8.680556 ns). At eight lanes the faster grade
carries 921.6 Mpixel/s, or 900 kframes/s. Both grades are the same silicon:
one compact layout, closed with the flow timed at 8.680556 ns, is signed off
by signoff/evp_compact.toml at the slower period and by signoff/evp_fast.toml
at the faster one. The RTL, ports, pin order, modes, corners and testbench
are those of release 1.1. The compact layout of release 1.1 misses the
faster period by 0.160 ns (runs/r25_fast_grade.rst) and is replaced by this
one for both grades.

The core_clk period is a setting of each layout and grade. The SDCs read it
from EVP_CORE_PERIOD, and the crossing bound from EVP_CROSSING_BOUND, which
equals the functional period in both modes because scan shift runs core_clk
at 40 ns while the bound stays that of the functional clock. Synthesis and
every flow stage of the compact layout take 8.680556 ns. Sign-off, the
clock report, the route check and the views take the period of the grade
that they judge (GRADE=compact or GRADE=fast). The exact periods are used,
since sign-off allows a relative error of 1e-5.

What changes between the grades is listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - 102.4 MHz
     - 115.2 MHz
   * - core_clk period, func
     - 9.765625 ns
     - 8.680556 ns
   * - Crossing bound, func and shift
     - 9.765625 ns
     - 8.680556 ns
   * - Clock report bound (2% of the period)
     - 0.195 ns
     - 0.174 ns
   * - Tree builder's skew bound (4%)
     - 0.347 ns, from the flow's period
     - 0.347 ns, from the flow's period
   * - Power workload
     - bench at 9.765625 ns
     - bench at 8.680556 ns (power.workload)
   * - Scan shift, pclk, uncertainty, OCV
     - unchanged
     - unchanged
   * - Port budgets outside the block
     - unchanged in ns
     - unchanged in ns

14.2 Budgets
------------

The budgets of section 9.3 at 8.680556 ns are listed below. The port
budgets outside the block keep their values in ns, so the block's share
shrinks by the whole 1.085 ns.

==============================================  ===============================
Path                                            Budget at 8.680556 ns
==============================================  ===============================
pix_* to input registers                        8.68 - 3.9 - 0.3 = 4.48 ns
SRAM read data to capture registers             4.34 - 0.58 - 0.38 - 0.3 =
                                                about 3.08 ns, 2.93 ns after
                                                the macro derate
ro_ready to registers, registers to ro_*        8.68 - 4.9 - 0.3 = 3.48 ns
APB crossing into the register file             8.68 ns bound
Register to register                            about 6.5 ns of logic and wire
==============================================  ===============================

14.3 Paths
----------

Timed at 8.680556 ns, release 1.1's compact layout missed on four classes
of paths: the bin comparators (-0.160 ns), the correction lanes into the
common-mode group sum (-0.132 ns), the thresholds of the register file into
the window (-0.070 ns) and one table read path (-0.023 ns). The APB
crossing kept +0.111 ns and no port path missed. All four classes closed
once synthesis and the flow's repairs worked against the faster period,
without a change of the RTL or of the constraints and without useful skew.

The centre region is replanned against its congestion. Where the centre gap
meets the band, the wiring of the register file and the window turns out
of the gap, and global route after the tree overflowed there by 1,128
tracks. The gap now takes the channel below bank row B as well, and partial
blockages hold the cells at both inner corners to 35% over 240 x 400 um
during global placement. They are removed once global placement is done,
because kept in the database they made later legalizations move cells by
up to 167 um (runs/r27_release_1_2.rst). The overflow after the tree is
578 tracks, in the centre gap's vertical tracks and in the band above bank
column 1, and detailed routing clears it. The centre region has no
more area to give (runs/r25_fast_grade.rst).

14.4 Clocks
-----------

The project's clock report holds the port registers and the macro clock
pins within 2% of the period of each grade, 0.195 and 0.174 ns. The balance
after detailed route runs in rounds on its own extraction. It moves late
port registers and late macro clock pins to earlier tree nets chosen by the
extracted arrival of their registers, and early port registers later only
as far as the hold slack at their inputs allows. The registers behind each
port clock buffer that the global-route hook added are judged as a group:
when they lie off the mean by more than the tolerance, the buffer is sized
again or removed, within the hold room read at the fast corner and the
setup room read at the slow one. Port registers and SRAM capture registers
get no useful skew.

14.5 Power
----------

Power rises with the clock. The plan expected the cells to rise from about
99 to about 111 mW, about 143 mW in all with the macros' view figure, the IR
drop from 0.22% to about 0.24%, and the worst current density of the grid
from 72% to at most about 81% of its limit. The figures of the sign-off run
are in section 14.6.

14.6 Results
------------

Run r27 (runs/r27_release_1_2.rst, commit 4649491) gave the figures below
for the compact layout at both grades, and signed it off at both:
SIGNOFF PASS for evp_compact and evp_fast, with every project check
passing at both grades.

==========================================  =================  =================
Figure                                      102.4 MHz          115.2 MHz
==========================================  =================  =================
Setup slack at ss, func / shift             +1.492 / +1.591    +0.407 / +0.506
                                            ns                 ns
Hold slack at ff                            +0.078 ns          +0.078 ns
Pixel registers off the core_clk mean, ss   0.121 ns           0.121 ns
Clock report bound                          0.195 ns           0.174 ns
Power at the workload                       132.5 mW           143.5 mW
Static IR drop, worst rail                  0.23%              0.25%
Current density of the grid, worst via      73.4%              79.6%
Hold-buffer share                           1.05%              1.05%
Pixel rate                                  819.2 Mpixel/s     921.6 Mpixel/s
==========================================  =================  =================

15 ABORT fix
============

15.1 Defect
-----------

From release 1.3 the compact die is the part of record at both grades,
102.4 MHz (evp_compact) and 115.2 MHz (evp_fast), and it carries a fix of
the ABORT defect of section 5.1. In acquire, an ABORT drops run at the edge
at which the last event of each lane can leave the window. evp_bin
registers compare_valid on core_clk, but compare_above and upd_bin on the
clock gated by run. At the next edge compare_valid is set while
compare_above still holds the compare of the slot before the event, so the
event is counted in EVENT_COUNT or RANGE_COUNT, and written to a bank, by
that compare. No readout follows an ABORT and the next START clears the
banks, so the histograms are not affected. Only the split of the event
between the two counters can be wrong. ``make abort-count``
shows the defect at the block's ports and fails on the released RTL
(runs/r28_mutant_contract.rst, section 6).

The frozen die of release 1.0 (configurations evp and evp-eco) holds no
spare cells and keeps the defect as erratum E-1 (interface description,
section 12). Its routed databases change only by the ECO of the presetn fix
(section 6.4), which places six flops, two ties, five gates and a buffer in
free sites on the base layers and is signed off as evp_presetn and
evp_eco_presetn. make applies eco/presetn_fix.patch,
eco/presetn_request.patch and eco/presetn_clear.patch to a copy in
build/presetn/rtl, which the design file build/presetn/design.json names.

15.2 Change
-----------

evp_bin takes compare_valid as ``ev_valid && run``, which is one two-input
AND a lane and eight in the block. The event that leaves the window at the
ABORT's edge is then dropped, which the interface description allows
(section 9.1), and the events before it are counted by their own compare.
Every register keeps its name.

rtl/ stays frozen, because releases 1.0 to 1.2 are rebuilt from it
(section 12). The change is kept as eco/abort_fix.patch. make applies it
to a copy in build/fix/rtl, and the design file build/fix/design.json
names that copy. ``make fix-synth`` synthesizes the copy with the
settings of the compact layout. The failing test that gives the change its
reason is ``make abort-count``.

15.3 ECO stages
---------------

The compact die takes the fix in its metal and via layers, from spare
cells, in two scripted ECO stages on the routed compact database of
release 1.2. The first stage adds cells and changes no function, and the
second changes the function and adds or moves no cell, so each stage is
judged against the database before it for the one kind of change it
makes. A fix in metal leaves the transistors, the placement and the clock
tree of the signed-off layout as they are, and timing, power and the
clock balance move only on the nets that it touches. The spare field stays
on the base layers for later metal-only fixes.

The two stages are listed below. The database that the first one writes
is the sown base.

.. list-table::
   :header-rows: 1
   :widths: 14 14 36 36

   * - Stage
     - Target
     - Change
     - Held
   * - Sowing
     - ``make spares``
     - Base layers. The spare field of section 15.4 is placed on free
       sites, and only its tie nets are routed.
     - The placement of all cells of release 1.2, which no step of the
       stage moves (the field is placed site by site on free sites and
       checked for legality, not legalized around them), the clock tree,
       the ports, pins, pin order
       and outline, and the function of the released RTL
   * - Fix
     - ``make fix``
     - Metal and via layers. For each lane k the spare and2 nearest to
       g_bin[k].u_bin.compare_valid joins ev_valid[k] and run to the D pin
       of that register. Only the touched nets are routed again.
     - The base layers, clock tree, ports, pins, pin order and outline of
       the sown base, with no cell added, removed, moved or resized

The fix repairs antenna violations on its routes with jumpers to a higher
layer, not with diodes, because a diode is a new cell on the base layers.
Its routes are kept on the fewest metal layers, so that the fewest masks
change.

Both stages route their nets in a scratch session in which every other net
is held: the wiring near the routed nets becomes fixed special wiring, and
the rest is left out. The routes are then spliced into the layout, and the
metal fill within 3 um of a new shape on its layer (the fill rules'
distance to other shapes) is taken out. The layout's own DRC check follows,
and a marker on a routed net becomes a blockage for another pass. A net
that the fix only extends, or cuts, keeps its wiring. Its branch to a lost
pin loses the pin's access via and every li1 or met1 piece that then
reaches nothing, and a branch from the new pin to the kept wiring is
routed, one branch of a net a pass, so that no new wire closes a loop. The
new pins that later passes join keep met1 free above them meanwhile. Both
stages route on met1 and met2 alone, so the fix changes li1, mcon, met1,
via and met2, and holds via2 to met5, which the frozen check of both fix
configurations confirms (its layers setting).

15.4 Spare field
----------------

The spare field is made of groups of the cells listed below, placed in
free sites. The sizes are those of the kit's LEF.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Cell
     - Count
     - Sites
     - Connection
   * - sky130_fd_sc_hd__nand2_1
     - 2
     - 3 each
     - inputs tied, output open
   * - sky130_fd_sc_hd__nor2_1
     - 2
     - 3 each
     - inputs tied, output open
   * - sky130_fd_sc_hd__and2_1
     - 1
     - 5
     - inputs tied, output open
   * - sky130_fd_sc_hd__inv_1
     - 1
     - 3
     - input tied, output open
   * - sky130_fd_sc_hd__mux2_1
     - 1
     - 9
     - inputs tied, output open
   * - sky130_fd_sc_hd__conb_1
     - 1
     - 3, and one free site on each side
     - ties the inputs of its group
   * - Group
     - 8
     - 32, and two free
     - 40.0 um2 of cells (32 x 0.46 x 2.72 um)

The cells are named spare_gNNN_<kind>, with NNN the number of the group,
and are marked dont_touch, so that no repair or resizing takes them. A
group holds no flop (DR-25), because a spare flop would be a timing
endpoint without a constraint or a new sink of the clock tree. The tie
cell keeps a free site on each side, and the spare AND is and2_1 rather
than and2_0, because conb_1 and and2_0 beside o21ai_0, and3_1, a21boi,
buf_1 or clkbuf_1 leave a notch under the 0.27 um of rule npc.2 (DR-27).

The field holds about 100 groups, spread over the logic in proportion to
its cells. At least one group stands within 100 um of the bin of each lane,
of the window and of common mode, and at least one near each other unit.
One group is seeded at each lane's compare_valid, one at the middle cell of
any unit that lies further than 80 um from every group, and the rest are
shared out by cell count over 200 um tiles. A cell takes the free position
nearest its group's target from which each input pin still has a met1
track free of held wiring over it, since the held wiring cannot give way
to the tie net. Where the tie nets of a field keep a DRC marker after three
passes, the field is sown again with no spare within 10 um of the marker.
About 100 groups take about 0.004 mm2, about 1% of the cell area and about
0.1% of the placed area of the compact layout (68.3% of the 5.184 mm2
core, 3.54 mm2). The utilization rises by less than 0.1 point and stays
inside the band of section 13.2.

15.5 Budgets
------------

The budgets of the fix are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Budget
   * - ev_valid[k] to compare_valid
     - The new AND lies between two registers of one lane in the centre
       region, on a path that had no logic. It adds one gate and the wire
       to a spare within 100 um, against the register-to-register budget
       of about 6.5 ns at 115.2 MHz (section 14.2). The longer path can
       only raise its hold slack.
   * - run
     - Gains eight loads in the centre region, where it already drives the
       clock gate of each bin. Its paths to the clock gates are timed with
       the rest at both grades.
   * - Area
     - The field adds about 0.1% to the placed area (section 15.4).
   * - Power and IR drop
     - The leakage of the field and the switching of the fix lie far below
       the resolution of the power figure (0.1 mW) and of the static IR drop
       (0.01%).

15.6 Sign-off and tests
-----------------------

Each stage has its sign-off configurations, listed below.

.. list-table::
   :header-rows: 1
   :widths: 32 18 50

   * - Configuration
     - Database
     - Checks
   * - signoff/evp_compact_spares.toml
     - sown base
     - The logic group only: the frozen check against release 1.2 keeping
       placement, clock_tree, ports, pins, pin_order and outline, and the
       equivalence with the released RTL. ``make signoff`` runs it, and it
       must pass (DR-26).
   * - signoff/evp_compact_fix.toml (evp_compact_fix, 102.4 MHz)
     - fixed
     - The whole sign-off, with a [frozen] table against the sown base
       keeping base_layers, clock_tree, ports, pins, pin_order and outline,
       and the locked goals cells_added, cells_removed, cells_moved and
       cells_resized at most 0.
   * - signoff/evp_fast_fix.toml (evp_fast_fix, 115.2 MHz)
     - fixed
     - As evp_compact_fix, at 8.680556 ns.

The fix's test is tests/abort_fix, a testbench of the whole block that
drives and reads the ports alone, with core_clk at 9.765625 ns and pclk at
40 ns. It sweeps the ABORT over at least five consecutive core_clk cycles
around an event that leaves the window, and reads EVENT_COUNT and
RANGE_COUNT after each ABORT. The event must be counted by its own energy
or not at all. Sign-off of both fix configurations runs it as an extra
bench. The tests of the fix are listed below.

.. list-table::
   :header-rows: 1
   :widths: 26 48 26

   * - Target
     - Design
     - Expected
   * - ``make abort-fix-test``
     - tests/abort_fix on the patched and on the released RTL, in
       ``make ci``
     - pass on the patched RTL, fail on the released RTL
   * - ``make abort-fix-gates``
     - tests/abort_fix on the patched synthesized netlist and on the fixed
       layout's netlist
     - pass
   * - ``make abort-count``
     - the probe of r28 on the released RTL, the evidence of the erratum
     - fail
   * - tests/abort_states
     - ABORT in each controller state on the patched RTL
       (runs/r29_abort_states.rst)
     - pass

runs/r30_abort_fix.rst gives the figures of both stages and of the sign-off
of both grades.

15.7 Fallback
-------------

If the metal-only fix still misses timing or leaves an antenna violation
after three attempts, each aimed at a cause found in the one before, the
same change is made from eight new and2 cells, placed with every other cell
held where it stands.

16 Low-power revision
=====================

16.1 Reason
-----------

The low-power revision is the fixed compact die of release 1.3 with the
clock of each macro port gated by its select and with the presetn fix of
section 6.4. It keeps the ports, the pins and both grades of
that die, and it is signed off as evp_compact_lp at 102.4 MHz and
evp_fast_lp at 115.2 MHz.

The fixed compact die draws 132.6 mW at 102.4 MHz and 143.5 mW at
115.2 MHz on the power workload, and its 12 macros take 93.2 and 100.8 mW
of it (runs/r32_power_reason.rst). The Liberty models of both macros charge
a fixed energy on every rising and falling edge of each port clock, whether
the port is selected or not. Both port clocks of every macro toggle in every
cycle on the free core_clk, while the workload selects the ports in few of
them. The figures at 102.4 MHz are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Macros
     - Energy per clock edge
     - Liberty power (mW)
     - Cycles deselected
   * - 8 banks
     - 13.81 pJ
     - 45.4
     - 97.6%, both ports
   * - 4 tables
     - 9.59 pJ
     - 15.8
     - 86.3% on port 0, 86.9% on port 1

The other 32.0 mW of the macro figure are the macro powers of the limits
(3 mW a bank, 2 mW a table), which do not depend on the clock. At
115.2 MHz the same selected cycles spread over a longer workload, and the
ports are deselected in 97.8% (banks) and 87.4 to 87.9% (tables) of the
cycles.

16.2 Gated port clocks
----------------------

Each SRAM wrapper (evp_sram_256x32, evp_sram_512x32) passes the clock of
each macro port through an evp_clock_gate of its own, a
sky130_fd_sc_hd__sdlclkp_4 with SCE on scan_en. The enable of a port is its
select (!csb) OR the select of the cycle before, held in a flop on the free
core_clk that the core reset sets asynchronously (select0_q, select1_q).
A port is therefore clocked in every selected cycle and in the cycle after
it (section 16.3). In shift mode scan_en opens every gate, and the macros
are clocked in every cycle as before. Nothing that is seen at the ports or
in the registers changes.

The 24 gates are listed below. The bank instances lie under
g_bank[k].u_bank.u_sram and the table instances under
u_tables.g_table[t].u_sram.

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 16 50

   * - Macro
     - Port
     - Gates
     - Instance
     - Select, ORed with its registered copy
   * - Bank
     - 0
     - 8
     - u_gate0
     - write_update OR write_clear, from the last stage registers of
       evp_bank
   * - Bank
     - 1
     - 8
     - u_gate1
     - stage_update[1] OR fetch_read, from the first stage registers of
       evp_bank
   * - Table
     - 0
     - 4
     - u_gate0
     - the register csb0_q of evp_tables, inverted
   * - Table
     - 1
     - 4
     - u_gate1
     - the register csb1_q of evp_tables, inverted

Each enable is thus a register and at most one gate away from its clock
gate (section 16.5). No other register group is gated. The metadata flops
stay ungated as section 4.1 requires, no stage stalls, and the data flops
keep their clock gates. A gate in the clock path of port registers, such
as those of the readout stream, would add 0.4 to 0.6 ns to their arrival,
against the clock report's bound of 2% of the period, 0.174 ns at
115.2 MHz (DR-31).

The patch makes one more change. The test bypass of each reset synchronizer
(evp_reset_sync) becomes a sky130_fd_sc_hd__mux2_1 instance of its own.
Synthesis of the revision had merged the bypass of presetn into an a222oi
whose consensus term (presetn AND release_n) left the pin on a path to the
pclk flops with test_mode low, which the crossing check of sign-off fails.
The function is the same.

rtl/ stays frozen (section 12). The change is kept as eco/lowpower.patch,
and make applies eco/abort_fix.patch, eco/lowpower.patch,
eco/presetn_fix.patch, eco/presetn_request.patch and
eco/presetn_clear.patch (section 6.4) in this order to a copy in
build/lowpower/rtl, named by the design file build/lowpower/design.json
(``make LAYOUT=lowpower design-rtl``). Run r32 gives the change its reason.

16.3 The deselect edge
----------------------

A macro port registers its select on its own clock. In the kit's SPICE
netlists of both macros, the word-line enable wl_en is the buffered AND of
the inverted clock and the registered select (control_logic_rw of port 0,
control_logic_r of port 1), and the write enable w_en of port 0 also takes
the registered write enable. The row of an access is open while the clock
is low after the edge that sampled the select. With a free clock, the next
edge samples csb high and closes the row.

A gate that passed only the selected edges would hold the port clock low
after the access, with the registered select still high, and the row would
stay open until the port is next selected. On a bank, an update reads word W
on port 1 at edge n and writes W on port 0 at edge n + 2, so port 1 would
still hold the row of W open during every histogram write. A table port
would hold its last row through the next table load over APB. No Liberty
view, timing analysis or behavioural model of the macros shows this, and
the testbench passes either way (DR-28).

The enable therefore keeps each gate open for the cycle after a selected
cycle, and that edge samples csb high and closes the row. A core reset sets
the csb registers high at once, so a reset that falls between an access and
its deselect edge would take that edge away if it cleared the registered
selects. The reset therefore sets select0_q and select1_q, which holds both
gates open while the reset lasts. The macros then sample csb high during
the reset and close any row, and the first edge after the release closes
the gates again. A check in each
wrapper, for simulation only, requires that every rising edge at a macro
clock pin falls in a selected cycle or in the cycle after one, and that
every such cycle gets exactly one. tests/port_clocks binds the same rule to
the macro models for the netlist runs, and there also requires that the
select that each macro registered is registered again as deselected at the
first edge after the selects end, through a core reset too, so that a reset
that closed the gates with a row open is reported.

16.4 Layout
-----------

The revision has a layout of its own, lowpower (flow/layouts/lowpower.mk),
which takes the settings of the compact layout: the outline, the pins and
their order, the macro places, the regions, the supply grid, both grades
and the kit update. The revision's RTL is synthesized and laid out afresh on
that floorplan, and the layout is closed with the flow timed at
8.680556 ns, as in section 14.1.

After global placement each clock gate is placed just outside the 10 um
halo of its macro, in front of the clock pin and on the macro edge nearest
to it (flow/macro_gates.tcl). The script finds the macros by query and
takes as the gate of a pin the sdlclkp that drives that pin alone. It fails
unless it places all 24, and detailed placement legalizes them. The read
capture registers are placed at their pins first, as in the compact layout.
A gate's output wire is then a few microns long, and no gate wiring crosses
the centre gap.

The clock-tree scripts handle a gated macro clock pin at its gate's clock
input. The tree stage, the hook after global route and the balance after
detailed route move or buffer the gate's clock input and read the arrival
at the macro pin. The gate adds its own delay behind the leaf net, so a
late gate takes the tree net one level up. The tree thereby balances each
gated pin through its gate against the registers that capture its read data,
and the half-cycle read of the banks keeps its timing.

The revision carries a spare field of release 1.3's make-up (section 15.4):
about 100 groups of two nand2_1, two nor2_1, an and2_1, an inv_1, a mux2_1
and a conb_1, with no flop, each tie cell with a free site on each side,
and every cell named spare_g*. Release 1.3's sowing stage (eco/fix.mk,
targets of LAYOUT=lowpower) sows it into the routed layout, after the tree,
the repairs and the route, site by site on free sites and never legalized
around other cells (DR-32). ``make lowpower`` builds the sown layout, which
is the part that is signed off.

The revision is a drop-in for the fixed compact die. It keeps the
3,250 x 1,625 um outline and the ports, pin shapes, edges and order of that
die, which the [frozen] table of both sign-off configurations holds against
its layout.

16.5 Budgets
------------

The power estimate scales the Liberty power of each macro port by the share
of cycles in which the gate passes its clock, on the typical-only views of
the macros, and keeps all other groups of r32. A bank port is counted
clocked for two cycles in each selected cycle, an access and the deselect
edge after it. Clear and readout select a bank port for 512 cycles in a row,
and the bank figure is therefore an upper bound. Run r32, which counts one
deselect edge for each selection, gives 74.9 and 78.3 mW for the block
without the gates. A table port is counted clocked in its selected cycles
and one more for each selection. The 24 gates add about 0.2 mW. The
estimate is listed below with the figures of the fixed compact die, each
rounded on its own.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Group (mW)
     - Fixed, 102.4 MHz
     - Revision, 102.4 MHz
     - Fixed, 115.2 MHz
     - Revision, 115.2 MHz
   * - Bank macros, Liberty power
     - 45.4
     - 2.1
     - 51.1
     - 2.2
   * - Table macros, Liberty power
     - 15.8
     - 2.2
     - 17.8
     - 2.2
   * - Macro powers of the limits
     - 32.0
     - 32.0
     - 32.0
     - 32.0
   * - Clock gates of the macro ports
     -
     - 0.2
     -
     - 0.2
   * - Flops, clock tree and other logic
     - 39.4
     - 39.4
     - 42.7
     - 42.7
   * - Macros (macro_power_mw)
     - 93.2
     - 36.3
     - 100.8
     - 36.5
   * - Block (power_mw)
     - 132.6
     - 75.9
     - 143.5
     - 79.4

The block comes to about 76 mW at 102.4 MHz and about 79 mW at 115.2 MHz,
and the macros to about 36 mW at both. The limits set power_mw to at most
84.0 and 88.0 mW, about 10% above the estimate, and macro_power_mw to at
most 40.0 mW at both grades. The fixed compact layout fails both goals
(132.55 and 93.18 mW at 102.4 MHz). A revision whose table gates never
close would draw about 89.5 and 94.9 mW, with about 50 and 52 mW of
macros, and fail them too (DR-30).

The workload acquires in about 13% of its cycles, the share in which table
port 1 is selected. In a continuous acquisition both table ports are
selected in every cycle and their gates save nothing, while the banks are
clocked only for the updates, about 0.11 nJ for each event written. The figures of the acquisition alone are
estimated below, with the logic taken at its workload figure. That likely
understates the logic, since the data flops are clocked only while the
controller is not idle.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Continuous acquisition (mW)
     - 102.4 MHz
     - 115.2 MHz
   * - Macros, fixed compact die
     - 93.2
     - 100.8
   * - Macros, revision, before the updates
     - about 48
     - about 50
   * - Block, revision, before the updates
     - about 87
     - about 93

The power goals judge the workload, not this case. The supply grid is that
of the compact layout, and its IR drop and current density fall with the
power.

The enable of each gate is timed by the setup and hold checks of its GATE
pin. The table selects are registers, and the bank selects come from their
stage registers through one OR. Every enable path is therefore a register
and at most one gate. At ss_100C_1v60 and 8.680556 ns the path may take
8.68 - 0.30 (uncertainty) - 0.83 (clock to output) - about 0.5 (setup of
the gate) = 7.05 ns, about 6.7 ns after the 5% derate, for one gate and its
wire. The gate's clock input lies ahead of the registers in the tree, which
costs a little of that setup room and adds to the hold slack at
ff_n40C_1v95. The macro pins keep the budgets of sections 9.3 and 14.2,
since the tree balances each gated clock pin against its registers.

The revision adds the cells listed below, with the sizes of the kit's LEF.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Item
     - Count
     - Each (um2)
     - Total (um2)
   * - Clock gates, sdlclkp_4
     - 24
     - 22.5
     - 540
   * - Select registers, as scan flops (sdfrtp_1)
     - 24
     - 31.3
     - 751
   * - Enable gates
     - 24
     - about 6
     - about 150
   * - Spare field
     - about 100 groups
     - 40.0
     - about 4,000
   * - All
     -
     -
     - about 5,400

Together they add about 0.1 point to the placed area of the compact
layout (3.54 mm2, section 15.4), which comes to about 68.4% of the same
5.184 mm2 core, inside the band of 64 to 70%.

16.6 Sign-off and tests
-----------------------

The revision has two sign-off configurations, one for each grade, listed
below. Both judge the design file build/lowpower/design.json, its synthesis
and the sown layout build/lowpower/spares/final.

.. list-table::
   :header-rows: 1
   :widths: 36 14 50

   * - Configuration
     - Grade
     - Checks
   * - signoff/evp_compact_lp.toml (evp_compact_lp)
     - 102.4 MHz
     - The whole sign-off, with the limits of evp_compact and the goals
       power_mw at most 84.0 mW and macro_power_mw at most 40.0 mW. A
       [frozen] table against the fixed compact die keeps ports, pins,
       pin_order and outline, and tests/abort_fix runs as an extra bench.
   * - signoff/evp_fast_lp.toml (evp_fast_lp)
     - 115.2 MHz
     - As evp_compact_lp at 8.680556 ns, with the workload at that period,
       the limits of evp_fast and power_mw at most 88.0 mW.

The locked testbench runs unchanged on the revision's RTL and netlists, and
sign-off's mutants and coverage run on the revision's RTL. The tests added
for the revision are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - Target
     - Design
     - Expected
   * - ``make port-clock-test``
     - the check in each SRAM wrapper, in the benches on the revision's RTL
     - pass, and fail on an enable held high and on one that drops the
       cycle after
   * - ``make port-clock-gates``
     - tests/port_clocks, bound to the macro models, on the revision's
       synthesized and routed netlists
     - pass
   * - ``make abort-reset-test``, ``make abort-reset-gates``
     - tests/abort_reset, a sweep on the ports alone of ABORT and of core
       reset during clear, readout and a table write, on the revision's
       RTL and netlists, with tests/port_clocks bound to the macro models
     - pass, and on the RTL an access held open reported for a reset that
       clears the registered selects
   * - ``make abort-fix-gates``, with the revision's netlists in
       FIX_GATE_NETLISTS
     - tests/abort_fix on the revision's synthesized and routed netlists
     - pass

The project's checks of the sown layout are ``make lowpower-checks`` (the
spare field, banned cells, hold share, floorplan, scan simulation and
equivalence with the revision's RTL) and, for each grade,
``make lowpower-grade-checks`` (route check in both modes, clock report,
current density, and the setup, hold and insertion delay at each clock gate
of ``make lowpower-gate-paths``). ``make signoff`` runs them all.

16.7 Results
------------

The first sign-off of the revision at both grades is run r33
(runs/r33_lowpower.rst), on the development build of commit 3c36763. Its
figures are listed below against the fixed compact die of release 1.3
(r31).

==========================  =============  =============  =============  =============
Figure                      Fixed, 102.4   Low-power      Fixed, 115.2   Low-power
==========================  =============  =============  =============  =============
power_mw (mW)               132.55         73.45          143.55         76.72
macro_power_mw (mW)         93.18          35.53          100.81         35.65
Clock tree (mW)             16.50          14.83          18.18          16.27
Setup slack, ss (ns)        +1.496         +1.553         +0.411         +0.468
Hold slack, ff (ns)         +0.078         +0.106         +0.078         +0.106
Static IR drop              0.23%          0.14%          0.25%          0.15%
==========================  =============  =============  =============  =============

Both power goals are met at both grades, with the macros at 35.5 and
35.7 mW against the estimate of about 36 mW. The workload came to 73.4 mW,
below the estimate of section 16.5, because the flops and the other logic
kept their power while the clock tree lost 1.7 mW with the branches that
drove the macro pins on every cycle. The enable of every gate meets its
clock-gating setup by 4.0 ns at ss_100C_1v60 and its hold by 0.32 ns at
ff_n40C_1v95, and every gated macro pin lies within 0.132 ns of the
registers that capture its read data or drive its inputs, against the
clock report's bound of 0.174 ns at 115.2 MHz. The power of the acquisition
alone, read by ``make acquisition-power`` in run r34, is 145.4 mW at
102.4 MHz and 159.6 mW at 115.2 MHz over the 4,096 cycles of the workload's
tagged frames. Run r34, make signoff on a clean clone, gave the same
sign-off figures at both grades, and run r35, the release bars of sign-off
on that build, passed at both grades with the record check holding them.
