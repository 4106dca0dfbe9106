// -----------------------------------------------------------------------------
// evp_xcheck_tb.sv
// Four-state check of the control outputs after reset
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module evp_xcheck_tb;

  localparam int LANES = 8;

  // ---- Clocks -----------------------------------------------------------------

  logic core_clk = 1'b0;
  logic pclk     = 1'b0;

  always #4.8828125 core_clk = !core_clk;
  always #20.0      pclk     = !pclk;

  // ---- Design -----------------------------------------------------------------

  logic                core_rst_n;
  logic                presetn;
  logic                pix_valid;
  logic                pix_sof;
  logic                pix_sor;
  logic [14*LANES-1:0] pix_data;
  logic                ro_valid;
  logic                ro_last;
  logic [31:0]         ro_data;
  logic                ro_ready;
  logic                psel;
  logic                penable;
  logic                pwrite;
  logic [12:0]         paddr;
  logic [31:0]         pwdata;
  logic [31:0]         prdata;
  logic                pready;
  logic                pslverr;
  logic                irq;
  logic [15:0]         scan_out;

  evp #(
    .LANES (LANES)
  ) dut (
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
    .scan_in    (16'b0),
    .scan_out   (scan_out)
  );

  // ---- Output monitor ---------------------------------------------------------

  logic checking = 1'b0;
  int   unknown_cycles;

  always @(posedge core_clk) begin
    if (checking && $isunknown({ro_valid, ro_last, pready, pslverr, irq, scan_out})) begin
      unknown_cycles++;
      $error("unknown control output at %0t: ro_valid %b ro_last %b pready %b pslverr %b irq %b scan_out %h",
             $time, ro_valid, ro_last, pready, pslverr, irq, scan_out);
    end
  end

  // ---- APB read ---------------------------------------------------------------

  task automatic apb_read(input logic [12:0] address, output logic [31:0] data);
    int cycles = 0;
    @(negedge pclk);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = 1'b0;
    paddr   = address;
    @(negedge pclk);
    penable = 1'b1;
    @(posedge pclk);
    while (pready !== 1'b1 && cycles < 100) begin
      cycles++;
      @(posedge pclk);
    end
    data = prdata;
    @(negedge pclk);
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  // ---- Sequence ---------------------------------------------------------------

  // Every other input is known from the start. Both resets are held for the
  // specification's minimum of eight pclk cycles, while all registers start
  // unknown.
  logic [31:0] id;

  initial begin
    unknown_cycles = 0;
    core_rst_n     = 1'b0;
    presetn        = 1'b0;
    pix_valid      = 1'b0;
    pix_sof        = 1'b0;
    pix_sor        = 1'b0;
    pix_data       = '0;
    ro_ready       = 1'b1;
    psel           = 1'b0;
    penable        = 1'b0;
    pwrite         = 1'b0;
    paddr          = '0;
    pwdata         = '0;

    repeat (8) @(posedge pclk);
    checking = 1'b1;
    @(negedge pclk);
    core_rst_n = 1'b1;
    presetn    = 1'b1;

    repeat (8) @(posedge pclk);
    apb_read(13'h000, id);
    if (id !== 32'h4556_5001) begin
      $error("ID read %h after reset", id);
    end
    repeat (40) @(posedge pclk);

    if (unknown_cycles == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d cycles with an unknown control output", unknown_cycles);
    end
    $finish;
  end

endmodule
