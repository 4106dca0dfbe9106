// -----------------------------------------------------------------------------
// evp_reset_sync.sv
// Reset synchronizer, asynchronous assert and synchronous release
// -----------------------------------------------------------------------------

module evp_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic meta;
  logic release_n;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta      <= 1'b0;
      release_n <= 1'b0;
    end else begin
      meta      <= 1'b1;
      release_n <= meta;
    end
  end

  // Test mode hands the pin to the flops directly, so that the tester controls
  // reset during scan.
  assign rst_out_n = test_mode ? rst_in_n : release_n;

endmodule
