// -----------------------------------------------------------------------------
// presetn_tb.sv
// APB reset against a stopped or resetting core
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module presetn_tb;

  // ---- Timing -----------------------------------------------------------------
  localparam real PCLK_PERIOD    = 40.0;
  localparam real PCLK_OFFSET    = 7.3;
  localparam real PCLK_SKEW      = 1.0;
  localparam real CORE_PERIOD    = 9.765625;
  localparam int  START_RESET    = 10;
  localparam int  START_SETTLE   = 8;
  localparam int  PRESETN_CYCLES = 10;
  localparam int  BOTH_CYCLES    = 8;
  localparam int  FIRST_CYCLES   = 10;
  localparam int  HOLD_CYCLES    = 24;
  localparam int  SETTLE_CYCLES  = 8;
  localparam int  APB_WAIT_LIMIT = 64;
  localparam real POINT_LIMIT_US = 100.0;

  // The core raises ack at the third core_clk edge after the setup edge of a
  // register access. The clock is held low from the falling edge after it, so
  // ack stays high and the core never sees req fall.
  localparam int ACK_EDGES = 3;

  // A table access is left in its access phase and presetn falls this many
  // pclk cycles after its setup edge. The last stop of the sweep must hold
  // core_clk low before then at every phase, which allows 11 core_clk edges.
  localparam int TABLE_RESET_CYCLES = 3;

  // A table access raises ack at the eighth core_clk edge after its take-up.
  // In request-stopped presetn falls one pclk cycle after the take-up of a
  // register A and TABLE_RESET_CYCLES after a table A. Either way the stop at
  // ack has held core_clk, and the pclk side cannot yet register pready.
  localparam int TABLE_ACK_EDGES       = 8;
  localparam int REGISTER_RESET_CYCLES = 1;

  // ---- Registers --------------------------------------------------------------
  localparam logic [12:0] CONTROL_ADDR = 13'h004;
  localparam logic [12:0] STATUS_ADDR  = 13'h008;
  localparam logic [12:0] FRAMES_ADDR  = 13'h00C;
  localparam logic [12:0] MODE_ADDR    = 13'h010;
  localparam logic [12:0] EDGE3_ADDR   = 13'h02C;
  localparam logic [12:0] EDGE5_ADDR   = 13'h034;

  localparam logic [31:0] FRAMES_RESET = 32'h1;
  localparam logic [31:0] MODE_RESET   = 32'h0;
  localparam logic [31:0] FRAMES_VALUE = 32'hFC96;
  localparam logic [31:0] MODE_VALUE   = 32'h1;
  localparam logic [31:0] EDGE3_VALUE  = 32'h1111;
  localparam logic [31:0] EDGE3_NEW    = 32'h3333;
  localparam logic [31:0] EDGE5_VALUE  = 32'h5555;
  localparam logic [31:0] EDGE5_NEW    = 32'h7777;

  localparam logic [12:0] WORD0_ADDR  = 13'h1000;
  localparam logic [12:0] WORD1_ADDR  = 13'h1004;
  localparam logic [31:0] WORD0_VALUE = 32'h1111_1111;
  localparam logic [31:0] WORD1_VALUE = 32'h2222_2222;
  localparam logic [31:0] WORD0_NEW   = 32'h4444_4444;
  localparam logic [31:0] WORD1_NEW   = 32'h3333_3333;

  // START leaves the controller in its clear (BUSY, STATE 1) for 512 core_clk
  // cycles, far longer than the bench takes to read STATUS after it.
  localparam logic [31:0] START_VALUE  = 32'h1;
  localparam logic [31:0] ABORT_VALUE  = 32'h2;
  localparam logic [31:0] STATUS_IDLE  = 32'h0;
  localparam logic [31:0] STATUS_CLEAR = 32'h3;

  // ---- Sweeps -----------------------------------------------------------------
  // presetn rises 1 ns after a pclk edge, so the delays leave out 39 and 79 ns,
  // which would put core_rst_n on a pclk edge.
  localparam int  SETUP_CYCLES = 4;
  localparam int  DELAYS       = 15;
  localparam real DELAY_NS [DELAYS] = '{0.0, 6.0, 13.0, 20.0, 27.0, 33.0, 38.0, 41.0, 47.0, 53.0, 60.0, 67.0,
                                         73.0, 78.0, 80.0};

  // With core_rst_n released first, 1 and 41 ns would put it on a pclk edge.
  // The longest delay must fit in the cycles FIRST_CYCLES adds to BOTH_CYCLES.
  localparam int  FIRST_DELAYS = 15;
  localparam real FIRST_NS [FIRST_DELAYS] = '{0.0, 2.0, 6.0, 13.0, 20.0, 27.0, 33.0, 40.0, 42.0, 47.0, 53.0,
                                              60.0, 67.0, 73.0, 80.0};

  // Stops of core_clk, counted in core_clk edges after the setup edge of a
  // table access, and the cycles after presetn in which B is set up
  localparam int STOP_FIRST         = 1;
  localparam int STOP_LAST          = 11;
  localparam int TABLE_SETUP_CYCLES = 9;

  // The core's request synchronizer has two flops, so the core has seen A
  // once core_clk stops at the second edge or later. A write A must then be
  // performed, and before that it must not.
  localparam int SEEN_STOP = 2;

  // Restarts of core_clk in request-stopped, given as the time of its first
  // rising edge after B's take-up edge. Every restart is placed 1/128 ns late,
  // so no core_clk edge meets a pclk edge or a drive point. Up to the stop
  // core_clk runs at one phase, which puts its first edge after A's take-up
  // edge 5.32 ns behind it.
  localparam int  RESTARTS      = 41;
  localparam real RESTART_FIRST = -80.0;
  localparam real RESTART_STEP  = 2.5;
  localparam real RESTART_SKEW  = 1.0 / 128.0;
  localparam real REQUEST_PHASE = 0.5 / 64.0;

  // An access set up in the first four cycles after presetn rises is taken
  // up at the fifth pclk edge, later ones at the end of their setup phase.
  localparam int RELEASE_EDGES = 5;

  // Phases of core_clk against the pclk edge at which presetn rises. Seen
  // from that edge, every pclk edge and every edge that the bench drives lies
  // on a grid of 1/64 ns, and so does the core_clk period. Each phase is
  // placed half a step off that grid, so no core_clk edge coincides with them.
  localparam int  PHASES = 10;

  function automatic real phase_ns(input int index);
    return ($floor(index * CORE_PERIOD / PHASES * 64.0) + 0.5) / 64.0;
  endfunction

  // ---- Access kinds -----------------------------------------------------------
  typedef enum int {
    REGISTER_READ,
    REGISTER_WRITE,
    TABLE_READ,
    TABLE_WRITE,
    START_WRITE
  } kind_t;

  function automatic string kind_name(input kind_t kind);
    case (kind)
      REGISTER_READ:  return "register-read";
      REGISTER_WRITE: return "register-write";
      TABLE_READ:     return "table-read";
      TABLE_WRITE:    return "table-write";
      default:        return "start";
    endcase
  endfunction

  function automatic bit kind_write(input kind_t kind);
    return kind != REGISTER_READ && kind != TABLE_READ;
  endfunction

  function automatic bit kind_table(input kind_t kind);
    return kind == TABLE_READ || kind == TABLE_WRITE;
  endfunction

  // ---- Ports ------------------------------------------------------------------
  logic         core_clk   = 1'b0;
  logic         pclk       = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         presetn    = 1'b1;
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
    .pix_valid  (1'b0),
    .pix_sof    (1'b0),
    .pix_sor    (1'b0),
    .pix_data   (112'h0),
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
  bit    clocks_on      = 1'b0;
  real   pclk_edge_time = 0.0;
  real   core_origin    = 0.0;
  int    core_cycle     = 0;
  real   core_phase     = 0.0;
  real   core_grid      = 0.0;
  bit    core_align     = 1'b0;
  real   stop_after     = 0.0;
  int    stop_edges     = 0;
  bit    core_hold      = 1'b0;
  bit    core_stopped   = 1'b0;
  real   point_started  = 0.0;
  string point_name     = "start";
  string reasons        = "";
  int    run_points     = 0;
  int    bad_points     = 0;
  int    failures       = 0;
  int    seen_performed = 0;
  int    seen_refused   = 0;
  bit    ready_watch    = 1'b0;
  int    ready_seen     = 0;

  event pclk_drive;
  event pclk_sample;

  task automatic note(input string reason);
    reasons = reasons == "" ? reason : {reasons, "; ", reason};
  endtask

  // ---- Clocks -----------------------------------------------------------------
  // The bench drives 1 ns after a pclk edge and samples 1 ns before one.
  initial begin : apb_clock
    wait (clocks_on);
    #(PCLK_OFFSET);
    forever begin
      pclk           = 1'b1;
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

  // pready pulses while ready_watch is set
  initial begin : ready_monitor
    forever begin
      @(pclk_sample);
      if (ready_watch && pready !== 1'b0)
        ready_seen++;
    end
  end

  // Edge times are taken from the origin, not summed, so that rounding to the
  // time precision does not build up. Once stop_edges edges later than
  // stop_after have passed, the clock is held low until core_hold is cleared,
  // and core_stopped stays set up to the next rising edge.
  // After a hold, or when core_align is set, the next rising edge is the
  // first one on the grid of core_grid that leaves the clock low for at least
  // half a period, so the clock is stretched and never cut short.
  function automatic real core_time(input int cycle);
    return core_origin + (cycle - 1) * CORE_PERIOD;
  endfunction

  initial begin : core_clock
    real edge_time;
    real next_edge;
    wait (clocks_on);
    core_origin = $realtime + CORE_PERIOD / 2.0;
    core_grid   = core_origin;
    forever begin
      #(core_time(core_cycle + 1) - $realtime);
      core_clk     = 1'b1;
      core_stopped = 1'b0;
      core_cycle++;
      edge_time = $realtime;
      if (stop_edges > 0 && edge_time > stop_after) begin
        stop_edges--;
        if (stop_edges == 0)
          core_hold = 1'b1;
      end
      #(edge_time + CORE_PERIOD / 2.0 - $realtime);
      core_clk = 1'b0;
      if (core_hold) begin
        core_stopped = 1'b1;
        wait (!core_hold);
        core_align = 1'b1;
      end
      if (core_align) begin
        core_align  = 1'b0;
        next_edge   = core_grid + $ceil(($realtime + CORE_PERIOD / 2.0 - core_grid) / CORE_PERIOD) * CORE_PERIOD;
        core_origin = next_edge - core_cycle * CORE_PERIOD;
      end
    end
  end

  // Called at a drive point. presetn will rise cycles drive points later, and
  // core_clk takes its phase from the pclk edge before that one.
  task automatic align_core(input int cycles);
    core_grid  = pclk_edge_time + cycles * PCLK_PERIOD + core_phase;
    core_align = 1'b1;
  endtask

  // ---- APB master -------------------------------------------------------------
  // With now set, the caller stands at a pclk drive point. An access that gets
  // no pready within limit cycles is dropped with done clear. stopped tells
  // whether core_clk was held when pready came.
  task automatic apb_access(input  bit          write,
                            input  logic [12:0] address,
                            input  logic [31:0] wdata,
                            input  bit          now,
                            input  int          limit,
                            output logic [31:0] rdata,
                            output bit          error,
                            output bit          done,
                            output bit          stopped,
                            output int          waits);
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
    done    = 1'b0;
    stopped = 1'b0;
    rdata   = '0;
    error   = 1'b0;
    forever begin
      @(pclk_sample);
      if (pready) begin
        done    = 1'b1;
        stopped = core_stopped;
        rdata   = prdata;
        error   = pslverr;
        break;
      end
      waits++;
      if (waits >= limit)
        break;
      @(pclk_drive);
    end
    @(pclk_drive);
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic reg_write(input logic [12:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit          error;
    bit          done;
    bit          stopped;
    int          waits;
    apb_access(1'b1, address, data, 1'b0, APB_WAIT_LIMIT, rdata, error, done, stopped, waits);
    if (!done)
      note($sformatf("write of %h to %h got no pready", data, address));
    else if (error)
      note($sformatf("write of %h to %h refused", data, address));
  endtask

  task automatic expect_read(input logic [12:0] address, input logic [31:0] value);
    logic [31:0] rdata;
    bit          error;
    bit          done;
    bit          stopped;
    int          waits;
    apb_access(1'b0, address, '0, 1'b0, APB_WAIT_LIMIT, rdata, error, done, stopped, waits);
    if (!done)
      note($sformatf("read of %h got no pready", address));
    else if (error)
      note($sformatf("read of %h refused", address));
    else if (rdata !== value)
      note($sformatf("%h reads %h, expected %h", address, rdata, value));
  endtask

  task automatic read_back(input logic [12:0] address, output logic [31:0] value);
    logic [31:0] rdata;
    bit          error;
    bit          done;
    bit          stopped;
    int          waits;
    apb_access(1'b0, address, '0, 1'b0, APB_WAIT_LIMIT, rdata, error, done, stopped, waits);
    value = rdata;
    if (!done)
      note($sformatf("read of %h got no pready", address));
    else if (error)
      note($sformatf("read of %h refused", address));
  endtask

  // ---- Points -----------------------------------------------------------------
  task automatic begin_point(input string name);
    point_name    = name;
    point_started = $realtime;
    reasons       = "";
  endtask

  task automatic end_point(input string outcome);
    run_points++;
    if (reasons == "") begin
      $display("point %s %s PASS", point_name, outcome);
    end
    else begin
      bad_points++;
      failures++;
      $display("point %s %s FAIL: %s", point_name, outcome, reasons);
    end
  endtask

  // Both resets, released together, and the bus idle after them
  task automatic fresh_start();
    @(pclk_drive);
    core_hold  = 1'b0;
    stop_edges = 0;
    psel       = 1'b0;
    penable    = 1'b0;
    align_core(1 + START_RESET);
    @(pclk_drive);
    presetn    = 1'b0;
    core_rst_n = 1'b0;
    repeat (START_RESET) @(pclk_drive);
    presetn    = 1'b1;
    core_rst_n = 1'b1;
    repeat (START_SETTLE) @(pclk_drive);
  endtask

  // ---- Clock stopped ----------------------------------------------------------
  // A reads EDGE3 and core_clk stops with its ack high. presetn then falls for
  // PRESETN_CYCLES, and B is set up in cycle k after presetn rises, which is
  // at a drive point. core_clk runs again HOLD_CYCLES after that.
  task automatic stopped_point(input bit write, input int k, input real phase);
    logic [31:0] rdata;
    bit          error;
    bit          done;
    bit          stopped;
    int          waits;
    string       outcome;

    begin_point($sformatf("clock-stopped %s k=%0d phase=%0.3f", write ? string'("write") : string'("read"), k,
                          phase));
    core_phase = phase;
    fresh_start();
    reg_write(EDGE3_ADDR, EDGE3_VALUE);
    reg_write(EDGE5_ADDR, EDGE5_VALUE);

    // Access A
    @(pclk_drive);
    stop_after = pclk_edge_time + PCLK_PERIOD;
    stop_edges = ACK_EDGES;
    apb_access(1'b0, EDGE3_ADDR, '0, 1'b1, APB_WAIT_LIMIT, rdata, error, done, stopped, waits);
    if (!done)
      note("A got no pready with core_clk stopped");
    else if (!stopped)
      note("core_clk still ran when A completed");
    else if (error || rdata !== EDGE3_VALUE)
      note($sformatf("A read %h with pslverr %b, expected %h", rdata, error, EDGE3_VALUE));

    // presetn
    repeat (2) @(pclk_drive);
    presetn = 1'b0;
    repeat (PRESETN_CYCLES) @(pclk_drive);
    presetn = 1'b1;
    align_core(0);

    // Access B, and core_clk again
    fork
      begin
        repeat (HOLD_CYCLES) @(pclk_drive);
        core_hold = 1'b0;
      end
      begin
        repeat (k - 1) @(pclk_drive);
        apb_access(write, EDGE5_ADDR, write ? EDGE5_NEW : '0, 1'b1, HOLD_CYCLES + APB_WAIT_LIMIT, rdata, error,
                   done, stopped, waits);
      end
    join

    if (!done) begin
      outcome = "hung";
      note($sformatf("B got no pready within %0d cycles of core_clk running again", APB_WAIT_LIMIT));
    end
    else begin
      outcome = $sformatf("waits=%0d", waits);
      if (stopped)
        note($sformatf("B completed with core_clk stopped, after %0d waits", waits));
      if (error)
        note("B got pslverr");
      if (write && rdata !== '0)
        note($sformatf("B write gave prdata %h", rdata));
      if (!write && rdata !== EDGE5_VALUE)
        note($sformatf("B read %h, expected %h", rdata, EDGE5_VALUE));
    end

    repeat (SETTLE_CYCLES) @(pclk_drive);
    expect_read(EDGE3_ADDR, EDGE3_VALUE);
    expect_read(EDGE5_ADDR, write ? EDGE5_NEW : EDGE5_VALUE);
    end_point(outcome);
  endtask

  // ---- Table stopped ----------------------------------------------------------
  // A reads or writes table word 0 and core_clk stops stop edges after its
  // setup edge, anywhere from the request entering the core to after its ack.
  // A is left in its access phase until presetn falls, and B, on word 1, is
  // set up in cycle k after presetn rises. core_clk runs again HOLD_CYCLES
  // after that.
  task automatic table_point(input bit a_write, input int stop, input bit b_write, input int k, input real phase);
    logic [31:0] rdata;
    logic [31:0] word0;
    logic [31:0] word0_expected;
    bit          error;
    bit          done;
    bit          stopped;
    int          waits;
    string       outcome;

    begin_point($sformatf("table-stopped A=%s stop=%0d B=%s k=%0d phase=%0.3f",
                          a_write ? string'("write") : string'("read"), stop,
                          b_write ? string'("write") : string'("read"), k, phase));
    core_phase = phase;
    fresh_start();
    reg_write(WORD0_ADDR, WORD0_VALUE);
    reg_write(WORD1_ADDR, WORD1_VALUE);

    // Access A
    @(pclk_drive);
    ready_seen  = 0;
    ready_watch = 1'b1;
    stop_after  = pclk_edge_time + PCLK_PERIOD;
    stop_edges  = stop;
    psel        = 1'b1;
    penable     = 1'b0;
    pwrite      = a_write;
    paddr       = WORD0_ADDR;
    pwdata      = a_write ? WORD0_NEW : '0;
    @(pclk_drive);
    penable = 1'b1;
    repeat (TABLE_RESET_CYCLES) @(pclk_drive);
    if (!core_stopped)
      note("core_clk still ran at presetn");

    // presetn, with A abandoned
    psel    = 1'b0;
    penable = 1'b0;
    presetn = 1'b0;
    repeat (PRESETN_CYCLES) @(pclk_drive);
    presetn = 1'b1;
    align_core(0);

    // Access B, and core_clk again
    fork
      begin
        repeat (HOLD_CYCLES) @(pclk_drive);
        core_hold = 1'b0;
      end
      begin
        repeat (k - 1) @(pclk_drive);
        apb_access(b_write, WORD1_ADDR, b_write ? WORD1_NEW : '0, 1'b1, HOLD_CYCLES + APB_WAIT_LIMIT, rdata,
                   error, done, stopped, waits);
      end
    join

    if (!done) begin
      outcome = "hung";
      note($sformatf("B got no pready within %0d cycles of core_clk running again", APB_WAIT_LIMIT));
    end
    else begin
      outcome = $sformatf("waits=%0d", waits);
      if (stopped)
        note($sformatf("B completed with core_clk stopped, after %0d waits", waits));
      if (error)
        note("B got pslverr");
      if (b_write && rdata !== '0)
        note($sformatf("B write gave prdata %h", rdata));
      if (!b_write && rdata !== WORD1_VALUE)
        note($sformatf("B read %h, expected %h", rdata, WORD1_VALUE));
    end

    repeat (SETTLE_CYCLES) @(pclk_drive);
    ready_watch = 1'b0;
    if (ready_seen != int'(done))
      note($sformatf("%0d pready pulses from A to the read-back, expected %0d", ready_seen, done));

    // Read-back
    word0_expected = a_write && stop >= SEEN_STOP ? WORD0_NEW : WORD0_VALUE;
    read_back(WORD0_ADDR, word0);
    if (a_write)
      outcome = {outcome, word0 === WORD0_NEW ? " word0=written" : " word0=kept"};
    if (word0 !== word0_expected)
      note($sformatf("%h reads %h, expected %h", WORD0_ADDR, word0, word0_expected));
    expect_read(WORD1_ADDR, b_write ? WORD1_NEW : WORD1_VALUE);
    end_point(outcome);
  endtask

  // ---- Request stopped --------------------------------------------------------
  // A is held in its access phase and core_clk stops stop edges after its
  // take-up edge, from the request entering the core to its ack. B is set up
  // in cycle k after presetn rises, and core_clk runs again with its first
  // rising edge restart ns from B's take-up edge.
  task automatic request_point(input kind_t a_kind, input int stop, input kind_t b_kind, input int k,
                               input real restart);
    logic [12:0] a_address;
    logic [31:0] a_value;
    logic [31:0] a_new;
    logic [12:0] b_address;
    logic [31:0] b_value;
    logic [31:0] b_new;
    logic [31:0] a_expected;
    logic [31:0] rdata;
    logic [31:0] value;
    bit          error;
    bit          done;
    bit          stopped;
    int          waits;
    real         take_up;
    string       outcome;

    begin_point($sformatf("request-stopped A=%s stop=%0d B=%s k=%0d restart=%0.1f", kind_name(a_kind), stop,
                          kind_name(b_kind), k, restart));
    a_address = kind_table(a_kind) ? WORD0_ADDR : EDGE3_ADDR;
    a_value   = kind_table(a_kind) ? WORD0_VALUE : EDGE3_VALUE;
    a_new     = kind_table(a_kind) ? WORD0_NEW : EDGE3_NEW;
    case (b_kind)
      REGISTER_READ, REGISTER_WRITE: begin
        b_address = EDGE5_ADDR;
        b_value   = EDGE5_VALUE;
        b_new     = EDGE5_NEW;
      end
      TABLE_READ, TABLE_WRITE: begin
        b_address = WORD1_ADDR;
        b_value   = WORD1_VALUE;
        b_new     = WORD1_NEW;
      end
      default: begin
        b_address = CONTROL_ADDR;
        b_value   = '0;
        b_new     = START_VALUE;
      end
    endcase

    core_phase = REQUEST_PHASE;
    fresh_start();
    reg_write(EDGE3_ADDR, EDGE3_VALUE);
    reg_write(EDGE5_ADDR, EDGE5_VALUE);
    reg_write(WORD0_ADDR, WORD0_VALUE);
    reg_write(WORD1_ADDR, WORD1_VALUE);

    // Access A
    @(pclk_drive);
    ready_seen  = 0;
    ready_watch = 1'b1;
    stop_after  = pclk_edge_time + PCLK_PERIOD;
    stop_edges  = stop;
    psel        = 1'b1;
    penable     = 1'b0;
    pwrite      = kind_write(a_kind);
    paddr       = a_address;
    pwdata      = kind_write(a_kind) ? a_new : '0;
    @(pclk_drive);
    penable = 1'b1;
    repeat (kind_table(a_kind) ? TABLE_RESET_CYCLES : REGISTER_RESET_CYCLES) @(pclk_drive);
    if (!core_stopped)
      note("core_clk still ran at presetn");

    // presetn, with A abandoned
    psel    = 1'b0;
    penable = 1'b0;
    presetn = 1'b0;
    repeat (PRESETN_CYCLES) @(pclk_drive);
    presetn = 1'b1;

    // Access B, and core_clk again. The hold is released one period before
    // the restart, so the clock takes its first edge on core_grid.
    take_up   = pclk_edge_time + (k > RELEASE_EDGES ? k : RELEASE_EDGES) * PCLK_PERIOD;
    core_grid = take_up + restart + RESTART_SKEW;
    fork
      begin
        #(core_grid - CORE_PERIOD - $realtime);
        core_hold = 1'b0;
      end
      begin
        repeat (k - 1) @(pclk_drive);
        apb_access(kind_write(b_kind), b_address, kind_write(b_kind) ? b_new : '0, 1'b1,
                   HOLD_CYCLES + APB_WAIT_LIMIT, rdata, error, done, stopped, waits);
      end
    join

    if (!done) begin
      outcome = "hung";
      note($sformatf("B got no pready within %0d cycles of core_clk running again", APB_WAIT_LIMIT));
    end
    else begin
      outcome = $sformatf("waits=%0d", waits);
      if (stopped)
        note($sformatf("B completed with core_clk stopped, after %0d waits", waits));
      if (error)
        note("B got pslverr");
      if (kind_write(b_kind) && rdata !== '0)
        note($sformatf("B write gave prdata %h", rdata));
      if (!kind_write(b_kind) && rdata !== b_value)
        note($sformatf("B read %h, expected %h", rdata, b_value));
    end

    repeat (SETTLE_CYCLES) @(pclk_drive);
    ready_watch = 1'b0;
    if (ready_seen != int'(done))
      note($sformatf("%0d pready pulses from A to the read-back, expected %0d", ready_seen, done));

    // STATUS, and ABORT to leave the clear before the table is read
    expect_read(STATUS_ADDR, b_kind == START_WRITE ? STATUS_CLEAR : STATUS_IDLE);
    if (b_kind == START_WRITE)
      reg_write(CONTROL_ADDR, ABORT_VALUE);

    // Read-back
    a_expected = kind_write(a_kind) && stop >= SEEN_STOP ? a_new : a_value;
    read_back(a_address, value);
    if (kind_write(a_kind))
      outcome = {outcome, value === a_new ? " A=written" : " A=kept"};
    if (value !== a_expected)
      note($sformatf("%h reads %h, expected %h", a_address, value, a_expected));
    if (b_kind != START_WRITE)
      expect_read(b_address, kind_write(b_kind) ? b_new : b_value);
    end_point(outcome);
  endtask

  // ---- Reset writes -----------------------------------------------------------
  // Settles, reads both registers back and judges the write that a reset
  // point set up.
  task automatic judge_write(input  bit          mode,
                             input  bit          done,
                             input  bit          error,
                             input  logic [31:0] rdata,
                             output string       outcome);
    logic [12:0] address;
    logic [31:0] value;
    logic [31:0] reset_value;
    logic [12:0] other_address;
    logic [31:0] other_reset;

    address       = mode ? MODE_ADDR : FRAMES_ADDR;
    value         = mode ? MODE_VALUE : FRAMES_VALUE;
    reset_value   = mode ? MODE_RESET : FRAMES_RESET;
    other_address = mode ? FRAMES_ADDR : MODE_ADDR;
    other_reset   = mode ? FRAMES_RESET : MODE_RESET;

    repeat (SETTLE_CYCLES) @(pclk_drive);
    if (!done) begin
      outcome = "hung";
      note($sformatf("write got no pready in %0d cycles", APB_WAIT_LIMIT));
      expect_read(other_address, other_reset);
    end
    else begin
      outcome = error ? "refused" : "performed";
      if (rdata !== '0)
        note($sformatf("write gave prdata %h", rdata));
      expect_read(address, error ? reset_value : value);
      expect_read(other_address, other_reset);
    end
  endtask

  function automatic string register_name(input bit mode);
    return mode ? "MODE" : "FRAMES";
  endfunction

  // ---- Both resets ------------------------------------------------------------
  // Both resets fall together for BOTH_CYCLES. presetn rises at a drive point
  // and core_rst_n delay ns later, and the write is set up in cycle k after
  // presetn rises.
  task automatic both_point(input bit mode, input real delay, input int k, input real phase);
    logic [31:0] rdata;
    bit          error;
    bit          done;
    bit          stopped;
    int          waits;
    string       outcome;

    begin_point($sformatf("both-resets %s d=%0.0f k=%0d phase=%0.3f", register_name(mode), delay, k, phase));
    core_phase = phase;
    @(pclk_drive);
    align_core(1 + BOTH_CYCLES);
    @(pclk_drive);
    presetn    = 1'b0;
    core_rst_n = 1'b0;
    repeat (BOTH_CYCLES) @(pclk_drive);
    presetn = 1'b1;

    fork
      begin
        if (delay > 0.0)
          #(delay);
        core_rst_n = 1'b1;
      end
      begin
        repeat (k - 1) @(pclk_drive);
        apb_access(1'b1, mode ? MODE_ADDR : FRAMES_ADDR, mode ? MODE_VALUE : FRAMES_VALUE, 1'b1, APB_WAIT_LIMIT,
                   rdata, error, done, stopped, waits);
      end
    join

    judge_write(mode, done, error, rdata, outcome);
    if (done && error)
      seen_refused++;
    else if (done)
      seen_performed++;
    end_point(outcome);
  endtask

  // ---- Core first -------------------------------------------------------------
  // presetn rises FIRST_CYCLES drive points into the point and core_rst_n
  // delay ns before it. Both resets fall together BOTH_CYCLES before
  // core_rst_n rises, which is between drive points for most delays. The
  // write is set up in cycle k after presetn rises.
  task automatic first_point(input bit mode, input real delay, input int k, input real phase);
    logic [31:0] rdata;
    bit          error;
    bit          done;
    bit          stopped;
    int          waits;
    string       outcome;

    begin_point($sformatf("core-first %s d=%0.0f k=%0d phase=%0.3f", register_name(mode), delay, k, phase));
    core_phase = phase;
    @(pclk_drive);
    align_core(1 + FIRST_CYCLES);
    @(pclk_drive);

    fork
      begin
        #((FIRST_CYCLES - BOTH_CYCLES) * PCLK_PERIOD - delay);
        presetn    = 1'b0;
        core_rst_n = 1'b0;
        #(BOTH_CYCLES * PCLK_PERIOD);
        core_rst_n = 1'b1;
      end
      begin
        repeat (FIRST_CYCLES) @(pclk_drive);
        presetn = 1'b1;
        repeat (k - 1) @(pclk_drive);
        apb_access(1'b1, mode ? MODE_ADDR : FRAMES_ADDR, mode ? MODE_VALUE : FRAMES_VALUE, 1'b1, APB_WAIT_LIMIT,
                   rdata, error, done, stopped, waits);
      end
    join

    judge_write(mode, done, error, rdata, outcome);
    end_point(outcome);
  endtask

  // ---- Main -------------------------------------------------------------------
  initial begin : main
    string only;
    if (!$value$plusargs("case=%s", only))
      only = "all";
    $display("presetn_tb: core_clk %0.6f ns, pclk %0.1f ns, case %s", CORE_PERIOD, PCLK_PERIOD, only);

    // Both resets fall after time 0, so every asynchronous reset sees an edge
    // whatever the start state.
    #(1.0);
    core_rst_n = 1'b0;
    presetn    = 1'b0;
    #(1.0);
    clocks_on = 1'b1;

    if (only == "all" || only == "clock-stopped")
      for (int write = 0; write < 2; write++)
        for (int k = 1; k <= SETUP_CYCLES; k++)
          for (int phase = 0; phase < PHASES; phase++)
            stopped_point(write[0], k, phase_ns(phase));

    if (only == "all" || only == "both-resets") begin
      for (int mode = 0; mode < 2; mode++)
        for (int delay = 0; delay < DELAYS; delay++)
          for (int k = 1; k <= SETUP_CYCLES; k++)
            for (int phase = 0; phase < PHASES; phase++)
              both_point(mode[0], DELAY_NS[delay], k, phase_ns(phase));

      // The sweep must reach past the release of the core on the APB side.
      if (seen_performed == 0 || seen_refused == 0) begin
        failures++;
        $display("span both-resets FAIL: %0d writes performed and %0d refused, expected some of each",
                 seen_performed, seen_refused);
      end
    end

    if (only == "all" || only == "core-first")
      for (int mode = 0; mode < 2; mode++)
        for (int delay = 0; delay < FIRST_DELAYS; delay++)
          for (int k = 1; k <= SETUP_CYCLES; k++)
            for (int phase = 0; phase < PHASES; phase++)
              first_point(mode[0], FIRST_NS[delay], k, phase_ns(phase));

    if (only == "all" || only == "table-stopped")
      for (int a_write = 0; a_write < 2; a_write++)
        for (int stop = STOP_FIRST; stop <= STOP_LAST; stop++)
          for (int b_write = 0; b_write < 2; b_write++)
            for (int k = 1; k <= TABLE_SETUP_CYCLES; k++)
              for (int phase = 0; phase < PHASES; phase++)
                table_point(a_write[0], stop, b_write[0], k, phase_ns(phase));

    if (only == "all" || only == "request-stopped")
      for (int a = 0; a < 4; a++)
        for (int stop = STOP_FIRST; stop <= (kind_table(kind_t'(a)) ? TABLE_ACK_EDGES : ACK_EDGES); stop++)
          for (int b = 0; b < 5; b++)
            for (int restart = 0; restart < RESTARTS; restart++)
              request_point(kind_t'(a), stop, kind_t'(b), 1 + (restart + stop) % TABLE_SETUP_CYCLES,
                            RESTART_FIRST + restart * RESTART_STEP);

    if (run_points == 0) begin
      failures++;
      $display("presetn_tb: no point in case %s", only);
    end

    $display("presetn_tb: %0d of %0d points failing", bad_points, run_points);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d", failures);
    $finish;
  end

  initial begin : watchdog
    wait (clocks_on);
    forever begin
      #(1000.0);
      if ($realtime - point_started > POINT_LIMIT_US * 1000.0) begin
        $display("BENCH FAIL watchdog, point %s ran for more than %0.0f us", point_name, POINT_LIMIT_US);
        $finish;
      end
    end
  end

endmodule
