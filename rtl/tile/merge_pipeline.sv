// Merge pipeline

module merge_pipeline (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         replay_valid,
  input  wire         replay_first,
  input  wire [63:0]  replay_ref,
  input  wire [63:0]  replay_alt,
  input  wire [39:0]  weight_even,
  input  wire [39:0]  weight_odd,
  output logic        merge_valid,
  output logic [63:0] merge_data
);

  localparam int CHANNELS = 4;

  logic                replay_parity_clone0;
  logic                replay_parity_clone1;
  logic                replay_parity_clone2;
  logic                replay_parity_clone3;
  logic [CHANNELS-1:0] replay_parity;
  logic [5:0]          replay_count_q;
  logic                replay_turn;

  logic                stage1_clk;
  logic                stage2_clk;
  logic                stage3_clk;
  logic                stage4_clk;
  logic                output_clk;
  logic                valid_stage1_q;
  logic                valid_stage2_q;
  logic                valid_stage3_q;
  logic                valid_stage4_q;

  logic signed [16:0]  difference [CHANNELS];
  logic signed [16:0]  negated [CHANNELS];
  logic [9:0]          weight [CHANNELS];
  logic signed [27:0]  sum_stage1_q [CHANNELS];
  logic signed [16:0]  negated_stage1_q [CHANNELS];
  logic [9:1]          digits_stage1_q [CHANNELS];
  logic signed [27:0]  sum_stage2_q [CHANNELS];
  logic signed [16:0]  negated_stage2_q [CHANNELS];
  logic [9:4]          digits_stage2_q [CHANNELS];
  logic signed [27:0]  sum_stage3_q [CHANNELS];
  logic signed [16:0]  negated_stage3_q [CHANNELS];
  logic [9:7]          digits_stage3_q [CHANNELS];
  logic signed [27:0]  sum_stage4_q [CHANNELS];
  logic signed [16:0]  negated_stage4_q [CHANNELS];
  logic                digits_stage4_q [CHANNELS];
  logic signed [27:0]  sum_final [CHANNELS];
  logic signed [17:0]  scaled [CHANNELS];
  logic [15:0]         merged [CHANNELS];

  // multiple of -d selected by one weight bit
  function automatic logic signed [27:0] multiple(input logic signed [16:0] value, input logic select, input int shift);
    logic signed [27:0] extended;
    extended = 28'(value);
    return select ? (extended <<< shift) : '0;
  endfunction

  // Count the replayed quads and flip the parity after quad 63, so that the
  // first stage has the new tile's parity already for its quad 0.
  assign replay_turn = replay_valid & ~replay_first & (replay_count_q == 6'd63);
  assign replay_parity = {replay_parity_clone3, replay_parity_clone2, replay_parity_clone1, replay_parity_clone0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_count_q <= '0;
      replay_parity_clone0 <= 1'b0;
      replay_parity_clone1 <= 1'b0;
      replay_parity_clone2 <= 1'b0;
      replay_parity_clone3 <= 1'b0;
    end else begin
      if (replay_valid) begin
        replay_count_q <= replay_first ? 6'd1 : replay_count_q + 6'd1;
      end
      if (replay_turn) begin
        replay_parity_clone0 <= ~replay_parity_clone0;
        replay_parity_clone1 <= ~replay_parity_clone1;
        replay_parity_clone2 <= ~replay_parity_clone2;
        replay_parity_clone3 <= ~replay_parity_clone3;
      end
    end
  end

  // valid chain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_stage1_q <= 1'b0;
      valid_stage2_q <= 1'b0;
      valid_stage3_q <= 1'b0;
      valid_stage4_q <= 1'b0;
      merge_valid <= 1'b0;
    end else begin
      valid_stage1_q <= replay_valid;
      valid_stage2_q <= valid_stage1_q;
      valid_stage3_q <= valid_stage2_q;
      valid_stage4_q <= valid_stage3_q;
      merge_valid <= valid_stage4_q;
    end
  end

  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (replay_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (valid_stage1_q | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (valid_stage2_q | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (valid_stage3_q | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage4_clk)
  );

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (valid_stage4_q | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // The product d * (1024 - A) + 512 is built as (d << 10) + 512 - d * A,
  // with the bits of A taken 1, 3, 3, 2 and 1 per stage. This spreads the
  // multiply evenly over the five stages of the fixed merge latency.

  // stage 1: difference, weight select, bit 0
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      difference[c] = 17'(signed'(replay_ref[16 * c +: 16])) - 17'(signed'(replay_alt[16 * c +: 16]));
      negated[c] = 17'(signed'(replay_alt[16 * c +: 16])) - 17'(signed'(replay_ref[16 * c +: 16]));
      weight[c] = replay_parity[c] ? weight_odd[10 * c +: 10] : weight_even[10 * c +: 10];
    end
  end

  always_ff @(posedge stage1_clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (!rst_n) begin
        sum_stage1_q[c] <= '0;
        negated_stage1_q[c] <= '0;
        digits_stage1_q[c] <= '0;
      end else begin
        sum_stage1_q[c] <= 28'(signed'({difference[c], 10'd512})) + multiple(negated[c], weight[c][0], 0);
        negated_stage1_q[c] <= negated[c];
        digits_stage1_q[c] <= weight[c][9:1];
      end
    end
  end

  // stage 2: bits 1 to 3
  always_ff @(posedge stage2_clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (!rst_n) begin
        sum_stage2_q[c] <= '0;
        negated_stage2_q[c] <= '0;
        digits_stage2_q[c] <= '0;
      end else begin
        sum_stage2_q[c] <= sum_stage1_q[c] + multiple(negated_stage1_q[c], digits_stage1_q[c][1], 1) + multiple(negated_stage1_q[c], digits_stage1_q[c][2], 2) + multiple(negated_stage1_q[c], digits_stage1_q[c][3], 3);
        negated_stage2_q[c] <= negated_stage1_q[c];
        digits_stage2_q[c] <= digits_stage1_q[c][9:4];
      end
    end
  end

  // stage 3: bits 4 to 6
  always_ff @(posedge stage3_clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (!rst_n) begin
        sum_stage3_q[c] <= '0;
        negated_stage3_q[c] <= '0;
        digits_stage3_q[c] <= '0;
      end else begin
        sum_stage3_q[c] <= sum_stage2_q[c] + multiple(negated_stage2_q[c], digits_stage2_q[c][4], 4) + multiple(negated_stage2_q[c], digits_stage2_q[c][5], 5) + multiple(negated_stage2_q[c], digits_stage2_q[c][6], 6);
        negated_stage3_q[c] <= negated_stage2_q[c];
        digits_stage3_q[c] <= digits_stage2_q[c][9:7];
      end
    end
  end

  // stage 4: bits 7 and 8
  always_ff @(posedge stage4_clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (!rst_n) begin
        sum_stage4_q[c] <= '0;
        negated_stage4_q[c] <= '0;
        digits_stage4_q[c] <= '0;
      end else begin
        sum_stage4_q[c] <= sum_stage3_q[c] + multiple(negated_stage3_q[c], digits_stage3_q[c][7], 7) + multiple(negated_stage3_q[c], digits_stage3_q[c][8], 8);
        negated_stage4_q[c] <= negated_stage3_q[c];
        digits_stage4_q[c] <= digits_stage3_q[c][9];
      end
    end
  end

  // stage 5: bit 9, round off and saturate
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      sum_final[c] = sum_stage4_q[c] + multiple(negated_stage4_q[c], digits_stage4_q[c], 9);
      scaled[c] = sum_final[c][27:10];
      if (!scaled[c][17] && (scaled[c][16:15] != 2'b00)) begin
        merged[c] = 16'h7fff;
      end else if (scaled[c][17] && (scaled[c][16:15] != 2'b11)) begin
        merged[c] = 16'h8000;
      end else begin
        merged[c] = scaled[c][15:0];
      end
    end
  end

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      merge_data <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        merge_data[16 * c +: 16] <= merged[c];
      end
    end
  end

endmodule
