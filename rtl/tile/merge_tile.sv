// Merge tile

module merge_tile #(
  parameter int WEIGHT_UNITS = 4
) (
  input  wire        clk_pix,
  input  wire        rst_n,
  input  wire        live_valid,
  input  wire        live_last,
  input  wire [63:0] live_ref,
  input  wire [63:0] live_alt,
  input  wire        replay_valid,
  input  wire        replay_first,
  input  wire [63:0] replay_ref,
  input  wire [63:0] replay_alt,
  input  wire [63:0] noise_slope,
  input  wire [63:0] noise_offset,
  input  wire [63:0] noise_shrink,
  output wire        merge_valid,
  output wire [63:0] merge_data,
  input  wire        scan_en,
  input  wire [7:0]  scan_in,
  output wire [7:0]  scan_out
);

  localparam int CHANNELS = 4;
  localparam int MERGE_LATENCY = 5;
  localparam int REPLAY_DELAY = 26;
  localparam int UNIT_CHANNELS = (CHANNELS + WEIGHT_UNITS - 1) / WEIGHT_UNITS;
  localparam int WEIGHT_LATENCY = 6 * UNIT_CHANNELS + 5;

  logic        rst_n_q;
  logic        live_valid_q;
  logic        live_last_q;
  logic [63:0] live_ref_q;
  logic [63:0] live_alt_q;
  logic        replay_valid_q;
  logic        replay_first_q;
  logic [63:0] replay_ref_q;
  logic [63:0] replay_alt_q;
  logic [63:0] noise_slope_q;
  logic [63:0] noise_offset_q;
  logic [63:0] noise_shrink_q;

  logic        live_end;
  logic        live_parity_q;
  logic        noise_clk;
  logic [63:0] slope_hold_q;
  logic [63:0] offset_hold_q;
  logic [63:0] shrink_hold_q;
  logic        tile_parity_q;

  logic         tile_done;
  logic [151:0] square_total;
  logic [63:0]  mean_level;

  logic [39:0] unit_weight_even [WEIGHT_UNITS];
  logic [39:0] unit_weight_odd [WEIGHT_UNITS];
  logic [3:0]  unit_write_even [WEIGHT_UNITS];
  logic [3:0]  unit_write_odd [WEIGHT_UNITS];
  logic [39:0] weight_even;
  logic [39:0] weight_odd;
  logic [3:0]  write_even;
  logic [3:0]  write_odd;

  logic        merge_valid_q;
  logic [63:0] merge_data_q;
  logic [7:0]  scan_in_unused;
  logic [4:0]  settled_cycles_q;

  // Register the reset at the pin as well. It reaches every register of the
  // tile, and the pin leaves too little of the period for that tree.
  always_ff @(posedge clk_pix) begin
    rst_n_q <= rst_n;
  end

  // input registers
  always_ff @(posedge clk_pix) begin
    if (!rst_n_q) begin
      live_valid_q <= 1'b0;
      replay_valid_q <= 1'b0;
    end else begin
      live_valid_q <= live_valid;
      replay_valid_q <= replay_valid;
    end
  end

  always_ff @(posedge clk_pix) begin
    live_last_q <= live_last;
    live_ref_q <= live_ref;
    live_alt_q <= live_alt;
    replay_first_q <= replay_first;
    replay_ref_q <= replay_ref;
    replay_alt_q <= replay_alt;
    noise_slope_q <= noise_slope;
    noise_offset_q <= noise_offset;
    noise_shrink_q <= noise_shrink;
  end

  // live tile parity
  assign live_end = live_valid_q & live_last_q;

  always_ff @(posedge clk_pix) begin
    if (!rst_n_q) begin
      live_parity_q <= 1'b0;
    end else if (live_end) begin
      live_parity_q <= ~live_parity_q;
    end
  end

  // noise settings of the finished tile
  clock_gate u_noise_gate (
    .clk         (clk_pix),
    .enable      (live_end | ~rst_n_q),
    .test_enable (scan_en),
    .gated_clk   (noise_clk)
  );

  always_ff @(posedge noise_clk) begin
    if (!rst_n_q) begin
      slope_hold_q <= '0;
      offset_hold_q <= '0;
      shrink_hold_q <= '0;
      tile_parity_q <= 1'b0;
    end else begin
      slope_hold_q <= noise_slope_q;
      offset_hold_q <= noise_offset_q;
      shrink_hold_q <= noise_shrink_q;
      tile_parity_q <= live_parity_q;
    end
  end

  // statistics
  tile_statistics u_statistics (
    .clk          (clk_pix),
    .rst_n        (rst_n_q),
    .scan_en      (scan_en),
    .live_valid   (live_valid_q),
    .live_last    (live_last_q),
    .live_ref     (live_ref_q),
    .live_alt     (live_alt_q),
    .tile_done    (tile_done),
    .square_total (square_total),
    .mean_level   (mean_level)
  );

  // weights
  for (genvar u = 0; u < WEIGHT_UNITS; u++) begin : g_unit
    weight_unit #(
      .UNIT  (u),
      .UNITS (WEIGHT_UNITS)
    ) u_weight_unit (
      .clk          (clk_pix),
      .rst_n        (rst_n_q),
      .scan_en      (scan_en),
      .tile_done    (tile_done),
      .tile_parity  (tile_parity_q),
      .noise_slope  (slope_hold_q),
      .noise_offset (offset_hold_q),
      .noise_shrink (shrink_hold_q),
      .square_total (square_total),
      .mean_level   (mean_level),
      .weight_even  (unit_weight_even[u]),
      .weight_odd   (unit_weight_odd[u]),
      .write_even   (unit_write_even[u]),
      .write_odd    (unit_write_odd[u])
    );
  end

  always_comb begin
    weight_even = '0;
    weight_odd = '0;
    write_even = '0;
    write_odd = '0;
    for (int u = 0; u < WEIGHT_UNITS; u++) begin
      weight_even = weight_even | unit_weight_even[u];
      weight_odd = weight_odd | unit_weight_odd[u];
      write_even = write_even | unit_write_even[u];
      write_odd = write_odd | unit_write_odd[u];
    end
  end

  // merge
  merge_pipeline u_merge (
    .clk          (clk_pix),
    .rst_n        (rst_n_q),
    .scan_en      (scan_en),
    .replay_valid (replay_valid_q),
    .replay_first (replay_first_q),
    .replay_ref   (replay_ref_q),
    .replay_alt   (replay_alt_q),
    .weight_even  (weight_even),
    .weight_odd   (weight_odd),
    .merge_valid  (merge_valid_q),
    .merge_data   (merge_data_q)
  );

  assign merge_valid = merge_valid_q;
  assign merge_data = merge_data_q;

  // Tie the scan outputs low. The chains are stitched in the layout.
  assign scan_in_unused = scan_in;
  assign scan_out = '0;

  // Count the cycles since reset or scan shift, up to 31, so that the checks
  // below only look back over history that neither has disturbed.
  always_ff @(posedge clk_pix) begin
    if (!rst_n_q || scan_en) begin
      settled_cycles_q <= '0;
    end else if (settled_cycles_q != 5'd31) begin
      settled_cycles_q <= settled_cycles_q + 5'd1;
    end
  end

  // Hold the checks off until this unit's reset has been seen, so that a
  // simulation from a random state does not trip them before the reset.
  // Scan shift scrambles the state, so it holds them off until the next reset.
  bit checks_on = 1'b0;

  always @(posedge clk_pix) begin
    if (!rst_n_q) begin
      checks_on <= 1'b1;
    end
    else if (scan_en) begin
      checks_on <= 1'b0;
    end
  end

  // merge latency
  merge_latency_check : assert property (@(posedge clk_pix) disable iff (!checks_on || !rst_n_q || scan_en)
    settled_cycles_q < 5'(MERGE_LATENCY) || merge_valid_q == $past(replay_valid_q, MERGE_LATENCY));

  // Check each weight write at its fixed cycle, and the last one against the
  // replay. The bound fails on every tile for a unit count that is too small.
  weight_bound_check : assert property (@(posedge clk_pix) disable iff (!checks_on || !rst_n_q || scan_en)
    !live_end || WEIGHT_LATENCY <= REPLAY_DELAY);

  for (genvar c = 0; c < CHANNELS; c++) begin : g_weight_check
    localparam int WRITE_DELAY = 6 * (c / WEIGHT_UNITS) + 10;

    weight_even_check : assert property (@(posedge clk_pix) disable iff (!checks_on || !rst_n_q || scan_en)
      settled_cycles_q < 5'(WRITE_DELAY) || !$past(live_end && !live_parity_q, WRITE_DELAY) || (write_even[c] && !write_odd[c]));

    weight_odd_check : assert property (@(posedge clk_pix) disable iff (!checks_on || !rst_n_q || scan_en)
      settled_cycles_q < 5'(WRITE_DELAY) || !$past(live_end && live_parity_q, WRITE_DELAY) || (write_odd[c] && !write_even[c]));
  end

endmodule
