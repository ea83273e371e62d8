// Row banding: every sent image row is written into one of three row buffers in
// turn, and the median of its 16 segment means is found by a sort network when
// the statistic is ready. Rows are read out in the order they were written, and
// the output stage subtracts the median. The first four words of a row are read
// ahead while the median is computed, so that the row leaves at one beat a cycle.
module cce_row_banding (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         c_valid,
  input  logic [255:0] c_data,
  input  logic [7:0]   c_index,
  input  logic         c_send,
  input  logic         c_first,
  input  logic         c_last,
  input  logic         c_abort,

  input  logic [12:0]  row_number,
  input  logic         row_frame_start,
  input  logic         row_banding,

  input  logic         seg_valid,
  input  logic [255:0] seg_mean,
  input  logic [15:0]  seg_nonempty,
  input  logic         frame_end_mark,

  output logic         buffer_free,
  output logic         ev_empty_row,
  output logic         ev_row_sent,
  output logic         busy,

  output logic [255:0] out_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_row_start,
  output logic         out_row_end,
  output logic         out_frame_start,
  output logic         out_frame_end,
  output logic [12:0]  out_row
);

  // Buffer rotation, one-hot
  logic [2:0]  write_buffer;
  logic [2:0]  following_buffer;
  logic [2:0]  last_buffer;
  logic        writing;
  logic [2:0]  full;
  logic [2:0]  release_buffer;

  logic        row_word;
  logic        target_full;
  logic        row_open;
  logic        write_enable;
  logic        row_done;

  assign following_buffer = {write_buffer[1:0], write_buffer[2]};
  assign last_buffer = {write_buffer[0], write_buffer[2:1]};

  assign row_word = c_valid & c_send;
  assign target_full = |(full & write_buffer);

  // A row that finds its buffer full is refused whole, so a full buffer is never
  // overwritten even if frame control breaks its side of buffer_free.
  assign row_open = row_word & c_first & !target_full;
  assign write_enable = c_first ? row_open : (row_word & writing);
  assign row_done = write_enable & c_last;

  // While a row is being written, the next row takes the following buffer. After
  // an abort the next row takes the same buffer, which is then free, so answering
  // for the following buffer is safe in both cases.
  assign buffer_free = !(|(full & (writing ? following_buffer : write_buffer)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_buffer <= 3'b001;
      writing <= 1'b0;
      full <= 3'b000;
    end else begin
      if (c_abort) begin
        writing <= 1'b0;
      end
      if (row_open) begin
        writing <= 1'b1;
      end
      if (row_done) begin
        writing <= 1'b0;
        write_buffer <= following_buffer;
      end
      full <= (full & ~release_buffer) | ({3{row_done}} & write_buffer);
    end
  end

  // Row descriptors
  logic [2:0][12:0] buffer_row;
  logic [2:0]       buffer_frame_start;
  logic [2:0]       buffer_frame_end;
  logic [2:0]       buffer_banding;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      if (row_open && write_buffer[k]) begin
        buffer_row[k] <= row_number;
        buffer_frame_start[k] <= row_frame_start;
        buffer_banding[k] <= row_banding;
      end
    end
  end

  // Frame control sends the mark without the correction latency, so it can come
  // before the row's last word. It then belongs to the row being written, and
  // otherwise to the most recent complete row. The flag is read when the row's
  // last word enters the output flops. A later mark sets a flag nobody reads,
  // since the next row in that buffer clears it at its start.
  logic [2:0] mark_buffer;

  assign mark_buffer = writing ? write_buffer : last_buffer;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      if (row_open && write_buffer[k]) begin
        buffer_frame_end[k] <= 1'b0;
      end else if (frame_end_mark && mark_buffer[k]) begin
        buffer_frame_end[k] <= 1'b1;
      end
    end
  end

  // Median sort
  logic             median_wait;
  logic             sort_start;
  logic [16*17-1:0] sort_keys;
  logic             sort_valid;
  logic [16*17-1:0] sorted_keys;
  logic [4:0]       segment_count;

  assign sort_start = seg_valid & median_wait;

  for (genvar g = 0; g < 16; g++) begin : g_key
    assign sort_keys[17*g +: 17] = {!seg_nonempty[g], seg_mean[16*g +: 16] ^ 16'h8000};
  end

  always_comb begin
    segment_count = 5'd0;
    for (int g = 0; g < 16; g++) begin
      segment_count = segment_count + 5'(seg_nonempty[g]);
    end
  end

  cce_sort16 #(
    .WIDTH   (17),
    .STEPPED (1'b1)
  ) u_median_sort (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (sort_start),
    .in_keys   (sort_keys),
    .out_valid (sort_valid),
    .out_keys  (sorted_keys)
  );

  // Statistic pulses come in row order, each long before the next row ends, so
  // the pulse belongs to the most recent complete row while that row still waits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      median_wait <= 1'b0;
    end else if (row_done) begin
      median_wait <= 1'b1;
    end else if (sort_start) begin
      median_wait <= 1'b0;
    end
  end

  // Rank selection, held for the sort
  logic [2:0] median_buffer;
  logic       median_banding;
  logic       median_empty;
  logic [2:0] rank_low_index;
  logic [3:0] rank_high_index;

  always_ff @(posedge clk) begin
    if (sort_start) begin
      median_buffer <= last_buffer;
      median_banding <= |(buffer_banding & last_buffer);
      median_empty <= segment_count == 5'd0;
      rank_low_index <= 3'((segment_count - 5'd1) >> 1);
      rank_high_index <= segment_count[4:1];
    end
  end

  // Middle ranks, registered ahead of the average
  logic [15:0] rank_low;
  logic [15:0] rank_high;
  logic        average_valid;
  logic [15:0] rank_average;
  logic [15:0] median_value;

  always_ff @(posedge clk) begin
    rank_low <= sorted_keys[17*rank_low_index +: 16] ^ 16'h8000;
    rank_high <= sorted_keys[17*rank_high_index +: 16] ^ 16'h8000;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      average_valid <= 1'b0;
    end else begin
      average_valid <= sort_valid;
    end
  end

  assign rank_average = 16'(({rank_low[15], rank_low} + {rank_high[15], rank_high}) >> 1);
  assign median_value = (median_banding && !median_empty) ? rank_average : 16'h0000;

  assign ev_empty_row = average_valid & median_empty;

  // Medians by buffer
  logic [2:0][15:0] buffer_median;
  logic [2:0]       median_ready;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      if (average_valid && median_buffer[k]) begin
        buffer_median[k] <= median_value;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      median_ready <= 3'b000;
    end else begin
      median_ready <= (median_ready & ~release_buffer) | ({3{average_valid}} & median_buffer);
    end
  end

  // Readout sequencer
  logic [2:0] read_buffer;
  logic [7:0] read_word;
  logic       read_full;
  logic       read_median;
  logic       read_ahead;
  logic       read_issue;
  logic       credit_available;

  assign read_full = |(full & read_buffer);
  assign read_median = |(median_ready & read_buffer);
  assign read_ahead = read_word[7:2] == 6'd0;
  assign read_issue = read_full & credit_available & (read_ahead | read_median);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_buffer <= 3'b001;
      read_word <= 8'd0;
    end else if (read_issue) begin
      read_word <= read_word + 8'd1;
      if (read_word == 8'd255) begin
        read_buffer <= {read_buffer[1:0], read_buffer[2]};
      end
    end
  end

  // Read and landing stages
  logic       read_valid;
  logic [2:0] read_stage_buffer;
  logic       read_stage_first;
  logic       read_stage_last;
  logic       landing_valid;
  logic [2:0] landing_buffer;
  logic       landing_first;
  logic       landing_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      landing_valid <= 1'b0;
    end else begin
      read_valid <= read_issue;
      landing_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_stage_buffer <= read_buffer;
    read_stage_first <= read_word == 8'd0;
    read_stage_last <= read_word == 8'd255;
    landing_buffer <= read_stage_buffer;
    landing_first <= read_stage_first;
    landing_last <= read_stage_last;
  end

  // Row buffers. A full buffer is only read and any other only written, so the
  // address and write select follow its full flag.
  logic [2:0]        buffer_enable;
  logic [2:0]        buffer_write;
  logic [7:0]        buffer_address [3];
  logic [255:0]      buffer_data [3];
  logic [2:0][255:0] landing;

  for (genvar k = 0; k < 3; k++) begin : g_port
    assign buffer_enable[k] = (write_enable & write_buffer[k]) | (read_issue & read_buffer[k]);
    assign buffer_write[k] = !full[k];
    assign buffer_address[k] = full[k] ? read_word : c_index;
  end

  cce_sram_256x256 u_rowbuf0 (
    .clk   (clk),
    .ce    (buffer_enable[0]),
    .we    (buffer_write[0]),
    .addr  (buffer_address[0]),
    .wdata (c_data),
    .rdata (buffer_data[0])
  );

  cce_sram_256x256 u_rowbuf1 (
    .clk   (clk),
    .ce    (buffer_enable[1]),
    .we    (buffer_write[1]),
    .addr  (buffer_address[1]),
    .wdata (c_data),
    .rdata (buffer_data[1])
  );

  cce_sram_256x256 u_rowbuf2 (
    .clk   (clk),
    .ce    (buffer_enable[2]),
    .we    (buffer_write[2]),
    .addr  (buffer_address[2]),
    .wdata (c_data),
    .rdata (buffer_data[2])
  );

  // Landing flops, one set beside each buffer, clocked only in the cycle after a
  // read of their own buffer
  for (genvar k = 0; k < 3; k++) begin : g_landing
    logic         landing_clk;
    logic [255:0] word;

    cce_clock_gate u_gate (
      .clk     (clk),
      .enable  (read_valid & read_stage_buffer[k]),
      .scan_en (scan_en),
      .gclk    (landing_clk)
    );

    always_ff @(posedge landing_clk) begin
      word <= buffer_data[k];
    end

    assign landing[k] = word;
  end

  // Output stage
  logic output_busy;

  cce_output u_out (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .landing0           (landing[0]),
    .landing1           (landing[1]),
    .landing2           (landing[2]),
    .landing_valid      (landing_valid),
    .landing_buffer     (landing_buffer),
    .landing_first      (landing_first),
    .landing_last       (landing_last),
    .read_issue         (read_issue),
    .credit_available   (credit_available),
    .buffer_row         (buffer_row),
    .buffer_frame_start (buffer_frame_start),
    .buffer_frame_end   (buffer_frame_end),
    .buffer_median      (buffer_median),
    .median_ready       (median_ready),
    .release_buffer     (release_buffer),
    .busy               (output_busy),
    .ev_row_sent        (ev_row_sent),
    .out_data           (out_data),
    .out_valid          (out_valid),
    .out_ready          (out_ready),
    .out_row_start      (out_row_start),
    .out_row_end        (out_row_end),
    .out_frame_start    (out_frame_start),
    .out_frame_end      (out_frame_end),
    .out_row            (out_row)
  );

  assign busy = (|full) | writing | read_valid | landing_valid | output_busy;

endmodule
