// East output stage: words from the row-buffer landing flops pass through a
// three-entry skid FIFO into a head register, and the median of their row is
// subtracted on the way from the head register into the output flops. Reads are
// issued against five credits, one for every word the FIFO, the head register
// and the output flops can hold. A credit comes back in the cycle after its beat,
// so that out_ready drives only the output hold and the FIFO pop.
module cce_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [255:0] landing0,
  input  logic [255:0] landing1,
  input  logic [255:0] landing2,
  input  logic         landing_valid,
  input  logic [2:0]   landing_buffer,
  input  logic         landing_first,
  input  logic         landing_last,

  input  logic         read_issue,
  output logic         credit_available,

  input  logic [38:0]  buffer_row,
  input  logic [2:0]   buffer_frame_start,
  input  logic [2:0]   buffer_frame_end,
  input  logic [47:0]  buffer_median,
  input  logic [2:0]   median_ready,
  output logic [2:0]   release_buffer,

  output logic         busy,
  output logic         ev_row_sent,

  output logic [255:0] out_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_row_start,
  output logic         out_row_end,
  output logic         out_frame_start,
  output logic         out_frame_end,
  output logic [12:0]  out_row
);

  localparam int DEPTH = 3;
  localparam logic [2:0] CREDITS = 3'd5;

  // Output group clock
  logic       group_clk;
  logic       group_enable;
  logic       group_busy;
  logic       beat_taken;

  assign group_enable = !rst_n | read_issue | landing_valid | group_busy | beat_taken;

  cce_clock_gate u_gate (
    .clk     (clk),
    .enable  (group_enable),
    .scan_en (scan_en),
    .gclk    (group_clk)
  );

  // Credits
  logic [2:0] credit_count;

  assign credit_available = (credit_count != 3'd0) | beat_taken;

  always_ff @(posedge group_clk) begin
    if (!rst_n) begin
      credit_count <= CREDITS;
      beat_taken <= 1'b0;
      ev_row_sent <= 1'b0;
    end else begin
      credit_count <= credit_count - 3'(read_issue) + 3'(beat_taken);
      beat_taken <= out_valid & out_ready;
      ev_row_sent <= out_valid & out_ready & out_row_end;
    end
  end

  // Read mux
  logic [257:0] incoming;
  logic [255:0] landing_word;

  assign landing_word = ({256{landing_buffer[0]}} & landing0)
                      | ({256{landing_buffer[1]}} & landing1)
                      | ({256{landing_buffer[2]}} & landing2);
  assign incoming = {landing_last, landing_first, landing_word};

  // Skid FIFO. Every landed word is written, and a word that goes straight on to
  // the head register is consumed in the same cycle, so the write side never
  // waits for out_ready.
  logic [DEPTH-1:0]        write_pointer;
  logic [DEPTH-1:0]        read_pointer;
  logic [1:0]              fifo_count;
  logic [DEPTH-1:0][257:0] entry_selected;
  logic [257:0]            fifo_word;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic [257:0] entry;

    cce_clock_gate u_gate (
      .clk     (clk),
      .enable  (landing_valid & write_pointer[i]),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= incoming;
    end

    assign entry_selected[i] = {258{read_pointer[i]}} & entry;
  end

  always_comb begin
    fifo_word = '0;
    for (int i = 0; i < DEPTH; i++) begin
      fifo_word = fifo_word | entry_selected[i];
    end
  end

  // Head register, ahead of the subtract so that no read mux sits on that path
  logic [257:0] head;
  logic         head_valid;
  logic         head_first;
  logic         head_last;
  logic [2:0]   out_buffer;
  logic         head_ready;
  logic         pop;
  logic         head_load;
  logic         word_waiting;
  logic         consume;

  assign head_first = head[256];
  assign head_last = head[257];
  assign head_ready = head_valid & (|(median_ready & out_buffer));

  assign pop = head_ready & (!out_valid | out_ready);
  assign head_load = !head_valid | pop;
  assign word_waiting = (fifo_count != 2'd0) | landing_valid;
  assign consume = head_load & word_waiting;

  always_ff @(posedge group_clk) begin
    if (head_load) begin
      head <= (fifo_count != 2'd0) ? fifo_word : incoming;
    end
  end

  always_ff @(posedge group_clk) begin
    if (!rst_n) begin
      write_pointer <= 3'b001;
      read_pointer <= 3'b001;
      fifo_count <= 2'd0;
      head_valid <= 1'b0;
      out_buffer <= 3'b001;
      release_buffer <= 3'b000;
      out_valid <= 1'b0;
    end else begin
      if (landing_valid) begin
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      end
      if (consume) begin
        read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
      end
      fifo_count <= fifo_count + 2'(landing_valid) - 2'(consume);
      if (head_load) begin
        head_valid <= word_waiting;
      end
      if (pop && head_last) begin
        out_buffer <= {out_buffer[1:0], out_buffer[2]};
      end
      release_buffer <= {3{pop & head_last}} & out_buffer;
      if (!out_valid || out_ready) begin
        out_valid <= head_ready;
      end
    end
  end

  // Median subtract and saturation
  logic [15:0]  median;
  logic [12:0]  row;
  logic [255:0] corrected;

  always_comb begin
    median = '0;
    row = '0;
    for (int k = 0; k < 3; k++) begin
      median = median | ({16{out_buffer[k]}} & buffer_median[16*k +: 16]);
      row = row | ({13{out_buffer[k]}} & buffer_row[13*k +: 13]);
    end
  end

  for (genvar j = 0; j < 16; j++) begin : g_pixel
    logic [16:0] difference;

    assign difference = {head[16*j+15], head[16*j +: 16]} - {median[15], median};
    assign corrected[16*j +: 16] = (difference[16] != difference[15])
                                 ? {difference[16], {15{!difference[16]}}}
                                 : difference[15:0];
  end

  // Output flops
  always_ff @(posedge group_clk) begin
    if (pop) begin
      out_data <= corrected;
    end
  end

  always_ff @(posedge group_clk) begin
    if (!rst_n) begin
      out_row_start <= 1'b0;
      out_row_end <= 1'b0;
      out_frame_start <= 1'b0;
      out_frame_end <= 1'b0;
      out_row <= 13'd0;
    end else if (pop) begin
      out_row_start <= head_first;
      out_row_end <= head_last;
      out_frame_start <= head_first & (|(buffer_frame_start & out_buffer));
      out_frame_end <= head_last & (|(buffer_frame_end & out_buffer));
      out_row <= row;
    end
  end

  assign group_busy = (fifo_count != 2'd0) | head_valid | out_valid;
  assign busy = group_busy;

endmodule
