// -----------------------------------------------------------------------------
// abort_fix_tb.sv
// Counters after ABORT swept across the last events' exit
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module abort_fix_tb;

  // ---- Timing -----------------------------------------------------------------
  localparam real PCLK_PERIOD    = 40.0;
  localparam real PCLK_OFFSET    = 7.3;
  localparam real CORE_SKEW      = 0.5;
  localparam real PCLK_SKEW      = 1.0;
  localparam real PHASE_MIN      = 0.5;
  localparam real PHASE_MAX      = 1.5;
  localparam int  PHASE_TRIES    = 256;
  localparam int  RESET_PCLK     = 10;
  localparam int  APB_WAIT_LIMIT = 64;
  localparam real WATCHDOG_US    = 10000.0;

  // ---- Acquisition ------------------------------------------------------------
  localparam int TABLE_WORDS   = 1024;
  localparam int FRAME_GROUPS  = 128;
  localparam int TAG_CYCLES    = 640;
  localparam int SETTLE_CYCLES = 64;
  localparam int FIRST_POINT   = 34;
  localparam int LAST_POINT    = 45;

  // ---- Registers --------------------------------------------------------------
  localparam logic [12:0] ID_ADDR          = 13'h000;
  localparam logic [12:0] CONTROL_ADDR     = 13'h004;
  localparam logic [12:0] STATUS_ADDR      = 13'h008;
  localparam logic [12:0] FRAMES_ADDR      = 13'h00C;
  localparam logic [12:0] MODE_ADDR        = 13'h010;
  localparam logic [12:0] CM_ADDR          = 13'h014;
  localparam logic [12:0] HIT_ADDR         = 13'h018;
  localparam logic [12:0] SHARE_ADDR       = 13'h01C;
  localparam logic [12:0] EDGE_ADDR        = 13'h020;
  localparam logic [12:0] EVENT_COUNT_ADDR = 13'h050;
  localparam logic [12:0] RANGE_COUNT_ADDR = 13'h054;
  localparam logic [12:0] TABLE_ADDR       = 13'h1000;

  localparam logic [31:0] ID_VALUE   = 32'h4556_5001;
  localparam logic [31:0] START      = 32'h1;
  localparam logic [31:0] ABORT      = 32'h2;
  localparam logic [31:0] UNITY_GAIN = 32'h4000_0000;

  // ---- Frame ------------------------------------------------------------------
  // Tables are set to unity gain and no offset. Pixels above CM_THRESHOLD stay
  // out of the row mean, which is then BASE, so each value below is what the
  // window sees, and the energy of a peak, since SHARE_THRESHOLD 0x7FFF lets
  // no neighbour share. Edges run from 500 to 4,500 in steps of 500.
  localparam int BASE          = 200;
  localparam int CM_THRESHOLD  = 1000;
  localparam int HIT_THRESHOLD = 2000;
  localparam int EDGE_STEP     = 500;
  localparam int EVENT_ROW     = 5;

  // Two peaks in consecutive slots, each the last event of its lane. The
  // slot before each one holds, in the same lane, a value of the other class:
  // 0 before the peak in range, and a pixel in range but under HIT_THRESHOLD
  // before the peak out of range.
  localparam int IN_COLUMN    = 10;
  localparam int IN_VALUE     = 2700;
  localparam int BELOW_COLUMN = 13;
  localparam int BELOW_VALUE  = 1700;
  localparam int OUT_COLUMN   = 21;
  localparam int OUT_VALUE    = 5100;

  // Counters that an ABORT may leave: one pair (EVENT_COUNT, RANGE_COUNT) for
  // each number of event slots already binned.
  localparam int OUTCOMES = 3;
  localparam int ALLOWED_EVENTS [OUTCOMES] = '{0, 1, 1};
  localparam int ALLOWED_RANGES [OUTCOMES] = '{0, 0, 1};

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
    .ro_ready   (1'b1),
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
  int   errors         = 0;
  bit   clocks_on      = 1'b0;
  int   core_cycle     = 0;
  real  core_edge_time = 0.0;
  int   pclk_count     = 0;
  real  pclk_edge_time = 0.0;
  int   frame_first    = -1;

  event core_drive;
  event pclk_drive;
  event pclk_sample;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %s", message);
  endtask

  // ---- Clocks -----------------------------------------------------------------
  // Inputs change just after a rising edge and outputs are read just before
  // the next one. A process woken by @(posedge) in Verilator already sees the
  // flops of that edge updated, so the bench waits on its own events instead.
  initial begin : core_clock
    real half;
    wait (clocks_on);
    half = core_period / 2.0;
    #(half);
    forever begin
      core_clk       = 1'b1;
      core_cycle++;
      core_edge_time = $realtime;
      #(CORE_SKEW);
      -> core_drive;
      #(half - CORE_SKEW);
      core_clk = 1'b0;
      #(half);
    end
  end

  initial begin : apb_clock
    wait (clocks_on);
    #(PCLK_OFFSET);
    forever begin
      pclk           = 1'b1;
      pclk_count++;
      pclk_edge_time = $realtime;
      #(PCLK_SKEW);
      -> pclk_drive;
      #(PCLK_PERIOD / 2.0 - PCLK_SKEW);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2.0 - PCLK_SKEW);
      -> pclk_sample;
      #(PCLK_SKEW);
    end
  end

  // ---- Pixel stream -----------------------------------------------------------
  function automatic int pixel(input int row, input int column);
    if (row == EVENT_ROW && column == IN_COLUMN)
      return BASE + IN_VALUE;
    if (row == EVENT_ROW && column == BELOW_COLUMN)
      return BASE + BELOW_VALUE;
    if (row == EVENT_ROW && column == OUT_COLUMN)
      return BASE + OUT_VALUE;
    return BASE;
  endfunction

  // frame_first is the core_clk edge that takes pix_sof. Every other cycle
  // has pix_valid low.
  always @(core_drive) begin
    int position;
    int row;
    int group;
    position = core_cycle + 1 - frame_first;
    if (frame_first >= 0 && position >= 0 && position < FRAME_GROUPS) begin
      row   = position / 4;
      group = position % 4;
      pix_valid = 1'b1;
      pix_sof   = (position == 0);
      pix_sor   = (group == 0);
      for (int lane = 0; lane < 8; lane++)
        pix_data[14*lane +: 14] = 14'(pixel(row, 8 * group + lane));
    end
    else begin
      pix_valid = 1'b0;
      pix_sof   = 1'b0;
      pix_sor   = 1'b0;
      pix_data  = '0;
    end
  end

  // ---- APB master -------------------------------------------------------------
  // With now set, the setup phase is driven at once, so the caller must stand
  // at a pclk drive point. Otherwise it starts at the next one.
  task automatic apb_access(input  bit          write,
                            input  logic [12:0] address,
                            input  logic [31:0] wdata,
                            input  bit          now,
                            output logic [31:0] rdata,
                            output bit          error);
    int waits;
    if (!now)
      @(pclk_drive);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = wdata;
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
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic reg_write(input logic [12:0] address, input logic [31:0] data, input bit now = 1'b0);
    logic [31:0] rdata;
    bit          error;
    apb_access(1'b1, address, data, now, rdata, error);
    if (error)
      fail($sformatf("write of %h to %h refused", data, address));
  endtask

  task automatic reg_read(input logic [12:0] address, output logic [31:0] data);
    bit error;
    apb_access(1'b0, address, '0, 1'b0, data, error);
    if (error)
      fail($sformatf("read of %h refused", address));
  endtask

  // ---- Setup ------------------------------------------------------------------
  // A core reset leaves the table words unknown, so all of them are loaded
  // again after each one.
  task automatic reset_and_configure();
    logic [31:0] id;
    core_rst_n = 1'b0;
    presetn    = 1'b0;
    repeat (RESET_PCLK) @(pclk_drive);
    presetn = 1'b1;
    #(3.1);
    core_rst_n = 1'b1;
    repeat (6) @(pclk_drive);

    reg_read(ID_ADDR, id);
    if (id !== ID_VALUE)
      fail($sformatf("ID reads %h", id));
    for (int index = 0; index < TABLE_WORDS; index++)
      reg_write(TABLE_ADDR + 13'(4 * index), UNITY_GAIN);
    reg_write(FRAMES_ADDR, 32'd1);
    reg_write(MODE_ADDR, 32'd0);
    reg_write(CM_ADDR, 32'(CM_THRESHOLD));
    reg_write(HIT_ADDR, 32'(HIT_THRESHOLD));
    reg_write(SHARE_ADDR, 32'h7FFF);
    for (int k = 0; k < 9; k++)
      reg_write(EDGE_ADDR + 13'(4 * k), 32'(EDGE_STEP * (k + 1)));
  endtask

  // ---- One point of the sweep -------------------------------------------------
  // Each point starts from reset. START is written at a pclk edge 0.5 to 1.5 ns after a core_clk edge, and
  // ABORT a fixed number of pclk cycles later, so the core takes both a fixed
  // number of cycles after their writes in every point. The frame is placed
  // so that its pix_sof comes point core_clk cycles before the pclk edge of
  // the ABORT write.
  task automatic run_point(input int point, input int abort_pclk, output int events, output int ranges,
                           output logic [31:0] status);
    int          tries;
    int          start_cycle;
    real         start_edge;
    int          abort_edge;
    int          abort_cycle;
    logic [31:0] data;

    reset_and_configure();

    tries = 0;
    do begin
      @(pclk_drive);
      tries++;
    end while (tries < PHASE_TRIES &&
               (pclk_edge_time - core_edge_time < PHASE_MIN || pclk_edge_time - core_edge_time > PHASE_MAX));

    start_cycle = core_cycle;
    start_edge  = core_edge_time;
    if (start_edge > pclk_edge_time) begin
      start_cycle--;
      start_edge -= core_period;
    end
    abort_edge  = pclk_count + abort_pclk;
    abort_cycle = start_cycle + int'($floor((pclk_edge_time + abort_pclk * PCLK_PERIOD - start_edge) / core_period));
    frame_first = abort_cycle - point;
    if (frame_first - start_cycle < TAG_CYCLES)
      fail($sformatf("point %0d: pix_sof only %0d cycles after START", point, frame_first - start_cycle));

    reg_write(CONTROL_ADDR, START, 1'b1);
    while (pclk_count < abort_edge)
      @(pclk_drive);
    if (pclk_count != abort_edge)
      fail($sformatf("point %0d: ABORT written %0d pclk cycles late", point, pclk_count - abort_edge));
    reg_write(CONTROL_ADDR, ABORT, 1'b1);

    while (core_cycle < frame_first + FRAME_GROUPS + SETTLE_CYCLES)
      @(core_drive);
    reg_read(STATUS_ADDR, status);
    reg_read(EVENT_COUNT_ADDR, data);
    events = int'(data);
    reg_read(RANGE_COUNT_ADDR, data);
    ranges = int'(data);
    frame_first = -1;
  endtask

  // ---- Sweep ------------------------------------------------------------------
  function automatic string allowed_text();
    string text;
    text = $sformatf("(%0d, %0d)", ALLOWED_EVENTS[0], ALLOWED_RANGES[0]);
    for (int k = 1; k < OUTCOMES; k++)
      text = {text, $sformatf(" or (%0d, %0d)", ALLOWED_EVENTS[k], ALLOWED_RANGES[k])};
    return text;
  endfunction

  int first_point = FIRST_POINT;
  int last_point  = LAST_POINT;
  int bad_points  = 0;
  bit seen_none   = 1'b0;
  bit seen_all    = 1'b0;

  initial begin : main
    int          abort_pclk;
    int          events;
    int          ranges;
    logic [31:0] status;
    bit          allowed;

    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("first_point=%d", first_point));
    void'($value$plusargs("last_point=%d", last_point));
    abort_pclk = int'($ceil((TAG_CYCLES + last_point + 2) * core_period / PCLK_PERIOD));
    $display("abort_fix_tb: core_clk %0.6f ns, pclk %0.1f ns, ABORT %0d pclk cycles after START, points %0d to %0d",
             core_period, PCLK_PERIOD, abort_pclk, first_point, last_point);

    // Both resets fall after time 0, so every asynchronous reset sees an edge
    // whatever the start state.
    #(1.0);
    core_rst_n = 1'b0;
    presetn    = 1'b0;
    #(1.0);
    clocks_on = 1'b1;

    for (int point = first_point; point <= last_point; point++) begin
      run_point(point, abort_pclk, events, ranges, status);
      allowed = 1'b0;
      for (int k = 0; k < OUTCOMES; k++)
        allowed |= (events == ALLOWED_EVENTS[k] && ranges == ALLOWED_RANGES[k]);
      seen_none |= (events == ALLOWED_EVENTS[0] && ranges == ALLOWED_RANGES[0]);
      seen_all  |= (events == ALLOWED_EVENTS[OUTCOMES-1] && ranges == ALLOWED_RANGES[OUTCOMES-1]);
      $display("point %0d: EVENT_COUNT %0d, RANGE_COUNT %0d, STATUS %h", point, events, ranges, status);
      if (!allowed) begin
        bad_points++;
        fail($sformatf("point %0d: EVENT_COUNT %0d, RANGE_COUNT %0d, expected %s", point, events, ranges,
                       allowed_text()));
      end
      if (status !== 32'h0)
        fail($sformatf("point %0d: STATUS %h after ABORT, expected 0", point, status));
    end

    // The sweep must reach from an ABORT before both events to one after them.
    if (!seen_none)
      fail("no point ended before the first event was counted");
    if (!seen_all)
      fail("no point ended after both events were counted");

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d of %0d points outside the allowed counts, %0d errors", bad_points,
               last_point - first_point + 1, errors);
    $finish;
  end

  initial begin : watchdog
    #(WATCHDOG_US * 1000.0);
    $display("BENCH FAIL watchdog at %0.0f us", WATCHDOG_US);
    $finish;
  end

endmodule
