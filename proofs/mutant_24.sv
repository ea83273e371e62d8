// Block without a mutant: IDLE is held off by another term whenever mutant 24 drops one of row banding's busy terms
module mutant_24 (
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

  logic         rst_n;
  logic         open_next;
  logic         emit;
  logic         abort;
  logic         mark;
  logic         sending;
  logic         recent;
  logic         corr_busy;
  logic         stat_busy;
  logic         writing;
  logic [2:0]   full;
  logic         read_valid;
  logic         landing_valid;
  logic         output_busy;
  logic [2:0]   write_buffer;
  logic [2:0]   read_buffer;
  logic [7:0]   read_word;
  logic [2:0]   median_ready;
  logic         read_stage_last;
  logic         landing_last;
  logic [2:0]   out_buffer;
  logic [2:0]   release_buffer;
  logic [2:0]   credit_count;
  logic         beat_taken;
  logic [2:0]   read_pointer;
  logic [2:0]   write_pointer;
  logic [1:0]   fifo_count;
  logic [257:0] head;
  logic         head_valid;
  logic [257:0] entry0;
  logic [257:0] entry1;
  logic [257:0] entry2;
  logic         out_valid;

  lacebark_cce dut (
    .rx_clk                        (rx_clk),
    .rx_rst_n                      (rx_rst_n),
    .rx_data                       (rx_data),
    .core_clk                      (core_clk),
    .core_rst_n                    (core_rst_n),
    .out_data                      (),
    .out_valid                     (out_valid),
    .out_ready                     (out_ready),
    .out_row_start                 (),
    .out_row_end                   (),
    .out_frame_start               (),
    .out_frame_end                 (),
    .out_row                       (),
    .apb_clk                       (apb_clk),
    .apb_rst_n                     (apb_rst_n),
    .apb_paddr                     (apb_paddr),
    .apb_psel                      (apb_psel),
    .apb_penable                   (apb_penable),
    .apb_pwrite                    (apb_pwrite),
    .apb_pwdata                    (apb_pwdata),
    .apb_prdata                    (),
    .apb_pready                    (),
    .apb_pslverr                   (),
    .scan_en                       (1'b0),
    .scan_in                       (16'h0000),
    .scan_out                      (),
    .core_rst_sync_n               (rst_n),
    .corr_busy                     (corr_busy),
    .stat_busy                     (stat_busy),
    .\u_frame.open_next            (open_next),
    .\u_frame.emit                 (emit),
    .\u_frame.abort                (abort),
    .\u_frame.mark                 (mark),
    .\u_frame.sending              (sending),
    .\u_frame.recent               (recent),
    .\u_band.writing               (writing),
    .\u_band.full                  (full),
    .\u_band.read_valid            (read_valid),
    .\u_band.landing_valid         (landing_valid),
    .\u_band.output_busy           (output_busy),
    .\u_band.write_buffer          (write_buffer),
    .\u_band.read_buffer           (read_buffer),
    .\u_band.read_word             (read_word),
    .\u_band.median_ready          (median_ready),
    .\u_band.read_stage_last       (read_stage_last),
    .\u_band.landing_last          (landing_last),
    .\u_band.u_out.out_buffer      (out_buffer),
    .\u_band.u_out.release_buffer  (release_buffer),
    .\u_band.u_out.credit_count    (credit_count),
    .\u_band.u_out.beat_taken      (beat_taken),
    .\u_band.u_out.read_pointer    (read_pointer),
    .\u_band.u_out.write_pointer   (write_pointer),
    .\u_band.u_out.fifo_count      (fifo_count),
    .\u_band.u_out.head            (head),
    .\u_band.u_out.head_valid      (head_valid),
    .\u_band.u_out.g_entry[0].entry (entry0),
    .\u_band.u_out.g_entry[1].entry (entry1),
    .\u_band.u_out.g_entry[2].entry (entry2)
  );

  function automatic logic one_hot(input logic [2:0] value);
    one_hot = (value == 3'b001) || (value == 3'b010) || (value == 3'b100);
  endfunction

  function automatic logic [2:0] following(input logic [2:0] value);
    following = {value[1:0], value[2]};
  endfunction

  function automatic logic [2:0] preceding(input logic [2:0] value);
    preceding = {value[0], value[2:1]};
  endfunction

  // Words between the read and the output flops, and the credits they hold
  logic [2:0] occupied;
  logic [3:0] unpopped;
  logic [3:0] held;

  assign occupied[0] = (read_pointer[0] && fifo_count >= 2'd1) || (read_pointer[2] && fifo_count >= 2'd2)
                       || (read_pointer[1] && fifo_count == 2'd3);
  assign occupied[1] = (read_pointer[1] && fifo_count >= 2'd1) || (read_pointer[0] && fifo_count >= 2'd2)
                       || (read_pointer[2] && fifo_count == 2'd3);
  assign occupied[2] = (read_pointer[2] && fifo_count >= 2'd1) || (read_pointer[1] && fifo_count >= 2'd2)
                       || (read_pointer[0] && fifo_count == 2'd3);
  assign unpopped = 4'(read_valid) + 4'(landing_valid) + 4'(fifo_count) + 4'(head_valid);
  assign held = unpopped + 4'(out_valid) + 4'(beat_taken) + 4'(credit_count);

  // Last words not yet in the output flops, and the words read behind the oldest of them
  logic [2:0] last_count;
  logic [1:0] fifo_after [3];
  logic [3:0] behind;

  assign last_count = 3'(read_valid && read_stage_last) + 3'(landing_valid && landing_last)
                      + 3'(occupied[0] && entry0[257]) + 3'(occupied[1] && entry1[257])
                      + 3'(occupied[2] && entry2[257]) + 3'(head_valid && head[257]);

  for (genvar i = 0; i < 3; i++) begin : g_after
    assign fifo_after[i] = fifo_count - 2'd1 - (read_pointer[i] ? 2'd0 : read_pointer[(i + 2) % 3] ? 2'd1 : 2'd2);
  end

  always @* begin
    behind = 4'd0;
    if (read_valid && read_stage_last) behind = 4'd0;
    else if (landing_valid && landing_last) behind = 4'(read_valid);
    else if (occupied[0] && entry0[257]) behind = 4'(fifo_after[0]) + 4'(read_valid) + 4'(landing_valid);
    else if (occupied[1] && entry1[257]) behind = 4'(fifo_after[1]) + 4'(read_valid) + 4'(landing_valid);
    else if (occupied[2] && entry2[257]) behind = 4'(fifo_after[2]) + 4'(read_valid) + 4'(landing_valid);
    else if (head_valid && head[257]) behind = 4'(fifo_count) + 4'(read_valid) + 4'(landing_valid);
  end

  // Full buffers that are neither being emptied by the output stage nor about to be released
  logic       read_full;
  logic       read_median;
  logic [2:0] draining;
  logic [2:0] waiting;
  logic [2:0] waiting_span;

  assign read_full = |(full & read_buffer);
  assign read_median = |(median_ready & read_buffer);
  assign draining = (out_buffer != read_buffer) ? out_buffer : 3'd0;
  assign waiting = full & ~draining & ~release_buffer;
  assign waiting_span = (write_buffer == following(read_buffer)) ? read_buffer
                      : (write_buffer == following(following(read_buffer))) ? (read_buffer | following(read_buffer))
                      : 3'd0;

  // Core reset for four cycles, through its synchronizer, then free
  logic [2:0] cycle = 3'd0;

  always @(posedge core_clk) begin
    if (cycle != 3'd4) cycle <= cycle + 3'd1;
  end

  always @* begin
    if (cycle != 3'd4) assume (!core_rst_n);
    if (cycle == 3'd4 && rst_n) begin
`ifdef WRITING
      assert (!writing || open_next || emit || abort || mark || sending || recent || corr_busy);
`else
      // Buffer rotation and readout
      assert (one_hot(read_buffer) && one_hot(write_buffer) && one_hot(out_buffer) && one_hot(read_pointer));
      assert (held == 4'd5);
      case (fifo_count)
        2'd1: assert (write_pointer == following(read_pointer));
        2'd2: assert (write_pointer == following(following(read_pointer)));
        default: assert (write_pointer == read_pointer);
      endcase
      assert (release_buffer == 3'd0 || (release_buffer == preceding(out_buffer) && (full & release_buffer) != 3'd0));
      assert (read_word == 8'd0 || read_full);
      assert (read_word <= 8'd4 || read_median);
      assert (out_buffer == read_buffer || out_buffer == preceding(read_buffer));
      assert (last_count == ((out_buffer != read_buffer) ? 3'd1 : 3'd0));
      if (out_buffer != read_buffer) begin
        assert ((full & median_ready & out_buffer) != 3'd0);
        assert (read_word == 8'(behind));
      end else if (!read_median) begin
        assert (read_word == 8'(unpopped));
      end
      if (write_buffer == read_buffer) assert (waiting == 3'd0 || waiting == 3'b111);
      else assert (waiting == waiting_span);
      if (writing) assert ((full & write_buffer) == 3'd0);

`ifdef VISIBLE
      assert (!((|full || read_valid || landing_valid || output_busy) && !stat_busy));
`else
      assert (!((|full || read_valid || landing_valid) && !output_busy && !stat_busy));
`endif
`endif
    end
  end

endmodule
