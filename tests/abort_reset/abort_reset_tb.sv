// -----------------------------------------------------------------------------
// abort_reset_tb.sv
// ABORT and core reset during clear, readout and table write
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module abort_reset_tb;

  // ---- Timing -----------------------------------------------------------------
  localparam real PCLK_PERIOD    = 40.0;
  localparam real PCLK_OFFSET    = 7.3;
  localparam real CORE_SKEW      = 0.5;
  localparam real PCLK_SKEW      = 1.0;
  localparam real SETUP_PHASE    = 1.0;
  localparam real EARLY_PHASE    = 0.25;
  localparam real LATE_PHASE     = 0.75;
  localparam int  START_RESET    = 10;
  localparam int  SWEEP_RESET    = 8;
  localparam int  PROBE_PCLK     = 4;
  localparam int  RELEASE_PCLK   = 6;
  localparam int  APB_WAIT_LIMIT = 64;
  localparam int  DONE_WAIT_PCLK = 2500;
  localparam int  ALIGN_LEAD     = 12;
  localparam int  SETTLE_CYCLES  = 64;
  localparam real POINT_LIMIT_US = 3000.0;

  // ---- Acquisition ------------------------------------------------------------
  localparam int TABLE_WORDS   = 1024;
  localparam int FRAME_GROUPS  = 128;
  localparam int FRAME_LEAD    = 700;
  localparam int READOUT_WORDS = 4096;
  localparam int BANK_WORDS    = 512;
  localparam int READY_PERIOD  = 7;
  localparam int READY_STALL   = 3;

  // ---- Registers --------------------------------------------------------------
  localparam logic [12:0] ID_ADDR            = 13'h000;
  localparam logic [12:0] CONTROL_ADDR       = 13'h004;
  localparam logic [12:0] STATUS_ADDR        = 13'h008;
  localparam logic [12:0] FRAMES_ADDR        = 13'h00C;
  localparam logic [12:0] MODE_ADDR          = 13'h010;
  localparam logic [12:0] CM_ADDR            = 13'h014;
  localparam logic [12:0] HIT_ADDR           = 13'h018;
  localparam logic [12:0] SHARE_ADDR         = 13'h01C;
  localparam logic [12:0] EDGE_ADDR          = 13'h020;
  localparam logic [12:0] IRQ_ENABLE_ADDR    = 13'h044;
  localparam logic [12:0] FRAME_COUNT_ADDR   = 13'h048;
  localparam logic [12:0] PARTIAL_COUNT_ADDR = 13'h04C;
  localparam logic [12:0] EVENT_COUNT_ADDR   = 13'h050;
  localparam logic [12:0] RANGE_COUNT_ADDR   = 13'h054;
  localparam logic [12:0] TABLE_ADDR         = 13'h1000;

  localparam logic [31:0] ID_VALUE    = 32'h4556_5001;
  localparam logic [31:0] START       = 32'h1;
  localparam logic [31:0] ABORT       = 32'h2;
  localparam logic [31:0] DONE_BIT    = 32'h10;
  localparam logic [31:0] UNITY_GAIN  = 32'h4000_0000;
  localparam logic [31:0] RESET_LEVEL = 32'h7FFF;

  // Pixel (16, 21) is in an odd lane, whose words port 1 also reads.
  localparam int          TEST_INDEX = 128 * (21 % 8) + 4 * 16 + 21 / 8;
  localparam logic [12:0] TEST_ADDR  = TABLE_ADDR + 13'(4 * TEST_INDEX);
  localparam logic [31:0] TEST_WORD  = 32'h3C5A_0123;
  localparam logic [31:0] PROBE_WORD = 32'h0A96_7E81;

  // ---- Frames -----------------------------------------------------------------
  // Peaks lie above CM_THRESHOLD, so every row mean is BASE. Both patterns
  // hit pixel (2, 9) in bin 1, so a word that escapes a clear reads 2.
  localparam int BASE          = 200;
  localparam int CM_THRESHOLD  = 600;
  localparam int HIT_THRESHOLD = 600;
  localparam int EDGE_STEP     = 500;
  localparam int EDGES         = 9;
  localparam int PATTERNS      = 2;
  localparam int PEAKS         = 9;

  localparam int PEAK_ROW    [PATTERNS][PEAKS] = '{'{0, 2, 5, 9, 14, 20, 26, 31, 17},
                                                   '{0, 2, 4, 10, 15, 21, 27, 31, 29}};
  localparam int PEAK_COLUMN [PATTERNS][PEAKS] = '{'{0, 9, 18, 27, 4, 13, 22, 31, 7},
                                                   '{8, 9, 2, 27, 12, 30, 5, 23, 16}};
  localparam int PEAK_ENERGY [PATTERNS][PEAKS] = '{'{700, 1200, 1700, 2200, 2700, 3200, 3700, 4200, 5000},
                                                   '{650, 1300, 4400, 1900, 2600, 3300, 3900, 4100, 6000}};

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

  // ---- Run state --------------------------------------------------------------
  real  core_period    = 9.765625;
  real  core_origin    = 0.0;
  int   errors         = 0;
  bit   clocks_on      = 1'b0;
  int   core_cycle     = 0;
  real  pclk_edge_time = 0.0;
  real  pclk_rise_at   = 0.0;
  bit   bus_busy       = 1'b0;
  int   frame_first    = -1;
  int   frame_pattern  = 0;
  int   ready_origin   = 0;
  real  point_started  = 0.0;

  event core_drive;
  event core_sample;
  event pclk_drive;
  event pclk_sample;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %s", message);
  endtask

  // ---- Clocks -----------------------------------------------------------------
  // A process woken by @(posedge) in Verilator already sees the flops of that
  // edge updated, so the bench drives and samples on its own events. Edge
  // times are taken from the origin, not summed, to keep core_time() exact.
  function automatic real core_time(input int cycle);
    return core_origin + (cycle - 1) * core_period;
  endfunction

  initial begin : core_clock
    real edge_time;
    wait (clocks_on);
    core_origin = $realtime + core_period / 2.0;
    forever begin
      #(core_time(core_cycle + 1) - $realtime);
      core_clk  = 1'b1;
      core_cycle++;
      edge_time = $realtime;
      #(CORE_SKEW);
      -> core_drive;
      #(edge_time + core_period / 2.0 - $realtime);
      core_clk = 1'b0;
      #(edge_time + core_period - CORE_SKEW - $realtime);
      -> core_sample;
    end
  end

  // A rising edge can be held back to pclk_rise_at, so that a setup phase
  // lands at a chosen phase of core_clk. The period only ever grows.
  initial begin : apb_clock
    real next_rise;
    wait (clocks_on);
    #(PCLK_OFFSET);
    forever begin
      pclk           = 1'b1;
      pclk_edge_time = $realtime;
      #(PCLK_SKEW);
      -> pclk_drive;
      #(PCLK_PERIOD / 2.0 - PCLK_SKEW);
      pclk      = 1'b0;
      next_rise = pclk_edge_time + PCLK_PERIOD;
      if (pclk_rise_at > next_rise)
        next_rise = pclk_rise_at;
      pclk_rise_at = 0.0;
      #(next_rise - PCLK_SKEW - $realtime);
      -> pclk_sample;
      #(next_rise - $realtime);
    end
  end

  // ---- Pixel stream -----------------------------------------------------------
  function automatic int pixel(input int pattern, input int row, input int column);
    for (int peak = 0; peak < PEAKS; peak++)
      if (PEAK_ROW[pattern][peak] == row && PEAK_COLUMN[pattern][peak] == column)
        return BASE + PEAK_ENERGY[pattern][peak];
    return BASE;
  endfunction

  always @(core_drive) begin
    int position;
    position = core_cycle + 1 - frame_first;
    if (frame_first >= 0 && position >= 0 && position < FRAME_GROUPS) begin
      pix_valid = 1'b1;
      pix_sof   = (position == 0);
      pix_sor   = (position % 4 == 0);
      for (int lane = 0; lane < 8; lane++)
        pix_data[14*lane +: 14] = 14'(pixel(frame_pattern, position / 4, 8 * (position % 4) + lane));
    end
    else begin
      pix_valid = 1'b0;
      pix_sof   = 1'b0;
      pix_sor   = 1'b0;
      pix_data  = '0;
    end
    ro_ready = ((core_cycle + 1 - ready_origin) % READY_PERIOD) != READY_STALL;
  end

  // ---- Expected histograms ----------------------------------------------------
  logic [31:0] expected [PATTERNS][READOUT_WORDS];
  int          expected_events [PATTERNS];
  int          expected_ranges [PATTERNS];

  function automatic int edge_value(input int k);
    return EDGE_STEP * (k + 1);
  endfunction

  function automatic void build_expected();
    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      for (int word = 0; word < READOUT_WORDS; word++)
        expected[pattern][word] = '0;
      expected_events[pattern] = 0;
      expected_ranges[pattern] = 0;
      for (int peak = 0; peak < PEAKS; peak++) begin
        int row;
        int column;
        int energy;
        int bin;
        int word;
        row    = PEAK_ROW[pattern][peak];
        column = PEAK_COLUMN[pattern][peak];
        energy = PEAK_ENERGY[pattern][peak];
        bin    = -1;
        for (int k = 0; k < EDGES - 1; k++)
          if (edge_value(k) <= energy && energy < edge_value(k + 1))
            bin = k;
        if (bin < 0) begin
          expected_ranges[pattern]++;
        end
        else begin
          expected_events[pattern]++;
          word = BANK_WORDS * (column % 8) + 16 * row + 4 * (column / 8) + bin / 2;
          expected[pattern][word] += 32'(1) << (16 * (bin % 2));
        end
      end
    end
  endfunction

  // ---- Readout stream ---------------------------------------------------------
  // Accepted words and offer cycles
  logic [32:0] stream_words  [$];
  int          stream_offers [$];
  int          stream_origin  = 0;
  int          stream_seen    = 0;
  bit          held           = 1'b0;
  logic [31:0] held_data;
  logic        held_last;

  task automatic stream_restart(input int origin);
    stream_words.delete();
    stream_offers.delete();
    stream_origin = origin;
    stream_seen   = 0;
  endtask

  always @(core_sample) begin
    if (!core_rst_n) begin
      if (ro_valid !== 1'b0)
        fail($sformatf("ro_valid high in core reset at cycle %0d", core_cycle));
      held = 1'b0;
    end
    else begin
      if (held && (ro_valid !== 1'b1 || ro_data !== held_data || ro_last !== held_last))
        fail($sformatf("word on offer changed before it was accepted at cycle %0d", core_cycle));
      if (ro_valid === 1'b1) begin
        if (!held) begin
          stream_offers.push_back(core_cycle - stream_origin);
          stream_seen++;
        end
        held      = !ro_ready;
        held_data = ro_data;
        held_last = ro_last;
        if (ro_ready)
          stream_words.push_back({ro_last, ro_data});
      end
      else begin
        held = 1'b0;
      end
    end
  end

  // Packet of a pattern, whole or cut
  task automatic check_packet(input int pattern, input bit cut, input bit closing, input string where,
                              output int words, output bit closed);
    int matched;
    int rest;
    matched = 0;
    while (matched < stream_words.size() && matched < READOUT_WORDS &&
           stream_words[matched] === {matched == READOUT_WORDS - 1, expected[pattern][matched]})
      matched++;
    rest   = stream_words.size() - matched;
    closed = 1'b0;
    if (cut && closing && rest == 1 && matched >= 1 && matched < READOUT_WORDS &&
        stream_words[matched] === {1'b1, 32'h0}) begin
      closed = 1'b1;
      rest   = 0;
    end
    words = matched;
    if (rest != 0)
      fail($sformatf("%s: word %0d (bank %0d, word %0d) is %h with ro_last %b, expected %h with ro_last %b, %0d words in all",
                     where, matched, matched / BANK_WORDS, matched % BANK_WORDS, stream_words[matched][31:0],
                     stream_words[matched][32], matched < READOUT_WORDS ? expected[pattern][matched] : 32'h0,
                     matched == READOUT_WORDS - 1, stream_words.size()));
    else if (!cut && matched != READOUT_WORDS)
      fail($sformatf("%s: packet of %0d words, expected %0d", where, matched, READOUT_WORDS));
    else if (cut && closing && matched >= 1 && matched < READOUT_WORDS && !closed)
      fail($sformatf("%s: no closing word after %0d words", where, matched));
  endtask

  // ---- APB master -------------------------------------------------------------
  // With now set, the caller stands at a pclk drive point.
  task automatic apb_access(input  bit          write,
                            input  logic [12:0] address,
                            input  logic [31:0] wdata,
                            input  bit          now,
                            output logic [31:0] rdata,
                            output bit          error,
                            output int          waits);
    if (!now)
      @(pclk_drive);
    bus_busy = 1'b1;
    psel     = 1'b1;
    penable  = 1'b0;
    pwrite   = write;
    paddr    = address;
    pwdata   = wdata;
    @(pclk_drive);
    penable = 1'b1;
    waits   = 0;
    forever begin
      @(pclk_sample);
      if (pready)
        break;
      waits++;
      if (waits >= APB_WAIT_LIMIT) begin
        $display("BENCH FAIL APB access to %h got no pready in %0d cycles", address, waits);
        $finish;
      end
      @(pclk_drive);
    end
    rdata = prdata;
    error = pslverr;
    @(pclk_drive);
    psel     = 1'b0;
    penable  = 1'b0;
    bus_busy = 1'b0;
  endtask

  task automatic reg_write(input logic [12:0] address, input logic [31:0] data, input bit now = 1'b0);
    logic [31:0] rdata;
    bit          error;
    int          waits;
    apb_access(1'b1, address, data, now, rdata, error, waits);
    if (error)
      fail($sformatf("write of %h to %h refused", data, address));
  endtask

  task automatic reg_read(input logic [12:0] address, output logic [31:0] data);
    bit error;
    int waits;
    apb_access(1'b0, address, '0, 1'b0, data, error, waits);
    if (error)
      fail($sformatf("read of %h refused", address));
  endtask

  task automatic expect_read(input logic [12:0] address, input logic [31:0] value, input string where);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== value)
      fail($sformatf("%s: %h reads %h, expected %h", where, address, data, value));
  endtask

  // Setup phase SETUP_PHASE after the edge of cycle
  task automatic align_setup(input int cycle, input string where);
    real target;
    target = core_time(cycle) + SETUP_PHASE;
    forever begin
      if (target < pclk_edge_time + PCLK_PERIOD) begin
        fail($sformatf("%s: setup edge at cycle %0d is already out of reach", where, cycle));
        return;
      end
      if (target < pclk_edge_time + 2.0 * PCLK_PERIOD) begin
        pclk_rise_at = target;
        return;
      end
      @(pclk_drive);
    end
  endtask

  // ---- Setup ------------------------------------------------------------------
  task automatic configure();
    for (int index = 0; index < TABLE_WORDS; index++)
      reg_write(TABLE_ADDR + 13'(4 * index), UNITY_GAIN);
    reg_write(FRAMES_ADDR, 32'd1);
    reg_write(MODE_ADDR, 32'd0);
    reg_write(CM_ADDR, 32'(CM_THRESHOLD));
    reg_write(HIT_ADDR, 32'(HIT_THRESHOLD));
    reg_write(SHARE_ADDR, RESET_LEVEL);
    for (int k = 0; k < EDGES; k++)
      reg_write(EDGE_ADDR + 13'(4 * k), 32'(edge_value(k)));
  endtask

  task automatic reset_and_configure();
    core_rst_n = 1'b0;
    presetn    = 1'b0;
    repeat (START_RESET) @(pclk_drive);
    presetn = 1'b1;
    #(3.1);
    core_rst_n = 1'b1;
    repeat (RELEASE_PCLK) @(pclk_drive);
    expect_read(ID_ADDR, ID_VALUE, "after reset");
    reg_write(IRQ_ENABLE_ADDR, 32'd1);
    configure();
  endtask

  // ---- Core reset -------------------------------------------------------------
  // Minimum-length core reset and probe read
  task automatic core_reset_pulse(input real at, input string where);
    real         release_at;
    logic [31:0] rdata;
    bit          error;
    int          waits;
    if (at < $realtime) begin
      fail($sformatf("%s: core reset time already passed", where));
      return;
    end
    #(at - $realtime);
    core_rst_n = 1'b0;
    release_at = $realtime + SWEEP_RESET * PCLK_PERIOD;
    repeat (PROBE_PCLK) @(pclk_drive);
    if (!bus_busy) begin
      apb_access(1'b0, STATUS_ADDR, '0, 1'b1, rdata, error, waits);
      if (!error || rdata !== '0 || waits != 0)
        fail($sformatf("%s: read in core reset gave pslverr %b, data %h after %0d wait states",
                       where, error, rdata, waits));
    end
    if ($realtime > release_at)
      fail($sformatf("%s: the probe in core reset outlasted the reset", where));
    #(release_at - $realtime);
    core_rst_n = 1'b1;
    repeat (RELEASE_PCLK) @(pclk_drive);
  endtask

  // ---- Register checks --------------------------------------------------------
  // Reset values or kept settings
  task automatic check_registers(input bit after_reset, input logic [31:0] status, input int events,
                                 input int ranges, input int frames, input string where);
    logic [31:0] data;
    expect_read(ID_ADDR, ID_VALUE, where);
    expect_read(STATUS_ADDR, status, where);
    expect_read(FRAMES_ADDR, 32'd1, where);
    expect_read(MODE_ADDR, 32'd0, where);
    expect_read(CM_ADDR, after_reset ? RESET_LEVEL : 32'(CM_THRESHOLD), where);
    expect_read(HIT_ADDR, after_reset ? RESET_LEVEL : 32'(HIT_THRESHOLD), where);
    expect_read(SHARE_ADDR, RESET_LEVEL, where);
    for (int k = 0; k < EDGES; k++)
      expect_read(EDGE_ADDR + 13'(4 * k), after_reset ? 32'd0 : 32'(edge_value(k)), where);
    expect_read(IRQ_ENABLE_ADDR, 32'd1, where);
    expect_read(FRAME_COUNT_ADDR, 32'(frames), where);
    expect_read(PARTIAL_COUNT_ADDR, 32'd0, where);
    expect_read(EVENT_COUNT_ADDR, 32'(events), where);
    expect_read(RANGE_COUNT_ADDR, 32'(ranges), where);
    @(pclk_sample);
    if (irq !== status[4])
      fail($sformatf("%s: irq %b with DONE %b", where, irq, status[4]));
  endtask

  // Table probe
  task automatic table_probe(input string where);
    reg_write(TEST_ADDR, PROBE_WORD);
    expect_read(TEST_ADDR, PROBE_WORD, where);
    reg_write(TEST_ADDR, UNITY_GAIN);
    expect_read(TEST_ADDR, UNITY_GAIN, where);
  endtask

  // ---- Acquisition ------------------------------------------------------------
  // START with a frame of pattern
  task automatic start_acquisition(input int pattern, input int origin);
    frame_pattern = pattern;
    frame_first   = origin + FRAME_LEAD;
    ready_origin  = origin;
    stream_restart(origin);
    reg_write(CONTROL_ADDR, START, 1'b1);
  endtask

  task automatic wait_done(input string where);
    int waited;
    waited = 0;
    while (irq !== 1'b1 && waited < DONE_WAIT_PCLK) begin
      @(pclk_sample);
      waited++;
    end
    if (irq !== 1'b1)
      fail($sformatf("%s: no irq within %0d pclk cycles of START", where, DONE_WAIT_PCLK));
    frame_first = -1;
  endtask

  // Acquisition after the event
  task automatic follow_up(input string where);
    int words;
    bit closed;
    @(pclk_drive);
    start_acquisition(1, core_cycle);
    wait_done(where);
    expect_read(STATUS_ADDR, DONE_BIT, where);
    expect_read(FRAME_COUNT_ADDR, 32'd1, where);
    expect_read(PARTIAL_COUNT_ADDR, 32'd0, where);
    expect_read(EVENT_COUNT_ADDR, 32'(expected_events[1]), where);
    expect_read(RANGE_COUNT_ADDR, 32'(expected_ranges[1]), where);
    check_packet(1, 1'b0, 1'b0, where, words, closed);
    reg_write(STATUS_ADDR, DONE_BIT);
    repeat (2) @(pclk_drive);
    @(pclk_sample);
    if (irq !== 1'b0)
      fail($sformatf("%s: irq still high after DONE was cleared", where));
  endtask

  // ---- Sweep points -----------------------------------------------------------
  typedef enum int {
    CLEAR_ABORT, CLEAR_RESET, READOUT_ABORT, READOUT_RESET, TABLE_ABORT, TABLE_RESET
  } sweep_t;

  typedef struct {
    sweep_t sweep;
    int     offset;
    int     anchor;
    bit     late;
  } point_t;

  point_t points [$];

  // Span of each sweep
  bit seen_start_refused  = 1'b0;
  bit seen_start_taken    = 1'b0;
  bit seen_readout_none   = 1'b0;
  bit seen_readout_closed = 1'b0;
  bit seen_readout_whole  = 1'b0;
  bit seen_reset_none     = 1'b0;
  bit seen_reset_cut      = 1'b0;
  bit seen_word_old       = 1'b0;
  bit seen_word_written   = 1'b0;
  int     reference [READOUT_WORDS];
  bit     have_reference = 1'b0;

  function automatic string sweep_name(input sweep_t sweep);
    case (sweep)
      CLEAR_ABORT:   return "clear-abort";
      CLEAR_RESET:   return "clear-reset";
      READOUT_ABORT: return "readout-abort";
      READOUT_RESET: return "readout-reset";
      TABLE_ABORT:   return "table-abort";
      default:       return "table-reset";
    endcase
  endfunction

  function automatic string offset_text(input point_t point);
    string sign;
    string order;
    sign  = "+";
    order = "after";
    if (point.offset < 0)
      sign = "-";
    if (point.late)
      order = "before";
    case (point.sweep)
      CLEAR_ABORT:   return $sformatf("%0d", point.offset);
      READOUT_ABORT,
      READOUT_RESET: return $sformatf("w%0d%s%0d", point.anchor, sign, point.offset < 0 ? -point.offset : point.offset);
      TABLE_ABORT:   return $sformatf("%s%0d", order, point.offset);
      default:       return $sformatf("%0d.%0d", point.offset, point.late ? 75 : 25);
    endcase
  endfunction

  function automatic void add(input sweep_t sweep, input int offset, input int anchor, input bit late);
    point_t point;
    point.sweep  = sweep;
    point.offset = offset;
    point.anchor = anchor;
    point.late   = late;
    points.push_back(point);
  endfunction

  function automatic void build_points();
    int anchors [3] = '{0, BANK_WORDS, READOUT_WORDS - 1};
    for (int d = 40; d <= 52; d++) add(CLEAR_ABORT, d, 0, 1'b0);
    add(CLEAR_ABORT, 260, 0, 1'b0);
    for (int d = 500; d <= 524; d++) add(CLEAR_ABORT, d, 0, 1'b0);
    for (int late = 0; late < 2; late++) begin
      for (int k = 0; k <= 14; k++) add(CLEAR_RESET, k, 0, 1'(late));
      add(CLEAR_RESET, 260, 0, 1'(late));
      for (int k = 510; k <= 524; k++) add(CLEAR_RESET, k, 0, 1'(late));
    end
    foreach (anchors[a])
      for (int d = -12; d <= 8; d++) add(READOUT_ABORT, d, anchors[a], 1'b0);
    foreach (anchors[a])
      for (int d = -10; d <= 6; d++) add(READOUT_RESET, d, anchors[a], 1'b0);
    for (int order = 0; order < 2; order++)
      for (int gap = 0; gap <= 3; gap++) add(TABLE_ABORT, gap, 0, 1'(order));
    for (int late = 0; late < 2; late++)
      for (int k = 0; k <= 20; k++) add(TABLE_RESET, k, 0, 1'(late));
  endfunction

  // ---- Clear ------------------------------------------------------------------
  // The ABORT waits for a bus idle long enough that it reaches the core in as
  // many cycles as the START.
  task automatic clear_point(input point_t point, input string where, output string outcome);
    int          base;
    logic [31:0] rdata;
    bit          start_error;
    bit          abort_error;
    int          start_waits;
    int          abort_waits;
    base = core_cycle + ALIGN_LEAD;
    align_setup(base, where);
    if (point.sweep == CLEAR_ABORT) begin
      apb_access(1'b1, CONTROL_ADDR, START, 1'b1, rdata, start_error, start_waits);
      align_setup(base + point.offset, where);
      apb_access(1'b1, CONTROL_ADDR, ABORT, 1'b1, rdata, abort_error, abort_waits);
      if (start_error || abort_error)
        fail($sformatf("%s: pslverr on START %b, on ABORT %b", where, start_error, abort_error));
      if (abort_waits != start_waits)
        fail($sformatf("%s: ABORT took %0d wait states and START %0d, so the offset is not exact",
                       where, abort_waits, start_waits));
      check_registers(1'b0, 32'h0, 0, 0, 0, where);
      outcome = "idle";
    end
    else begin
      fork
        apb_access(1'b1, CONTROL_ADDR, START, 1'b1, rdata, start_error, start_waits);
        core_reset_pulse(core_time(base + point.offset) + (point.late ? LATE_PHASE : EARLY_PHASE) * core_period,
                         where);
      join
      if (rdata !== '0)
        fail($sformatf("%s: START write returned data %h", where, rdata));
      check_registers(1'b1, 32'h0, 0, 0, 0, where);
      outcome             = $sformatf("START pslverr %b", start_error);
      seen_start_refused |= start_error;
      seen_start_taken   |= !start_error;
    end
    if (stream_seen != 0)
      fail($sformatf("%s: %0d words offered with no readout", where, stream_seen));
  endtask

  // ---- Readout ----------------------------------------------------------------
  // Event against the reference offers
  task automatic readout_point(input point_t point, input string where, output string outcome);
    int          base;
    int          event_cycle;
    int          words;
    bit          closed;
    logic [31:0] status;
    base = core_cycle + ALIGN_LEAD;
    align_setup(base, where);
    start_acquisition(0, base);
    event_cycle = base + reference[point.anchor] + point.offset;
    if (point.sweep == READOUT_ABORT) begin
      align_setup(event_cycle, where);
      reg_write(CONTROL_ADDR, ABORT, 1'b1);
      repeat (SETTLE_CYCLES) @(core_drive);
      reg_read(STATUS_ADDR, status);
    end
    else begin
      core_reset_pulse(core_time(event_cycle) + EARLY_PHASE * core_period, where);
      status = '0;
    end
    frame_first = -1;

    for (int word = 0; word < stream_offers.size() && word < READOUT_WORDS; word++)
      if (stream_offers[word] < event_cycle - base && stream_offers[word] != reference[word]) begin
        fail($sformatf("%s: word %0d offered in cycle %0d, %0d in the reference run", where, word,
                       stream_offers[word], reference[word]));
        break;
      end

    check_packet(0, 1'b1, point.sweep == READOUT_ABORT, where, words, closed);
    if (point.sweep == READOUT_ABORT) begin
      if (!(status == 32'h0 || (status == DONE_BIT && words == READOUT_WORDS)))
        fail($sformatf("%s: STATUS %h after ABORT with %0d words sent", where, status, words));
      check_registers(1'b0, status, expected_events[0], expected_ranges[0], 1, where);
      outcome              = $sformatf("words %0d, closing %b, STATUS %h", words, closed, status);
      seen_readout_none   |= words == 0;
      seen_readout_closed |= closed;
      seen_readout_whole  |= words == READOUT_WORDS;
    end
    else begin
      check_registers(1'b1, 32'h0, 0, 0, 0, where);
      outcome          = $sformatf("words %0d", words);
      seen_reset_none |= words == 0;
      seen_reset_cut  |= words > 0 && words < READOUT_WORDS;
    end
  endtask

  // Reference run, no event
  task automatic readout_reference();
    int base;
    int words;
    bit closed;
    reset_and_configure();
    @(pclk_drive);
    base = core_cycle + ALIGN_LEAD;
    align_setup(base, "reference");
    start_acquisition(0, base);
    wait_done("reference");
    expect_read(STATUS_ADDR, DONE_BIT, "reference");
    expect_read(FRAME_COUNT_ADDR, 32'd1, "reference");
    expect_read(EVENT_COUNT_ADDR, 32'(expected_events[0]), "reference");
    expect_read(RANGE_COUNT_ADDR, 32'(expected_ranges[0]), "reference");
    check_packet(0, 1'b0, 1'b0, "reference", words, closed);
    if (stream_offers.size() != READOUT_WORDS) begin
      fail($sformatf("reference: %0d words offered", stream_offers.size()));
      return;
    end
    foreach (reference[word])
      reference[word] = stream_offers[word];
    have_reference = 1'b1;
    $display("reference: words 0, %0d and %0d first offered %0d, %0d and %0d cycles after START",
             BANK_WORDS, READOUT_WORDS - 1, reference[0], reference[BANK_WORDS], reference[READOUT_WORDS-1]);
  endtask

  // ---- Table write ------------------------------------------------------------
  // The bus carries one access at a time, so an ABORT can only be written
  // straight before or after the table write.
  task automatic table_point(input point_t point, input string where, output string outcome);
    int          base;
    logic [31:0] rdata;
    logic [31:0] word;
    bit          error;
    int          waits;
    string       landed;
    if (point.sweep == TABLE_ABORT) begin
      @(pclk_drive);
      if (point.late) begin
        reg_write(CONTROL_ADDR, ABORT, 1'b1);
        repeat (point.offset) @(pclk_drive);
        reg_write(TEST_ADDR, TEST_WORD, 1'b1);
      end
      else begin
        reg_write(TEST_ADDR, TEST_WORD, 1'b1);
        repeat (point.offset) @(pclk_drive);
        reg_write(CONTROL_ADDR, ABORT, 1'b1);
      end
      check_registers(1'b0, 32'h0, 0, 0, 0, where);
      expect_read(TEST_ADDR, TEST_WORD, where);
      outcome = "word written";
    end
    else begin
      base = core_cycle + ALIGN_LEAD;
      align_setup(base, where);
      fork
        apb_access(1'b1, TEST_ADDR, TEST_WORD, 1'b1, rdata, error, waits);
        core_reset_pulse(core_time(base + point.offset) + (point.late ? LATE_PHASE : EARLY_PHASE) * core_period,
                         where);
      join
      if (rdata !== '0)
        fail($sformatf("%s: table write returned data %h", where, rdata));
      check_registers(1'b1, 32'h0, 0, 0, 0, where);

      // The word is unknown after a core reset, so any value passes.
      reg_read(TEST_ADDR, word);
      landed = "other";
      if (word === TEST_WORD)
        landed = "written";
      else if (word === UNITY_GAIN)
        landed = "old";
      outcome = $sformatf("pslverr %b, word %s", error, landed);
      seen_word_old     |= word === UNITY_GAIN;
      seen_word_written |= word === TEST_WORD;
    end
    if (stream_seen != 0)
      fail($sformatf("%s: %0d words offered with no readout", where, stream_seen));
  endtask

  // ---- Sweep ------------------------------------------------------------------
  string only       = "all";
  int    bad_points = 0;
  int    run_points = 0;

  task automatic run_point(input point_t point);
    string where;
    string outcome;
    int    errors_before;
    where         = $sformatf("point %s %s", sweep_name(point.sweep), offset_text(point));
    errors_before = errors;
    point_started = $realtime;
    reset_and_configure();
    stream_restart(core_cycle);
    case (point.sweep)
      CLEAR_ABORT, CLEAR_RESET:     clear_point(point, where, outcome);
      READOUT_ABORT, READOUT_RESET: readout_point(point, where, outcome);
      default:                      table_point(point, where, outcome);
    endcase
    if (point.sweep == CLEAR_RESET || point.sweep == READOUT_RESET || point.sweep == TABLE_RESET)
      configure();
    table_probe(where);
    follow_up(where);
    run_points++;
    if (errors != errors_before) begin
      bad_points++;
      outcome = {outcome, " FAIL"};
    end
    $display("%s: %s", where, outcome);
  endtask

  function automatic bit selected(input sweep_t sweep);
    return only == "all" || only == sweep_name(sweep) || only == sweep_name(sweep).substr(0, only.len() - 1);
  endfunction

  initial begin : main
    void'($value$plusargs("period_ns=%f", core_period));
    if (!$value$plusargs("sweep=%s", only))
      only = "all";
    build_expected();
    build_points();
    $display("abort_reset_tb: core_clk %0.6f ns, pclk %0.1f ns, %0d points, sweep %s", core_period, PCLK_PERIOD,
             points.size(), only);

    // Both resets fall after time 0, so every asynchronous reset sees an edge
    // whatever the start state.
    #(1.0);
    core_rst_n = 1'b0;
    presetn    = 1'b0;
    #(1.0);
    clocks_on = 1'b1;

    point_started = $realtime;
    readout_reference();

    foreach (points[index]) begin
      if (!selected(points[index].sweep))
        continue;
      if ((points[index].sweep == READOUT_ABORT || points[index].sweep == READOUT_RESET) && !have_reference)
        continue;
      run_point(points[index]);
    end

    // The outcomes must change across each sweep, or it missed its operation.
    if (selected(CLEAR_RESET) && !(seen_start_refused && seen_start_taken))
      fail("clear-reset: START was not both refused and taken across the sweep");
    if (selected(READOUT_ABORT) && !(seen_readout_none && seen_readout_closed && seen_readout_whole))
      fail("readout-abort: the sweep did not reach an empty, a closed and a whole packet");
    if (selected(READOUT_RESET) && !(seen_reset_none && seen_reset_cut))
      fail("readout-reset: the sweep did not reach an empty and a cut packet");
    if (selected(TABLE_RESET) && !(seen_word_old && seen_word_written))
      fail("table-reset: the word was not both kept and written across the sweep");
    if (!have_reference)
      fail("no reference readout, readout sweeps not run");

    if (errors == 0)
      $display("BENCH PASS %0d points", run_points);
    else
      $display("BENCH FAIL %0d of %0d points, %0d errors", bad_points, run_points, errors);
    $finish;
  end

  initial begin : watchdog
    wait (clocks_on);
    forever begin
      #(100000.0);
      if ($realtime - point_started > POINT_LIMIT_US * 1000.0) begin
        $display("BENCH FAIL watchdog, a point ran for more than %0.0f us", POINT_LIMIT_US);
        $finish;
      end
    end
  end

endmodule
