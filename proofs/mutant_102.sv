// Mutant 102 against cce_output, landing word 2 equal wherever the original loads it: all outputs equal after reset
module mutant_102 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] landing0,
  input  logic [255:0] landing1,
  input  logic [255:0] landing2_original,
  input  logic [255:0] landing2_mutant,
  input  logic         landing_valid,
  input  logic [2:0]   landing_buffer,
  input  logic         landing_first,
  input  logic         landing_last,
  input  logic         read_issue,
  input  logic [38:0]  buffer_row,
  input  logic [2:0]   buffer_frame_start,
  input  logic [2:0]   buffer_frame_end,
  input  logic [47:0]  buffer_median,
  input  logic [2:0]   median_ready,
  input  logic         out_ready
);

  // Copy 0 is the original, copy 1 the mutant
  logic [23:0]  ports [2];
  logic [255:0] out_data [2];
  logic [2:0]   credit_count [2];
  logic         beat_taken [2];
  logic [2:0]   write_pointer [2];
  logic [2:0]   read_pointer [2];
  logic [1:0]   fifo_count [2];
  logic [257:0] head [2];
  logic         head_valid [2];
  logic [2:0]   out_buffer [2];
  logic [257:0] entry0 [2];
  logic [257:0] entry1 [2];
  logic [257:0] entry2 [2];

  cce_output original (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .landing0            (landing0),
    .landing1            (landing1),
    .landing2            (landing2_original),
    .landing_valid       (landing_valid),
    .landing_buffer      (landing_buffer),
    .landing_first       (landing_first),
    .landing_last        (landing_last),
    .read_issue          (read_issue),
    .credit_available    (ports[0][0]),
    .buffer_row          (buffer_row),
    .buffer_frame_start  (buffer_frame_start),
    .buffer_frame_end    (buffer_frame_end),
    .buffer_median       (buffer_median),
    .median_ready        (median_ready),
    .release_buffer      (ports[0][3:1]),
    .busy                (ports[0][4]),
    .ev_row_sent         (ports[0][5]),
    .out_data            (out_data[0]),
    .out_valid           (ports[0][6]),
    .out_ready           (out_ready),
    .out_row_start       (ports[0][7]),
    .out_row_end         (ports[0][8]),
    .out_frame_start     (ports[0][9]),
    .out_frame_end       (ports[0][10]),
    .out_row             (ports[0][23:11]),
    .credit_count        (credit_count[0]),
    .beat_taken          (beat_taken[0]),
    .write_pointer       (write_pointer[0]),
    .read_pointer        (read_pointer[0]),
    .fifo_count          (fifo_count[0]),
    .head                (head[0]),
    .head_valid          (head_valid[0]),
    .out_buffer          (out_buffer[0]),
    .\g_entry[0].entry   (entry0[0]),
    .\g_entry[1].entry   (entry1[0]),
    .\g_entry[2].entry   (entry2[0])
  );

  cce_output mutant (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .landing0            (landing0),
    .landing1            (landing1),
    .landing2            (landing2_mutant),
    .landing_valid       (landing_valid),
    .landing_buffer      (landing_buffer),
    .landing_first       (landing_first),
    .landing_last        (landing_last),
    .read_issue          (read_issue),
    .credit_available    (ports[1][0]),
    .buffer_row          (buffer_row),
    .buffer_frame_start  (buffer_frame_start),
    .buffer_frame_end    (buffer_frame_end),
    .buffer_median       (buffer_median),
    .median_ready        (median_ready),
    .release_buffer      (ports[1][3:1]),
    .busy                (ports[1][4]),
    .ev_row_sent         (ports[1][5]),
    .out_data            (out_data[1]),
    .out_valid           (ports[1][6]),
    .out_ready           (out_ready),
    .out_row_start       (ports[1][7]),
    .out_row_end         (ports[1][8]),
    .out_frame_start     (ports[1][9]),
    .out_frame_end       (ports[1][10]),
    .out_row             (ports[1][23:11]),
    .credit_count        (credit_count[1]),
    .beat_taken          (beat_taken[1]),
    .write_pointer       (write_pointer[1]),
    .read_pointer        (read_pointer[1]),
    .fifo_count          (fifo_count[1]),
    .head                (head[1]),
    .head_valid          (head_valid[1]),
    .out_buffer          (out_buffer[1]),
    .\g_entry[0].entry   (entry0[1]),
    .\g_entry[1].entry   (entry1[1]),
    .\g_entry[2].entry   (entry2[1])
  );

  logic [16:0] control [2];
  logic        control_equal;
  logic        entries_equal;
  logic        head_equal;

  assign control[0] = {credit_count[0], beat_taken[0], write_pointer[0], read_pointer[0], fifo_count[0], head_valid[0],
                       out_buffer[0]};
  assign control[1] = {credit_count[1], beat_taken[1], write_pointer[1], read_pointer[1], fifo_count[1], head_valid[1],
                       out_buffer[1]};
  assign control_equal = (ports[0] == ports[1]) && (control[0] == control[1]);
  assign entries_equal = {entry0[0], entry1[0], entry2[0]} == {entry0[1], entry1[1], entry2[1]};
  assign head_equal = !head_valid[0] || (head[0] == head[1]);

  // Both copies start from one arbitrary state, reset for the first two cycles
  logic [1:0] cycle = 2'd0;

  always @(posedge clk) begin
    if (cycle != 2'd2) cycle <= cycle + 2'd1;
  end

  // The mutant's landing flops load in every cycle, the original's only after a read of their buffer, which is
  // exactly when landing_valid and landing_buffer[2] are set in the next cycle
  always @* begin
    if (cycle != 2'd2) assume (!rst_n);
`ifndef VISIBLE
    if (landing_valid && landing_buffer[2]) assume (landing2_original == landing2_mutant);
`endif
    if (cycle == 2'd0) assume (control_equal && entries_equal && head[0] == head[1] && out_data[0] == out_data[1]);
    if (cycle == 2'd2) begin
`ifdef DATA
      assume (control_equal && entries_equal && head_equal);
      assert (out_data[0] == out_data[1]);
`else
      assert (control_equal && entries_equal && head_equal);
`endif
    end
  end

endmodule
