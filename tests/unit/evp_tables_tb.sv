// -----------------------------------------------------------------------------
// evp_tables_tb.sv
// Unit testbench of the table stage
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module evp_tables_tb;

  // ---- Parameters -------------------------------------------------------------

  parameter  int     LANES       = 8;
  localparam int     GROUPS      = 32 / LANES;
  localparam int     GROUP_BITS  = (GROUPS == 4) ? 2 : 3;
  localparam int     CFG_CYCLES  = 4;
  localparam int     SLOTS       = 3000;
  localparam int     MAX_REPORTS = 20;
  localparam longint TIMEOUT_NS  = 2_000_000;

  // ---- Device under test ------------------------------------------------------

  logic                  clk       = 1'b0;
  logic                  rst_n     = 1'b0;
  logic                  run       = 1'b0;
  logic                  flush     = 1'b0;
  logic                  px_valid  = 1'b0;
  logic                  px_tag    = 1'b0;
  logic                  px_good   = 1'b0;
  logic [4:0]            px_row    = '0;
  logic [GROUP_BITS-1:0] px_group  = '0;
  logic [14*LANES-1:0]   px_data   = '0;
  logic                  cfg_req   = 1'b0;
  logic                  cfg_write = 1'b0;
  logic [9:0]            cfg_index = '0;
  logic [31:0]           cfg_wdata = '0;
  logic                  tb_valid;
  logic                  tb_tag;
  logic                  tb_good;
  logic [4:0]            tb_row;
  logic [GROUP_BITS-1:0] tb_group;
  logic [14*LANES-1:0]   tb_data;
  logic [32*LANES-1:0]   tb_word;
  logic                  cfg_done;
  logic [31:0]           cfg_rdata;

  logic running = 1'b1;

  initial begin
    while (running) begin
      #5;
      clk = ~clk;
      if ($time > TIMEOUT_NS) begin
        $display("error: watchdog expired after %0d ns", TIMEOUT_NS);
        $display("BENCH FAIL");
        running = 1'b0;
      end
    end
  end

  evp_tables #(
    .LANES (LANES)
  ) dut (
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

  int latency;

  assign latency = dut.TABLE_LATENCY;

  // ---- Reference --------------------------------------------------------------

  logic [31:0] shadow [1024];

  // Table index of a pixel, as the interface description maps it
  function automatic int table_index(input int lane, input int row, input int group);
    if (LANES == 8) begin
      return (lane / 2) * 256 + (lane % 2) * 128 + row * 4 + group;
    end
    return lane * 256 + row * 8 + group;
  endfunction

  int errors;

  task automatic report(input string what);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $display("error: %s", what);
    end
  endtask

  // ---- Configuration port -----------------------------------------------------

  task automatic access(input logic write, input int index, input logic [31:0] data);
    int waited;
    cfg_req   = 1'b1;
    cfg_write = write;
    cfg_index = 10'(index);
    cfg_wdata = data;
    @(negedge clk);
    cfg_req = 1'b0;
    waited  = 1;
    while (!cfg_done && waited < 16) begin
      @(negedge clk);
      waited++;
    end
    if (waited != CFG_CYCLES) begin
      report($sformatf("cfg_done after %0d cycles for index %0d, expected %0d", waited, index, CFG_CYCLES));
    end
    if (!write && cfg_rdata !== shadow[index]) begin
      report($sformatf("index %0d read %08h, expected %08h", index, cfg_rdata, shadow[index]));
    end
    @(negedge clk);
  endtask

  // ---- Pipeline reads ---------------------------------------------------------

  logic                  slot_valid [SLOTS];
  logic                  slot_tag   [SLOTS];
  logic                  slot_good  [SLOTS];
  logic [4:0]            slot_row   [SLOTS];
  logic [GROUP_BITS-1:0] slot_group [SLOTS];
  logic [14*LANES-1:0]   slot_data  [SLOTS];
  logic                  slot_flush [SLOTS];

  task automatic check(input int slot);
    logic tag;
    tag = slot_tag[slot];
    for (int later = slot; later < slot + latency && later < SLOTS; later++) begin
      tag = tag & !slot_flush[later];
    end
    if (tb_valid !== slot_valid[slot] || tb_good !== slot_good[slot] || tb_tag !== tag ||
        tb_row !== slot_row[slot] || tb_group !== slot_group[slot]) begin
      report($sformatf("slot %0d metadata differs", slot));
    end
    if (tb_data !== slot_data[slot]) begin
      report($sformatf("slot %0d samples differ", slot));
    end
    if (slot_valid[slot]) begin
      for (int lane = 0; lane < LANES; lane++) begin
        int index;
        index = table_index(lane, int'(slot_row[slot]), int'(slot_group[slot]));
        if (tb_word[32*lane +: 32] !== shadow[index]) begin
          report($sformatf("slot %0d lane %0d word %08h, expected %08h (index %0d)", slot, lane,
                           tb_word[32*lane +: 32], shadow[index], index));
        end
      end
    end
  endtask

  initial begin
    errors = 0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_valid[slot] = 1'($urandom_range(0, 9) != 0);
      slot_tag[slot]   = 1'($urandom_range(0, 1));
      slot_good[slot]  = 1'($urandom_range(0, 1));
      slot_row[slot]   = 5'($urandom_range(0, 31));
      slot_group[slot] = GROUP_BITS'($urandom_range(0, GROUPS - 1));
      slot_flush[slot] = 1'($urandom_range(0, 49) == 0);
      for (int lane = 0; lane < LANES; lane++) begin
        slot_data[slot][14*lane +: 14] = 14'($urandom);
      end
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // Load and read back every word while run is low
    for (int index = 0; index < 1024; index++) begin
      shadow[index] = $urandom;
      access(1'b1, index, shadow[index]);
    end
    for (int index = 0; index < 1024; index++) begin
      access(1'b0, index, 32'h0);
    end

    // Pixel slots read both ports of every table
    run = 1'b1;
    for (int cycle = 0; cycle < SLOTS + latency; cycle++) begin
      if (cycle >= latency) begin
        check(cycle - latency);
      end
      if (cycle < SLOTS) begin
        px_valid = slot_valid[cycle];
        px_tag   = slot_tag[cycle];
        px_good  = slot_good[cycle];
        px_row   = slot_row[cycle];
        px_group = slot_group[cycle];
        px_data  = slot_data[cycle];
        flush    = slot_flush[cycle];
      end else begin
        px_valid = 1'b0;
        flush    = 1'b0;
      end
      @(negedge clk);
    end

    // Words rewritten after the pipeline run read back too
    run = 1'b0;
    for (int index = 0; index < 1024; index += 37) begin
      shadow[index] = ~shadow[index];
      access(1'b1, index, shadow[index]);
      access(1'b0, index, 32'h0);
    end

    $display("checked 1024 words and %0d slots, %0d errors, latency %0d", SLOTS, errors, latency);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    running = 1'b0;
  end

endmodule
