// Segment means of every sent image row, for the row-banding median.
// Each trim group of a word (TRIM_GROUP lanes, 8 or 16) is sorted with its hits
// forced to the top, and the middle half of its non-hit pixels adds into the
// sum and count of the current 256-column segment. At the segment's last word
// the divider rounds the mean, and when the row's last mean is ready all 16 are
// presented with a one-cycle seg_valid, 17 cycles after the row's last word
// with groups of 8 and 21 cycles after it with groups of 16.
module cce_segment_stat #(
  parameter int TRIM_GROUP = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         c_valid,
  input  logic [255:0] c_data,
  input  logic [15:0]  c_hit,
  // A segment ends at word 16g+15 and the next starts after it, so the
  // segment number is not needed
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   c_index,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         c_send,
  input  logic         c_first,
  input  logic         c_last,
  input  logic         c_abort,
  output logic         seg_valid,
  output logic [255:0] seg_mean,
  output logic [15:0]  seg_nonempty,
  output logic [12:0]  hit_count,
  output logic         hit_count_valid,
  output logic         busy
);

  localparam int GROUPS = 16 / TRIM_GROUP;
  localparam int SORT_LATENCY = (TRIM_GROUP == 16) ? 10 : 6;
  localparam int COUNT_WIDTH = (TRIM_GROUP == 16) ? 5 : 4;

  // Sort keys, hit bit on top and the sign inverted for an unsigned compare
  logic              word_in;
  logic [271:0]      keys_in;
  logic              sort_valid;
  logic [271:0]      keys_sorted;
  // The networks run in step, so only the first one's valid is used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [GROUPS-1:0] group_sorted;
  /* verilator lint_on UNUSEDSIGNAL */

  assign word_in = c_valid & c_send;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      keys_in[17 * j +: 17] = {c_hit[j], ~c_data[16 * j + 15], c_data[16 * j +: 15]};
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    if (TRIM_GROUP == 16) begin : g_sort
      cce_sort16 #(
        .WIDTH (17)
      ) u_sort (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .in_valid  (word_in),
        .in_keys   (keys_in),
        .out_valid (group_sorted[g]),
        .out_keys  (keys_sorted)
      );
    end else begin : g_sort
      cce_sort8 #(
        .WIDTH (17)
      ) u_sort (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .in_valid  (word_in),
        .in_keys   (keys_in[136 * g +: 136]),
        .out_valid (group_sorted[g]),
        .out_keys  (keys_sorted[136 * g +: 136])
      );
    end
  end

  assign sort_valid = group_sorted[0];

  // Pipeline clock, running while a word is between c_* and the accumulator
  logic [SORT_LATENCY-2:0] side_valid;
  logic                    pick_valid;
  logic                    pipe_enable;
  logic                    pipe_clk;

  assign pipe_enable = word_in | (|side_valid) | sort_valid | pick_valid | !rst_n;

  cce_clock_gate u_pipe_gate (
    .clk     (clk),
    .enable  (pipe_enable),
    .scan_en (scan_en),
    .gclk    (pipe_clk)
  );

  // Hits per word and per group
  logic [1:0]             hits_pair [8];
  logic [2:0]             hits_quad [4];
  logic [3:0]             hits_octet [2];
  logic [4:0]             hits_in;
  logic [COUNT_WIDTH-1:0] group_hits_in [GROUPS];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      hits_pair[i] = {1'b0, c_hit[2 * i]} + {1'b0, c_hit[2 * i + 1]};
    end
    for (int i = 0; i < 4; i++) begin
      hits_quad[i] = {1'b0, hits_pair[2 * i]} + {1'b0, hits_pair[2 * i + 1]};
    end
    for (int i = 0; i < 2; i++) begin
      hits_octet[i] = {1'b0, hits_quad[2 * i]} + {1'b0, hits_quad[2 * i + 1]};
    end
    hits_in = {1'b0, hits_octet[0]} + {1'b0, hits_octet[1]};
  end

  if (TRIM_GROUP == 16) begin : g_word_hits
    assign group_hits_in[0] = hits_in;
  end else begin : g_octet_hits
    assign group_hits_in = hits_octet;
  end

  // Word marks beside the sort
  logic [COUNT_WIDTH-1:0]  side_hits [SORT_LATENCY-1][GROUPS];
  logic [SORT_LATENCY-1:0] side_end;
  logic [SORT_LATENCY-1:0] side_last;
  logic [15:0]             side_mask;
  logic [3:0]              side_count;

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      side_valid <= '0;
    end else begin
      side_valid <= {side_valid[SORT_LATENCY-3:0], word_in};
    end
  end

  always_ff @(posedge pipe_clk) begin
    side_hits[0] <= group_hits_in;
    for (int k = 1; k < SORT_LATENCY - 1; k++) begin
      side_hits[k] <= side_hits[k - 1];
    end
    side_end <= {side_end[SORT_LATENCY-2:0], &c_index[3:0]};
    side_last <= {side_last[SORT_LATENCY-2:0], c_last};
  end

  // Hits of a row go to HIT_COUNT only once its last word has arrived, so a
  // row cut short by an abort adds none. Each word's count is registered
  // first, which keeps the row sum off the wires from column correction.
  logic [4:0]  word_hits;
  logic        word_hits_valid;
  logic        word_hits_first;
  logic        word_hits_last;
  logic [12:0] row_hits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_hits_valid <= 1'b0;
    end else begin
      word_hits_valid <= word_in;
    end
  end

  always_ff @(posedge clk) begin
    word_hits <= hits_in;
    word_hits_first <= c_first;
    word_hits_last <= c_last;
  end

  always_ff @(posedge clk) begin
    if (word_hits_valid) begin
      row_hits <= (word_hits_first ? 13'd0 : row_hits) + {8'd0, word_hits};
    end
  end

  always_ff @(posedge clk) begin
    if (word_hits_valid & word_hits_last) begin
      hit_count <= row_hits + {8'd0, word_hits};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_count_valid <= 1'b0;
    end else begin
      hit_count_valid <= word_hits_valid & word_hits_last;
    end
  end

  // Middle-half ranks, decoded one stage before the sort result
  // We look the ranks up by hit count rather than compare against the first
  // rank, so ranks that no count selects (6 and 7 of a group of 8) are
  // constant and their adders fold away.
  function automatic logic [TRIM_GROUP-1:0] middle_ranks(input int kept);
    logic [TRIM_GROUP-1:0] ranks;
    int taken;
    int first;
    taken = kept / 2;
    first = (kept - taken) / 2;
    for (int r = 0; r < TRIM_GROUP; r++) begin
      ranks[r] = (r >= first) && (r < first + taken);
    end
    return ranks;
  endfunction

  logic [3:0]  half [GROUPS];
  logic [15:0] mask;
  logic [3:0]  count;

  always_comb begin
    count = '0;
    for (int g = 0; g < GROUPS; g++) begin
      half[g] = '0;
      mask[TRIM_GROUP * g +: TRIM_GROUP] = '0;
      for (int hits = 0; hits <= TRIM_GROUP; hits++) begin
        if (side_hits[SORT_LATENCY - 2][g] == COUNT_WIDTH'(hits)) begin
          half[g] = 4'((TRIM_GROUP - hits) / 2);
          mask[TRIM_GROUP * g +: TRIM_GROUP] = middle_ranks(TRIM_GROUP - hits);
        end
      end
      count = count + half[g];
    end
  end

  always_ff @(posedge pipe_clk) begin
    side_mask <= mask;
    side_count <= count;
  end

  // Masked values in two partial sums
  // Each half of the word (a whole group when the groups are 8 wide) is added
  // up here, so the accumulator stage is left with one carry-save level and its
  // carry chain.
  logic signed [15:0] picked [16];
  logic signed [18:0] partial [2];
  logic signed [18:0] pick_sum [2];
  logic [3:0]         pick_count;
  logic               pick_end;
  logic               pick_last;

  always_comb begin
    for (int r = 0; r < 16; r++) begin
      picked[r] = side_mask[r] ? {~keys_sorted[17 * r + 15], keys_sorted[17 * r +: 15]} : 16'sd0;
    end
    for (int g = 0; g < 2; g++) begin
      partial[g] = '0;
      for (int k = 0; k < 8; k++) begin
        partial[g] = partial[g] + 19'(picked[8 * g + k]);
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= sort_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    for (int g = 0; g < 2; g++) begin
      pick_sum[g] <= partial[g];
    end
    pick_count <= side_count;
    pick_end <= side_end[SORT_LATENCY - 1];
    pick_last <= side_last[SORT_LATENCY - 1];
  end

  // Abort marker, delayed to meet the words ahead of it at the accumulator
  logic [SORT_LATENCY:0] abort_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort_delay <= '0;
    end else begin
      abort_delay <= {abort_delay[SORT_LATENCY-1:0], c_abort};
    end
  end

  // Segment accumulator
  // The next word after a segment end or an abort starts from zero, which
  // also drops the sums of an abandoned row.
  logic               fresh;
  logic               accumulate_clk;
  logic signed [23:0] base_sum;
  logic [7:0]         base_count;
  logic signed [23:0] segment_sum;
  logic [7:0]         segment_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh <= 1'b1;
    end else if (abort_delay[SORT_LATENCY]) begin
      fresh <= 1'b1;
    end else if (pick_valid) begin
      fresh <= pick_end;
    end
  end

  cce_clock_gate u_accumulate_gate (
    .clk     (clk),
    .enable  (pick_valid | !rst_n),
    .scan_en (scan_en),
    .gclk    (accumulate_clk)
  );

  assign base_sum = fresh ? 24'sd0 : segment_sum;
  assign base_count = fresh ? 8'd0 : segment_count;

  always_ff @(posedge accumulate_clk) begin
    segment_sum <= base_sum + 24'(pick_sum[0]) + 24'(pick_sum[1]);
    segment_count <= base_count + {4'b0, pick_count};
  end

  // Mean of the finished segment
  // Segment ends are at least 16 words apart, so the divider, busy for 9
  // cycles, is always free when the next one starts.
  logic        divide_start;
  logic        divide_row_end;
  logic        divide_done;
  logic [15:0] divide_mean;
  logic        divide_nonempty;
  logic        divide_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      divide_start <= 1'b0;
    end else begin
      divide_start <= pick_valid & pick_end;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid & pick_end) begin
      divide_row_end <= pick_last;
    end
  end

  cce_divider u_divider (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .start    (divide_start),
    .sum      (segment_sum),
    .count    (segment_count),
    .done     (divide_done),
    .mean     (divide_mean),
    .nonempty (divide_nonempty),
    .busy     (divide_busy)
  );

  // Means of the row so far, oldest at the bottom
  logic         history_clk;
  logic [239:0] history_mean;
  logic [14:0]  history_nonempty;

  cce_clock_gate u_history_gate (
    .clk     (clk),
    .enable  (divide_done | !rst_n),
    .scan_en (scan_en),
    .gclk    (history_clk)
  );

  always_ff @(posedge history_clk) begin
    history_mean <= {divide_mean, history_mean[239:16]};
    history_nonempty <= {divide_nonempty, history_nonempty[14:1]};
  end

  // Row result, held until the next row's
  logic row_done;
  logic result_clk;

  assign row_done = divide_done & divide_row_end;

  cce_clock_gate u_result_gate (
    .clk     (clk),
    .enable  (row_done | !rst_n),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk) begin
    seg_mean <= {divide_mean, history_mean};
    seg_nonempty <= {divide_nonempty, history_nonempty};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seg_valid <= 1'b0;
    end else begin
      seg_valid <= row_done;
    end
  end

  assign busy = (|side_valid) | sort_valid | pick_valid | (|abort_delay) | divide_start | divide_busy | seg_valid;

endmodule
