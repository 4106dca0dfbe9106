// -----------------------------------------------------------------------------
// cm_pair.sv
// Property check of a u_common_mode mutant against the original, under the
// input contract that the design gives the unit
// -----------------------------------------------------------------------------
//
// u_orig is rtl/evp_common_mode.sv. u_mut is a copy written into the build
// folder with one mutant applied and the module renamed to
// evp_common_mode_mutant. Both take the same inputs, at LANES = 8 and
// INPUT_LEAD = 4 as in rtl/evp.sv, with scan_en held at 0 (functional mode).
//
// The clock is a signal: one solver step is half a period, and clk rises at
// every second step (step_regs.v). The gated clocks of the unit keep their own edges.
//
// Input contract (assumed here, and checked on the design by pipe_contract.sv):
//   C1  every input other than rst_n changes only as clk rises, as the outputs
//       of registers on clk do;
//   C2  rst_n is low in the first step, falls at any step and rises only as
//       clk rises (the core reset synchronizer);
//   C3  tb_group is 0 while rst_n is low, and otherwise either 0 or one more
//       (modulo GROUPS) than the value that the unit took at the last edge;
//   C4  scan_en is 0.
//
// Claims, asserted at every step:
//   P1  the metadata outputs of both units are equal;
//   P2  cm_data of both units is equal whenever cm_row_good is set and run
//       has been high at each of the last SETTLE clk edges.
//
// CONGRUENCE = 1 assumes, for the registers after the row total (the
// reciprocal product, the mean and the subtraction), that the two units load
// equal values at a tick whose inputs to those registers were equal. That is
// the result of cm_back.ys, which proves that every register of the mutant
// but total_carry_q[21] has the next-state function of the original (the clock
// gate's latch apart, which both take from the same inputs while clk is low,
// as in the first step here). It spares the solver a comparison of two
// copies of the product tree.
//
// HELPERS selects the invariants that are asserted beside the claims, so
// that the induction closes: 0 none (for the search for a counterexample),
// 1 the internal registers of both units are equal once fresh (for the
// original against itself), 2 the relation that the bit-20 mutant keeps
// (the total carry's bit 21 inverted, and the total sum's bit 21 inverted
// after an even number of accumulator steps of the row).

