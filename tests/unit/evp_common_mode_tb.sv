// -----------------------------------------------------------------------------
// evp_common_mode_tb.sv
// Unit testbench of the common-mode stage
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module evp_common_mode_tb;

  // ---- Parameters -------------------------------------------------------------

  parameter  int     LANES       = 8;
  localparam int     GROUPS      = 32 / LANES;
  localparam int     GROUP_BITS  = (GROUPS == 4) ? 2 : 3;
  localparam int     INPUT_LEAD  = 4;
  localparam int     MAX_SLOTS   = 16384;
  localparam int     MIN_ROWS    = 300;
  localparam int     MIN_RESETS  = 2;
  localparam int     MAX_DEPTH   = 32;
  localparam int     MAX_REPORTS = 20;
  localparam longint TIMEOUT_NS  = 2_000_000;

  // ---- Device under test ------------------------------------------------------

  logic                  clk          = 1'b0;
  logic                  rst_n        = 1'b0;
  logic                  run          = 1'b0;
  logic                  flush        = 1'b0;
  logic                  tb_valid     = 1'b0;
  logic                  tb_tag       = 1'b0;
  logic                  tb_good      = 1'b0;
  logic [4:0]            tb_row       = '0;
  logic [GROUP_BITS-1:0] tb_group     = '0;
  logic [16*LANES-1:0]   cor_data     = '0;
  logic [15:0]           cm_threshold = 16'h7fff;
  logic                  cm_valid;
  logic                  cm_tag;
  logic                  cm_good;
  logic                  cm_row_good;
  logic [4:0]            cm_row;
  logic [GROUP_BITS-1:0] cm_group;
  logic [16*LANES-1:0]   cm_data;

  logic running = 1'b1;

  initial begin
    while (running) begin
      #5;
      clk = ~clk;
      if ($time > TIMEOUT_NS) begin
        $display("error: watchdog expired after %0d ns", TIMEOUT_NS);
        $display("BENCH FAIL");
        running = 1'b0;
      end
    end
  end

  evp_common_mode #(
    .LANES      (LANES),
    .INPUT_LEAD (INPUT_LEAD)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .run          (run),
    .scan_en      (1'b0),
    .flush        (flush),
    .tb_valid     (tb_valid),
    .tb_tag       (tb_tag),
    .tb_good      (tb_good),
    .tb_row       (tb_row),
    .tb_group     (tb_group),
    .cor_data     (cor_data),
    .cm_threshold (cm_threshold),
    .cm_valid     (cm_valid),
    .cm_tag       (cm_tag),
    .cm_good      (cm_good),
    .cm_row_good  (cm_row_good),
    .cm_row       (cm_row),
    .cm_group     (cm_group),
    .cm_data      (cm_data)
  );

  int latency;

  assign latency = INPUT_LEAD + dut.CM_LATENCY;

  // ---- Metadata after reset ---------------------------------------------------

  // valid, tag, good, row and group: the metadata of specification 4.1
  typedef logic [7+GROUP_BITS:0] meta_t;

  meta_t power_up [0:MAX_DEPTH-1];

  function automatic meta_t meta();
    return {cm_valid, cm_tag, cm_good, cm_row, cm_group};
  endfunction

  // ---- Case files -------------------------------------------------------------

  logic [159:0] stimulus [0:MAX_SLOTS-1];
  logic [159:0] expected [0:MAX_SLOTS-1];
  string        stimulus_file;
  string        expect_file;
  int           slots;

  initial begin
    for (int n = 0; n < MAX_SLOTS; n++) begin
      stimulus[n] = '1;
      expected[n] = '1;
    end
    slots = -1;
    if ($value$plusargs("stimulus=%s", stimulus_file) && $value$plusargs("expect=%s", expect_file)) begin
      $readmemh(stimulus_file, stimulus);
      $readmemh(expect_file, expected);
      for (int n = 0; n < MAX_SLOTS && slots < 0; n++) begin
        if (stimulus[n][159:156] == 4'hf) begin
          slots = n;
        end
      end
    end else begin
      $display("error: +stimulus= and +expect= must name the case files");
    end
  end

  // ---- Drive and check --------------------------------------------------------

  int errors;
  int rows;
  int resets;
  int reset_slots;

  task automatic report(input int slot, input string what);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $display("error: slot %0d (row %0d group %0d): %s", slot, stimulus[slot][151:147],
               stimulus[slot][146:144], what);
    end
  endtask

  task automatic check(input int slot);
    logic [159:0] word;
    logic [159:0] wanted;
    word   = stimulus[slot];
    wanted = expected[slot];
    if (wanted[131]) begin
      reset_slots++;
      if (meta() !== power_up[wanted[136:132]]) begin
        report(slot, $sformatf("metadata %h, %h in cycle %0d after the power-up reset", meta(),
                               power_up[wanted[136:132]], wanted[136:132]));
      end
      return;
    end
    if (cm_valid !== word[154] || cm_good !== word[152] || cm_row !== word[151:147] ||
        cm_group !== word[144 +: GROUP_BITS]) begin
      report(slot, "metadata differs");
    end
    if (cm_tag !== wanted[130]) begin
      report(slot, $sformatf("tag %0d, expected %0d", cm_tag, wanted[130]));
    end
    if (cm_row_good !== wanted[129]) begin
      report(slot, $sformatf("row good %0d, expected %0d", cm_row_good, wanted[129]));
    end
    if (wanted[128]) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (cm_data[16*lane +: 16] !== wanted[16*lane +: 16]) begin
          report(slot, $sformatf("lane %0d value %0d, expected %0d", lane, $signed(cm_data[16*lane +: 16]),
                                 $signed(wanted[16*lane +: 16])));
        end
      end
      if (word[144 +: GROUP_BITS] == GROUP_BITS'(GROUPS - 1)) begin
        rows++;
      end
    end
  endtask

  initial begin
    logic reset_slot;
    errors      = 0;
    rows        = 0;
    resets      = 0;
    reset_slots = 0;

    // Power-up reset with random register values, inputs held
    repeat (4) @(negedge clk);
    power_up[0] = meta();
    rst_n = 1'b1;
    run   = 1'b1;
    for (int n = 1; n < latency; n++) begin
      @(negedge clk);
      power_up[n] = meta();
    end
    for (int n = 0; n < latency; n++) begin
      if (power_up[n][7+GROUP_BITS] !== 1'b0) begin
        errors++;
        $display("error: cm_valid %b in cycle %0d after the power-up reset", power_up[n][7+GROUP_BITS], n);
      end
    end

    for (int cycle = 0; slots > 0 && cycle < slots + latency; cycle++) begin
      if (cycle >= latency) begin
        check(cycle - latency);
      end
      reset_slot = 1'b0;
      if (cycle < slots) begin
        reset_slot = stimulus[cycle][156];
        tb_valid = stimulus[cycle][154];
        tb_tag   = stimulus[cycle][153];
        tb_good  = stimulus[cycle][152];
        tb_row   = stimulus[cycle][151:147];
        tb_group = stimulus[cycle][144 +: GROUP_BITS];
        flush    = stimulus[cycle][155];
      end else begin
        tb_valid = 1'b0;
        flush    = 1'b0;
      end
      if (cycle >= INPUT_LEAD && cycle < slots + INPUT_LEAD) begin
        cor_data     = stimulus[cycle-INPUT_LEAD][16*LANES-1:0];
        cm_threshold = stimulus[cycle-INPUT_LEAD][143:128];
      end

      // Core reset: released at the falling edge, asserted between edges
      if (!reset_slot && !rst_n) begin
        rst_n = 1'b1;
      end
      if (reset_slot && rst_n) begin
        #2;
        rst_n = 1'b0;
        #1;
        resets++;
        if (meta() !== power_up[0]) begin
          report(cycle, $sformatf("metadata %h at once in reset, %h in the power-up reset", meta(), power_up[0]));
        end
      end
      @(negedge clk);
    end

    $display("checked %0d slots, %0d complete rows, %0d resets, %0d slots after a reset, %0d errors, latency %0d",
             slots, rows, resets, reset_slots, errors, latency);
    if (rows < MIN_ROWS) begin
      $display("error: fewer than %0d complete rows were checked", MIN_ROWS);
      errors++;
    end
    if (resets < MIN_RESETS || reset_slots < resets * latency) begin
      $display("error: fewer than %0d resets with their slots were checked", MIN_RESETS);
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
