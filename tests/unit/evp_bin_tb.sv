// -----------------------------------------------------------------------------
// evp_bin_tb.sv
// Unit testbench of the energy binning
// -----------------------------------------------------------------------------

module evp_bin_tb #(
  parameter int LANES = 8
);

  localparam int LATENCY    = 2;
  localparam int GROUP_BITS = $clog2(32 / LANES);
  localparam int EVENTS     = 200_000;
  localparam int MAX_CYCLES = 400_000;

  logic         clk;
  logic         rst_n;
  logic         run;
  logic         ev_valid;
  logic [15:0]  ev_energy;
  logic [4:0]   ev_row;
  logic [2:0]   ev_group;
  logic [143:0] edges;
  logic         upd_valid;
  logic [2:0]   upd_bin;
  logic [4:0]   upd_row;
  logic [2:0]   upd_group;
  logic         out_of_range;

  evp_bin #(
    .LANES (LANES)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .run          (run),
    .scan_en      (1'b0),
    .ev_valid     (ev_valid),
    .ev_energy    (ev_energy),
    .ev_row       (ev_row),
    .ev_group     (ev_group),
    .edges        (edges),
    .upd_valid    (upd_valid),
    .upd_bin      (upd_bin),
    .upd_row      (upd_row),
    .upd_group    (upd_group),
    .out_of_range (out_of_range)
  );

  // The run ends by stopping the clock, so that the verdict stays the last
  // line of the log.
  logic running;

  initial begin
    clk     = 1'b0;
    running = 1'b1;
    while (running) begin
      #5;
      if (running) begin
        clk = ~clk;
      end
      if (running && $time > 64'(10 * MAX_CYCLES)) begin
        $display("BENCH FAIL (watchdog after %0d cycles)", MAX_CYCLES);
        running = 1'b0;
      end
    end
  end

  // ---- Reference --------------------------------------------------------------

  // expect_word is {valid, out_of_range, bin, row, group}.
  logic [12:0] expect_word [1:LATENCY];
  int          errors;
  int          in_bin [8];
  int          outside;

  function automatic logic [3:0] reference_bin(logic [15:0] energy, logic [143:0] table_edges);
    for (int k = 0; k < 8; k++) begin
      if (energy >= table_edges[16*k +: 16] && energy < table_edges[16*(k+1) +: 16]) begin
        return {1'b1, 3'(k)};
      end
    end
    return 4'd0;
  endfunction

  function automatic logic [15:0] pick_energy();
    int k;
    k = $urandom_range(8);
    case ($urandom_range(5))
      0:       return edges[16*k +: 16];
      1:       return edges[16*k +: 16] - 16'd1;
      2:       return edges[16*k +: 16] + 16'd1;
      3:       return ($urandom_range(1) == 0) ? 16'd0 : 16'hffff;
      default: return 16'($urandom);
    endcase
  endfunction

  task automatic new_edges(int style);
    logic [15:0] value;
    value = 16'($urandom_range(2000));
    for (int k = 0; k < 9; k++) begin
      case (style)
        0: begin
          edges[16*k +: 16] = value;
          value = value + 16'($urandom_range(1, 7000));
        end
        1:       edges[16*k +: 16] = 16'($urandom);
        default: edges[16*k +: 16] = 16'($urandom_range(3)) * 16'h4000;
      endcase
    end
  endtask

  // ---- Sequence ---------------------------------------------------------------

  logic [3:0]  bin_ref;
  logic [12:0] actual;
  logic [2:0]  expected_group;
  logic        live;
  int unsigned seed;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    errors    = 0;
    outside   = 0;
    for (int k = 0; k < 8; k++) begin
      in_bin[k] = 0;
    end
    for (int k = 1; k <= LATENCY; k++) begin
      expect_word[k] = 13'd0;
    end
    rst_n     = 1'b0;
    run       = 1'b0;
    ev_valid  = 1'b0;
    ev_energy = 16'd0;
    ev_row    = 5'd0;
    ev_group  = 3'd0;
    new_edges(0);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    run = 1'b1;

    for (int event_index = 0; event_index < EVENTS; event_index++) begin
      @(negedge clk);

      // Outputs of the request LATENCY cycles back
      actual = {upd_valid, out_of_range, upd_bin, upd_row, upd_group};
      live   = expect_word[LATENCY][12] || expect_word[LATENCY][11];
      if (actual[12:11] !== expect_word[LATENCY][12:11]
          || (live && actual[7:0] !== expect_word[LATENCY][7:0])
          || (expect_word[LATENCY][12] && actual[10:8] !== expect_word[LATENCY][10:8])) begin
        errors++;
        if (errors <= 10) begin
          $display("MISS event %0d: got %04h expected %04h", event_index, actual,
                   expect_word[LATENCY]);
        end
      end
      for (int k = LATENCY; k > 1; k--) begin
        expect_word[k] = expect_word[k-1];
      end

      // Edges change only while no event is in flight, as between acquisitions.
      if (event_index % 5000 == 4999) begin
        ev_valid       = 1'b0;
        expect_word[1] = 13'd0;
        run            = 1'b0;
        repeat (LATENCY + 2) @(negedge clk);
        new_edges((event_index / 5000) % 3);
        repeat (LATENCY + 2) @(negedge clk);
        run = 1'b1;
        for (int k = 1; k <= LATENCY; k++) begin
          expect_word[k] = 13'd0;
        end
        continue;
      end

      ev_valid  = $urandom_range(99) < 80;
      ev_energy = pick_energy();
      ev_row    = 5'($urandom);
      ev_group  = 3'($urandom);
      expected_group = 3'(ev_group[GROUP_BITS-1:0]);
      bin_ref   = reference_bin(ev_energy, edges);
      expect_word[1] = {ev_valid && bin_ref[3], ev_valid && !bin_ref[3], bin_ref[2:0],
                        ev_row, expected_group};
      if (ev_valid && bin_ref[3]) begin
        in_bin[bin_ref[2:0]]++;
      end else if (ev_valid) begin
        outside++;
      end
    end

    $display("events per bin %0d %0d %0d %0d %0d %0d %0d %0d, out of range %0d",
             in_bin[0], in_bin[1], in_bin[2], in_bin[3], in_bin[4], in_bin[5], in_bin[6],
             in_bin[7], outside);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    running = 1'b0;
  end

endmodule
