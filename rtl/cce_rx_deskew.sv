// Lane deskew: every lane lined up three words behind the first lane to send its code word
module cce_rx_deskew (
  input  logic         clk,
  input  logic [191:0] capture,
  input  logic [15:0]  take,
  input  logic [1:0]   take_offset,
  output logic [191:0] aligned
);

  // Four words per lane, the newest in capture
  logic [3:0][191:0] history;

  assign history[0] = capture;

  always_ff @(posedge clk) begin
    history[1] <= history[0];
    history[2] <= history[1];
    history[3] <= history[2];
  end

  // Tap per lane, set when the lane reports its code word
  logic [15:0][1:0] tap;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 16; lane++) begin
      if (take[lane]) begin
        tap[lane] <= 2'd3 - take_offset;
      end
    end
  end

  // Word k of every lane comes out together, a fixed time after the first code word
  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      case (tap[lane])
        2'd0: aligned[12*lane +: 12] = history[0][12*lane +: 12];
        2'd1: aligned[12*lane +: 12] = history[1][12*lane +: 12];
        2'd2: aligned[12*lane +: 12] = history[2][12*lane +: 12];
        default: aligned[12*lane +: 12] = history[3][12*lane +: 12];
      endcase
    end
  end

endmodule
