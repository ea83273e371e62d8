// Asynchronous FIFO from rx_clk to core_clk, 8 entries.
// Both pointers are Gray coded and cross through two-flop synchronizers. The read side pops an entry whenever the
// synchronized write pointer shows one, so at most one entry a cycle leaves, and an entry is only read through the
// mux once that pointer covers it. A write into a full FIFO is lost and raises one overflow pulse per run of losses.
module cce_rx_fifo (
  input  logic         write_clk,
  input  logic         write_rst_n,
  input  logic         write,
  input  logic [194:0] write_entry,
  input  logic         read_clk,
  input  logic         read_rst_n,
  output logic         read_valid,
  output logic [194:0] read_entry,
  output logic         overflow
);

  // Storage, no reset
  logic [7:0][194:0] storage;

  // Pointers
  logic [3:0] write_count;
  logic [3:0] write_gray;
  logic [3:0] write_next;
  logic [3:0] write_gray_sync;
  logic [3:0] read_count;
  logic [3:0] read_gray;
  logic [3:0] read_next;
  logic [3:0] read_gray_sync;

  // Write side
  logic full;
  logic store;
  logic lost;

  cce_sync #(
    .WIDTH (4)
  ) u_sync_read (
    .clk (write_clk),
    .d   (read_gray),
    .q   (read_gray_sync)
  );

  assign full = write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]};
  assign store = write & write_rst_n & !full;
  assign lost = write & write_rst_n & full;
  assign write_next = write_count + 4'd1;

  // write_rst_n is the core reset brought into write_clk and read_rst_n is the core reset itself, so each
  // pointer jumps only while the core is in reset. A reset lasts at least 40 ns with both clocks running, and
  // both synchronizers settle on the reset pointers within a few cycles, long before either side leaves reset.
  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_count <= 4'd0;
      write_gray <= 4'd0;
    end else if (store) begin
      write_count <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  // One-hot copy of the write address, so that each row enable is a single gate ahead of its 195 flops
  logic [7:0] write_row;

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_row <= 8'b0000_0001;
    end else if (store) begin
      write_row <= {write_row[6:0], write_row[7]};
    end
  end

  always_ff @(posedge write_clk) begin
    for (int row = 0; row < 8; row++) begin
      if (store & write_row[row]) begin
        storage[row] <= write_entry;
      end
    end
  end

  // The overflow toggle flips only at the first loss of a run. Each level then lasts at least two write_clk
  // cycles, which the synchronizer always sees while the two clocks run at about the same rate.
  logic lost_last;
  logic overflow_toggle;

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      lost_last <= 1'b0;
      overflow_toggle <= 1'b0;
    end else begin
      lost_last <= lost;
      overflow_toggle <= overflow_toggle ^ (lost & !lost_last);
    end
  end

  // Read side
  logic pop;

  cce_sync #(
    .WIDTH (4)
  ) u_sync_write (
    .clk (read_clk),
    .d   (write_gray),
    .q   (write_gray_sync)
  );

  assign pop = read_gray != write_gray_sync;
  assign read_next = read_count + 4'd1;

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_count <= 4'd0;
      read_gray <= 4'd0;
      read_valid <= 1'b0;
    end else begin
      read_valid <= pop;
      if (pop) begin
        read_count <= read_next;
        read_gray <= read_next ^ (read_next >> 1);
      end
    end
  end

  // Read mux with a one-hot select, for the same fanout reason as on the write side
  logic [7:0]   read_row;
  logic [194:0] read_word;

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_row <= 8'b0000_0001;
    end else if (pop) begin
      read_row <= {read_row[6:0], read_row[7]};
    end
  end

  always_comb begin
    read_word = '0;
    for (int row = 0; row < 8; row++) begin
      read_word = read_word | (storage[row] & {195{read_row[row]}});
    end
  end

  // Output entry, loaded only on a pop
  always_ff @(posedge read_clk) begin
    if (pop) begin
      read_entry <= read_word;
    end
  end

  // Overflow pulse in read_clk
  logic overflow_sync;
  logic overflow_seen;

  cce_sync u_sync_overflow (
    .clk (read_clk),
    .d   (overflow_toggle),
    .q   (overflow_sync)
  );

  always_ff @(posedge read_clk) begin
    overflow_seen <= overflow_sync;
    if (!read_rst_n) begin
      overflow <= 1'b0;
    end else begin
      overflow <= overflow_sync ^ overflow_seen;
    end
  end

endmodule
