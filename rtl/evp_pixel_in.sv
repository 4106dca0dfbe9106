// -----------------------------------------------------------------------------
// evp_pixel_in.sv
// Pixel input registers, stream check and frame tags
// -----------------------------------------------------------------------------

module evp_pixel_in #(
  parameter  int LANES      = 8,
  localparam int GROUPS     = 32 / LANES,
  localparam int GROUP_BITS = (GROUPS == 4) ? 2 : 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  pix_valid,
  input  logic                  pix_sof,
  input  logic                  pix_sor,
  input  logic [14*LANES-1:0]   pix_data,
  input  logic                  acquire,
  input  logic [15:0]           frames,
  input  logic                  flush,
  output logic                  px_valid,
  output logic                  px_tag,
  output logic                  px_good,
  output logic [4:0]            px_row,
  output logic [GROUP_BITS-1:0] px_group,
  output logic [14*LANES-1:0]   px_data,
  output logic [15:0]           frame_count,
  output logic                  partial,
  output logic                  last_ended
);

  /* verilator lint_off UNUSEDPARAM */
  localparam int PIXEL_IN_LATENCY = 2;
  /* verilator lint_on UNUSEDPARAM */

  localparam int                       POSITION_BITS = 5 + GROUP_BITS;
  localparam logic [POSITION_BITS-1:0] LAST_POSITION = '1;

  // ---- Stage 1: pin registers --------------------------------------------------

  logic                in_valid;
  logic                in_sof;
  logic                in_sor;
  logic [14*LANES-1:0] in_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_sof   <= 1'b0;
      in_sor   <= 1'b0;
    end else begin
      in_valid <= pix_valid;
      in_sof   <= pix_sof;
      in_sor   <= pix_sor;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= pix_data;
  end

  // ---- Stage 2: position and format check --------------------------------------

  logic                     frame_open;
  logic                     frame_tag;
  logic                     frame_last;
  logic [POSITION_BITS-1:0] next_position;
  logic                     sof_error_pending;

  logic                     start;
  logic [POSITION_BITS-1:0] position;
  logic                     group_first;
  logic                     inside_good;
  logic                     slot_good;
  logic                     new_tag;
  logic                     new_last;
  logic                     old_error;
  logic                     old_complete;

  assign start        = in_valid & in_sof;
  assign position     = start ? '0 : next_position;
  assign group_first  = position[GROUP_BITS-1:0] == '0;
  assign inside_good  = frame_open & in_valid & (in_sor == group_first);
  assign slot_good    = start ? in_sor : inside_good;

  assign new_tag      = acquire & (frame_count < frames);
  assign new_last     = new_tag & (frame_count + 16'd1 == frames);

  // An open frame ends with an error at an early pix_sof or at a failed check,
  // and ends complete after its last group passes.
  assign old_error    = frame_open & (start | !inside_good);
  assign old_complete = frame_open & !start & inside_good & (position == LAST_POSITION);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open    <= 1'b0;
      next_position <= '0;
    end else begin
      frame_open    <= start ? in_sor : (inside_good & (position != LAST_POSITION));
      next_position <= position + 1'b1;
    end
  end

  // ---- Frame tags --------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_tag   <= 1'b0;
      frame_last  <= 1'b0;
      frame_count <= '0;
    end else if (flush) begin
      frame_tag   <= 1'b0;
      frame_last  <= 1'b0;
      frame_count <= '0;
    end else if (start) begin
      frame_tag   <= new_tag;
      frame_last  <= new_last;
      frame_count <= frame_count + {15'd0, new_tag};
    end
  end

  // ---- Slot and pulse registers ------------------------------------------------

  // A pix_sof without pix_sor can end a tagged frame and fail the next tagged
  // one in the same cycle. The second partial pulse is sent one cycle later so
  // that both are counted. The frame opened by that sof is closed at once, so
  // the delayed pulse never meets another one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      px_valid          <= 1'b0;
      px_tag            <= 1'b0;
      px_good           <= 1'b0;
      px_row            <= '0;
      px_group          <= '0;
      partial           <= 1'b0;
      sof_error_pending <= 1'b0;
      last_ended        <= 1'b0;
    end else begin
      px_valid          <= in_valid;
      px_tag            <= !flush & (start ? new_tag : (frame_open & frame_tag));
      px_good           <= slot_good;
      px_row            <= position[POSITION_BITS-1:GROUP_BITS];
      px_group          <= position[GROUP_BITS-1:0];
      partial           <= !flush & ((old_error & frame_tag) | sof_error_pending);
      sof_error_pending <= !flush & start & new_tag & !in_sor;
      last_ended        <= !flush & (((old_error | old_complete) & frame_last) | (start & new_last & !in_sor));
    end
  end

  always_ff @(posedge clk) begin
    px_data <= in_data;
  end

endmodule
