// Sensor port: 16 lanes from the west pins to one FIFO entry a cycle in core_clk.
// Each lane captures its pins, looks for the preamble between rows and reports its code word. The window logic
// judges the 16 reports, and the deskew lines up the lanes so that word k of every lane is written together.
// The asynchronous FIFO carries the entries into core_clk.
module cce_sensor_port (
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic         rx_core_rst_n,
  input  logic [191:0] rx_data,
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic         fifo_valid,
  output logic [2:0]   fifo_tag,
  output logic [191:0] fifo_data,
  output logic         fifo_overflow
);

  // Lanes
  logic [191:0] capture;
  logic [15:0]  found;
  logic [79:0]  code_kind;

  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    cce_rx_lane u_lane (
      .clk       (rx_clk),
      .rst_n     (rx_rst_n),
      .pin       (rx_data[12*lane +: 12]),
      .capture   (capture[12*lane +: 12]),
      .found     (found[lane]),
      .code_kind (code_kind[5*lane +: 5])
    );
  end

  // Code window and deskew
  logic [15:0]  take;
  logic [1:0]   take_offset;
  logic [191:0] aligned;
  logic         entry_write;
  logic [194:0] entry;

  cce_rx_window u_window (
    .clk         (rx_clk),
    .rst_n       (rx_rst_n),
    .found       (found),
    .code_kind   (code_kind),
    .aligned     (aligned),
    .take        (take),
    .take_offset (take_offset),
    .entry_write (entry_write),
    .entry       (entry)
  );

  cce_rx_deskew u_deskew (
    .clk         (rx_clk),
    .capture     (capture),
    .take        (take),
    .take_offset (take_offset),
    .aligned     (aligned)
  );

  // Into core_clk
  logic [194:0] read_entry;

  cce_rx_fifo u_fifo (
    .write_clk   (rx_clk),
    .write_rst_n (rx_core_rst_n),
    .write       (entry_write),
    .write_entry (entry),
    .read_clk    (core_clk),
    .read_rst_n  (core_rst_n),
    .read_valid  (fifo_valid),
    .read_entry  (read_entry),
    .overflow    (fifo_overflow)
  );

  assign fifo_tag = read_entry[194:192];
  assign fifo_data = read_entry[191:0];

endmodule
