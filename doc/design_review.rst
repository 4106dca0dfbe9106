=============================
Aberaeron-EVP Event Processor
=============================

-------------
Design Review
-------------

1 Findings on the specification
===============================

Before design work started, the specification was checked by working
concrete cases through it: area and pin counts against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, and the
hazards of the design itself. Each finding below has a failing case, and the
specification now carries its fix. The last column names the testbench run
(+test=...) or the flow run that covers the finding, and says "missing" where
that test is not written yet.

The findings are listed below, the most serious first.

.. list-table::
   :header-rows: 1
   :widths: 8 30 8 34 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - ro_ready falls for two cycles during readout at full rate. An output
       register and a two-entry skid buffer hold two words while two or
       three more bank reads are in flight, and their data is lost. Later
       words shift and ro_last can be lost.
     - high
     - An output FIFO of at least six words, the round trip from a bank read
       to the registered ro_ready. A bank read is issued only against a free
       entry, counting the reads in flight.
     - +test=stall, unit test evp_readout_tb
   * - DR-2
     - pix_valid falls at group 120 of a frame. The events of rows 0 to
       about 22 are already in the banks and cannot be taken back.
     - high
     - Groups from the error to the next pix_sof are marked bad, and events
       need good rows. Events already counted stay, FORMAT_ERROR is set and
       PARTIAL_COUNT counts the frame. Each pix_sof starts a frame at row 0
       group 0.
     - +test=format, with the assertion in evp_bank
   * - DR-3
     - With FRAMES = 1, row 31 of the frame before the acquisition is
       evaluated while the first tagged row 0 enters. Its events reach the
       banks, and row 31 gets one frame too many.
     - high
     - Each group carries a frame tag from the input stage. An event counts
       only when the tag of its row is set.
     - +test=row31
   * - DR-4
     - ro_ready holds readout at bank 2 word 100 and software writes START.
       The clear overwrites banks that are still being read, and the DONE
       of the two acquisitions mix. A MODE write during an acquisition
       changes one frame halfway.
     - high
     - Commands and writes of tables, thresholds and modes are refused with
       pslverr unless the controller is idle, decided on core_clk when the
       access is performed. ABORT is taken in any state.
     - +test=busy
   * - DR-5
     - After an acquisition, core_rst_n alone clears a done toggle in the
       core, and the edge detector on pclk raises DONE and irq although
       nothing finished. presetn alone gives the same false edge at its
       release.
     - high
     - DONE is a level that the core holds until software clears it. irq is
       its synchronized value AND IRQ_ENABLE, so a reset of one domain can
       only lower it.
     - +test=done_reset
   * - DR-6
     - presetn is asserted 5 ns after a write raises req, when the first
       synchronizer flop of the core already holds 1. The core performs the
       write two edges later with address and data that presetn has just
       cleared.
     - high
     - The holding registers of the request have no reset. A request that
       the core has seen completes as issued, and one that it has not seen
       is not performed.
     - +test=apb_reset
   * - DR-7
     - A 3,700 x 1,850 um die with 10 um margins gives 58.5% utilization
       without tap cells and up to 60.3% with them. The bands add up to
       1,830.58 um in a 1,830 um core, before halos.
     - high
     - The outline follows from (2H - 20)(H - 20) = area / 0.58, first a
       3,760 x 1,880 um die, with the channels taken from the 629 um left.
       It is fixed at RTL freeze from the placed figures.
     - floorplan check (make check-floorplan), 51.3% on the first outline
       (r06) and 57.3% on the outline fixed at freeze (r10, specification
       section 8.1); the die area goal is not in the locked limits
   * - DR-8
     - A stage between scan flops leaves about 7.9 ns of logic at the slow
       corner. The planned second window stage held a four-level carry-save
       tree (4.8 ns), a 20-bit adder (2.5 ns), saturation (0.6 ns) and the
       mode select (0.8 ns), about 9.0 ns.
     - high
     - Each stage is planned for 7.5 ns of logic. The comparisons, flags and
       sum of the window take four stages, with the carry-save tree split
       over two.
     - placed timing at ss_100C_1v60 (r05, +1.352 ns), sign-off slack
       (r06, +1.353 ns)
   * - DR-9
     - At R0 port 0 uses the bottom and left edges and port 1 the top and
       right edges, with addr1[8:7] of a bank on the bottom edge. Port 0 of
       row A lands in the bottom channel, the read data of row B in the
       logic band, and each write must go round its macro (about 960 um).
     - medium
     - Each macro gets a channel on each side. The update logic sits in the
       gap beside the port 0 edge of its bank, alternate columns are
       mirrored, and the bottom channel is sized for port 0 of row A. Soft
       blockages stay out of the places of the update logic.
     - congestion and overflow at global route (r05, 152 tracks; r10 on
       the fixed outline, 1,522 tracks over the adjusted capacity), router
       and DRC checks of sign-off (r06, none; r10, no router violation and
       three npc.2 markers between abutted cells, see runs/r10)
   * - DR-10
     - dout0 and dout1 allow 27.56 fF. A 150 um met3 route at maximum RC is
       about 36 fF with the flop input, and 150 um of met4 exceeds the limit
       after the 6% rise of the kit update.
     - medium
     - Each capture register stands within 100 um of route of its pin, or
       the pin gets a buffer that the read budget counts.
     - electrical check of sign-off on the frozen database (r06, r18 and
       r21, pass) and on the ECO database at the scaled rules (r21, pass)
   * - DR-11
     - SHARE_THRESHOLD = -32,768 with padded neighbours at -32,768. All
       border peaks are shared, so rejecting mode drops them all, and summing
       mode gives 1,995 + 5 x (-32,768), which wraps to 34,763 in 16 bits.
     - medium
     - Each neighbour carries an in-frame flag, and a neighbour out of frame
       takes part in no comparison, sharing test or sum. The energy is
       clamped to 0 to 65,535.
     - +test=window, tests/test_model.py
   * - DR-12
     - Peaks at (10, 5) = 3,000 and (10, 7) = 2,800 share (10, 6) = 600
       above a SHARE_THRESHOLD of 300. Summing mode counts 3,600 and 3,400,
       7,000 for 6,400 deposited.
     - medium
     - A neighbour that also touches an earlier peak in row order gives its
       charge only to that peak, using the peak flags of two rows.
     - +test=window, tests/test_model.py, unit test
       evp_window_tb
   * - DR-13
     - At LANES = 4 a row is eight groups and each lane owns 256 pixels, so
       a bank needs 1,024 words and the address has no room for group[2].
       Tables 2 and 3 would sit idle.
     - medium
     - The address maps are derived from LANES, with one table per lane and
       two banks per lane (chosen by group[2]) at 4 lanes, on the same 12
       macros. Only 8 lanes are built.
     - tests/lint.sh, lint and elaboration at LANES = 4 in CI
   * - Not taken
     - Hold a whole frame of events (128 groups x 8 lanes x 4 bits, about
       4,100 scan flops or 0.11 mm2) so that a frame with a format error
       can be dropped whole.
     -
     - Not taken. It adds about 12% to the cell area for a fault of the
       front end, and the good-flag rule of DR-2 gives an exact, testable
       outcome instead.
     - none needed

