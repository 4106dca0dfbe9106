// -----------------------------------------------------------------------------
// evp_pixel_in_tb.sv
// Unit testbench of the pixel input stage
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module evp_pixel_in_tb;

  // ---- Parameters -------------------------------------------------------------

  parameter  int     LANES       = 8;
  localparam int     GROUPS      = 32 / LANES;
  localparam int     GROUP_BITS  = (GROUPS == 4) ? 2 : 3;
  localparam int     MAX_CYCLES  = 32768;
  localparam int     MIN_PARTIAL = 10;
  localparam int     MIN_LAST    = 3;
  localparam int     MAX_REPORTS = 20;
  localparam longint TIMEOUT_NS  = 2_000_000;

  // ---- Device under test ------------------------------------------------------

  logic                  clk       = 1'b0;
  logic                  rst_n     = 1'b0;
  logic                  pix_valid = 1'b0;
  logic                  pix_sof   = 1'b0;
  logic                  pix_sor   = 1'b0;
  logic [14*LANES-1:0]   pix_data  = '0;
  logic                  acquire   = 1'b0;
  logic [15:0]           frames    = '0;
  logic                  flush     = 1'b0;
  logic                  px_valid;
  logic                  px_tag;
  logic                  px_good;
  logic [4:0]            px_row;
  logic [GROUP_BITS-1:0] px_group;
  logic [14*LANES-1:0]   px_data;
  logic [15:0]           frame_count;
  logic                  partial;
  logic                  last_ended;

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

  evp_pixel_in #(
    .LANES (LANES)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pix_valid   (pix_valid),
    .pix_sof     (pix_sof),
    .pix_sor     (pix_sor),
    .pix_data    (pix_data),
    .acquire     (acquire),
    .frames      (frames),
    .flush       (flush),
    .px_valid    (px_valid),
    .px_tag      (px_tag),
    .px_good     (px_good),
    .px_row      (px_row),
    .px_group    (px_group),
    .px_data     (px_data),
    .frame_count (frame_count),
    .partial     (partial),
    .last_ended  (last_ended)
  );

  int latency;

  assign latency = dut.PIXEL_IN_LATENCY;

  // ---- Case files -------------------------------------------------------------

  logic [143:0] stimulus [0:MAX_CYCLES-1];
  logic [143:0] expected [0:MAX_CYCLES-1];
  string        stimulus_file;
  string        expect_file;
  int           cycles;

  initial begin
    for (int n = 0; n < MAX_CYCLES; n++) begin
      stimulus[n] = '1;
      expected[n] = '1;
    end
    cycles = -1;
    if ($value$plusargs("stimulus=%s", stimulus_file) && $value$plusargs("expect=%s", expect_file)) begin
      $readmemh(stimulus_file, stimulus);
      $readmemh(expect_file, expected);
      for (int n = 0; n < MAX_CYCLES && cycles < 0; n++) begin
        if (stimulus[n][143:140] == 4'hf) begin
          cycles = n;
        end
      end
    end else begin
      $display("error: +stimulus= and +expect= must name the case files");
    end
  end

  // ---- Drive and check --------------------------------------------------------

  int errors;
  int partials;
  int last_frames;
  int good_groups;

  task automatic report(input int line, input string what);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $display("error: pin cycle %0d: %s", line, what);
    end
  endtask

  task automatic check(input int line);
    logic [143:0] wanted;
    wanted = expected[line];
    if (px_valid !== wanted[112] || px_good !== wanted[114]) begin
      report(line, $sformatf("valid/good %0d/%0d, expected %0d/%0d", px_valid, px_good, wanted[112], wanted[114]));
    end
    if (wanted[126] && px_tag !== wanted[113]) begin
      report(line, $sformatf("tag %0d, expected %0d", px_tag, wanted[113]));
    end
    if (wanted[125] && (px_row !== wanted[119:115] || px_group !== wanted[120 +: GROUP_BITS])) begin
      report(line, $sformatf("position %0d/%0d, expected %0d/%0d", px_row, px_group, wanted[119:115],
                             wanted[120 +: GROUP_BITS]));
    end
    if (wanted[112] && px_data !== wanted[14*LANES-1:0]) begin
      report(line, "data differs");
    end
    if (frame_count !== wanted[143:128]) begin
      report(line, $sformatf("frame count %0d, expected %0d", frame_count, wanted[143:128]));
    end
    if (partial !== wanted[123] || last_ended !== wanted[124]) begin
      report(line, $sformatf("partial/last_ended %0d/%0d, expected %0d/%0d", partial, last_ended,
                             wanted[123], wanted[124]));
    end
    partials    += int'(wanted[123]);
    last_frames += int'(wanted[124]);
    good_groups += int'(wanted[114]);
  endtask

  initial begin
    errors      = 0;
    partials    = 0;
    last_frames = 0;
    good_groups = 0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    for (int cycle = 0; cycles > 0 && cycle < cycles + latency; cycle++) begin
      if (cycle >= latency) begin
        check(cycle - latency);
      end
      if (cycle < cycles) begin
        pix_data  = stimulus[cycle][14*LANES-1:0];
        pix_sor   = stimulus[cycle][112];
        pix_sof   = stimulus[cycle][113];
        pix_valid = stimulus[cycle][114];
        flush     = stimulus[cycle][115];
        acquire   = stimulus[cycle][116];
        frames    = stimulus[cycle][143:128];
      end else begin
        pix_valid = 1'b0;
        flush     = 1'b0;
      end
      @(negedge clk);
    end

    $display("checked %0d cycles, %0d good groups, %0d partial pulses, %0d last_ended pulses, %0d errors",
             cycles, good_groups, partials, last_frames, errors);
    if (partials < MIN_PARTIAL || last_frames < MIN_LAST) begin
      $display("error: the case exercises too few partial or last frames");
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
