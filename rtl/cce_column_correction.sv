// Column correction and the four offset banks. Word k reads bank k mod 4 at address k div 4 from s0, the read
// lands in a flop beside its bank, and the corrected word leaves with its hit flags four cycles after s0. The
// word then runs through three update stages into its bank's one-entry write-back register, which is written
// in the next cycle that the bank is not read. Table accesses travel the same path as a word and share the
// landing flops and the write-back registers.
module cce_column_correction (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         w_valid,
  input  logic [191:0] w_data,
  input  logic [7:0]   w_index,
  input  logic         w_first,
  input  logic         w_last,
  input  logic         w_image,
  input  logic         w_send,
  input  logic         w_abort,

  input  logic [15:0]  hit_threshold,
  input  logic [15:0]  clip_limit,
  input  logic [3:0]   shift_shielded,
  input  logic [3:0]   shift_image,
  input  logic         update_enable,

  input  logic         tbl_req,
  input  logic         tbl_write,
  input  logic [10:0]  tbl_word,
  input  logic [31:0]  tbl_wdata,

  output logic         c_valid,
  output logic [255:0] c_data,
  output logic [15:0]  c_hit,
  output logic [7:0]   c_index,
  output logic         c_first,
  output logic         c_last,
  output logic         c_send,
  output logic         c_abort,

  output logic         tbl_done,
  output logic [31:0]  tbl_rdata,
  output logic         busy
);

  // Pipeline state
  logic         s1_word;
  logic         s1_table;
  logic         s1_abort;
  logic         s1_end;
  logic [3:0]   s1_read;
  logic [191:0] s1_pixels;
  logic [7:0]   s1_index;
  logic         s1_first;
  logic         s1_last;
  logic         s1_send;
  logic         s1_image;
  logic         s1_update;

  logic         s2_word;
  logic         s2_table;
  logic         s2_abort;
  logic         s2_end;
  logic [191:0] s2_pixels;
  logic [7:0]   s2_index;
  logic         s2_first;
  logic         s2_last;
  logic         s2_send;
  logic         s2_image;
  logic         s2_update;
  logic [3:0]   s2_shift;

  logic              s3_word;
  logic              s3_table;
  logic              s3_abort;
  logic [15:0][16:0] s3_difference;
  logic [255:0]      s3_offset;
  logic [1:0][15:0]  s3_dither;
  logic [1:0][3:0]   s3_shift;
  logic [7:0]        s3_index;
  logic              s3_first;
  logic              s3_last;
  logic              s3_send;
  logic              s3_image;
  logic              s3_update;

  logic              s4_update;
  logic              s4_table;
  logic [15:0][17:0] s4_dithered;
  logic [15:0][3:0]  s4_shift;
  logic [1:0][15:0]  s4_clip_limit;
  logic [255:0]      s4_offset;

  logic              s5_update;
  logic              s5_table;
  logic [15:0][15:0] s5_step;
  logic [255:0]      s5_offset;
  logic [15:0]       s5_keep;
  logic [7:0]        s5_index;

  // Bank ports
  logic [3:0]        bank_read;
  logic [3:0]        bank_write;
  logic [3:0]        bank_load;
  logic [3:0][5:0]   bank_address;
  logic [3:0][255:0] bank_rdata;
  logic [3:0][255:0] writeback_data;
  logic [3:0]        writeback_pending;
  logic [3:0][255:0] bank_landing;
  logic [5:0]        read_address;
  logic [255:0]      new_offset;

  // Table request
  logic        table_waiting;
  logic        table_flight;
  logic        table_loaded;
  logic        table_write;
  logic [10:0] table_word;
  logic [31:0] table_wdata;
  logic        table_accept;
  logic        table_issue;
  logic        table_finish;
  logic        update_pending;

  assign table_accept = tbl_req && !table_waiting && !table_flight;

  always_ff @(posedge clk) begin
    if (table_accept) begin
      table_write <= tbl_write;
      table_word <= tbl_word;
      table_wdata <= tbl_wdata;
    end
  end

  // The access waits until no word can still load a write-back entry and every entry has drained, so the
  // read sees the latest offsets and a table write never meets a pending entry in its bank.
  assign update_pending = s1_word || s1_table || s2_word || s2_table || s3_word || s3_table
                          || s4_update || s5_update || (|writeback_pending);
  assign table_issue = table_waiting && !w_valid && !update_pending;
  assign table_finish = (s3_table && !table_write) || (table_loaded && bank_write[table_word[4:3]]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_waiting <= 1'b0;
      table_flight <= 1'b0;
      table_loaded <= 1'b0;
      tbl_done <= 1'b0;
    end else begin
      tbl_done <= table_finish;

      if (table_accept) begin
        table_waiting <= 1'b1;
      end else if (table_issue) begin
        table_waiting <= 1'b0;
      end

      if (table_issue) begin
        table_flight <= 1'b1;
      end else if (table_finish) begin
        table_flight <= 1'b0;
      end

      if (s5_update && s5_table) begin
        table_loaded <= 1'b1;
      end else if (table_finish) begin
        table_loaded <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_rdata <= 32'h0000_0000;
    end else if (s3_table && !table_write) begin
      tbl_rdata <= s3_offset[{table_word[2:0], 5'b00000} +: 32];
    end
  end

  // Row sequence
  logic        row_open;
  logic        row_end;
  logic [15:0] row_sequence;

  assign row_end = (w_valid && w_last) || (w_abort && row_open);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_open <= 1'b0;
    end else if (w_valid && w_first) begin
      row_open <= 1'b1;
    end else if (row_end) begin
      row_open <= 1'b0;
    end
  end

  // The count steps when a row's end reaches stage 2, just after its last word has taken its dither, so
  // every word of a row sees the same value.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_sequence <= 16'h0000;
    end else if (s2_end) begin
      row_sequence <= row_sequence + 16'h0001;
    end
  end

  // Bank read from s0
  assign read_address = w_valid ? w_index[7:2] : table_word[10:5];

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic         landing_clock;
    logic         writeback_clock;
    logic         landed;
    logic [255:0] landing;
    logic [255:0] data;
    logic [5:0]   address;
    logic         pending;

    assign bank_read[b] = (w_valid && w_index[1:0] == 2'(b)) || (table_issue && table_word[4:3] == 2'(b));
    assign bank_write[b] = pending && !bank_read[b];
    assign bank_load[b] = s5_update && s5_index[1:0] == 2'(b);
    assign bank_address[b] = bank_read[b] ? read_address : address;
    assign writeback_data[b] = data;
    assign writeback_pending[b] = pending;

    // Landing flops
    // A word stays in its landing flops for the one cycle after its read and is
    // cleared in the next, so the four banks join by OR with no select. A select
    // mask at the flops' outputs put a 256-load buffer tree ahead of the subtract.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        landed <= 1'b0;
      end else begin
        landed <= s1_read[b];
      end
    end

    cce_clock_gate u_landing_gate (
      .clk     (clk),
      .enable  (s1_read[b] || landed || !rst_n),
      .scan_en (scan_en),
      .gclk    (landing_clock)
    );

    always_ff @(posedge landing_clock) begin
      landing <= s1_read[b] ? bank_rdata[b] : 256'd0;
    end

    assign bank_landing[b] = landing;

    // Write-back entry
    cce_clock_gate u_writeback_gate (
      .clk     (clk),
      .enable  (bank_load[b] || !rst_n),
      .scan_en (scan_en),
      .gclk    (writeback_clock)
    );

    always_ff @(posedge writeback_clock) begin
      data <= new_offset;
      address <= s5_index[7:2];
    end

    // Reads of one bank are at least four cycles apart, since the three words between them each take an s0
    // cycle of their own, however long the gaps are. An entry loads six cycles after its read and is written
    // in that cycle, or in the next when a read takes the bank, so it is empty again well before the bank's
    // following word loads four or more cycles later. Its address is read again only in the next row, at
    // least 256 cycles on, and a row cut short by w_abort is followed by a whole code window first.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending <= 1'b0;
      end else if (bank_load[b]) begin
        pending <= 1'b1;
      end else if (bank_write[b]) begin
        pending <= 1'b0;
      end
    end
  end

  // Offset banks
  cce_sram_64x256 u_bank0 (
    .clk   (clk),
    .ce    (bank_read[0] || bank_write[0]),
    .we    (bank_write[0]),
    .addr  (bank_address[0]),
    .wdata (writeback_data[0]),
    .rdata (bank_rdata[0])
  );

  cce_sram_64x256 u_bank1 (
    .clk   (clk),
    .ce    (bank_read[1] || bank_write[1]),
    .we    (bank_write[1]),
    .addr  (bank_address[1]),
    .wdata (writeback_data[1]),
    .rdata (bank_rdata[1])
  );

  cce_sram_64x256 u_bank2 (
    .clk   (clk),
    .ce    (bank_read[2] || bank_write[2]),
    .we    (bank_write[2]),
    .addr  (bank_address[2]),
    .wdata (writeback_data[2]),
    .rdata (bank_rdata[2])
  );

  cce_sram_64x256 u_bank3 (
    .clk   (clk),
    .ce    (bank_read[3] || bank_write[3]),
    .we    (bank_write[3]),
    .addr  (bank_address[3]),
    .wdata (writeback_data[3]),
    .rdata (bank_rdata[3])
  );

  // Stage 1, read in flight
  logic stage1_clock;

  cce_clock_gate u_stage1_gate (
    .clk     (clk),
    .enable  (w_valid || table_issue || !rst_n),
    .scan_en (scan_en),
    .gclk    (stage1_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_word <= 1'b0;
      s1_table <= 1'b0;
      s1_abort <= 1'b0;
      s1_end <= 1'b0;
      s1_read <= 4'h0;
    end else begin
      s1_word <= w_valid;
      s1_table <= table_issue;
      s1_abort <= w_abort;
      s1_end <= row_end;
      s1_read <= bank_read;
    end
  end

  always_ff @(posedge stage1_clock) begin
    s1_pixels <= w_data;
    s1_index <= w_valid ? w_index : table_word[10:3];
    s1_first <= w_first;
    s1_last <= w_last;
    s1_send <= w_send;
    s1_image <= w_image;
    s1_update <= update_enable;
  end

  // Stage 2, offsets in the landing flops
  logic stage2_clock;

  cce_clock_gate u_stage2_gate (
    .clk     (clk),
    .enable  (s1_word || s1_table || !rst_n),
    .scan_en (scan_en),
    .gclk    (stage2_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_word <= 1'b0;
      s2_table <= 1'b0;
      s2_abort <= 1'b0;
      s2_end <= 1'b0;
    end else begin
      s2_word <= s1_word;
      s2_table <= s1_table;
      s2_abort <= s1_abort;
      s2_end <= s1_end;
    end
  end

  always_ff @(posedge stage2_clock) begin
    s2_pixels <= s1_pixels;
    s2_index <= s1_index;
    s2_first <= s1_first;
    s2_last <= s1_last;
    s2_send <= s1_send;
    s2_image <= s1_image;
    s2_update <= s1_update;
    s2_shift <= s1_image ? shift_image : shift_shielded;
  end

  // Bank select and subtract
  logic [255:0]      offset_selected;
  logic [15:0][16:0] difference;
  logic [15:0]       sequence_reversed;
  logic [15:0]       dither;

  assign offset_selected = bank_landing[0] | bank_landing[1] | bank_landing[2] | bank_landing[3];

  for (genvar j = 0; j < 16; j++) begin : g_subtract
    assign difference[j] = {1'b0, s2_pixels[12*j +: 12], 4'b0000} - {1'b0, offset_selected[16*j +: 16]};
  end

  // Dither, the low shift bits of the row sequence in reverse order
  for (genvar i = 0; i < 16; i++) begin : g_reverse
    assign sequence_reversed[i] = row_sequence[15-i];
  end

  assign dither = sequence_reversed >> (5'd16 - {1'b0, s2_shift});

  // Stage 3, difference and old offsets
  logic stage3_clock;

  cce_clock_gate u_stage3_gate (
    .clk     (clk),
    .enable  (s2_word || s2_table || !rst_n),
    .scan_en (scan_en),
    .gclk    (stage3_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_word <= 1'b0;
      s3_table <= 1'b0;
      s3_abort <= 1'b0;
    end else begin
      s3_word <= s2_word;
      s3_table <= s2_table;
      s3_abort <= s2_abort;
    end
  end

  always_ff @(posedge stage3_clock) begin
    s3_difference <= difference;
    s3_offset <= offset_selected;
    s3_dither <= {2{dither}};
    s3_shift <= {2{s2_shift}};
    s3_index <= s2_index;
    s3_first <= s2_first;
    s3_last <= s2_last;
    s3_send <= s2_send;
    s3_image <= s2_image;
    s3_update <= s2_update;
  end

  // Hit compare and dither
  // The dither and the shift are kept as one copy for each half of the lanes, because the update logic of
  // lanes 0 to 7 stands below the bank stacks and that of lanes 8 to 15 above them, about 95 um apart. In
  // stage 4 each lane has its own copy of the shift, which selects 68 muxes of that lane's shifter.
  logic [15:0]       hit;
  logic [255:0]      corrected;
  logic [15:0][17:0] dithered;

  for (genvar j = 0; j < 16; j++) begin : g_dither
    assign corrected[16*j +: 16] = s3_difference[j][16:1];
    assign hit[j] = s3_image && ($signed(s3_difference[j][16:1]) >= $signed(hit_threshold));
    assign dithered[j] = {s3_difference[j][16], s3_difference[j]} + {2'b00, s3_dither[j / 8]};
  end

  // Stage 4, corrected word out
  logic stage4_clock;

  cce_clock_gate u_stage4_gate (
    .clk     (clk),
    .enable  (s3_word || s3_table || !rst_n),
    .scan_en (scan_en),
    .gclk    (stage4_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      c_abort <= 1'b0;
      c_first <= 1'b0;
      c_last <= 1'b0;
      c_send <= 1'b0;
      s4_update <= 1'b0;
      s4_table <= 1'b0;
    end else begin
      c_valid <= s3_word;
      c_abort <= s3_abort;
      c_first <= s3_word && s3_first;
      c_last <= s3_word && s3_last;
      c_send <= s3_word && s3_send;
      s4_update <= (s3_word && s3_update) || (s3_table && table_write);
      s4_table <= s3_table;
    end
  end

  always_ff @(posedge stage4_clock) begin
    if (!rst_n) begin
      c_hit <= 16'h0000;
      c_index <= 8'h00;
    end else begin
      c_hit <= hit;
      c_index <= s3_index;
    end
  end

  always_ff @(posedge stage4_clock) begin
    c_data <= corrected;
    s4_dithered <= dithered;
    for (int j = 0; j < 16; j++) begin
      s4_shift[j] <= s3_shift[j / 8];
    end
    s4_clip_limit <= {2{clip_limit}};
    s4_offset <= s3_offset;
  end

  // The frame settings are read up to four cycles after s0 and change only at a frame-start code, which
  // trails the previous frame's last word by more than that, so no copy is kept per row.

  // Shift and clip. The limit is sampled with each word into stage 4, one copy for each half of the lanes
  // like the shift. The low side compares against ~limit, which is -limit - 1, to keep the negation's carry
  // chain off the compare.
  logic [15:0][15:0] clipped;

  for (genvar j = 0; j < 16; j++) begin : g_clip
    logic [15:0] limit;
    logic [16:0] limit_high;
    logic [16:0] limit_below;
    logic [15:0] limit_low;
    logic [16:0] step;
    logic        over;
    logic        under;

    assign limit = s4_clip_limit[j / 8];
    assign limit_high = {1'b0, limit};
    assign limit_below = ~limit_high;
    assign limit_low = ~limit + 16'd1;
    assign step = 17'($signed(s4_dithered[j]) >>> s4_shift[j]);
    assign over = $signed(step) > $signed(limit_high);
    assign under = $signed(step) <= $signed(limit_below);
    assign clipped[j] = over ? limit : under ? limit_low : step[15:0];
  end

  // Stage 5, clipped step
  logic stage5_clock;

  cce_clock_gate u_stage5_gate (
    .clk     (clk),
    .enable  (s4_update || !rst_n),
    .scan_en (scan_en),
    .gclk    (stage5_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_update <= 1'b0;
      s5_table <= 1'b0;
    end else begin
      s5_update <= s4_update;
      s5_table <= s4_table;
    end
  end

  always_ff @(posedge stage5_clock) begin
    s5_step <= clipped;
    s5_offset <= s4_offset;
    s5_keep <= s4_table ? 16'h0000 : ~c_hit;
    s5_index <= c_index;
  end

  // New offsets. The clamp to 0..65535 can never bind and is left out. With d = 16p - o and 0 <= r < 2^w
  // the step lies between floor(d / 2^w) >= -o and ceil(d / 2^w), which is at most 16p - o when d >= 0
  // and at most 0 otherwise, and the clip only moves it towards zero, so o + step always fits 16 bits.
  for (genvar j = 0; j < 16; j++) begin : g_add
    logic [15:0] updated;
    logic [15:0] kept;
    logic        replace;

    assign updated = s5_offset[16*j +: 16] + s5_step[j];
    assign replace = s5_table && table_write && table_word[2:0] == 3'(j / 2);
    assign kept = replace ? table_wdata[16*(j % 2) +: 16] : s5_offset[16*j +: 16];
    assign new_offset[16*j +: 16] = s5_keep[j] ? updated : kept;
  end

  assign busy = s1_word || s1_table || s1_abort || s2_word || s2_table || s2_abort
                || s3_word || s3_table || s3_abort || c_valid || c_abort || s4_update || s5_update
                || (|writeback_pending) || table_waiting || table_flight;

endmodule
