// -----------------------------------------------------------------------------
// evp_scan_tb.sv
// Shift-mode testbench of the stitched evp netlist
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module evp_scan_tb;

  localparam int  CHAINS      = 16;
  localparam time PERIOD      = 40ns;
  localparam int  MAX_REPORTS = 20;

  // Chain lengths, offsets and flop probes of the stitched layout
  `include "scan_chains.svh"

  localparam int  SHIFT_CYCLES = 2 * MAX_LENGTH + 8;

  // ---- Clocks -----------------------------------------------------------------

  // Both clocks run at the tester's shift rate, in phase, because no chain
  // mixes them.
  logic clock = 1'b0;

  always #(PERIOD / 2) clock = !clock;

  // ---- Design -----------------------------------------------------------------

  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic              ro_valid;
  logic              ro_last;
  logic [31:0]       ro_data;
  logic [31:0]       prdata;
  logic              pready;
  logic              pslverr;
  logic              irq;

  evp dut (
    .core_clk   (clock),
    .pclk       (clock),
    .core_rst_n (1'b1),
    .presetn    (1'b1),
    .pix_valid  (1'b0),
    .pix_sof    (1'b0),
    .pix_sor    (1'b0),
    .pix_data   (112'd0),
    .ro_valid   (ro_valid),
    .ro_last    (ro_last),
    .ro_data    (ro_data),
    .ro_ready   (1'b0),
    .psel       (1'b0),
    .penable    (1'b0),
    .pwrite     (1'b0),
    .paddr      (13'd0),
    .pwdata     (32'd0),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .irq        (irq),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ---- Patterns ---------------------------------------------------------------

  logic [31:0] pattern [CHAINS];

  function automatic logic [31:0] xorshift(logic [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // ---- Expected chain contents ------------------------------------------------

  // Position 0 of each chain sits next to its scan_in. Every rising edge moves
  // the whole record up by one and loads each chain's first position from its
  // pin, which also overwrites the bit that left the chain below.
  logic [FLOP_COUNT-1:0] expected = '0;
  logic [FLOP_COUNT-1:0] filled   = '0;

  always @(posedge clock) begin
    logic [FLOP_COUNT-1:0] next_expected;
    logic [FLOP_COUNT-1:0] next_filled;
    next_expected = expected << 1;
    next_filled   = filled << 1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      next_expected[CHAIN_START[chain]] = scan_in[chain];
      next_filled[CHAIN_START[chain]]   = 1'b1;
    end
    expected <= next_expected;
    filled   <= next_filled;
  end

  // ---- Shift and compare ------------------------------------------------------

  int errors;
  int reports;
  int flop_checks;
  int out_checks;

  task automatic compare(int cycle);
    if ((flop_state & filled) !== (expected & filled)) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
          int bit_index;
          bit_index = CHAIN_START[chain] + position;
          if (filled[bit_index] && flop_state[bit_index] !== expected[bit_index]) begin
            errors++;
            if (reports < MAX_REPORTS) begin
              $display("SCAN MISS: cycle %0d chain %0d position %0d holds %b, expected %b",
                       cycle, chain, position, flop_state[bit_index], expected[bit_index]);
              reports++;
            end
          end
        end
      end
    end
    flop_checks += $countones(filled);

    for (int chain = 0; chain < CHAINS; chain++) begin
      int last;
      last = CHAIN_START[chain] + CHAIN_LENGTH[chain] - 1;
      if (filled[last]) begin
        out_checks++;
        if (scan_out[chain] !== (expected[last] ^ OUT_INVERTED[chain])) begin
          errors++;
          if (reports < MAX_REPORTS) begin
            $display("SCAN MISS: cycle %0d scan_out[%0d] is %b, expected %b",
                     cycle, chain, scan_out[chain], expected[last] ^ OUT_INVERTED[chain]);
            reports++;
          end
        end
      end
    end
  endtask

  initial begin
    errors      = 0;
    reports     = 0;
    flop_checks = 0;
    out_checks  = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = 32'h9E37_79B9 * (chain + 1);
    end

    // Inputs change and results are read on the falling edge, well clear of
    // the unit delay of the flops after the rising edge.
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      @(negedge clock);
      compare(cycle);
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain] = xorshift(pattern[chain]);
        scan_in[chain] = pattern[chain][0];
      end
      if (reports >= MAX_REPORTS) begin
        break;
      end
    end

    if (errors == 0 && out_checks > 0) begin
      $display("SCAN PASS: %0d chains, %0d flops, %0d cycles, %0d flop and %0d scan_out compares",
               CHAINS, FLOP_COUNT, SHIFT_CYCLES, flop_checks, out_checks);
    end else begin
      $error("SCAN FAIL: %0d misses", errors);
    end
    $finish;
  end

endmodule
