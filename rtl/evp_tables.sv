// -----------------------------------------------------------------------------
// evp_tables.sv
// Offset and gain tables with configuration port
// -----------------------------------------------------------------------------

module evp_tables #(
  parameter  int LANES      = 8,
  localparam int GROUPS     = 32 / LANES,
  localparam int GROUP_BITS = (GROUPS == 4) ? 2 : 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  run,
  input  logic                  scan_en,
  input  logic                  flush,
  input  logic                  px_valid,
  input  logic                  px_tag,
  input  logic                  px_good,
  input  logic [4:0]            px_row,
  input  logic [GROUP_BITS-1:0] px_group,
  input  logic [14*LANES-1:0]   px_data,
  input  logic                  cfg_req,
  input  logic                  cfg_write,
  input  logic [9:0]            cfg_index,
  input  logic [31:0]           cfg_wdata,
  output logic                  tb_valid,
  output logic                  tb_tag,
  output logic                  tb_good,
  output logic [4:0]            tb_row,
  output logic [GROUP_BITS-1:0] tb_group,
  output logic [14*LANES-1:0]   tb_data,
  output logic [32*LANES-1:0]   tb_word,
  output logic                  cfg_done,
  output logic [31:0]           cfg_rdata
);

  localparam int TABLE_LATENCY   = 3;
  localparam int TABLES          = 4;
  localparam int LANES_PER_TABLE = LANES / TABLES;

  // ---- Slot metadata -----------------------------------------------------------

  logic                  valid_line [1:TABLE_LATENCY];
  logic                  tag_line   [1:TABLE_LATENCY];
  logic                  good_line  [1:TABLE_LATENCY];
  logic [4:0]            row_line   [1:TABLE_LATENCY];
  logic [GROUP_BITS-1:0] group_line [1:TABLE_LATENCY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= TABLE_LATENCY; stage++) begin
        valid_line[stage] <= 1'b0;
        tag_line[stage]   <= 1'b0;
        good_line[stage]  <= 1'b0;
        row_line[stage]   <= '0;
        group_line[stage] <= '0;
      end
    end else begin
      valid_line[1] <= px_valid;
      tag_line[1]   <= px_tag & !flush;
      good_line[1]  <= px_good;
      row_line[1]   <= px_row;
      group_line[1] <= px_group;
      for (int stage = 2; stage <= TABLE_LATENCY; stage++) begin
        valid_line[stage] <= valid_line[stage-1];
        tag_line[stage]   <= tag_line[stage-1] & !flush;
        good_line[stage]  <= good_line[stage-1];
        row_line[stage]   <= row_line[stage-1];
        group_line[stage] <= group_line[stage-1];
      end
    end
  end

  assign tb_valid = valid_line[TABLE_LATENCY];
  assign tb_tag   = tag_line[TABLE_LATENCY];
  assign tb_good  = good_line[TABLE_LATENCY];
  assign tb_row   = row_line[TABLE_LATENCY];
  assign tb_group = group_line[TABLE_LATENCY];

  // ---- Configuration sequence --------------------------------------------------

  // Stage 1 drives the macro pins, stage 2 is the macro cycle and stage 3 holds
  // the captured word, so cfg_done follows cfg_req by four cycles.
  logic       cfg_pending [1:3];
  logic       cfg_read    [1:3];
  logic [1:0] cfg_table   [1:3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= 3; stage++) begin
        cfg_pending[stage] <= 1'b0;
        cfg_read[stage]    <= 1'b0;
        cfg_table[stage]   <= '0;
      end
      cfg_done <= 1'b0;
    end else begin
      cfg_pending[1] <= cfg_req;
      cfg_read[1]    <= !cfg_write;
      cfg_table[1]   <= cfg_index[9:8];
      for (int stage = 2; stage <= 3; stage++) begin
        cfg_pending[stage] <= cfg_pending[stage-1];
        cfg_read[stage]    <= cfg_read[stage-1];
        cfg_table[stage]   <= cfg_table[stage-1];
      end
      cfg_done <= cfg_pending[3];
    end
  end

  logic [31:0] port0_word [TABLES];

  always_ff @(posedge clk) begin
    if (cfg_pending[3] && cfg_read[3]) begin
      cfg_rdata <= port0_word[cfg_table[3]];
    end
  end

  // ---- Tables ------------------------------------------------------------------

  // The table clocks also run for the configuration sequence, because table
  // loads happen while the controller is idle and run is low.
  logic gate_enable;
  logic pipe_read;

  assign gate_enable = run | cfg_req | cfg_pending[2];
  assign pipe_read   = px_valid & run;

  for (genvar t = 0; t < TABLES; t++) begin : g_table
    logic        gclk;
    logic        cfg_hit;
    logic        csb0_q;
    logic        web0_q;
    logic [7:0]  addr0_q;
    logic [31:0] din0_q;
    logic        csb1_q;
    logic [7:0]  addr1_q;
    logic [31:0] dout0;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] dout1;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [31:0] word0_q;

    logic [14*LANES_PER_TABLE-1:0] data_line [1:TABLE_LATENCY];

    evp_clock_gate u_gate (
      .clk     (clk),
      .enable  (gate_enable),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    assign cfg_hit = cfg_req & (cfg_index[9:8] == 2'(t));

    // Port 0 select and write enable return to idle after each access, so they
    // stay on the free-running clock.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        csb0_q <= 1'b1;
        web0_q <= 1'b1;
      end else begin
        csb0_q <= !(cfg_hit | pipe_read);
        web0_q <= !(cfg_hit & cfg_write);
      end
    end

    always_ff @(posedge gclk) begin
      addr0_q <= cfg_hit ? cfg_index[7:0] : 8'({px_row, px_group});
      din0_q  <= cfg_wdata;
      word0_q <= dout0;
    end

    assign port0_word[t]                       = word0_q;
    assign tb_word[32*LANES_PER_TABLE*t +: 32] = word0_q;

    if (LANES_PER_TABLE == 2) begin : g_port1
      logic [31:0] word1_q;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          csb1_q <= 1'b1;
        end else begin
          csb1_q <= !pipe_read;
        end
      end

      always_ff @(posedge gclk) begin
        addr1_q <= {1'b1, px_row, px_group};
        word1_q <= dout1;
      end

      assign tb_word[32*(2*t+1) +: 32] = word1_q;
    end else begin : g_port0_only
      assign csb1_q  = 1'b1;
      assign addr1_q = '0;
    end

    evp_sram_256x32 u_sram (
      .clk    (clk),
      .csb0   (csb0_q),
      .web0   (web0_q),
      .wmask0 (4'hf),
      .addr0  (addr0_q),
      .din0   (din0_q),
      .csb1   (csb1_q),
      .addr1  (addr1_q),
      .dout0  (dout0),
      .dout1  (dout1)
    );

    // Sample delay to the captured table words
    always_ff @(posedge gclk) begin
      data_line[1] <= px_data[14*LANES_PER_TABLE*t +: 14*LANES_PER_TABLE];
      for (int stage = 2; stage <= TABLE_LATENCY; stage++) begin
        data_line[stage] <= data_line[stage-1];
      end
    end

    assign tb_data[14*LANES_PER_TABLE*t +: 14*LANES_PER_TABLE] = data_line[TABLE_LATENCY];
  end

endmodule
