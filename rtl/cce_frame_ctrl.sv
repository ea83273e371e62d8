// Frame control takes the sensor port's FIFO entries, one a cycle, and turns them into row words for the
// correction pipeline. It opens and closes frames, numbers the code windows of a frame and decides at word 0
// whether an image row goes east. Every break in the link (a bad window, lost words, a frame timeout or
// rx_rst_n) becomes one sync error, and a row already started is then cut off with w_abort.
module cce_frame_ctrl (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rx_rst_n,
  input  logic         fifo_valid,
  input  logic [2:0]   fifo_tag,
  input  logic [191:0] fifo_data,
  input  logic         enable,
  input  logic [15:0]  reg_hit_threshold,
  input  logic [15:0]  reg_clip_limit,
  input  logic [3:0]   reg_shift_shielded,
  input  logic [3:0]   reg_shift_image,
  input  logic         reg_update_enable,
  input  logic         reg_banding_enable,
  input  logic [15:0]  reg_frame_timeout,
  input  logic         buffer_free,
  input  logic         pipe_busy,
  output logic         w_valid,
  output logic [191:0] w_data,
  output logic [7:0]   w_index,
  output logic         w_first,
  output logic         w_last,
  output logic         w_image,
  output logic         w_send,
  output logic         w_abort,
  output logic [12:0]  row_number,
  output logic         row_frame_start,
  output logic         row_banding,
  output logic         frame_end_mark,
  output logic [15:0]  hit_threshold,
  output logic [15:0]  clip_limit,
  output logic [3:0]   shift_shielded,
  output logic [3:0]   shift_image,
  output logic         update_enable,
  output logic         ev_frame,
  output logic         ev_sync_error,
  output logic         ev_dropped_row,
  output logic         frame_active,
  output logic         idle
);

  localparam logic [2:0] TAG_WORD = 3'd0;
  localparam logic [2:0] TAG_FIRST = 3'd1;
  localparam logic [2:0] TAG_LAST = 3'd2;
  localparam logic [2:0] TAG_CODE = 3'd3;
  localparam logic [2:0] TAG_FRAME_END = 3'd4;
  localparam logic [2:0] TAG_SYNC_ERROR = 3'd5;

  typedef enum logic [1:0] {
    LINK_GAP,
    LINK_CODED,
    LINK_WORDS,
    LINK_SKIP
  } link_state_t;

  // Entry decode
  logic take;
  logic is_word;
  logic is_first;
  logic is_last;
  logic is_code;
  logic is_end;
  logic is_bad;
  logic is_window;
  logic code_start;
  logic code_shielded;

  assign take = fifo_valid & rx_rst_n;
  assign is_word = take & (fifo_tag == TAG_WORD);
  assign is_first = take & (fifo_tag == TAG_FIRST);
  assign is_last = take & (fifo_tag == TAG_LAST);
  assign is_code = take & (fifo_tag == TAG_CODE);
  assign is_end = take & (fifo_tag == TAG_FRAME_END);
  assign is_bad = take & (fifo_tag == TAG_SYNC_ERROR);
  assign is_window = is_code | is_end | is_bad;

  // Upper nibble 0xC or 0xD starts a frame, 0x9 or 0xD is shielded
  assign code_start = fifo_data[2];
  assign code_shielded = fifo_data[0];

  // Link and frame state
  link_state_t link_state;
  logic [7:0]  word_index;
  logic        row_active;
  logic        row_image;
  logic        frame_open;
  logic        seen_image;
  logic        sent_any;
  logic        last_sent;
  logic [12:0] window_count;
  logic [12:0] coded_number;
  logic        frame_banding;
  logic [15:0] frame_timeout;
  logic [23:0] quiet;
  logic        at_timeout;
  logic [1:0]  error_backlog;
  logic        recent;

  logic in_coded;
  logic in_words;
  logic in_skip;
  logic at_last_index;
  logic timed_out;

  assign in_coded = link_state == LINK_CODED;
  assign in_words = link_state == LINK_WORDS;
  assign in_skip = link_state == LINK_SKIP;
  assign at_last_index = word_index == 8'd255;
  assign timed_out = frame_open & at_timeout;

  // Next state
  link_state_t link_next;
  logic [7:0]  index_next;
  logic        active_next;
  logic        image_next;
  logic        open_next;
  logic        seen_image_next;
  logic        last_sent_next;
  logic [12:0] count_next;
  logic [12:0] number_next;
  logic        emit;
  logic        start_row;
  logic        abort;
  logic        open_frame;
  logic        close_normal;
  logic        mark;
  logic        quiet_clear;
  logic        send_now;
  logic        lost_counts;
  logic [1:0]  errors;

  // A broken row counts when it belongs to the open frame, and a stray word between rows while a frame is open
  assign lost_counts = (in_coded | in_words) ? row_active : frame_open;
  assign send_now = row_image & buffer_free;

  // Row words go on only while no window or timeout breaks the row. The tags are exclusive and none is
  // taken in rx_rst_n, so these are the conditions of the word branches below, written flat to keep the
  // path from the FIFO's output register short.
  assign quiet_clear = is_window;
  assign start_row = is_first & in_coded & row_active & !timed_out;
  assign emit = row_active & !timed_out & ((is_first & in_coded)
                                           | (is_word & in_words & !at_last_index)
                                           | (is_last & in_words & at_last_index));

  always_comb begin
    link_next = link_state;
    index_next = word_index;
    active_next = row_active;
    image_next = row_image;
    open_next = frame_open;
    seen_image_next = seen_image;
    last_sent_next = last_sent;
    count_next = window_count;
    number_next = coded_number;
    abort = 1'b0;
    open_frame = 1'b0;
    close_normal = 1'b0;
    mark = 1'b0;
    errors = 2'd0;

    if (!rx_rst_n) begin
      abort = in_words & row_active;
      errors = {1'b0, frame_open};
      open_next = 1'b0;
      last_sent_next = 1'b0;
      link_next = LINK_GAP;
    end else if (is_window) begin
      abort = in_words & row_active;
      errors = {1'b0, (in_coded | in_words) & row_active};
      last_sent_next = 1'b0;
      index_next = 8'd0;
      link_next = LINK_GAP;

      if (is_bad) begin
        errors = errors + 2'd1;
        if (frame_open) begin
          count_next = window_count + 13'd1;
        end
      end

      if (is_end & frame_open) begin
        close_normal = 1'b1;
        mark = last_sent & !in_words;
        open_next = 1'b0;
      end

      if (is_code) begin
        link_next = LINK_CODED;
        if (code_start) begin
          // A frame-start code closes an open frame with a sync error, then opens a new one if enabled
          if (frame_open) begin
            errors = errors + 2'd1;
          end
          open_next = enable;
          open_frame = enable;
          active_next = enable;
          image_next = !code_shielded;
          seen_image_next = !code_shielded;
          count_next = 13'd1;
          number_next = 13'd0;
        end else if (!frame_open) begin
          active_next = 1'b0;
        end else begin
          count_next = window_count + 13'd1;
          number_next = window_count;
          if (code_shielded & seen_image) begin
            errors = errors + 2'd1;
            active_next = 1'b0;
          end else begin
            active_next = 1'b1;
            image_next = !code_shielded;
            seen_image_next = seen_image | !code_shielded;
          end
        end
      end
    end else if (timed_out) begin
      // The row in progress is abandoned and its remaining words are skipped
      abort = in_words & row_active;
      errors = 2'd1;
      open_next = 1'b0;
      last_sent_next = 1'b0;
      if (in_coded | in_words | take) begin
        link_next = LINK_SKIP;
      end
    end else if (is_first & in_coded) begin
      index_next = 8'd1;
      link_next = LINK_WORDS;
      if (row_active) begin
        last_sent_next = send_now;
      end
    end else if (is_word & in_words & !at_last_index) begin
      index_next = word_index + 8'd1;
    end else if (is_last & in_words & at_last_index) begin
      link_next = LINK_GAP;
    end else if (is_last & in_skip) begin
      link_next = LINK_GAP;
    end else if (is_first | is_last | (is_word & !in_skip)) begin
      // Words out of order, only possible after a FIFO overflow
      abort = in_words & row_active;
      errors = {1'b0, lost_counts};
      last_sent_next = 1'b0;
      if (is_last) begin
        link_next = LINK_GAP;
      end else begin
        link_next = LINK_SKIP;
      end
    end
  end

  // Link state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_state <= LINK_GAP;
      row_active <= 1'b0;
      frame_open <= 1'b0;
      last_sent <= 1'b0;
    end else begin
      link_state <= link_next;
      row_active <= active_next;
      frame_open <= open_next;
      last_sent <= last_sent_next;
    end
  end

  // Only read in a row or an open frame, both of which load them first
  always_ff @(posedge clk) begin
    word_index <= index_next;
    row_image <= image_next;
    seen_image <= seen_image_next;
    window_count <= count_next;
    coded_number <= number_next;
  end

  // A first row that is cut short never leaves, so the next row sent carries the frame start
  always_ff @(posedge clk) begin
    if (open_frame) begin
      sent_any <= 1'b0;
    end else if (start_row & send_now) begin
      sent_any <= 1'b1;
    end else if (abort & row_frame_start) begin
      sent_any <= 1'b0;
    end
  end

  // Frame timeout
  // The compare is made on the next count and registered, to keep it off the path from the FIFO. A window
  // clears the count, and the limit changes only at a frame-start code, which is a window, so at_timeout
  // always equals the compare of the current count and limit. The limit is never 0.
  logic [23:0] quiet_count;

  assign quiet_count = frame_open ? quiet + 24'd1 : quiet;

  always_ff @(posedge clk) begin
    if (quiet_clear) begin
      quiet <= 24'd0;
    end else begin
      quiet <= quiet_count;
    end
    at_timeout <= !quiet_clear & (quiet_count[23:8] == frame_timeout);
  end

  // Frame settings
  always_ff @(posedge clk) begin
    if (open_frame) begin
      hit_threshold <= reg_hit_threshold;
      clip_limit <= reg_clip_limit;
      shift_shielded <= reg_shift_shielded;
      shift_image <= reg_shift_image;
      update_enable <= reg_update_enable;
      frame_banding <= reg_banding_enable;
      frame_timeout <= (reg_frame_timeout == 16'd0) ? 16'd1 : reg_frame_timeout;
    end
  end

  // Row words
  always_ff @(posedge clk) begin
    w_data <= fifo_data;
    w_index <= word_index;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
      w_first <= 1'b0;
      w_last <= 1'b0;
      w_abort <= 1'b0;
    end else begin
      w_valid <= emit;
      w_first <= start_row;
      w_last <= emit & is_last;
      w_abort <= abort;
    end
  end

  // Row descriptor, held from word 0 until the next row's word 0
  always_ff @(posedge clk) begin
    if (start_row) begin
      w_image <= row_image;
      w_send <= send_now;
      row_number <= coded_number;
      row_frame_start <= send_now & !sent_any;
      row_banding <= frame_banding;
    end
  end

  // Events
  logic [2:0] error_total;
  logic       error_now;

  // Two sync errors meet only when a window lands in a broken row, and the second goes out a cycle later
  assign error_total = {1'b0, error_backlog} + {1'b0, errors};
  assign error_now = error_total != 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_backlog <= 2'd0;
      ev_sync_error <= 1'b0;
      ev_frame <= 1'b0;
      ev_dropped_row <= 1'b0;
      frame_end_mark <= 1'b0;
    end else begin
      error_backlog <= 2'(error_total - {2'd0, error_now});
      ev_sync_error <= error_now;
      ev_frame <= close_normal;
      ev_dropped_row <= start_row & row_image & !buffer_free;
      frame_end_mark <= mark;
    end
  end

  // Status
  logic sending;

  // A word leaving s0 reaches the units behind within two cycles, so it holds idle off that long
  assign sending = w_valid | w_abort | frame_end_mark;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent <= 1'b0;
      idle <= 1'b0;
    end else begin
      recent <= sending;
      idle <= !(open_next | emit | abort | mark | sending | recent | pipe_busy);
    end
  end

  assign frame_active = frame_open;

endmodule
