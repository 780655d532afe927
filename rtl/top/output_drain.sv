// Block drain and normalization

module output_drain (
  input  wire         clk_pix,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         tile_done,
  input  wire [2:0]   tile,
  input  wire         tile_parity,
  input  wire         tile_last_row,
  input  wire         tile_strip_first,
  input  wire         tile_level_first,
  input  wire         tile_burst_first,
  input  wire [1:0]   bank_busy_next,
  output wire         drain_read,
  output wire         drain_bank,
  output wire [6:0]   drain_addr,
  input  wire [167:0] bank_data,
  output wire         tile_drained,
  output wire         merged_tvalid,
  input  wire         merged_tready,
  output wire [63:0]  merged_tdata,
  output wire         merged_tlast,
  output wire [2:0]   merged_tuser
);

  localparam int QUEUE_DEPTH = 8;
  localparam int CAPACITY = 9;
  localparam int RECIPROCAL_DONE = 11;
  localparam int OUTPUT_STAGE = 13;

  // completed tiles waiting for their drain
  logic [7:0] queue_q [0:QUEUE_DEPTH-1];
  logic [2:0] queue_write_q;
  logic [2:0] queue_read_q;
  logic [3:0] queue_count_q;

  // block in progress: {burst, level, strip, last row, parity, tile}
  logic       block_active_q;
  logic [7:0] block_q;
  logic [2:0] block_row_q;
  logic [2:0] block_col_q;
  logic [3:0] reserved_q;
  logic       drained_q;

  // quads on their way, stage k counted from the read
  logic       valid_q [0:OUTPUT_STAGE];
  logic       last_q [0:OUTPUT_STAGE];
  logic [2:0] user_q [0:OUTPUT_STAGE];
  logic       bank_q [0:1];

  // Keep one bank select per 21 bits of the read word.
  (* keep *) logic bank_select_q [0:3];

  logic [71:0] sum_q [3:RECIPROCAL_DONE];
  logic signed [26:0] product_high_q [0:3];
  logic signed [26:0] product_middle_q [0:3];
  logic signed [25:0] product_low_q [0:3];
  logic signed [15:0] sample_q [0:3];

  // queue the completed tiles
  wire pop_tile = ~block_active_q & (queue_count_q != 4'd0);

  always_ff @(posedge clk_pix) begin
    if (tile_done) begin
      queue_q[queue_write_q] <= {tile_burst_first, tile_level_first, tile_strip_first, tile_last_row, tile_parity, tile};
    end
  end

  always_ff @(posedge clk_pix) begin
    if (!rst_n) begin
      queue_write_q <= 3'd0;
      queue_read_q <= 3'd0;
      queue_count_q <= 4'd0;
    end
    else begin
      if (tile_done) begin
        queue_write_q <= queue_write_q + 3'd1;
      end
      if (pop_tile) begin
        queue_read_q <= queue_read_q + 3'd1;
      end
      queue_count_q <= queue_count_q + {3'd0, tile_done} - {3'd0, pop_tile};
    end
  end

  // walk the block in raster order
  wire [2:0] block_tile = block_q[2:0];
  wire [2:0] row_last = block_q[4] ? 3'd7 : 3'd3;
  wire [2:0] col_last = (block_tile == 3'd6) ? 3'd7 : 3'd3;
  wire block_last = (block_row_q == row_last) & (block_col_q == col_last);
  wire [3:0] column_pair = {block_tile, 1'b0} + {2'b00, block_col_q[2:1]};
  wire credit = reserved_q < 4'(CAPACITY);
  wire pop_quad;

  assign drain_bank = block_col_q[0];
  assign drain_addr = {block_q[3] ^ block_row_q[2], block_row_q[1:0], column_pair};
  assign drain_read = block_active_q & credit & ~bank_busy_next[drain_bank];

  always_ff @(posedge clk_pix) begin
    if (!rst_n) begin
      block_active_q <= 1'b0;
      block_row_q <= 3'd0;
      block_col_q <= 3'd0;
      reserved_q <= 4'd0;
      drained_q <= 1'b0;
    end
    else begin
      if (pop_tile) begin
        block_active_q <= 1'b1;
        block_row_q <= 3'd0;
        block_col_q <= 3'd0;
      end
      else if (drain_read) begin
        if (block_last) begin
          block_active_q <= 1'b0;
        end
        if (block_col_q == col_last) begin
          block_col_q <= 3'd0;
          block_row_q <= block_row_q + 3'd1;
        end
        else begin
          block_col_q <= block_col_q + 3'd1;
        end
      end
      reserved_q <= reserved_q + {3'd0, drain_read} - {3'd0, pop_quad};
      drained_q <= drain_read & block_last;
    end
  end

  always_ff @(posedge clk_pix) begin
    if (pop_tile) begin
      block_q <= queue_q[queue_read_q];
    end
  end

  assign tile_drained = drained_q;

  // track each read through the macro and the reciprocal
  wire first_quad = (block_row_q == 3'd0) & (block_col_q == 3'd0);

  always_ff @(posedge clk_pix) begin
    if (!rst_n) begin
      for (int stage = 0; stage <= OUTPUT_STAGE; stage++) begin
        valid_q[stage] <= 1'b0;
      end
    end
    else begin
      valid_q[0] <= drain_read;
      for (int stage = 1; stage <= OUTPUT_STAGE; stage++) begin
        valid_q[stage] <= valid_q[stage-1];
      end
    end
  end

  always_ff @(posedge clk_pix) begin
    last_q[0] <= block_last;
    user_q[0] <= first_quad ? block_q[7:5] : 3'd0;
    for (int stage = 1; stage <= OUTPUT_STAGE; stage++) begin
      last_q[stage] <= last_q[stage-1];
      user_q[stage] <= user_q[stage-1];
    end
    bank_q[0] <= drain_bank;
    bank_q[1] <= bank_q[0];
    for (int copy = 0; copy < 4; copy++) begin
      bank_select_q[copy] <= bank_q[1];
    end
  end

  // pick the bank's word two cycles after the read
  logic [83:0] word;

  always_comb begin
    for (int copy = 0; copy < 4; copy++) begin
      word[21 * copy +: 21] = bank_select_q[copy] ? bank_data[84 + 21 * copy +: 21] : bank_data[21 * copy +: 21];
    end
  end

  wire [91:0] reciprocal;

  weight_reciprocal u_reciprocal (
    .clk_pix    (clk_pix),
    .weight_sum (word[83:72]),
    .reciprocal (reciprocal)
  );

  always_ff @(posedge clk_pix) begin
    sum_q[3] <= word[71:0];
    for (int stage = 4; stage <= RECIPROCAL_DONE; stage++) begin
      sum_q[stage] <= sum_q[stage-1];
    end
  end

  // normalize each channel, by three eight-bit pieces of the reciprocal
  always_ff @(posedge clk_pix) begin
    for (int channel = 0; channel < 4; channel++) begin
      product_high_q[channel] <= $signed(sum_q[RECIPROCAL_DONE][18 * channel +: 18]) * $signed({1'b0, reciprocal[23 * channel + 15 +: 8]});
      product_middle_q[channel] <= $signed(sum_q[RECIPROCAL_DONE][18 * channel +: 18]) * $signed({1'b0, reciprocal[23 * channel + 7 +: 8]});
      product_low_q[channel] <= $signed(sum_q[RECIPROCAL_DONE][18 * channel +: 18]) * $signed({1'b0, reciprocal[23 * channel +: 7]});
    end
  end

  always_ff @(posedge clk_pix) begin
    for (int channel = 0; channel < 4; channel++) begin
      logic signed [41:0] scaled;
      scaled = ((42'(product_high_q[channel]) <<< 15) + (42'(product_middle_q[channel]) <<< 7) + 42'(product_low_q[channel]) + 42'sd4096) >>> 13;
      if (scaled > 42'sd32767) begin
        sample_q[channel] <= 16'sh7FFF;
      end
      else if (scaled < -42'sd32768) begin
        sample_q[channel] <= 16'sh8000;
      end
      else begin
        sample_q[channel] <= scaled[15:0];
      end
    end
  end

  // queue the output with its flags
  output_fifo u_fifo (
    .clk_pix       (clk_pix),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write_valid   (valid_q[OUTPUT_STAGE]),
    .write_data    ({user_q[OUTPUT_STAGE], last_q[OUTPUT_STAGE], sample_q[3], sample_q[2], sample_q[1], sample_q[0]}),
    .pop           (pop_quad),
    .merged_tvalid (merged_tvalid),
    .merged_tready (merged_tready),
    .merged_tdata  (merged_tdata),
    .merged_tlast  (merged_tlast),
    .merged_tuser  (merged_tuser)
  );

  // Hold the checks off until this unit's reset has been seen, so that a
  // simulation from a random state does not trip them before the reset.
  // Scan shift scrambles the state, so it holds them off until the next reset.
  bit checks_on = 1'b0;

  always @(posedge clk_pix) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
    else if (scan_en) begin
      checks_on <= 1'b0;
    end
  end

  no_drain_queue_overflow: assert property (@(posedge clk_pix) disable iff (!checks_on || !rst_n)
    !(tile_done & (queue_count_q == 4'(QUEUE_DEPTH)) & ~pop_tile));

endmodule
