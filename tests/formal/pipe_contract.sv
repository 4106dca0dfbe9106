// -----------------------------------------------------------------------------
// pipe_contract.sv
// Property check: the design gives u_common_mode the input contract that
// cm_pair.sv assumes
// -----------------------------------------------------------------------------
//
// The model is the design's path to the unit's group input: the core reset
// synchronizer (test_mode 0, functional mode), evp_pixel_in and evp_tables,
// as connected in rtl/evp.sv, at LANES = 8. Every other input is free at
// every solver step, and the core reset pin is low at power-up and may fall
// and rise at any step.
// The table macros are left unmodelled, since their data does not reach the
// group path. The clock is a signal, as in cm_pair.sv.
//
// Claims, asserted at every step:
//   C2  rst_n rises only as clk rises;
//   C1  tb_group changes only as clk rises or while rst_n is low;
//   C3  tb_group is 0 while rst_n is low, and otherwise 0 or one more
//       (modulo GROUPS) than the value taken at the last clk edge, as the
//       unit's first metadata stage takes it (cleared by rst_n).

module pipe_contract #(
  parameter int HELPERS = 1
) (
  input  logic         core_rst_n,
  input  logic         pix_valid,
  input  logic         pix_sof,
  input  logic         pix_sor,
  input  logic [111:0] pix_data,
  input  logic         acquire,
  input  logic [15:0]  frames,
  input  logic         flush,
  input  logic         run,
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [9:0]   cfg_index,
  input  logic [31:0]  cfg_wdata
);

  localparam int LANES = 8;

  // ---- Clock as a signal --------------------------------------------------------

  // step_bit and step_bus (step_regs.v) take their input at every solver step.
  logic clk;
  logic clk_prev;
  logic started;

  step_bit u_clk     (.d(!clk), .q(clk));
  step_bit u_clk_old (.d(clk),  .q(clk_prev));
  step_bit u_started (.d(1'b1), .q(started));

  logic rise;
  logic first;
  assign rise  = clk && !clk_prev;
  assign first = !started;

  // ---- Design path ----------------------------------------------------------------

  logic rst_n;

  evp_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .test_mode (1'b0),
    .rst_out_n (rst_n)
  );

  logic         px_valid, px_tag, px_good;
  logic [4:0]   px_row;
  logic [1:0]   px_group;
  logic [111:0] px_data;

  evp_pixel_in #(
    .LANES (LANES)
  ) u_pixel_in (
    .clk         (clk),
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
    .frame_count (),
    .partial     (),
    .last_ended  ()
  );

  logic [1:0] tb_group;

  evp_tables #(
    .LANES (LANES)
  ) u_tables (
    .clk       (clk),
    .rst_n     (rst_n),
    .run       (run),
    .scan_en   (1'b0),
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
    .tb_valid  (),
    .tb_tag    (),
    .tb_good   (),
    .tb_row    (),
    .tb_group  (tb_group),
    .tb_data   (),
    .tb_word   (),
    .cfg_done  (),
    .cfg_rdata ()
  );

  // ---- The unit's first stage, as it takes tb_group --------------------------------

  logic [1:0] taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken <= '0;
    end else begin
      taken <= tb_group;
    end
  end

  // ---- Claims -----------------------------------------------------------------------

  logic         rst_n_prev;
  logic [1:0]   tb_group_prev;
  logic [255:0] old_values;

  step_bus u_old (.d({253'd0, rst_n, tb_group}), .q(old_values));
  assign {rst_n_prev, tb_group_prev} = old_values[2:0];

  // The core reset pin is low at power-up.
  always_comb begin
    if (first) begin
      assume (!core_rst_n);
    end
  end

  always_comb begin
    if (!first && !rise) begin
      assert (!rst_n || rst_n_prev);
      if (rst_n) begin
        assert (tb_group == tb_group_prev);
      end
    end
    if (!rst_n) begin
      assert (tb_group == '0);
    end
    assert (tb_group == '0 || tb_group == taken + 2'd1);
  end

  // ---- Invariants ---------------------------------------------------------------------

  // Each stage of the group path is 0 or one more than the stage after it.
  // HELPERS = 0 leaves them out, for the bounded search on a bad copy.
  if (HELPERS != 0) begin : g_helpers
    always_comb begin
      assert (u_pixel_in.next_position[1:0] == '0 || u_pixel_in.next_position[1:0] == px_group + 2'd1);
      assert (px_group == '0 || px_group == u_tables.group_line[1] + 2'd1);
      assert (u_tables.group_line[1] == '0 || u_tables.group_line[1] == u_tables.group_line[2] + 2'd1);
      assert (u_tables.group_line[2] == '0 || u_tables.group_line[2] == u_tables.group_line[3] + 2'd1);
      if (!rst_n) begin
        assert (u_pixel_in.next_position == '0 && px_group == '0);
        assert (u_tables.group_line[1] == '0 && u_tables.group_line[2] == '0);
        assert (taken == '0);
      end
      if (!u_core_reset.release_n) begin
        assert (!rst_n);
      end
    end
  end

endmodule

// The table macro is left unmodelled: its outputs are free.
module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);
endmodule
