// Code window of the sensor link and the FIFO entries it produces.
// The first lane to report a code word opens a four-cycle window, and every lane that reports inside it is taken
// with its offset from the first. In the closing cycle the window is judged, and one entry goes to the FIFO: CODE
// for a good row code (followed by the row's 256 aligned words), FRAME_END for a good 0xA00, SYNC_ERROR otherwise.
// Every window except a good 0xA00 is followed by a skip, during which no report is taken.
module cce_rx_window (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [15:0]  found,
  input  logic [79:0]  code_kind,
  input  logic [191:0] aligned,
  output logic [15:0]  take,
  output logic [1:0]   take_offset,
  output logic         entry_write,
  output logic [194:0] entry
);

  localparam logic [2:0] TAG_WORD = 3'd0;
  localparam logic [2:0] TAG_FIRST = 3'd1;
  localparam logic [2:0] TAG_LAST = 3'd2;
  localparam logic [2:0] TAG_CODE = 3'd3;
  localparam logic [2:0] TAG_FRAME_END = 3'd4;
  localparam logic [2:0] TAG_SYNC_ERROR = 3'd5;

  // Bit positions in code_kind, per lane (0x800 is bit 0)
  localparam int KIND_900 = 1;
  localparam int KIND_A00 = 2;
  localparam int KIND_C00 = 3;
  localparam int KIND_D00 = 4;

  // Reports are refused until the 256 skipped words have passed and a whole new preamble has followed them,
  // so the count is 259 cycles from the window's close.
  localparam logic [8:0] SKIP_LAST = 9'd258;

  logic        open;
  logic [1:0]  age;
  logic [15:0] reported;
  logic [4:0]  seen;
  logic        invalid;
  logic        skipping;
  logic [8:0]  skip_count;
  logic        row_active;
  logic [7:0]  word_index;

  // Reports are not masked per lane, because a lane can report twice in one window only after a code word of
  // 0xFFF, which already makes the window a sync error.
  logic opening;
  logic closing;

  assign take = found & {16{!skipping}};
  assign take_offset = open ? age : 2'd0;
  assign opening = !open & |take;

  // Code classes and bad codes of the lanes taken
  logic [4:0] kinds_taken;
  logic       unknown_taken;

  always_comb begin
    kinds_taken = 5'b00000;
    unknown_taken = 1'b0;
    for (int lane = 0; lane < 16; lane++) begin
      kinds_taken = kinds_taken | ({5{take[lane]}} & code_kind[5*lane +: 5]);
      unknown_taken = unknown_taken | (take[lane] & ~|code_kind[5*lane +: 5]);
    end
  end

  // Window verdict
  logic [4:0] kinds;
  logic       mixed;
  logic       complete;
  logic       good;
  logic       frame_end;
  logic [3:0] nibble;
  logic [2:0] close_tag;

  assign kinds = seen | kinds_taken;
  assign complete = &(reported | take);

  always_comb begin
    mixed = 1'b0;
    for (int i = 0; i < 4; i++) begin
      for (int j = 1; j < 5; j++) begin
        if (j > i) begin
          mixed = mixed | (kinds[i] & kinds[j]);
        end
      end
    end
  end

  assign good = complete & !invalid & !unknown_taken & !mixed;
  assign frame_end = kinds[KIND_A00];
  assign nibble[3] = 1'b1;
  assign nibble[2] = kinds[KIND_C00] | kinds[KIND_D00];
  assign nibble[1] = kinds[KIND_A00];
  assign nibble[0] = kinds[KIND_900] | kinds[KIND_D00];
  assign close_tag = !good ? TAG_SYNC_ERROR : frame_end ? TAG_FRAME_END : TAG_CODE;

  // Window state
  always_ff @(posedge clk) begin
    if (!rst_n || closing) begin
      open <= 1'b0;
      reported <= 16'h0000;
      seen <= 5'b00000;
      invalid <= 1'b0;
    end else begin
      open <= open | opening;
      reported <= reported | take;
      seen <= kinds;
      invalid <= invalid | unknown_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (opening) begin
      age <= 2'd1;
    end else if (open) begin
      age <= age + 2'd1;
    end
  end

  // The closing cycle is decoded a cycle ahead, since it gates the FIFO write enable.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closing <= 1'b0;
    end else begin
      closing <= open & (age == 2'd2);
    end
  end

  // Skip after the window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skipping <= 1'b0;
    end else if (closing) begin
      skipping <= !(good & frame_end);
    end else if (skip_count == 9'd0) begin
      skipping <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (closing) begin
      skip_count <= SKIP_LAST;
    end else if (skipping) begin
      skip_count <= skip_count - 9'd1;
    end
  end

  // Row words after a good row code
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_active <= 1'b0;
    end else if (closing) begin
      row_active <= good & !frame_end;
    end else if (word_index == 8'd255) begin
      row_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (closing) begin
      word_index <= 8'd0;
    end else if (row_active) begin
      word_index <= word_index + 8'd1;
    end
  end

  // FIFO entry, written straight into the FIFO storage
  // Only bits 3:0 of a window entry are defined, and its upper data bits carry whatever the deskew shows.
  logic [2:0] word_tag;

  assign word_tag = word_index == 8'd0 ? TAG_FIRST : word_index == 8'd255 ? TAG_LAST : TAG_WORD;
  assign entry_write = rst_n & (closing | row_active);
  assign entry[194:192] = closing ? close_tag : word_tag;
  assign entry[191:4] = aligned[191:4];
  assign entry[3:0] = closing ? nibble : aligned[3:0];

endmodule
