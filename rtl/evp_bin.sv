// -----------------------------------------------------------------------------
// evp_bin.sv
// Energy binning against nine programmable edges
// -----------------------------------------------------------------------------

module evp_bin #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         run,
  input  logic         scan_en,
  input  logic         ev_valid,
  input  logic [15:0]  ev_energy,
  input  logic [4:0]   ev_row,
  input  logic [2:0]   ev_group,
  input  logic [143:0] edges,
  output logic         upd_valid,
  output logic [2:0]   upd_bin,
  output logic [4:0]   upd_row,
  output logic [2:0]   upd_group,
  output logic         out_of_range
);

  localparam int BIN_LATENCY = 2;
  localparam int EDGES       = 9;
  localparam int GROUP_BITS  = $clog2(32 / LANES);

  logic gclk;

  evp_clock_gate u_gate (
    .clk     (clk),
    .enable  (run),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // ---- Position ---------------------------------------------------------------

  // Only the group bits in use are carried, and the rest of upd_group is 0.
  logic [4:0]            delay_row   [1:BIN_LATENCY];
  logic [GROUP_BITS-1:0] delay_group [1:BIN_LATENCY];

  always_ff @(posedge clk) begin
    delay_row[1]   <= ev_row;
    delay_group[1] <= ev_group[GROUP_BITS-1:0];
    for (int k = 2; k <= BIN_LATENCY; k++) begin
      delay_row[k]   <= delay_row[k-1];
      delay_group[k] <= delay_group[k-1];
    end
  end

  assign upd_row   = delay_row[BIN_LATENCY];
  assign upd_group = 3'(delay_group[BIN_LATENCY]);

  // ---- Edge compare -----------------------------------------------------------

  logic [EDGES-1:0] above;
  logic [EDGES-1:0] compare_above;
  logic             compare_valid;

  always_comb begin
    for (int k = 0; k < EDGES; k++) begin
      above[k] = ev_energy >= edges[16*k +: 16];
    end
  end

  always_ff @(posedge gclk) begin
    compare_above <= above;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= ev_valid;
    end
  end

  // ---- Bin select -------------------------------------------------------------

  // With edges that are not ascending several bins can match, and the lowest
  // one is taken.
  logic [EDGES-2:0] match;
  logic [2:0]       bin;

  always_comb begin
    bin = 3'd0;
    for (int k = EDGES - 2; k >= 0; k--) begin
      match[k] = compare_above[k] && !compare_above[k+1];
      if (match[k]) begin
        bin = 3'(k);
      end
    end
  end

  always_ff @(posedge gclk) begin
    upd_bin <= bin;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upd_valid    <= 1'b0;
      out_of_range <= 1'b0;
    end else begin
      upd_valid    <= compare_valid && (match != '0);
      out_of_range <= compare_valid && (match == '0);
    end
  end

endmodule
