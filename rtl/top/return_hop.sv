// Tile return hop

module return_hop (
  input  wire         clk_pix,
  input  wire         rst_n,
  input  wire         in_merge_valid,
  input  wire  [63:0] in_merge_data,
  output logic        merge_valid,
  output logic [63:0] merge_data
);

  always_ff @(posedge clk_pix) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= in_merge_valid;
    end
  end

  always_ff @(posedge clk_pix) begin
    merge_data <= in_merge_data;
  end

endmodule
