// -----------------------------------------------------------------------------
// evp_correct.sv
// Offset and gain correction of one lane
// -----------------------------------------------------------------------------

module evp_correct (
  input  logic        clk,
  input  logic        run,
  input  logic        scan_en,
  input  logic [13:0] sample,
  input  logic [31:0] word,
  output logic [15:0] value
);

  /* verilator lint_off UNUSEDPARAM */
  localparam int CORRECT_LATENCY = 4;
  /* verilator lint_on UNUSEDPARAM */
  localparam int DIGITS          = 9;
  localparam int WIDTH           = 33;
  localparam int ROUNDING        = 13;

  logic gclk;

  evp_clock_gate u_gate (
    .clk     (clk),
    .enable  (run),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  function automatic logic [WIDTH-1:0] csa_sum(
    input logic [WIDTH-1:0] x,
    input logic [WIDTH-1:0] y,
    input logic [WIDTH-1:0] z
  );
    return x ^ y ^ z;
  endfunction

  function automatic logic [WIDTH-1:0] csa_carry(
    input logic [WIDTH-1:0] x,
    input logic [WIDTH-1:0] y,
    input logic [WIDTH-1:0] z
  );
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // ---- Stage 1: offset and gain recoding ---------------------------------------

  // The gain is recoded into radix-4 Booth digits. Digit k looks at gain bits
  // 2k+1, 2k and 2k-1. The top digit can only be 0 or +1 for an unsigned gain.
  logic [16:0]       multiplier;
  logic [16:0]       difference_q;
  logic [DIGITS-1:0] one_q;
  logic [DIGITS-2:0] two_q;
  logic [DIGITS-2:0] negative_q;

  assign multiplier = {word[31:16], 1'b0};

  always_ff @(posedge gclk) begin
    difference_q <= {3'b000, sample} - {1'b0, word[15:0]};
    for (int k = 0; k < DIGITS - 1; k++) begin
      one_q[k]      <= multiplier[2*k+1] ^ multiplier[2*k];
      two_q[k]      <= (multiplier[2*k+2] & !multiplier[2*k+1] & !multiplier[2*k]) |
                       (!multiplier[2*k+2] & multiplier[2*k+1] & multiplier[2*k]);
      negative_q[k] <= multiplier[2*k+2];
    end
    one_q[DIGITS-1] <= word[31];
  end

  // ---- Stage 2: partial products and carry-save tree ---------------------------

  logic [17:0]      single;
  logic [17:0]      double;
  logic [17:0]      partial  [DIGITS];
  logic [WIDTH-1:0] row      [DIGITS];
  logic [WIDTH-1:0] level1   [6];
  logic [WIDTH-1:0] level2   [4];
  logic [WIDTH-1:0] level3   [3];
  logic [WIDTH-1:0] sum_q;
  logic [WIDTH-1:0] carry_q;

  assign single = {difference_q[16], difference_q};
  assign double = {difference_q, 1'b0};

  // A negative digit takes the one's complement here. Its +1 goes into bit 2k
  // of the next row, which is still empty there, and the rounding constant
  // goes into bit 13 of the top row.
  for (genvar k = 0; k < DIGITS; k++) begin : g_row
    if (k == DIGITS - 1) begin : g_top
      assign partial[k] = {18{one_q[k]}} & single;
      assign row[k]     = (WIDTH'(signed'(partial[k])) << (2*k)) |
                          (WIDTH'(negative_q[k-1]) << (2*k-2)) |
                          (WIDTH'(1) << ROUNDING);
    end else begin : g_digit
      assign partial[k] = (({18{one_q[k]}} & single) | ({18{two_q[k]}} & double)) ^ {18{negative_q[k]}};
      if (k == 0) begin : g_first
        assign row[k] = WIDTH'(signed'(partial[k]));
      end else begin : g_next
        assign row[k] = (WIDTH'(signed'(partial[k])) << (2*k)) |
                        (WIDTH'(negative_q[k-1]) << (2*k-2));
      end
    end
  end

  // Nine rows reduce to two in four full-adder levels
  assign level1[0] = csa_sum(row[0], row[1], row[2]);
  assign level1[1] = csa_carry(row[0], row[1], row[2]);
  assign level1[2] = csa_sum(row[3], row[4], row[5]);
  assign level1[3] = csa_carry(row[3], row[4], row[5]);
  assign level1[4] = csa_sum(row[6], row[7], row[8]);
  assign level1[5] = csa_carry(row[6], row[7], row[8]);

  assign level2[0] = csa_sum(level1[0], level1[1], level1[2]);
  assign level2[1] = csa_carry(level1[0], level1[1], level1[2]);
  assign level2[2] = csa_sum(level1[3], level1[4], level1[5]);
  assign level2[3] = csa_carry(level1[3], level1[4], level1[5]);

  assign level3[0] = csa_sum(level2[0], level2[1], level2[2]);
  assign level3[1] = csa_carry(level2[0], level2[1], level2[2]);
  assign level3[2] = level2[3];

  always_ff @(posedge gclk) begin
    sum_q   <= csa_sum(level3[0], level3[1], level3[2]);
    carry_q <= csa_carry(level3[0], level3[1], level3[2]);
  end

  // ---- Stage 3: carry-propagate add and shift ----------------------------------

  /* verilator lint_off UNUSEDSIGNAL */
  logic [WIDTH-1:0] product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [18:0]      rounded_q;

  assign product = sum_q + carry_q;

  always_ff @(posedge gclk) begin
    rounded_q <= product[WIDTH-1:14];
  end

  // ---- Stage 4: clamp to 16 bits -----------------------------------------------

  logic in_range;

  assign in_range = (rounded_q[18:15] == 4'b0000) | (rounded_q[18:15] == 4'b1111);

  always_ff @(posedge gclk) begin
    if (in_range) begin
      value <= rounded_q[15:0];
    end else if (rounded_q[18]) begin
      value <= 16'h8000;
    end else begin
      value <= 16'h7fff;
    end
  end

endmodule
