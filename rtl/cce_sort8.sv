// Eight unsigned keys sorted ascending, key 0 of out_keys the lowest.
// We use Batcher's odd-even merge network of 19 comparators in six levels and
// register it after every second level, so a result leaves three cycles after
// its keys and a new set can enter every cycle. The clock stops while the
// network is empty.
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

  // Two levels of the network for each pipeline stage
  function automatic logic [8*WIDTH-1:0] network_stage(
    input logic [8*WIDTH-1:0] keys,
    input int                 stage
  );
    logic [8*WIDTH-1:0] work;
    work = keys;
    case (stage)
      0: begin
        work = exchange(work, 0, 1);
        work = exchange(work, 2, 3);
        work = exchange(work, 4, 5);
        work = exchange(work, 6, 7);

        work = exchange(work, 0, 2);
        work = exchange(work, 1, 3);
        work = exchange(work, 4, 6);
        work = exchange(work, 5, 7);
      end
      1: begin
        work = exchange(work, 1, 2);
        work = exchange(work, 5, 6);

        work = exchange(work, 0, 4);
        work = exchange(work, 1, 5);
        work = exchange(work, 2, 6);
        work = exchange(work, 3, 7);
      end
      2: begin
        work = exchange(work, 2, 4);
        work = exchange(work, 3, 5);

        work = exchange(work, 1, 2);
        work = exchange(work, 3, 4);
        work = exchange(work, 5, 6);
      end
    endcase
    return work;
  endfunction

  // Network clock
  logic [2:0] stage_valid;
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
      stage_valid <= {stage_valid[1:0], in_valid};
    end
  end

  // Stage registers
  logic [8*WIDTH-1:0] stage_keys [1:3];

  always_ff @(posedge network_clk) begin
    stage_keys[1] <= network_stage(in_keys, 0);
  end

  for (genvar s = 1; s < 3; s++) begin : g_stage
    always_ff @(posedge network_clk) begin
      stage_keys[s + 1] <= network_stage(stage_keys[s], s);
    end
  end

  assign out_valid = stage_valid[2];
  assign out_keys = stage_keys[3];

endmodule
