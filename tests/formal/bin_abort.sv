// -----------------------------------------------------------------------------
// bin_abort.sv
// Probe: can a bin classify an event by another slot's energy?
// -----------------------------------------------------------------------------
//
// The model is evp_window and the bin of lane 0, connected as in rtl/evp.sv,
// at LANES = 8. The window's inputs from the common-mode stage, the
// thresholds, the edges and the controller's run and flush levels are free,
// each changing only as clk rises, within the rules stated below; the core
// reset is low at power-up. The clock is a signal (step_regs.v).
//
// At each clk edge at which ev_valid[0] is high, the wrapper records which
// edges that event's own energy is at or above. The bin takes ev_valid on
// clk and the compare on its gated clock. The cover asks for a trace in which
// the bin's compare_valid is high but its compare register does not hold the
// compare of that event, and the two give another bin or range verdict.

module bin_abort (
  input  logic         rst_n,
  input  logic         run,
  input  logic         flush,
  input  logic         cm_valid,
  input  logic         cm_tag,
  input  logic         cm_good,
  input  logic         cm_row_good,
  input  logic [4:0]   cm_row,
  input  logic [1:0]   cm_group,
  input  logic [127:0] cm_data,
  input  logic [15:0]  hit_threshold,
  input  logic [15:0]  share_threshold,
  input  logic         sum_mode,
  input  logic [143:0] edges
);

  localparam int LANES = 8;
  localparam int EDGES = 9;

  // ---- Clock as a signal --------------------------------------------------------

  logic clk;
  logic clk_prev;
  logic started;

  step_bit u_clk     (.d(!clk), .q(clk));
  step_bit u_clk_old (.d(clk),  .q(clk_prev));
  step_bit u_started (.d(1'b1), .q(started));

  logic rise;
  assign rise = clk && !clk_prev;

  // ---- Free inputs: the module's ports ---------------------------------------------

  logic [255:0] free_now;
  logic [255:0] free_old;
  logic [255:0] wide_now;
  logic [255:0] wide_old;

  assign free_now = {110'd0, run, flush, cm_valid, cm_tag, cm_good,
                     cm_row_good, cm_row, cm_group, hit_threshold, share_threshold, sum_mode,
                     rst_n, edges[143:56]};
  assign wide_now = {edges[55:0], 72'd0, cm_data};

  step_bus u_free_old (.d(free_now), .q(free_old));
  step_bus u_wide_old (.d(wide_now), .q(wide_old));

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end else if (!rise) begin
      assume (free_now == free_old || (!rst_n && free_now[255:89] == free_old[255:89]
                                       && free_now[87:0] == free_old[87:0]));
      assume (wide_now == wide_old);
    end
  end

  // ---- The controller's levels, as evp_control gives them ---------------------------

  // run is high while the controller is not idle. flush is a one-cycle pulse
  // that starts with the edge at which START or ABORT changes the state, so
  // it is high only in the cycle after an edge at which run changed (or after
  // an ABORT in idle). Tags reach the window only while run is high, or in the
  // cycle of the flush that an ABORT gives, and only after run has been high
  // for 16 edges (CLEAR lasts 512). Without an ABORT, run falls only at the
  // end of readout, when no tag has reached the window for 31 edges and more
  // (DRAIN alone lasts 96).
  logic       run_at_edge;
  logic [4:0] run_edges;
  logic [4:0] quiet;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_at_edge <= 1'b0;
      run_edges   <= '0;
      quiet       <= 5'd31;
    end else begin
      quiet       <= cm_tag ? '0 : (quiet == 5'd31 ? quiet : quiet + 5'd1);
      run_at_edge <= run;
      run_edges   <= !run ? '0 : (run_edges == 5'd31 ? run_edges : run_edges + 5'd1);
    end
  end

  always_comb begin
    if (!rst_n) begin
      assume (!run && !flush);
    end
    if (flush) begin
      assume (run != run_at_edge || !run);
    end
    if (run_at_edge && !run && !flush) begin
      assume (quiet == 5'd31);
    end
    if (cm_tag) begin
      assume ((run && run_edges >= 5'd16) || (flush && !run));
    end
  end

  logic [LANES-1:0]    ev_valid;
  logic [16*LANES-1:0] ev_energy;
  logic [4:0]          ev_row;
  logic [1:0]          ev_group;

  evp_window #(
    .LANES (LANES)
  ) u_window (
    .clk             (clk),
    .rst_n           (rst_n),
    .run             (run),
    .scan_en         (1'b0),
    .flush           (flush),
    .cm_valid        (cm_valid),
    .cm_tag          (cm_tag),
    .cm_good         (cm_good),
    .cm_row_good     (cm_row_good),
    .cm_row          (cm_row),
    .cm_group        (cm_group),
    .cm_data         (cm_data),
    .hit_threshold   (hit_threshold),
    .share_threshold (share_threshold),
    .sum_mode        (sum_mode),
    .ev_valid        (ev_valid),
    .ev_energy       (ev_energy),
    .ev_row          (ev_row),
    .ev_group        (ev_group)
  );

  logic       upd_valid;
  logic [2:0] upd_bin;
  logic       out_of_range;

  evp_bin #(
    .LANES (LANES)
  ) u_bin (
    .clk          (clk),
    .rst_n        (rst_n),
    .run          (run),
    .scan_en      (1'b0),
    .ev_valid     (ev_valid[0]),
    .ev_energy    (ev_energy[15:0]),
    .ev_row       (ev_row),
    .ev_group     (3'(ev_group)),
    .edges        (edges),
    .upd_valid    (upd_valid),
    .upd_bin      (upd_bin),
    .upd_row      (),
    .upd_group    (),
    .out_of_range (out_of_range)
  );

  // ---- The event's own compare ------------------------------------------------------

  logic [EDGES-1:0] own_above;
  logic [EDGES-1:0] event_above;

  always_comb begin
    for (int k = 0; k < EDGES; k++) begin
      own_above[k] = ev_energy[15:0] >= edges[16*k +: 16];
    end
  end

  always_ff @(posedge clk) begin
    event_above <= own_above;
  end

  function automatic logic [EDGES-2:0] match_of(input logic [EDGES-1:0] above);
    for (int k = 0; k < EDGES - 1; k++) begin
      match_of[k] = above[k] && !above[k+1];
    end
  endfunction

  always_comb begin
    cover (u_bin.compare_valid && u_bin.compare_above != event_above &&
           (match_of(u_bin.compare_above) == '0) != (match_of(event_above) == '0));
  end

endmodule
