`timescale 1ns/1fs

// Correction arithmetic for the testbench's own stimulus
package lacebark_cce_ref_pkg;

  typedef struct {
    int hit_threshold;
    int clip_limit;
    int shielded_shift;
    int image_shift;
    bit update_enable;
    bit banding_enable;
    int frame_timeout;
  } settings_t;

  function automatic int clamp(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic int to_signed16(int value);
    logic signed [15:0] narrow;
    narrow = value[15:0];
    return int'(narrow);
  endfunction

  function automatic int reverse_bits(int value, int width);
    int result;
    result = 0;
    for (int i = 0; i < width; i++) begin
      if (value[i]) result = result | (1 << (width - 1 - i));
    end
    return result;
  endfunction

  // d = 16 p - o, with o taken as a 17-bit signed value
  function automatic int difference(int pixel, int offset);
    return 16 * pixel - offset;
  endfunction

  function automatic int corrected(int pixel, int offset);
    return difference(pixel, offset) >>> 1;
  endfunction

  function automatic int updated_offset(int pixel, int offset, int shift, int row_sequence, int clip);
    int step;
    step = (difference(pixel, offset) + reverse_bits(row_sequence, shift)) >>> shift;
    step = clamp(step, -clip, clip);
    return clamp(offset + step, 0, 65535);
  endfunction

  // middle half of the non-hits of one trim group of eight pixels
  function automatic void middle_half(input int values [8], input bit hits [8], output int sum, output int count);
    int sorted [8];
    int n;
    int key;
    int k;
    n = 0;
    for (int j = 0; j < 8; j++) begin
      if (!hits[j]) begin
        sorted[n] = values[j];
        n++;
      end
    end
    for (int i = 1; i < n; i++) begin
      key = sorted[i];
      k = i - 1;
      while (k >= 0 && sorted[k] > key) begin
        sorted[k + 1] = sorted[k];
        k--;
      end
      sorted[k + 1] = key;
    end
    count = n / 2;
    sum = 0;
    for (int i = 0; i < count; i++) sum += sorted[(n - count) / 2 + i];
  endfunction

  // nearest, ties away from zero
  function automatic int segment_mean(int sum, int count);
    int magnitude;
    int quotient;
    magnitude = (sum < 0) ? -sum : sum;
    quotient = (2 * magnitude + count) / (2 * count);
    return (sum < 0) ? -quotient : quotient;
  endfunction

  function automatic int row_median(input int means [16], input bit nonempty [16], output bit empty);
    int sorted [16];
    int m;
    int key;
    int k;
    m = 0;
    for (int s = 0; s < 16; s++) begin
      if (nonempty[s]) begin
        sorted[m] = means[s];
        m++;
      end
    end
    empty = (m == 0);
    if (m == 0) return 0;
    for (int i = 1; i < m; i++) begin
      key = sorted[i];
      k = i - 1;
      while (k >= 0 && sorted[k] > key) begin
        sorted[k + 1] = sorted[k];
        k--;
      end
      sorted[k + 1] = key;
    end
    return (sorted[(m - 1) / 2] + sorted[m / 2]) >>> 1;
  endfunction

  function automatic int output_pixel(int value, int median);
    return clamp(value - median, -32768, 32767);
  endfunction

  // Random numbers and scene rows for the bench's own stimulus. A class keeps Verilator from copying
  // these loops into every caller.
  class stimulus_source;
    int unsigned state;
    int column [4096];
    int pixels [4096];
    logic [191:0] words [256];

    function new(int seed);
      state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
      if (state == 0) state = 1;
      for (int c = 0; c < 4096; c++) column[c] = below(41);
    endfunction

    // xorshift, so that a seed gives the same stimulus in every simulator
    function int unsigned word();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int below(int limit);
      int unsigned range;
      range = limit;
      return int'(word() % range);
    endfunction

    function real fraction();
      return real'(below(1000)) / 1000.0;
    endfunction

    function logic [47:0] skew(int maximum);
      logic [47:0] result;
      for (int lane = 0; lane < 16; lane++) result[3 * lane +: 3] = 3'(below(maximum + 1));
      return result;
    endfunction

    // Dark level, column pattern, row banding and a few hits. No value reaches 0xFFF, so no row
    // data looks like a preamble to a lane that searches in it.
    function void scene_row(int hits);
      int band;
      band = below(41) - 20;
      for (int c = 0; c < 4096; c++) pixels[c] = 100 + column[c] + band + below(4);
      for (int h = 0; h < hits; h++) pixels[below(4096)] = 1500 + below(1000);
      pack();
    endfunction

    function void flat_row(int value);
      for (int c = 0; c < 4096; c++) pixels[c] = value + below(4);
      pack();
    endfunction

    function void pack();
      for (int k = 0; k < 256; k++) begin
        for (int lane = 0; lane < 16; lane++) words[k][12 * lane +: 12] = 12'(pixels[16 * k + lane]);
      end
    endfunction
  endclass

  // Error count and the end of a failing run, kept in a class so each check calls it rather than a copy
  class bench_log;
    int errors = 0;
    int limit = 1;
    bit done = 1'b0;
    string test = "";

    function void error(string text);
      if (done) return;
      errors++;
      $display("ERROR at %0.3f ns: %s", $realtime, text);
      if (errors >= limit) begin
        done = 1'b1;
        $display("BENCH FAIL: test %s, %0d error(s)", test, errors);
        $finish;
      end
    endfunction
  endclass

endpackage
