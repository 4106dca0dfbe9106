// -----------------------------------------------------------------------------
// evp_bank_tb.sv
// Unit testbench of the histogram bank
// -----------------------------------------------------------------------------

module evp_bank_tb;

  localparam int WORDS       = 512;
  localparam int READ_DELAY  = 3;
  localparam int SETTLE      = 4;
  localparam int SATURATE    = 65540;
  localparam int MAX_CYCLES  = 2_000_000;

  logic        clk;
  logic        rst_n;
  logic        upd_valid;
  logic [8:0]  upd_addr;
  logic        upd_half;
  logic        clr_valid;
  logic [8:0]  clr_addr;
  logic        rd_valid;
  logic [8:0]  rd_addr;
  logic [31:0] rd_data;

  evp_bank dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .upd_valid (upd_valid),
    .upd_addr  (upd_addr),
    .upd_half  (upd_half),
    .clr_valid (clr_valid),
    .clr_addr  (clr_addr),
    .rd_valid  (rd_valid),
    .rd_addr   (rd_addr),
    .rd_data   (rd_data)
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

  // ---- Reference state --------------------------------------------------------

  logic [31:0] expected [WORDS];
  logic [31:0] read_expected [1:READ_DELAY];
  logic        read_pending  [1:READ_DELAY];
  logic [8:0]  read_address  [1:READ_DELAY];

  // Update addresses of the last two cycles, which a new update must avoid.
  logic        recent_valid [1:2];
  logic [8:0]  recent_addr  [1:2];

  int cycle;
  int errors;
  int updates;
  int clears;
  int reads;
  int since_update;
  int since_clear;
  int saturated;

  // ---- Cycle driver -----------------------------------------------------------

  // Requests are set after the falling edge and take effect at the next rising
  // edge. Read data is checked READ_DELAY falling edges after its request.
  task automatic next_cycle();
    @(negedge clk);
    cycle++;

    if (read_pending[READ_DELAY]) begin
      reads++;
      if (rd_data !== read_expected[READ_DELAY]) begin
        errors++;
        if (errors <= 10) begin
          $display("MISS read word %0d: got %08h expected %08h",
                   read_address[READ_DELAY], rd_data, read_expected[READ_DELAY]);
        end
      end
    end
    for (int k = READ_DELAY; k > 1; k--) begin
      read_pending[k]  = read_pending[k-1];
      read_expected[k] = read_expected[k-1];
      read_address[k]  = read_address[k-1];
    end
    read_pending[1] = 1'b0;

    recent_valid[2] = recent_valid[1];
    recent_addr[2]  = recent_addr[1];
    recent_valid[1] = upd_valid;
    recent_addr[1]  = upd_addr;

    since_update = upd_valid ? 1 : since_update + 1;
    since_clear  = clr_valid ? 1 : since_clear + 1;

    upd_valid = 1'b0;
    clr_valid = 1'b0;
    rd_valid  = 1'b0;
    upd_addr  = 9'($urandom);
    upd_half  = 1'($urandom);
    clr_addr  = 9'($urandom);
    rd_addr   = 9'($urandom);
  endtask

  function automatic logic update_allowed(logic [8:0] address);
    return since_clear >= SETTLE
        && !(recent_valid[1] && recent_addr[1] == address)
        && !(recent_valid[2] && recent_addr[2] == address);
  endfunction

  function automatic logic access_allowed();
    return since_update >= SETTLE && since_clear >= SETTLE;
  endfunction

  // Call right after next_cycle, in the cycle where the request is to go.
  task automatic request_update(logic [8:0] address, logic half);
    logic [15:0] value;
    upd_valid = 1'b1;
    upd_addr  = address;
    upd_half  = half;
    value     = half ? expected[address][31:16] : expected[address][15:0];
    if (value == 16'hffff) begin
      saturated++;
    end else begin
      value++;
    end
    if (half) begin
      expected[address][31:16] = value;
    end else begin
      expected[address][15:0] = value;
    end
    updates++;
  endtask

  task automatic request_clear(logic [8:0] address);
    clr_valid         = 1'b1;
    clr_addr          = address;
    expected[address] = 32'd0;
    clears++;
  endtask

  task automatic request_read(logic [8:0] address);
    rd_valid         = 1'b1;
    rd_addr          = address;
    read_pending[1]  = 1'b1;
    read_expected[1] = expected[address];
    read_address[1]  = address;
  endtask

  task automatic settle();
    while (!access_allowed()) begin
      next_cycle();
    end
  endtask

  task automatic read_all();
    settle();
    for (int word = 0; word < WORDS; word++) begin
      request_read(9'(word));
      next_cycle();
    end
    repeat (READ_DELAY) next_cycle();
  endtask

  task automatic read_one(logic [8:0] address);
    settle();
    request_read(address);
    next_cycle();
    repeat (READ_DELAY) next_cycle();
  endtask

  // ---- Random traffic ---------------------------------------------------------

  // Half of the updates go to eight hot words, so that their counts climb and
  // updates of one word come as close as the spacing rule allows.
  function automatic logic [8:0] pick_address();
    if ($urandom_range(1) == 0) begin
      return 9'(8 * $urandom_range(7) + 3);
    end
    return 9'($urandom);
  endfunction

  task automatic update_burst(int length);
    logic [8:0] address;
    while (since_clear < SETTLE) begin
      next_cycle();
    end
    for (int k = 0; k < length; k++) begin
      address = pick_address();
      if ($urandom_range(99) < 85 && update_allowed(address)) begin
        request_update(address, 1'($urandom));
      end
      next_cycle();
    end
  endtask

  task automatic read_burst(int length);
    settle();
    for (int k = 0; k < length; k++) begin
      if ($urandom_range(99) < 90) begin
        request_read(pick_address());
      end
      next_cycle();
    end
  endtask

  task automatic clear_burst(int length);
    while (since_update < SETTLE) begin
      next_cycle();
    end
    for (int k = 0; k < length; k++) begin
      if ($urandom_range(99) < 70) begin
        request_clear(pick_address());
      end
      next_cycle();
    end
  endtask

  // ---- Saturation -------------------------------------------------------------

  // The target word is cleared, its other half gets a few updates, and the
  // target half then gets SATURATE updates spaced 3 or 4 cycles. Other words
  // are updated in the cycles between.
  task automatic saturate(logic [8:0] target, logic half, int other_count);
    int gap;
    int done_updates;
    logic [8:0] address;
    logic [31:0] check;

    while (since_update < SETTLE) begin
      next_cycle();
    end
    request_clear(target);
    next_cycle();

    for (int k = 0; k < other_count; k++) begin
      while (!update_allowed(target)) begin
        next_cycle();
      end
      request_update(target, !half);
      next_cycle();
    end

    done_updates = 0;
    while (done_updates < SATURATE) begin
      while (!update_allowed(target)) begin
        next_cycle();
      end
      request_update(target, half);
      done_updates++;
      next_cycle();
      gap = $urandom_range(3, 4);
      for (int k = 1; k < gap; k++) begin
        address = 9'($urandom);
        if (address != target && update_allowed(address) && $urandom_range(1) == 1) begin
          request_update(address, 1'($urandom));
        end
        next_cycle();
      end
      if (done_updates == 65535) begin
        read_one(target);
      end
    end

    read_one(target);
    check = half ? {16'hffff, 16'(other_count)} : {16'(other_count), 16'hffff};
    if (expected[target] !== check) begin
      errors++;
      $display("MISS saturation reference of word %0d: %08h", target, expected[target]);
    end
  endtask

  // ---- Sequence ---------------------------------------------------------------

  int unsigned seed;
  int          kind;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    cycle        = 0;
    errors       = 0;
    updates      = 0;
    clears       = 0;
    reads        = 0;
    saturated    = 0;
    since_update = SETTLE;
    since_clear  = SETTLE;
    for (int k = 1; k <= READ_DELAY; k++) begin
      read_pending[k] = 1'b0;
    end
    for (int k = 1; k <= 2; k++) begin
      recent_valid[k] = 1'b0;
      recent_addr[k]  = 9'd0;
    end
    upd_valid = 1'b0;
    clr_valid = 1'b0;
    rd_valid  = 1'b0;
    upd_addr  = 9'd0;
    upd_half  = 1'b0;
    clr_addr  = 9'd0;
    rd_addr   = 9'd0;
    rst_n     = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    next_cycle();

    // Full clear as at the start of an acquisition
    for (int word = 0; word < WORDS; word++) begin
      request_clear(9'(word));
      next_cycle();
    end
    read_all();

    // Mixed traffic
    for (int burst = 0; burst < 600; burst++) begin
      kind = $urandom_range(9);
      if (kind < 6) begin
        update_burst($urandom_range(1, 120));
      end else if (kind < 9) begin
        read_burst($urandom_range(1, 40));
      end else begin
        clear_burst($urandom_range(1, 10));
      end
    end
    read_all();

    // Saturation of each half
    saturate(9'd123, 1'b1, 5);
    saturate(9'd388, 1'b0, 9);
    read_all();

    $display("updates %0d, clears %0d, reads checked %0d, saturated updates %0d, cycles %0d",
             updates, clears, reads, saturated, cycle);
    if (saturated < 10) begin
      errors++;
      $display("MISS saturation was reached by only %0d updates", saturated);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    running = 1'b0;
  end

endmodule
