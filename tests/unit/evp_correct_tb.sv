// -----------------------------------------------------------------------------
// evp_correct_tb.sv
// Unit testbench of the correction stage
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module evp_correct_tb;

  // ---- Parameters -------------------------------------------------------------

  localparam int     MAX_LINES   = 8192;
  localparam int     MIN_LINES   = 1000;
  localparam int     MAX_REPORTS = 20;
  localparam longint TIMEOUT_NS  = 1_000_000;

  // ---- Device under test ------------------------------------------------------

  logic        clk    = 1'b0;
  logic        run    = 1'b0;
  logic [13:0] sample = '0;
  logic [31:0] word   = '0;
  logic [15:0] value;

  // The run ends by stopping the clock, so that the verdict is the last line.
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

  evp_correct dut (
    .clk     (clk),
    .run     (run),
    .scan_en (1'b0),
    .sample  (sample),
    .word    (word),
    .value   (value)
  );

  int latency;

  assign latency = dut.CORRECT_LATENCY;

  // ---- Case file --------------------------------------------------------------

  logic [63:0] lines [0:MAX_LINES-1];
  string       stimulus_file;
  int          count;

  initial begin
    for (int n = 0; n < MAX_LINES; n++) begin
      lines[n] = '1;
    end
    count = -1;
    if ($value$plusargs("stimulus=%s", stimulus_file)) begin
      $readmemh(stimulus_file, lines);
      for (int n = 0; n < MAX_LINES && count < 0; n++) begin
        if (lines[n][63:60] == 4'hf) begin
          count = n;
        end
      end
    end else begin
      $display("error: +stimulus= must name the case file");
    end
  end

  // ---- Drive and check --------------------------------------------------------

  int errors;

  task automatic check(input int line);
    if (value !== lines[line][15:0]) begin
      errors++;
      if (errors <= MAX_REPORTS) begin
        $display("error: line %0d sample %0d word %08h: value %0d, expected %0d", line,
                 lines[line][61:48], lines[line][47:16], $signed(value), $signed(lines[line][15:0]));
      end
    end
  endtask

  initial begin
    logic [15:0] held;
    errors = 0;
    @(negedge clk);

    if (count < MIN_LINES) begin
      $display("error: the case file is missing or has fewer than %0d lines", MIN_LINES);
      errors++;
    end else begin
      run = 1'b1;
      for (int cycle = 0; cycle < count + latency; cycle++) begin
        if (cycle >= latency) begin
          check(cycle - latency);
        end
        if (cycle < count) begin
          sample = lines[cycle][61:48];
          word   = lines[cycle][47:16];
        end
        @(negedge clk);
      end

      // Low run stops the gated clock, so the result must hold.
      held = value;
      run  = 1'b0;
      for (int cycle = 0; cycle < 8; cycle++) begin
        sample = 14'(cycle * 977);
        word   = 32'h4000_0000 | 32'(cycle);
        @(negedge clk);
        if (value !== held) begin
          $display("error: value changed while run was low");
          errors++;
        end
      end
    end

    $display("checked %0d lines, %0d errors, latency %0d", count, errors, latency);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    running = 1'b0;
  end

endmodule
