// -----------------------------------------------------------------------------
// evp_common_mode.sv
// Row mean below threshold and its subtraction
// -----------------------------------------------------------------------------

module evp_common_mode #(
  parameter  int LANES      = 8,
  parameter  int INPUT_LEAD = 4,
  localparam int GROUPS     = 32 / LANES,
  localparam int GROUP_BITS = (GROUPS == 4) ? 2 : 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  run,
  input  logic                  scan_en,
  input  logic                  flush,
  input  logic                  tb_valid,
  input  logic                  tb_tag,
  input  logic                  tb_good,
  input  logic [4:0]            tb_row,
  input  logic [GROUP_BITS-1:0] tb_group,
  input  logic [16*LANES-1:0]   cor_data,
  input  logic [15:0]           cm_threshold,
  output logic                  cm_valid,
  output logic                  cm_tag,
  output logic                  cm_good,
  output logic                  cm_row_good,
  output logic [4:0]            cm_row,
  output logic [GROUP_BITS-1:0] cm_group,
  output logic [16*LANES-1:0]   cm_data
);

  // The mean of a row is ready five cycles after its last group, and every
  // pixel waits for it in a delay line of GROUPS + 4 stages.
  localparam int CM_LATENCY  = GROUPS + 5;
  localparam int PIXEL_DELAY = GROUPS + 4;
  localparam int META_DEPTH  = INPUT_LEAD + CM_LATENCY;
  localparam int LOOKAHEAD   = GROUPS - 1;

  localparam int SUM_WIDTH        = 22;
  localparam int COUNT_BITS       = 6;
  localparam int DIVIDEND_BITS    = 20;
  localparam int QUOTIENT_BITS    = 15;
  localparam int RECIPROCAL_SHIFT = 25;
  localparam int RECIPROCAL_BITS  = 26;
  localparam int PRODUCT_WIDTH    = RECIPROCAL_SHIFT + QUOTIENT_BITS;
  localparam int DIGITS           = 11;

  localparam logic [GROUP_BITS-1:0] LAST_GROUP = GROUP_BITS'(GROUPS - 1);

  logic gclk;

  evp_clock_gate u_gate (
    .clk     (clk),
    .enable  (run),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  function automatic logic [SUM_WIDTH-1:0] sum3(
    input logic [SUM_WIDTH-1:0] x,
    input logic [SUM_WIDTH-1:0] y,
    input logic [SUM_WIDTH-1:0] z
  );
    return x ^ y ^ z;
  endfunction

  function automatic logic [SUM_WIDTH-1:0] carry3(
    input logic [SUM_WIDTH-1:0] x,
    input logic [SUM_WIDTH-1:0] y,
    input logic [SUM_WIDTH-1:0] z
  );
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  function automatic logic [PRODUCT_WIDTH-1:0] product_sum3(
    input logic [PRODUCT_WIDTH-1:0] x,
    input logic [PRODUCT_WIDTH-1:0] y,
    input logic [PRODUCT_WIDTH-1:0] z
  );
    return x ^ y ^ z;
  endfunction

  function automatic logic [PRODUCT_WIDTH-1:0] product_carry3(
    input logic [PRODUCT_WIDTH-1:0] x,
    input logic [PRODUCT_WIDTH-1:0] y,
    input logic [PRODUCT_WIDTH-1:0] z
  );
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  function automatic logic [RECIPROCAL_BITS-1:0] reciprocal_of(input int count);
    if (count == 0 || count > 32) begin
      return '0;
    end
    return RECIPROCAL_BITS'(((1 << RECIPROCAL_SHIFT) + count - 1) / count);
  endfunction

  // ---- Slot metadata -----------------------------------------------------------

  logic                  valid_line    [1:META_DEPTH];
  logic                  tag_line      [1:META_DEPTH];
  logic                  good_line     [1:META_DEPTH];
  logic [4:0]            row_line      [1:META_DEPTH];
  logic [GROUP_BITS-1:0] group_line    [1:META_DEPTH];
  logic                  row_good_line [LOOKAHEAD+1:META_DEPTH];

  // The last group of a row trails group g by GROUPS-1-g slots. For the slot
  // at stage LOOKAHEAD that group sits at stage g, so its good flag is picked
  // from there.
  logic                  good_ahead [0:LOOKAHEAD];
  logic                  last_ahead [0:LOOKAHEAD];

  assign good_ahead[0] = tb_good;
  assign last_ahead[0] = tb_group == LAST_GROUP;

  for (genvar stage = 1; stage <= LOOKAHEAD; stage++) begin : g_ahead
    assign good_ahead[stage] = good_line[stage];
    assign last_ahead[stage] = group_line[stage] == LAST_GROUP;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= META_DEPTH; stage++) begin
        valid_line[stage] <= 1'b0;
        tag_line[stage]   <= 1'b0;
        good_line[stage]  <= 1'b0;
        row_line[stage]   <= '0;
        group_line[stage] <= '0;
      end
      for (int stage = LOOKAHEAD + 1; stage <= META_DEPTH; stage++) begin
        row_good_line[stage] <= 1'b0;
      end
    end else begin
      valid_line[1] <= tb_valid;
      tag_line[1]   <= tb_tag & !flush;
      good_line[1]  <= tb_good;
      row_line[1]   <= tb_row;
      group_line[1] <= tb_group;
      for (int stage = 2; stage <= META_DEPTH; stage++) begin
        valid_line[stage] <= valid_line[stage-1];
        tag_line[stage]   <= tag_line[stage-1] & !flush;
        good_line[stage]  <= good_line[stage-1];
        row_line[stage]   <= row_line[stage-1];
        group_line[stage] <= group_line[stage-1];
      end
      row_good_line[LOOKAHEAD+1] <= good_ahead[group_line[LOOKAHEAD]] & last_ahead[group_line[LOOKAHEAD]];
      for (int stage = LOOKAHEAD + 2; stage <= META_DEPTH; stage++) begin
        row_good_line[stage] <= row_good_line[stage-1];
      end
    end
  end

  assign cm_valid    = valid_line[META_DEPTH];
  assign cm_tag      = tag_line[META_DEPTH];
  assign cm_good     = good_line[META_DEPTH];
  assign cm_row_good = row_good_line[META_DEPTH];
  assign cm_row      = row_line[META_DEPTH];
  assign cm_group    = group_line[META_DEPTH];

  // ---- Stage 1: threshold and group sum ----------------------------------------

  // Each counted pixel adds 2c + 1, so the row total is the dividend 2S + N of
  // the rounded mean directly.
  logic [LANES-1:0]     counted;
  logic [SUM_WIDTH-1:0] term [LANES];
  logic [SUM_WIDTH-1:0] group_sum;
  logic [SUM_WIDTH-1:0] group_carry;
  logic [3:0]           group_count;
  logic [SUM_WIDTH-1:0] group_sum_q;
  logic [SUM_WIDTH-1:0] group_carry_q;
  logic [3:0]           group_count_q;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_term
    assign counted[lane] = valid_line[INPUT_LEAD] & (signed'(cor_data[16*lane +: 16]) < signed'(cm_threshold));
    assign term[lane]    = counted[lane] ? SUM_WIDTH'(signed'({cor_data[16*lane +: 16], 1'b1})) : '0;
  end

  if (LANES == 8) begin : g_tree8
    logic [SUM_WIDTH-1:0] level1 [6];
    logic [SUM_WIDTH-1:0] level2 [4];
    logic [SUM_WIDTH-1:0] level3 [3];

    assign level1[0]   = sum3(term[0], term[1], term[2]);
    assign level1[1]   = carry3(term[0], term[1], term[2]);
    assign level1[2]   = sum3(term[3], term[4], term[5]);
    assign level1[3]   = carry3(term[3], term[4], term[5]);
    assign level1[4]   = term[6];
    assign level1[5]   = term[7];

    assign level2[0]   = sum3(level1[0], level1[1], level1[2]);
    assign level2[1]   = carry3(level1[0], level1[1], level1[2]);
    assign level2[2]   = sum3(level1[3], level1[4], level1[5]);
    assign level2[3]   = carry3(level1[3], level1[4], level1[5]);

    assign level3[0]   = sum3(level2[0], level2[1], level2[2]);
    assign level3[1]   = carry3(level2[0], level2[1], level2[2]);
    assign level3[2]   = level2[3];

    assign group_sum   = sum3(level3[0], level3[1], level3[2]);
    assign group_carry = carry3(level3[0], level3[1], level3[2]);
  end else begin : g_tree4
    logic [SUM_WIDTH-1:0] level1 [3];

    assign level1[0]   = sum3(term[0], term[1], term[2]);
    assign level1[1]   = carry3(term[0], term[1], term[2]);
    assign level1[2]   = term[3];

    assign group_sum   = sum3(level1[0], level1[1], level1[2]);
    assign group_carry = carry3(level1[0], level1[1], level1[2]);
  end

  always_comb begin
    group_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      group_count = group_count + 4'(counted[lane]);
    end
  end

  always_ff @(posedge gclk) begin
    group_sum_q   <= group_sum;
    group_carry_q <= group_carry;
    group_count_q <= group_count;
  end

  // ---- Stage 2: row accumulator ------------------------------------------------

  // The accumulator stays in carry-save form and is resolved once per row.
  logic                  row_first;
  logic [SUM_WIDTH-1:0]  base_sum;
  logic [SUM_WIDTH-1:0]  base_carry;
  logic [SUM_WIDTH-1:0]  merge_sum;
  logic [SUM_WIDTH-1:0]  merge_carry;
  logic [SUM_WIDTH-1:0]  total_sum_q;
  logic [SUM_WIDTH-1:0]  total_carry_q;
  logic [COUNT_BITS-1:0] total_count_q;

  assign row_first   = group_line[INPUT_LEAD+1] == '0;
  assign base_sum    = row_first ? '0 : total_sum_q;
  assign base_carry  = row_first ? '0 : total_carry_q;
  assign merge_sum   = sum3(base_sum, base_carry, group_sum_q);
  assign merge_carry = carry3(base_sum, base_carry, group_sum_q);

  always_ff @(posedge gclk) begin
    total_sum_q   <= sum3(merge_sum, merge_carry, group_carry_q);
    total_carry_q <= carry3(merge_sum, merge_carry, group_carry_q);
    total_count_q <= (row_first ? '0 : total_count_q) + COUNT_BITS'(group_count_q);
  end

  // ---- Stage 3: dividend and reciprocal ----------------------------------------

  // floor(X / 2N) is taken as floor(floor(|X'| / 2) / N), where X' is X for
  // X >= 0 and ~X otherwise, with the quotient inverted back for X < 0. The
  // division by N is a multiply by ceil(2^25 / N), which is exact for every
  // quotient below 2^15.
  logic [RECIPROCAL_BITS-1:0] reciprocal_table [64];

  for (genvar count = 0; count < 64; count++) begin : g_reciprocal
    localparam logic [RECIPROCAL_BITS-1:0] VALUE = reciprocal_of(count);
    assign reciprocal_table[count] = VALUE;
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic [SUM_WIDTH-1:0]       dividend;
  logic [SUM_WIDTH-1:0]       magnitude;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [DIVIDEND_BITS:0]     multiplier;
  logic                       negative;
  logic [RECIPROCAL_BITS-1:0] reciprocal_q;
  logic [DIGITS-1:0]          one_q;
  logic [DIGITS-2:0]          two_q;
  logic [DIGITS-2:0]          negative_digit_q;
  logic                       negative_q;
  logic                       empty_q;

  assign dividend   = total_sum_q + total_carry_q;
  assign negative   = dividend[SUM_WIDTH-1];
  assign magnitude  = dividend ^ {SUM_WIDTH{negative}};
  assign multiplier = {magnitude[DIVIDEND_BITS:1], 1'b0};

  always_ff @(posedge gclk) begin
    reciprocal_q <= reciprocal_table[total_count_q];
    for (int k = 0; k < DIGITS - 1; k++) begin
      one_q[k]            <= multiplier[2*k+1] ^ multiplier[2*k];
      two_q[k]            <= (multiplier[2*k+2] & !multiplier[2*k+1] & !multiplier[2*k]) |
                             (!multiplier[2*k+2] & multiplier[2*k+1] & multiplier[2*k]);
      negative_digit_q[k] <= multiplier[2*k+2];
    end
    one_q[DIGITS-1] <= multiplier[DIVIDEND_BITS];
    negative_q      <= negative;
    empty_q         <= total_count_q == '0;
  end

  // ---- Stage 4: reciprocal product, carry-save ---------------------------------

  logic [RECIPROCAL_BITS+1:0] single;
  logic [RECIPROCAL_BITS+1:0] double;
  logic [RECIPROCAL_BITS+1:0] partial [DIGITS];
  logic [PRODUCT_WIDTH-1:0]   row     [DIGITS];
  logic [PRODUCT_WIDTH-1:0]   level1  [8];
  logic [PRODUCT_WIDTH-1:0]   level2  [6];
  logic [PRODUCT_WIDTH-1:0]   level3  [4];
  logic [PRODUCT_WIDTH-1:0]   level4  [3];
  logic [PRODUCT_WIDTH-1:0]   product_sum_q;
  logic [PRODUCT_WIDTH-1:0]   product_carry_q;
  logic                       product_negative_q;
  logic                       product_empty_q;

  assign single = {2'b00, reciprocal_q};
  assign double = {1'b0, reciprocal_q, 1'b0};

  for (genvar k = 0; k < DIGITS; k++) begin : g_row
    if (k == DIGITS - 1) begin : g_top
      assign partial[k] = {(RECIPROCAL_BITS+2){one_q[k]}} & single;
      assign row[k]     = (PRODUCT_WIDTH'(partial[k]) << (2*k)) |
                          (PRODUCT_WIDTH'(negative_digit_q[k-1]) << (2*k-2));
    end else begin : g_digit
      assign partial[k] = (({(RECIPROCAL_BITS+2){one_q[k]}} & single) |
                           ({(RECIPROCAL_BITS+2){two_q[k]}} & double)) ^
                          {(RECIPROCAL_BITS+2){negative_digit_q[k]}};
      if (k == 0) begin : g_first
        assign row[k] = PRODUCT_WIDTH'(signed'(partial[k]));
      end else begin : g_next
        assign row[k] = (PRODUCT_WIDTH'(signed'(partial[k])) << (2*k)) |
                        (PRODUCT_WIDTH'(negative_digit_q[k-1]) << (2*k-2));
      end
    end
  end

  assign level1[0] = product_sum3(row[0], row[1], row[2]);
  assign level1[1] = product_carry3(row[0], row[1], row[2]);
  assign level1[2] = product_sum3(row[3], row[4], row[5]);
  assign level1[3] = product_carry3(row[3], row[4], row[5]);
  assign level1[4] = product_sum3(row[6], row[7], row[8]);
  assign level1[5] = product_carry3(row[6], row[7], row[8]);
  assign level1[6] = row[9];
  assign level1[7] = row[10];

  assign level2[0] = product_sum3(level1[0], level1[1], level1[2]);
  assign level2[1] = product_carry3(level1[0], level1[1], level1[2]);
  assign level2[2] = product_sum3(level1[3], level1[4], level1[5]);
  assign level2[3] = product_carry3(level1[3], level1[4], level1[5]);
  assign level2[4] = level1[6];
  assign level2[5] = level1[7];

  assign level3[0] = product_sum3(level2[0], level2[1], level2[2]);
  assign level3[1] = product_carry3(level2[0], level2[1], level2[2]);
  assign level3[2] = product_sum3(level2[3], level2[4], level2[5]);
  assign level3[3] = product_carry3(level2[3], level2[4], level2[5]);

  assign level4[0] = product_sum3(level3[0], level3[1], level3[2]);
  assign level4[1] = product_carry3(level3[0], level3[1], level3[2]);
  assign level4[2] = level3[3];

  always_ff @(posedge gclk) begin
    product_sum_q      <= product_sum3(level4[0], level4[1], level4[2]);
    product_carry_q    <= product_carry3(level4[0], level4[1], level4[2]);
    product_negative_q <= negative_q;
    product_empty_q    <= empty_q;
  end

  // ---- Stage 5: row mean -------------------------------------------------------

  /* verilator lint_off UNUSEDSIGNAL */
  logic [PRODUCT_WIDTH-1:0] product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [QUOTIENT_BITS-1:0] quotient;
  logic [15:0]              mean_q;

  assign product  = product_sum_q + product_carry_q;
  assign quotient = product[PRODUCT_WIDTH-1:RECIPROCAL_SHIFT];

  // The mean is loaded with the last group of a row and held for all of its
  // groups at the subtraction.
  always_ff @(posedge gclk) begin
    if (group_line[INPUT_LEAD+4] == LAST_GROUP) begin
      if (product_empty_q) begin
        mean_q <= '0;
      end else begin
        mean_q <= {product_negative_q, quotient ^ {QUOTIENT_BITS{product_negative_q}}};
      end
    end
  end

  // ---- Pixel delay and subtraction ---------------------------------------------

  logic [16*LANES-1:0] pixel_line [1:PIXEL_DELAY];

  always_ff @(posedge gclk) begin
    pixel_line[1] <= cor_data;
    for (int stage = 2; stage <= PIXEL_DELAY; stage++) begin
      pixel_line[stage] <= pixel_line[stage-1];
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_subtract
    logic [16:0] difference;
    logic        in_range;
    logic [15:0] result_q;

    assign difference = {pixel_line[PIXEL_DELAY][16*lane+15], pixel_line[PIXEL_DELAY][16*lane +: 16]} -
                        {mean_q[15], mean_q};
    assign in_range   = difference[16] == difference[15];

    always_ff @(posedge gclk) begin
      if (in_range) begin
        result_q <= difference[15:0];
      end else if (difference[16]) begin
        result_q <= 16'h8000;
      end else begin
        result_q <= 16'h7fff;
      end
    end

    assign cm_data[16*lane +: 16] = result_q;
  end

endmodule
