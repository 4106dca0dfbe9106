// -----------------------------------------------------------------------------
// evp_window.sv
// 3 x 3 peak search with sharing and charge sum
// -----------------------------------------------------------------------------

module evp_window #(
  parameter  int LANES      = 8,
  localparam int GROUPS     = 32 / LANES,
  localparam int GROUP_BITS = $clog2(GROUPS)
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    run,
  input  logic                    scan_en,
  input  logic                    flush,
  input  logic                    cm_valid,
  input  logic                    cm_tag,
  // The row-good flag of a slot already covers its own good flag.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                    cm_good,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                    cm_row_good,
  input  logic [4:0]              cm_row,
  input  logic [GROUP_BITS-1:0]   cm_group,
  input  logic [16*LANES-1:0]     cm_data,
  input  logic [15:0]             hit_threshold,
  input  logic [15:0]             share_threshold,
  input  logic                    sum_mode,
  output logic [LANES-1:0]        ev_valid,
  output logic [16*LANES-1:0]     ev_energy,
  output logic [4:0]              ev_row,
  output logic [GROUP_BITS-1:0]   ev_group
);

  // ---- Geometry ---------------------------------------------------------------

  // The center slot waits GROUPS + 1 slots, one more than a row, because the
  // last lane needs lane 0 of the next group in the row below.
  localparam int BELOW          = 1;
  localparam int CENTER         = GROUPS + 1;
  localparam int ABOVE          = 2 * GROUPS + 1;
  localparam int SUM_OFFSET     = 2;
  localparam int LINE_DEPTH     = ABOVE + SUM_OFFSET;
  localparam int HISTORY_DEPTH  = 2 * GROUPS;
  localparam int SUM_BITS       = 20;
  localparam int WIDTH          = LANES + 2;
  localparam int PEAK_WIDTH     = LANES + 4;
  localparam int SAME_WIDTH     = LANES + 2;

  /* verilator lint_off UNUSEDPARAM */
  localparam int WINDOW_LATENCY = CENTER + 4;
  /* verilator lint_on UNUSEDPARAM */

  localparam logic [GROUP_BITS-1:0] LAST_GROUP = GROUP_BITS'(GROUPS - 1);
  localparam logic [4:0]            LAST_ROW   = 5'd31;

  // ---- Clock gate -------------------------------------------------------------

  logic gclk;

  evp_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (run),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // ---- Line buffers -----------------------------------------------------------

  // Entry k holds the slot that arrived k cycles ago, and entry 0 is cm_data
  // itself. Only the last lane of the oldest slot is ever read.
  logic [16*LANES-1:0] line_data [1:LINE_DEPTH];
  logic [15:0]         line_tail;

  always_ff @(posedge gclk) begin
    line_data[1] <= cm_data;
    for (int k = 2; k <= LINE_DEPTH; k++) begin
      line_data[k] <= line_data[k-1];
    end
    line_tail <= line_data[LINE_DEPTH][16*LANES-1 -: 16];
  end

  // ---- Slot metadata ----------------------------------------------------------

  logic                  meta_valid    [1:CENTER];
  logic                  meta_tag      [1:CENTER];
  logic                  meta_row_good [1:CENTER];
  logic [4:0]            meta_row      [1:CENTER];
  logic [GROUP_BITS-1:0] meta_group    [1:CENTER];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 1; k <= CENTER; k++) begin
        meta_valid[k]    <= 1'b0;
        meta_tag[k]      <= 1'b0;
        meta_row_good[k] <= 1'b0;
        meta_row[k]      <= '0;
        meta_group[k]    <= '0;
      end
    end else begin
      meta_valid[1]    <= cm_valid;
      meta_tag[1]      <= cm_tag & ~flush;
      meta_row_good[1] <= cm_row_good;
      meta_row[1]      <= cm_row;
      meta_group[1]    <= cm_group;
      for (int k = 2; k <= CENTER; k++) begin
        meta_valid[k]    <= meta_valid[k-1];
        meta_tag[k]      <= meta_tag[k-1] & ~flush;
        meta_row_good[k] <= meta_row_good[k-1];
        meta_row[k]      <= meta_row[k-1];
        meta_group[k]    <= meta_group[k-1];
      end
    end
  end

  // ---- Frame edges ------------------------------------------------------------

  logic [4:0]            center_row;
  logic [GROUP_BITS-1:0] center_group;
  logic                  center_first_group;
  logic                  center_last_group;
  logic                  above_in;
  logic                  below_in;
  logic                  below_good;
  logic                  center_counted;

  assign center_row         = meta_row[CENTER];
  assign center_group       = meta_group[CENTER];
  assign center_first_group = (center_group == '0);
  assign center_last_group  = (center_group == LAST_GROUP);
  assign above_in           = (center_row != 5'd0);
  assign below_in           = (center_row != LAST_ROW);

  assign below_good = meta_valid[BELOW]
                    & meta_row_good[BELOW]
                    & (meta_row[BELOW] == center_row + 5'd1)
                    & (meta_group[BELOW] == center_group);

  assign center_counted = meta_valid[CENTER]
                        & meta_tag[CENTER]
                        & meta_row_good[CENTER]
                        & (~below_in | below_good);

  // ---- Compare window ---------------------------------------------------------

  // Index j holds column j - 1 of the group, so 0 and LANES + 1 are the edge
  // lanes of the groups on either side.
  logic signed [15:0] above  [0:WIDTH-1];
  logic signed [15:0] center [0:WIDTH-1];
  logic signed [15:0] below  [0:WIDTH-1];
  logic               column_in [0:WIDTH-1];

  assign above[0]        = line_data[ABOVE+1][16*LANES-1 -: 16];
  assign center[0]       = line_data[CENTER+1][16*LANES-1 -: 16];
  assign below[0]        = line_data[BELOW+1][16*LANES-1 -: 16];
  assign above[WIDTH-1]  = line_data[ABOVE-1][15:0];
  assign center[WIDTH-1] = line_data[CENTER-1][15:0];
  assign below[WIDTH-1]  = cm_data[15:0];

  assign column_in[0]       = ~center_first_group;
  assign column_in[WIDTH-1] = ~center_last_group;

  for (genvar j = 1; j <= LANES; j++) begin : g_window
    assign above[j]     = line_data[ABOVE][16*j-1 -: 16];
    assign center[j]    = line_data[CENTER][16*j-1 -: 16];
    assign below[j]     = line_data[BELOW][16*j-1 -: 16];
    assign column_in[j] = 1'b1;
  end

  // ---- Stage 1: compares and peak test ----------------------------------------

  logic signed [15:0] hit_level;
  logic signed [15:0] share_level;

  assign hit_level   = hit_threshold;
  assign share_level = share_threshold;

  logic [WIDTH-1:0] qualify_above;
  logic [WIDTH-1:0] qualify_center;
  logic [WIDTH-1:0] qualify_below;
  logic [LANES:0]   left_not_less;
  logic [LANES-1:0] peak;

  for (genvar j = 0; j < WIDTH; j++) begin : g_qualify
    assign qualify_above[j]  = above_in & column_in[j] & (above[j] >= share_level);
    assign qualify_center[j] = column_in[j] & (center[j] >= share_level);
    assign qualify_below[j]  = below_in & column_in[j] & (below[j] >= share_level);
  end

  for (genvar j = 0; j <= LANES; j++) begin : g_row_compare
    assign left_not_less[j] = (center[j] >= center[j+1]);
  end

  for (genvar i = 0; i < LANES; i++) begin : g_peak
    localparam int J = i + 1;

    logic earlier_ok;
    logic later_ok;

    assign earlier_ok = (~(above_in & column_in[J-1]) | (center[J] > above[J-1]))
                      & (~above_in | (center[J] > above[J]))
                      & (~(above_in & column_in[J+1]) | (center[J] > above[J+1]))
                      & (~column_in[J-1] | ~left_not_less[J-1]);

    assign later_ok = (~column_in[J+1] | left_not_less[J])
                    & (~(below_in & column_in[J-1]) | (center[J] >= below[J-1]))
                    & (~below_in | (center[J] >= below[J]))
                    & (~(below_in & column_in[J+1]) | (center[J] >= below[J+1]));

    assign peak[i] = (center[J] >= hit_level) & earlier_ok & later_ok;
  end

  logic [LANES-1:0]      peak_s1;
  logic [WIDTH-1:0]      qualify_above_s1;
  logic [WIDTH-1:0]      qualify_center_s1;
  logic [WIDTH-1:0]      qualify_below_s1;
  logic                  counted_s1;
  logic [4:0]            row_s1;
  logic [GROUP_BITS-1:0] group_s1;

  always_ff @(posedge gclk) begin
    peak_s1           <= peak;
    qualify_above_s1  <= qualify_above;
    qualify_center_s1 <= qualify_center;
    qualify_below_s1  <= qualify_below;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counted_s1 <= 1'b0;
      row_s1     <= '0;
      group_s1   <= '0;
    end else begin
      counted_s1 <= center_counted & ~flush;
      row_s1     <= center_row;
      group_s1   <= center_group;
    end
  end

  // ---- Stage 2: sharing and charge ownership ----------------------------------

  // Peak flags of the last two rows. A neighbour that also touches an earlier
  // peak gives its charge to that peak, and such a peak can only lie two rows
  // up, one row up two columns out, or two columns to the left. Positions next
  // to the peak are left out because two peaks are never adjacent.
  logic [LANES-1:0] peak_history [1:HISTORY_DEPTH];
  logic [1:0]       peak_oldest;

  always_ff @(posedge gclk) begin
    peak_history[1] <= peak_s1;
    for (int k = 2; k <= HISTORY_DEPTH; k++) begin
      peak_history[k] <= peak_history[k-1];
    end
    peak_oldest <= peak_history[HISTORY_DEPTH][LANES-1 -: 2];
  end

  logic                  first_group_s1;
  logic                  last_group_s1;
  logic                  near_in;
  logic                  far_in;
  logic [PEAK_WIDTH-1:0] peak_far;
  logic [PEAK_WIDTH-1:0] peak_near;
  logic [SAME_WIDTH-1:0] peak_same;

  assign first_group_s1 = (group_s1 == '0);
  assign last_group_s1  = (group_s1 == LAST_GROUP);
  assign near_in        = (row_s1 != 5'd0);
  assign far_in         = (row_s1 > 5'd1);

  // Index k holds column k - 2 of the group.
  assign peak_far  = { {2{far_in & ~last_group_s1}}  & peak_history[2*GROUPS-1][1:0],
                       {LANES{far_in}}               & peak_history[2*GROUPS],
                       {2{far_in & ~first_group_s1}} & peak_oldest };

  assign peak_near = { {2{near_in & ~last_group_s1}}  & peak_history[GROUPS-1][1:0],
                       {LANES{near_in}}               & peak_history[GROUPS],
                       {2{near_in & ~first_group_s1}} & peak_history[GROUPS+1][LANES-1 -: 2] };

  assign peak_same = { peak_s1,
                       {2{~first_group_s1}} & peak_history[1][LANES-1 -: 2] };

  logic [LANES-1:0] owned_nw;
  logic [LANES-1:0] owned_n;
  logic [LANES-1:0] owned_ne;
  logic [LANES-1:0] owned_w;
  logic [LANES-1:0] owned_e;
  logic [LANES-1:0] owned_sw;
  logic [LANES-1:0] owned_s;
  logic [LANES-1:0] owned_se;
  logic [LANES-1:0] candidate;

  for (genvar i = 0; i < LANES; i++) begin : g_share
    localparam int J = i + 1;
    localparam int K = i + 2;

    logic shared;

    assign shared = qualify_above_s1[J-1] | qualify_above_s1[J] | qualify_above_s1[J+1]
                  | qualify_center_s1[J-1] | qualify_center_s1[J+1]
                  | qualify_below_s1[J-1] | qualify_below_s1[J] | qualify_below_s1[J+1];

    assign owned_nw[i] = qualify_above_s1[J-1]
                       & ~(peak_far[K-2] | peak_far[K-1] | peak_far[K] | peak_near[K-2] | peak_same[K-2]);
    assign owned_n[i]  = qualify_above_s1[J]
                       & ~(peak_far[K-1] | peak_far[K] | peak_far[K+1]);
    assign owned_ne[i] = qualify_above_s1[J+1]
                       & ~(peak_far[K] | peak_far[K+1] | peak_far[K+2] | peak_near[K+2]);
    assign owned_w[i]  = qualify_center_s1[J-1]
                       & ~(peak_near[K-2] | peak_same[K-2]);
    assign owned_e[i]  = qualify_center_s1[J+1]
                       & ~peak_near[K+2];
    assign owned_sw[i] = qualify_below_s1[J-1]
                       & ~peak_same[K-2];
    assign owned_s[i]  = qualify_below_s1[J];
    assign owned_se[i] = qualify_below_s1[J+1];

    assign candidate[i] = peak_s1[i] & (sum_mode | ~shared);
  end

  logic [LANES-1:0]      owned_nw_s2;
  logic [LANES-1:0]      owned_n_s2;
  logic [LANES-1:0]      owned_ne_s2;
  logic [LANES-1:0]      owned_w_s2;
  logic [LANES-1:0]      owned_e_s2;
  logic [LANES-1:0]      owned_sw_s2;
  logic [LANES-1:0]      owned_s_s2;
  logic [LANES-1:0]      owned_se_s2;
  logic [LANES-1:0]      candidate_s2;
  logic                  counted_s2;
  logic [4:0]            row_s2;
  logic [GROUP_BITS-1:0] group_s2;

  always_ff @(posedge gclk) begin
    owned_nw_s2  <= owned_nw;
    owned_n_s2   <= owned_n;
    owned_ne_s2  <= owned_ne;
    owned_w_s2   <= owned_w;
    owned_e_s2   <= owned_e;
    owned_sw_s2  <= owned_sw;
    owned_s_s2   <= owned_s;
    owned_se_s2  <= owned_se;
    candidate_s2 <= candidate;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counted_s2 <= 1'b0;
      row_s2     <= '0;
      group_s2   <= '0;
    end else begin
      counted_s2 <= counted_s1 & ~flush;
      row_s2     <= row_s1;
      group_s2   <= group_s1;
    end
  end

  // ---- Stage 3: operand select and first compressor levels --------------------

  function automatic logic [SUM_BITS-1:0] widen(input logic [15:0] value, input logic take);
    return take ? {{(SUM_BITS-16){value[15]}}, value} : '0;
  endfunction

  function automatic logic [SUM_BITS-1:0] csa_sum(input logic [SUM_BITS-1:0] a,
                                                  input logic [SUM_BITS-1:0] b,
                                                  input logic [SUM_BITS-1:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [SUM_BITS-1:0] csa_carry(input logic [SUM_BITS-1:0] a,
                                                    input logic [SUM_BITS-1:0] b,
                                                    input logic [SUM_BITS-1:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // The line buffer keeps shifting, so the window of this slot now sits two
  // entries further down. Reading it there saves two stages of window flops.
  localparam int ABOVE_SUM  = ABOVE + SUM_OFFSET;
  localparam int CENTER_SUM = CENTER + SUM_OFFSET;
  localparam int BELOW_SUM  = BELOW + SUM_OFFSET;

  logic [15:0] sum_above  [0:WIDTH-1];
  logic [15:0] sum_center [0:WIDTH-1];
  logic [15:0] sum_below  [0:WIDTH-1];

  assign sum_above[0]        = line_tail;
  assign sum_center[0]       = line_data[CENTER_SUM+1][16*LANES-1 -: 16];
  assign sum_below[0]        = line_data[BELOW_SUM+1][16*LANES-1 -: 16];
  assign sum_above[WIDTH-1]  = line_data[ABOVE_SUM-1][15:0];
  assign sum_center[WIDTH-1] = line_data[CENTER_SUM-1][15:0];
  assign sum_below[WIDTH-1]  = line_data[BELOW_SUM-1][15:0];

  for (genvar j = 1; j <= LANES; j++) begin : g_sum_window
    assign sum_above[j]  = line_data[ABOVE_SUM][16*j-1 -: 16];
    assign sum_center[j] = line_data[CENTER_SUM][16*j-1 -: 16];
    assign sum_below[j]  = line_data[BELOW_SUM][16*j-1 -: 16];
  end

  // The low bits of the carry vectors are always zero and are not stored.
  logic [SUM_BITS-1:0] partial_a [0:LANES-1];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SUM_BITS-1:0] partial_b [0:LANES-1];
  logic [SUM_BITS-1:0] partial_c [0:LANES-1];
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar i = 0; i < LANES; i++) begin : g_compress
    localparam int J = i + 1;

    logic [SUM_BITS-1:0] operand [0:8];
    logic [SUM_BITS-1:0] level_1 [0:5];
    logic [SUM_BITS-1:0] level_2 [0:3];

    assign operand[0] = widen(sum_center[J], 1'b1);
    assign operand[1] = widen(sum_above[J-1], owned_nw_s2[i]);
    assign operand[2] = widen(sum_above[J], owned_n_s2[i]);
    assign operand[3] = widen(sum_above[J+1], owned_ne_s2[i]);
    assign operand[4] = widen(sum_center[J-1], owned_w_s2[i]);
    assign operand[5] = widen(sum_center[J+1], owned_e_s2[i]);
    assign operand[6] = widen(sum_below[J-1], owned_sw_s2[i]);
    assign operand[7] = widen(sum_below[J], owned_s_s2[i]);
    assign operand[8] = widen(sum_below[J+1], owned_se_s2[i]);

    for (genvar t = 0; t < 3; t++) begin : g_level_1
      assign level_1[2*t]   = csa_sum(operand[3*t], operand[3*t+1], operand[3*t+2]);
      assign level_1[2*t+1] = csa_carry(operand[3*t], operand[3*t+1], operand[3*t+2]);
    end

    assign level_2[0] = csa_sum(level_1[0], level_1[1], level_1[2]);
    assign level_2[1] = csa_carry(level_1[0], level_1[1], level_1[2]);
    assign level_2[2] = csa_sum(level_1[3], level_1[4], level_1[5]);
    assign level_2[3] = csa_carry(level_1[3], level_1[4], level_1[5]);

    assign partial_a[i] = csa_sum(level_2[0], level_2[1], level_2[2]);
    assign partial_b[i] = csa_carry(level_2[0], level_2[1], level_2[2]);
    assign partial_c[i] = level_2[3];
  end

  logic [SUM_BITS-1:0]   partial_a_s3 [0:LANES-1];
  logic [SUM_BITS-1:1]   partial_b_s3 [0:LANES-1];
  logic [SUM_BITS-1:2]   partial_c_s3 [0:LANES-1];
  logic [LANES-1:0]      candidate_s3;
  logic                  counted_s3;
  logic [4:0]            row_s3;
  logic [GROUP_BITS-1:0] group_s3;

  always_ff @(posedge gclk) begin
    for (int i = 0; i < LANES; i++) begin
      partial_a_s3[i] <= partial_a[i];
      partial_b_s3[i] <= partial_b[i][SUM_BITS-1:1];
      partial_c_s3[i] <= partial_c[i][SUM_BITS-1:2];
    end
    candidate_s3 <= candidate_s2;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counted_s3 <= 1'b0;
      row_s3     <= '0;
      group_s3   <= '0;
    end else begin
      counted_s3 <= counted_s2 & ~flush;
      row_s3     <= row_s2;
      group_s3   <= group_s2;
    end
  end

  // ---- Stage 4: final add and clamp -------------------------------------------

  logic [16*LANES-1:0] energy;

  for (genvar i = 0; i < LANES; i++) begin : g_energy
    logic [SUM_BITS-1:0] sum_final;
    logic [SUM_BITS-1:0] carry_final;
    logic [SUM_BITS-1:0] total;
    logic                negative;
    logic                overflow;
    logic [SUM_BITS-1:0] carry_b;
    logic [SUM_BITS-1:0] carry_c;

    assign carry_b     = {partial_b_s3[i], 1'b0};
    assign carry_c     = {partial_c_s3[i], 2'b00};
    assign sum_final   = csa_sum(partial_a_s3[i], carry_b, carry_c);
    assign carry_final = csa_carry(partial_a_s3[i], carry_b, carry_c);
    assign total       = sum_final + carry_final;
    assign negative    = total[SUM_BITS-1];
    assign overflow    = ~negative & (|total[SUM_BITS-2:16]);

    assign energy[16*i+15 -: 16] = negative ? 16'h0000 : overflow ? 16'hFFFF : total[15:0];
  end

  always_ff @(posedge gclk) begin
    ev_energy <= energy;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_valid <= '0;
      ev_row   <= '0;
      ev_group <= '0;
    end else begin
      ev_valid <= {LANES{counted_s3 & ~flush}} & candidate_s3;
      ev_row   <= row_s3;
      ev_group <= group_s3;
    end
  end

endmodule
