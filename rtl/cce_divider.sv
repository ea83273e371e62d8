// Segment mean: sum / count rounded to nearest, ties away from zero.
// The start cycle folds the sign and half the count into a non-negative
// dividend, then a restoring divider retires two quotient bits a cycle and the
// last bit in the cycle that done is asserted. A negative mean is formed as the
// complement of the quotient, so no carry chain follows the division.
module cce_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [23:0] sum,
  input  logic [7:0]  count,
  output logic        done,
  output logic [15:0] mean,
  output logic        nonempty,
  output logic        busy
);

  function automatic logic [7:0] restore_row(
    input logic [6:0] partial,
    input logic       next_bit,
    input logic [7:0] divisor
  );
    // Bit 7 of the difference is zero whenever the row subtracts
    /* verilator lint_off UNUSEDSIGNAL */
    logic [8:0] trial;
    /* verilator lint_on UNUSEDSIGNAL */
    trial = {1'b0, partial, next_bit} - {1'b0, divisor};
    if (trial[8]) begin
      return {1'b0, partial[5:0], next_bit};
    end
    return {1'b1, trial[6:0]};
  endfunction

  // Divider clock
  logic       active;
  logic [2:0] step;
  logic       divider_enable;
  logic       divider_clk;

  assign divider_enable = start | active | !rst_n;

  cce_clock_gate u_gate (
    .clk     (clk),
    .enable  (divider_enable),
    .scan_en (scan_en),
    .gclk    (divider_clk)
  );

  // Dividend with rounding
  // A sum of count 16-bit values keeps |sum| <= 2^22 and |mean| <= 2^15, so
  // a 23-bit dividend and 15 quotient bits are enough. For a negative sum we
  // divide |sum| - ceil(count/2) and complement the quotient, which equals
  // -round(|sum| / count). That dividend is negative only when the rounded
  // mean is zero.
  logic              negative_sum;
  logic [7:0]        count_ceil_half;
  logic signed [8:0] round_term;
  logic [22:0]       dividend;

  assign negative_sum = sum[23];
  assign count_ceil_half = {1'b0, count[7:1]} + {7'b0, count[0]};
  assign round_term = negative_sum ? -$signed({1'b0, count_ceil_half}) : $signed({2'b00, count[7:1]});
  assign dividend = (sum[22:0] ^ {23{negative_sum}}) + {{14{round_term[8]}}, round_term} + {22'b0, negative_sum};

  // Quotient bits
  logic [6:0]  remainder;
  logic [14:0] shift;
  logic [7:0]  divisor;
  logic        negative;
  logic        force_zero;
  logic [7:0]  row_upper;
  logic [7:0]  row_lower;

  assign row_upper = restore_row(remainder, shift[14], divisor);
  assign row_lower = restore_row(row_upper[6:0], shift[13], divisor);

  always_ff @(posedge divider_clk) begin
    if (start) begin
      remainder <= dividend[21:15];
      shift <= dividend[14:0];
      divisor <= count;
      negative <= negative_sum;
      force_zero <= dividend[22] | (count == 8'd0);
      nonempty <= count != 8'd0;
    end else begin
      remainder <= row_lower[6:0];
      shift <= {shift[12:0], row_upper[7], row_lower[7]};
    end
  end

  // Sequencing
  always_ff @(posedge divider_clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      step <= 3'd0;
    end else if (start) begin
      active <= 1'b1;
      step <= 3'd0;
    end else if (done) begin
      active <= 1'b0;
    end else begin
      step <= step + 3'd1;
    end
  end

  assign done = active & (step == 3'd7);
  assign busy = active;

  // Result, with the last quotient bit from the upper row of the done cycle
  logic [14:0] quotient;

  assign quotient = {shift[13:0], row_upper[7]};
  assign mean = force_zero ? 16'd0 : {negative, quotient ^ {15{negative}}};

endmodule
