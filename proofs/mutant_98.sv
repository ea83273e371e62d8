// Mutant 98 against cce_sort8: out_valid equal in every cycle after reset, out_keys equal whenever out_valid is set
module mutant_98 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [135:0] in_keys
);

  logic         valid_original;
  logic         valid_mutant;
  logic [135:0] keys_original;
  logic [135:0] keys_mutant;

  cce_sort8 original (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_keys   (in_keys),
    .out_valid (valid_original),
    .out_keys  (keys_original)
  );

  cce_sort8_mutant mutant (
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

  always @* begin
    if (cycle != 2'd2) assume (!rst_n);
    if (cycle == 2'd2) begin
      assert (valid_original == valid_mutant);
      if (valid_original) assert (keys_original == keys_mutant);
    end
  end

endmodule
