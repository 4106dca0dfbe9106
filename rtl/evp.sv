// -----------------------------------------------------------------------------
// evp.sv
// Event processor top level
// -----------------------------------------------------------------------------

module evp #(
  parameter int LANES = 8
) (
  input  logic                core_clk,
  input  logic                pclk,
  input  logic                core_rst_n,
  input  logic                presetn,
  input  logic                pix_valid,
  input  logic                pix_sof,
  input  logic                pix_sor,
  input  logic [14*LANES-1:0] pix_data,
  output logic                ro_valid,
  output logic                ro_last,
  output logic [31:0]         ro_data,
  input  logic                ro_ready,
  input  logic                psel,
  input  logic                penable,
  input  logic                pwrite,
  input  logic [12:0]         paddr,
  input  logic [31:0]         pwdata,
  output logic [31:0]         prdata,
  output logic                pready,
  output logic                pslverr,
  output logic                irq,
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [15:0]         scan_in,
  output logic [15:0]         scan_out
);

  localparam int GROUPS         = 32 / LANES;
  localparam int GROUP_BITS     = $clog2(GROUPS);
  localparam int BANKS          = 8;
  localparam int BANKS_PER_LANE = BANKS / LANES;

  // Pins to bank write, in cycles: pixel input 2, tables 3, correction 4,
  // common mode GROUPS + 5, window GROUPS + 5, binning 2 and bank update 4,
  // or 25 + 2 * GROUPS (33 at eight lanes, 41 at four). The drain waits 96
  // cycles, so that wire stages added in the layout still fit.
  localparam int DRAIN_CYCLES = 96;

  // ---- Resets -----------------------------------------------------------------

  logic rst_n;
  logic pclk_rst_n;
  logic core_rst_pclk_n;

  evp_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  evp_reset_sync u_pclk_reset (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (pclk_rst_n)
  );

  evp_reset_sync u_core_reset_pclk (
    .clk       (pclk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_pclk_n)
  );

  // ---- Control ----------------------------------------------------------------

  logic [2:0]  state;
  logic        idle;
  logic        acquire;
  logic        flush;
  logic        run;
  logic        clr_valid;
  logic [8:0]  clr_addr;
  logic        readout_start;
  logic        readout_abort;
  logic        readout_done;
  logic        done_set;
  logic        start_cmd;
  logic        abort_cmd;
  logic        last_ended;

  evp_control #(
    .DRAIN_CYCLES (DRAIN_CYCLES)
  ) u_control (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .start         (start_cmd),
    .abort         (abort_cmd),
    .last_ended    (last_ended),
    .readout_done  (readout_done),
    .state         (state),
    .idle          (idle),
    .acquire       (acquire),
    .flush         (flush),
    .run           (run),
    .clr_valid     (clr_valid),
    .clr_addr      (clr_addr),
    .readout_start (readout_start),
    .readout_abort (readout_abort),
    .done_set      (done_set)
  );

  // ---- Registers --------------------------------------------------------------

  logic         req;
  logic [12:0]  req_addr;
  logic         req_write;
  logic [31:0]  req_wdata;
  logic         ack;
  logic [31:0]  ack_rdata;
  logic         ack_err;
  logic         done;
  logic [15:0]  frames;
  logic         sum_mode;
  logic [15:0]  cm_threshold;
  logic [15:0]  hit_threshold;
  logic [15:0]  share_threshold;
  logic [143:0] edges;
  logic         cfg_req;
  logic         cfg_write;
  logic [9:0]   cfg_index;
  logic [31:0]  cfg_wdata;
  logic         cfg_done;
  logic [31:0]  cfg_rdata;
  logic [15:0]  frame_count;
  logic         partial;

  logic [BANKS-1:0] bank_update;
  logic [LANES-1:0] bin_range;

  evp_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .req             (req),
    .req_addr        (req_addr),
    .req_write       (req_write),
    .req_wdata       (req_wdata),
    .state           (state),
    .idle            (idle),
    .done_set        (done_set),
    .frame_count     (frame_count),
    .partial         (partial),
    .upd_valid       (bank_update),
    .out_of_range    (8'(bin_range)),
    .cfg_done        (cfg_done),
    .cfg_rdata       (cfg_rdata),
    .ack             (ack),
    .ack_rdata       (ack_rdata),
    .ack_err         (ack_err),
    .done            (done),
    .start_cmd       (start_cmd),
    .abort_cmd       (abort_cmd),
    .frames          (frames),
    .sum_mode        (sum_mode),
    .cm_threshold    (cm_threshold),
    .hit_threshold   (hit_threshold),
    .share_threshold (share_threshold),
    .edges           (edges),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_index       (cfg_index),
    .cfg_wdata       (cfg_wdata)
  );

  evp_apb u_apb (
    .pclk          (pclk),
    .presetn       (pclk_rst_n),
    .core_in_reset (!core_rst_pclk_n),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .ack           (ack),
    .ack_rdata     (ack_rdata),
    .ack_err       (ack_err),
    .done          (done),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .irq           (irq),
    .req           (req),
    .req_addr      (req_addr),
    .req_write     (req_write),
    .req_wdata     (req_wdata)
  );

  // ---- Pixel input ------------------------------------------------------------

  logic                  px_valid;
  logic                  px_tag;
  logic                  px_good;
  logic [4:0]            px_row;
  logic [GROUP_BITS-1:0] px_group;
  logic [14*LANES-1:0]   px_data;

  evp_pixel_in #(
    .LANES (LANES)
  ) u_pixel_in (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .pix_valid   (pix_valid),
    .pix_sof     (pix_sof),
    .pix_sor     (pix_sor),
    .pix_data    (pix_data),
    .acquire     (acquire),
    .frames      (frames),
    .flush       (flush),
    .px_valid    (px_valid),
    .px_tag      (px_tag),
    .px_good     (px_good),
    .px_row      (px_row),
    .px_group    (px_group),
    .px_data     (px_data),
    .frame_count (frame_count),
    .partial     (partial),
    .last_ended  (last_ended)
  );

  // ---- Tables -----------------------------------------------------------------

  logic                  tb_valid;
  logic                  tb_tag;
  logic                  tb_good;
  logic [4:0]            tb_row;
  logic [GROUP_BITS-1:0] tb_group;
  logic [14*LANES-1:0]   tb_data;
  logic [32*LANES-1:0]   tb_word;

  evp_tables #(
    .LANES (LANES)
  ) u_tables (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .run       (run),
    .scan_en   (scan_en),
    .flush     (flush),
    .px_valid  (px_valid),
    .px_tag    (px_tag),
    .px_good   (px_good),
    .px_row    (px_row),
    .px_group  (px_group),
    .px_data   (px_data),
    .cfg_req   (cfg_req),
    .cfg_write (cfg_write),
    .cfg_index (cfg_index),
    .cfg_wdata (cfg_wdata),
    .tb_valid  (tb_valid),
    .tb_tag    (tb_tag),
    .tb_good   (tb_good),
    .tb_row    (tb_row),
    .tb_group  (tb_group),
    .tb_data   (tb_data),
    .tb_word   (tb_word),
    .cfg_done  (cfg_done),
    .cfg_rdata (cfg_rdata)
  );

  // ---- Correction -------------------------------------------------------------

  logic [16*LANES-1:0] cor_data;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_correct
    evp_correct u_correct (
      .clk     (core_clk),
      .run     (run),
      .scan_en (scan_en),
      .sample  (tb_data[14*lane +: 14]),
      .word    (tb_word[32*lane +: 32]),
      .value   (cor_data[16*lane +: 16])
    );
  end

  // ---- Common mode ------------------------------------------------------------

  logic                  cm_valid;
  logic                  cm_tag;
  logic                  cm_good;
  logic                  cm_row_good;
  logic [4:0]            cm_row;
  logic [GROUP_BITS-1:0] cm_group;
  logic [16*LANES-1:0]   cm_data;

  // The table slot metadata runs alongside the correction, which has no
  // metadata of its own, so it arrives the correction latency ahead of the data.
  evp_common_mode #(
    .LANES      (LANES),
    .INPUT_LEAD (4)
  ) u_common_mode (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .run          (run),
    .scan_en      (scan_en),
    .flush        (flush),
    .tb_valid     (tb_valid),
    .tb_tag       (tb_tag),
    .tb_good      (tb_good),
    .tb_row       (tb_row),
    .tb_group     (tb_group),
    .cor_data     (cor_data),
    .cm_threshold (cm_threshold),
    .cm_valid     (cm_valid),
    .cm_tag       (cm_tag),
    .cm_good      (cm_good),
    .cm_row_good  (cm_row_good),
    .cm_row       (cm_row),
    .cm_group     (cm_group),
    .cm_data      (cm_data)
  );

  // ---- Window -----------------------------------------------------------------

  logic [LANES-1:0]      ev_valid;
  logic [16*LANES-1:0]   ev_energy;
  logic [4:0]            ev_row;
  logic [GROUP_BITS-1:0] ev_group;

  evp_window #(
    .LANES (LANES)
  ) u_window (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .run             (run),
    .scan_en         (scan_en),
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

  // ---- Binning ----------------------------------------------------------------

  logic [LANES-1:0] upd_valid;
  logic [2:0]       upd_bin   [LANES];
  logic [4:0]       upd_row   [LANES];
  logic [2:0]       upd_group [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_bin
    evp_bin #(
      .LANES (LANES)
    ) u_bin (
      .clk          (core_clk),
      .rst_n        (rst_n),
      .run          (run),
      .scan_en      (scan_en),
      .ev_valid     (ev_valid[lane]),
      .ev_energy    (ev_energy[16*lane +: 16]),
      .ev_row       (ev_row),
      .ev_group     (3'(ev_group)),
      .edges        (edges),
      .upd_valid    (upd_valid[lane]),
      .upd_bin      (upd_bin[lane]),
      .upd_row      (upd_row[lane]),
      .upd_group    (upd_group[lane]),
      .out_of_range (bin_range[lane])
    );
  end

  // ---- Banks ------------------------------------------------------------------

  logic [BANKS-1:0]    rd_valid;
  logic [8:0]          rd_addr;
  logic [32*BANKS-1:0] bank_data;

  // Lane i feeds bank i * BANKS_PER_LANE + group[2]. At eight lanes group[2]
  // is always 0 and every lane owns one bank.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    localparam int   LANE   = bank / BANKS_PER_LANE;
    localparam logic SELECT = 1'(bank % BANKS_PER_LANE);

    assign bank_update[bank] = upd_valid[LANE] && (upd_group[LANE][2] == SELECT);

    evp_bank u_bank (
      .clk       (core_clk),
      .rst_n     (rst_n),
      .upd_valid (bank_update[bank]),
      .upd_addr  ({upd_row[LANE], upd_group[LANE][1:0], upd_bin[LANE][2:1]}),
      .upd_half  (upd_bin[LANE][0]),
      .clr_valid (clr_valid),
      .clr_addr  (clr_addr),
      .rd_valid  (rd_valid[bank]),
      .rd_addr   (rd_addr),
      .rd_data   (bank_data[32*bank +: 32])
    );
  end

  // ---- Readout ----------------------------------------------------------------

  evp_readout u_readout (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .start     (readout_start),
    .abort     (readout_abort),
    .bank_data (bank_data),
    .ro_ready  (ro_ready),
    .rd_valid  (rd_valid),
    .rd_addr   (rd_addr),
    .ro_valid  (ro_valid),
    .ro_last   (ro_last),
    .ro_data   (ro_data),
    .done      (readout_done)
  );

  // ---- Scan -------------------------------------------------------------------

  // Chains are stitched in the layout, which then drives scan_out.
  assign scan_out = '0;

endmodule
