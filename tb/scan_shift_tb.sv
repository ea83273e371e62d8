`timescale 1ns/1ps

// Scan shift through every chain of the gate netlist
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 4096;

  logic clk;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  int length [CHAINS];
  int inverted [CHAINS];
  int cycles;
  int seed;
  logic [31:0] state;
  logic [CHAINS-1:0] applied [MAX_CYCLES];
  logic [CHAINS-1:0] observed [MAX_CYCLES];

  // Shift mode: resets inactive, scan_en high, every clock on the same 100 MHz wave
  lacebark_cce dut (
    .rx_clk          (clk),
    .rx_rst_n        (1'b1),
    .rx_data         (192'd0),
    .core_clk        (clk),
    .core_rst_n      (1'b1),
    .out_data        (),
    .out_valid       (),
    .out_ready       (1'b0),
    .out_row_start   (),
    .out_row_end     (),
    .out_frame_start (),
    .out_frame_end   (),
    .out_row         (),
    .apb_clk         (clk),
    .apb_rst_n       (1'b1),
    .apb_paddr       (14'd0),
    .apb_psel        (1'b0),
    .apb_penable     (1'b0),
    .apb_pwrite      (1'b0),
    .apb_pwdata      (32'd0),
    .apb_prdata      (),
    .apb_pready      (),
    .apb_pslverr     (),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // The clock leaves X only after time zero, so that every clock gate's
  // latch sees it fall and opens before the first rising edge.
  initial begin
    #1;
    clk = 1'b0;
    forever begin
      #5;
      clk = ~clk;
    end
  end

  // Settings
  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", k), value)) begin
        $fatal(1, "no length given for chain %0d", k);
      end
      length[k] = value;
      if (!$value$plusargs($sformatf("inverted%0d=%%d", k), value)) begin
        $fatal(1, "no inversion given for chain %0d", k);
      end
      inverted[k] = value;
    end
    if (!$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $fatal(1, "cycles missing or over %0d", MAX_CYCLES);
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    state = seed | 1;

    // Shift
    // A new bit goes in 1 ns after each falling edge and scan_out is read
    // 1 ns before the next one, so neither meets a clock edge.
    scan_in = '0;
    #2;
    for (int i = 0; i < cycles; i++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      // A bit changes with a chance of one in four, which cuts the activity of
      // the logic behind the flops and so the run time by about a third.
      scan_in = scan_in ^ (state[15:0] & state[31:16]);
      applied[i] = scan_in;
      #8;
      observed[i] = scan_out;
      #2;
    end

    // Compare
    // Bit i enters at rising edge i, so a chain of L flops shows it on
    // scan_out from rising edge i + L - 1, inverted as often as the chain inverts.
    for (int k = 0; k < CHAINS; k++) begin
      int compared;
      int wrong;
      int unknown;
      compared = 0;
      wrong = 0;
      unknown = 0;
      for (int j = length[k] - 1; j < cycles; j++) begin
        logic seen;
        logic expected;
        // Icarus gives $isunknown of a bit of an array word as 1 whatever
        // its value, so the bit is copied out and compared with 0 and 1.
        seen = observed[j][k];
        expected = applied[j - length[k] + 1][k] ^ inverted[k][0];
        compared++;
        if (seen !== 1'b0 && seen !== 1'b1) begin
          unknown++;
        end else if (seen !== expected) begin
          wrong++;
        end
      end
      $display("chain %0d length %0d compared %0d wrong %0d unknown %0d", k, length[k], compared, wrong, unknown);
    end
    $finish;
  end

endmodule
