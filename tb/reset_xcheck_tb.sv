// Four-state reset check of the gate netlist: no control output unknown after reset
`timescale 1ps / 1ps

module reset_xcheck_tb;

  logic         rx_clk = 1'b0;
  logic         rx_rst_n = 1'b1;
  logic [191:0] rx_data = '0;
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic [255:0] out_data;
  logic         out_valid;
  logic         out_ready = 1'b0;
  logic         out_row_start;
  logic         out_row_end;
  logic         out_frame_start;
  logic         out_frame_end;
  logic [12:0]  out_row;
  logic         apb_clk = 1'b0;
  logic         apb_rst_n = 1'b1;
  logic [13:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  lacebark_cce dut (.*);

  // Clocks at their own phases, since the three domains are asynchronous
  initial begin
    #311;
    forever #500 core_clk = ~core_clk;
  end

  initial begin
    #97;
    forever #500 rx_clk = ~rx_clk;
  end

  initial begin
    #1234;
    forever #5000 apb_clk = ~apb_clk;
  end

  // Control outputs by the reset that clears them. The rx domain drives no
  // port, so rx_rst_n alone clears none of them.
  localparam int CORE = 1;
  localparam int APB = 2;

  function automatic string unknown_outputs(input int domains);
    string names = "";
    if ((domains & CORE) != 0) begin
      if ($isunknown(out_valid)) names = {names, " out_valid"};
      if ($isunknown(out_row_start)) names = {names, " out_row_start"};
      if ($isunknown(out_row_end)) names = {names, " out_row_end"};
      if ($isunknown(out_frame_start)) names = {names, " out_frame_start"};
      if ($isunknown(out_frame_end)) names = {names, " out_frame_end"};
    end
    if ((domains & APB) != 0) begin
      if ($isunknown(apb_pready)) names = {names, " apb_pready"};
      if ($isunknown(apb_pslverr)) names = {names, " apb_pslverr"};
    end
    return names;
  endfunction

  function automatic string domain_names(input int domains);
    string names = "";
    if ((domains & CORE) != 0) names = {names, " core"};
    if ((domains & APB) != 0) names = {names, " apb"};
    if (names == "") names = " none";
    return names;
  endfunction

  longint reset_ps = 40000;
  longint window_ps = 300000;
  int failures = 0;
  int steps = 0;

  // One reset step: assert the pins, hold them for the minimum length, then
  // sample the outputs of the checked domains on every core_clk falling edge
  // of the window after the release.
  task automatic apply(input string label, input logic rx, input logic core, input logic apb, input int domains);
    string seen = "";
    string now;
    #123;
    if (rx) rx_rst_n = 1'b0;
    if (core) core_rst_n = 1'b0;
    if (apb) apb_rst_n = 1'b0;
    #(reset_ps);
    rx_rst_n = 1'b1;
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    fork
      begin
        forever begin
          @(negedge core_clk);
          now = unknown_outputs(domains);
          if (now != "" && seen == "") begin
            $display("  %s: first unknown at %0t ps:%s", label, $time, now);
          end
          if (now != "") seen = now;
        end
      end
      #(window_ps);
    join_any
    disable fork;
    steps++;
    if (seen == "") begin
      $display("STEP %0d | %s | checked%s | unknown none | pass", steps, label, domain_names(domains));
    end else begin
      failures++;
      $display("STEP %0d | %s | checked%s | unknown%s | FAIL", steps, label, domain_names(domains), seen);
    end
    now = unknown_outputs(CORE | APB);
    if (now == "") now = " none";
    $display("  control outputs unknown after %s:%s", label, now);
    $display("  data outputs unknown: out_row %0d, apb_prdata %0d, out_data %0d",
             $isunknown(out_row), $isunknown(apb_prdata), $isunknown(out_data));
  endtask

  string order = "alone";

  initial begin
    void'($value$plusargs("reset_ps=%d", reset_ps));
    void'($value$plusargs("window_ps=%d", window_ps));
    void'($value$plusargs("order=%s", order));
    $display("reset %0d ps, window %0d ps, order %s, out_ready low", reset_ps, window_ps, order);
    #2000;
    if (order == "alone") begin
      // From the unknown start, each reset clears its own domain's outputs,
      // and the outputs of domains already cleared stay known.
      apply("rx_rst_n alone", 1, 0, 0, 0);
      apply("core_rst_n alone", 0, 1, 0, CORE);
      apply("apb_rst_n alone", 0, 0, 1, CORE | APB);
      // Every domain is known now, so no reset alone may lose an output.
      apply("rx_rst_n alone again", 1, 0, 0, CORE | APB);
      apply("core_rst_n alone again", 0, 1, 0, CORE | APB);
      apply("apb_rst_n alone again", 0, 0, 1, CORE | APB);
      apply("all resets together", 1, 1, 1, CORE | APB);
    end else begin
      apply("all resets together from unknown", 1, 1, 1, CORE | APB);
    end
    $display("DONE %0d steps, %0d failed", steps, failures);
    $finish;
  end

endmodule
