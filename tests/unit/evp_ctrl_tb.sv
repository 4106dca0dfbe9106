// -----------------------------------------------------------------------------
// evp_ctrl_tb.sv
// Register path testbench: APB slave, registers, controller
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module evp_ctrl_tb;

  localparam int DRAIN_CYCLES = 96;

  localparam logic [12:0] ID_ADDR            = 13'h000;
  localparam logic [12:0] CONTROL_ADDR       = 13'h004;
  localparam logic [12:0] STATUS_ADDR        = 13'h008;
  localparam logic [12:0] FRAMES_ADDR        = 13'h00C;
  localparam logic [12:0] MODE_ADDR          = 13'h010;
  localparam logic [12:0] CM_THRESHOLD_ADDR  = 13'h014;
  localparam logic [12:0] EDGE8_ADDR         = 13'h040;
  localparam logic [12:0] IRQ_ENABLE_ADDR    = 13'h044;
  localparam logic [12:0] PARTIAL_COUNT_ADDR = 13'h04C;
  localparam logic [12:0] EVENT_COUNT_ADDR   = 13'h050;
  localparam logic [12:0] RANGE_COUNT_ADDR   = 13'h054;
  localparam logic [12:0] UNMAPPED_ADDR      = 13'h058;
  localparam logic [12:0] TABLE_ADDR         = 13'h1014;

  localparam logic [31:0] START = 32'h1;
  localparam logic [31:0] ABORT = 32'h2;

  // ---- Clocks and resets ------------------------------------------------------

  logic core_clk = 1'b0;
  logic pclk     = 1'b0;
  logic core_rst_n;
  logic presetn;

  always #4.8828125 core_clk = !core_clk;
  always #20.0      pclk     = !pclk;

  logic rst_n;
  logic pclk_rst_n;
  logic core_rst_pclk_n;

  evp_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (1'b0),
    .rst_out_n (rst_n)
  );

  evp_reset_sync u_pclk_reset (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (1'b0),
    .rst_out_n (pclk_rst_n)
  );

  evp_reset_sync u_core_reset_pclk (
    .clk       (pclk),
    .rst_in_n  (core_rst_n),
    .test_mode (1'b0),
    .rst_out_n (core_rst_pclk_n)
  );

  // ---- Units under test -------------------------------------------------------

  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [12:0]  paddr;
  logic [31:0]  pwdata;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         irq;

  logic         req;
  logic [12:0]  req_addr;
  logic         req_write;
  logic [31:0]  req_wdata;
  logic         ack;
  logic [31:0]  ack_rdata;
  logic         ack_err;
  logic         done;

  logic [2:0]   state;
  logic         idle;
  logic         acquire;
  logic         flush;
  logic         run;
  logic         clr_valid;
  logic [8:0]   clr_addr;
  logic         readout_start;
  logic         readout_abort;
  logic         readout_done;
  logic         done_set;
  logic         start_cmd;
  logic         abort_cmd;
  logic         last_ended;

  logic [15:0]  frames;
  logic         sum_mode;
  logic [15:0]  cm_threshold;
  logic [15:0]  hit_threshold;
  logic [15:0]  share_threshold;
  logic [143:0] edges;
  logic         cfg_req;
  logic         cfg_write;
  logic [9:0]   cfg_index;
  logic [31:0]  cfg_wdata;
  logic         cfg_done;
  logic [31:0]  cfg_rdata;
  logic [15:0]  frame_count;
  logic         partial;
  logic [7:0]   upd_valid;
  logic [7:0]   out_of_range;

  evp_apb u_apb (
    .pclk          (pclk),
    .presetn       (pclk_rst_n),
    .core_in_reset (!core_rst_pclk_n),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .ack           (ack),
    .ack_rdata     (ack_rdata),
    .ack_err       (ack_err),
    .done          (done),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .irq           (irq),
    .req           (req),
    .req_addr      (req_addr),
    .req_write     (req_write),
    .req_wdata     (req_wdata)
  );

  evp_regs u_regs (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .req             (req),
    .req_addr        (req_addr),
    .req_write       (req_write),
    .req_wdata       (req_wdata),
    .state           (state),
    .idle            (idle),
    .done_set        (done_set),
    .frame_count     (frame_count),
    .partial         (partial),
    .upd_valid       (upd_valid),
    .out_of_range    (out_of_range),
    .cfg_done        (cfg_done),
    .cfg_rdata       (cfg_rdata),
    .ack             (ack),
    .ack_rdata       (ack_rdata),
    .ack_err         (ack_err),
    .done            (done),
    .start_cmd       (start_cmd),
    .abort_cmd       (abort_cmd),
    .frames          (frames),
    .sum_mode        (sum_mode),
    .cm_threshold    (cm_threshold),
    .hit_threshold   (hit_threshold),
    .share_threshold (share_threshold),
    .edges           (edges),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_index       (cfg_index),
    .cfg_wdata       (cfg_wdata)
  );

  evp_control #(
    .DRAIN_CYCLES (DRAIN_CYCLES)
  ) u_control (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .start         (start_cmd),
    .abort         (abort_cmd),
    .last_ended    (last_ended),
    .readout_done  (readout_done),
    .state         (state),
    .idle          (idle),
    .acquire       (acquire),
    .flush         (flush),
    .run           (run),
    .clr_valid     (clr_valid),
    .clr_addr      (clr_addr),
    .readout_start (readout_start),
    .readout_abort (readout_abort),
    .done_set      (done_set)
  );

  // ---- Table port stand-in ----------------------------------------------------

  // Answers three cycles after the request, as a table macro behind its
  // port 0 arbitration would.
  logic [31:0] table_words [1024];
  logic [2:0]  cfg_delay;
  logic        cfg_busy;
  logic        cfg_pending_write;
  logic [9:0]  cfg_pending_index;
  logic [31:0] cfg_pending_data;

  always_ff @(posedge core_clk) begin
    cfg_done <= 1'b0;
    if (cfg_req) begin
      cfg_busy          <= 1'b1;
      cfg_delay         <= 3'd2;
      cfg_pending_write <= cfg_write;
      cfg_pending_index <= cfg_index;
      cfg_pending_data  <= cfg_wdata;
    end else if (cfg_busy && cfg_delay != 0) begin
      cfg_delay <= cfg_delay - 3'd1;
    end else if (cfg_busy) begin
      cfg_busy <= 1'b0;
      cfg_done <= 1'b1;
      if (cfg_pending_write) begin
        table_words[cfg_pending_index] <= cfg_pending_data;
      end else begin
        cfg_rdata <= table_words[cfg_pending_index];
      end
    end
  end

  initial begin
    cfg_busy = 1'b0;
    cfg_done = 1'b0;
  end

  // ---- Monitors ---------------------------------------------------------------

  logic monitor_clear;
  int   clear_cycles;
  int   clear_address_errors;
  int   flush_pulses;
  int   readout_starts;
  int   readout_aborts;
  int   done_pulses;
  int   drain_cycles;

  always_ff @(posedge core_clk) begin
    if (monitor_clear) begin
      clear_cycles         <= 0;
      clear_address_errors <= 0;
      flush_pulses         <= 0;
      readout_starts       <= 0;
      readout_aborts       <= 0;
      done_pulses          <= 0;
      drain_cycles         <= 0;
    end else begin
      if (clr_valid) begin
        if (clr_addr != 9'(clear_cycles)) begin
          clear_address_errors <= clear_address_errors + 1;
        end
        clear_cycles <= clear_cycles + 1;
      end
      if (state == 3'd3) begin
        drain_cycles <= drain_cycles + 1;
      end
      flush_pulses   <= flush_pulses + int'(flush);
      readout_starts <= readout_starts + int'(readout_start);
      readout_aborts <= readout_aborts + int'(readout_abort);
      done_pulses    <= done_pulses + int'(done_set);
    end
  end

  task automatic clear_monitors();
    @(negedge core_clk);
    monitor_clear = 1'b1;
    @(negedge core_clk);
    monitor_clear = 1'b0;
  endtask

  // ---- Checks -----------------------------------------------------------------

  int passed;
  int failed;

  task automatic check(input string name, input logic condition);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("MISS %s at %0t", name, $time);
    end
  endtask

  // ---- APB master -------------------------------------------------------------

  int last_wait_states;

  // Inputs change on the falling edge, so that the slave samples them at the
  // rising edge without a race against the testbench.
  task automatic apb(input logic write, input logic [12:0] address, input logic [31:0] data,
                     output logic [31:0] read_data, output logic error);
    int wait_states;
    @(negedge pclk);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = data;
    @(negedge pclk);
    penable = 1'b1;
    wait_states = 0;
    @(posedge pclk);
    while (!pready && wait_states < 200) begin
      wait_states++;
      @(posedge pclk);
    end
    check($sformatf("pready for %h", address), pready);
    read_data        = prdata;
    error            = pslverr;
    last_wait_states = wait_states;
    @(negedge pclk);
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic write_expect(input string name, input logic [12:0] address, input logic [31:0] data,
                              input logic error_expected);
    logic [31:0] read_data;
    logic        error;
    apb(1'b1, address, data, read_data, error);
    check({name, " pslverr"}, error == error_expected);
  endtask

  task automatic read_expect(input string name, input logic [12:0] address, input logic [31:0] expected,
                             input logic error_expected);
    logic [31:0] read_data;
    logic        error;
    apb(1'b0, address, 32'h0, read_data, error);
    check({name, " pslverr"}, error == error_expected);
    check({name, " data"}, read_data == expected);
    if (read_data != expected) begin
      $display("     read %h, expected %h", read_data, expected);
    end
  endtask

  task automatic wait_state(input logic [2:0] target, input int limit);
    int cycles = 0;
    while (state != target && cycles < limit) begin
      @(posedge core_clk);
      cycles++;
    end
    check($sformatf("state %0d reached", target), state == target);
  endtask

  // ---- Datapath stand-in ------------------------------------------------------

  task automatic pulse_core(ref logic signal);
    @(negedge core_clk);
    signal = 1'b1;
    @(negedge core_clk);
    signal = 1'b0;
  endtask

  // ---- Sequence ---------------------------------------------------------------

  initial begin
    monitor_clear = 1'b0;
    psel         = 1'b0;
    penable      = 1'b0;
    pwrite       = 1'b0;
    paddr        = '0;
    pwdata       = '0;
    last_ended   = 1'b0;
    readout_done = 1'b0;
    partial      = 1'b0;
    upd_valid    = '0;
    out_of_range = '0;
    frame_count  = 16'd0;
    passed       = 0;
    failed       = 0;
    core_rst_n   = 1'b0;
    presetn      = 1'b0;
    repeat (8) @(posedge pclk);
    core_rst_n = 1'b1;
    presetn    = 1'b1;
    repeat (4) @(posedge pclk);
    clear_monitors();

    // Reset values and identification
    read_expect("ID", ID_ADDR, 32'h4556_5001, 1'b0);
    read_expect("STATUS after reset", STATUS_ADDR, 32'h0, 1'b0);
    read_expect("FRAMES after reset", FRAMES_ADDR, 32'h1, 1'b0);
    read_expect("CM_THRESHOLD after reset", CM_THRESHOLD_ADDR, 32'h7FFF, 1'b0);
    read_expect("CONTROL reads 0", CONTROL_ADDR, 32'h0, 1'b0);
    read_expect("IRQ_ENABLE after reset", IRQ_ENABLE_ADDR, 32'h0, 1'b0);

    // Refused accesses while idle
    read_expect("unmapped read", UNMAPPED_ADDR, 32'h0, 1'b1);
    write_expect("unmapped write", UNMAPPED_ADDR, 32'hFFFF_FFFF, 1'b1);
    write_expect("ID write", ID_ADDR, 32'h0, 1'b1);
    write_expect("EVENT_COUNT write", EVENT_COUNT_ADDR, 32'h0, 1'b1);

    // Configuration while idle
    write_expect("FRAMES write", FRAMES_ADDR, 32'hABCD_0003, 1'b0);
    read_expect("FRAMES read", FRAMES_ADDR, 32'h3, 1'b0);
    write_expect("MODE write", MODE_ADDR, 32'h1, 1'b0);
    read_expect("MODE read", MODE_ADDR, 32'h1, 1'b0);
    write_expect("EDGE8 write", EDGE8_ADDR, 32'h0001_F00D, 1'b0);
    read_expect("EDGE8 read", EDGE8_ADDR, 32'hF00D, 1'b0);
    check("EDGE8 output", edges[143:128] == 16'hF00D);
    write_expect("TABLE write", TABLE_ADDR, 32'h1234_5678, 1'b0);
    read_expect("TABLE read", TABLE_ADDR, 32'h1234_5678, 1'b0);
    check("TABLE index", table_words[10'h005] == 32'h1234_5678);
    write_expect("IRQ_ENABLE write", IRQ_ENABLE_ADDR, 32'h1, 1'b0);
    read_expect("IRQ_ENABLE read", IRQ_ENABLE_ADDR, 32'h1, 1'b0);
    check("IRQ_ENABLE without wait states", last_wait_states == 0);

    // Acquisition with counters
    write_expect("START", CONTROL_ADDR, START, 1'b0);
    read_expect("STATUS in clear", STATUS_ADDR, 32'h3, 1'b0);
    check("flush on START", flush_pulses == 1);

    write_expect("FRAMES write while busy", FRAMES_ADDR, 32'h7, 1'b1);
    read_expect("FRAMES kept", FRAMES_ADDR, 32'h3, 1'b0);
    write_expect("MODE write while busy", MODE_ADDR, 32'h0, 1'b1);
    write_expect("START while busy", CONTROL_ADDR, START, 1'b1);
    write_expect("TABLE write while busy", TABLE_ADDR, 32'hDEAD_BEEF, 1'b1);
    read_expect("TABLE read while busy", TABLE_ADDR, 32'h0, 1'b1);
    check("TABLE kept", table_words[10'h005] == 32'h1234_5678);
    read_expect("ID while busy", ID_ADDR, 32'h4556_5001, 1'b0);

    wait_state(3'd2, 1000);
    check("clear length", clear_cycles == 512);
    check("clear addresses", clear_address_errors == 0);
    check("acquire level", acquire && run && !idle);
    read_expect("STATUS in acquire", STATUS_ADDR, 32'h5, 1'b0);

    @(negedge core_clk);
    upd_valid    = 8'b1011_0001;
    out_of_range = 8'b0000_0110;
    @(negedge core_clk);
    upd_valid    = 8'b1111_1111;
    out_of_range = 8'b0000_0000;
    @(negedge core_clk);
    upd_valid    = '0;
    pulse_core(partial);
    pulse_core(last_ended);

    wait_state(3'd3, 10);
    read_expect("STATUS in drain", STATUS_ADDR, 32'h27, 1'b0);
    wait_state(3'd4, DRAIN_CYCLES + 10);
    repeat (2) @(posedge core_clk);
    check("drain length", drain_cycles == DRAIN_CYCLES);
    check("readout start", readout_starts == 1);
    read_expect("STATUS in readout", STATUS_ADDR, 32'h29, 1'b0);
    check("irq low before done", !irq);

    pulse_core(readout_done);
    wait_state(3'd0, 10);
    repeat (2) @(posedge core_clk);
    check("done pulse", done_pulses == 1);
    read_expect("STATUS done", STATUS_ADDR, 32'h30, 1'b0);
    read_expect("PARTIAL_COUNT", PARTIAL_COUNT_ADDR, 32'h1, 1'b0);
    read_expect("EVENT_COUNT", EVENT_COUNT_ADDR, 32'd12, 1'b0);
    read_expect("RANGE_COUNT", RANGE_COUNT_ADDR, 32'd2, 1'b0);
    check("irq on done", irq);

    // Write-one-to-clear of DONE and FORMAT_ERROR
    write_expect("STATUS write 0", STATUS_ADDR, 32'h0, 1'b0);
    read_expect("STATUS kept", STATUS_ADDR, 32'h30, 1'b0);
    write_expect("STATUS clear DONE", STATUS_ADDR, 32'h10, 1'b0);
    read_expect("STATUS DONE cleared", STATUS_ADDR, 32'h20, 1'b0);
    repeat (4) @(posedge pclk);
    check("irq cleared", !irq);
    write_expect("STATUS clear FORMAT_ERROR", STATUS_ADDR, 32'h20, 1'b0);
    read_expect("STATUS clear", STATUS_ADDR, 32'h0, 1'b0);

    // Abort during the clear
    clear_monitors();
    write_expect("START again", CONTROL_ADDR, START, 1'b0);
    read_expect("EVENT_COUNT cleared", EVENT_COUNT_ADDR, 32'h0, 1'b0);
    write_expect("ABORT with START", CONTROL_ADDR, START | ABORT, 1'b0);
    read_expect("STATUS after abort", STATUS_ADDR, 32'h0, 1'b0);
    check("abort pulses", flush_pulses == 2 && readout_aborts == 1 && done_pulses == 0);

    // Abort during the readout gives no DONE
    write_expect("START for abort", CONTROL_ADDR, START, 1'b0);
    wait_state(3'd2, 1000);
    pulse_core(last_ended);
    wait_state(3'd4, DRAIN_CYCLES + 10);
    write_expect("ABORT in readout", CONTROL_ADDR, ABORT, 1'b0);
    read_expect("STATUS no DONE", STATUS_ADDR, 32'h0, 1'b0);
    check("abort without done", done_pulses == 0 && !irq);

    // START refused with FRAMES = 0
    write_expect("FRAMES zero", FRAMES_ADDR, 32'h0, 1'b0);
    write_expect("START with FRAMES zero", CONTROL_ADDR, START, 1'b1);
    read_expect("STATUS still idle", STATUS_ADDR, 32'h0, 1'b0);

    // Core reset alone
    core_rst_n = 1'b0;
    repeat (3) @(posedge pclk);
    read_expect("ID during core reset", ID_ADDR, 32'h0, 1'b1);
    check("core reset error without wait states", last_wait_states == 0);
    read_expect("IRQ_ENABLE during core reset", IRQ_ENABLE_ADDR, 32'h0, 1'b1);
    repeat (5) @(posedge pclk);
    core_rst_n = 1'b1;
    repeat (6) @(posedge pclk);
    read_expect("FRAMES after core reset", FRAMES_ADDR, 32'h1, 1'b0);
    read_expect("IRQ_ENABLE kept", IRQ_ENABLE_ADDR, 32'h1, 1'b0);

    // presetn alone, and an access in the first cycle after it
    @(negedge pclk);
    presetn = 1'b0;
    repeat (8) @(negedge pclk);
    presetn = 1'b1;
    read_expect("IRQ_ENABLE after presetn", IRQ_ENABLE_ADDR, 32'h0, 1'b0);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (8) @(negedge pclk);
    presetn = 1'b1;
    write_expect("FRAMES write right after presetn", FRAMES_ADDR, 32'h5, 1'b0);
    read_expect("FRAMES after presetn", FRAMES_ADDR, 32'h5, 1'b0);

    // presetn during a write that the core has already seen
    fork
      write_expect("FRAMES write cut by presetn", FRAMES_ADDR, 32'h9, 1'b0);
      begin
        wait (u_regs.req_sync);
        presetn = 1'b0;
        repeat (8) @(negedge pclk);
        presetn = 1'b1;
      end
    join_any
    wait (presetn);
    psel    = 1'b0;
    penable = 1'b0;
    disable fork;
    repeat (4) @(negedge pclk);
    read_expect("FRAMES written exactly", FRAMES_ADDR, 32'h9, 1'b0);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1);
    end
  end

  // ---- Watchdog ---------------------------------------------------------------

  initial begin
    #200us;
    $display("BENCH FAIL: watchdog");
    $fatal(1);
  end

endmodule
