// -----------------------------------------------------------------------------
// abort_count_tb.sv
// Probe: the counters after an ABORT that falls on an event's edge
// -----------------------------------------------------------------------------
//
// A directed run of the whole block (tests/probe/run.sh builds it with the
// original u_common_mode and with a mutated copy). The frame holds one peak,
// whose event energy (2809) lies between EDGE 4 and EDGE 5, and ABORT is
// written so that it may reach the controller while that event leaves the
// window. The
// interface description (section 9.1) lets such an event be written and
// counted, or not; EVENT_COUNT counts events written to the banks and
// RANGE_COUNT events out of range (section 6.1). The run therefore passes if,
// after the ABORT, RANGE_COUNT reads 0 and EVENT_COUNT at most 1, and fails
// otherwise. It also prints what it watches inside, for the record.
//
// Stream, in core_clk cycles from the release of reset: a pix_sof (with
// pix_sor) on every third group, pixels at junk, so that no row reaches its
// last group; one whole row of pixels at base from cycle row_at (its group 0
// with pix_sof, the next pix_sof four groups later); and one whole frame from
// the first pix_sof that meets acquire (the first tagged one), pixels at base
// and one peak in row 0, group 0, lane 3. pix_valid is low after the frame.
// START is written at start_at, ABORT at abort_at cycles after the frame's
// pix_sof. Tables: gain 0x4000, offset 0 (the samples themselves). FRAMES 1,
// MODE 0, CM_THRESHOLD 0x7FFF (every pixel counts into the row mean),
// HIT_THRESHOLD hit, SHARE_THRESHOLD 0x7FFF, edges 500 to 4500 by 500.
//
// Plusargs: +start_at=N +row_at=N +abort_at=N (cycles), +junk=N +base=N
// +peak=N +hit=N (sample values).

