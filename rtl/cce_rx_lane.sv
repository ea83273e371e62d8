// One sensor lane: pin capture, preamble search and code word class
module cce_rx_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [11:0] pin,
  output logic [11:0] capture,
  output logic        found,
  output logic [4:0]  code_kind
);

  // The pins go straight into these flops, because the input budget leaves no room for logic ahead of them.
  always_ff @(posedge clk) begin
    capture <= pin;
  end

  // Preamble 0xFFF, 0x000, 0x000, one stage per word, so found is set while the word after it is in capture
  logic       word_ones;
  logic       word_zero;
  logic [1:0] preamble;

  assign word_ones = &capture;
  assign word_zero = ~|capture;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      preamble <= 2'b00;
      found <= 1'b0;
    end else begin
      preamble[0] <= word_ones;
      preamble[1] <= preamble[0] & word_zero;
      found <= preamble[1] & word_zero;
    end
  end

  // Code word classes (0x800, 0x900, 0xA00, 0xC00, 0xD00), qualified by found
  assign code_kind[0] = capture == 12'h800;
  assign code_kind[1] = capture == 12'h900;
  assign code_kind[2] = capture == 12'hA00;
  assign code_kind[3] = capture == 12'hC00;
  assign code_kind[4] = capture == 12'hD00;

endmodule
