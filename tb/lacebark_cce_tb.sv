`timescale 1ns/1fs

// Top-level testbench of Lacebark-CCE
module lacebark_cce_tb;

  import lacebark_cce_ref_pkg::*;

  // register map
  localparam logic [13:0] REG_CTRL = 14'h0000;
  localparam logic [13:0] REG_STATUS = 14'h0004;
  localparam logic [13:0] REG_HIT_THRESHOLD = 14'h0008;
  localparam logic [13:0] REG_CLIP_LIMIT = 14'h000C;
  localparam logic [13:0] REG_UPDATE_WEIGHTS = 14'h0010;
  localparam logic [13:0] REG_FRAME_TIMEOUT = 14'h0014;
  localparam logic [13:0] REG_FRAME_COUNT = 14'h0020;
  localparam logic [13:0] REG_ROW_COUNT = 14'h0024;
  localparam logic [13:0] REG_HIT_COUNT = 14'h0028;
  localparam logic [13:0] REG_SYNC_ERROR_COUNT = 14'h002C;
  localparam logic [13:0] REG_DROPPED_ROW_COUNT = 14'h0030;
  localparam logic [13:0] REG_EMPTY_ROW_COUNT = 14'h0034;
  localparam logic [13:0] REG_OFFSET = 14'h2000;

  localparam int CTRL_ENABLE = 32'h1;
  localparam int CTRL_UPDATE = 32'h2;
  localparam int CTRL_BANDING = 32'h4;
  localparam int CTRL_CLEAR = 32'h8;
  localparam int STATUS_IDLE = 32'h001;
  localparam int STATUS_FRAME_ACTIVE = 32'h002;
  localparam int STATUS_SYNC_ERROR = 32'h100;
  localparam int STATUS_FIFO_OVERFLOW = 32'h200;
  localparam int STATUS_ROW_OVERRUN = 32'h400;

  localparam int CODE_IMAGE = 32'h800;
  localparam int CODE_SHIELDED = 32'h900;
  localparam int CODE_END = 32'hA00;
  localparam int CODE_START_IMAGE = 32'hC00;
  localparam int CODE_START_SHIELDED = 32'hD00;

  localparam int WINDOW_NONE = 0;
  localparam int WINDOW_GOOD = 1;
  localparam int WINDOW_BAD = 2;

  // rows cut short after their first word has reached the core
  localparam int CUT_NONE = 0;
  localparam int CUT_KEEP = 1;
  localparam int CUT_CLOSE = 2;

  localparam int SINK_READY = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_FIXED = 2;
  localparam int SINK_HOLD = 3;

  localparam int CASE_LINES = 40000;

  // ports
  logic rx_clk = 1'b0;
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic rx_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic [191:0] rx_data = '0;
  logic [255:0] out_data;
  logic out_valid;
  logic out_ready = 1'b0;
  logic out_row_start;
  logic out_row_end;
  logic out_frame_start;
  logic out_frame_end;
  logic [12:0] out_row;
  logic [13:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  lacebark_cce dut (
    .rx_clk          (rx_clk),
    .rx_rst_n        (rx_rst_n),
    .rx_data         (rx_data),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .out_data        (out_data),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_row_start   (out_row_start),
    .out_row_end     (out_row_end),
    .out_frame_start (out_frame_start),
    .out_frame_end   (out_frame_end),
    .out_row         (out_row),
    .apb_clk         (apb_clk),
    .apb_rst_n       (apb_rst_n),
    .apb_paddr       (apb_paddr),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // loop bounds held in variables keep the reference loops from being unrolled
  int column_count = 4096;
  int word_count = 256;
  int segment_count = 16;
  int case_lines = CASE_LINES;

  // reporting
  bench_log log = new;
  string test_name = "workload";

  function automatic void report_error(string text);
    log.error(text);
  endfunction

  function automatic void note(string text);
    if (!log.done) $display("CHECK %s", text);
  endfunction

  stimulus_source stimulus = new(1);

  function automatic int random_below(int limit);
    return stimulus.below(limit);
  endfunction

  function automatic int unsigned random_word();
    return stimulus.word();
  endfunction

  function automatic real random_fraction();
    return stimulus.fraction();
  endfunction

  // clocks
  real core_period = 1.0;
  real rx_period = 1.0;
  real apb_period = 10.0;
  real core_phase = 0.3;
  real rx_phase = 0.7;
  real apb_phase = 4.1;
  bit clocks_configured = 1'b0;
  real last_core_edge = 0.0;
  longint core_cycle = 0;

  initial begin : core_clock
    wait (clocks_configured);
    #(core_phase);
    forever begin
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin : rx_clock
    wait (clocks_configured);
    #(rx_phase);
    forever begin
      rx_clk = 1'b1;
      #(rx_period / 2.0);
      rx_clk = 1'b0;
      #(rx_period / 2.0);
    end
  end

  initial begin : apb_clock
    wait (clocks_configured);
    #(apb_phase);
    forever begin
      apb_clk = 1'b1;
      #(apb_period / 2.0);
      apb_clk = 1'b0;
      #(apb_period / 2.0);
    end
  end

  always @(posedge core_clk) begin
    last_core_edge = $realtime;
    core_cycle++;
  end

  function automatic int cycles_between(real start, real finish);
    return int'($ceil((finish - start) / core_period - 1.0e-6));
  endfunction

  // link driver
  typedef struct {
    logic [191:0] codes;
    logic [15:0] spoil;
    bit has_row;
    int gap;
    logic [47:0] skew;
    int first_word;
    int tag;
    real period;
    bit bad;
    int cut;
  } window_t;

  window_t link_queue [$];
  logic [191:0] pixel_store [$];
  logic [191:0] history [5];
  int history_tag [5];
  int lane_skew [16];
  int idle_run = 1000;
  bit link_busy = 1'b0;
  bit link_hold = 1'b0;
  int link_tag = 0;
  int link_word = -1;
  int tag_lanes_seen = 0;
  int capture_pending = 0;
  int next_tag = 0;
  real capture_time [int];
  event link_step;

  task automatic link_emit(input logic [191:0] word, input int tag, input int window_tag, input int position);
    logic [191:0] lanes;
    @(negedge rx_clk);
    for (int i = 4; i > 0; i--) begin
      history[i] = history[i - 1];
      history_tag[i] = history_tag[i - 1];
    end
    history[0] = word;
    history_tag[0] = tag;
    for (int lane = 0; lane < 16; lane++) begin
      lanes[12 * lane +: 12] = history[lane_skew[lane]][12 * lane +: 12];
      if (history_tag[lane_skew[lane]] != 0) begin
        tag_lanes_seen++;
        if (tag_lanes_seen == 16) begin
          capture_pending = history_tag[lane_skew[lane]];
          tag_lanes_seen = 0;
        end
      end
    end
    rx_data = lanes;
    link_tag = window_tag;
    link_word = position;
    ->link_step;
  endtask

  // the latest lane's last pixel is taken by the next rising edge
  always @(posedge rx_clk) begin
    if (capture_pending != 0) begin
      capture_time[capture_pending] = $realtime;
      capture_pending = 0;
    end
  end

  initial begin : link_driver
    window_t window;
    logic [191:0] second;
    int extra;
    int skew;
    for (int i = 0; i < 5; i++) begin
      history[i] = '0;
      history_tag[i] = 0;
    end
    for (int lane = 0; lane < 16; lane++) lane_skew[lane] = 0;
    wait (clocks_configured);
    forever begin
      if (link_queue.size() == 0 || link_hold) begin
        link_busy = 1'b0;
        link_emit('0, 0, 0, -1);
        idle_run++;
      end else begin
        link_busy = 1'b1;
        window = link_queue.pop_front();

        // every lane keeps its own 16 words of blanking when the skew shrinks
        extra = 0;
        for (int lane = 0; lane < 16; lane++) begin
          skew = int'(window.skew[3 * lane +: 3]);
          if (lane_skew[lane] - skew > extra) extra = lane_skew[lane] - skew;
        end
        if (window.gap >= 0) begin
          while (idle_run < 12 + window.gap + extra) begin
            link_emit('0, 0, window.tag, -1);
            idle_run++;
          end
        end
        if (window.period > 0.0) rx_period = window.period;
        for (int lane = 0; lane < 16; lane++) lane_skew[lane] = int'(window.skew[3 * lane +: 3]);

        // preamble and code word
        second = '0;
        for (int lane = 0; lane < 16; lane++) begin
          if (window.spoil[lane]) second[12 * lane +: 12] = 12'h001;
        end
        link_emit({16{12'hFFF}}, 0, window.tag, 0);
        link_emit(second, 0, window.tag, 1);
        link_emit('0, 0, window.tag, 2);
        link_emit(window.codes, 0, window.tag, 3);
        if (window.has_row) begin
          for (int k = 0; k < word_count; k++) begin
            link_emit(pixel_store[window.first_word + k], (k == 255) ? window.tag : 0, window.tag, 4 + k);
          end
        end
        idle_run = 0;
      end
    end
  end

  task automatic link_drain();
    settle();
    while (link_queue.size() > 0 || link_busy) @(link_step);
  endtask

  task automatic wait_link_word(input int tag, input int position);
    while (!(link_tag == tag && link_word == position)) @(link_step);
  endtask

  // expected rows
  typedef struct {
    int frame;
    int row;
    bit frame_end;
    bit optional;
    bit empty;
    int hits;
    int tag;
    int beats;
    bit received;
  } expected_row_t;

  expected_row_t expected_store [$];
  logic [255:0] expected_beats [$];
  int expected_queue [$];
  int next_frame_id = 0;

  // scoreboard
  bit core_judge = 1'b0;
  bit apb_judge = 1'b0;
  bit ignore_beats = 1'b0;
  bit drops_allowed = 1'b0;
  bit measure_latency = 1'b0;
  bit in_row = 1'b0;
  int row_index = -1;
  int row_beat = 0;
  int last_frame = -1;
  longint row_first_cycle = 0;
  int rows_seen = 0;
  int hits_seen = 0;
  int rows_dropped = 0;
  int rows_seen_total = 0;
  int rows_dropped_total = 0;
  int optional_rows_lost = 0;
  int frame_ends_dropped = 0;
  int empty_rows_dropped = 0;
  longint beats_seen_total = 0;
  int longest_row_cycles = 0;
  int largest_latency = 0;
  int largest_backlog = 0;
  bit expect_overrun = 1'b0;
  bit expect_fifo_overflow = 1'b0;

  function automatic string pixel_difference(logic [255:0] seen, logic [255:0] wanted);
    for (int j = 0; j < 16; j++) begin
      if (seen[16 * j +: 16] !== wanted[16 * j +: 16]) begin
        return $sformatf("pixel %0d is %0d, expected %0d", j, $signed(seen[16 * j +: 16]), $signed(wanted[16 * j +: 16]));
      end
    end
    return "no difference";
  endfunction

  function automatic int find_row(int row, bit frame_start);
    int position;
    int index;
    expected_row_t entry;
    position = -1;
    for (int i = 0; i < expected_queue.size(); i++) begin
      entry = expected_store[expected_queue[i]];
      if (entry.row == row && (frame_start ? entry.frame != last_frame : entry.frame == last_frame)) begin
        position = i;
        break;
      end
    end
    // a row that is expected but carries the wrong out_frame_start is still compared
    if (position < 0) begin
      for (int i = 0; i < expected_queue.size() && position < 0; i++) begin
        entry = expected_store[expected_queue[i]];
        if (entry.row == row) begin
          position = i;
          report_error($sformatf("out_frame_start is %0d on the first beat of row %0d, expected %0d", frame_start, row, !frame_start));
        end
      end
    end
    if (position < 0) begin
      if (expected_queue.size() > 0) begin
        entry = expected_store[expected_queue[0]];
        report_error($sformatf("unexpected row: out_row %0d with out_frame_start %0d; next expected is out_row %0d, %s frame",
                               row, frame_start, entry.row, (entry.frame != last_frame) ? "first of a new" : "same"));
      end else begin
        report_error($sformatf("unexpected row: out_row %0d with out_frame_start %0d while no row is expected", row, frame_start));
      end
      return -1;
    end
    for (int i = 0; i < position; i++) begin
      index = expected_queue.pop_front();
      entry = expected_store[index];
      if (entry.optional) begin
        optional_rows_lost++;
      end else if (drops_allowed) begin
        drop_row(entry);
      end else begin
        report_error($sformatf("row with out_row %0d was not received (next received: out_row %0d, out_frame_start %0d)",
                               entry.row, row, frame_start));
      end
    end
    index = expected_queue.pop_front();
    last_frame = expected_store[index].frame;
    return index;
  endfunction

  real beat_offer_time = 0.0;

  function automatic void take_beat(longint cycle);
    expected_row_t entry;
    logic [255:0] wanted;
    int latency;
    beats_seen_total++;
    if (!in_row) begin
      if (!out_row_start) begin
        report_error($sformatf("beat without out_row_start outside a row (out_row %0d)", out_row));
        return;
      end
      row_index = find_row(int'(out_row), out_frame_start);
      in_row = 1'b1;
      row_beat = 0;
      row_first_cycle = cycle;
      if (row_index >= 0 && measure_latency) begin
        entry = expected_store[row_index];
        if (!capture_time.exists(entry.tag)) begin
          report_error("testbench: the row has no capture time");
        end else begin
          latency = cycles_between(capture_time[entry.tag], beat_offer_time);
          if (latency > largest_latency) largest_latency = latency;
        end
      end
    end else if (out_row_start) begin
      report_error($sformatf("out_row_start on beat %0d of a row (out_row %0d)", row_beat, out_row));
    end
    if (row_index >= 0) begin
      entry = expected_store[row_index];
      if (int'(out_row) != entry.row) begin
        report_error($sformatf("out_row changed from %0d to %0d on beat %0d", entry.row, out_row, row_beat));
      end
      if (row_beat != 0 && out_frame_start) begin
        report_error($sformatf("out_frame_start on beat %0d of row %0d", row_beat, entry.row));
      end
      if (out_row_end != (row_beat == 255)) begin
        report_error($sformatf("out_row_end is %0d on beat %0d of row %0d", out_row_end, row_beat, entry.row));
      end
      if (out_frame_end != (row_beat == 255 && entry.frame_end)) begin
        report_error($sformatf("out_frame_end is %0d on beat %0d of row %0d (expected on the last beat: %0d)",
                               out_frame_end, row_beat, entry.row, entry.frame_end));
      end
      wanted = expected_beats[entry.beats + row_beat];
      if (out_data !== wanted) begin
        report_error($sformatf("out_data of row %0d beat %0d: %s", entry.row, row_beat, pixel_difference(out_data, wanted)));
      end
    end
    row_beat++;
    if (out_row_end || row_beat == 256) begin
      in_row = 1'b0;
      if (row_index >= 0) begin
        entry = expected_store[row_index];
        expected_store[row_index].received = 1'b1;
        rows_seen++;
        rows_seen_total++;
        hits_seen += entry.hits;
        if (int'(cycle - row_first_cycle + 1) > longest_row_cycles) longest_row_cycles = int'(cycle - row_first_cycle + 1);
        if (capture_time.exists(entry.tag)) begin
          latency = cycles_between(capture_time[entry.tag], last_core_edge + core_period);
          if (latency > largest_backlog) largest_backlog = latency;
        end
      end
    end
  endfunction

  function automatic int pending_rows();
    int count;
    count = 0;
    foreach (expected_queue[i]) begin
      if (!expected_store[expected_queue[i]].optional) count++;
    end
    return count;
  endfunction

  // sink
  int sink_mode = SINK_READY;
  int sink_budget = 16;
  int sink_length = 16;
  int sink_beat_choice = -1;
  int sink_extra_rows = 0;
  int sink_extra_length = 0;
  int sink_plan [256];
  bit sink_in_row = 1'b0;
  int sink_beats = 0;
  int sink_wait = 0;
  int sink_row_low = 0;
  int sink_max_row_low = 0;
  longint stall_cycles = 0;
  bit beat_waiting = 1'b0;
  bit core_quiet = 1'b0;
  int core_low_edges = 0;

  function automatic int pick_beat();
    case (random_below(8))
      0: return 0;
      1: return 255;
      default: return random_below(256);
    endcase
  endfunction

  function automatic void plan_row();
    int total;
    int bursts;
    int length;
    int beat;
    for (int i = 0; i < word_count; i++) sink_plan[i] = 0;
    if (sink_mode == SINK_RANDOM) begin
      total = (random_below(4) == 0) ? sink_budget : random_below(sink_budget + 1);
      bursts = 1 + random_below(4);
      while (total > 0) begin
        length = (bursts <= 1) ? total : 1 + random_below(total);
        beat = pick_beat();
        sink_plan[beat] += length;
        total -= length;
        bursts--;
      end
    end else if (sink_mode == SINK_FIXED) begin
      length = sink_length;
      if (sink_extra_rows > 0) begin
        length += sink_extra_length;
        sink_extra_rows--;
      end
      beat = (sink_beat_choice >= 0) ? sink_beat_choice : pick_beat();
      sink_plan[beat] = length;
    end
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      if (core_low_edges < 3) core_low_edges++;
      if (core_low_edges == 3) begin
        core_judge = 1'b1;
        core_quiet = 1'b1;
        ignore_beats = 1'b0;
      end
    end else begin
      core_low_edges = 0;
    end
  end

  // scan_in is not read in functional mode, so it toggles throughout
  always @(negedge core_clk) scan_in = {scan_in[14:0], ~(scan_in[15] ^ scan_in[13] ^ scan_in[12] ^ scan_in[10])};

  always @(negedge core_clk) begin : sink
    bit ready;
    if (core_quiet && out_valid) report_error("out_valid is 1 after a core reset before a new row can be ready");
    if (core_judge && !ignore_beats && out_valid && !beat_waiting) begin
      beat_waiting = 1'b1;
      beat_offer_time = last_core_edge;
    end
    if (core_judge && !ignore_beats && out_valid && out_row_start && !sink_in_row) begin
      sink_in_row = 1'b1;
      sink_beats = 0;
      sink_row_low = 0;
      plan_row();
      sink_wait = sink_plan[0];
    end
    if (sink_mode == SINK_HOLD) begin
      ready = 1'b0;
    end else if (sink_mode == SINK_READY) begin
      ready = 1'b1;
    end else if (sink_in_row && sink_wait > 0) begin
      ready = 1'b0;
      sink_wait--;
    end else begin
      ready = 1'b1;
    end
    if (sink_in_row && !ready) sink_row_low++;
    out_ready = ready;
    if (core_judge && out_valid && !ready) stall_cycles++;
    if (core_judge && !ignore_beats && out_valid && ready) begin
      take_beat(core_cycle + 1);
      beat_waiting = 1'b0;
      if (sink_in_row) begin
        sink_beats++;
        if (out_row_end || sink_beats == 256) begin
          sink_in_row = 1'b0;
          if (sink_row_low > sink_max_row_low) sink_max_row_low = sink_row_low;
        end else begin
          sink_wait = sink_plan[sink_beats];
        end
      end
    end
  end

  // output and APB rules
  wire [272:0] east_beat = {out_data, out_row_start, out_row_end, out_frame_start, out_frame_end, out_row};
  wire [46:0] apb_request = {apb_paddr, apb_pwrite, apb_pwdata};

  a_valid_held: assert property (@(posedge core_clk) disable iff (!core_rst_n || !core_judge)
                                 out_valid && !out_ready |=> out_valid)
    else report_error("out_valid fell while its beat was stalled");
  c_valid_held: cover property (@(posedge core_clk) disable iff (!core_rst_n || !core_judge) out_valid && !out_ready);

  a_beat_held: assert property (@(posedge core_clk) disable iff (!core_rst_n || !core_judge)
                                out_valid && !out_ready |=> $stable(east_beat))
    else report_error("out_data, a mark or out_row changed while the beat was stalled");
  c_beat_held: cover property (@(posedge core_clk) disable iff (!core_rst_n || !core_judge) out_valid && !out_ready);

  a_slverr_ready: assert property (@(posedge apb_clk) disable iff (!apb_rst_n || !apb_judge)
                                   apb_pslverr |-> apb_pready)
    else report_error("apb_pslverr without apb_pready");
  c_slverr_ready: cover property (@(posedge apb_clk) disable iff (!apb_rst_n || !apb_judge) apb_pslverr);

  a_slverr_data: assert property (@(posedge apb_clk) disable iff (!apb_rst_n || !apb_judge)
                                  apb_psel && apb_penable && apb_pready && apb_pslverr |-> apb_prdata == 32'h0)
    else report_error("apb_prdata is not 0 with apb_pslverr");
  c_slverr_data: cover property (@(posedge apb_clk) disable iff (!apb_rst_n || !apb_judge)
                                 apb_psel && apb_penable && apb_pready && apb_pslverr);

  a_ready_access: assert property (@(posedge apb_clk) disable iff (!apb_rst_n || !apb_judge)
                                   apb_pready |-> apb_psel && apb_penable)
    else report_error("apb_pready outside an access phase");
  c_ready_access: cover property (@(posedge apb_clk) disable iff (!apb_rst_n || !apb_judge) apb_pready);

  a_wait_held: assert property (@(posedge apb_clk) disable iff (!apb_rst_n || !apb_judge)
                                apb_psel && apb_penable && !apb_pready |=> apb_psel && apb_penable && $stable(apb_request))
    else report_error("the APB master changed a waiting transfer");
  c_wait_held: cover property (@(posedge apb_clk) disable iff (!apb_rst_n || !apb_judge) apb_psel && apb_penable && !apb_pready);

  a_setup_access: assert property (@(posedge apb_clk) disable iff (!apb_rst_n || !apb_judge)
                                   apb_psel && !apb_penable |=> apb_psel && apb_penable && $stable(apb_request))
    else report_error("the APB master left out the access phase");
  c_setup_access: cover property (@(posedge apb_clk) disable iff (!apb_rst_n || !apb_judge) apb_psel && !apb_penable);

  a_ready_in_reset: assert property (@(posedge apb_clk) disable iff (!apb_judge)
                                     !apb_rst_n && $past(!apb_rst_n) && $past(!apb_rst_n, 2) && $past(!apb_rst_n, 3) |-> !apb_pready)
    else report_error("apb_pready is 1 while the APB slave is in reset");
  c_ready_in_reset: cover property (@(posedge apb_clk) disable iff (!apb_judge)
                                    !apb_rst_n && $past(!apb_rst_n) && $past(!apb_rst_n, 2) && $past(!apb_rst_n, 3));

  // antecedent counts, printed at the end
  longint apb_wait_cycles = 0;
  longint apb_slverr_seen = 0;
  longint apb_reset_cycles = 0;
  int apb_low_edges = 0;

  always @(posedge apb_clk) begin
    if (apb_judge && apb_rst_n && apb_psel && apb_penable && !apb_pready) apb_wait_cycles++;
    if (apb_judge && apb_rst_n && apb_psel && apb_penable && apb_pready && apb_pslverr) apb_slverr_seen++;
    if (!apb_rst_n) begin
      if (apb_low_edges < 4) apb_low_edges++;
      if (apb_low_edges == 3) apb_judge = 1'b1;
      if (apb_low_edges == 4 && apb_judge) apb_reset_cycles++;
    end else begin
      apb_low_edges = 0;
    end
  end

  // every output comes straight from a flip-flop, so none moves between rising edges
  always @(out_valid or out_data or out_row_start or out_row_end or out_frame_start or out_frame_end or out_row) begin
    if (core_judge && core_clk !== 1'b1) report_error("an east output changed while core_clk was low");
  end

  always @(apb_pready or apb_pslverr or apb_prdata) begin
    if (apb_judge && apb_clk !== 1'b1) report_error("an APB output changed while apb_clk was low");
  end

  // IDLE against rows that are surely in the block
  // A row is in the block from the capture of its last pixel until its last beat is taken. Rows that may
  // be dropped or lost are left out, so the check only fails where every reading of the rules agrees.
  real busy_since = -1.0;
  real apb_setup_time = 0.0;
  longint idle_reads = 0;
  longint idle_reads_judged = 0;

  always @(negedge core_clk) begin : busy_watch
    bit busy;
    expected_row_t head;
    busy = core_judge && out_valid;
    if (core_judge && !drops_allowed && expected_queue.size() > 0) begin
      head = expected_store[expected_queue[0]];
      if (!head.optional && capture_time.exists(head.tag) && capture_time[head.tag] < $realtime) busy = 1'b1;
    end
    if (!busy || !core_rst_n) busy_since = -1.0;
    else if (busy_since < 0.0) busy_since = $realtime;
  end

  function automatic void check_idle(bit idle);
    idle_reads++;
    if (busy_since < 0.0 || busy_since > apb_setup_time - 2.0 * core_period) return;
    idle_reads_judged++;
    if (idle) begin
      report_error($sformatf("STATUS.IDLE is 1, read from %0.3f ns on while a row was in the block or at the port since %0.3f ns",
                             apb_setup_time, busy_since));
    end
  endfunction

  // APB master
  bit apb_abandon = 1'b0;
  longint apb_transfers = 0;
  int apb_last_cycles = 0;
  event apb_setup_driven;

  task automatic apb_transfer(input bit write, input logic [13:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit slverr, output bit done);
    int waited;
    done = 1'b0;
    slverr = 1'b0;
    rdata = '0;
    @(negedge apb_clk);
    if (apb_abandon) return;
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = wdata;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_setup_time = $realtime;
    ->apb_setup_driven;
    @(negedge apb_clk);
    if (apb_abandon) return;
    apb_penable = 1'b1;
    waited = 1;
    while (!apb_pready) begin
      @(negedge apb_clk);
      if (apb_abandon) return;
      waited++;
      if (waited == 50000) report_error($sformatf("apb_pready held low for 50000 cycles (address %h)", address));
    end
    rdata = apb_prdata;
    slverr = apb_pslverr;
    @(negedge apb_clk);
    if (apb_abandon) return;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_last_cycles = waited;
    apb_transfers++;
    done = 1'b1;
  endtask

  // One process drives and judges every transfer, since Verilator copies a task into each of its callers.
  localparam int ACCESS_ANY = 0;
  localparam int ACCESS_OK = 1;
  localparam int ACCESS_VALUE = 2;
  localparam int ACCESS_REFUSED = 3;

  bit request_write;
  logic [13:0] request_address;
  logic [31:0] request_wdata;
  int request_kind;
  logic [31:0] request_expected;
  string request_what;
  logic [31:0] reply_rdata;
  bit reply_slverr;
  bit reply_done;
  event request_posted;
  event reply_posted;

  initial begin : apb_master
    forever begin
      @(request_posted);
      apb_transfer(request_write, request_address, request_wdata, reply_rdata, reply_slverr, reply_done);
      if (request_kind != ACCESS_ANY) begin
        if (!reply_done) begin
          report_error($sformatf("%s: the %s of %h was abandoned", request_what, request_write ? "write" : "read", request_address));
        end else if (request_kind == ACCESS_REFUSED) begin
          if (!reply_slverr) report_error($sformatf("%s: %s of %h ended without PSLVERR", request_what, request_write ? "write" : "read", request_address));
          else if (reply_rdata !== 32'h0) report_error($sformatf("%s: apb_prdata is %h with PSLVERR", request_what, reply_rdata));
        end else if (reply_slverr) begin
          report_error($sformatf("%s: %s of %h ended with PSLVERR", request_what, request_write ? "write" : "read", request_address));
        end else if (request_kind == ACCESS_VALUE && reply_rdata !== request_expected) begin
          report_error($sformatf("%s: register %h reads %h, expected %h", request_what, request_address, reply_rdata, request_expected));
        end
      end
      if (reply_done && !reply_slverr && !request_write && request_address[13:2] == REG_STATUS[13:2]) check_idle(reply_rdata[0]);
      ->reply_posted;
    end
  end

  task automatic post_transfer(input bit write, input logic [13:0] address, input logic [31:0] wdata, input int kind,
                             input logic [31:0] expected, input string what);
    request_write = write;
    request_address = address;
    request_wdata = wdata;
    request_kind = kind;
    request_expected = expected;
    request_what = what;
    ->request_posted;
    @(reply_posted);
  endtask

  task automatic apb_access(input bit write, input logic [13:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr, output bit done);
    post_transfer(write, address, wdata, ACCESS_ANY, 32'h0, "");
    rdata = reply_rdata;
    slverr = reply_slverr;
    done = reply_done;
  endtask

  always @(negedge apb_rst_n) begin
    apb_abandon = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  end

  always @(posedge apb_rst_n) apb_abandon = 1'b0;

  task automatic reg_write(input logic [13:0] address, input logic [31:0] value);
    post_transfer(1'b1, address, value, ACCESS_OK, 32'h0, "register write");
  endtask

  task automatic reg_read(input logic [13:0] address, output logic [31:0] value);
    post_transfer(1'b0, address, 32'h0, ACCESS_OK, 32'h0, "register read");
    value = reply_rdata;
  endtask

  task automatic expect_register(input logic [13:0] address, input logic [31:0] wanted, input string what);
    post_transfer(1'b0, address, 32'h0, ACCESS_VALUE, wanted, what);
  endtask

  task automatic expect_slverr(input bit write, input logic [13:0] address, input logic [31:0] wdata, input string what);
    post_transfer(write, address, wdata, ACCESS_REFUSED, 32'h0, what);
  endtask

  task automatic wait_idle(input string where);
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      reg_read(REG_STATUS, value);
      polls++;
      if (polls == 4000) begin
        report_error($sformatf("%s: STATUS.IDLE did not come (STATUS %h)", where, value));
        return;
      end
    end while (!value[0]);
  endtask

  // reference
  int ref_offset [4096];
  bit ref_offsets_known = 1'b0;
  int ref_sequence = 0;
  bit ref_sequence_known = 1'b1;
  settings_t ref_regs;
  settings_t ref_frame;
  bit ref_enable = 1'b0;
  bit ref_frame_open = 1'b0;
  bit ref_frame_image_seen = 1'b0;
  bit ref_last_sent_image = 1'b0;
  int ref_last_row_index = -1;
  int ref_windows_in_frame = 0;
  int ref_frame_id = 0;
  int ref_frame_count = 0;
  int ref_sync_count = 0;
  int ref_empty_count = 0;
  bit ref_sync_flag = 1'b0;
  bit ref_staging = 1'b0;
  int staged_rows [$];
  int row_corrected [4096];
  bit row_hit [4096];

  function automatic settings_t reset_settings();
    settings_t s;
    s.hit_threshold = 32767;
    s.clip_limit = 32'h0200;
    s.shielded_shift = 3;
    s.image_shift = 6;
    s.update_enable = 1'b1;
    s.banding_enable = 1'b1;
    s.frame_timeout = 32'h1000;
    return s;
  endfunction

  function automatic void ref_core_reset();
    ref_regs = reset_settings();
    ref_enable = 1'b0;
    ref_frame_open = 1'b0;
    ref_last_sent_image = 1'b0;
    ref_frame_count = 0;
    ref_sync_count = 0;
    ref_empty_count = 0;
    ref_sync_flag = 1'b0;
    ref_sequence = 0;
    ref_sequence_known = 1'b1;
    rows_seen = 0;
    hits_seen = 0;
    rows_dropped = 0;
    expect_overrun = 1'b0;
    expect_fifo_overflow = 1'b0;
  endfunction

  function automatic void ref_sync_error();
    ref_sync_count++;
    ref_sync_flag = 1'b1;
  endfunction

  // A dropped row never reaches the median, so it is not an empty row either
  function automatic void drop_row(expected_row_t entry);
    rows_dropped++;
    rows_dropped_total++;
    expect_overrun = 1'b1;
    if (entry.frame_end) frame_ends_dropped++;
    if (entry.empty) begin
      ref_empty_count--;
      empty_rows_dropped++;
    end
  endfunction

  // a frame that an rx reset, a timeout or a new frame start closes
  function automatic void ref_close_with_error();
    if (ref_frame_open) begin
      ref_sync_error();
      ref_frame_open = 1'b0;
    end
  endfunction

  function automatic int pixel_at(int first_word, int column);
    logic [191:0] word;
    word = pixel_store[first_word + column / 16];
    return int'(word[12 * (column % 16) +: 12]);
  endfunction

  function automatic void ref_row(bit image, int first_word, int row, int tag);
    int shift;
    int pixel;
    int values [8];
    bit hits [8];
    int sum;
    int count;
    int group_sum;
    int group_count;
    int means [16];
    bit nonempty [16];
    bit empty;
    int median;
    int hits_in_row;
    logic [255:0] beat;
    expected_row_t entry;

    shift = image ? ref_frame.image_shift : ref_frame.shielded_shift;
    if (ref_frame.update_enable && shift > 0 && !ref_sequence_known) begin
      report_error("testbench: ROW_SEQUENCE is not known, so the stimulus must use a shift of 0 here");
    end
    if (image && !ref_offsets_known) report_error("testbench: the offsets are not known for this image row");

    // correction and offset update
    hits_in_row = 0;
    for (int c = 0; c < column_count; c++) begin
      pixel = pixel_at(first_word, c);
      row_corrected[c] = corrected(pixel, ref_offset[c]);
      row_hit[c] = image && (row_corrected[c] >= ref_frame.hit_threshold);
      if (row_hit[c]) hits_in_row++;
      if (ref_frame.update_enable && !row_hit[c]) begin
        ref_offset[c] = updated_offset(pixel, ref_offset[c], shift, ref_sequence, ref_frame.clip_limit);
      end
    end
    if (!image && ref_frame.update_enable && shift == 0 && ref_frame.clip_limit == 65535) ref_offsets_known = 1'b1;
    ref_sequence = (ref_sequence + 1) & 32'hFFFF;
    if (!image) return;

    // segment means and the row median
    for (int s = 0; s < segment_count; s++) begin
      sum = 0;
      count = 0;
      for (int group = 32 * s; group < 32 * s + 32; group++) begin
        for (int j = 0; j < 8; j++) begin
          values[j] = row_corrected[8 * group + j];
          hits[j] = row_hit[8 * group + j];
        end
        middle_half(values, hits, group_sum, group_count);
        sum += group_sum;
        count += group_count;
      end
      nonempty[s] = (count != 0);
      means[s] = (count != 0) ? segment_mean(sum, count) : 0;
    end
    median = row_median(means, nonempty, empty);
    if (empty) ref_empty_count++;
    if (!ref_frame.banding_enable) median = 0;

    entry.frame = ref_frame_id;
    entry.row = row & 32'h1FFF;
    entry.frame_end = 1'b0;
    entry.optional = 1'b0;
    entry.empty = empty;
    entry.hits = hits_in_row;
    entry.tag = tag;
    entry.beats = expected_beats.size();
    entry.received = 1'b0;
    for (int k = 0; k < word_count; k++) begin
      for (int j = 0; j < 16; j++) beat[16 * j +: 16] = 16'(output_pixel(row_corrected[16 * k + j], median));
      expected_beats.push_back(beat);
    end
    expected_store.push_back(entry);
    ref_last_row_index = expected_store.size() - 1;
    if (ref_staging) staged_rows.push_back(ref_last_row_index);
    else expected_queue.push_back(ref_last_row_index);
  endfunction

  // A row cut short once its first word has reached the core steps ROW_SEQUENCE like a whole row. Its
  // offset updates so far stay, so the stimulus holds UPDATE_ENABLE at 0 to keep the offsets known.
  function automatic void ref_cut_row();
    if (ref_frame.update_enable) ref_offsets_known = 1'b0;
    ref_sequence = (ref_sequence + 1) & 32'hFFFF;
  endfunction

  function automatic void ref_frame_row(bit image, int first_word, int tag, int cut);
    if (cut != CUT_NONE) begin
      ref_cut_row();
      ref_windows_in_frame++;
      if (image) ref_frame_image_seen = 1'b1;
      ref_last_sent_image = 1'b0;
      if (cut == CUT_CLOSE) ref_close_with_error();
      else ref_sync_error();
      return;
    end
    ref_row(image, first_word, ref_windows_in_frame, tag);
    ref_windows_in_frame++;
    if (image) ref_frame_image_seen = 1'b1;
    ref_last_sent_image = image;
  endfunction

  function automatic void ref_window(int kind, int code, int first_word, int tag, int cut);
    int nibble;
    if (kind == WINDOW_NONE) return;
    if (kind == WINDOW_BAD) begin
      ref_sync_error();
      if (ref_frame_open) ref_windows_in_frame++;
      if (ref_frame_open && cut != CUT_NONE) ref_cut_row();
      ref_last_sent_image = 1'b0;
      return;
    end
    nibble = (code >> 8) & 15;
    if (nibble == 12 || nibble == 13) begin
      ref_close_with_error();
      if (!ref_enable) return;
      ref_frame_open = 1'b1;
      ref_frame = ref_regs;
      next_frame_id++;
      ref_frame_id = next_frame_id;
      ref_windows_in_frame = 0;
      ref_frame_image_seen = 1'b0;
      ref_last_sent_image = 1'b0;
      ref_frame_row(nibble == 12, first_word, tag, cut);
    end else if (nibble == 8 || nibble == 9) begin
      if (!ref_frame_open) return;
      if (nibble == 9 && ref_frame_image_seen) begin
        ref_sync_error();
        ref_windows_in_frame++;
        ref_last_sent_image = 1'b0;
        return;
      end
      ref_frame_row(nibble == 8, first_word, tag, cut);
    end else if (nibble == 10) begin
      if (!ref_frame_open) return;
      ref_frame_count++;
      if (ref_last_sent_image) begin
        if (expected_store[ref_last_row_index].received) report_error("testbench: the end code was queued after its row left");
        expected_store[ref_last_row_index].frame_end = 1'b1;
      end
      ref_frame_open = 1'b0;
    end
  endfunction

  function automatic bit valid_code(int code);
    int nibble;
    nibble = (code >> 8) & 15;
    return (code & 32'hFF) == 0 && (nibble == 8 || nibble == 9 || nibble == 10 || nibble == 12 || nibble == 13);
  endfunction

  function automatic int classify_window(window_t window, output int code);
    int earliest;
    int latest;
    int skew;
    bit found;
    bit differ;
    earliest = 99;
    latest = -1;
    found = 1'b0;
    differ = 1'b0;
    code = 0;
    for (int lane = 0; lane < 16; lane++) begin
      if (!window.spoil[lane]) begin
        skew = int'(window.skew[3 * lane +: 3]);
        if (!found) code = int'(window.codes[12 * lane +: 12]);
        else if (int'(window.codes[12 * lane +: 12]) != code) differ = 1'b1;
        found = 1'b1;
        if (skew < earliest) earliest = skew;
        if (skew > latest) latest = skew;
      end
    end
    if (!found) return WINDOW_NONE;
    if (window.bad || window.spoil != '0 || latest - earliest > 3 || differ || !valid_code(code)) return WINDOW_BAD;
    return WINDOW_GOOD;
  endfunction

  function automatic void reference_window(window_t window);
    int code;
    int kind;
    kind = classify_window(window, code);
    ref_window(kind, code, window.first_word, window.tag, window.cut);
  endfunction

  // own stimulus
  int stimulus_skew_max = -1;

  function automatic int store_words();
    int first;
    first = pixel_store.size();
    for (int k = 0; k < word_count; k++) pixel_store.push_back(stimulus.words[k]);
    return first;
  endfunction

  function automatic int scene_row(int hits);
    stimulus.scene_row(hits);
    return store_words();
  endfunction

  // Pixels whose offset steps land near +limit or -limit, from the offsets and ROW_SEQUENCE that the row
  // will meet, so the reference must have taken every window before it
  int steps_inside [2][16];
  int steps_outside [2][16];

  function automatic int clip_row(bit image, int shift, int limit);
    int rounding;
    int reach;
    int offset;
    int level;
    int step;
    rounding = reverse_bits(ref_sequence, shift);
    for (int c = 0; c < column_count; c++) begin
      offset = ref_offset[c];
      reach = (limit + random_below(9) - 4) << shift;
      if (offset + reach > 64000 || (offset >= reach && random_below(2) == 0)) reach = -reach;
      level = offset + reach + (1 << shift) / 2 - rounding + 8;
      stimulus.pixels[c] = (level < 0) ? 0 : clamp(level / 16, 0, 4000);

      // steps within four of the limit, by row type and lane
      step = (difference(stimulus.pixels[c], offset) + rounding) >>> shift;
      if (step < 0) step = -step;
      if (step >= limit - 4 && step < limit) steps_inside[image][c % 16]++;
      if (step > limit && step <= limit + 4) steps_outside[image][c % 16]++;
    end
    stimulus.pack();
    return store_words();
  endfunction

  // Segment levels a few LSBs apart, so the row median rests on the low bits of the means. Every pixel
  // of an empty segment is a hit.
  function automatic int banded_row(int spread, int empty_segments, int hit_level);
    int base;
    int level;
    int column;
    bit empty [16];
    base = random_below(801) - 400;
    for (int s = 0; s < 16; s++) empty[s] = (empty_segments >= 16);
    for (int e = 0; e < empty_segments; e++) empty[random_below(16)] = 1'b1;
    for (int s = 0; s < segment_count; s++) begin
      level = base + random_below(spread);
      for (int i = 0; i < 256; i++) begin
        column = 256 * s + i;
        if (empty[s]) level = hit_level + random_below(400);
        stimulus.pixels[column] = clamp((2 * level + ref_offset[column] + 9) / 16 + random_below(2), 1, 4000);
      end
    end
    stimulus.pack();
    return store_words();
  endfunction

  function automatic window_t new_window(int code, int first_word);
    window_t window;
    window.codes = {16{code[11:0]}};
    window.spoil = '0;
    window.has_row = (first_word >= 0);
    window.gap = 0;
    window.skew = (stimulus_skew_max >= 0) ? stimulus.skew(stimulus_skew_max) : '0;
    window.first_word = first_word;
    next_tag++;
    window.tag = next_tag;
    window.period = 0.0;
    window.bad = 1'b0;
    window.cut = CUT_NONE;
    return window;
  endfunction

  // One process runs the reference for every window, since Verilator copies a task into each of its callers.
  window_t window_inbox [$];
  event window_posted;
  event windows_taken;

  function automatic int send_window(window_t window);
    window_inbox.push_back(window);
    ->window_posted;
    return window.tag;
  endfunction

  initial begin : reference_server
    window_t window;
    forever begin
      while (window_inbox.size() > 0) begin
        window = window_inbox.pop_front();
        reference_window(window);
        link_queue.push_back(window);
      end
      ->windows_taken;
      @(window_posted);
    end
  end

  task automatic settle();
    while (window_inbox.size() > 0) @(windows_taken);
  endtask

  function automatic int send_row(int code, int hits);
    return send_window(new_window(code, scene_row(hits)));
  endfunction

  function automatic void send_end();
    void'(send_window(new_window(CODE_END, -1)));
  endfunction

  function automatic void send_frame(int shielded, int image, int hits);
    window_t window;
    for (int r = 0; r < shielded; r++) void'(send_row((r == 0) ? CODE_START_SHIELDED : CODE_SHIELDED, 0));
    for (int r = 0; r < image; r++) begin
      if (shielded == 0 && r == 0) begin
        window = new_window(CODE_START_IMAGE, scene_row(hits));
        window.gap = 150;
        void'(send_window(window));
      end else begin
        void'(send_row(CODE_IMAGE, hits));
      end
    end
    send_end();
  endfunction

  function automatic settings_t normal_settings();
    settings_t s;
    s.hit_threshold = 6400;
    s.clip_limit = 32'h0200;
    s.shielded_shift = 3;
    s.image_shift = 6;
    s.update_enable = 1'b1;
    s.banding_enable = 1'b1;
    s.frame_timeout = 32'h1000;
    return s;
  endfunction

  // offsets that are not known are set to 16 p by a shielded row with shift 0 and no clip
  function automatic settings_t frame_settings();
    settings_t s;
    s = normal_settings();
    if (!ref_offsets_known) begin
      s.shielded_shift = 0;
      s.clip_limit = 32'hFFFF;
    end
    if (!ref_sequence_known) begin
      s.shielded_shift = 0;
      s.image_shift = 0;
    end
    return s;
  endfunction

  function automatic logic [31:0] ctrl_value(bit enable, settings_t s);
    return (enable ? CTRL_ENABLE : 0) | (s.update_enable ? CTRL_UPDATE : 0) | (s.banding_enable ? CTRL_BANDING : 0);
  endfunction

  task automatic write_settings(input settings_t s, input bit enable, input bit clear);
    reg_write(REG_HIT_THRESHOLD, s.hit_threshold & 32'hFFFF);
    reg_write(REG_CLIP_LIMIT, s.clip_limit);
    reg_write(REG_UPDATE_WEIGHTS, (s.image_shift << 8) | s.shielded_shift);
    reg_write(REG_FRAME_TIMEOUT, s.frame_timeout);
    reg_write(REG_CTRL, ctrl_value(enable, s) | (clear ? CTRL_CLEAR : 0));
    if (clear) reg_write(REG_STATUS, STATUS_SYNC_ERROR | STATUS_FIFO_OVERFLOW | STATUS_ROW_OVERRUN);
  endtask

  // Settings wait for a quiet link, because a frame-start code still queued would sample them.
  task automatic do_apply_settings(input settings_t s, input bit enable);
    if (link_queue.size() > 0 || link_busy) report_error("testbench: settings written while the link is busy");
    write_settings(s, enable, 1'b0);
    ref_regs = s;
    ref_enable = enable;
  endtask

  task automatic do_clear_counters();
    reg_write(REG_CTRL, ctrl_value(ref_enable, ref_regs) | CTRL_CLEAR);
    reg_write(REG_STATUS, STATUS_SYNC_ERROR | STATUS_FIFO_OVERFLOW | STATUS_ROW_OVERRUN);
    ref_frame_count = 0;
    ref_sync_count = 0;
    ref_empty_count = 0;
    ref_sync_flag = 1'b0;
    rows_seen = 0;
    hits_seen = 0;
    rows_dropped = 0;
    expect_overrun = 1'b0;
    expect_fifo_overflow = 1'b0;
  endtask

  task automatic do_check_counters(input string where);
    logic [31:0] status;
    expect_register(REG_FRAME_COUNT, ref_frame_count, {where, ": FRAME_COUNT"});
    expect_register(REG_ROW_COUNT, rows_seen, {where, ": ROW_COUNT"});
    expect_register(REG_HIT_COUNT, hits_seen, {where, ": HIT_COUNT"});
    expect_register(REG_SYNC_ERROR_COUNT, ref_sync_count, {where, ": SYNC_ERROR_COUNT"});
    expect_register(REG_DROPPED_ROW_COUNT, rows_dropped, {where, ": DROPPED_ROW_COUNT"});
    expect_register(REG_EMPTY_ROW_COUNT, ref_empty_count, {where, ": EMPTY_ROW_COUNT"});
    reg_read(REG_STATUS, status);
    if (status[8] != ref_sync_flag) report_error($sformatf("%s: STATUS.SYNC_ERROR is %0d", where, status[8]));
    if (status[9] != expect_fifo_overflow) report_error($sformatf("%s: STATUS.FIFO_OVERFLOW is %0d", where, status[9]));
    if (status[10] != expect_overrun) report_error($sformatf("%s: STATUS.ROW_OVERRUN is %0d", where, status[10]));
    if (status[1:0] != 2'b01) report_error($sformatf("%s: STATUS.IDLE/FRAME_ACTIVE are %0d/%0d when idle", where, status[0], status[1]));
    note($sformatf("%s: counters FRAME %0d ROW %0d HIT %0d SYNC_ERROR %0d DROPPED %0d EMPTY %0d, STATUS %h",
                   where, ref_frame_count, rows_seen, hits_seen, ref_sync_count, rows_dropped, ref_empty_count, status));
  endtask

  // every row expected has arrived, the block is idle and nothing follows
  task automatic do_wait_done(input string where);
    int rows_at_idle;
    link_drain();
    wait_idle(where);
    rows_at_idle = rows_seen_total;
    repeat (600) @(posedge core_clk);
    if (rows_seen_total != rows_at_idle) report_error($sformatf("%s: a row left after STATUS.IDLE was 1", where));
    if (in_row) report_error($sformatf("%s: a row stopped after %0d beats", where, row_beat));
    while (expected_queue.size() > 0) begin
      int index;
      index = expected_queue.pop_front();
      if (expected_store[index].optional) begin
        optional_rows_lost++;
      end else if (drops_allowed) begin
        drop_row(expected_store[index]);
      end else begin
        report_error($sformatf("%s: row with out_row %0d was never received", where, expected_store[index].row));
      end
    end
  endtask

  // resets
  int resets_applied = 0;

  always @(negedge core_rst_n) begin
    if (link_busy || link_queue.size() > 0 || window_inbox.size() > 0 || expected_queue.size() > 0 || in_row) ref_offsets_known = 1'b0;
    ignore_beats = 1'b1;
    in_row = 1'b0;
    sink_in_row = 1'b0;
    beat_waiting = 1'b0;
    window_inbox.delete();
    link_queue.delete();
    expected_queue.delete();
    ref_core_reset();
  end

  task automatic pulse_resets(input bit rx, input bit core, input bit apb, input real length);
    if (rx) rx_rst_n = 1'b0;
    if (core) core_rst_n = 1'b0;
    if (apb) apb_rst_n = 1'b0;
    resets_applied++;
    #(length);
    if (rx) rx_rst_n = 1'b1;
    if (core) core_rst_n = 1'b1;
    if (apb) apb_rst_n = 1'b1;
  endtask

  // the core may send rows again
  function automatic void allow_rows();
    core_quiet = 1'b0;
  endfunction

  task automatic initial_reset();
    #(150.0);
    rx_rst_n = 1'b1;
    #(random_fraction() * 3.0);
    core_rst_n = 1'b1;
    #(random_fraction() * 3.0);
    apb_rst_n = 1'b1;
    #(60.0);
    allow_rows();
  endtask

  task automatic do_check_reset_values(input string where);
    expect_register(REG_CTRL, 32'h6, {where, ": CTRL"});
    expect_register(REG_STATUS, 32'h1, {where, ": STATUS"});
    expect_register(REG_HIT_THRESHOLD, 32'h7FFF, {where, ": HIT_THRESHOLD"});
    expect_register(REG_CLIP_LIMIT, 32'h0200, {where, ": CLIP_LIMIT"});
    expect_register(REG_UPDATE_WEIGHTS, 32'h0603, {where, ": UPDATE_WEIGHTS"});
    expect_register(REG_FRAME_TIMEOUT, 32'h1000, {where, ": FRAME_TIMEOUT"});
    expect_register(REG_FRAME_COUNT, 32'h0, {where, ": FRAME_COUNT"});
    expect_register(REG_ROW_COUNT, 32'h0, {where, ": ROW_COUNT"});
    expect_register(REG_HIT_COUNT, 32'h0, {where, ": HIT_COUNT"});
    expect_register(REG_SYNC_ERROR_COUNT, 32'h0, {where, ": SYNC_ERROR_COUNT"});
    expect_register(REG_DROPPED_ROW_COUNT, 32'h0, {where, ": DROPPED_ROW_COUNT"});
    expect_register(REG_EMPTY_ROW_COUNT, 32'h0, {where, ": EMPTY_ROW_COUNT"});
  endtask

  // case files
  typedef struct {
    bit is_settings;
    settings_t settings;
    window_t window;
  } action_t;

  logic [263:0] case_stim [CASE_LINES];
  logic [263:0] case_expect [CASE_LINES];
  action_t case_actions [$];
  int case_rows [$];
  int case_counters [6];
  bit case_sync_flag;

  function automatic settings_t case_settings(logic [255:0] payload);
    settings_t s;
    s.hit_threshold = to_signed16(int'(payload[15:0]));
    s.clip_limit = int'(payload[31:16]);
    s.shielded_shift = int'(payload[35:32]);
    s.image_shift = int'(payload[43:40]);
    s.update_enable = payload[48];
    s.banding_enable = payload[49];
    s.frame_timeout = 32'h1000;
    return s;
  endfunction

  function automatic bit row_code_in_any_lane(logic [191:0] codes);
    int code;
    for (int lane = 0; lane < 16; lane++) begin
      code = int'(codes[12 * lane +: 12]);
      if (code == CODE_IMAGE || code == CODE_SHIELDED || code == CODE_START_IMAGE || code == CODE_START_SHIELDED) return 1'b1;
    end
    return 1'b0;
  endfunction

  // reads both files, and has the bench's own reference process the stimulus as a cross-check
  task automatic load_case(input string name);
    logic [263:0] record;
    logic [7:0] kind;
    action_t action;
    window_t window;
    int line;
    int gap;
    int frame;
    int file_rows [$];
    expected_row_t entry;
    expected_row_t staged;
    int staged_frame;
    int hits;
    bit mismatch;
    bit staged_start;
    int saved [3];

    for (int i = 0; i < case_lines; i++) begin
      case_stim[i] = '0;
      case_expect[i] = '0;
    end
    $readmemh({"tests/cases/", name, "_stim.hex"}, case_stim);
    $readmemh({"tests/cases/", name, "_expect.hex"}, case_expect);
    if (case_stim[0][263:256] != 8'h01) begin
      report_error($sformatf("case %s: tests/cases/%s_stim.hex is missing or does not start with SETTINGS", name, name));
      return;
    end

    // stimulus
    case_actions.delete();
    line = 0;
    gap = 0;
    forever begin
      if (line >= CASE_LINES) begin
        report_error($sformatf("case %s: the stimulus has no END record", name));
        return;
      end
      record = case_stim[line];
      kind = record[263:256];
      line++;
      if (kind == 8'hFF) break;
      case (kind)
        8'h01: begin
          action.is_settings = 1'b1;
          action.settings = case_settings(record[255:0]);
          case_actions.push_back(action);
        end
        8'h02: begin
          window = new_window(0, -1);
          window.codes = record[191:0];
          window.spoil = record[207:192];
          window.gap = gap;
          gap = 0;
          if (row_code_in_any_lane(window.codes)) begin
            window.has_row = 1'b1;
            window.first_word = pixel_store.size();
            for (int k = 0; k < word_count; k++) begin
              if (case_stim[line][263:256] != 8'h03) begin
                report_error($sformatf("case %s: line %0d should be a WORD record", name, line + 2));
                return;
              end
              pixel_store.push_back(case_stim[line][191:0]);
              line++;
            end
          end
          action.is_settings = 1'b0;
          action.window = window;
          case_actions.push_back(action);
        end
        8'h04: gap += int'(record[31:0]);
        default: begin
          report_error($sformatf("case %s: unknown record type %h at line %0d", name, kind, line + 1));
          return;
        end
      endcase
    end

    // expected rows, a new frame at each out_frame_start
    file_rows.delete();
    line = 0;
    frame = -1;
    forever begin
      if (line >= CASE_LINES) begin
        report_error($sformatf("case %s: the expected file has no END record", name));
        return;
      end
      record = case_expect[line];
      kind = record[263:256];
      line++;
      if (kind == 8'hFF) break;
      if (kind == 8'h10) begin
        if (record[16]) begin
          next_frame_id++;
          frame = next_frame_id;
        end
        if (frame < 0) begin
          report_error($sformatf("case %s: the first expected row has no out_frame_start", name));
          return;
        end
        entry.frame = frame;
        entry.row = int'(record[12:0]);
        entry.frame_end = record[17];
        entry.optional = 1'b0;
        entry.empty = 1'b0;
        entry.hits = 0;
        entry.tag = 0;
        entry.beats = expected_beats.size();
        entry.received = 1'b0;
        for (int k = 0; k < word_count; k++) begin
          if (case_expect[line][263:256] != 8'h11) begin
            report_error($sformatf("case %s: expected line %0d should be an OUT record", name, line + 2));
            return;
          end
          expected_beats.push_back(case_expect[line][255:0]);
          line++;
        end
        expected_store.push_back(entry);
        file_rows.push_back(expected_store.size() - 1);
      end else if (kind == 8'h12) begin
        for (int i = 0; i < 6; i++) case_counters[i] = int'(record[32 * i +: 32]);
        case_sync_flag = record[192];
      end else begin
        report_error($sformatf("case %s: unknown expected record type %h", name, kind));
        return;
      end
    end

    // cross-check against the bench's reference
    saved[0] = ref_frame_count;
    saved[1] = ref_sync_count;
    saved[2] = ref_empty_count;
    ref_frame_count = 0;
    ref_sync_count = 0;
    ref_empty_count = 0;
    ref_staging = 1'b1;
    staged_rows.delete();
    foreach (case_actions[i]) begin
      if (case_actions[i].is_settings) begin
        ref_regs = case_actions[i].settings;
        ref_enable = 1'b1;
      end else begin
        reference_window(case_actions[i].window);
      end
    end
    ref_staging = 1'b0;
    if (staged_rows.size() != file_rows.size()) begin
      report_error($sformatf("case %s: the bench reference gives %0d rows, the case file %0d", name, staged_rows.size(), file_rows.size()));
      return;
    end
    hits = 0;
    staged_frame = -1;
    foreach (file_rows[i]) begin
      entry = expected_store[file_rows[i]];
      staged = expected_store[staged_rows[i]];
      staged_start = (staged.frame != staged_frame);
      staged_frame = staged.frame;
      mismatch = (entry.row != staged.row) || (entry.frame_end != staged.frame_end) ||
                 (staged_start != (i == 0 || entry.frame != expected_store[file_rows[i - 1]].frame));
      for (int k = 0; k < word_count && !mismatch; k++) begin
        if (expected_beats[entry.beats + k] !== expected_beats[staged.beats + k]) begin
          report_error($sformatf("case %s: row %0d (out_row %0d) beat %0d, bench reference against case file: %s", name, i,
                                 entry.row, k, pixel_difference(expected_beats[staged.beats + k], expected_beats[entry.beats + k])));
          return;
        end
      end
      if (mismatch) begin
        report_error($sformatf("case %s: row %0d marks differ, case out_row %0d end %0d, bench reference out_row %0d end %0d",
                               name, i, entry.row, entry.frame_end, staged.row, staged.frame_end));
        return;
      end
      expected_store[file_rows[i]].hits = staged.hits;
      expected_store[file_rows[i]].empty = staged.empty;
      expected_store[file_rows[i]].tag = staged.tag;
      hits += staged.hits;
    end
    if (ref_frame_count != case_counters[0] || staged_rows.size() != case_counters[1] || hits != case_counters[2] ||
        ref_sync_count != case_counters[3] || case_counters[4] != 0 || ref_empty_count != case_counters[5] ||
        ref_sync_flag != case_sync_flag) begin
      report_error($sformatf("case %s: counters differ, case file %0d %0d %0d %0d %0d %0d, bench reference %0d %0d %0d %0d 0 %0d",
                             name, case_counters[0], case_counters[1], case_counters[2], case_counters[3], case_counters[4],
                             case_counters[5], ref_frame_count, staged_rows.size(), hits, ref_sync_count, ref_empty_count));
      return;
    end
    ref_frame_count += saved[0];
    ref_sync_count += saved[1];
    ref_empty_count += saved[2];
    case_rows = file_rows;
    note($sformatf("case %s: %0d records, %0d expected rows; the bench reference agrees with the case file", name,
                   case_actions.size(), file_rows.size()));
  endtask

  task automatic play_case(input string name);
    bit first;
    logic [31:0] status;
    load_case(name);
    foreach (case_rows[i]) expected_queue.push_back(case_rows[i]);
    first = 1'b1;
    foreach (case_actions[i]) begin
      if (case_actions[i].is_settings) begin
        link_drain();
        write_settings(case_actions[i].settings, 1'b1, first);
        if (first) begin
          rows_seen = 0;
          hits_seen = 0;
          rows_dropped = 0;
        end
        first = 1'b0;
      end else begin
        link_queue.push_back(case_actions[i].window);
      end
    end
    wait_done({"case ", name});
    expect_register(REG_FRAME_COUNT, case_counters[0], {"case ", name, ": FRAME_COUNT"});
    expect_register(REG_ROW_COUNT, case_counters[1], {"case ", name, ": ROW_COUNT"});
    expect_register(REG_HIT_COUNT, case_counters[2], {"case ", name, ": HIT_COUNT"});
    expect_register(REG_SYNC_ERROR_COUNT, case_counters[3], {"case ", name, ": SYNC_ERROR_COUNT"});
    expect_register(REG_DROPPED_ROW_COUNT, case_counters[4], {"case ", name, ": DROPPED_ROW_COUNT"});
    expect_register(REG_EMPTY_ROW_COUNT, case_counters[5], {"case ", name, ": EMPTY_ROW_COUNT"});
    reg_read(REG_STATUS, status);
    if (status[8] != case_sync_flag || status[10:9] != 2'b00 || status[1:0] != 2'b01) begin
      report_error($sformatf("case %s: STATUS is %h", name, status));
    end
    if (rows_seen != case_counters[1]) report_error($sformatf("case %s: %0d rows received, %0d expected", name, rows_seen, case_counters[1]));
    note($sformatf("case %s: %0d rows exact with their marks; counters and STATUS %h as the case file gives", name, rows_seen, status));
    // the design's counters now hold the case's totals
    rows_dropped = 0;
    expect_overrun = 1'b0;
    expect_fifo_overflow = 1'b0;
    ref_frame_count = case_counters[0];
    ref_sync_count = case_counters[3];
    ref_empty_count = case_counters[5];
    ref_sync_flag = case_sync_flag;
  endtask

  string case_request;
  event case_start;
  event case_finished;

  initial begin : case_player
    forever begin
      @(case_start);
      play_case(case_request);
      ->case_finished;
    end
  end

  task automatic run_case(input string name);
    case_request = name;
    ->case_start;
    @(case_finished);
  endtask

  task automatic forget_row(input int tag);
    settle();
    foreach (expected_queue[i]) begin
      if (expected_store[expected_queue[i]].tag == tag) begin
        expected_queue.delete(i);
        return;
      end
    end
    report_error("testbench: no expected row to forget");
  endtask

  task automatic make_optional(input int tag);
    settle();
    foreach (expected_queue[i]) begin
      if (expected_store[expected_queue[i]].tag == tag) begin
        expected_store[expected_queue[i]].optional = 1'b1;
        return;
      end
    end
  endtask

  task automatic wait_rows(input int count);
    int waited;
    waited = 0;
    while (rows_seen < count) begin
      @(posedge core_clk);
      waited++;
      if (waited == 20000) begin
        report_error($sformatf("only %0d of %0d rows arrived", rows_seen, count));
        return;
      end
    end
  endtask

  // reset pulse inside an APB transfer (cycle 0 is its setup phase)
  task automatic reset_in_transfer(input bit rx, input bit core, input bit apb, input int cycle, input bit write,
                                   input logic [13:0] address, input logic [31:0] value,
                                   output logic [31:0] rdata, output bit slverr, output bit done);
    fork
      begin
        apb_access(write, address, value, rdata, slverr, done);
      end
      begin
        @(apb_setup_driven);
        if (cycle == 0) begin
          #(1.0 + 3.0 * random_fraction());
        end else begin
          repeat (cycle) @(posedge apb_clk);
          #(0.5 + 8.5 * random_fraction());
        end
        pulse_resets(rx, core, apb, 40.0 + random_fraction());
      end
    join
  endtask

  // table helpers
  function automatic logic [31:0] table_word(int word);
    return {16'(ref_offset[2 * word + 1]), 16'(ref_offset[2 * word])};
  endfunction

  task automatic do_check_table(input int count, input string where);
    int word;
    logic [31:0] value;
    for (int i = 0; i < count; i++) begin
      word = (i == 0) ? 0 : (i == 1) ? 2047 : random_below(2048);
      reg_read(REG_OFFSET + 14'(4 * word), value);
      if (value !== table_word(word)) begin
        report_error($sformatf("%s: OFFSET word %0d reads %h, expected %h", where, word, value, table_word(word)));
      end
    end
  endtask

  task automatic write_table(input int word, input logic [31:0] value);
    reg_write(REG_OFFSET + 14'(4 * word), value);
    ref_offset[2 * word] = int'(value[15:0]);
    ref_offset[2 * word + 1] = int'(value[31:16]);
  endtask

  // These checks run in one process and are called through short stubs, to keep the generated code small.
  localparam int COMMAND_WAIT_DONE = 1;
  localparam int COMMAND_CHECK_COUNTERS = 2;
  localparam int COMMAND_CHECK_RESET_VALUES = 3;
  localparam int COMMAND_CLEAR_COUNTERS = 4;
  localparam int COMMAND_APPLY_SETTINGS = 5;
  localparam int COMMAND_CHECK_TABLE = 6;

  int command_code;
  string command_text;
  settings_t command_settings;
  bit command_enable;
  int command_count;
  event command_posted;
  event command_finished;

  initial begin : command_server
    forever begin
      @(command_posted);
      case (command_code)
        COMMAND_WAIT_DONE: do_wait_done(command_text);
        COMMAND_CHECK_COUNTERS: do_check_counters(command_text);
        COMMAND_CHECK_RESET_VALUES: do_check_reset_values(command_text);
        COMMAND_CLEAR_COUNTERS: do_clear_counters();
        COMMAND_APPLY_SETTINGS: do_apply_settings(command_settings, command_enable);
        COMMAND_CHECK_TABLE: do_check_table(command_count, command_text);
        default: report_error("testbench: unknown command");
      endcase
      ->command_finished;
    end
  end

  task automatic post_command(input int code, input string text);
    command_code = code;
    command_text = text;
    ->command_posted;
    @(command_finished);
  endtask

  task automatic wait_done(input string where);
    post_command(COMMAND_WAIT_DONE, where);
  endtask

  task automatic check_counters(input string where);
    post_command(COMMAND_CHECK_COUNTERS, where);
  endtask

  task automatic check_reset_values(input string where);
    post_command(COMMAND_CHECK_RESET_VALUES, where);
  endtask

  task automatic clear_counters();
    post_command(COMMAND_CLEAR_COUNTERS, "");
  endtask

  task automatic apply_settings(input settings_t s, input bit enable);
    command_settings = s;
    command_enable = enable;
    post_command(COMMAND_APPLY_SETTINGS, "");
  endtask

  task automatic check_table(input int count, input string where);
    command_count = count;
    post_command(COMMAND_CHECK_TABLE, where);
  endtask

  // runs
  task automatic test_workload();
    sink_mode = SINK_READY;
    measure_latency = 1'b1;
    run_case("workload");
    measure_latency = 1'b0;
    if (longest_row_cycles == 0) report_error("workload: no row was measured");
    $display("FIGURE pixels_per_cycle %0.3f", 4096.0 / real'(longest_row_cycles));
    $display("FIGURE row_latency_cycles %0d", largest_latency);
    if (longest_row_cycles > 256) report_error($sformatf("workload: a row took %0d cycles with the sink always ready", longest_row_cycles));
    if (largest_latency > 48) report_error($sformatf("workload: row latency of %0d cycles is over 48", largest_latency));
    note($sformatf("workload: slowest row %0d cycles, largest latency %0d cycles", longest_row_cycles, largest_latency));
  endtask

  task automatic test_stalls();
    sink_mode = SINK_RANDOM;
    sink_budget = 16;
    run_case("workload");
    if (sink_max_row_low != 16) report_error($sformatf("stalls: the random sink reached %0d stall cycles in a row, not 16", sink_max_row_low));
    note($sformatf("stalls: workload case exact with random stalls of up to 16 cycles a row (%0d stalled cycles)", stall_cycles));

    // DR-2 at rx_clk +100 ppm, 16 stall cycles in every row
    apply_settings(frame_settings(), 1'b1);
    clear_counters();
    sink_mode = SINK_FIXED;
    sink_length = 16;
    sink_beat_choice = -1;
    largest_backlog = 0;
    begin
      window_t window;
      window = new_window(CODE_START_SHIELDED, scene_row(0));
      window.period = 0.9999;
      void'(send_window(window));
    end
    for (int r = 0; r < 24; r++) void'(send_row(CODE_IMAGE, 2));
    send_end();
    // the first rows carry the backlog that 4096 rows of 16 stalls leave at +100 ppm
    sink_extra_rows = 8;
    sink_extra_length = 14;
    wait_done("stalls frame 1");
    note($sformatf("stalls: +100 ppm frame with 112 cycles of extra backlog, largest capture-to-last-beat %0d cycles", largest_backlog));
    sink_max_row_low = 0;
    largest_backlog = 0;
    for (int f = 0; f < 3; f++) send_frame(1, 40, 2);
    wait_done("stalls frames 2 to 4");
    check_counters("stalls +100 ppm");
    if (sink_max_row_low != 16) report_error($sformatf("stalls: the sink stalled %0d cycles in a row, not 16", sink_max_row_low));
    note($sformatf("stalls: 144 image rows at +100 ppm with 16 stall cycles in every row, no drop, largest capture-to-last-beat %0d cycles",
                   largest_backlog));
  endtask

  task automatic test_overrun();
    int stalled_row_tag;
    logic [31:0] status;
    int drops_before;
    apply_settings(frame_settings(), 1'b1);
    clear_counters();
    drops_allowed = 1'b1;
    sink_mode = SINK_FIXED;
    sink_length = 0;
    sink_beat_choice = -1;

    // stalls of 150 cycles a row until rows are dropped
    send_frame(1, 16, 2);
    wait (rows_seen >= 3);
    sink_length = 150;
    wait (rows_seen >= 10);
    sink_length = 0;
    wait_done("overrun frame 1");
    if (rows_dropped == 0) report_error("overrun: stalls of 150 cycles a row dropped no row");
    note($sformatf("overrun: %0d rows dropped by 150-cycle stalls, the rest exact", rows_dropped));
    apply_settings(frame_settings(), 1'b1);

    // one stall of 2500 cycles, so the frame's last rows are dropped
    drops_before = rows_dropped;
    void'(send_row(CODE_START_SHIELDED, 0));
    void'(send_row(CODE_IMAGE, 2));
    stalled_row_tag = send_row(CODE_IMAGE, 2);
    for (int r = 0; r < 5; r++) begin
      if (r % 2 == 0) begin
        stimulus.flat_row(2500);
        void'(send_window(new_window(CODE_IMAGE, store_words())));
      end else begin
        void'(send_row(CODE_IMAGE, 2));
      end
    end
    send_end();
    send_frame(1, 7, 2);
    wait_link_word(stalled_row_tag, 0);
    sink_beat_choice = 10;
    sink_extra_rows = 1;
    sink_extra_length = 2500;
    link_drain();
    wait (sink_extra_rows == 0);
    wait_done("overrun long stall");
    if (frame_ends_dropped == 0) report_error("overrun: no frame lost its last row");
    if (empty_rows_dropped == 0) report_error("testbench: the long stall dropped no empty row");
    note($sformatf("overrun: a 2500-cycle stall dropped %0d rows, %0d of them the last row of a frame (no out_frame_end) and %0d empty rows (not counted in EMPTY_ROW_COUNT)",
                   rows_dropped - drops_before, frame_ends_dropped, empty_rows_dropped));

    // recovery, with no drop allowed
    drops_allowed = 1'b0;
    sink_beat_choice = -1;
    send_frame(1, 7, 2);
    wait_done("overrun recovery");
    check_counters("overrun");
    reg_write(REG_STATUS, STATUS_ROW_OVERRUN);
    expect_overrun = 1'b0;
    reg_read(REG_STATUS, status);
    if (status[10]) report_error("overrun: STATUS.ROW_OVERRUN did not clear on a write of 1");
    expect_register(REG_DROPPED_ROW_COUNT, rows_dropped, "overrun: DROPPED_ROW_COUNT after the W1C");
    note($sformatf("overrun: DROPPED_ROW_COUNT %0d as seen at the port, ROW_OVERRUN set and cleared, recovery frame exact", rows_dropped));
  endtask

  task automatic test_skew();
    window_t window;
    int lane;
    stimulus_skew_max = 3;
    run_case("pixels");
    note("skew: pixels case exact with random lane skew of 0 to 3 words in every window");

    apply_settings(frame_settings(), 1'b1);
    clear_counters();
    void'(send_row(CODE_START_SHIELDED, 0));
    for (int r = 1; r <= 10; r++) begin
      window = new_window(CODE_IMAGE, scene_row(2));
      if (r == 4 || r == 10) begin
        lane = random_below(16);
        window.skew = '0;
        window.skew[3 * lane +: 3] = 3'd4;
        note($sformatf("skew: row %0d has lane %0d four words late", r, lane));
      end
      void'(send_window(window));
    end
    send_end();
    send_frame(1, 6, 2);
    wait_done("skew of 4");
    check_counters("skew of 4");
    if (ref_sync_count != 2) report_error("testbench: the skew of 4 should give two sync errors");
    note("skew: a lane four words late drops its row with a sync error; the frame stays open, and the last such row leaves no out_frame_end");
    stimulus_skew_max = -1;
  endtask

  task automatic test_sync_errors();
    settings_t s;
    window_t window;
    int bad_tag;
    real bad_time;
    real close_time;
    logic [31:0] status;
    int cycles;
    run_case("errors");

    // a fresh core, so ROW_SEQUENCE is 0 again
    pulse_resets(1'b0, 1'b1, 1'b0, 40.0);
    #(50.0);
    allow_rows();

    // DR-7, a frame-end code spoiled on one lane
    s = frame_settings();
    s.frame_timeout = 3;
    apply_settings(s, 1'b1);
    void'(send_row(CODE_START_SHIELDED, 0));
    for (int r = 0; r < 3; r++) void'(send_row(CODE_IMAGE, 2));
    window = new_window(CODE_END, -1);
    window.codes[12 * 7 +: 12] = 12'hA10;
    bad_tag = send_window(window);
    wait_link_word(bad_tag, 3);
    bad_time = $realtime;
    reg_read(REG_STATUS, status);
    if (!status[1]) report_error("sync_errors: the frame closed at once on a spoiled frame-end code");
    do begin
      reg_read(REG_STATUS, status);
    end while (status[1] && $realtime - bad_time < 5000.0);
    close_time = $realtime;
    cycles = cycles_between(bad_time, close_time);
    if (status[1]) report_error("sync_errors: FRAME_TIMEOUT did not close the frame");
    if (cycles < 3 * 256 - 300 || cycles > 3 * 256 + 400) begin
      report_error($sformatf("sync_errors: the frame closed %0d cycles after the spoiled code, FRAME_TIMEOUT is 3", cycles));
    end
    ref_close_with_error();
    apply_settings(s, 1'b0);
    wait_done("sync_errors timeout");
    check_counters("sync_errors timeout");
    check_table(24, "sync_errors table read after the timeout");
    write_table(100, 32'h1234_0567);
    check_table(4, "sync_errors table write after the timeout");
    expect_register(REG_OFFSET + 14'(400), 32'h1234_0567, "sync_errors: OFFSET word 100");
    note($sformatf("sync_errors: spoiled frame-end code, frame closed by the timeout after about %0d cycles, no out_frame_end, IDLE reached, OFFSET access works", cycles));

    // FIFO overflow from an rx_clk far too fast, with the offsets held. The row has started when it loses a
    // word, so ROW_SEQUENCE steps, and the frames after it check the count through their dithered updates.
    s = normal_settings();
    s.update_enable = 1'b0;
    apply_settings(s, 1'b1);
    clear_counters();
    void'(send_row(CODE_START_SHIELDED, 0));
    window = new_window(CODE_IMAGE, scene_row(2));
    window.period = 0.7;
    window.bad = 1'b1;
    window.cut = CUT_KEEP;
    void'(send_window(window));
    window = new_window(CODE_IMAGE, scene_row(2));
    window.period = 1.0;
    void'(send_window(window));
    send_end();
    expect_fifo_overflow = 1'b1;
    wait_done("sync_errors FIFO overflow");
    check_counters("sync_errors FIFO overflow");
    reg_write(REG_STATUS, STATUS_FIFO_OVERFLOW);
    expect_register(REG_STATUS, STATUS_IDLE | STATUS_SYNC_ERROR, "sync_errors: W1C of FIFO_OVERFLOW alone");
    reg_write(REG_STATUS, 32'h0);
    expect_register(REG_STATUS, STATUS_IDLE | STATUS_SYNC_ERROR, "sync_errors: a write of 0 to STATUS");
    reg_write(REG_STATUS, STATUS_SYNC_ERROR);
    expect_register(REG_STATUS, STATUS_IDLE, "sync_errors: W1C of SYNC_ERROR");
    expect_fifo_overflow = 1'b0;
    ref_sync_flag = 1'b0;
    note("sync_errors: a FIFO overflow drops its row as a sync error and sets FIFO_OVERFLOW; the next row is exact; W1C per flag");

    // FRAME_TIMEOUT 0 acts as 1. Its 257 cycles from the frame-start code end the frame in the blanking after
    // its first row, which is sent without out_frame_end, and the rest of the frame is ignored. At 2 the frame
    // runs to its end code.
    for (int timeout = 0; timeout <= 2; timeout++) begin
      s = frame_settings();
      s.frame_timeout = timeout;
      apply_settings(s, 1'b1);
      clear_counters();
      window = new_window(CODE_START_IMAGE, scene_row(2));
      window.gap = 150;
      void'(send_window(window));
      settle();
      if (timeout < 2) ref_close_with_error();
      void'(send_row(CODE_IMAGE, 2));
      void'(send_row(CODE_IMAGE, 2));
      send_end();
      wait_done($sformatf("sync_errors FRAME_TIMEOUT %0d", timeout));
      check_counters($sformatf("sync_errors FRAME_TIMEOUT %0d", timeout));
    end

    // At FRAME_TIMEOUT 1 a first row whose words come with gaps is cut by the timeout. It still steps
    // ROW_SEQUENCE, which the next frames check.
    s = frame_settings();
    s.frame_timeout = 1;
    s.update_enable = 1'b0;
    apply_settings(s, 1'b1);
    clear_counters();
    window = new_window(CODE_START_IMAGE, scene_row(2));
    window.gap = 150;
    window.period = 1.1;
    window.cut = CUT_CLOSE;
    void'(send_window(window));
    window = new_window(CODE_IMAGE, scene_row(2));
    window.period = 1.0;
    void'(send_window(window));
    send_end();
    wait_done("sync_errors first row cut by FRAME_TIMEOUT 1");
    check_counters("sync_errors first row cut by FRAME_TIMEOUT 1");

    // Every code window restarts the timer, a bad one too. At FRAME_TIMEOUT 2 (513 cycles) a row code 548
    // cycles after the previous row code is taken only when a bad window came 272 cycles after that code.
    s = frame_settings();
    s.frame_timeout = 2;
    apply_settings(s, 1'b1);
    for (int bad = 1; bad >= 0; bad--) begin
      clear_counters();
      void'(send_row(CODE_START_SHIELDED, 0));
      void'(send_row(CODE_IMAGE, 2));
      if (bad) void'(send_window(new_window(32'h700, -1)));
      settle();
      if (!bad) ref_close_with_error();
      window = new_window(CODE_IMAGE, scene_row(2));
      window.gap = bad ? 260 : 276;
      void'(send_window(window));
      send_end();
      wait_done(bad ? "sync_errors timer with a bad window" : "sync_errors timer without a bad window");
      check_counters(bad ? "sync_errors timer with a bad window" : "sync_errors timer without a bad window");
    end
    note("sync_errors: at FRAME_TIMEOUT 2 a bad window restarts the timer and keeps the frame open; without it the frame closes and its last row is ignored");

    // shielded rows in several orders, each one after an image row being a sync error
    apply_settings(frame_settings(), 1'b1);
    clear_counters();
    void'(send_row(CODE_START_SHIELDED, 0));
    for (int r = 0; r < 3; r++) void'(send_row(CODE_SHIELDED, 0));
    void'(send_row(CODE_IMAGE, 2));
    void'(send_row(CODE_IMAGE, 2));
    void'(send_row(CODE_SHIELDED, 0));
    void'(send_row(CODE_IMAGE, 2));
    send_end();
    void'(send_row(CODE_START_SHIELDED, 0));
    void'(send_row(CODE_SHIELDED, 0));
    void'(send_row(CODE_IMAGE, 2));
    void'(send_row(CODE_SHIELDED, 0));
    void'(send_row(CODE_SHIELDED, 0));
    void'(send_row(CODE_IMAGE, 2));
    send_end();
    window = new_window(CODE_START_IMAGE, scene_row(2));
    window.gap = 150;
    void'(send_window(window));
    void'(send_row(CODE_SHIELDED, 0));
    void'(send_row(CODE_IMAGE, 2));
    void'(send_row(CODE_SHIELDED, 0));
    send_end();
    send_frame(4, 0, 0);
    void'(send_row(CODE_START_SHIELDED, 0));
    window = new_window(CODE_SHIELDED, scene_row(0));
    window.spoil[random_below(16)] = 1'b1;
    void'(send_window(window));
    void'(send_row(CODE_SHIELDED, 0));
    void'(send_row(CODE_SHIELDED, 0));
    void'(send_row(CODE_IMAGE, 2));
    send_end();
    wait_done("sync_errors shielded rows");
    check_counters("sync_errors shielded rows");
    if (ref_sync_count != 6) report_error($sformatf("testbench: the shielded-row frames should give six sync errors, not %0d", ref_sync_count));
    note("sync_errors: up to four shielded rows open a frame; each shielded row after an image row is dropped as a sync error");
  endtask

  task automatic test_pixels();
    settings_t s;
    int spreads [4];
    int empties [8];
    int limits [4];
    int shielded_shifts [4];
    int image_shifts [4];
    int fewest;
    run_case("pixels");

    // medians of segment means that differ in their low bits only
    spreads = '{4, 8, 16, 64};
    empties = '{0, 0, 1, 0, 0, 8, 0, 16};
    s = frame_settings();
    s.hit_threshold = 2000;
    apply_settings(s, 1'b1);
    clear_counters();
    void'(send_row(CODE_START_SHIELDED, 0));
    for (int r = 0; r < 32; r++) begin
      settle();
      void'(send_window(new_window(CODE_IMAGE, banded_row(spreads[r % 4], empties[r % 8], 2400))));
    end
    send_end();
    wait_done("pixels medians");
    check_counters("pixels medians");
    note($sformatf("pixels: 32 rows whose segment means lie a few LSBs apart, %0d of them empty", ref_empty_count));

    // offset steps within four of CLIP_LIMIT either way, on every lane and for both weights
    for (int image = 0; image < 2; image++) begin
      for (int lane = 0; lane < 16; lane++) begin
        steps_inside[image][lane] = 0;
        steps_outside[image][lane] = 0;
      end
    end
    limits = '{11, 499, 131, 677};
    shielded_shifts = '{2, 0, 3, 1};
    image_shifts = '{5, 6, 7, 4};
    foreach (limits[i]) begin
      s = normal_settings();
      s.hit_threshold = 32767;
      s.clip_limit = limits[i];
      s.shielded_shift = shielded_shifts[i];
      s.image_shift = image_shifts[i];
      apply_settings(s, 1'b1);
      for (int r = 0; r < 5; r++) begin
        settle();
        void'(send_window(new_window((r == 0) ? CODE_START_SHIELDED : (r == 1) ? CODE_SHIELDED : CODE_IMAGE,
                                     clip_row(r >= 2, (r < 2) ? s.shielded_shift : s.image_shift, s.clip_limit))));
      end
      send_end();
      wait_done($sformatf("pixels CLIP_LIMIT %0d", limits[i]));
    end
    apply_settings(s, 1'b0);
    check_table(48, "pixels: OFFSET table after the clipped frames");
    check_counters("pixels clipped frames");
    fewest = 1 << 30;
    for (int image = 0; image < 2; image++) begin
      for (int lane = 0; lane < 16; lane++) begin
        if (steps_inside[image][lane] < fewest) fewest = steps_inside[image][lane];
        if (steps_outside[image][lane] < fewest) fewest = steps_outside[image][lane];
      end
    end
    if (fewest < 20) report_error($sformatf("testbench: a lane had only %0d steps on one side of CLIP_LIMIT in one row type", fewest));
    note($sformatf("pixels: steps within four of CLIP_LIMIT 11, 499, 131 and 677, at least %0d on each side for every lane and both weights; rows and offsets exact",
                   fewest));
  endtask

  task automatic test_apb();
    logic [31:0] value;
    settings_t s;
    int word;
    logic [13:0] unmapped [8];
    logic [13:0] writable [5];
    logic [31:0] masks [5];
    logic [31:0] held [5];
    window_t window;

    check_reset_values("apb reset values");
    unmapped = '{14'h018, 14'h01C, 14'h038, 14'h03C, 14'h040, 14'h100, 14'h0FFC, 14'h1FFC};
    foreach (unmapped[i]) expect_register(unmapped[i], 32'h0, "apb: unmapped read");
    note("apb: reset values of all twelve registers; unmapped addresses read 0 without PSLVERR");

    // read and write
    writable = '{REG_CTRL, REG_HIT_THRESHOLD, REG_CLIP_LIMIT, REG_UPDATE_WEIGHTS, REG_FRAME_TIMEOUT};
    masks = '{32'h7, 32'hFFFF, 32'hFFFF, 32'h0F0F, 32'hFFFF};
    foreach (writable[i]) begin
      reg_write(writable[i], 32'hFFFF_FFFF);
      expect_register(writable[i], masks[i], "apb: all ones");
      reg_write(writable[i], 32'h0);
      expect_register(writable[i], 32'h0, "apb: zero");
      held[i] = random_word();
      if (writable[i] == REG_CTRL) held[i][0] = 1'b0;
      reg_write(writable[i] | 14'(1 + random_below(3)), held[i]);
      expect_register(writable[i] | 14'(random_below(4)), held[i] & masks[i], "apb: random value, paddr[1:0] ignored");
    end
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    for (int i = 0; i < 6; i++) reg_write(REG_FRAME_COUNT + 14'(4 * i), random_word());
    foreach (unmapped[i]) reg_write(unmapped[i], random_word());
    expect_register(REG_STATUS, STATUS_IDLE, "apb: STATUS after writes");
    for (int i = 0; i < 6; i++) expect_register(REG_FRAME_COUNT + 14'(4 * i), 32'h0, "apb: counter after a write");
    foreach (writable[i]) expect_register(writable[i], held[i] & masks[i], "apb: RW register after writes elsewhere");
    note("apb: RW registers hold their bits and read 0 elsewhere, CLEAR_COUNTERS reads 0, RO registers and unmapped writes change nothing");

    // OFFSET table between frames
    apply_settings(frame_settings(), 1'b1);
    clear_counters();
    send_frame(1, 3, 2);
    wait_done("apb first frame");
    apply_settings(ref_regs, 1'b0);
    check_table(32, "apb: OFFSET read after a frame");
    for (int i = 0; i < 40; i++) begin
      word = random_below(2048);
      value[15:0] = 16'(clamp(ref_offset[2 * word] + random_below(401) - 200, 0, 65535));
      value[31:16] = 16'(clamp(ref_offset[2 * word + 1] + random_below(401) - 200, 0, 65535));
      write_table(word, value);
      expect_register(REG_OFFSET + 14'(4 * word), table_word(word), "apb: OFFSET read back");
      expect_register(REG_OFFSET + 14'(4 * (word ^ 1)), table_word(word ^ 1), "apb: the other words of the bank word");
    end
    note("apb: OFFSET words read back after a frame, written, and read back with their bank neighbours unchanged");

    // PSLVERR with ENABLE 1
    reg_write(REG_CTRL, ctrl_value(1'b1, ref_regs));
    ref_enable = 1'b1;
    word = random_below(2048);
    expect_slverr(1'b1, REG_OFFSET + 14'(4 * word), ~table_word(word), "apb: table write with ENABLE 1");
    expect_slverr(1'b0, REG_OFFSET + 14'(4 * word), 32'h0, "apb: table read with ENABLE 1");
    reg_write(REG_CTRL, ctrl_value(1'b0, ref_regs));
    ref_enable = 1'b0;
    expect_register(REG_OFFSET + 14'(4 * word), table_word(word), "apb: the refused table write changed nothing");

    // the written offsets are used, in a frame with UPDATE_ENABLE 0 that starts with an image row
    s = normal_settings();
    s.update_enable = 1'b0;
    apply_settings(s, 1'b1);
    send_frame(0, 3, 4);
    wait_done("apb frame on written offsets");
    apply_settings(s, 1'b0);
    check_table(16, "apb: OFFSET table after a frame with UPDATE_ENABLE 0");
    note("apb: table access with ENABLE 1 ends with PSLVERR and changes nothing; written offsets correct the next frame exactly");

    // counters, W1C and CLEAR_COUNTERS
    s = normal_settings();
    apply_settings(s, 1'b1);
    clear_counters();
    void'(send_row(CODE_START_SHIELDED, 0));
    void'(send_row(CODE_IMAGE, 3));
    stimulus.flat_row(2500);
    void'(send_window(new_window(CODE_IMAGE, store_words())));
    window = new_window(CODE_IMAGE, scene_row(0));
    window.codes[12 * 3 +: 12] = 12'(CODE_SHIELDED);
    void'(send_window(window));
    void'(send_row(CODE_IMAGE, 3));
    send_end();
    wait_done("apb counters frame");
    check_counters("apb counters");
    if (ref_empty_count != 1 || ref_sync_count != 1) report_error("testbench: the counters frame should give one empty row and one sync error");

    // an empty row counts with BANDING_ENABLE 0 too
    s.banding_enable = 1'b0;
    apply_settings(s, 1'b1);
    void'(send_row(CODE_START_SHIELDED, 0));
    stimulus.flat_row(2500);
    void'(send_window(new_window(CODE_IMAGE, store_words())));
    void'(send_row(CODE_IMAGE, 3));
    send_end();
    wait_done("apb empty row with BANDING_ENABLE 0");
    check_counters("apb empty row with BANDING_ENABLE 0");
    if (ref_empty_count != 2) report_error("testbench: the frame with BANDING_ENABLE 0 should add one empty row");
    s.banding_enable = 1'b1;
    reg_write(REG_STATUS, 32'h0);
    expect_register(REG_STATUS, STATUS_IDLE | STATUS_SYNC_ERROR, "apb: STATUS after a write of 0");
    reg_write(REG_STATUS, STATUS_FIFO_OVERFLOW | STATUS_ROW_OVERRUN | STATUS_IDLE | STATUS_FRAME_ACTIVE);
    expect_register(REG_STATUS, STATUS_IDLE | STATUS_SYNC_ERROR, "apb: SYNC_ERROR after a W1C of the other bits");
    reg_write(REG_STATUS, STATUS_SYNC_ERROR);
    ref_sync_flag = 1'b0;
    expect_register(REG_STATUS, STATUS_IDLE, "apb: STATUS after a W1C of SYNC_ERROR");
    reg_write(REG_CTRL, CTRL_CLEAR | CTRL_BANDING);
    expect_register(REG_CTRL, CTRL_BANDING, "apb: CTRL after a write with CLEAR_COUNTERS");
    for (int i = 0; i < 6; i++) expect_register(REG_FRAME_COUNT + 14'(4 * i), 32'h0, "apb: counter after CLEAR_COUNTERS");
    ref_enable = 1'b0;
    ref_regs.update_enable = 1'b0;
    ref_frame_count = 0;
    ref_sync_count = 0;
    ref_empty_count = 0;
    rows_seen = 0;
    hits_seen = 0;
    note("apb: all six counters count, STATUS.SYNC_ERROR clears only on a write of 1 to it, CLEAR_COUNTERS zeroes the counters");

    // IDLE is 0 while a frame is open
    apply_settings(s, 1'b1);
    void'(send_row(CODE_START_SHIELDED, 0));
    void'(send_row(CODE_IMAGE, 2));
    wait_rows(1);
    reg_write(REG_CTRL, ctrl_value(1'b0, s));
    ref_enable = 1'b0;
    expect_register(REG_STATUS, STATUS_FRAME_ACTIVE, "apb: STATUS with a frame open and ENABLE 0");
    word = random_below(2048);
    expect_slverr(1'b0, REG_OFFSET + 14'(4 * word), 32'h0, "apb: table read with a frame open");
    expect_slverr(1'b1, REG_OFFSET + 14'(4 * word), 32'h5555_5555, "apb: table write with a frame open");
    void'(send_row(CODE_IMAGE, 2));
    void'(send_row(CODE_IMAGE, 2));
    send_end();
    wait_done("apb frame that runs on with ENABLE 0");
    send_frame(1, 2, 2);
    wait_done("apb frame start with ENABLE 0");
    check_counters("apb ENABLE cleared during a frame");
    note("apb: a frame runs to its end after ENABLE is cleared, with table access refused while it is open; no frame opens with ENABLE 0");

    // IDLE is 0 while a row waits at the port
    apply_settings(s, 1'b1);
    sink_mode = SINK_HOLD;
    send_frame(1, 1, 2);
    link_drain();
    while (!out_valid) @(posedge core_clk);
    repeat (100) @(posedge core_clk);
    reg_write(REG_CTRL, ctrl_value(1'b0, s));
    ref_enable = 1'b0;
    expect_register(REG_STATUS, 32'h0, "apb: STATUS with a row held at the port");
    expect_slverr(1'b1, REG_OFFSET + 14'(4 * word), 32'h5555_5555, "apb: table write with a row held at the port");
    sink_mode = SINK_READY;
    wait_done("apb row held at the port");
    check_table(8, "apb: OFFSET table after the held row");
    note("apb: a row held at the port keeps IDLE at 0 and table access refused");

    // accesses during a core reset
    core_rst_n = 1'b0;
    resets_applied++;
    repeat (5) @(posedge apb_clk);
    expect_slverr(1'b0, REG_CTRL, 32'h0, "apb: register read during a core reset");
    expect_slverr(1'b1, REG_HIT_THRESHOLD, 32'h1234, "apb: register write during a core reset");
    expect_slverr(1'b0, REG_OFFSET + 14'(4 * word), 32'h0, "apb: table read during a core reset");
    expect_slverr(1'b1, REG_OFFSET + 14'(4 * word), 32'h0, "apb: table write during a core reset");
    core_rst_n = 1'b1;
    allow_rows();
    check_reset_values("apb after a core reset");
    check_table(16, "apb: OFFSET table kept through a core reset");
    note("apb: accesses during a core reset end with PSLVERR and prdata 0; registers reset, the table is kept");
  endtask

  // rx_rst_n at a word of a window, plus some rx_clk cycles and a fraction of one
  task automatic rx_reset_at(input int tag, input int position, input int cycles);
    wait_link_word(tag, position);
    repeat (cycles) @(negedge rx_clk);
    #(rx_period * (0.1 + 0.8 * random_fraction()));
    pulse_resets(1'b1, 1'b0, 1'b0, 40.0);
  endtask

  // the frame that an rx reset closed, with rows whose effect on the offsets is not known
  task automatic rx_reset_aftermath(input string where);
    settle();
    ref_close_with_error();
    ref_offsets_known = 1'b0;
    ref_sequence_known = 1'b0;
    wait_done(where);
    check_counters(where);
  endtask

  task automatic test_reset_rx();
    int tag;
    int kept;
    window_t window;
    settings_t s;

    // in the middle of an image row, with an APB access right after
    apply_settings(frame_settings(), 1'b1);
    clear_counters();
    void'(send_row(CODE_START_SHIELDED, 0));
    void'(send_row(CODE_IMAGE, 2));
    tag = send_row(CODE_IMAGE, 2);
    rx_reset_at(tag, 4 + 128, 0);
    expect_register(REG_CTRL, ctrl_value(1'b1, ref_regs), "reset_rx: CTRL right after an rx reset");
    forget_row(tag);
    rx_reset_aftermath("reset_rx in mid-row");
    note("reset_rx: a reset in mid-row drops that row, sends the row before it, and closes the frame with a sync error");

    // in the row blanking, long after the last word
    apply_settings(frame_settings(), 1'b1);
    void'(send_row(CODE_START_SHIELDED, 0));
    kept = send_row(CODE_IMAGE, 2);
    wait_link_word(kept, 4 + 255);
    repeat (40) @(negedge rx_clk);
    #(0.3);
    pulse_resets(1'b1, 1'b0, 1'b0, 40.0);
    settle();
    ref_close_with_error();
    wait_done("reset_rx in blanking");
    check_counters("reset_rx in blanking");
    note("reset_rx: a reset in the blanking keeps the finished row and closes the frame with a sync error");

    // during the preamble, and just after the code word
    for (int position = 1; position <= 3; position += 2) begin
      apply_settings(frame_settings(), 1'b1);
      void'(send_row(CODE_START_SHIELDED, 0));
      void'(send_row(CODE_IMAGE, 2));
      tag = send_row(CODE_IMAGE, 2);
      rx_reset_at(tag, position, position == 3 ? 1 : 0);
      forget_row(tag);
      rx_reset_aftermath(position == 1 ? "reset_rx in a preamble" : "reset_rx after a code word");
    end
    note("reset_rx: a reset in a preamble or after a code word loses that row only");

    // a few words after the end of a row, which may or may not be complete
    apply_settings(frame_settings(), 1'b1);
    void'(send_row(CODE_START_SHIELDED, 0));
    void'(send_row(CODE_IMAGE, 2));
    tag = send_row(CODE_IMAGE, 2);
    rx_reset_at(tag, 4 + 255, 2);
    make_optional(tag);
    rx_reset_aftermath("reset_rx at the end of a row");
    note($sformatf("reset_rx: a reset three words after a row's last word (row %s)", optional_rows_lost > 0 ? "lost" : "sent"));

    // in a shielded frame-start row
    apply_settings(frame_settings(), 1'b1);
    tag = send_row(CODE_START_SHIELDED, 0);
    rx_reset_at(tag, 4 + 60, 0);
    rx_reset_aftermath("reset_rx in a shielded row");

    // with no frame open
    apply_settings(frame_settings(), 1'b1);
    send_frame(1, 2, 2);
    wait_done("reset_rx closed frame");
    pulse_resets(1'b1, 1'b0, 1'b0, 40.0);
    wait_done("reset_rx with no frame open");
    check_counters("reset_rx with no frame open");
    note("reset_rx: a reset with no frame open changes nothing");

    // a frame whose preamble starts in the first rx_clk cycle after the reset
    apply_settings(frame_settings(), 1'b1);
    link_hold = 1'b1;
    window = new_window(CODE_START_SHIELDED, scene_row(0));
    window.gap = -1;
    void'(send_window(window));
    for (int r = 0; r < 3; r++) void'(send_row(CODE_IMAGE, 2));
    send_end();
    settle();
    @(posedge rx_clk);
    #(0.1);
    rx_rst_n = 1'b0;
    resets_applied++;
    #(40.0);
    rx_rst_n = 1'b1;
    link_hold = 1'b0;
    wait_done("reset_rx first cycle");
    check_counters("reset_rx first cycle");
    note("reset_rx: a frame that starts in the first rx_clk cycle after the reset is exact");

    // A row cut by rx_rst_n steps ROW_SEQUENCE. A fresh core starts the count at 0, the cut frame runs with
    // UPDATE_ENABLE 0 so that the offsets stay known, and the last frame's dithered updates show the count.
    pulse_resets(1'b0, 1'b1, 1'b0, 40.0);
    #(50.0);
    allow_rows();
    apply_settings(frame_settings(), 1'b1);
    send_frame(1, 1, 2);
    wait_done("reset_rx offsets set");
    s = frame_settings();
    s.update_enable = 1'b0;
    apply_settings(s, 1'b1);
    void'(send_row(CODE_START_SHIELDED, 0));
    void'(send_row(CODE_IMAGE, 2));
    tag = send_row(CODE_IMAGE, 2);
    rx_reset_at(tag, 4 + 128, 0);
    forget_row(tag);
    settle();
    ref_close_with_error();
    wait_done("reset_rx row cut with UPDATE_ENABLE 0");
    check_counters("reset_rx row cut with UPDATE_ENABLE 0");
    apply_settings(frame_settings(), 1'b1);
    send_frame(2, 3, 2);
    wait_done("reset_rx ROW_SEQUENCE after a cut row");
    check_counters("reset_rx ROW_SEQUENCE after a cut row");
    note("reset_rx: a row cut by rx_rst_n steps ROW_SEQUENCE; the next frame with SHIELDED_SHIFT 3 and IMAGE_SHIFT 6 is exact");

    // When rx_rst_n ends in mid-row the lanes search the rest of the row. Lane 5 sends 0xFFF, 0x000, 0x000
    // in words 200 to 202, so it reports word 203 as a code word: a bad window, counted with no frame open,
    // and a skip of 259 words that hides the next frame-start code.
    apply_settings(frame_settings(), 1'b1);
    void'(send_row(CODE_START_SHIELDED, 0));
    stimulus.scene_row(2);
    stimulus.pixels[16 * 200 + 5] = 12'hFFF;
    stimulus.pixels[16 * 201 + 5] = 12'h000;
    stimulus.pixels[16 * 202 + 5] = 12'h000;
    stimulus.pixels[16 * 203 + 5] = 12'h123;
    stimulus.pack();
    tag = send_window(new_window(CODE_IMAGE, store_words()));
    rx_reset_at(tag, 4 + 100, 0);
    forget_row(tag);
    settle();
    ref_close_with_error();
    ref_sync_error();
    ref_offsets_known = 1'b0;

    // the hidden frame goes to the link alone, since the block never opens it
    link_queue.push_back(new_window(CODE_START_SHIELDED, scene_row(0)));
    link_queue.push_back(new_window(CODE_IMAGE, scene_row(2)));
    link_queue.push_back(new_window(CODE_END, -1));
    wait_done("reset_rx preamble in the rest of the row");
    check_counters("reset_rx preamble in the rest of the row");
    apply_settings(frame_settings(), 1'b1);
    send_frame(1, 3, 2);
    wait_done("reset_rx frame after the hidden one");
    check_counters("reset_rx frame after the hidden one");
    note("reset_rx: after a reset that ends in mid-row, a preamble in the row's pixel words gives a sync error with no frame open, and the next frame start is lost in the skip");
  endtask

  task automatic test_reset_core();
    int tag;
    int length;
    logic [31:0] rdata;
    bit slverr;
    bit done;
    string refused_cycles;
    int word;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    string written_cycles;
    string kept_cycles;

    // in mid-traffic, with an APB access in the first cycle after the reset
    apply_settings(frame_settings(), 1'b1);
    clear_counters();
    void'(send_row(CODE_START_SHIELDED, 0));
    for (int r = 0; r < 4; r++) begin
      if (r == 2) tag = send_row(CODE_IMAGE, 2);
      else void'(send_row(CODE_IMAGE, 2));
    end
    send_end();
    wait_link_word(tag, 4 + 100);
    pulse_resets(1'b0, 1'b1, 1'b0, 40.0);
    expect_register(REG_CTRL, 32'h6, "reset_core: CTRL in the first APB cycle after the reset");
    check_reset_values("reset_core after a reset in traffic");
    link_drain();
    repeat (300) @(posedge core_clk);
    allow_rows();
    apply_settings(frame_settings(), 1'b1);
    send_frame(1, 3, 2);
    wait_done("reset_core next frame");
    check_counters("reset_core next frame");
    note("reset_core: a reset in traffic ends every row in flight; registers at reset values; the next frame is exact");

    // DR-6, a reset during a stall with out_ready held low throughout
    apply_settings(frame_settings(), 1'b1);
    sink_mode = SINK_HOLD;
    send_frame(1, 2, 2);
    while (!out_valid) @(posedge core_clk);
    repeat (40) @(posedge core_clk);
    pulse_resets(1'b0, 1'b1, 1'b0, 40.0);
    repeat (200) @(posedge core_clk);
    sink_mode = SINK_READY;
    link_drain();
    repeat (300) @(posedge core_clk);
    check_reset_values("reset_core after a reset during a stall");
    allow_rows();
    apply_settings(frame_settings(), 1'b1);
    send_frame(1, 3, 2);
    wait_done("reset_core after the stall");
    check_counters("reset_core after the stall");
    note("reset_core: a reset during a stall leaves no stale beat; out_valid is 0 from the third edge on");

    // idle reset keeps the offset table
    reg_write(REG_CTRL, ctrl_value(1'b0, ref_regs));
    ref_enable = 1'b0;
    check_table(8, "reset_core: OFFSET table before an idle reset");
    pulse_resets(1'b0, 1'b1, 1'b0, 40.0);
    allow_rows();
    check_table(16, "reset_core: OFFSET table kept through a core reset");
    if (!ref_offsets_known) report_error("testbench: the offsets should be known after an idle core reset");
    apply_settings(frame_settings(), 1'b1);
    send_frame(1, 3, 2);
    wait_done("reset_core frame on kept offsets");
    check_counters("reset_core frame on kept offsets");
    note("reset_core: the kept table and ROW_SEQUENCE 0 give an exact frame with no offset set-up row");

    // transfer interrupted in its setup phase
    reset_in_transfer(1'b0, 1'b1, 1'b0, 0, 1'b0, REG_HIT_THRESHOLD, 32'h0, rdata, slverr, done);
    if (!done || !slverr) report_error("reset_core: a transfer that core_rst_n interrupts did not end with PSLVERR");
    allow_rows();

    // DR-4, a write interrupted in each APB cycle
    reg_write(REG_HIT_THRESHOLD, 32'h0101);
    length = apb_last_cycles + 1;
    pulse_resets(1'b0, 1'b1, 1'b0, 40.0);
    refused_cycles = "";
    for (int cycle = 0; cycle <= length + 1; cycle++) begin
      reset_in_transfer(1'b0, 1'b1, 1'b0, cycle, 1'b1, REG_HIT_THRESHOLD, 32'h1200 + cycle, rdata, slverr, done);
      if (!done) report_error("reset_core: the master lost a transfer");
      if (slverr) refused_cycles = {refused_cycles, $sformatf(" %0d", cycle)};
      expect_register(REG_HIT_THRESHOLD, 32'h7FFF, $sformatf("reset_core: HIT_THRESHOLD right after a reset in cycle %0d of a write", cycle));
      repeat (20) @(posedge apb_clk);
      expect_register(REG_HIT_THRESHOLD, 32'h7FFF, $sformatf("reset_core: HIT_THRESHOLD later, reset in cycle %0d of a write", cycle));
    end
    allow_rows();
    note($sformatf("reset_core: a core reset in each of the %0d cycles of a register write (PSLVERR in cycles%s) leaves the reset value",
                   length + 2, refused_cycles));

    // A table write that core_rst_n interrupts leaves the old word or the new one, the new one whenever the
    // transfer ended without PSLVERR. The table survives the reset, so a write that the core had finished
    // before the reset reached it stays done although the transfer ends with PSLVERR.
    word = random_below(2048);
    write_table(word, table_word(word) ^ 32'h0011_0022);
    length = apb_last_cycles + 1;
    written_cycles = "";
    kept_cycles = "";
    for (int step = 0; step < 4 * (length + 2); step++) begin
      word = random_below(2048);
      old_value = table_word(word);
      new_value = old_value ^ 32'h0101_0202;
      fork
        begin
          apb_access(1'b1, REG_OFFSET + 14'(4 * word), new_value, rdata, slverr, done);
        end
        begin
          @(apb_setup_driven);
          repeat (step / 4) @(posedge apb_clk);
          #(0.5 + 2.5 * (step % 4));
          pulse_resets(1'b0, 1'b1, 1'b0, 40.0 + random_fraction());
        end
      join
      allow_rows();
      if (!done) report_error("reset_core: the master lost a table write");
      reg_read(REG_OFFSET + 14'(4 * word), value);
      if (value !== old_value && value !== new_value) begin
        report_error($sformatf("reset_core: OFFSET word %0d reads %h after a reset at step %0d, neither %h nor %h",
                               word, value, step, old_value, new_value));
      end else if (!slverr && value !== new_value) begin
        report_error($sformatf("reset_core: a table write that ended without PSLVERR left OFFSET word %0d at %h", word, value));
      end else if (slverr) begin
        if (value === new_value) written_cycles = {written_cycles, $sformatf(" %0d.%0d", step / 4, step % 4)};
        else kept_cycles = {kept_cycles, $sformatf(" %0d.%0d", step / 4, step % 4)};
      end
      ref_offset[2 * word] = int'(value[15:0]);
      ref_offset[2 * word + 1] = int'(value[31:16]);
      expect_register(REG_OFFSET + 14'(4 * (word ^ 1)), table_word(word ^ 1), "reset_core: the other words of the bank word");
    end
    if (written_cycles == "") report_error("testbench: no core reset came between a table write and its answer");
    note($sformatf("reset_core: a core reset at four points of each of the %0d cycles of a table write: PSLVERR with the word written at%s, with the word kept at%s (cycle.quarter)",
                   length + 2, written_cycles, kept_cycles));

    apply_settings(frame_settings(), 1'b1);
    send_frame(1, 3, 2);
    wait_done("reset_core last frame");
    check_counters("reset_core last frame");
  endtask

  task automatic test_reset_apb();
    int length;
    logic [31:0] rdata;
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [31:0] value_seen;
    logic [31:0] first;
    logic [31:0] second;
    bit slverr;
    bit done;
    int tag;
    window_t window;
    int completed;

    reg_write(REG_HIT_THRESHOLD, 32'h0101);
    length = apb_last_cycles + 1;
    apply_settings(normal_settings(), 1'b0);
    completed = 0;
    for (int cycle = 0; cycle <= length + 1; cycle++) begin
      // interrupted CLEAR_COUNTERS leaves SYNC_ERROR_COUNT kept or 0, for good
      window = new_window(32'h700, -1);
      window.gap = 270;
      void'(send_window(window));
      link_drain();
      repeat (300) @(negedge rx_clk);
      reg_read(REG_SYNC_ERROR_COUNT, count_before);
      if (count_before != ref_sync_count) report_error($sformatf("reset_apb: SYNC_ERROR_COUNT is %0d, expected %0d", count_before, ref_sync_count));
      reset_in_transfer(1'b0, 1'b0, 1'b1, cycle, 1'b1, REG_CTRL, ctrl_value(1'b0, ref_regs) | CTRL_CLEAR, rdata, slverr, done);
      reg_read(REG_SYNC_ERROR_COUNT, count_after);
      if (count_after != count_before && count_after != 0) report_error($sformatf("reset_apb: SYNC_ERROR_COUNT is %0d after an interrupted clear", count_after));
      if (done && !slverr && count_after != 0) report_error("reset_apb: a clear that completed was not carried out");
      completed += done;
      window = new_window(32'h700, -1);
      window.gap = 270;
      void'(send_window(window));
      link_drain();
      repeat (300) @(negedge rx_clk);
      expect_register(REG_SYNC_ERROR_COUNT, count_after + 1, $sformatf("reset_apb: SYNC_ERROR_COUNT after a clear interrupted in cycle %0d", cycle));
      ref_sync_count = count_after + 1;
      expect_register(REG_CTRL, ctrl_value(1'b0, ref_regs), "reset_apb: CTRL kept through an APB reset");

      // a register write interrupted: the old or the new value, and never the new one later
      first = 32'(random_below(32768));
      second = first ^ 32'h2A5A;
      reg_write(REG_HIT_THRESHOLD, first);
      reset_in_transfer(1'b0, 1'b0, 1'b1, cycle, 1'b1, REG_HIT_THRESHOLD, second, rdata, slverr, done);
      reg_read(REG_HIT_THRESHOLD, value_seen);
      if (value_seen != first && value_seen != second) report_error($sformatf("reset_apb: HIT_THRESHOLD is %h after an interrupted write", value_seen));
      if (done && value_seen != second) report_error("reset_apb: a write that completed was not carried out");
      completed += done;
      reg_write(REG_HIT_THRESHOLD, first ^ 32'h0F0F);
      expect_register(REG_HIT_THRESHOLD, first ^ 32'h0F0F, "reset_apb: a write after the reset");
      repeat (30) @(posedge apb_clk);
      expect_register(REG_HIT_THRESHOLD, first ^ 32'h0F0F, $sformatf("reset_apb: HIT_THRESHOLD later, reset in cycle %0d", cycle));
    end
    reg_write(REG_HIT_THRESHOLD, ref_regs.hit_threshold & 32'hFFFF);
    note($sformatf("reset_apb: an APB reset in each of the %0d cycles of a write (%0d completed first); accesses in the first cycle after work", length + 2, completed));

    // APB resets while a frame flows
    apply_settings(frame_settings(), 1'b1);
    clear_counters();
    void'(send_row(CODE_START_SHIELDED, 0));
    tag = send_row(CODE_IMAGE, 2);
    for (int r = 0; r < 14; r++) void'(send_row(CODE_IMAGE, 2));
    send_end();
    wait_link_word(tag, 0);
    while (link_queue.size() > 1) begin
      reset_in_transfer(1'b0, 1'b0, 1'b1, random_below(length + 2), 1'b1, REG_HIT_THRESHOLD, 32'(random_below(32768)), rdata, slverr, done);
      expect_register(REG_CTRL, ctrl_value(1'b1, ref_regs), "reset_apb: CTRL kept while a frame flows");
    end
    reg_write(REG_HIT_THRESHOLD, ref_regs.hit_threshold & 32'hFFFF);
    wait_done("reset_apb frame");
    check_counters("reset_apb frame");
    note("reset_apb: APB resets while a frame flows leave its rows exact and its counters right");
  endtask

  task automatic test_reset_all();
    int tag;
    bit rx;
    bit core;
    bit apb;
    int scenario;

    // from a random start, all three resets together at the minimum length
    #(10.0 + 50.0 * random_fraction());
    pulse_resets(1'b1, 1'b1, 1'b1, 40.0);
    allow_rows();
    check_reset_values("reset_all after the first reset");
    apply_settings(frame_settings(), 1'b1);
    send_frame(1, 2, 2);
    wait_done("reset_all first frame");
    check_counters("reset_all first frame");
    note("reset_all: all three resets together for 40 ns from the start leave a working block");

    // resets alone and together at each rx_clk cycle of the FIFO transfer of a row's last word
    scenario = 0;
    for (int combination = 0; combination < 5; combination++) begin
      rx = (combination == 0 || combination >= 3);
      core = (combination == 1 || combination >= 3);
      apb = (combination == 2 || combination == 4);
      for (int cycle = 0; cycle < 8; cycle++) begin
        apply_settings(frame_settings(), 1'b1);
        void'(send_row(CODE_START_SHIELDED, 0));
        void'(send_row(CODE_IMAGE, 2));
        tag = send_row(CODE_IMAGE, 2);
        wait_link_word(tag, 4 + 255);
        repeat (cycle) @(negedge rx_clk);
        #(rx_period * (0.1 + 0.8 * random_fraction()));
        if (rx || core) make_optional(tag);
        pulse_resets(rx, core, apb, 40.0);
        if (core) allow_rows();
        if (rx && !core) begin
          ref_close_with_error();
          ref_offsets_known = 1'b0;
          ref_sequence_known = 1'b0;
        end
        if (!rx && !core) send_end();
        wait_done($sformatf("reset_all rx %0d core %0d apb %0d at cycle %0d", rx, core, apb, cycle));
        if (cycle == 0 || cycle == 7) check_counters($sformatf("reset_all rx %0d core %0d apb %0d at cycle %0d", rx, core, apb, cycle));
        scenario++;
      end
    end
    apply_settings(frame_settings(), 1'b1);
    send_frame(1, 3, 2);
    wait_done("reset_all last frame");
    check_counters("reset_all last frame");
    note($sformatf("reset_all: %0d resets alone and together across the FIFO transfer of a row's last word (%0d such rows lost, the rest whole); every next frame is exact",
                   scenario, optional_rows_lost));
  endtask

  task automatic test_ppm();
    window_t window;
    rx_period = 0.9999;
    run_case("workload");
    note("ppm: workload case exact at rx_clk +100 ppm");
    rx_period = 1.0001;
    sink_mode = SINK_RANDOM;
    apply_settings(frame_settings(), 1'b1);
    clear_counters();
    send_frame(1, 12, 2);
    send_frame(1, 12, 2);
    wait_done("ppm -100 ppm");
    check_counters("ppm -100 ppm");
    note("ppm: two frames exact at rx_clk -100 ppm with random stalls of up to 16 cycles a row");

    // At -100 ppm a gap in the FIFO stream reaches a given word of a row only every few frames, so a
    // slower rx_clk, with its own period in each row, brings gaps to many word positions in one frame.
    void'(send_row(CODE_START_SHIELDED, 0));
    for (int r = 0; r < 16; r++) begin
      window = new_window(CODE_IMAGE, scene_row(2));
      window.period = 1.05 + 0.0213 * r;
      void'(send_window(window));
    end
    send_end();
    wait_done("ppm gaps");
    check_counters("ppm gaps");
    note("ppm: 16 rows exact with rx_clk 5% to 37% slow, which leaves gaps in the FIFO stream at many word positions");
  endtask

  // main
  int seed = 1;
  real watchdog_ns = 2.0e6;

  task automatic finish_bench();
    $display("SUMMARY test %s: %0d rows and %0d beats checked, %0d rows dropped by overrun, %0d optional rows lost, %0d stall cycles",
             test_name, rows_seen_total, beats_seen_total, rows_dropped_total, optional_rows_lost, stall_cycles);
    $display("SUMMARY test %s: %0d APB transfers, %0d with PSLVERR, %0d wait cycles, %0d resets, %0d APB cycles in reset",
             test_name, apb_transfers, apb_slverr_seen, apb_wait_cycles, resets_applied, apb_reset_cycles);
    $display("SUMMARY test %s: %0d STATUS reads, %0d of them while a row was surely in the block",
             test_name, idle_reads, idle_reads_judged);
    if (!log.done) begin
      log.done = 1'b1;
      if (log.errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL: test %s, %0d error(s)", test_name, log.errors);
    end
    $finish;
  endtask

  // One process per run, because Verilator builds each process as one function and a single
  // process holding every run takes minutes to compile.
  bit run_started = 1'b0;
  bit run_finished = 1'b0;

  initial begin : run_workload
    wait (run_started);
    if (test_name == "workload") begin
      test_workload();
      run_finished = 1'b1;
    end
  end

  initial begin : run_stalls
    wait (run_started);
    if (test_name == "stalls") begin
      test_stalls();
      run_finished = 1'b1;
    end
  end

  initial begin : run_overrun
    wait (run_started);
    if (test_name == "overrun") begin
      test_overrun();
      run_finished = 1'b1;
    end
  end

  initial begin : run_skew
    wait (run_started);
    if (test_name == "skew") begin
      test_skew();
      run_finished = 1'b1;
    end
  end

  initial begin : run_sync_errors
    wait (run_started);
    if (test_name == "sync_errors") begin
      test_sync_errors();
      run_finished = 1'b1;
    end
  end

  initial begin : run_pixels
    wait (run_started);
    if (test_name == "pixels") begin
      test_pixels();
      run_finished = 1'b1;
    end
  end

  initial begin : run_apb
    wait (run_started);
    if (test_name == "apb") begin
      test_apb();
      run_finished = 1'b1;
    end
  end

  initial begin : run_reset_rx
    wait (run_started);
    if (test_name == "reset_rx") begin
      test_reset_rx();
      run_finished = 1'b1;
    end
  end

  initial begin : run_reset_core
    wait (run_started);
    if (test_name == "reset_core") begin
      test_reset_core();
      run_finished = 1'b1;
    end
  end

  initial begin : run_reset_apb
    wait (run_started);
    if (test_name == "reset_apb") begin
      test_reset_apb();
      run_finished = 1'b1;
    end
  end

  initial begin : run_reset_all
    wait (run_started);
    if (test_name == "reset_all") begin
      test_reset_all();
      run_finished = 1'b1;
    end
  end

  initial begin : run_ppm
    wait (run_started);
    if (test_name == "ppm") begin
      test_ppm();
      run_finished = 1'b1;
    end
  end

  initial begin : watchdog
    wait (clocks_configured);
    #(watchdog_ns);
    if (!log.done) begin
      $display("ERROR at %0.3f ns: watchdog, test %s did not finish", $realtime, test_name);
      log.done = 1'b1;
      $display("BENCH FAIL: test %s, watchdog", test_name);
      $finish;
    end
  end

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", log.limit));
    void'($value$plusargs("period_ns=%f", core_period));
    stimulus = new(seed);
    log.test = test_name;
    core_phase = 0.05 + 0.9 * random_fraction();
    rx_phase = 0.05 + 0.9 * random_fraction();
    apb_phase = 0.5 + 9.0 * random_fraction();
    for (int c = 0; c < column_count; c++) ref_offset[c] = 0;
    ref_core_reset();
    ref_offsets_known = 1'b0;
    // about three times each run's own length
    case (test_name)
      "workload": watchdog_ns = 30.0e3;
      "stalls": watchdog_ns = 150.0e3;
      "overrun": watchdog_ns = 60.0e3;
      "skew": watchdog_ns = 60.0e3;
      "sync_errors": watchdog_ns = 130.0e3;
      "pixels": watchdog_ns = 100.0e3;
      "apb": watchdog_ns = 100.0e3;
      "reset_rx": watchdog_ns = 90.0e3;
      "reset_core": watchdog_ns = 85.0e3;
      "reset_apb": watchdog_ns = 60.0e3;
      "reset_all": watchdog_ns = 250.0e3;
      "ppm": watchdog_ns = 60.0e3;
      default: watchdog_ns = 10.0e3;
    endcase
    if (test_name == "reset_all") begin
      rx_rst_n = 1'b1;
      core_rst_n = 1'b1;
      apb_rst_n = 1'b1;
    end
    $display("BENCH test %s, seed %0d, core_clk %0.4f ns, first edges core %0.3f rx %0.3f apb %0.3f ns",
             test_name, seed, core_period, core_phase, rx_phase, apb_phase);
    clocks_configured = 1'b1;
    if (test_name != "reset_all") initial_reset();
    if (!(test_name inside {"workload", "stalls", "overrun", "skew", "sync_errors", "pixels", "apb", "reset_rx", "reset_core",
                            "reset_apb", "reset_all", "ppm"})) begin
      report_error($sformatf("unknown test %s", test_name));
    end
    run_started = 1'b1;
    wait (run_finished);
    finish_bench();
  end

endmodule
