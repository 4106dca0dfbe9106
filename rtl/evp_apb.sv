// -----------------------------------------------------------------------------
// evp_apb.sv
// APB3 slave and pclk side of the access handshake
// -----------------------------------------------------------------------------

module evp_apb (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        core_in_reset,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [12:0] paddr,
  input  logic [31:0] pwdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_err,
  input  logic        done,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,
  output logic        req,
  output logic [12:0] req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata
);

  localparam logic [10:0] IRQ_ENABLE_WORD = 11'h011;

  // ---- Synchronizers ----------------------------------------------------------

  logic ack_sync;
  logic done_sync;
  logic core_reset_sync;

  evp_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (ack),
    .q     (ack_sync)
  );

  evp_sync #(
    .WIDTH (1)
  ) u_done_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (done),
    .q     (done_sync)
  );

  // The core reset indication rises asynchronously, so it is synchronized
  // again before it steers more than one flop of the transfer logic.
  evp_sync #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (core_in_reset),
    .q     (core_reset_sync)
  );

  // ---- Transfer decode --------------------------------------------------------

  logic transfer_start;
  logic local_access;
  logic immediate;
  logic core_start;
  logic pending;
  logic core_complete;
  logic reset_complete;
  logic irq_enable;

  // The synchronized presetn is released two cycles after the pin, so the
  // setup phase of a transfer in the first cycle after presetn can be missed.
  // Such a transfer is taken up in its access phase instead.
  assign transfer_start = psel && (!penable || (!pending && !pready));
  assign local_access   = (paddr[12:2] == IRQ_ENABLE_WORD);
  assign immediate      = transfer_start && (core_reset_sync || local_access);
  assign core_start     = transfer_start && !immediate;
  assign core_complete  = pending && req && ack_sync;
  assign reset_complete = pending && core_reset_sync;

  // ---- Holding registers ------------------------------------------------------

  // No reset here: a request that the core has already seen when presetn is
  // asserted must still be performed with the address and data it was issued
  // with. The capture is held off during the reset for the same reason, since
  // the core may still read these registers for a few core_clk cycles.
  always_ff @(posedge pclk) begin
    if (transfer_start && presetn) begin
      req_addr  <= paddr;
      req_write <= pwrite;
      req_wdata <= pwdata;
    end
  end

  // ---- Request ----------------------------------------------------------------

  // A new request waits for the acknowledge of the previous one to fall, which
  // closes the four-phase handshake.
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      pending <= 1'b0;
      req     <= 1'b0;
    end else begin
      pending <= core_start || (pending && !core_complete && !reset_complete);
      if (core_reset_sync) begin
        req <= 1'b0;
      end else if (req) begin
        req <= !ack_sync;
      end else begin
        req <= (core_start || pending) && !ack_sync;
      end
    end
  end

  // ---- Completion -------------------------------------------------------------

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= '0;
    end else if (immediate) begin
      pready  <= 1'b1;
      pslverr <= core_reset_sync;
      prdata  <= (core_reset_sync || pwrite) ? '0 : {31'b0, irq_enable};
    end else if (reset_complete) begin
      pready  <= 1'b1;
      pslverr <= 1'b1;
      prdata  <= '0;
    end else if (core_complete) begin
      pready  <= 1'b1;
      pslverr <= ack_err;
      prdata  <= ack_rdata;
    end else begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= '0;
    end
  end

  // ---- Interrupt --------------------------------------------------------------

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      irq_enable <= 1'b0;
      irq        <= 1'b0;
    end else begin
      if (immediate && local_access && pwrite && !core_reset_sync) begin
        irq_enable <= pwdata[0];
      end
      irq <= done_sync && irq_enable;
    end
  end

endmodule
