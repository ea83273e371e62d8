// Lacebark-CCE: column and row-banding correction for one sensor half.
// Pixels arrive on 16 source-synchronous lanes at the west edge, are corrected
// on core_clk, and leave at the east edge as 16 signed pixels a cycle.
module lacebark_cce (
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic [191:0] rx_data,

  input  logic         core_clk,
  input  logic         core_rst_n,

  output logic [255:0] out_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_row_start,
  output logic         out_row_end,
  output logic         out_frame_start,
  output logic         out_frame_end,
  output logic [12:0]  out_row,

  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic [13:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  // Read only once the chains are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // Chains are stitched in the layout
  assign scan_out = 16'h0000;

  // Reset synchronizers, one per pin and domain
  logic rx_rst_sync_n;
  logic rx_core_rst_n;
  logic core_rst_sync_n;
  logic core_rx_rst_n;
  logic core_apb_rst_n;
  logic apb_rst_sync_n;
  logic apb_core_rst_n;

  cce_sync u_sync_rx_rst (
    .clk (rx_clk),
    .d   (rx_rst_n),
    .q   (rx_rst_sync_n)
  );

  cce_sync u_sync_rx_core_rst (
    .clk (rx_clk),
    .d   (core_rst_n),
    .q   (rx_core_rst_n)
  );

  cce_sync u_sync_core_rst (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_rst_sync_n)
  );

  cce_sync u_sync_core_rx_rst (
    .clk (core_clk),
    .d   (rx_rst_n),
    .q   (core_rx_rst_n)
  );

  cce_sync u_sync_core_apb_rst (
    .clk (core_clk),
    .d   (apb_rst_n),
    .q   (core_apb_rst_n)
  );

  cce_sync u_sync_apb_rst (
    .clk (apb_clk),
    .d   (apb_rst_n),
    .q   (apb_rst_sync_n)
  );

  cce_sync u_sync_apb_core_rst (
    .clk (apb_clk),
    .d   (core_rst_n),
    .q   (apb_core_rst_n)
  );

  // Sensor port to frame control
  logic         fifo_valid;
  logic [2:0]   fifo_tag;
  logic [191:0] fifo_data;
  logic         fifo_overflow;

  cce_sensor_port u_sensor (
    .rx_clk        (rx_clk),
    .rx_rst_n      (rx_rst_sync_n),
    .rx_core_rst_n (rx_core_rst_n),
    .rx_data       (rx_data),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
    .fifo_valid    (fifo_valid),
    .fifo_tag      (fifo_tag),
    .fifo_data     (fifo_data),
    .fifo_overflow (fifo_overflow)
  );

  // Register settings
  logic         reg_enable;
  logic [15:0]  reg_hit_threshold;
  logic [15:0]  reg_clip_limit;
  logic [3:0]   reg_shift_shielded;
  logic [3:0]   reg_shift_image;
  logic         reg_update_enable;
  logic         reg_banding_enable;
  logic [15:0]  reg_frame_timeout;

  // Frame control outputs
  logic         w_valid;
  logic [191:0] w_data;
  logic [7:0]   w_index;
  logic         w_first;
  logic         w_last;
  logic         w_image;
  logic         w_send;
  logic         w_abort;
  logic [12:0]  row_number;
  logic         row_frame_start;
  logic         row_banding;
  logic         frame_end_mark;
  logic [15:0]  hit_threshold;
  logic [15:0]  clip_limit;
  logic [3:0]   shift_shielded;
  logic [3:0]   shift_image;
  logic         update_enable;
  logic         ev_frame;
  logic         ev_sync_error;
  logic         ev_dropped_row;
  logic         frame_active;
  logic         idle;
  logic         buffer_free;
  logic         pipe_busy;
  logic         corr_busy;
  logic         stat_busy;
  logic         band_busy;

  assign pipe_busy = corr_busy | stat_busy | band_busy;

  cce_frame_ctrl u_frame (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .rx_rst_n           (core_rx_rst_n),
    .fifo_valid         (fifo_valid),
    .fifo_tag           (fifo_tag),
    .fifo_data          (fifo_data),
    .enable             (reg_enable),
    .reg_hit_threshold  (reg_hit_threshold),
    .reg_clip_limit     (reg_clip_limit),
    .reg_shift_shielded (reg_shift_shielded),
    .reg_shift_image    (reg_shift_image),
    .reg_update_enable  (reg_update_enable),
    .reg_banding_enable (reg_banding_enable),
    .reg_frame_timeout  (reg_frame_timeout),
    .buffer_free        (buffer_free),
    .pipe_busy          (pipe_busy),
    .w_valid            (w_valid),
    .w_data             (w_data),
    .w_index            (w_index),
    .w_first            (w_first),
    .w_last             (w_last),
    .w_image            (w_image),
    .w_send             (w_send),
    .w_abort            (w_abort),
    .row_number         (row_number),
    .row_frame_start    (row_frame_start),
    .row_banding        (row_banding),
    .frame_end_mark     (frame_end_mark),
    .hit_threshold      (hit_threshold),
    .clip_limit         (clip_limit),
    .shift_shielded     (shift_shielded),
    .shift_image        (shift_image),
    .update_enable      (update_enable),
    .ev_frame           (ev_frame),
    .ev_sync_error      (ev_sync_error),
    .ev_dropped_row     (ev_dropped_row),
    .frame_active       (frame_active),
    .idle               (idle)
  );

  // Column correction to the statistic and the row buffers
  logic         c_valid;
  logic [255:0] c_data;
  logic [15:0]  c_hit;
  logic [7:0]   c_index;
  logic         c_first;
  logic         c_last;
  logic         c_send;
  logic         c_abort;
  logic         tbl_req;
  logic         tbl_write;
  logic [10:0]  tbl_word;
  logic [31:0]  tbl_wdata;
  logic         tbl_done;
  logic [31:0]  tbl_rdata;

  cce_column_correction u_corr (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .w_valid        (w_valid),
    .w_data         (w_data),
    .w_index        (w_index),
    .w_first        (w_first),
    .w_last         (w_last),
    .w_image        (w_image),
    .w_send         (w_send),
    .w_abort        (w_abort),
    .hit_threshold  (hit_threshold),
    .clip_limit     (clip_limit),
    .shift_shielded (shift_shielded),
    .shift_image    (shift_image),
    .update_enable  (update_enable),
    .tbl_req        (tbl_req),
    .tbl_write      (tbl_write),
    .tbl_word       (tbl_word),
    .tbl_wdata      (tbl_wdata),
    .c_valid        (c_valid),
    .c_data         (c_data),
    .c_hit          (c_hit),
    .c_index        (c_index),
    .c_first        (c_first),
    .c_last         (c_last),
    .c_send         (c_send),
    .c_abort        (c_abort),
    .tbl_done       (tbl_done),
    .tbl_rdata      (tbl_rdata),
    .busy           (corr_busy)
  );

  // Segment statistic
  logic         seg_valid;
  logic [255:0] seg_mean;
  logic [15:0]  seg_nonempty;
  logic [12:0]  hit_count;
  logic         hit_count_valid;

  cce_segment_stat #(
    .TRIM_GROUP (8)
  ) u_stat (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .c_valid         (c_valid),
    .c_data          (c_data),
    .c_hit           (c_hit),
    .c_index         (c_index),
    .c_send          (c_send),
    .c_first         (c_first),
    .c_last          (c_last),
    .c_abort         (c_abort),
    .seg_valid       (seg_valid),
    .seg_mean        (seg_mean),
    .seg_nonempty    (seg_nonempty),
    .hit_count       (hit_count),
    .hit_count_valid (hit_count_valid),
    .busy            (stat_busy)
  );

  // Row banding, row buffers and the east port
  logic ev_empty_row;
  logic ev_row_sent;

  cce_row_banding u_band (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .c_valid         (c_valid),
    .c_data          (c_data),
    .c_index         (c_index),
    .c_send          (c_send),
    .c_first         (c_first),
    .c_last          (c_last),
    .c_abort         (c_abort),
    .row_number      (row_number),
    .row_frame_start (row_frame_start),
    .row_banding     (row_banding),
    .seg_valid       (seg_valid),
    .seg_mean        (seg_mean),
    .seg_nonempty    (seg_nonempty),
    .frame_end_mark  (frame_end_mark),
    .buffer_free     (buffer_free),
    .ev_empty_row    (ev_empty_row),
    .ev_row_sent     (ev_row_sent),
    .busy            (band_busy),
    .out_data        (out_data),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_row_start   (out_row_start),
    .out_row_end     (out_row_end),
    .out_frame_start (out_frame_start),
    .out_frame_end   (out_frame_end),
    .out_row         (out_row)
  );

  // APB slave and register file
  logic         req;
  logic         req_write;
  logic [13:0]  req_addr;
  logic [31:0]  req_wdata;
  logic         core_ack;
  logic [31:0]  core_rdata;
  logic         core_err;

  cce_apb_slave u_apb (
    .clk         (apb_clk),
    .rst_n       (apb_rst_sync_n),
    .core_rst_n  (apb_core_rst_n),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .req         (req),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .core_ack    (core_ack),
    .core_rdata  (core_rdata),
    .core_err    (core_err)
  );

  cce_regfile u_regs (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .scan_en            (scan_en),
    .apb_rst_n          (core_apb_rst_n),
    .req                (req),
    .req_write          (req_write),
    .req_addr           (req_addr),
    .req_wdata          (req_wdata),
    .core_ack           (core_ack),
    .core_rdata         (core_rdata),
    .core_err           (core_err),
    .frame_active       (frame_active),
    .idle               (idle),
    .ev_frame           (ev_frame),
    .ev_row_sent        (ev_row_sent),
    .hit_count          (hit_count),
    .hit_count_valid    (hit_count_valid),
    .ev_sync_error      (ev_sync_error),
    .ev_dropped_row     (ev_dropped_row),
    .ev_empty_row       (ev_empty_row),
    .ev_fifo_overflow   (fifo_overflow),
    .reg_enable         (reg_enable),
    .reg_hit_threshold  (reg_hit_threshold),
    .reg_clip_limit     (reg_clip_limit),
    .reg_shift_shielded (reg_shift_shielded),
    .reg_shift_image    (reg_shift_image),
    .reg_update_enable  (reg_update_enable),
    .reg_banding_enable (reg_banding_enable),
    .reg_frame_timeout  (reg_frame_timeout),
    .tbl_req            (tbl_req),
    .tbl_write          (tbl_write),
    .tbl_word           (tbl_word),
    .tbl_wdata          (tbl_wdata),
    .tbl_done           (tbl_done),
    .tbl_rdata          (tbl_rdata)
  );

endmodule
