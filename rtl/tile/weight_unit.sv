// Weight unit

module weight_unit #(
  parameter int UNIT = 0,
  parameter int UNITS = 2
) (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,
  input  wire          tile_done,
  input  wire          tile_parity,
  input  wire [63:0]   noise_slope,
  input  wire [63:0]   noise_offset,
  input  wire [63:0]   noise_shrink,
  input  wire [151:0]  square_total,
  input  wire [63:0]   mean_level,
  output logic [39:0]  weight_even,
  output logic [39:0]  weight_odd,
  output logic [3:0]   write_even,
  output logic [3:0]   write_odd
);

  localparam int CHANNELS = 4;
  localparam int SLOTS = (CHANNELS - UNIT + UNITS - 1) / UNITS;
  localparam int PHASES = 6;

  logic                busy_q;
  logic [2:0]          phase_q;
  logic [2:0]          slot_q;
  logic [2:0]          divide_slot_q;
  logic                slot_open;
  logic                total_write;
  logic                divide_first;
  logic                divide_last;

  logic [15:0]         slope;
  logic signed [15:0]  level;
  logic signed [15:0]  offset;
  logic [15:0]         shrink;
  logic [37:0]         square;

  logic signed [24:0]  high_product;
  logic [15:0]         low_product;
  logic signed [24:0]  high_product_stage1_q;
  logic [15:0]         low_product_stage1_q;

  logic signed [25:0]  variance_sum;
  logic [15:0]         variance;
  logic [17:0]         shrink_product [8];
  logic [17:0]         shrink_product_stage2_q [8];

  logic                total_clk;
  logic [42:0]         total_sum;
  logic [38:0]         total_stage3_q;

  logic [9:0]          weight;

  // slot sequence
  assign slot_open = slot_q < 3'(SLOTS);
  assign total_write = busy_q & (phase_q == 3'd2) & slot_open;
  assign divide_first = busy_q & (phase_q == 3'd3) & slot_open;
  assign divide_last = busy_q & (phase_q == 3'd2) & (slot_q != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      phase_q <= '0;
      slot_q <= '0;
      divide_slot_q <= '0;
    end else if (tile_done) begin
      busy_q <= 1'b1;
      phase_q <= '0;
      slot_q <= '0;
    end else if (busy_q) begin
      if (phase_q == 3'(PHASES - 1)) begin
        phase_q <= '0;
        slot_q <= slot_q + 3'd1;
      end else begin
        phase_q <= phase_q + 3'd1;
      end
      if (divide_first) begin
        divide_slot_q <= slot_q;
      end
      if ((phase_q == 3'd2) && (slot_q == 3'(SLOTS))) begin
        busy_q <= 1'b0;
      end
    end
  end

  // operands of the current slot
  always_comb begin
    slope = '0;
    level = '0;
    offset = '0;
    shrink = '0;
    square = '0;
    for (int k = 0; k < SLOTS; k++) begin
      if (slot_q == 3'(k)) begin
        slope = noise_slope[16 * (UNIT + k * UNITS) +: 16];
        level = mean_level[16 * (UNIT + k * UNITS) +: 16];
        offset = noise_offset[16 * (UNIT + k * UNITS) +: 16];
        shrink = noise_shrink[16 * (UNIT + k * UNITS) +: 16];
        square = square_total[38 * (UNIT + k * UNITS) +: 38];
      end
    end
  end

  // slope times level, in two halves of the level
  assign high_product = 25'(signed'({1'b0, slope})) * 25'(signed'(level[15:8]));
  assign low_product = 16'((slope * 24'(level[7:0])) >> 8);

  always_ff @(posedge clk) begin
    high_product_stage1_q <= high_product;
    low_product_stage1_q <= low_product;
  end

  // noise variance, then shrink times variance in 2-bit slices
  assign variance_sum = 26'(high_product_stage1_q) + 26'(offset) + 26'(low_product_stage1_q);

  always_comb begin
    if (variance_sum[25]) begin
      variance = '0;
    end else if (variance_sum[24:16] != '0) begin
      variance = 16'hffff;
    end else begin
      variance = variance_sum[15:0];
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      shrink_product[k] = 18'(variance) * 18'(shrink[2 * k +: 2]);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      shrink_product_stage2_q[k] <= shrink_product[k];
    end
  end

  // total = square + (shrink * variance >> 4), with the square scaled up
  // by 16 so that the shift needs no separate adder
  always_comb begin
    total_sum = {1'b0, square, 4'b0000};
    for (int k = 0; k < 8; k++) begin
      total_sum = total_sum + (43'(shrink_product_stage2_q[k]) << (2 * k));
    end
  end

  clock_gate u_total_gate (
    .clk         (clk),
    .enable      (total_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  // Hold the total through the six division cycles. The next slot's total
  // lands in the same edge that writes this slot's weight.
  always_ff @(posedge total_clk) begin
    if (!rst_n) begin
      total_stage3_q <= '0;
    end else begin
      total_stage3_q <= total_sum[42:4];
    end
  end

  weight_divider u_divider (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .active  (busy_q),
    .first   (divide_first),
    .total   (total_stage3_q),
    .square  (square),
    .weight  (weight)
  );

  // weight registers, one pair per channel of this unit
  always_comb begin
    write_even = '0;
    write_odd = '0;
    for (int k = 0; k < SLOTS; k++) begin
      if (divide_slot_q == 3'(k)) begin
        write_even[UNIT + k * UNITS] = divide_last & ~tile_parity;
        write_odd[UNIT + k * UNITS] = divide_last & tile_parity;
      end
    end
  end

  for (genvar k = 0; k < CHANNELS; k++) begin : g_channel
    if ((k % UNITS) == UNIT) begin : g_owned
      logic       even_clk;
      logic       odd_clk;
      logic [9:0] weight_even_q;
      logic [9:0] weight_odd_q;

      clock_gate u_even_gate (
        .clk         (clk),
        .enable      (write_even[k] | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (even_clk)
      );

      clock_gate u_odd_gate (
        .clk         (clk),
        .enable      (write_odd[k] | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (odd_clk)
      );

      always_ff @(posedge even_clk) begin
        if (!rst_n) begin
          weight_even_q <= '0;
        end else begin
          weight_even_q <= weight;
        end
      end

      always_ff @(posedge odd_clk) begin
        if (!rst_n) begin
          weight_odd_q <= '0;
        end else begin
          weight_odd_q <= weight;
        end
      end

      assign weight_even[10 * k +: 10] = weight_even_q;
      assign weight_odd[10 * k +: 10] = weight_odd_q;
    end else begin : g_other
      assign weight_even[10 * k +: 10] = '0;
      assign weight_odd[10 * k +: 10] = '0;
    end
  end

endmodule
