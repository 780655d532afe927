// Window weight of a quad

module window_weight (
  input  wire        clk_pix,
  input  wire [95:0] set_window,
  input  wire [2:0]  row,
  input  wire [2:0]  col,
  input  wire [2:0]  tile,
  input  wire        first_row,
  input  wire        last_row,
  output wire [51:0] quad_weight,
  output wire [11:0] weight_contribution
);

  localparam logic [12:0] FULL_WEIGHT = 13'd4096;

  logic [12:0] weight_x_q;
  logic [12:0] weight_y_q;
  logic [17:0] partial_q [0:2];
  logic [25:0] product_q;
  logic [12:0] weight_q;

  // Keep one copy per channel so that each bit drives one channel's multipliers.
  (* keep *) logic [12:0] weight_clone_q [0:3];

  logic [11:0] contribution_q [0:1];

  // hold the outer half at full weight on strip and tile-row edges
  wire full_x = ((tile == 3'd0) & ~col[2]) | ((tile == 3'd6) & col[2]);
  wire full_y = (first_row & ~row[2]) | (last_row & row[2]);

  always_ff @(posedge clk_pix) begin
    weight_x_q <= full_x ? FULL_WEIGHT : {1'b0, set_window[12 * col +: 12]};
    weight_y_q <= full_y ? FULL_WEIGHT : {1'b0, set_window[12 * row +: 12]};
  end

  // multiply by each part of the vertical weight
  always_ff @(posedge clk_pix) begin
    partial_q[2] <= weight_x_q * weight_y_q[12:8];
    partial_q[1] <= 18'(weight_x_q * weight_y_q[7:4]);
    partial_q[0] <= 18'(weight_x_q * weight_y_q[3:0]);
  end

  always_ff @(posedge clk_pix) begin
    product_q <= (26'(partial_q[2]) << 8) + (26'(partial_q[1]) << 4) + 26'(partial_q[0]);
  end

  // round to 1.12
  always_ff @(posedge clk_pix) begin
    weight_q <= 13'((27'(product_q) + 27'd2048) >> 12);
  end

  always_ff @(posedge clk_pix) begin
    for (int channel = 0; channel < 4; channel++) begin
      weight_clone_q[channel] <= weight_q;
    end
  end

  // halve for the weight sum and hold it until the update
  always_ff @(posedge clk_pix) begin
    contribution_q[0] <= 12'((14'(weight_clone_q[3]) + 14'd1) >> 1);
    contribution_q[1] <= contribution_q[0];
  end

  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    assign quad_weight[13 * channel +: 13] = weight_clone_q[channel];
  end

  assign weight_contribution = contribution_q[1];

endmodule
