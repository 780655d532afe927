// Active tile sum

module tile_sum (
  input  wire         clk_pix,
  input  wire         rst_n,
  input  wire [3:0]   set_frames,
  input  wire [7:0]   tile_merge_valid,
  input  wire [511:0] tile_merge_data,
  output wire         first_tile_valid,
  output wire [75:0]  tile_sum
);

  logic [7:0]   valid_q;
  logic [511:0] data_q;

  // Keep one copy of the active mask per channel so that each bit drives 16 gates.
  (* keep *) logic [7:0] active_q [0:3];

  logic signed [16:0] pair_sum_q [0:3][0:3];
  logic signed [17:0] half_sum_q [0:3][0:1];
  logic signed [18:0] sum_q [0:3];

  logic signed [15:0] masked [0:3][0:7];

  // register the returned tiles
  always_ff @(posedge clk_pix) begin
    if (!rst_n) begin
      valid_q <= '0;
    end
    else begin
      valid_q <= tile_merge_valid;
    end
  end

  always_ff @(posedge clk_pix) begin
    data_q <= tile_merge_data;
  end

  assign first_tile_valid = valid_q[0];

  // mark tiles 0 to N-2 active
  always_ff @(posedge clk_pix) begin
    for (int channel = 0; channel < 4; channel++) begin
      for (int tile = 0; tile < 8; tile++) begin
        active_q[channel][tile] <= ({1'b0, set_frames} > 5'(tile + 1));
      end
    end
  end

  // mask and add in pairs
  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      for (int tile = 0; tile < 8; tile++) begin
        masked[channel][tile] = active_q[channel][tile] ? data_q[64 * tile + 16 * channel +: 16] : 16'sd0;
      end
    end
  end

  always_ff @(posedge clk_pix) begin
    for (int channel = 0; channel < 4; channel++) begin
      for (int pair = 0; pair < 4; pair++) begin
        pair_sum_q[channel][pair] <= 17'(masked[channel][2 * pair]) + 17'(masked[channel][2 * pair + 1]);
      end
    end
  end

  // add the pairs in fours
  always_ff @(posedge clk_pix) begin
    for (int channel = 0; channel < 4; channel++) begin
      half_sum_q[channel][0] <= 18'(pair_sum_q[channel][0]) + 18'(pair_sum_q[channel][1]);
      half_sum_q[channel][1] <= 18'(pair_sum_q[channel][2]) + 18'(pair_sum_q[channel][3]);
    end
  end

  // add the two halves
  always_ff @(posedge clk_pix) begin
    for (int channel = 0; channel < 4; channel++) begin
      sum_q[channel] <= 19'(half_sum_q[channel][0]) + 19'(half_sum_q[channel][1]);
    end
  end

  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    assign tile_sum[19 * channel +: 19] = sum_q[channel];
  end

endmodule