2 Second reading
================

A second reading of the specification against the register map and the
stream rules found five more cases. Their disposition is listed below.

.. list-table::
   :header-rows: 1
   :widths: 8 30 8 34 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R-1
     - ABORT is taken while a tagged group waits in the window stage for
       its next row. The group is evaluated when the first frame of the
       next acquisition arrives and is counted there.
     - high
     - The datapath is free running, so no tagged group waits. flush clears
       all tags on START and ABORT, and the metadata flops are not clock
       gated.
     - +test=abort
   * - R-2
     - After a format error, an event is counted with wrong or missing
       neighbours from a row that was cut off.
     - high
     - good is a row flag. A row r < 31 counts only when row r + 1 of the
       same frame is good. A group with an early pix_sof is good data of
       its new frame.
     - +test=format, tests/test_model.py
   * - R-3
     - ABORT during a stalled readout drops or changes the word on offer
       and leaves the packet without ro_last, which breaks the valid/ready
       stream.
     - high
     - The word on offer is held until accepted, the queue is discarded,
       and a closing word with ro_last follows.
     - +test=busy, unit test evp_readout_tb
   * - R-4
     - The last tagged frame has an error and no pix_sof follows. The frame
       does not complete, and the acquisition waits forever.
     - high
     - Each started frame, partial ones included, uses up the frame count,
       and a partial frame ends at its first error.
     - +test=format
   * - R-5
     - A core reset during a table write leaves a corrupted word in the
       macro, with no sign of it.
     - medium
     - A core reset makes all table words unknown, and software reloads
       them. The rule is stated in the interface description.
     - none, because the macro model cannot show a write cut by a reset in
       RTL simulation

3 Compact derivative
====================

