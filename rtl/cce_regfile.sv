// Register file on core_clk behind the APB slave's four-phase handshake. The request level is synchronised
// here and each request is taken once, on a rising edge seen while the handshake is idle. The held address
// and data are copied into core flops, the access is done in the next cycle, and an OFFSET access is passed
// to the column correction's table port and acknowledged when the table answers.
module cce_regfile (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        apb_rst_n,
  input  logic        req,
  input  logic        req_write,
  // Byte lanes are ignored, bits 1:0 are never read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [13:0] req_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] req_wdata,
  output logic        core_ack,
  output logic [31:0] core_rdata,
  output logic        core_err,
  input  logic        frame_active,
  input  logic        idle,
  input  logic        ev_frame,
  input  logic        ev_row_sent,
  input  logic [12:0] hit_count,
  input  logic        hit_count_valid,
  input  logic        ev_sync_error,
  input  logic        ev_dropped_row,
  input  logic        ev_empty_row,
  input  logic        ev_fifo_overflow,
  output logic        reg_enable,
  output logic [15:0] reg_hit_threshold,
  output logic [15:0] reg_clip_limit,
  output logic [3:0]  reg_shift_shielded,
  output logic [3:0]  reg_shift_image,
  output logic        reg_update_enable,
  output logic        reg_banding_enable,
  output logic [15:0] reg_frame_timeout,
  output logic        tbl_req,
  output logic        tbl_write,
  output logic [10:0] tbl_word,
  output logic [31:0] tbl_wdata,
  input  logic        tbl_done,
  input  logic [31:0] tbl_rdata
);

  typedef enum logic [1:0] {
    CMD_IDLE,
    CMD_EXECUTE,
    CMD_TABLE,
    CMD_ACK
  } cmd_state_t;

  localparam logic [3:0] INDEX_CTRL = 4'h0;
  localparam logic [3:0] INDEX_STATUS = 4'h1;
  localparam logic [3:0] INDEX_HIT_THRESHOLD = 4'h2;
  localparam logic [3:0] INDEX_CLIP_LIMIT = 4'h3;
  localparam logic [3:0] INDEX_UPDATE_WEIGHTS = 4'h4;
  localparam logic [3:0] INDEX_FRAME_TIMEOUT = 4'h5;
  localparam logic [3:0] INDEX_FRAME_COUNT = 4'h8;
  localparam logic [3:0] INDEX_ROW_COUNT = 4'h9;
  localparam logic [3:0] INDEX_HIT_COUNT = 4'hA;
  localparam logic [3:0] INDEX_SYNC_ERROR_COUNT = 4'hB;
  localparam logic [3:0] INDEX_DROPPED_ROW_COUNT = 4'hC;
  localparam logic [3:0] INDEX_EMPTY_ROW_COUNT = 4'hD;

  // Request handshake
  cmd_state_t state;
  logic       req_sync;
  logic       armed;
  logic       accept;

  cce_sync u_sync_req (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  // After any reset the request must be seen low once before one is taken, so a request raised before the
  // reset is never carried out after it. A table access left behind by an APB reset still runs to its end,
  // and the next request waits for it, because the table port takes one access at a time.
  logic table_busy;

  assign accept = (state == CMD_IDLE) & req_sync & armed & apb_rst_n & !table_busy;

  always_ff @(posedge clk) begin
    if (!rst_n | !apb_rst_n) begin
      armed <= 1'b0;
    end else if (!req_sync) begin
      armed <= 1'b1;
    end else if (accept) begin
      armed <= 1'b0;
    end
  end

  // Held request copy
  logic        cmd_clk;
  logic        cmd_write;
  logic [11:0] cmd_addr;
  logic [31:0] cmd_wdata;

  cce_clock_gate u_gate_cmd (
    .clk     (clk),
    .enable  (accept),
    .scan_en (scan_en),
    .gclk    (cmd_clk)
  );

  always_ff @(posedge cmd_clk) begin
    cmd_write <= req_write;
    cmd_addr <= req_addr[13:2];
    cmd_wdata <= req_wdata;
  end

  // Address decode
  logic       execute;
  logic       is_table;
  logic       is_register;
  logic [3:0] index;
  logic       table_allowed;
  logic       write;
  logic       write_ctrl;
  logic       write_status;
  logic       write_threshold;
  logic       write_clip;
  logic       write_weights;
  logic       write_timeout;
  logic       write_settings;
  logic       clear_counters;

  assign execute = state == CMD_EXECUTE;
  assign is_table = cmd_addr[11];
  assign is_register = cmd_addr[11:4] == 8'h00;
  assign index = cmd_addr[3:0];
  assign table_allowed = !reg_enable & idle;

  assign write = execute & cmd_write & is_register;
  assign write_ctrl = write & (index == INDEX_CTRL);
  assign write_status = write & (index == INDEX_STATUS);
  assign write_threshold = write & (index == INDEX_HIT_THRESHOLD);
  assign write_clip = write & (index == INDEX_CLIP_LIMIT);
  assign write_weights = write & (index == INDEX_UPDATE_WEIGHTS);
  assign write_timeout = write & (index == INDEX_FRAME_TIMEOUT);
  assign write_settings = write_ctrl | write_threshold | write_clip | write_weights | write_timeout;
  assign clear_counters = write_ctrl & cmd_wdata[3];

  // Settings, clocked only on a write or while in reset
  logic settings_clk;

  cce_clock_gate u_gate_settings (
    .clk     (clk),
    .enable  (write_settings | !rst_n),
    .scan_en (scan_en),
    .gclk    (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (!rst_n) begin
      reg_enable <= 1'b0;
      reg_update_enable <= 1'b1;
      reg_banding_enable <= 1'b1;
      reg_hit_threshold <= 16'h7FFF;
      reg_clip_limit <= 16'h0200;
      reg_shift_shielded <= 4'd3;
      reg_shift_image <= 4'd6;
      reg_frame_timeout <= 16'h1000;
    end else begin
      if (write_ctrl) begin
        reg_enable <= cmd_wdata[0];
        reg_update_enable <= cmd_wdata[1];
        reg_banding_enable <= cmd_wdata[2];
      end
      if (write_threshold) begin
        reg_hit_threshold <= cmd_wdata[15:0];
      end
      if (write_clip) begin
        reg_clip_limit <= cmd_wdata[15:0];
      end
      if (write_weights) begin
        reg_shift_shielded <= cmd_wdata[3:0];
        reg_shift_image <= cmd_wdata[11:8];
      end
      if (write_timeout) begin
        reg_frame_timeout <= cmd_wdata[15:0];
      end
    end
  end

  // Sticky status, a new event beats a same-cycle clear
  logic status_sync_error;
  logic status_fifo_overflow;
  logic status_row_overrun;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_sync_error <= 1'b0;
      status_fifo_overflow <= 1'b0;
      status_row_overrun <= 1'b0;
    end else begin
      status_sync_error <= ev_sync_error | (status_sync_error & !(write_status & cmd_wdata[8]));
      status_fifo_overflow <= ev_fifo_overflow | (status_fifo_overflow & !(write_status & cmd_wdata[9]));
      status_row_overrun <= ev_dropped_row | (status_row_overrun & !(write_status & cmd_wdata[10]));
    end
  end

  // Counters, a clear beats a same-cycle increment
  logic [31:0] frame_count;
  logic [31:0] row_count;
  logic [31:0] hit_total;
  logic [31:0] sync_error_count;
  logic [31:0] dropped_row_count;
  logic [31:0] empty_row_count;

  always_ff @(posedge clk) begin
    if (!rst_n | clear_counters) begin
      frame_count <= 32'd0;
      row_count <= 32'd0;
      hit_total <= 32'd0;
      sync_error_count <= 32'd0;
      dropped_row_count <= 32'd0;
      empty_row_count <= 32'd0;
    end else begin
      if (ev_frame) begin
        frame_count <= frame_count + 32'd1;
      end
      if (ev_row_sent) begin
        row_count <= row_count + 32'd1;
      end
      if (hit_count_valid) begin
        hit_total <= hit_total + {19'd0, hit_count};
      end
      if (ev_sync_error) begin
        sync_error_count <= sync_error_count + 32'd1;
      end
      if (ev_dropped_row) begin
        dropped_row_count <= dropped_row_count + 32'd1;
      end
      if (ev_empty_row) begin
        empty_row_count <= empty_row_count + 32'd1;
      end
    end
  end

  // Read data
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'h0000_0000;
    if (is_register) begin
      case (index)
        INDEX_CTRL: read_value = {29'd0, reg_banding_enable, reg_update_enable, reg_enable};
        INDEX_STATUS: read_value = {21'd0, status_row_overrun, status_fifo_overflow, status_sync_error,
                                    6'd0, frame_active, idle};
        INDEX_HIT_THRESHOLD: read_value = {16'd0, reg_hit_threshold};
        INDEX_CLIP_LIMIT: read_value = {16'd0, reg_clip_limit};
        INDEX_UPDATE_WEIGHTS: read_value = {20'd0, reg_shift_image, 4'd0, reg_shift_shielded};
        INDEX_FRAME_TIMEOUT: read_value = {16'd0, reg_frame_timeout};
        INDEX_FRAME_COUNT: read_value = frame_count;
        INDEX_ROW_COUNT: read_value = row_count;
        INDEX_HIT_COUNT: read_value = hit_total;
        INDEX_SYNC_ERROR_COUNT: read_value = sync_error_count;
        INDEX_DROPPED_ROW_COUNT: read_value = dropped_row_count;
        INDEX_EMPTY_ROW_COUNT: read_value = empty_row_count;
        default: read_value = 32'h0000_0000;
      endcase
    end
  end

  // Answer, held while core_ack is high. It has no reset, so a core reset cannot change it under the slave.
  always_ff @(posedge clk) begin
    if (state == CMD_EXECUTE) begin
      core_rdata <= read_value;
      core_err <= is_table & !table_allowed;
    end else if ((state == CMD_TABLE) & tbl_done) begin
      core_rdata <= tbl_rdata;
    end
  end

  // Access sequence
  always_ff @(posedge clk) begin
    if (!rst_n | !apb_rst_n) begin
      state <= CMD_IDLE;
      core_ack <= 1'b0;
      tbl_req <= 1'b0;
    end else begin
      tbl_req <= 1'b0;
      case (state)
        CMD_IDLE: begin
          if (accept) begin
            state <= CMD_EXECUTE;
          end
        end

        CMD_EXECUTE: begin
          if (is_table & table_allowed) begin
            tbl_req <= 1'b1;
            state <= CMD_TABLE;
          end else begin
            core_ack <= 1'b1;
            state <= CMD_ACK;
          end
        end

        CMD_TABLE: begin
          if (tbl_done) begin
            core_ack <= 1'b1;
            state <= CMD_ACK;
          end
        end

        CMD_ACK: begin
          if (!req_sync) begin
            core_ack <= 1'b0;
            state <= CMD_IDLE;
          end
        end
      endcase
    end
  end

  // Table port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_busy <= 1'b0;
    end else if (tbl_req) begin
      table_busy <= 1'b1;
    end else if (tbl_done) begin
      table_busy <= 1'b0;
    end
  end

  assign tbl_write = cmd_write;
  assign tbl_word = cmd_addr[10:0];
  assign tbl_wdata = cmd_wdata;

endmodule
