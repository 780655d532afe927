// Tile latency testbench

`timescale 1ps / 1ps

module latency_tb;

  localparam int CHANNELS = 4;
  localparam int QUADS = 64;
  localparam int REPLAY_OFFSET = 26;
  localparam int MERGE_LIMIT = 7;
  localparam int TILES = 6;
  localparam int HALF_PERIOD = 476;

  logic        clk_pix = 1'b0;
  logic        rst_n;
  logic        live_valid;
  logic        live_last;
  logic [63:0] live_ref;
  logic [63:0] live_alt;
  logic        replay_valid;
  logic        replay_first;
  logic [63:0] replay_ref;
  logic [63:0] replay_alt;
  logic [63:0] noise_slope;
  logic [63:0] noise_offset;
  logic [63:0] noise_shrink;
  wire         merge_valid;
  wire  [63:0] merge_data;
  wire  [7:0]  scan_out;

  always #HALF_PERIOD clk_pix = ~clk_pix;

  merge_tile dut (
    .clk_pix      (clk_pix),
    .rst_n        (rst_n),
    .live_valid   (live_valid),
    .live_last    (live_last),
    .live_ref     (live_ref),
    .live_alt     (live_alt),
    .replay_valid (replay_valid),
    .replay_first (replay_first),
    .replay_ref   (replay_ref),
    .replay_alt   (replay_alt),
    .noise_slope  (noise_slope),
    .noise_offset (noise_offset),
    .noise_shrink (noise_shrink),
    .merge_valid  (merge_valid),
    .merge_data   (merge_data),
    .scan_en      (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  // stimulus of one run
  logic [63:0] ref_quads [TILES][QUADS];
  logic [63:0] alt_quads [TILES][QUADS];
  logic [63:0] slopes [TILES];
  logic [63:0] offsets [TILES];
  logic [63:0] shrinks [TILES];
  logic [63:0] expected [TILES * QUADS];
  int          partial_weights;

  function automatic longint saturate(longint value, int bits);
    longint high = (64'sd1 <<< (bits - 1)) - 1;
    longint low = -(64'sd1 <<< (bits - 1));
    return value > high ? high : (value < low ? low : value);
  endfunction

  function automatic longint sample(logic [63:0] quad, int channel);
    return longint'($signed(quad[16 * channel +: 16]));
  endfunction

  // Weight A of one channel of a tile, as the number formats define it
  function automatic longint tile_weight(int tile, int channel);
    longint square_sum = 0;
    longint level_sum = 0;
    longint difference, mean_level, variance, total, quotient;
    longint slope = longint'(slopes[tile][16 * channel +: 16]);
    longint offset = longint'($signed(offsets[tile][16 * channel +: 16]));
    longint shrink = longint'(shrinks[tile][16 * channel +: 16]);
    for (int quad = 0; quad < QUADS; quad++) begin
      difference = sample(ref_quads[tile][quad], channel) - sample(alt_quads[tile][quad], channel);
      square_sum += difference * difference;
      level_sum += sample(ref_quads[tile][quad], channel);
    end
    mean_level = level_sum >>> 6;
    variance = ((slope * mean_level) >>> 8) + offset;
    variance = variance < 0 ? 0 : (variance > 65535 ? 65535 : variance);
    total = square_sum + ((shrink * variance) >> 4);
    if (total == 0) begin
      return 0;
    end
    quotient = (2048 * square_sum) / total;
    return (quotient + 1) >> 1 > 1023 ? 1023 : (quotient + 1) >> 1;
  endfunction

  // Fill random tiles whose weights spread over the range
  task automatic make_tiles();
    longint weight;
    partial_weights = 0;
    for (int tile = 0; tile < TILES; tile++) begin
      int spread = $urandom_range(13, 8);
      for (int quad = 0; quad < QUADS; quad++) begin
        for (int channel = 0; channel < CHANNELS; channel++) begin
          int base = $urandom_range(65535, 0) - 32768;
          int noise = int'($urandom_range((1 << spread) - 1, 0)) - (1 << (spread - 1));
          ref_quads[tile][quad][16 * channel +: 16] = 16'(base);
          alt_quads[tile][quad][16 * channel +: 16] = 16'(saturate(base + noise, 16));
        end
      end
      for (int channel = 0; channel < CHANNELS; channel++) begin
        slopes[tile][16 * channel +: 16] = 16'($urandom_range(255, 0));
        offsets[tile][16 * channel +: 16] = 16'($urandom_range(16383, 2048));
        shrinks[tile][16 * channel +: 16] = 16'($urandom_range(65535, 0));
      end
      for (int channel = 0; channel < CHANNELS; channel++) begin
        weight = tile_weight(tile, channel);
        partial_weights += (weight > 0 && weight < 1023);
        for (int quad = 0; quad < QUADS; quad++) begin
          longint difference = sample(ref_quads[tile][quad], channel) - sample(alt_quads[tile][quad], channel);
          expected[tile * QUADS + quad][16 * channel +: 16] = 16'(saturate((difference * (1024 - weight) + 512) >>> 10, 16));
        end
      end
    end
  endtask

  task automatic idle_inputs();
    live_valid = 1'b0;
    live_last = 1'b0;
    live_ref = '0;
    live_alt = '0;
    replay_valid = 1'b0;
    replay_first = 1'b0;
    replay_ref = '0;
    replay_alt = '0;
  endtask

  // Run the tiles back to back with the replay at an offset from the last
  // live quad, and return the mismatches. Inputs change at the falling edge.
  task automatic run_tiles(input int offset, output int mismatches, output int latency, output int outputs);
    int replay_start [TILES];
    int sent_cycle [TILES * QUADS];
    int end_cycle;
    int sent = 0;

    mismatches = 0;
    latency = -1;
    outputs = 0;
    idle_inputs();
    noise_slope = '0;
    noise_offset = '0;
    noise_shrink = '0;
    rst_n = 1'b0;
    repeat (4) @(negedge clk_pix);
    rst_n = 1'b1;
    repeat (4) @(negedge clk_pix);

    for (int tile = 0; tile < TILES; tile++) begin
      replay_start[tile] = QUADS * tile + QUADS - 1 + offset;
    end
    end_cycle = replay_start[TILES - 1] + QUADS + 20;

    for (int cycle = 0; cycle < end_cycle; cycle++) begin
      int live_tile = cycle / QUADS;
      idle_inputs();
      if (live_tile < TILES) begin
        live_valid = 1'b1;
        live_last = (cycle % QUADS) == QUADS - 1;
        live_ref = ref_quads[live_tile][cycle % QUADS];
        live_alt = alt_quads[live_tile][cycle % QUADS];
        noise_slope = slopes[live_tile];
        noise_offset = offsets[live_tile];
        noise_shrink = shrinks[live_tile];
      end
      for (int tile = 0; tile < TILES; tile++) begin
        if (cycle >= replay_start[tile] && cycle < replay_start[tile] + QUADS) begin
          replay_valid = 1'b1;
          replay_first = cycle == replay_start[tile];
          replay_ref = ref_quads[tile][cycle - replay_start[tile]];
          replay_alt = alt_quads[tile][cycle - replay_start[tile]];
          sent_cycle[sent] = cycle;
          sent++;
        end
      end

      // Sample the outputs after the rising edge that ends this cycle
      @(posedge clk_pix);
      #1;
      if (merge_valid === 1'b1) begin
        if (outputs >= sent) begin
          $display("offset %0d: merge_valid with no replayed quad outstanding at cycle %0d", offset, cycle);
          mismatches++;
        end else begin
          int measured = cycle + 1 - sent_cycle[outputs];
          if (latency < 0) begin
            latency = measured;
          end else if (measured != latency) begin
            $display("offset %0d: quad %0d took %0d cycles, earlier quads %0d", offset, outputs, measured, latency);
            mismatches++;
          end
          if (merge_data !== expected[outputs]) begin
            mismatches++;
          end
        end
        outputs++;
      end else if (merge_valid !== 1'b0) begin
        $display("offset %0d: merge_valid unknown at cycle %0d", offset, cycle);
        mismatches++;
      end
      @(negedge clk_pix);
    end
    if (outputs != TILES * QUADS) begin
      $display("offset %0d: %0d merge outputs for %0d replayed quads", offset, outputs, TILES * QUADS);
      mismatches++;
    end
  endtask

  initial begin
    int mismatches, latency, outputs, smallest, merge_latency;
    bit passed;

    passed = 1'b1;

    idle_inputs();
    rst_n = 1'b0;
    @(negedge clk_pix);

    // Check the specified offset, then lower it until the weights come too late
    smallest = -1;
    merge_latency = -1;
    for (int offset = REPLAY_OFFSET; offset >= 1; offset--) begin
      make_tiles();
      run_tiles(offset, mismatches, latency, outputs);
      $display("offset %2d: %0d of %0d quads wrong, pin to pin %0d cycles, %0d partial weights",
               offset, mismatches, TILES * QUADS, latency, partial_weights);
      if (offset == REPLAY_OFFSET) begin
        merge_latency = latency - 1;
        if (mismatches != 0 || latency < 1) begin
          $display("FAIL  merge output wrong at the specified offset of %0d cycles", REPLAY_OFFSET);
          passed = 1'b0;
          break;
        end
        if (partial_weights < TILES) begin
          $display("FAIL  only %0d weights between 0 and 1023, too few to tell a late weight", partial_weights);
          passed = 1'b0;
          break;
        end
      end
      if (mismatches != 0) begin
        break;
      end
      smallest = offset;
    end

    if (passed) begin
      // The quad is in the input register one cycle after it is at the pin
      $display("%s  merge latency %0d cycles from the input register (%0d from pin to pin), limit %0d",
               merge_latency >= 1 && merge_latency <= MERGE_LIMIT ? "PASS" : "FAIL", merge_latency, merge_latency + 1, MERGE_LIMIT);
      passed &= merge_latency >= 1 && merge_latency <= MERGE_LIMIT;
      $display("%s  smallest replay offset with a right merge %0d cycles, so the weight latency is at most %0d, limit %0d",
               smallest >= 1 && smallest <= REPLAY_OFFSET ? "PASS" : "FAIL", smallest, smallest, REPLAY_OFFSET);
      passed &= smallest >= 1 && smallest <= REPLAY_OFFSET;
    end
    $display("latency: %s", passed ? "passed" : "failed");
    if (!passed) begin
      $error("latency check failed");
    end
    $finish;
  end

endmodule