`timescale 1ns / 1ps

module abort_count_tb;

  localparam real CORE_NS = 10.0;
  localparam real PCLK_NS = 16.0;

  logic         core_clk = 1'b0;
  logic         pclk     = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         presetn    = 1'b0;
  logic         pix_valid  = 1'b0;
  logic         pix_sof    = 1'b0;
  logic         pix_sor    = 1'b0;
  logic [111:0] pix_data   = '0;
  logic         psel       = 1'b0;
  logic         penable    = 1'b0;
  logic         pwrite     = 1'b0;
  logic [12:0]  paddr      = '0;
  logic [31:0]  pwdata     = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         ro_valid;
  logic         ro_last;
  logic [31:0]  ro_data;
  logic         irq;
  logic [15:0]  scan_out;

  always #(CORE_NS / 2) core_clk = !core_clk;
  always #(PCLK_NS / 2) pclk = !pclk;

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
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  // ---- Settings -------------------------------------------------------------------

  int start_at   = 20000;
  int row_at     = 19990;
  int abort_at = 40;
  int junk     = 2100;
  int base     = 100;
  int peak     = 3000;
  int hit      = 1000;

  initial begin
    void'($value$plusargs("start_at=%d", start_at));
    void'($value$plusargs("row_at=%d", row_at));
    void'($value$plusargs("abort_at=%d", abort_at));
    void'($value$plusargs("junk=%d", junk));
    void'($value$plusargs("base=%d", base));
    void'($value$plusargs("peak=%d", peak));
    void'($value$plusargs("hit=%d", hit));
  end

  // ---- APB ------------------------------------------------------------------------

  task automatic apb(input logic write, input logic [12:0] addr, input logic [31:0] data,
                     output logic [31:0] rdata);
    @(posedge pclk);
    psel    <= 1'b1;
    penable <= 1'b0;
    pwrite  <= write;
    paddr   <= addr;
    pwdata  <= data;
    @(posedge pclk);
    penable <= 1'b1;
    do @(posedge pclk); while (!pready);
    rdata = prdata;
    psel    <= 1'b0;
    penable <= 1'b0;
  endtask

  // ---- Core cycle count and stream ---------------------------------------------------

  int cycle      = -1;
  int frame_at   = -1;
  int acquire_at = -1;
  int run_at     = -1;

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      cycle <= cycle + 1;
    end
  end

  // The spam's phase: 0 at a pix_sof. A whole row holds it back by one.
  function automatic int spam_phase(input int at);
    if (at < row_at) begin
      return at % 3;
    end else if (at < row_at + 4) begin
      return at - row_at;
    end
    return (at - row_at - 4) % 3;
  endfunction

  // Drive the stream after each rising edge, for the cycle that follows it.
  always @(posedge core_clk) begin
    automatic int next = cycle + 1;
    automatic int position;
    automatic logic [111:0] data;
    if (dut.u_control.run && run_at < 0) begin
      run_at = next;
    end
    if (dut.u_control.acquire && acquire_at < 0) begin
      acquire_at = next;
    end
    // acquire rises 512 cycles after run (CLEAR). A pix_sof given in cycle
    // acquire - 1 or later opens a tagged frame, so the frame takes the first
    // spam pix_sof from then on, and the spam pix_sof before it opens none.
    if (frame_at < 0 && run_at >= 0 && next >= run_at + 510 && spam_phase(next) == 0) begin
      frame_at = next;
    end
    pix_valid <= 1'b0;
    pix_sof   <= 1'b0;
    pix_sor   <= 1'b0;
    pix_data  <= '0;
    if (!core_rst_n || next < 0) begin
      // nothing
    end else if (frame_at >= 0 && next >= frame_at) begin
      position = next - frame_at;
      if (position < 128) begin
        for (int lane = 0; lane < 8; lane++) begin
          data[14*lane +: 14] = 14'(base);
        end
        if (position == 0) begin
          data[14*3 +: 14] = 14'(peak);
        end
        pix_valid <= 1'b1;
        pix_sof   <= position == 0;
        pix_sor   <= position % 4 == 0;
        pix_data  <= data;
      end
    end else begin
      for (int lane = 0; lane < 8; lane++) begin
        data[14*lane +: 14] = (next >= row_at && next < row_at + 4) ? 14'(base) : 14'(junk);
      end
      pix_valid <= 1'b1;
      pix_sof   <= spam_phase(next) == 0;
      pix_sor   <= spam_phase(next) == 0;
      pix_data  <= data;
    end
  end

  // ---- What the probe watches inside (printed only) ---------------------------------

  always @(posedge core_clk) begin
    if (dut.u_common_mode.run && dut.u_common_mode.group_line[8] == 2'd3 && run_at >= 0 && cycle < run_at + 40) begin
      $display("probe: cycle %0d mean load, product_negative %0d", cycle,
               dut.u_common_mode.product_negative_q);
    end
    if ($test$plusargs("trace") && frame_at >= 0 && cycle >= frame_at && cycle < frame_at + 40) begin
      $display("trace: cycle %0d px v%0d t%0d g%0d r%0d/%0d cm v%0d t%0d rg%0d r%0d/%0d d3 %0d cor3 %0d counted_s1 %0d peak_s1 %b",
               cycle, dut.px_valid, dut.px_tag, dut.px_good, dut.px_row, dut.px_group,
               dut.cm_valid, dut.cm_tag, dut.cm_row_good, dut.cm_row, dut.cm_group,
               $signed(dut.cm_data[16*3 +: 16]), $signed(dut.cor_data[16*3 +: 16]),
               dut.u_window.counted_s1, dut.u_window.peak_s1);
    end
    for (int lane = 0; lane < 8; lane++) begin
      if (dut.ev_valid[lane]) begin
        $display("probe: cycle %0d ev_valid lane %0d energy %0d", cycle, lane,
                 dut.ev_energy[16*lane +: 16]);
      end
    end
  end

  // ---- Sequence -------------------------------------------------------------------------

  logic [31:0] rdata;
  logic [31:0] events;
  int          abort_cycle;

  initial begin
    repeat (4) @(posedge pclk);
    presetn <= 1'b1;
    repeat (2) @(posedge core_clk);
    core_rst_n <= 1'b1;
    repeat (4) @(posedge pclk);
    // Tables: gain 0x4000, offset 0.
    for (int index = 0; index < 1024; index++) begin
      apb(1'b1, 13'(32'h1000 + 4 * index), 32'h4000_0000, rdata);
    end
    apb(1'b1, 13'h00C, 32'd1, rdata);
    apb(1'b1, 13'h010, 32'd0, rdata);
    apb(1'b1, 13'h014, 32'h7FFF, rdata);
    apb(1'b1, 13'h018, 32'(hit), rdata);
    apb(1'b1, 13'h01C, 32'h7FFF, rdata);
    for (int k = 0; k < 9; k++) begin
      apb(1'b1, 13'(32'h020 + 4 * k), 32'(500 * (k + 1)), rdata);
    end
    if (cycle >= start_at) begin
      $display("probe: configuration ended at cycle %0d, after start_at %0d", cycle, start_at);
      $finish;
    end
    wait (cycle >= start_at);
    apb(1'b1, 13'h004, 32'd1, rdata);
    wait (frame_at >= 0 && cycle >= frame_at + abort_at);
    abort_cycle = cycle;
    apb(1'b1, 13'h004, 32'd2, rdata);
    repeat (200) @(posedge core_clk);
    apb(1'b0, 13'h050, '0, rdata);
    $display("probe: EVENT_COUNT %0d", rdata);
    events = rdata;
    apb(1'b0, 13'h054, '0, rdata);
    $display("probe: RANGE_COUNT %0d", rdata);
    if (rdata == 0 && events <= 1) begin
      $display("PROBE PASS: the event is counted by its own energy or not at all");
    end else begin
      $display("PROBE FAIL: EVENT_COUNT %0d, RANGE_COUNT %0d for one event in range", events, rdata);
    end
    $display("probe: run at %0d, row at %0d, acquire at %0d, frame at %0d, abort written at %0d",
             run_at, row_at, acquire_at, frame_at, abort_cycle);
    $finish;
  end

  initial begin
    #5ms;
    $display("probe: timeout");
    $finish;
  end

endmodule
