// -----------------------------------------------------------------------------
// evp_control.sv
// Acquisition state machine
// -----------------------------------------------------------------------------

module evp_control #(
  parameter int DRAIN_CYCLES = 96
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic       abort,
  input  logic       last_ended,
  input  logic       readout_done,
  output logic [2:0] state,
  output logic       idle,
  output logic       acquire,
  output logic       flush,
  output logic       run,
  output logic       clr_valid,
  output logic [8:0] clr_addr,
  output logic       readout_start,
  output logic       readout_abort,
  output logic       done_set
);

  // ---- States -----------------------------------------------------------------

  localparam logic [2:0] IDLE    = 3'd0;
  localparam logic [2:0] CLEAR   = 3'd1;
  localparam logic [2:0] ACQUIRE = 3'd2;
  localparam logic [2:0] DRAIN   = 3'd3;
  localparam logic [2:0] READOUT = 3'd4;

  localparam int CLEAR_CYCLES = 512;
  localparam int COUNT_BITS   = $clog2(DRAIN_CYCLES > CLEAR_CYCLES ? DRAIN_CYCLES : CLEAR_CYCLES);

  localparam logic [COUNT_BITS-1:0] CLEAR_LAST = COUNT_BITS'(CLEAR_CYCLES - 1);
  localparam logic [COUNT_BITS-1:0] DRAIN_LAST = COUNT_BITS'(DRAIN_CYCLES - 1);

  logic [2:0]            state_next;
  logic [COUNT_BITS-1:0] count;
  logic                  clear_end;
  logic                  drain_end;

  assign clear_end = (count == CLEAR_LAST);
  assign drain_end = (count == DRAIN_LAST);

  // ---- Next state -------------------------------------------------------------

  always_comb begin
    state_next = state;
    if (abort) begin
      state_next = IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state_next = CLEAR;
          end
        end
        CLEAR: begin
          if (clear_end) begin
            state_next = ACQUIRE;
          end
        end
        ACQUIRE: begin
          if (last_ended) begin
            state_next = DRAIN;
          end
        end
        DRAIN: begin
          if (drain_end) begin
            state_next = READOUT;
          end
        end
        READOUT: begin
          if (readout_done) begin
            state_next = IDLE;
          end
        end
        default: begin
          state_next = IDLE;
        end
      endcase
    end
  end

  // ---- State and cycle counter ------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= '0;
    end else begin
      state <= state_next;
      if (state_next != state) begin
        count <= '0;
      end else if (state == CLEAR || state == DRAIN) begin
        count <= count + 1'b1;
      end
    end
  end

  // ---- Pulses -----------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush         <= 1'b0;
      readout_start <= 1'b0;
      readout_abort <= 1'b0;
      done_set      <= 1'b0;
    end else begin
      flush         <= abort | (state == IDLE && start);
      readout_start <= !abort && state == DRAIN && drain_end;
      readout_abort <= abort;
      done_set      <= !abort && state == READOUT && readout_done;
    end
  end

  // ---- Levels -----------------------------------------------------------------

  assign idle      = (state == IDLE);
  assign run       = !idle;
  assign acquire   = (state == ACQUIRE);
  assign clr_valid = (state == CLEAR);
  assign clr_addr  = count[8:0];

endmodule
