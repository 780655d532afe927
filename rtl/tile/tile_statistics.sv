// Tile statistics

module tile_statistics (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,
  input  wire          live_valid,
  input  wire          live_last,
  input  wire [63:0]   live_ref,
  input  wire [63:0]   live_alt,
  output wire          tile_done,
  output logic [151:0] square_total,
  output logic [63:0]  mean_level
);

  localparam int CHANNELS = 4;

  logic                      expect_first_q;
  logic                      live_first;

  logic                      stage1_clk;
  logic                      stage2_clk;
  logic                      snapshot_clk;

  logic signed [16:0]        difference [CHANNELS];
  logic signed [8:0]         difference_high [CHANNELS];
  logic [7:0]                difference_low [CHANNELS];

  logic                      valid_stage1_q;
  logic                      end_stage1_q;
  logic [CHANNELS-1:0]       load_stage1_clone0;
  logic [CHANNELS-1:0]       load_stage1_clone1;
  logic [CHANNELS-1:0]       load_stage1_clone2;
  logic [16:0]               high_square_stage1_q [CHANNELS];
  logic signed [16:0]        cross_product_stage1_q [CHANNELS];
  logic [15:0]               low_square_stage1_q [CHANNELS];
  logic signed [15:0]        ref_stage1_q [CHANNELS];

  logic [37:0]               square [CHANNELS];
  logic [37:0]               square_base [CHANNELS];
  logic [37:0]               square_next [CHANNELS];
  logic signed [21:0]        level_base [CHANNELS];
  logic signed [21:0]        level_next [CHANNELS];
  logic [37:0]               square_sum_stage2_q [CHANNELS];
  logic signed [21:0]        level_sum_stage2_q [CHANNELS];

  // first quad of a tile
  assign live_first = live_valid & expect_first_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_first_q <= 1'b1;
    end else if (live_valid) begin
      expect_first_q <= live_last;
    end
  end

  // stage 1: difference and its square in three partial products
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      difference[c] = 17'(signed'(live_ref[16 * c +: 16])) - 17'(signed'(live_alt[16 * c +: 16]));
      difference_high[c] = difference[c][16:8];
      difference_low[c] = difference[c][7:0];
    end
  end

  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (live_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    if (!rst_n) begin
      load_stage1_clone0 <= '0;
      load_stage1_clone1 <= '0;
      load_stage1_clone2 <= '0;
      for (int c = 0; c < CHANNELS; c++) begin
        high_square_stage1_q[c] <= '0;
        cross_product_stage1_q[c] <= '0;
        low_square_stage1_q[c] <= '0;
        ref_stage1_q[c] <= '0;
      end
    end else begin
      load_stage1_clone0 <= {CHANNELS{live_first}};
      load_stage1_clone1 <= {CHANNELS{live_first}};
      load_stage1_clone2 <= {CHANNELS{live_first}};
      for (int c = 0; c < CHANNELS; c++) begin
        high_square_stage1_q[c] <= 17'(18'(difference_high[c]) * 18'(difference_high[c]));
        cross_product_stage1_q[c] <= 17'(difference_high[c]) * 17'(signed'({1'b0, difference_low[c]}));
        low_square_stage1_q[c] <= 16'(difference_low[c]) * 16'(difference_low[c]);
        ref_stage1_q[c] <= live_ref[16 * c +: 16];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_stage1_q <= 1'b0;
      end_stage1_q <= 1'b0;
    end else begin
      valid_stage1_q <= live_valid;
      end_stage1_q <= live_valid & live_last;
    end
  end

  // stage 2: complete the square into the running sums
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      square[c] = {5'b0, high_square_stage1_q[c], 16'b0} + {{12{cross_product_stage1_q[c][16]}}, cross_product_stage1_q[c], 9'b0} + {22'b0, low_square_stage1_q[c]};
      square_base[c][18:0] = load_stage1_clone0[c] ? '0 : square_sum_stage2_q[c][18:0];
      square_base[c][37:19] = load_stage1_clone1[c] ? '0 : square_sum_stage2_q[c][37:19];
      square_next[c] = square_base[c] + square[c];
      level_base[c] = load_stage1_clone2[c] ? '0 : level_sum_stage2_q[c];
      level_next[c] = level_base[c] + 22'(ref_stage1_q[c]);
    end
  end

  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (valid_stage1_q | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    if (!rst_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        square_sum_stage2_q[c] <= '0;
        level_sum_stage2_q[c] <= '0;
      end
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        square_sum_stage2_q[c] <= square_next[c];
        level_sum_stage2_q[c] <= level_next[c];
      end
    end
  end

  // Keep the finished sums for the weight units, written from the same
  // adders as the running sums because the next tile can load them two
  // cycles later.
  assign tile_done = end_stage1_q;

  clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (end_stage1_q | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (!rst_n) begin
      square_total <= '0;
      mean_level <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        square_total[38 * c +: 38] <= square_next[c];
        mean_level[16 * c +: 16] <= level_next[c][21:6];
      end
    end
  end

endmodule
