// -----------------------------------------------------------------------------
// evp_regs.sv
// Core-side register file and access handshake
// -----------------------------------------------------------------------------

module evp_regs #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         req,
  input  logic [12:0]  req_addr,
  input  logic         req_write,
  input  logic [31:0]  req_wdata,
  input  logic [2:0]   state,
  input  logic         idle,
  input  logic         done_set,
  input  logic [15:0]  frame_count,
  input  logic         partial,
  input  logic [7:0]   upd_valid,
  input  logic [7:0]   out_of_range,
  input  logic         cfg_done,
  input  logic [31:0]  cfg_rdata,
  output logic         ack,
  output logic [31:0]  ack_rdata,
  output logic         ack_err,
  output logic         done,
  output logic         start_cmd,
  output logic         abort_cmd,
  output logic [15:0]  frames,
  output logic         sum_mode,
  output logic [15:0]  cm_threshold,
  output logic [15:0]  hit_threshold,
  output logic [15:0]  share_threshold,
  output logic [143:0] edges,
  output logic         cfg_req,
  output logic         cfg_write,
  output logic [9:0]   cfg_index,
  output logic [31:0]  cfg_wdata
);

  // ---- Register map -----------------------------------------------------------

  localparam logic [10:0] ID_WORD              = 11'h000;
  localparam logic [10:0] CONTROL_WORD         = 11'h001;
  localparam logic [10:0] STATUS_WORD          = 11'h002;
  localparam logic [10:0] FRAMES_WORD          = 11'h003;
  localparam logic [10:0] MODE_WORD            = 11'h004;
  localparam logic [10:0] CM_THRESHOLD_WORD    = 11'h005;
  localparam logic [10:0] HIT_THRESHOLD_WORD   = 11'h006;
  localparam logic [10:0] SHARE_THRESHOLD_WORD = 11'h007;
  localparam logic [10:0] EDGE_FIRST_WORD      = 11'h008;
  localparam logic [10:0] EDGE_LAST_WORD       = 11'h010;
  localparam logic [10:0] FRAME_COUNT_WORD     = 11'h012;
  localparam logic [10:0] PARTIAL_COUNT_WORD   = 11'h013;
  localparam logic [10:0] EVENT_COUNT_WORD     = 11'h014;
  localparam logic [10:0] RANGE_COUNT_WORD     = 11'h015;

  localparam logic [31:0] ID_VALUE = 32'h4556_5001;

  localparam int EDGES = 9;

  // ---- Request synchronizer ---------------------------------------------------

  logic req_sync;

  evp_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  // An access is applied once for each rising level of the synchronized
  // request. A table access that is still waiting for its done holds off the
  // next one, so that its late acknowledge cannot answer a new request.
  logic served;
  logic table_wait;
  logic apply;

  assign apply = req_sync && !served && !table_wait;

  // ---- Decode -----------------------------------------------------------------

  logic [10:0] word;
  logic        table_access;
  logic [3:0]  edge_index;
  logic        edge_access;
  logic        config_access;
  logic        start_request;
  logic        abort_request;
  logic        start_accept;
  logic        status_clear;

  logic [15:0] edge_value [EDGES];

  logic [31:0] status_value;
  logic        format_error;
  logic [15:0] partial_count;
  logic [15:0] frame_total;
  logic [31:0] event_count;
  logic [31:0] range_count;

  assign word          = req_addr[12:2];
  assign table_access  = req_addr[12];
  assign edge_index    = 4'(word - EDGE_FIRST_WORD);
  assign edge_access   = (word >= EDGE_FIRST_WORD) && (word <= EDGE_LAST_WORD);
  assign config_access = (word >= FRAMES_WORD) && (word <= EDGE_LAST_WORD);

  assign abort_request = req_wdata[1];
  assign start_request = req_wdata[0] && !abort_request;

  assign status_value = {26'b0, format_error, done, state, !idle};

  logic [15:0] edge_read;

  always_comb begin
    edge_read = '0;
    for (int k = 0; k < EDGES; k++) begin
      if (edge_index == 4'(k)) begin
        edge_read = edge_value[k];
      end
    end
  end

  logic        refused;
  logic [31:0] read_value;

  always_comb begin
    refused    = 1'b0;
    read_value = '0;
    if (table_access) begin
      refused = !idle;
    end else begin
      case (word)
        ID_WORD: begin
          refused    = req_write;
          read_value = ID_VALUE;
        end
        CONTROL_WORD: begin
          refused = req_write && start_request && (!idle || frames == '0);
        end
        STATUS_WORD: begin
          read_value = status_value;
        end
        FRAMES_WORD: begin
          refused    = req_write && !idle;
          read_value = {16'b0, frames};
        end
        MODE_WORD: begin
          refused    = req_write && !idle;
          read_value = {31'b0, sum_mode};
        end
        CM_THRESHOLD_WORD: begin
          refused    = req_write && !idle;
          read_value = {16'b0, cm_threshold};
        end
        HIT_THRESHOLD_WORD: begin
          refused    = req_write && !idle;
          read_value = {16'b0, hit_threshold};
        end
        SHARE_THRESHOLD_WORD: begin
          refused    = req_write && !idle;
          read_value = {16'b0, share_threshold};
        end
        FRAME_COUNT_WORD: begin
          refused    = req_write;
          read_value = {16'b0, frame_total};
        end
        PARTIAL_COUNT_WORD: begin
          refused    = req_write;
          read_value = {16'b0, partial_count};
        end
        EVENT_COUNT_WORD: begin
          refused    = req_write;
          read_value = event_count;
        end
        RANGE_COUNT_WORD: begin
          refused    = req_write;
          read_value = range_count;
        end
        default: begin
          if (edge_access) begin
            refused    = req_write && !idle;
            read_value = {16'b0, edge_read};
          end else begin
            refused = 1'b1;
          end
        end
      endcase
    end
  end

  logic write_apply;
  logic table_start;
  logic register_done;

  assign write_apply   = apply && req_write && !refused && !table_access;
  assign table_start   = apply && table_access && !refused;
  assign register_done = apply && !table_start;
  assign start_accept  = write_apply && word == CONTROL_WORD && start_request;
  assign status_clear  = write_apply && word == STATUS_WORD;

  // ---- Handshake --------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      served     <= 1'b0;
      table_wait <= 1'b0;
      ack        <= 1'b0;
    end else begin
      served     <= req_sync && (served || apply);
      table_wait <= table_start || (table_wait && !cfg_done);
      ack        <= req_sync && (ack || register_done || (table_wait && cfg_done && served));
    end
  end

  // Read data and error are held without reset, because the pclk side samples
  // them only after it has seen the acknowledge.
  always_ff @(posedge clk) begin
    if (register_done) begin
      ack_rdata <= (req_write || refused) ? '0 : read_value;
      ack_err   <= refused;
    end else if (table_wait && cfg_done) begin
      ack_rdata <= cfg_write ? '0 : cfg_rdata;
      ack_err   <= 1'b0;
    end
  end

  // ---- Table port -------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_req   <= 1'b0;
      cfg_write <= 1'b0;
      cfg_index <= '0;
      cfg_wdata <= '0;
    end else begin
      cfg_req <= table_start;
      if (table_start) begin
        cfg_write <= req_write;
        cfg_index <= req_addr[11:2];
        cfg_wdata <= req_wdata;
      end
    end
  end

  // ---- Commands ---------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_cmd <= 1'b0;
      abort_cmd <= 1'b0;
    end else begin
      start_cmd <= start_accept;
      abort_cmd <= write_apply && word == CONTROL_WORD && abort_request;
    end
  end

  // ---- Configuration ----------------------------------------------------------

  logic config_write;

  assign config_write = write_apply && config_access;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames          <= 16'd1;
      sum_mode        <= 1'b0;
      cm_threshold    <= 16'h7FFF;
      hit_threshold   <= 16'h7FFF;
      share_threshold <= 16'h7FFF;
    end else if (config_write) begin
      case (word)
        FRAMES_WORD:          frames          <= req_wdata[15:0];
        MODE_WORD:            sum_mode        <= req_wdata[0];
        CM_THRESHOLD_WORD:    cm_threshold    <= req_wdata[15:0];
        HIT_THRESHOLD_WORD:   hit_threshold   <= req_wdata[15:0];
        SHARE_THRESHOLD_WORD: share_threshold <= req_wdata[15:0];
        default:              ;
      endcase
    end
  end

  for (genvar k = 0; k < EDGES; k++) begin : g_edge
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        edge_value[k] <= '0;
      end else if (config_write && edge_access && edge_index == 4'(k)) begin
        edge_value[k] <= req_wdata[15:0];
      end
    end

    assign edges[16*k +: 16] = edge_value[k];
  end

  // ---- Status -----------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done         <= 1'b0;
      format_error <= 1'b0;
    end else begin
      done         <= done_set || (done && !start_accept && !(status_clear && req_wdata[4]));
      format_error <= partial || (format_error && !start_accept && !(status_clear && req_wdata[5]));
    end
  end

  // ---- Counters ---------------------------------------------------------------

  // The bank strobes are registered before the population count, because they
  // arrive from all four bank columns across the die.
  logic [7:0] update_seen;
  logic [7:0] range_seen;
  logic [3:0] update_total;
  logic [3:0] range_total;

  always_comb begin
    update_total = '0;
    range_total  = '0;
    for (int index = 0; index < 8; index++) begin
      update_total = update_total + 4'(update_seen[index]);
      range_total  = range_total + 4'(range_seen[index]);
    end
  end

  // The pixel input's count is cleared by every flush, ABORT included, so the
  // register keeps its own copy, taken only while frames can be counted.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_total <= '0;
    end else if (start_accept) begin
      frame_total <= '0;
    end else if (state >= 3'd2) begin
      frame_total <= frame_count;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_seen   <= '0;
      range_seen    <= '0;
      partial_count <= '0;
      event_count   <= '0;
      range_count   <= '0;
    end else begin
      update_seen <= upd_valid;
      range_seen  <= out_of_range;
      if (start_accept) begin
        partial_count <= '0;
        event_count   <= '0;
        range_count   <= '0;
      end else begin
        partial_count <= partial_count + 16'(partial);
        event_count   <= event_count + 32'(update_total);
        range_count   <= range_count + 32'(range_total);
      end
    end
  end

endmodule
