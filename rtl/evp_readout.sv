// -----------------------------------------------------------------------------
// evp_readout.sv
// Bank read sequencer and credited output FIFO
// -----------------------------------------------------------------------------

module evp_readout (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic         abort,
  input  logic [255:0] bank_data,
  input  logic         ro_ready,
  output logic [7:0]   rd_valid,
  output logic [8:0]   rd_addr,
  output logic         ro_valid,
  output logic         ro_last,
  output logic [31:0]  ro_data,
  output logic         done
);

  localparam int BANK_READ_LATENCY = 3;

  // A credit is taken when the read is issued and returned when its word
  // leaves the FIFO. The round trip is the issue register, the bank read, the
  // FIFO write and the move into the output stage, and a FIFO of that depth
  // keeps one read in every cycle.
  localparam int          FIFO_DEPTH = 1 + BANK_READ_LATENCY + 2;
  localparam logic [2:0]  FIFO_LAST  = 3'(FIFO_DEPTH - 1);
  localparam logic [2:0]  CREDITS    = 3'(FIFO_DEPTH);
  localparam logic [11:0] LAST_WORD  = 12'hfff;

  // ---- Sequencer --------------------------------------------------------------

  // index holds the last word issued, as {bank, address}. It is set to the
  // last word at start, so that the first increment wraps to word 0.
  logic        active;
  logic [11:0] index;
  logic [11:0] next_index;
  logic [2:0]  credits;
  logic        issue;
  logic        move;

  assign next_index = index + 12'd1;
  assign issue      = active && (credits < CREDITS);
  assign rd_addr    = index[8:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active   <= 1'b0;
      index    <= LAST_WORD;
      rd_valid <= 8'd0;
    end else if (abort) begin
      active   <= 1'b0;
      rd_valid <= 8'd0;
    end else if (start) begin
      active   <= 1'b1;
      index    <= LAST_WORD;
      rd_valid <= 8'd0;
    end else begin
      if (issue) begin
        index <= next_index;
        if (next_index == LAST_WORD) begin
          active <= 1'b0;
        end
      end
      rd_valid <= issue ? (8'd1 << next_index[11:9]) : 8'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= 3'd0;
    end else if (abort) begin
      credits <= 3'd0;
    end else begin
      credits <= credits + 3'(issue) - 3'(move);
    end
  end

  // ---- Reads in flight --------------------------------------------------------

  logic [BANK_READ_LATENCY:1] flight_valid;
  logic [BANK_READ_LATENCY:1] flight_last;
  logic [2:0]                 flight_bank [1:BANK_READ_LATENCY];
  logic [31:0]                incoming;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_valid <= '0;
    end else if (abort) begin
      flight_valid <= '0;
    end else begin
      flight_valid <= {flight_valid[BANK_READ_LATENCY-1:1], rd_valid != 8'd0};
    end
  end

  always_ff @(posedge clk) begin
    flight_last    <= {flight_last[BANK_READ_LATENCY-1:1], index == LAST_WORD};
    flight_bank[1] <= index[11:9];
    for (int k = 2; k <= BANK_READ_LATENCY; k++) begin
      flight_bank[k] <= flight_bank[k-1];
    end
  end

  assign incoming = bank_data[32*flight_bank[BANK_READ_LATENCY] +: 32];

  // ---- FIFO -------------------------------------------------------------------

  logic [31:0] fifo_data [FIFO_DEPTH];
  logic        fifo_last [FIFO_DEPTH];
  logic [2:0]  write_ptr;
  logic [2:0]  read_ptr;
  logic [2:0]  fifo_count;
  logic        write;
  logic        room;
  logic        spare_valid;

  assign write = flight_valid[BANK_READ_LATENCY];
  assign room  = !(ro_valid && spare_valid);
  assign move  = (fifo_count != 3'd0) && room;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < FIFO_DEPTH; entry++) begin
      if (write && write_ptr == 3'(entry)) begin
        fifo_data[entry] <= incoming;
        fifo_last[entry] <= flight_last[BANK_READ_LATENCY];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr  <= 3'd0;
      read_ptr   <= 3'd0;
      fifo_count <= 3'd0;
    end else if (abort) begin
      write_ptr  <= 3'd0;
      read_ptr   <= 3'd0;
      fifo_count <= 3'd0;
    end else begin
      if (write) begin
        write_ptr <= (write_ptr == FIFO_LAST) ? 3'd0 : write_ptr + 3'd1;
      end
      if (move) begin
        read_ptr <= (read_ptr == FIFO_LAST) ? 3'd0 : read_ptr + 3'd1;
      end
      fifo_count <= fifo_count + 3'(write) - 3'(move);
    end
  end

  // ---- Output stage -----------------------------------------------------------

  // The output register and one spare register form the output stage. The
  // FIFO moves a word in only when the stage has room by its registered state,
  // so ro_ready reaches nothing but the output stage itself. A final word is
  // the last word of a readout that was not aborted, and only its acceptance
  // gives done.
  logic        stall;
  logic        open;
  logic        ro_final;
  logic [31:0] spare_data;
  logic        spare_last;
  logic        spare_final;
  logic [31:0] head_data;
  logic        head_last;

  assign stall = ro_valid && !ro_ready;

  always_comb begin
    head_data = 32'd0;
    head_last = 1'b0;
    for (int entry = 0; entry < FIFO_DEPTH; entry++) begin
      if (read_ptr == 3'(entry)) begin
        head_data = fifo_data[entry];
        head_last = fifo_last[entry];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ro_valid <= 1'b0;
      ro_last  <= 1'b0;
      ro_final <= 1'b0;
    end else if (stall) begin
      if (abort) begin
        ro_final <= 1'b0;
      end
    end else if (abort) begin
      ro_valid <= open;
      ro_last  <= open;
      ro_final <= 1'b0;
    end else if (spare_valid) begin
      ro_valid <= 1'b1;
      ro_last  <= spare_last;
      ro_final <= spare_final;
    end else begin
      ro_valid <= move;
      ro_last  <= move && head_last;
      ro_final <= move && head_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      if (abort) begin
        ro_data <= 32'd0;
      end else if (spare_valid) begin
        ro_data <= spare_data;
      end else begin
        ro_data <= head_data;
      end
    end
  end

  // The spare register takes every word that the FIFO moves, and keeps it
  // only when the output register stays occupied. After an abort it holds
  // the closing word behind a word still on offer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
      spare_last  <= 1'b0;
      spare_final <= 1'b0;
    end else if (abort) begin
      spare_valid <= stall && open;
      spare_last  <= 1'b1;
      spare_final <= 1'b0;
    end else begin
      spare_valid <= stall && (spare_valid || move);
      if (move) begin
        spare_last  <= head_last;
        spare_final <= head_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (abort) begin
      spare_data <= 32'd0;
    end else if (move) begin
      spare_data <= head_data;
    end
  end

  // ---- Packet state -----------------------------------------------------------

  // open is set while the last word loaded into the output register did not
  // carry ro_last, which is when an abort must send a closing word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= 1'b0;
    end else if (!stall) begin
      if (abort) begin
        open <= 1'b0;
      end else if (spare_valid) begin
        open <= !spare_last;
      end else if (move) begin
        open <= !head_last;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= ro_valid && ro_ready && ro_final;
    end
  end

endmodule
