// Mutant 11 against the stepped cce_sort16: out_valid and ranks 0 to 10 of out_keys equal in every cycle after reset
module mutant_11 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [271:0] in_keys
);

  logic         valid_original;
  logic         valid_mutant;
  logic [271:0] keys_original;
  logic [271:0] keys_mutant;

  cce_sort16 original (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_keys   (in_keys),
    .out_valid (valid_original),
    .out_keys  (keys_original)
  );

  cce_sort16_mutant mutant (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_keys   (in_keys),
    .out_valid (valid_mutant),
    .out_keys  (keys_mutant)
  );

  // Reset for the first two cycles, then free
  logic [1:0] cycle = 2'd0;

  always @(posedge clk) begin
    if (cycle != 2'd2) cycle <= cycle + 2'd1;
  end

  // Row banding reads ranks (m - 1) div 2 and m div 2 of 16, so never above 8
  always @* begin
    if (cycle != 2'd2) assume (!rst_n);
    if (cycle == 2'd2) begin
      assert (valid_original == valid_mutant);
      assert (keys_original[11*17-1:0] == keys_mutant[11*17-1:0]);
    end
  end

endmodule