The compact derivative (specification, section 13) places the same block
on a 3,250 x 1,625 um die, with the late kit update in force from the first
step. Its outline was reviewed from the requirements and the layout plan
before the first placement, by working the areas, track counts and path
lengths of the release 1.0 layouts (runs r11, r15 and r21) through the
compact bands and columns. Each finding below has a failing case, and
section 13 of the specification carries its fix. The last column names the
project check or the flow run that covers it, and
runs/r23_compact_floorplan.rst holds the results of those runs.

The findings are listed below, the most serious first.

.. list-table::
   :header-rows: 1
   :widths: 8 30 8 34 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-14
     - The window and common mode are placed in the table-row opening
       between tables 1 and 2, which is 684.6 um wide, or
       664.6 x 397.5 um = 0.264 mm2 inside the halos. The window (about
       0.129 mm2, r11) and common mode (about 0.074 mm2) take 0.203 mm2 of
       cells, 0.338 mm2 at the placement density of 0.60 and about
       0.44 mm2 with padding. The excess of 0.07 to 0.18 mm2 spills into
       the 148 um logic band and the bus channels.
     - high
     - Common mode, the window and binning share one placement region of
       at least 0.385 mm2, made of the opening and the upper part of the
       centre gap.
     - global route of the compact floorplans against r15
       (runs/r23_compact_floorplan.rst: 755 tracks of trial overflow
       against 62, detailed route clean), floorplan check of region
       membership (make check-floorplan LAYOUT=compact)
   * - DR-15
     - Binning is placed in the port 0 gaps. Every binning lane reads the
       same 144-bit window output and 24 event nets of its own, so columns
       1 and 2 are each crossed by about 240 nets that stayed in the centre
       gap in release 1.0. They take 44% of the 551 met3 tracks left across
       a column (761 in release 1.0) and add about 410 mm of wire.
     - high
     - Binning stays with the window in the centre region, and only the
       bank requests, 11 nets a lane, leave it.
     - global route of the compact floorplans against r15
       (runs/r23_compact_floorplan.rst), floorplan check of region
       membership (make check-floorplan LAYOUT=compact)
   * - DR-16
     - The logic band of 147.6 um, less the halos and capture strips,
       leaves 79.6 um. A correction region under its table is then
       479.78 x 79.6 um = 0.038 mm2 for about 0.022 mm2 of lane cells. That
       is 57% before padding and about 80% with it, twice the density of
       release 1.0 and above the target of 0.60.
     - medium
     - Each region widens sideways into the logic band beside its table
       until its lanes fit at the placement density, and the capture
       strips are kept.
     - floorplan check of the fill of each region (25 to 26%, 37 to 38%
       padded) and of the reach of the read data pins (74.6 um, at most
       100 um)
   * - DR-17
     - In the release 1.0 ECO the path from the correction output of
       lane 7 to u_common_mode.group_carry_q[8] has +0.269 ns of slack,
       with about 2.0 ns of wire and buffers. With common mode in the upper
       part of the opening, about 400 um above lane 7, the route grows by
       about 260 um and the slack falls to about -0.04 ns at the updated
       capacitance. The path from lane 0 mirrors it.
     - medium
     - The lane inputs of common mode stand at the bottom of the centre
       region, next to the logic band. The path is judged by its slack at
       ss_100C_1v60 at placement and at global route.
     - placed and routed timing of the lane 0 and lane 7 paths into common
       mode (runs/r23_compact_floorplan.rst: +1.012 and +1.277 ns routed)
   * - DR-18
     - 3.479 mm2 placed in a 5.184 mm2 core is 67.1%. The floorplan check
       allows 55 to 61%, and CI fails at the first placement of the
       derivative.
     - medium
     - The check takes the target of each layout, 58% for the released
       outline with its band of 55 to 61%, and 67% with a band of 64 to
       70% for the compact one.
     - floorplan check of both layouts in CI (tests/check_floorplan.py),
       seen failing on doctored DEFs of each layout

4 Speed grade
=============

The 115.2 MHz grade of the compact derivative (specification, section 14)
was reviewed from the requirements and the plan of the grade, against the
budgets at 8.680556 ns and at the changes between modes. Each finding below
has a failing case, and the specification carries its fix. The last column
names the check or run that covers it, and runs/r25_fast_grade.rst holds
the results of the layout runs.

The findings are listed below, the most serious first.