module cm_pair #(
  parameter int HELPERS    = 0,
  parameter int CONGRUENCE = 0,
  parameter int SETTLE     = 16
) (
  input  logic         rst_n,
  input  logic         run,
  input  logic         flush,
  input  logic         tb_valid,
  input  logic         tb_tag,
  input  logic         tb_good,
  input  logic [4:0]   tb_row,
  input  logic [1:0]   tb_group,
  input  logic [127:0] cor_data,
  input  logic [15:0]  cm_threshold
);

  localparam int LANES       = 8;
  localparam int INPUT_LEAD  = 4;
  localparam int GROUPS      = 32 / LANES;
  localparam int META_DEPTH  = INPUT_LEAD + GROUPS + 5;
  localparam int PIXEL_DELAY = GROUPS + 4;
  localparam int ACC_STAGE   = INPUT_LEAD + 2;
  localparam int LOAD_STAGE  = INPUT_LEAD + 4;
  localparam logic [1:0] LAST_GROUP = 2'(GROUPS - 1);

  // ---- Clock as a signal --------------------------------------------------------

  // step_bit and step_bus (step_regs.v) take their input at every solver step.
  logic clk;
  logic clk_prev;
  logic started;

  step_bit u_clk     (.d(!clk),  .q(clk));
  step_bit u_clk_old (.d(clk),   .q(clk_prev));
  step_bit u_started (.d(1'b1),  .q(started));

  logic rise;
  logic first;
  assign rise  = clk && !clk_prev;
  assign first = !started;

  // ---- Contract -----------------------------------------------------------------

  logic         rst_n_prev;
  logic         run_prev;
  logic         flush_prev;
  logic [9:0]   meta_prev;
  logic [127:0] cor_data_prev;
  logic [15:0]  cm_threshold_prev;
  logic [255:0] inputs_prev;

  step_bus u_inputs_old (
    .d ({99'd0, rst_n, run, flush, tb_valid, tb_tag, tb_good, tb_row, tb_group, cor_data, cm_threshold}),
    .q (inputs_prev)
  );

  assign {rst_n_prev, run_prev, flush_prev, meta_prev, cor_data_prev, cm_threshold_prev} = inputs_prev[156:0];

  logic [1:0] group_taken;
  assign group_taken = u_orig.group_line[1];

  always_comb begin
    if (first) begin
      assume (!rst_n);
    end
    if (!first && !rise) begin
      assume (!rst_n || rst_n_prev);
      if (rst_n) begin
        assume (run == run_prev);
        assume (flush == flush_prev);
        assume ({tb_valid, tb_tag, tb_good, tb_row, tb_group} == meta_prev);
        assume (cor_data == cor_data_prev);
        assume (cm_threshold == cm_threshold_prev);
      end
    end
    if (!rst_n) begin
      assume (tb_group == '0);
    end
    assume (tb_group == '0 || tb_group == group_taken + 2'd1);
  end

  // ---- Units --------------------------------------------------------------------

  logic         o_valid, m_valid, o_tag, m_tag, o_good, m_good, o_row_good, m_row_good;
  logic [4:0]   o_row, m_row;
  logic [1:0]   o_group, m_group;
  logic [127:0] o_data, m_data;

  evp_common_mode #(
    .LANES      (LANES),
    .INPUT_LEAD (INPUT_LEAD)
  ) u_orig (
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
    .cm_valid     (o_valid),
    .cm_tag       (o_tag),
    .cm_good      (o_good),
    .cm_row_good  (o_row_good),
    .cm_row       (o_row),
    .cm_group     (o_group),
    .cm_data      (o_data)
  );

  evp_common_mode_mutant #(
    .LANES      (LANES),
    .INPUT_LEAD (INPUT_LEAD)
  ) u_mut (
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
    .cm_valid     (m_valid),
    .cm_tag       (m_tag),
    .cm_good      (m_good),
    .cm_row_good  (m_row_good),
    .cm_row       (m_row),
    .cm_group     (m_group),
    .cm_data      (m_data)
  );

  // ---- Edges with run high ------------------------------------------------------

  // since counts the clk edges in a row at which run was high, up to 31. The
  // clock gates of the unit pass exactly these edges.
  logic [4:0] since;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since <= '0;
    end else if (!run) begin
      since <= '0;
    end else if (since != 5'd31) begin
      since <= since + 5'd1;
    end
  end

  // ---- Register congruence of the back end -------------------------------------------

  // tick_clk has the edges of the units' gated clocks (run high, scan_en 0).
  logic tick_clk;

  sky130_fd_sc_hd__sdlclkp_4 u_tick (
    .CLK  (clk),
    .GATE (run),
    .SCE  (1'b0),
    .GCLK (tick_clk)
  );

  // Whether the inputs of each back-end register group were equal at the last
  // tick. No claim before the first tick.
  logic             product_in_eq = 1'b0;
  logic             mean_in_eq    = 1'b0;
  logic [LANES-1:0] result_in_eq  = '0;

  always_ff @(posedge tick_clk) begin
    product_in_eq <= {u_orig.reciprocal_q, u_orig.one_q, u_orig.two_q, u_orig.negative_digit_q,
                      u_orig.negative_q, u_orig.empty_q} ==
                     {u_mut.reciprocal_q, u_mut.one_q, u_mut.two_q, u_mut.negative_digit_q,
                      u_mut.negative_q, u_mut.empty_q};
    mean_in_eq    <= {u_orig.group_line[LOAD_STAGE], u_orig.product_sum_q, u_orig.product_carry_q,
                      u_orig.product_negative_q, u_orig.product_empty_q, u_orig.mean_q} ==
                     {u_mut.group_line[LOAD_STAGE], u_mut.product_sum_q, u_mut.product_carry_q,
                      u_mut.product_negative_q, u_mut.product_empty_q, u_mut.mean_q};
    for (int lane = 0; lane < LANES; lane++) begin
      result_in_eq[lane] <= {u_orig.pixel_line[PIXEL_DELAY][16*lane +: 16], u_orig.mean_q} ==
                            {u_mut.pixel_line[PIXEL_DELAY][16*lane +: 16], u_mut.mean_q};
    end
  end

  if (CONGRUENCE != 0) begin : g_congruence
    always_comb begin
      if (product_in_eq) begin
        assume ({u_orig.product_sum_q, u_orig.product_carry_q, u_orig.product_negative_q, u_orig.product_empty_q} ==
                {u_mut.product_sum_q, u_mut.product_carry_q, u_mut.product_negative_q, u_mut.product_empty_q});
      end
      if (mean_in_eq) begin
        assume (u_orig.mean_q == u_mut.mean_q);
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (result_in_eq[lane]) begin
          assume (o_data[16*lane +: 16] == m_data[16*lane +: 16]);
        end
      end
    end
  end

  // ---- Claims -------------------------------------------------------------------

  always_comb begin
    assert ({o_valid, o_tag, o_good, o_row_good, o_row, o_group} ==
            {m_valid, m_tag, m_good, m_row_good, m_row, m_group});
    if (o_row_good && since >= 5'(SETTLE)) begin
      assert (o_data == m_data);
    end
  end

  // ---- Invariants -----------------------------------------------------------------

  if (HELPERS != 0) begin : g_helpers

    // Metadata of both units, and the group order along the line.
    for (genvar s = 1; s <= META_DEPTH; s++) begin : g_meta
      always_comb begin
        assert (u_orig.valid_line[s] == u_mut.valid_line[s]);
        assert (u_orig.tag_line[s]   == u_mut.tag_line[s]);
        assert (u_orig.good_line[s]  == u_mut.good_line[s]);
        assert (u_orig.row_line[s]   == u_mut.row_line[s]);
        assert (u_orig.group_line[s] == u_mut.group_line[s]);
        if (s >= GROUPS) begin
          assert (u_orig.row_good_line[s] == u_mut.row_good_line[s]);
        end
        if (s < META_DEPTH) begin
          assert (u_orig.group_line[s] == '0 || u_orig.group_line[s] == u_orig.group_line[s+1] + 2'd1);
        end
      end
    end

    // Lookahead: a slot marked row-good has the last group of its row
    // GROUPS - 1 - group stages ahead of it.
    for (genvar s = GROUPS; s <= META_DEPTH; s++) begin : g_row_good
      always_comb begin
        if (u_orig.row_good_line[s]) begin
          for (int g = 0; g < GROUPS; g++) begin
            if (u_orig.group_line[s] == 2'(g)) begin
              assert (u_orig.group_line[s - (GROUPS - 1) + g] == LAST_GROUP);
            end
          end
        end
      end
    end

    // Registers fed only by the shared inputs are equal once written.
    for (genvar s = 1; s <= PIXEL_DELAY; s++) begin : g_pixel
      always_comb begin
        if (since >= 5'(s)) begin
          assert (u_orig.pixel_line[s] == u_mut.pixel_line[s]);
        end
      end
    end

    // The accumulator has taken group_line[ACC_STAGE] + 1 groups since the
    // row's group 0, whose step found the group registers written (one edge
    // with run high before it). Each later stage is one edge further.
    logic [4:0] acc_steps;
    logic [4:0] read_steps;
    logic [4:0] product_steps;
    assign acc_steps     = 5'(u_orig.group_line[ACC_STAGE]) + 5'd2;
    assign read_steps    = 5'(u_orig.group_line[ACC_STAGE+1]) + 5'd3;
    assign product_steps = 5'(u_orig.group_line[LOAD_STAGE]) + 5'd4;

    always_comb begin
      if (since >= 5'd1) begin
        assert (u_orig.group_sum_q   == u_mut.group_sum_q);
        assert (u_orig.group_carry_q == u_mut.group_carry_q);
        assert (u_orig.group_count_q == u_mut.group_count_q);
      end
      if (since >= acc_steps) begin
        assert (u_orig.total_count_q == u_mut.total_count_q);
        assert (u_orig.total_sum_q[20:0]   == u_mut.total_sum_q[20:0]);
        assert (u_orig.total_carry_q[20:0] == u_mut.total_carry_q[20:0]);
      end
      if (since >= read_steps) begin
        assert (u_orig.reciprocal_q == u_mut.reciprocal_q);
        assert (u_orig.empty_q      == u_mut.empty_q);
      end
      if (since >= product_steps) begin
        assert (u_orig.product_empty_q == u_mut.product_empty_q);
      end
    end

    // The accumulator's top bits and what follows from them.
    if (HELPERS == 1) begin : g_equal
      always_comb begin
        if (since >= acc_steps) begin
          assert (u_orig.total_sum_q[21]   == u_mut.total_sum_q[21]);
          assert (u_orig.total_carry_q[21] == u_mut.total_carry_q[21]);
        end
        if (since >= read_steps) begin
          assert (u_orig.one_q            == u_mut.one_q);
          assert (u_orig.two_q            == u_mut.two_q);
          assert (u_orig.negative_digit_q == u_mut.negative_digit_q);
          assert (u_orig.negative_q       == u_mut.negative_q);
        end
        if (since >= product_steps) begin
          assert (u_orig.product_sum_q      == u_mut.product_sum_q);
          assert (u_orig.product_carry_q    == u_mut.product_carry_q);
          assert (u_orig.product_negative_q == u_mut.product_negative_q);
        end
      end
    end else begin : g_bit20
      // After k accumulator steps since the row's group 0, the mutant's total
      // is 2^21 * k above the original's (modulo 2^22): bit 21 of the carry
      // always differs, and bit 21 of the sum differs when k is even. The row
      // total is read at the row's last group, after GROUPS steps.
      always_comb begin
        if (since >= acc_steps) begin
          assert (u_orig.total_carry_q[21] != u_mut.total_carry_q[21]);
          assert ((u_orig.total_sum_q[21] ^ u_mut.total_sum_q[21]) ==
                  u_orig.group_line[ACC_STAGE][0]);
        end
        if (since >= read_steps && u_orig.group_line[ACC_STAGE+1][0]) begin
          assert (u_orig.one_q            == u_mut.one_q);
          assert (u_orig.two_q            == u_mut.two_q);
          assert (u_orig.negative_digit_q == u_mut.negative_digit_q);
          assert (u_orig.negative_q       == u_mut.negative_q);
        end
        if (since >= product_steps && u_orig.group_line[LOAD_STAGE][0]) begin
          assert (u_orig.product_sum_q      == u_mut.product_sum_q);
          assert (u_orig.product_carry_q    == u_mut.product_carry_q);
          assert (u_orig.product_negative_q == u_mut.product_negative_q);
        end
      end
    end

    // The mean is loaded as a row's last group passes LOAD_STAGE. It is equal
    // while the newest last group in the stages after LOAD_STAGE was loaded
    // from an equal product.
    for (genvar s = LOAD_STAGE + 1; s <= META_DEPTH - 1; s++) begin : g_mean
      logic newest;
      always_comb begin
        newest = u_orig.group_line[s] == LAST_GROUP;
        for (int t = LOAD_STAGE + 1; t < s; t++) begin
          newest = newest && u_orig.group_line[t] != LAST_GROUP;
        end
        if (newest && since >= 5'(s - LOAD_STAGE + GROUPS + 4)) begin
          assert (u_orig.mean_q == u_mut.mean_q);
        end
      end
    end

  end

endmodule
