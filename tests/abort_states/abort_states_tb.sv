// -----------------------------------------------------------------------------
// abort_states_tb.sv
// ABORT in each controller state, with the counters
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module abort_states_tb;

  // ---- Register map -----------------------------------------------------------
  localparam logic [12:0] ID_ADDR              = 13'h000;
  localparam logic [12:0] CONTROL_ADDR         = 13'h004;
  localparam logic [12:0] STATUS_ADDR          = 13'h008;
  localparam logic [12:0] FRAMES_ADDR          = 13'h00C;
  localparam logic [12:0] MODE_ADDR            = 13'h010;
  localparam logic [12:0] CM_THRESHOLD_ADDR    = 13'h014;
  localparam logic [12:0] HIT_THRESHOLD_ADDR   = 13'h018;
  localparam logic [12:0] SHARE_THRESHOLD_ADDR = 13'h01C;
  localparam logic [12:0] EDGE_ADDR            = 13'h020;
  localparam logic [12:0] FRAME_COUNT_ADDR     = 13'h048;
  localparam logic [12:0] PARTIAL_COUNT_ADDR   = 13'h04C;
  localparam logic [12:0] EVENT_COUNT_ADDR     = 13'h050;
  localparam logic [12:0] RANGE_COUNT_ADDR     = 13'h054;
  localparam logic [12:0] TABLE_ADDR           = 13'h1000;

  localparam logic [31:0] ID_VALUE    = 32'h4556_5001;
  localparam logic [31:0] START       = 32'h1;
  localparam logic [31:0] ABORT       = 32'h2;
  localparam logic [31:0] DONE_BIT    = 32'h10;
  localparam logic [31:0] FORMAT_BIT  = 32'h20;

  localparam int IDLE    = 0;
  localparam int CLEAR   = 1;
  localparam int ACQUIRE = 2;
  localparam int DRAIN   = 3;
  localparam int READOUT = 4;

  // ---- Timing -----------------------------------------------------------------
  localparam real CORE_PERIOD    = 9.765625;
  localparam real PCLK_PERIOD    = 40.0;
  localparam real PCLK_OFFSET    = 7.3;
  localparam real CORE_SKEW      = 0.5;
  localparam real PCLK_SKEW      = 1.0;
  localparam real WATCHDOG_NS    = 6.0e6;

  localparam int  APB_WAIT_LIMIT = 64;
  localparam int  DONE_POLLS     = 1000;
  localparam int  READOUT_WORDS  = 4096;
  localparam int  TABLE_WORDS    = 1024;
  localparam int  FRAME_GROUPS   = 128;
  localparam int  FRAME_GAP      = 40;
  localparam int  SETTLE_CYCLES  = 150;

  // A frame is sure to be tagged from 600 cycles after the START write.
  localparam int  FRAME_LEAD     = 700;

  // Every START of the sweep puts the ABORT write SWEEP_ABORT cycles after it,
  // and the frame SWEEP_SPAN to 0 cycles before that. Each START is written
  // at the same phase of the two clocks (1,000 pclk cycles are exactly 4,096
  // core_clk cycles), so that only the frame moves from one offset to the
  // next.
  localparam int  SWEEP_ABORT    = 800;
  localparam int  SWEEP_SPAN     = 80;
  localparam int  PHASE_PCLK     = 1000;

  // ---- Settings ---------------------------------------------------------------
  localparam int  FRAMES         = 2;
  localparam int  BASE           = 100;
  localparam int  HIT_THRESHOLD  = 1000;
  localparam int  EDGE_STEP      = 500;
  localparam int  EDGES          = 9;
  localparam int  UNITY_GAIN     = 32'h4000;

  // ---- Frames -----------------------------------------------------------------
  localparam int  FRAME_FULL     = 0;
  localparam int  FRAME_CUT      = 1;
  localparam int  FRAME_FLAT     = 2;
  localparam int  FRAME_SINGLE   = 3;

  // A cut frame stops at group (6, 1) with pix_valid low.
  localparam int  CUT_POSITION   = 25;

  // ---- Ports ------------------------------------------------------------------
  logic         core_clk   = 1'b0;
  logic         pclk       = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         presetn    = 1'b1;
  logic         pix_valid  = 1'b0;
  logic         pix_sof    = 1'b0;
  logic         pix_sor    = 1'b0;
  logic [111:0] pix_data   = '0;
  logic         ro_valid;
  logic         ro_last;
  logic [31:0]  ro_data;
  logic         ro_ready   = 1'b1;
  logic         psel       = 1'b0;
  logic         penable    = 1'b0;
  logic         pwrite     = 1'b0;
  logic [12:0]  paddr      = '0;
  logic [31:0]  pwdata     = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         irq;
  logic [15:0]  scan_out;

  evp dut (
    .core_clk   (core_clk),
    .pclk       (pclk),
    .core_rst_n (core_rst_n),
    .presetn    (presetn),
    .pix_valid  (pix_valid),
    .pix_sof    (pix_sof),
    .pix_sor    (pix_sor),
    .pix_data   (pix_data),
    .ro_valid   (ro_valid),
    .ro_last    (ro_last),
    .ro_data    (ro_data),
    .ro_ready   (ro_ready),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .irq        (irq),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (16'h0000),
    .scan_out   (scan_out)
  );

  // ---- Messages ---------------------------------------------------------------
  int errors   = 0;
  bit finished = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL %s (%0.1f ns)", message, $realtime);
  endtask

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  task automatic stop_run(input string message);
    fail(message);
    finish_run();
    forever
      #(1.0);
  endtask

  initial begin : watchdog
    #(WATCHDOG_NS);
    stop_run("watchdog: the run did not end");
  end

  // ---- Clocks -----------------------------------------------------------------
  // Inputs change just after a rising edge and outputs are read just before
  // the next one, so that no process races the flops of the edge.
  event core_drive;
  event core_sample;
  event pclk_drive;
  event pclk_sample;
  int   core_cycle = 0;
  int   pclk_cycle = 0;

  // Each edge is placed at its own multiple of the period, because a half
  // period of 4.8828125 ns rounds to 4.883 ns at 1 ps and would drift.
  initial begin : core_clock
    real rise;
    forever begin
      rise = CORE_PERIOD * (real'(core_cycle) + 0.5);
      #(rise - $realtime);
      core_clk = 1'b1;
      core_cycle++;
      #(CORE_SKEW);
      -> core_drive;
      #(rise + CORE_PERIOD / 2.0 - $realtime);
      core_clk = 1'b0;
      #(rise + CORE_PERIOD - CORE_SKEW - $realtime);
      -> core_sample;
    end
  end

  initial begin : apb_clock
    #(PCLK_OFFSET);
    forever begin
      pclk = 1'b1;
      pclk_cycle++;
      #(PCLK_SKEW);
      -> pclk_drive;
      #(PCLK_PERIOD / 2.0 - PCLK_SKEW);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2.0 - PCLK_SKEW);
      -> pclk_sample;
      #(PCLK_SKEW);
    end
  end

  task automatic wait_until(input int cycle);
    while (core_cycle < cycle)
      @(core_sample);
  endtask

  // ---- Frame content ----------------------------------------------------------
  function automatic int pixel(input int kind, input int row, input int column);
    case (kind)
      FRAME_FULL: begin
        if (row == 12 && column == 3)  return 3000;
        if (row == 15 && column == 20) return 1800;
        if (row == 20 && column == 9)  return 4200;
        if (row == 25 && column == 30) return 7000;
      end
      FRAME_CUT: begin
        if (row == 2 && column == 13)  return 2200;
        if (row == 5 && column == 5)   return 2600;
      end
      FRAME_SINGLE: begin
        if (row == 1 && column == 3)   return 3000;
      end
      default: ;
    endcase
    return BASE;
  endfunction

  function automatic int frame_length(input int kind);
    return kind == FRAME_CUT ? CUT_POSITION : FRAME_GROUPS;
  endfunction

  // Rows that arrive whole, before the cut
  function automatic int good_rows(input int kind);
    return frame_length(kind) / 4;
  endfunction

  // ---- Pixel stream -----------------------------------------------------------
  localparam int SCHEDULE = 4;

  int frame_kind [SCHEDULE];
  int frame_at   [SCHEDULE];
  int scheduled  = 0;

  task automatic schedule_frame(input int kind, input int at);
    if (scheduled == SCHEDULE)
      stop_run("frame schedule is full");
    frame_kind[scheduled] = kind;
    frame_at[scheduled]   = at;
    scheduled++;
  endtask

  function automatic int stream_end();
    int last = 0;
    for (int k = 0; k < scheduled; k++)
      if (frame_at[k] + frame_length(frame_kind[k]) > last)
        last = frame_at[k] + frame_length(frame_kind[k]);
    return last;
  endfunction

  // Frames that have passed are dropped, so that the schedule can take more.
  task automatic clear_schedule();
    wait_until(stream_end() + 1);
    scheduled = 0;
  endtask

  // frame_at is the core_clk edge that samples group 0.
  always @(core_drive) begin : stream
    int           next;
    int           position;
    int           row;
    int           group;
    logic [111:0] data;
    next      = core_cycle + 1;
    pix_valid = 1'b0;
    pix_sof   = 1'b0;
    pix_sor   = 1'b0;
    pix_data  = '0;
    for (int k = 0; k < scheduled; k++) begin
      position = next - frame_at[k];
      if (position >= 0 && position < frame_length(frame_kind[k])) begin
        row   = position / 4;
        group = position % 4;
        for (int lane = 0; lane < 8; lane++)
          data[14*lane +: 14] = 14'(pixel(frame_kind[k], row, 8 * group + lane));
        pix_valid = 1'b1;
        pix_sof   = (position == 0);
        pix_sor   = (group == 0);
        pix_data  = data;
      end
    end
  end

  // ---- Readout monitor --------------------------------------------------------
  logic [31:0] packet_word [READOUT_WORDS];
  int          packet_length      = 0;
  int          packets_ended      = 0;
  int          last_packet_length = 0;
  logic [31:0] last_packet_data   = '0;
  int          words_total        = 0;

  always @(core_sample) begin : readout_monitor
    if (core_rst_n && ro_valid && ro_ready) begin
      if (packet_length < READOUT_WORDS)
        packet_word[packet_length] = ro_data;
      packet_length++;
      words_total++;
      if (ro_last) begin
        packets_ended++;
        last_packet_length = packet_length;
        last_packet_data   = ro_data;
        packet_length      = 0;
      end
    end
  end

  // ---- APB master -------------------------------------------------------------
  int setup_cycle = 0;

  task automatic apb(input bit write, input logic [12:0] address, input logic [31:0] data,
                     output logic [31:0] rdata, output bit err);
    int waits = 0;
    @(pclk_drive);
    setup_cycle = core_cycle;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = write ? data : '0;
    @(pclk_drive);
    penable = 1'b1;
    forever begin
      @(pclk_sample);
      if (pready)
        break;
      waits++;
      if (waits >= APB_WAIT_LIMIT)
        stop_run($sformatf("APB access to %h got no pready in %0d cycles", address, waits));
    end
    rdata = prdata;
    err   = pslverr;
    @(pclk_drive);
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic reg_write(input logic [12:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit          err;
    apb(1'b1, address, data, rdata, err);
    if (err)
      fail($sformatf("write %h to %h: pslverr", data, address));
  endtask

  task automatic reg_read(input logic [12:0] address, output logic [31:0] data);
    bit err;
    apb(1'b0, address, '0, data, err);
    if (err)
      fail($sformatf("read of %h: pslverr", address));
  endtask

  // ---- Snapshots --------------------------------------------------------------
  typedef struct packed {
    logic [31:0] status;
    logic [31:0] frames;
    logic [31:0] partial;
    logic [31:0] events;
    logic [31:0] range;
  } snapshot_t;

  task automatic read_counters(inout snapshot_t shot);
    reg_read(FRAME_COUNT_ADDR,   shot.frames);
    reg_read(PARTIAL_COUNT_ADDR, shot.partial);
    reg_read(EVENT_COUNT_ADDR,   shot.events);
    reg_read(RANGE_COUNT_ADDR,   shot.range);
  endtask

  function automatic int state_of(input logic [31:0] status);
    return int'(status[3:1]);
  endfunction

  function automatic string state_name(input int state);
    case (state)
      IDLE:    return "idle";
      CLEAR:   return "clear";
      ACQUIRE: return "acquire";
      DRAIN:   return "drain";
      READOUT: return "readout";
      default: return $sformatf("state%0d", state);
    endcase
  endfunction

  function automatic string counts(input snapshot_t shot);
    return $sformatf("%02h %3d %3d %3d %3d", shot.status[7:0], shot.frames, shot.partial, shot.events,
                     shot.range);
  endfunction

  function automatic bit same_counts(input snapshot_t a, input snapshot_t b);
    return a.frames == b.frames && a.partial == b.partial && a.events == b.events && a.range == b.range;
  endfunction

  // ---- Expected results -------------------------------------------------------
  // Expected counters and packet of the reference acquisition: a full frame,
  // then a cut one. Tables are unity, CM_THRESHOLD takes every pixel into the
  // row mean and SHARE_THRESHOLD leaves every peak isolated.
  logic [31:0] expected_word [READOUT_WORDS];
  snapshot_t   reference;

  function automatic int row_mean(input int kind, input int row);
    int sum = 0;
    for (int column = 0; column < 32; column++)
      sum += pixel(kind, row, column);
    return (2 * sum + 32) / 64;
  endfunction

  function automatic int bin_of(input int energy);
    for (int k = 0; k < EDGES - 1; k++)
      if (energy >= EDGE_STEP * (k + 1) && energy < EDGE_STEP * (k + 2))
        return k;
    return -1;
  endfunction

  task automatic expect_frame(input int kind, inout snapshot_t shot);
    int mean;
    int energy;
    int bin;
    int word;
    shot.frames++;
    if (frame_length(kind) < FRAME_GROUPS)
      shot.partial++;
    for (int row = 0; row < 32; row++) begin
      mean = row_mean(kind, row);
      for (int column = 0; column < 32; column++) begin
        energy = pixel(kind, row, column) - mean;
        if (pixel(kind, row, column) == BASE || energy < HIT_THRESHOLD)
          continue;
        if (good_rows(kind) < 32 && row + 1 >= good_rows(kind))
          continue;
        bin = bin_of(energy);
        if (bin < 0) begin
          shot.range++;
          continue;
        end
        shot.events++;
        word = 512 * (column % 8) + 16 * row + 4 * (column / 8) + bin / 2;
        expected_word[word] += (bin % 2 == 1) ? 32'h0001_0000 : 32'h0000_0001;
      end
    end
  endtask

  initial begin : expectations
    for (int n = 0; n < READOUT_WORDS; n++)
      expected_word[n] = '0;
    reference = '0;
    reference.status = DONE_BIT | FORMAT_BIT;
    expect_frame(FRAME_FULL, reference);
    expect_frame(FRAME_CUT, reference);
  end

  // ---- Reference acquisition --------------------------------------------------
  // START, the counters in clear, then a full and a cut frame and the whole
  // packet, which must hold the two frames only.
  task automatic reference_run(input string what, output snapshot_t after_start, output snapshot_t after_frames);
    int          start_cycle;
    int          packets;
    int          polls;
    int          mismatches;
    logic [31:0] status;

    clear_schedule();
    packets = packets_ended;
    reg_write(CONTROL_ADDR, START);
    start_cycle = setup_cycle;
    schedule_frame(FRAME_FULL, start_cycle + FRAME_LEAD);
    schedule_frame(FRAME_CUT, start_cycle + FRAME_LEAD + FRAME_GROUPS + FRAME_GAP);

    after_start = '0;
    read_counters(after_start);
    reg_read(STATUS_ADDR, after_start.status);
    if (after_start.status != 32'h3)
      fail($sformatf("%s: STATUS %h after START, expected clear, busy, no DONE or FORMAT_ERROR", what,
                     after_start.status));
    if (after_start.frames != 0 || after_start.partial != 0 || after_start.events != 0 || after_start.range != 0)
      fail($sformatf("%s: counters %0d %0d %0d %0d after START, expected 0", what, after_start.frames,
                     after_start.partial, after_start.events, after_start.range));

    polls = 0;
    do begin
      reg_read(STATUS_ADDR, status);
      polls++;
    end while (!status[4] && polls < DONE_POLLS);
    if (!status[4])
      stop_run($sformatf("%s: DONE not set after %0d polls, STATUS %h", what, polls, status));

    after_frames = '0;
    read_counters(after_frames);
    reg_read(STATUS_ADDR, after_frames.status);
    if (after_frames.status != reference.status || !same_counts(after_frames, reference))
      fail($sformatf("%s: STATUS and counters %s after the frames, expected %s", what, counts(after_frames),
                     counts(reference)));

    if (packets_ended != packets + 1 || last_packet_length != READOUT_WORDS || packet_length != 0)
      fail($sformatf("%s: %0d packets ended, the last of %0d words, expected one of %0d", what,
                     packets_ended - packets, last_packet_length, READOUT_WORDS));
    else begin
      mismatches = 0;
      for (int n = 0; n < READOUT_WORDS; n++) begin
        if (packet_word[n] !== expected_word[n]) begin
          if (mismatches < 4)
            fail($sformatf("%s: readout word %0d is %h, expected %h", what, n, packet_word[n], expected_word[n]));
          mismatches++;
        end
      end
      if (mismatches > 0)
        fail($sformatf("%s: %0d readout words differ", what, mismatches));
    end
  endtask

  // ---- ABORT and what follows -------------------------------------------------
  // The counters are read before STATUS, so that the ABORT is written right
  // after the read that shows the state.
  task automatic abort_state(input string name, input int state, input snapshot_t before_abort);
    snapshot_t   after_abort;
    snapshot_t   after_start;
    snapshot_t   after_frames;
    int          words;
    int          packets;
    logic [31:0] rdata;
    bit          err;

    if (state_of(before_abort.status) != state || before_abort.status[0] != (state != IDLE))
      fail($sformatf("%s: STATUS %h before ABORT, the controller is not in %s", name, before_abort.status,
                     state_name(state)));

    words   = words_total;
    packets = packets_ended;
    apb(1'b1, CONTROL_ADDR, ABORT, rdata, err);
    if (err)
      fail($sformatf("%s: ABORT got pslverr", name));

    after_abort = '0;
    reg_read(STATUS_ADDR, after_abort.status);
    if (state_of(after_abort.status) != IDLE || after_abort.status[0])
      fail($sformatf("%s: STATUS %h after ABORT, expected idle", name, after_abort.status));
    if (after_abort.status[4] != (state == IDLE ? before_abort.status[4] : 1'b0))
      fail($sformatf("%s: DONE %b after ABORT", name, after_abort.status[4]));
    if (after_abort.status[5] != before_abort.status[5])
      fail($sformatf("%s: FORMAT_ERROR %b after ABORT, %b before", name, after_abort.status[5],
                     before_abort.status[5]));

    // A frame with events while idle must not count.
    clear_schedule();
    schedule_frame(FRAME_FULL, core_cycle + 20);
    wait_until(stream_end() + SETTLE_CYCLES);
    read_counters(after_abort);
    if (!same_counts(after_abort, before_abort))
      fail($sformatf("%s: counters %s after ABORT, %s before", name, counts(after_abort), counts(before_abort)));

    if (state == READOUT) begin
      $display("PACKET %s: %0d words up to ro_last, the last %h", name, last_packet_length, last_packet_data);
      if (packets_ended != packets + 1 || packet_length != 0)
        fail($sformatf("%s: the aborted packet did not end with ro_last", name));
      else if (last_packet_length >= READOUT_WORDS)
        fail($sformatf("%s: the aborted packet ran to %0d words", name, last_packet_length));
      else if (last_packet_data != '0)
        fail($sformatf("%s: closing word %h, expected 0", name, last_packet_data));
      else
        for (int n = 0; n < last_packet_length - 1; n++)
          if (packet_word[n] !== expected_word[n]) begin
            fail($sformatf("%s: aborted packet word %0d is %h, expected %h", name, n, packet_word[n],
                           expected_word[n]));
            break;
          end
    end else if (words_total != words) begin
      fail($sformatf("%s: %0d readout words after ABORT", name, words_total - words));
    end

    reference_run({name, " START"}, after_start, after_frames);
    $display("ROW %-8s %s | %s | %s | %s", name, counts(before_abort), counts(after_abort), counts(after_start),
             counts(after_frames));
  endtask

  // ---- States -----------------------------------------------------------------
  task automatic row_idle();
    snapshot_t before_abort = '0;
    read_counters(before_abort);
    reg_read(STATUS_ADDR, before_abort.status);
    abort_state("idle", IDLE, before_abort);
  endtask

  task automatic row_clear();
    snapshot_t before_abort = '0;
    clear_schedule();
    reg_write(CONTROL_ADDR, START);
    read_counters(before_abort);
    reg_read(STATUS_ADDR, before_abort.status);
    abort_state("clear", CLEAR, before_abort);
  endtask

  // The second tagged frame never comes, so acquire waits with an empty
  // datapath.
  task automatic row_acquire();
    snapshot_t before_abort = '0;
    clear_schedule();
    reg_write(CONTROL_ADDR, START);
    schedule_frame(FRAME_FULL, setup_cycle + FRAME_LEAD);
    wait_until(stream_end() + SETTLE_CYCLES);
    read_counters(before_abort);
    reg_read(STATUS_ADDR, before_abort.status);
    abort_state("acquire", ACQUIRE, before_abort);
  endtask

  // Drain lasts 96 cycles, too short for five reads, so the counters are
  // read during the flat last frame, which adds no event, and STATUS early in
  // drain.
  task automatic row_drain();
    snapshot_t before_abort = '0;
    int        last_at;
    clear_schedule();
    reg_write(CONTROL_ADDR, START);
    schedule_frame(FRAME_FULL, setup_cycle + FRAME_LEAD);
    last_at = setup_cycle + FRAME_LEAD + FRAME_GROUPS + FRAME_GAP;
    schedule_frame(FRAME_FLAT, last_at);
    wait_until(last_at + 8);
    read_counters(before_abort);
    wait_until(last_at + FRAME_GROUPS + 16);
    reg_read(STATUS_ADDR, before_abort.status);
    abort_state("drain", DRAIN, before_abort);
  endtask

  task automatic row_readout();
    snapshot_t   before_abort = '0;
    logic [31:0] status;
    int          polls = 0;
    int          words;
    clear_schedule();
    reg_write(CONTROL_ADDR, START);
    schedule_frame(FRAME_FULL, setup_cycle + FRAME_LEAD);
    schedule_frame(FRAME_CUT, setup_cycle + FRAME_LEAD + FRAME_GROUPS + FRAME_GAP);
    words = words_total;
    do begin
      reg_read(STATUS_ADDR, status);
      polls++;
    end while (state_of(status) != READOUT && polls < DONE_POLLS);
    while (words_total < words + 256)
      @(core_sample);
    read_counters(before_abort);
    reg_read(STATUS_ADDR, before_abort.status);
    abort_state("readout", READOUT, before_abort);
  endtask

  // ---- Sweep of ABORT across one event ----------------------------------------
  // One in-range peak at row 1, and the ABORT moved over the cycle at which
  // its event leaves the window. The event may be counted or dropped, never
  // counted out of range, and once dropped at one offset it stays dropped at
  // every later one.
  task automatic sweep();
    snapshot_t   after;
    snapshot_t   after_start;
    snapshot_t   after_frames;
    logic [31:0] rdata;
    bit          err;
    int          start_cycle;
    int          counted     = 0;
    int          dropped     = 0;
    int          first_drop  = -1;
    bit          expect_drop = 1'b0;

    for (int offset = 0; offset <= SWEEP_SPAN; offset++) begin
      clear_schedule();
      while (pclk_cycle % PHASE_PCLK != PHASE_PCLK - 1)
        @(pclk_drive);
      reg_write(CONTROL_ADDR, START);
      start_cycle = setup_cycle;
      schedule_frame(FRAME_SINGLE, start_cycle + SWEEP_ABORT - SWEEP_SPAN + offset);
      wait_until(start_cycle + SWEEP_ABORT);
      apb(1'b1, CONTROL_ADDR, ABORT, rdata, err);
      if (err)
        fail($sformatf("sweep %0d: ABORT got pslverr", offset));
      after = '0;
      reg_read(STATUS_ADDR, after.status);
      wait_until(stream_end() + SETTLE_CYCLES);
      read_counters(after);
      $display("SWEEP offset %2d: %s", offset, counts(after));

      if (after.status != '0)
        fail($sformatf("sweep %0d: STATUS %h after ABORT, expected idle", offset, after.status));
      if (after.frames != 1 || after.partial != 0 || after.range != 0 || after.events > 1)
        fail($sformatf("sweep %0d: counters %s for one frame with one event in range", offset, counts(after)));
      if (after.events == 1) begin
        counted++;
        if (expect_drop)
          fail($sformatf("sweep %0d: event counted after it was dropped at offset %0d", offset, first_drop));
      end else begin
        dropped++;
        if (!expect_drop)
          first_drop = offset;
        expect_drop = 1'b1;
      end
    end

    if (counted == 0 || dropped == 0)
      fail($sformatf("sweep: %0d offsets counted and %0d dropped, the ABORT never crossed the event", counted,
                     dropped));
    $display("SWEEP counted at offsets 0 to %0d, dropped from %0d to %0d", first_drop - 1, first_drop, SWEEP_SPAN);

    reference_run("sweep START", after_start, after_frames);
    $display("ROW %-8s %-18s | %-18s | %s | %s", "sweep", "-", "-", counts(after_start), counts(after_frames));
  endtask

  // ---- Sequence ---------------------------------------------------------------
  initial begin : main
    logic [31:0] rdata;
    snapshot_t   after_start;
    snapshot_t   after_frames;
    string       header;

    // The resets fall before the first clock edge, so that the flops see an
    // asserting edge even with random power-up values.
    #(1.0);
    presetn    = 1'b0;
    core_rst_n = 1'b0;
    repeat (10) @(pclk_drive);
    presetn    = 1'b1;
    core_rst_n = 1'b1;
    repeat (6) @(pclk_drive);

    reg_read(ID_ADDR, rdata);
    if (rdata != ID_VALUE)
      stop_run($sformatf("ID reads %h", rdata));

    // Unity tables and settings
    for (int index = 0; index < TABLE_WORDS; index++)
      reg_write(TABLE_ADDR + 13'(4 * index), UNITY_GAIN << 16);
    reg_write(FRAMES_ADDR, FRAMES);
    reg_write(MODE_ADDR, 32'h0);
    reg_write(CM_THRESHOLD_ADDR, 32'h7FFF);
    reg_write(HIT_THRESHOLD_ADDR, HIT_THRESHOLD);
    reg_write(SHARE_THRESHOLD_ADDR, 32'h7FFF);
    for (int k = 0; k < EDGES; k++)
      reg_write(EDGE_ADDR + 13'(4 * k), EDGE_STEP * (k + 1));

    $display("EXPECT %s after the full and the cut frame", counts(reference));
    reference_run("first START", after_start, after_frames);
    $display("ROW          %-18s   %-18s   %-18s   %s", "before ABORT", "after ABORT", "after START",
             "after the frames");
    for (int k = 0; k < 4; k++)
      header = {header, k == 0 ? "" : " | ", "ST FRM PRT EVT RNG"};
    $display("ROW %-8s %s", "state", header);
    row_idle();
    row_clear();
    row_acquire();
    row_drain();
    row_readout();
    sweep();
    finish_run();
  end

endmodule
