// -----------------------------------------------------------------------------
// evp_readout_tb.sv
// Unit testbench of the readout sequencer and stream
// -----------------------------------------------------------------------------

module evp_readout_tb;

  localparam int WORDS       = 4096;
  localparam int BANKS       = 8;
  localparam int READ_DELAY  = 3;
  localparam int MAX_CYCLES  = 400_000;

  logic         clk;
  logic         rst_n;
  logic         start;
  logic         abort;
  logic [255:0] bank_data;
  logic         ro_ready;
  logic [7:0]   rd_valid;
  logic [8:0]   rd_addr;
  logic         ro_valid;
  logic         ro_last;
  logic [31:0]  ro_data;
  logic         done;

  evp_readout dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .abort     (abort),
    .bank_data (bank_data),
    .ro_ready  (ro_ready),
    .rd_valid  (rd_valid),
    .rd_addr   (rd_addr),
    .ro_valid  (ro_valid),
    .ro_last   (ro_last),
    .ro_data   (ro_data),
    .done      (done)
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

  int errors;
  int cycle;

  task automatic miss(string text);
    errors++;
    if (errors <= 12) begin
      $display("MISS cycle %0d: %s", cycle, text);
    end
  endtask

  // ---- Bank model -------------------------------------------------------------

  // Each bank registers the request, reads the macro and registers the word,
  // so the word is on bank_data READ_DELAY cycles after rd_valid. Without a
  // read the bank drives noise.
  logic [31:0] packet_seed;
  logic        model_valid [BANKS][1:READ_DELAY-1];
  logic [8:0]  model_addr  [BANKS][1:READ_DELAY-1];

  function automatic logic [31:0] word_value(logic [31:0] seed, int index);
    logic [31:0] value;
    value = seed ^ (32'(index) * 32'h9e37_79b1);
    value = value ^ (value >> 15);
    return value * 32'h85eb_ca6b + 32'(index);
  endfunction

  always @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (model_valid[bank][READ_DELAY-1]) begin
        bank_data[32*bank +: 32] <= word_value(packet_seed, 512 * bank + int'(model_addr[bank][READ_DELAY-1]));
      end else begin
        bank_data[32*bank +: 32] <= $urandom;
      end
      for (int k = READ_DELAY - 1; k > 1; k--) begin
        model_valid[bank][k] <= model_valid[bank][k-1];
        model_addr[bank][k]  <= model_addr[bank][k-1];
      end
      model_valid[bank][1] <= rd_valid[bank];
      model_addr[bank][1]  <= rd_addr;
    end
  end

  // ---- Stream monitor ---------------------------------------------------------

  logic [32:0] received [$];
  logic        last_valid;
  logic        last_ready;
  logic        last_last;
  logic [31:0] last_data;
  int          done_count;
  int          accept_cycle;

  logic        monitor_on;

  always @(posedge clk) begin
    if (monitor_on) begin
      if (last_valid && !last_ready) begin
        if (!ro_valid) begin
          miss("ro_valid fell while the word was not accepted");
        end else if (ro_data !== last_data || ro_last !== last_last) begin
          miss("word changed while it was not accepted");
        end
      end
      if (ro_valid && ro_ready) begin
        received.push_back({ro_last, ro_data});
        accept_cycle <= cycle;
      end
      if (done) begin
        done_count <= done_count + 1;
      end
      if ((rd_valid & (rd_valid - 8'd1)) != 8'd0) begin
        miss($sformatf("rd_valid %08b is not one-hot", rd_valid));
      end
    end
    last_valid <= ro_valid;
    last_ready <= ro_ready;
    last_last  <= ro_last;
    last_data  <= ro_data;
    cycle      <= cycle + 1;
  end

  // ---- Consumer ---------------------------------------------------------------

  // Modes: 0 always ready, 1 random single-cycle stalls, 2 random stalls of
  // up to 30 cycles, 3 held low. Modes 1 and 2 also stall 12 cycles on the
  // last word.
  int ready_mode;
  int stall_left;
  logic last_stalled;

  always @(negedge clk) begin
    if (ready_mode == 0) begin
      ro_ready <= 1'b1;
    end else if (ready_mode == 3) begin
      ro_ready <= 1'b0;
    end else if (ro_valid && ro_last && !last_stalled) begin
      last_stalled <= 1'b1;
      stall_left   <= 12;
      ro_ready     <= 1'b0;
    end else if (stall_left > 0) begin
      stall_left <= stall_left - 1;
      ro_ready   <= 1'b0;
    end else if (ready_mode == 1) begin
      ro_ready <= $urandom_range(99) >= 20;
    end else if ($urandom_range(99) < 8) begin
      stall_left <= $urandom_range(1, 30);
      ro_ready   <= 1'b0;
    end else begin
      ro_ready <= $urandom_range(99) >= 10;
    end
  end

  // ---- Helpers ----------------------------------------------------------------

  task automatic pulse_start(logic [31:0] seed);
    @(negedge clk);
    packet_seed  = seed;
    last_stalled = 1'b0;
    start        = 1'b1;
    @(negedge clk);
    start = 1'b0;
  endtask

  task automatic pulse_abort();
    @(negedge clk);
    abort = 1'b1;
    @(negedge clk);
    abort = 1'b0;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_words(int count);
    while (received.size() < count) begin
      @(negedge clk);
    end
  endtask

  // Compares received[first +: count] with words from index 0 of a packet.
  task automatic check_packet(string name, int first, int count, logic [31:0] seed, logic whole);
    logic [32:0] expected;
    for (int index = 0; index < count; index++) begin
      expected = {whole && index == WORDS - 1, word_value(seed, index)};
      if (first + index >= received.size()) begin
        miss($sformatf("%s: only %0d of %0d words", name, index, count));
        return;
      end
      if (received[first + index] !== expected) begin
        miss($sformatf("%s: word %0d is %09h, expected %09h",
                       name, index, received[first + index], expected));
        return;
      end
    end
  endtask

  task automatic check_closing(string name, int position);
    if (position >= received.size()) begin
      miss($sformatf("%s: no closing word", name));
    end else if (received[position] !== {1'b1, 32'd0}) begin
      miss($sformatf("%s: word %0d is %09h, expected the closing word", name, position,
                     received[position]));
    end
  endtask

  task automatic check_count(string name, int words, int dones);
    if (received.size() != words) begin
      miss($sformatf("%s: %0d words received, expected %0d", name, received.size(), words));
    end
    if (done_count != dones) begin
      miss($sformatf("%s: %0d done pulses, expected %0d", name, done_count, dones));
    end
  endtask

  task automatic reset_record();
    received.delete();
    done_count = 0;
  endtask

  // ---- Sequence ---------------------------------------------------------------

  int unsigned seed;
  int          begin_cycle;
  int          held;
  logic [31:0] held_data;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    errors       = 0;
    cycle        = 0;
    done_count   = 0;
    ready_mode   = 0;
    stall_left   = 0;
    last_stalled = 1'b0;
    packet_seed  = 32'd0;
    start        = 1'b0;
    abort        = 1'b0;
    ro_ready     = 1'b0;
    monitor_on   = 1'b0;
    rst_n        = 1'b0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int k = 1; k < READ_DELAY; k++) begin
        model_valid[bank][k] = 1'b0;
        model_addr[bank][k]  = 9'd0;
      end
    end
    wait_cycles(4);
    rst_n = 1'b1;
    wait_cycles(2);
    monitor_on = 1'b1;

    // Full rate
    reset_record();
    ready_mode = 0;
    pulse_start(32'h1111_0001);
    begin_cycle = cycle;
    wait_cycles(WORDS + 40);
    check_packet("full rate", 0, WORDS, 32'h1111_0001, 1'b1);
    check_count("full rate", WORDS, 1);
    if (accept_cycle - begin_cycle > WORDS + 8) begin
      miss($sformatf("full rate: %0d cycles from start to the last word", accept_cycle - begin_cycle));
    end
    $display("full rate: last word accepted %0d cycles after start", accept_cycle - begin_cycle);

    // Single-cycle stalls
    reset_record();
    ready_mode = 1;
    pulse_start(32'h2222_0002);
    wait_words(WORDS);
    wait_cycles(40);
    check_packet("single stalls", 0, WORDS, 32'h2222_0002, 1'b1);
    check_count("single stalls", WORDS, 1);

    // Long stalls
    reset_record();
    ready_mode = 2;
    pulse_start(32'h3333_0003);
    wait_words(WORDS);
    wait_cycles(40);
    check_packet("long stalls", 0, WORDS, 32'h3333_0003, 1'b1);
    check_count("long stalls", WORDS, 1);

    // Abort with ro_ready low: the word on offer stays, then the closing word
    reset_record();
    ready_mode = 2;
    pulse_start(32'h4444_0004);
    wait_words(1500);
    ready_mode = 3;
    wait_cycles(20);
    held      = received.size();
    held_data = ro_data;
    if (!ro_valid) begin
      miss("abort: no word on offer while ro_ready is low");
    end
    pulse_abort();
    wait_cycles(15);
    ready_mode = 0;
    wait_cycles(60);
    check_packet("abort", 0, held + 1, 32'h4444_0004, 1'b0);
    if (received.size() > held && received[held][31:0] !== held_data) begin
      miss("abort: the word on offer changed");
    end
    check_closing("abort", held + 1);
    check_count("abort", held + 2, 0);

    // Readout after the abort
    reset_record();
    ready_mode = 1;
    pulse_start(32'h5555_0005);
    wait_words(WORDS);
    wait_cycles(40);
    check_packet("after abort", 0, WORDS, 32'h5555_0005, 1'b1);
    check_count("after abort", WORDS, 1);

    // Start while the word on offer and the closing word still wait
    reset_record();
    ready_mode = 1;
    pulse_start(32'h6666_0006);
    wait_words(700);
    ready_mode = 3;
    wait_cycles(20);
    held = received.size();
    pulse_abort();
    wait_cycles(3);
    pulse_start(32'h7777_0007);
    wait_cycles(30);
    ready_mode = 2;
    wait_words(held + 2 + WORDS);
    wait_cycles(40);
    check_packet("start after abort", 0, held + 1, 32'h6666_0006, 1'b0);
    check_closing("start after abort", held + 1);
    check_packet("start after abort", held + 2, WORDS, 32'h7777_0007, 1'b1);
    check_count("start after abort", held + 2 + WORDS, 1);

    // Abort while ro_ready is high
    reset_record();
    ready_mode = 0;
    pulse_start(32'h8888_0008);
    wait_cycles(900);
    pulse_abort();
    wait_cycles(40);
    held = received.size() - 1;
    check_packet("abort at full rate", 0, held, 32'h8888_0008, 1'b0);
    check_closing("abort at full rate", held);
    check_count("abort at full rate", held + 1, 0);

    // Abort during the stall on the last word: no closing word, no done
    reset_record();
    ready_mode = 1;
    pulse_start(32'h9999_0009);
    while (!(ro_valid && ro_last)) begin
      @(negedge clk);
    end
    wait_cycles(2);
    pulse_abort();
    wait_cycles(40);
    check_packet("abort on the last word", 0, WORDS, 32'h9999_0009, 1'b1);
    check_count("abort on the last word", WORDS, 0);

    // Abort before the first word, and abort while idle: nothing comes out
    reset_record();
    ready_mode = 0;
    pulse_start(32'haaaa_000a);
    wait_cycles(2);
    pulse_abort();
    wait_cycles(40);
    pulse_abort();
    wait_cycles(40);
    check_count("abort before the first word", 0, 0);

    // Core reset in mid-readout: ro_valid falls at once and nothing follows
    reset_record();
    ready_mode = 1;
    pulse_start(32'hcccc_000c);
    wait_words(2000);
    monitor_on = 1'b0;
    rst_n      = 1'b0;
    #1;
    if (ro_valid) begin
      miss("reset: ro_valid did not fall with the reset");
    end
    wait_cycles(4);
    rst_n = 1'b1;
    wait_cycles(2);
    monitor_on = 1'b1;
    reset_record();
    wait_cycles(60);
    check_count("after reset", 0, 0);

    // Readout after every abort case and the reset
    reset_record();
    ready_mode = 2;
    pulse_start(32'hbbbb_000b);
    wait_words(WORDS);
    wait_cycles(40);
    check_packet("final", 0, WORDS, 32'hbbbb_000b, 1'b1);
    check_count("final", WORDS, 1);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    running = 1'b0;
  end

endmodule
