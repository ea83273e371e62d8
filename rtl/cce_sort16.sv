// Sixteen unsigned keys sorted ascending, key 0 of out_keys the lowest.
// We use the 60-comparator network of ten levels, one level a cycle, so a result
// leaves ten cycles after its keys. Two levels a cycle left no margin after
// placement. With STEPPED = 0 every level has its own registers and a new set of
// keys can enter every cycle. With STEPPED = 1 one set of registers takes the
// keys through the ten levels in turn, which serves the median of a row, and
// keys that enter before the result has left restart the sort. The clock stops
// while the network is empty.
module cce_sort16 #(
  parameter int WIDTH = 17,
  parameter bit STEPPED = 1'b0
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

  // One level of the network for each pipeline stage
  function automatic logic [16*WIDTH-1:0] network_level(
    input logic [16*WIDTH-1:0] keys,
    input int                  level
  );
    logic [16*WIDTH-1:0] work;
    work = keys;
    case (level)
      0: begin
        work = exchange(work, 0, 13);
        work = exchange(work, 1, 12);
        work = exchange(work, 2, 15);
        work = exchange(work, 3, 14);
        work = exchange(work, 4, 8);
        work = exchange(work, 5, 6);
        work = exchange(work, 7, 11);
        work = exchange(work, 9, 10);
      end
      1: begin
        work = exchange(work, 0, 5);
        work = exchange(work, 1, 7);
        work = exchange(work, 2, 9);
        work = exchange(work, 3, 4);
        work = exchange(work, 6, 13);
        work = exchange(work, 8, 14);
        work = exchange(work, 10, 15);
        work = exchange(work, 11, 12);
      end
      2: begin
        work = exchange(work, 0, 1);
        work = exchange(work, 2, 3);
        work = exchange(work, 4, 5);
        work = exchange(work, 6, 8);
        work = exchange(work, 7, 9);
        work = exchange(work, 10, 11);
        work = exchange(work, 12, 13);
        work = exchange(work, 14, 15);
      end
      3: begin
        work = exchange(work, 0, 2);
        work = exchange(work, 1, 3);
        work = exchange(work, 4, 10);
        work = exchange(work, 5, 11);
        work = exchange(work, 6, 7);
        work = exchange(work, 8, 9);
        work = exchange(work, 12, 14);
        work = exchange(work, 13, 15);
      end
      4: begin
        work = exchange(work, 1, 2);
        work = exchange(work, 3, 12);
        work = exchange(work, 4, 6);
        work = exchange(work, 5, 7);
        work = exchange(work, 8, 10);
        work = exchange(work, 9, 11);
        work = exchange(work, 13, 14);
      end
      5: begin
        work = exchange(work, 1, 4);
        work = exchange(work, 2, 6);
        work = exchange(work, 5, 8);
        work = exchange(work, 7, 10);
        work = exchange(work, 9, 13);
        work = exchange(work, 11, 14);
      end
      6: begin
        work = exchange(work, 2, 4);
        work = exchange(work, 3, 6);
        work = exchange(work, 9, 12);
        work = exchange(work, 11, 13);
      end
      7: begin
        work = exchange(work, 3, 5);
        work = exchange(work, 6, 8);
        work = exchange(work, 7, 9);
        work = exchange(work, 10, 12);
      end
      8: begin
        work = exchange(work, 3, 4);
        work = exchange(work, 5, 6);
        work = exchange(work, 7, 8);
        work = exchange(work, 9, 10);
        work = exchange(work, 11, 12);
      end
      9: begin
        work = exchange(work, 6, 7);
        work = exchange(work, 8, 9);
      end
    endcase
    return work;
  endfunction

  // Network clock
  logic [9:0] stage_valid;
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
    end else if (STEPPED && in_valid) begin
      stage_valid <= 10'd1;
    end else begin
      stage_valid <= {stage_valid[8:0], in_valid};
    end
  end

  assign out_valid = stage_valid[9];

  if (STEPPED) begin : g_stepped
    // One register set, the level chosen by the position of the valid bit
    logic [16*WIDTH-1:0] keys;
    logic [16*WIDTH-1:0] next_keys;

    always_comb begin
      next_keys = {16*WIDTH{in_valid}} & network_level(in_keys, 0);
      for (int s = 1; s < 10; s++) begin
        next_keys = next_keys | ({16*WIDTH{stage_valid[s - 1] & !in_valid}} & network_level(keys, s));
      end
    end

    always_ff @(posedge network_clk) begin
      keys <= next_keys;
    end

    assign out_keys = keys;
  end else begin : g_pipelined
    // Stage registers, one set a level
    for (genvar s = 0; s < 10; s++) begin : g_stage
      logic [16*WIDTH-1:0] keys;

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

    assign out_keys = g_stage[9].keys;
  end

endmodule