.. list-table::
   :header-rows: 1
   :widths: 8 30 8 34 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-19
     - The power check runs the workload at design.json's first clock,
       9.765625 ns, and needs the workload within 1% of the SDC's period.
       At 8.680556 ns the limit is 8.767 ns, so the power check of the fast
       grade fails, and 8.680556 ns in design.json would fail the other
       three configurations.
     - high
     - design.json keeps 9.765625 ns. signoff/evp_fast.toml names the
       workload run with +period_ns=8.680556 in power.workload, so the
       grade's power and IR drop come from a workload at its own period.
     - power and ir checks of evp_fast, with workload_ns and the power
       figures in runs/signoff.csv
   * - DR-20
     - Synthesis and every flow stage read one flow SDC with 9.765625 ns,
       shared by both layouts. The clock report reads the functional SDC
       for its 2% bound, and the views write one SDC a layout. Editing the
       shared file rebuilds the released layout at 115.2 MHz, and leaving
       it gives the fast grade a bound of 0.195 ns where 0.174 ns applies.
     - high
     - The SDCs read EVP_CORE_PERIOD. Each layout sets the period of the
       grade that its flow closes, and GRADE picks the period of sign-off,
       the clock report, the route check and the views, each into a folder
       of its own.
     - a rebuild of the released layout equal to r24, the clock reports
       and view sets of both grades in make signoff
   * - DR-21
     - sign-off allows a relative 1e-5 on the periods, so 8.681 ns fails
       the fast grade and 9.766 ns the 102.4 MHz one. A crossing bound
       taken from each mode's period gives 40 ns in shift mode, which the
       check of the longest set_max_delay fails.
     - medium
     - The exact periods are used. The crossing bound is a setting of its
       own (EVP_CROSSING_BOUND), equal to the functional period and set
       in both modes of each configuration.
     - sdc check of evp_compact and evp_fast in both modes
   * - DR-22
     - 2% of 8.680556 ns is 0.174 ns, and the pixel registers of release
       1.1 stand 0.190 ns off the core_clk mean at ss_100C_1v60. Useful
       skew and drive in the centre move the same arrivals.
     - medium
     - The clock balance after detailed route reads its own extraction in
       rounds, moves late port registers to earlier tree nets, sizes
       again or removes the port clock buffers of the global-route hook
       whose registers the extraction puts off the mean, and keeps no
       step that overshoots the tolerance or breaks the slew limit.
       Port registers and SRAM capture registers get no useful skew.
     - the clock report of each grade in make signoff (r27: pixel
       registers 0.121 ns off the mean at ss)
   * - DR-23
     - Release 1.1's compact layout misses 8.680556 ns by 0.160 ns, and
       re-closing it under the same configuration means that its hand-off
       can no longer be rebuilt at the head of the repository.
     - medium
     - Release 1.2's compact layout is a new revision for both grades.
       Release 1.1's layout and views stay rebuildable from the commit that
       the README names, and no 1.1 part is sold at 115.2 MHz.
     - the README's table of releases

5 ABORT fix
===========

The findings on the ABORT fix of release 1.3 (specification, section 15)
concern the tests that can show the defect, the sign-off of the two ECO
stages and the layout rules of the spare field. Each finding below
has a failing case, and the specification or the sign-off configurations
carry its fix. The last column names the test or run that covers it, and
runs/r30_abort_fix.rst holds the results of those runs.

The findings are listed below, the most serious first.

.. list-table::
   :header-rows: 1
   :widths: 8 30 8 34 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-24
     - The fix's test cannot run on a netlist or in sign-off. The bench of
       ``make abort-count`` reads internal scopes and prints a pass line of
       its own. It runs core_clk at 10 ns and pclk at 16 ns, and the sweep
       that placed its points told the original RTL and the survivor of
       r28 apart at only 2 of 1,085 points. Sign-off leaves extra benches
       out at a release.
     - high
     - tests/abort_fix drives and reads the ports alone, at 9.765625 and
       40 ns, and sweeps the ABORT over at least five consecutive core_clk
       cycles around an event that leaves the window. The project's
       gate-level run takes it on the patched synthesized netlist and on
       the fixed layout's netlist.
     - tests/abort_fix on the patched RTL and both netlists (pass) and on
       the released RTL (fail), in make ci and make signoff
   * - DR-25
     - A spare flop is a timing endpoint without a constraint, or a new
       sink that changes the clock tree.
     - medium
     - The spare groups hold no flop.
     - route check of both modes at both grades on the sown base and on the
       fixed layout, and the frozen check of both fix configurations
   * - DR-26
     - Nothing in make signoff judges the sowing against release 1.2. A
       spare field that moves a placed cell or changes a net of the
       released function would reach the fix unseen.
     - medium
     - make signoff runs the logic group of
       signoff/evp_compact_spares.toml, which must pass. The sowing places
       the field site by site on free sites, so that no cell of release 1.2
       can move, and checks the placement's legality.
     - that run in make signoff, with its frozen figures recorded
   * - DR-27
     - Tie cells sown between fixed cells can break npc.2. conb_1 and
       and2_0 beside o21ai_0, and3_1, a21boi, buf_1 or clkbuf_1 leave a
       notch under 0.27 um.
     - low
     - Each tie cell keeps a free site on each side, and the spare AND is
       and2_1.
     - DRC of sign-off for evp_compact_fix and evp_fast_fix

