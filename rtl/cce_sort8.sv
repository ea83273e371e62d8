// Eight unsigned keys sorted ascending, key 0 of out_keys the lowest.
// We use Batcher's odd-even merge network of 19 comparators in six levels and
// register it after every level, so a result leaves six cycles after its keys
// and a new set can enter every cycle. Two levels a cycle left no margin after
// placement. The clock stops while the network is empty.
module cce_sort8 #(
  parameter int WIDTH = 17
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic [8*WIDTH-1:0] in_keys,
  output logic               out_valid,
  output logic [8*WIDTH-1:0] out_keys
);

  function automatic logic [8*WIDTH-1:0] exchange(
    input logic [8*WIDTH-1:0] keys,
    input int                 low,
    input int                 high
  );
    logic [8*WIDTH-1:0] result;
    logic [WIDTH-1:0]   low_key;
    logic [WIDTH-1:0]   high_key;
    result = keys;
    low_key = keys[WIDTH * low +: WIDTH];
    high_key = keys[WIDTH * high +: WIDTH];
    if (low_key > high_key) begin
      result[WIDTH * low +: WIDTH] = high_key;
      result[WIDTH * high +: WIDTH] = low_key;
    end
    return result;
  endfunction

  // One level of the network for each pipeline stage
  function automatic logic [8*WIDTH-1:0] network_level(
    input logic [8*WIDTH-1:0] keys,
    input int                 level
  );
    logic [8*WIDTH-1:0] work;
    work = keys;
    case (level)
      0: begin
        work = exchange(work, 0, 1);
        work = exchange(work, 2, 3);
        work = exchange(work, 4, 5);
        work = exchange(work, 6, 7);
      end
      1: begin
        work = exchange(work, 0, 2);
        work = exchange(work, 1, 3);
        work = exchange(work, 4, 6);
        work = exchange(work, 5, 7);
      end
      2: begin
        work = exchange(work, 1, 2);
        work = exchange(work, 5, 6);
      end
      3: begin
        work = exchange(work, 0, 4);
        work = exchange(work, 1, 5);
        work = exchange(work, 2, 6);
        work = exchange(work, 3, 7);
      end
      4: begin
        work = exchange(work, 2, 4);
        work = exchange(work, 3, 5);
      end
      5: begin
        work = exchange(work, 1, 2);
        work = exchange(work, 3, 4);
        work = exchange(work, 5, 6);
      end
    endcase
    return work;
  endfunction

  // Network clock
  logic [5:0] stage_valid;
  logic       network_enable;
  logic       network_clk;

  assign network_enable = in_valid | (|stage_valid) | !rst_n;

  cce_clock_gate u_gate (
    .clk     (clk),
    .enable  (network_enable),
    .scan_en (scan_en),
    .gclk    (network_clk)
  );

  always_ff @(posedge network_clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[4:0], in_valid};
    end
  end

  // Stage registers, one set a level
  for (genvar s = 0; s < 6; s++) begin : g_stage
    logic [8*WIDTH-1:0] keys;

    if (s == 0) begin : g_first
      always_ff @(posedge network_clk) begin
        keys <= network_level(in_keys, 0);
      end
    end else begin : g_next
      always_ff @(posedge network_clk) begin
        keys <= network_level(g_stage[s - 1].keys, s);
      end
    end
  end

  assign out_valid = stage_valid[5];
  assign out_keys = g_stage[5].keys;

endmodule
