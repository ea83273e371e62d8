// Sixteen unsigned keys sorted ascending, key 0 of out_keys the lowest.
// We use the 60-comparator network of ten levels and register it after every
// second level, so a result leaves five cycles after its keys and a new set of
// keys can enter every cycle. The network's clock stops while it is empty.
module cce_sort16 #(
  parameter int WIDTH = 17
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                in_valid,
  input  logic [16*WIDTH-1:0] in_keys,
  output logic                out_valid,
  output logic [16*WIDTH-1:0] out_keys
);

  function automatic logic [16*WIDTH-1:0] exchange(
    input logic [16*WIDTH-1:0] keys,
    input int                  low,
    input int                  high
  );
    logic [16*WIDTH-1:0] result;
    logic [WIDTH-1:0]    low_key;
    logic [WIDTH-1:0]    high_key;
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
  function automatic logic [16*WIDTH-1:0] network_stage(
    input logic [16*WIDTH-1:0] keys,
    input int                  stage
  );
    logic [16*WIDTH-1:0] work;
    work = keys;
    case (stage)
      0: begin
        work = exchange(work, 0, 13);
        work = exchange(work, 1, 12);
        work = exchange(work, 2, 15);
        work = exchange(work, 3, 14);
        work = exchange(work, 4, 8);
        work = exchange(work, 5, 6);
        work = exchange(work, 7, 11);
        work = exchange(work, 9, 10);

        work = exchange(work, 0, 5);
        work = exchange(work, 1, 7);
        work = exchange(work, 2, 9);
        work = exchange(work, 3, 4);
        work = exchange(work, 6, 13);
        work = exchange(work, 8, 14);
        work = exchange(work, 10, 15);
        work = exchange(work, 11, 12);
      end
      1: begin
        work = exchange(work, 0, 1);
        work = exchange(work, 2, 3);
        work = exchange(work, 4, 5);
        work = exchange(work, 6, 8);
        work = exchange(work, 7, 9);
        work = exchange(work, 10, 11);
        work = exchange(work, 12, 13);
        work = exchange(work, 14, 15);

        work = exchange(work, 0, 2);
        work = exchange(work, 1, 3);
        work = exchange(work, 4, 10);
        work = exchange(work, 5, 11);
        work = exchange(work, 6, 7);
        work = exchange(work, 8, 9);
        work = exchange(work, 12, 14);
        work = exchange(work, 13, 15);
      end
      2: begin
        work = exchange(work, 1, 2);
        work = exchange(work, 3, 12);
        work = exchange(work, 4, 6);
        work = exchange(work, 5, 7);
        work = exchange(work, 8, 10);
        work = exchange(work, 9, 11);
        work = exchange(work, 13, 14);

        work = exchange(work, 1, 4);
        work = exchange(work, 2, 6);
        work = exchange(work, 5, 8);
        work = exchange(work, 7, 10);
        work = exchange(work, 9, 13);
        work = exchange(work, 11, 14);
      end
      3: begin
        work = exchange(work, 2, 4);
        work = exchange(work, 3, 6);
        work = exchange(work, 9, 12);
        work = exchange(work, 11, 13);

        work = exchange(work, 3, 5);
        work = exchange(work, 6, 8);
        work = exchange(work, 7, 9);
        work = exchange(work, 10, 12);
      end
      4: begin
        work = exchange(work, 3, 4);
        work = exchange(work, 5, 6);
        work = exchange(work, 7, 8);
        work = exchange(work, 9, 10);
        work = exchange(work, 11, 12);

        work = exchange(work, 6, 7);
        work = exchange(work, 8, 9);
      end
    endcase
    return work;
  endfunction

  // Network clock
  logic [4:0] stage_valid;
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
      stage_valid <= {stage_valid[3:0], in_valid};
    end
  end

  // Stage registers
  logic [16*WIDTH-1:0] stage_keys [1:5];

  always_ff @(posedge network_clk) begin
    stage_keys[1] <= network_stage(in_keys, 0);
  end

  for (genvar s = 1; s < 5; s++) begin : g_stage
    always_ff @(posedge network_clk) begin
      stage_keys[s + 1] <= network_stage(stage_keys[s], s);
    end
  end

  assign out_valid = stage_valid[4];
  assign out_keys = stage_keys[5];

endmodule
