// -----------------------------------------------------------------------------
// evp_window_tb.sv
// Unit testbench of the window stage
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module evp_window_tb #(
  parameter int TIMEOUT_NS = 2_000_000
);

  // ---- Parameters -------------------------------------------------------------

  localparam int LANES       = 8;
  localparam int GROUP_BITS  = 2;
  localparam int MAX_SLOTS   = 16384;
  localparam int MIN_EVENTS  = 500;
  localparam int MAX_REPORTS = 20;

  // ---- Device under test ------------------------------------------------------

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  run = 1'b0;
  logic                  flush = 1'b0;
  logic                  cm_valid = 1'b0;
  logic                  cm_tag = 1'b0;
  logic                  cm_good = 1'b0;
  logic                  cm_row_good = 1'b0;
  logic [4:0]            cm_row = '0;
  logic [GROUP_BITS-1:0] cm_group = '0;
  logic [16*LANES-1:0]   cm_data = '0;
  logic [15:0]           hit_threshold = 16'h7FFF;
  logic [15:0]           share_threshold = 16'h7FFF;
  logic                  sum_mode = 1'b0;
  logic [LANES-1:0]      ev_valid;
  logic [16*LANES-1:0]   ev_energy;
  logic [4:0]            ev_row;
  logic [GROUP_BITS-1:0] ev_group;

  // The run ends by stopping the clock rather than with $finish, so that the
  // verdict stays the last line of the log.
  logic running = 1'b1;

  initial begin
    while (running) begin
      #5;
      clk = ~clk;
      if ($time > 64'(TIMEOUT_NS)) begin
        $display("error: watchdog expired after %0d ns", TIMEOUT_NS);
        $display("BENCH FAIL");
        running = 1'b0;
      end
    end
  end

  evp_window #(
    .LANES (LANES)
  ) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .run             (run),
    .scan_en         (1'b0),
    .flush           (flush),
    .cm_valid        (cm_valid),
    .cm_tag          (cm_tag),
    .cm_good         (cm_good),
    .cm_row_good     (cm_row_good),
    .cm_row          (cm_row),
    .cm_group        (cm_group),
    .cm_data         (cm_data),
    .hit_threshold   (hit_threshold),
    .share_threshold (share_threshold),
    .sum_mode        (sum_mode),
    .ev_valid        (ev_valid),
    .ev_energy       (ev_energy),
    .ev_row          (ev_row),
    .ev_group        (ev_group)
  );

  // Outputs are checked against the latency that the unit itself states.
  int latency;

  assign latency = dut.WINDOW_LATENCY;

  // ---- Case files -------------------------------------------------------------

  logic [183:0] stimulus [0:MAX_SLOTS-1];
  logic [147:0] expected [0:MAX_SLOTS-1];

  string stimulus_file;
  string expect_file;
  int    slots;

  initial begin
    for (int n = 0; n < MAX_SLOTS; n++) begin
      stimulus[n] = '0;
      expected[n] = '1;
    end
    slots = -1;

    if ($value$plusargs("stimulus=%s", stimulus_file) && $value$plusargs("expect=%s", expect_file)) begin
      $readmemh(stimulus_file, stimulus);
      $readmemh(expect_file, expected);
      for (int n = 0; n < MAX_SLOTS && slots < 0; n++) begin
        if (stimulus[n][183:180] == 4'hF) begin
          slots = n;
        end
      end
    end else begin
      $display("error: +stimulus= and +expect= must name the case files");
    end

    // Every expected line has zeros above the group field, and the filler does not.
    if (slots < 1 || expected[slots-1][147:146] != 2'b00 || expected[slots] != '1) begin
      $display("error: the case files are missing, empty or of unequal length");
      $display("BENCH FAIL");
      running = 1'b0;
    end
  end

  // ---- Drive and check --------------------------------------------------------

  int errors;
  int events;
  int checked;

  task automatic report(input int slot, input string what);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $display("error: slot %0d (row %0d group %0d): %s", slot, expected[slot][140:136], expected[slot][145:144], what);
    end
  endtask

  task automatic check(input int slot);
    logic [7:0]   expected_lanes;
    logic [127:0] expected_energy;
    expected_lanes  = expected[slot][135:128];
    expected_energy = expected[slot][127:0];
    if (ev_row !== expected[slot][136 +: 5] || ev_group !== expected[slot][144 +: GROUP_BITS]) begin
      report(slot, $sformatf("position %0d/%0d", ev_row, ev_group));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (ev_valid[lane] !== expected_lanes[lane]) begin
        report(slot, $sformatf("lane %0d valid %0d, expected %0d", lane, ev_valid[lane], expected_lanes[lane]));
      end else if (expected_lanes[lane] && ev_energy[16*lane +: 16] !== expected_energy[16*lane +: 16]) begin
        report(slot, $sformatf("lane %0d energy %0d, expected %0d", lane, ev_energy[16*lane +: 16],
                               expected_energy[16*lane +: 16]));
      end
      events += int'(expected_lanes[lane]);
    end
    checked++;
  endtask

  task automatic drive(input int slot);
    logic [183:0] word;
    word            = stimulus[slot];
    cm_data         = word[127:0];
    cm_row          = word[132:128];
    cm_group        = word[136 +: GROUP_BITS];
    cm_valid        = word[140];
    cm_tag          = word[141];
    cm_good         = word[142];
    cm_row_good     = word[143];
    hit_threshold   = word[159:144];
    share_threshold = word[175:160];
    sum_mode        = word[176];
    flush           = word[177];
    run             = word[178];
  endtask

  initial begin
    errors  = 0;
    events  = 0;
    checked = 0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    for (int cycle = 0; cycle < slots + latency; cycle++) begin
      if (cycle >= latency) begin
        check(cycle - latency);
      end
      if (cycle < slots) begin
        drive(cycle);
      end else begin
        cm_valid = 1'b0;
        flush    = 1'b0;
      end
      @(negedge clk);
    end

    $display("checked %0d slots, %0d expected events, %0d errors, latency %0d", checked, events, errors, latency);
    if (events < MIN_EVENTS) begin
      $display("error: fewer than %0d expected events", MIN_EVENTS);
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    running = 1'b0;
  end

endmodule
