// Block with mutant 109: while IDLE reads 1 there is no open frame, and no row or write-back anywhere in the core
module mutant_109 (
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic [191:0] rx_data,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         out_ready,
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic [13:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata
);

  logic idle;
  logic frame_active;
  logic w_valid;
  logic w_abort;
  logic frame_end_mark;
  logic corr_busy;
  logic stat_busy;
  logic band_busy;
  logic table_waiting;

  lacebark_cce dut (
    .rx_clk                  (rx_clk),
    .rx_rst_n                (rx_rst_n),
    .rx_data                 (rx_data),
    .core_clk                (core_clk),
    .core_rst_n              (core_rst_n),
    .out_data                (),
    .out_valid               (),
    .out_ready               (out_ready),
    .out_row_start           (),
    .out_row_end             (),
    .out_frame_start         (),
    .out_frame_end           (),
    .out_row                 (),
    .apb_clk                 (apb_clk),
    .apb_rst_n               (apb_rst_n),
    .apb_paddr               (apb_paddr),
    .apb_psel                (apb_psel),
    .apb_penable             (apb_penable),
    .apb_pwrite              (apb_pwrite),
    .apb_pwdata              (apb_pwdata),
    .apb_prdata              (),
    .apb_pready              (),
    .apb_pslverr             (),
    .scan_en                 (1'b0),
    .scan_in                 (16'h0000),
    .scan_out                (),
    .idle                    (idle),
    .frame_active            (frame_active),
    .w_valid                 (w_valid),
    .w_abort                 (w_abort),
    .frame_end_mark          (frame_end_mark),
    .corr_busy               (corr_busy),
    .stat_busy               (stat_busy),
    .band_busy               (band_busy),
    .\u_corr.table_waiting   (table_waiting)
  );

  // Core reset for four cycles, through its synchronizer, then free
  logic [2:0] cycle = 3'd0;

  always @(posedge core_clk) begin
    if (cycle != 3'd4) cycle <= cycle + 3'd1;
  end

  // A table request taken in the cycle before is the only work allowed beside IDLE
  always @* begin
    if (cycle != 3'd4) assume (!core_rst_n);
    if (cycle == 3'd4 && idle) begin
      assert (!frame_active && !w_valid && !w_abort && !frame_end_mark && !stat_busy && !band_busy
              && (!corr_busy || table_waiting));
    end
  end

endmodule
