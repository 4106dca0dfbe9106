// -----------------------------------------------------------------------------
// evp_bank.sv
// Histogram bank with saturating read-modify-write
// -----------------------------------------------------------------------------

module evp_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        upd_valid,
  input  logic [8:0]  upd_addr,
  input  logic        upd_half,
  input  logic        clr_valid,
  input  logic [8:0]  clr_addr,
  input  logic        rd_valid,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data
);

  // Both latencies count from the request at the bank inputs. An update or a
  // clear is written at the falling edge of cycle BANK_UPDATE_LATENCY.
  localparam int BANK_READ_LATENCY   = 3;
  localparam int BANK_UPDATE_LATENCY = BANK_READ_LATENCY + 1;
  localparam int STAGES              = BANK_UPDATE_LATENCY - 1;

  // ---- Request pipeline -------------------------------------------------------

  // The bank stands about 1 mm from the window and the controller, so stage 1
  // registers every request beside the macro. Stage 1 drives the read port,
  // and the last stage meets the captured word and drives the write port.
  logic       stage_update [1:STAGES];
  logic       stage_clear  [1:STAGES];
  logic [8:0] stage_addr   [1:STAGES];
  logic       stage_half   [1:STAGES];
  logic       fetch_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 1; k <= STAGES; k++) begin
        stage_update[k] <= 1'b0;
        stage_clear[k]  <= 1'b0;
      end
      fetch_read <= 1'b0;
    end else begin
      stage_update[1] <= upd_valid;
      stage_clear[1]  <= clr_valid;
      fetch_read      <= rd_valid;
      for (int k = 2; k <= STAGES; k++) begin
        stage_update[k] <= stage_update[k-1];
        stage_clear[k]  <= stage_clear[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_addr[1] <= upd_valid ? upd_addr : (clr_valid ? clr_addr : rd_addr);
    stage_half[1] <= upd_half;
    for (int k = 2; k <= STAGES; k++) begin
      stage_addr[k] <= stage_addr[k-1];
      stage_half[k] <= stage_half[k-1];
    end
  end

  // ---- Macro ------------------------------------------------------------------

  logic        write_update;
  logic        write_clear;
  logic        write_half;
  logic [15:0] current;
  logic [15:0] count;
  logic [31:0] read_data;
  logic [31:0] dout0_unused;

  assign write_update = stage_update[STAGES];
  assign write_clear  = stage_clear[STAGES];
  assign write_half   = stage_half[STAGES];

  evp_sram_512x32 u_sram (
    .clk    (clk),
    .csb0   (!(write_update || write_clear)),
    .web0   (1'b0),
    .wmask0 (write_clear ? 4'b1111 : {write_half, write_half, !write_half, !write_half}),
    .addr0  (stage_addr[STAGES]),
    .din0   (write_clear ? 32'd0 : {count, count}),
    .csb1   (!(stage_update[1] || fetch_read)),
    .addr1  (stage_addr[1]),
    .dout0  (dout0_unused),
    .dout1  (read_data)
  );

  // ---- Capture ----------------------------------------------------------------

  // The macro drives dout1 after the falling edge. The capture register takes
  // it at the next rising edge with no gate in between, because the pin
  // allows only 27.56 fF of load.
  always_ff @(posedge clk) begin
    rd_data <= read_data;
  end

  // ---- Saturating increment ---------------------------------------------------

  assign current = stage_half[BANK_READ_LATENCY] ? rd_data[31:16] : rd_data[15:0];
  assign count   = current + {15'd0, !(&current)};

  // ---- Checks -----------------------------------------------------------------

  logic update_busy;
  logic clear_busy;

  always_comb begin
    update_busy = 1'b0;
    clear_busy  = 1'b0;
    for (int k = 1; k <= STAGES; k++) begin
      update_busy = update_busy || stage_update[k];
      clear_busy  = clear_busy || stage_clear[k];
    end
  end

  // There is no forwarding from the write port to the read port, so two
  // updates of one word must be at least STAGES cycles apart. Updates, clears
  // and readout reads share both ports, and a request of one kind must wait
  // until every request of another kind has been written.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      for (int k = 1; k < STAGES; k++) begin
        assert (!(upd_valid && stage_update[k] && upd_addr == stage_addr[k]));
      end
      assert (!(upd_valid && clr_valid));
      assert (!(upd_valid && rd_valid));
      assert (!(clr_valid && rd_valid));
      assert (!((clr_valid || rd_valid) && update_busy));
      assert (!((upd_valid || rd_valid) && clear_busy));
    end
  end

endmodule