6 Low-power revision
====================

The findings on the low-power revision (specification, section 16) concern
the clocking of the macros behind their gates, the tests that can see a
gating fault, the power goals, the gating of other registers and the place
of the spare field. The review covered section 16 of the specification,
with the power record of the fixed compact die (runs/r32_power_reason.rst)
and the macros' SPICE netlists in the PDK. Each finding below has a
failing case, and the specification or the sign-off configurations carry
its fix. The last column names the test or run that covers it.

The findings are listed below, the most serious first.

.. list-table::
   :header-rows: 1
   :widths: 8 30 8 34 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-28
     - A port clock gated by its select alone stays low after the access.
       The macro registers its select on its own clock and opens the word
       line from the low phase of that clock and the registered select, so
       the row stays open until the port is next selected. Port 1 of a bank
       reads word W at edge n and still holds its row at edge n + 2, when
       port 0 writes W, on every histogram update. A table port holds its
       last row through the next table load. No Liberty view, timing
       analysis or behavioural model shows it.
     - high
     - Each port is clocked in every selected cycle and in the cycle after
       it, with the enable select OR its registered copy. The edge after
       the access samples csb high and closes the row. A core reset sets
       the registered copy, so that an access cut short by the reset still
       gets that edge.
     - the check in each SRAM wrapper, seen failing on an enable that drops
       the cycle after (make port-clock-test), tests/port_clocks on the
       revision's netlists in the bench (make port-clock-gates), and its
       held-access check through a core reset in the ABORT and reset
       sweep, seen failing on a reset that clears the registered selects
       (make abort-reset-test)
   * - DR-29
     - Only the locked testbench judges the revision. Its macro models
       neither keep a row open nor charge power, so it passes with a gate
       that closes an edge early or never closes.
     - medium
     - The fix's sweep (tests/abort_fix) is an extra bench of both
       configurations and runs on the revision's synthesized and routed
       netlists. A new sweep on the ports alone takes ABORT and core reset
       through clear, readout and a table write (tests/abort_reset). The
       wrapper check judges every port clock edge, and sign-off's mutants
       and coverage run on the revision.
     - make abort-fix-gates, make abort-reset-test and abort-reset-gates,
       make port-clock-test, and the mutants and coverage of
       evp_compact_lp and evp_fast_lp
   * - DR-30
     - Power goals of 92 and 100 mW pass a revision whose table gates never
       close. Its tables keep their 15.8 and 17.8 mW, and it draws about
       89.5 and 94.9 mW.
     - medium
     - power_mw at most 84.0 mW at 102.4 MHz and 88.0 mW at 115.2 MHz, and
       macro_power_mw at most 40.0 mW at both grades, against estimates of
       about 76, 79 and 36 mW.
     - the power goals of evp_compact_lp and evp_fast_lp, and the power
       table of the revision's run record
   * - DR-31
     - Gating further register groups puts a clock gate, 0.4 to 0.6 ns at
       ss, ahead of port registers that the clock report holds within 2% of
       the period (0.174 ns at 115.2 MHz).
     - low
     - Only the macro ports are gated. The metadata flops stay ungated and
       no stage stalls.
     - the clock report of both grades (make lowpower-clock-report,
       GRADE=compact and GRADE=fast)
   * - DR-32
     - A spare field sown before the tree passes through the repairs and
       legalizations of the flow, which keep neither the free site on each
       side of a tie cell nor the groups at their targets. The field then
       loses release 1.3's make-up.
     - low
     - The field is sown by release 1.3's sowing stage after the tree, the
       repairs and the route, site by site on free sites and never
       legalized around other cells.
     - eco/check_spares.py on the revision (make spares-field
       LAYOUT=lowpower), the DRC of sign-off, and the route check of both
       modes
