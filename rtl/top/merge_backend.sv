// Merge back end

module merge_backend (
  input  wire         clk_pix,
  input  wire         rst_n,
  input  wire         coarse_port_rst_n,
  input  wire         scan_en,
  input  wire [3:0]   set_frames,
  input  wire [95:0]  set_window,
  input  wire         ports_enabled,
  input  wire         reference_synced,
  input  wire         rp_valid,
  input  wire [63:0]  rp_ref,
  input  wire [2:0]   rp_row,
  input  wire [2:0]   rp_col,
  input  wire [2:0]   rp_tile,
  input  wire         rp_first_row,
  input  wire         rp_last_row,
  input  wire         rp_coarsest,
  input  wire         rp_strip_first,
  input  wire         rp_level_first,
  input  wire         rp_burst_first,
  input  wire [7:0]   tile_merge_valid,
  input  wire [511:0] tile_merge_data,
  input  wire         coarse_tvalid,
  output wire         coarse_tready,
  input  wire [63:0]  coarse_tdata,
  input  wire         coarse_tlast,
  input  wire [1:0]   coarse_tuser,
  output wire [15:0]  coarse_rows_done,
  output wire [4:0]   coarse_cols_done,
  output wire         tile_drained,
  output wire         merged_tvalid,
  input  wire         merged_tready,
  output wire [63:0]  merged_tdata,
  output wire         merged_tlast,
  output wire [2:0]   merged_tuser,
  output wire [1:0]   acc_rd_en,
  output wire [13:0]  acc_rd_addr,
  input  wire [255:0] acc_rd_data,
  output wire [1:0]   acc_wr_en,
  output wire [13:0]  acc_wr_addr,
  output wire [255:0] acc_wr_data,
  output wire [255:0] acc_wr_mask,
  output wire         coarse_rd_en,
  output wire [5:0]   coarse_rd_addr,
  input  wire [63:0]  coarse_rd_data,
  output wire         coarse_wr_en,
  output wire [5:0]   coarse_wr_addr,
  output wire [63:0]  coarse_wr_data
);

  // The replayed quad leaves the broadcast register 2 + 5 + 2 cycles before its tile
  // outputs reach the input register here, stage 0.
  localparam int ALIGN_DELAY = 9;

  // stages that take a quad's tags
  localparam int WEIGHT_STAGE = 2;
  localparam int COARSE_READ_STAGE = 3;
  localparam int BAND_STAGE = 5;
  localparam int ACC_READ_STAGE = 6;
  localparam int ACC_UPDATE_STAGE = 8;
  localparam int LAST_STAGE = 10;
  localparam int META_DEPTH = ALIGN_DELAY + LAST_STAGE;

  // The reference comes from the last column hop, one cycle after the other tags.
  localparam int REF_DEPTH = ALIGN_DELAY + BAND_STAGE - 1;

  // quad tags
  localparam int VALID = 0;
  localparam int ROW = 1;
  localparam int COL = 4;
  localparam int TILE = 7;
  localparam int PARITY = 10;
  localparam int FIRST_ROW = 11;
  localparam int LAST_ROW = 12;
  localparam int COARSEST = 13;
  localparam int STRIP_FIRST = 14;
  localparam int LEVEL_FIRST = 15;
  localparam int BURST_FIRST = 16;
  localparam int TAG_WIDTH = 17;

  logic [TAG_WIDTH-1:0] tag_q [1:META_DEPTH];
  logic [63:0]          ref_q [1:REF_DEPTH];
  logic                 row_parity_q;

  wire [TAG_WIDTH-1:0] tag_in = {rp_burst_first, rp_level_first, rp_strip_first, rp_coarsest, rp_last_row,
                                 rp_first_row, 1'b0, rp_tile, rp_col, rp_row, rp_valid};

  // track the tile row's parity, which the accumulator and coarse addresses need
  wire [TAG_WIDTH-1:0] tag_entry = tag_q[1];
  wire tile_start = tag_entry[VALID] & (tag_entry[ROW +: 3] == 3'd0) & (tag_entry[COL +: 3] == 3'd0);
  logic row_parity;

  always_comb begin
    row_parity = row_parity_q;
    if (tile_start & tag_entry[FIRST_ROW]) begin
      row_parity = 1'b0;
    end
    else if (tile_start & (tag_entry[TILE +: 3] == 3'd0)) begin
      row_parity = ~row_parity_q;
    end
  end

  // delay the tags and the reference
  always_ff @(posedge clk_pix) begin
    if (!rst_n) begin
      row_parity_q <= 1'b0;
      for (int stage = 1; stage <= META_DEPTH; stage++) begin
        tag_q[stage] <= '0;
      end
    end
    else begin
      row_parity_q <= row_parity;
      tag_q[1] <= tag_in;
      tag_q[2] <= {tag_entry[TAG_WIDTH-1:PARITY+1], row_parity, tag_entry[PARITY-1:0]};
      for (int stage = 3; stage <= META_DEPTH; stage++) begin
        tag_q[stage] <= tag_q[stage-1];
      end
    end
  end

  always_ff @(posedge clk_pix) begin
    ref_q[1] <= rp_ref;
    for (int stage = 2; stage <= REF_DEPTH; stage++) begin
      ref_q[stage] <= ref_q[stage-1];
    end
  end

  wire [TAG_WIDTH-1:0] tag [0:LAST_STAGE];

  for (genvar stage = 0; stage <= LAST_STAGE; stage++) begin : g_stage
    assign tag[stage] = tag_q[ALIGN_DELAY + stage];
  end

  // sum the active tiles
  wire        first_tile_valid;
  wire [75:0] sum;

  tile_sum u_tile_sum (
    .clk_pix          (clk_pix),
    .rst_n            (rst_n),
    .set_frames       (set_frames),
    .tile_merge_valid (tile_merge_valid),
    .tile_merge_data  (tile_merge_data),
    .first_tile_valid (first_tile_valid),
    .tile_sum         (sum)
  );

  // scale, subtract and collapse
  wire [63:0] coarse_sample;
  wire [63:0] collapsed;

  scale_collapse u_scale_collapse (
    .clk_pix       (clk_pix),
    .set_frames    (set_frames),
    .tile_sum      (sum),
    .reference     (ref_q[REF_DEPTH]),
    .coarsest      (tag[BAND_STAGE][COARSEST]),
    .coarse_sample (coarse_sample),
    .collapsed     (collapsed)
  );

  // buffer the coarse level
  coarse_line_control u_coarse (
    .clk_pix           (clk_pix),
    .rst_n             (rst_n),
    .coarse_port_rst_n (coarse_port_rst_n),
    .scan_en           (scan_en),
    .ports_enabled     (ports_enabled),
    .reference_synced  (reference_synced),
    .coarse_tvalid     (coarse_tvalid),
    .coarse_tready     (coarse_tready),
    .coarse_tdata      (coarse_tdata),
    .coarse_tlast      (coarse_tlast),
    .coarse_tuser      (coarse_tuser),
    .coarse_rows_done  (coarse_rows_done),
    .coarse_cols_done  (coarse_cols_done),
    .read_valid        (tag[COARSE_READ_STAGE][VALID] & ~tag[COARSE_READ_STAGE][COARSEST]),
    .read_row          (tag[COARSE_READ_STAGE][ROW +: 3]),
    .read_col          (tag[COARSE_READ_STAGE][COL +: 3]),
    .read_tile         (tag[COARSE_READ_STAGE][TILE +: 3]),
    .read_parity       (tag[COARSE_READ_STAGE][PARITY]),
    .coarse_sample     (coarse_sample),
    .coarse_rd_en      (coarse_rd_en),
    .coarse_rd_addr    (coarse_rd_addr),
    .coarse_rd_data    (coarse_rd_data),
    .coarse_wr_en      (coarse_wr_en),
    .coarse_wr_addr    (coarse_wr_addr),
    .coarse_wr_data    (coarse_wr_data)
  );

  // window weights
  wire [51:0] quad_weight;
  wire [11:0] weight_contribution;

  window_weight u_window (
    .clk_pix             (clk_pix),
    .set_window          (set_window),
    .row                 (tag[WEIGHT_STAGE][ROW +: 3]),
    .col                 (tag[WEIGHT_STAGE][COL +: 3]),
    .tile                (tag[WEIGHT_STAGE][TILE +: 3]),
    .first_row           (tag[WEIGHT_STAGE][FIRST_ROW]),
    .last_row            (tag[WEIGHT_STAGE][LAST_ROW]),
    .quad_weight         (quad_weight),
    .weight_contribution (weight_contribution)
  );

  // accumulate
  wire [1:0]   bank_busy_next;
  wire         drain_read;
  wire         drain_bank;
  wire [6:0]   drain_addr;
  wire [167:0] bank_data;

  overlap_add u_overlap_add (
    .clk_pix             (clk_pix),
    .rst_n               (rst_n),
    .collapsed           (collapsed),
    .quad_weight         (quad_weight),
    .weight_contribution (weight_contribution),
    .read_valid          (tag[ACC_READ_STAGE][VALID]),
    .read_row            (tag[ACC_READ_STAGE][ROW +: 3]),
    .read_col            (tag[ACC_READ_STAGE][COL +: 3]),
    .read_tile           (tag[ACC_READ_STAGE][TILE +: 3]),
    .read_parity         (tag[ACC_READ_STAGE][PARITY]),
    .update_valid        (tag[ACC_UPDATE_STAGE][VALID]),
    .update_row          (tag[ACC_UPDATE_STAGE][ROW +: 3]),
    .update_col          (tag[ACC_UPDATE_STAGE][COL +: 3]),
    .update_tile         (tag[ACC_UPDATE_STAGE][TILE +: 3]),
    .update_parity       (tag[ACC_UPDATE_STAGE][PARITY]),
    .update_first_row    (tag[ACC_UPDATE_STAGE][FIRST_ROW]),
    .bank_busy_next      (bank_busy_next),
    .drain_read          (drain_read),
    .drain_bank          (drain_bank),
    .drain_addr          (drain_addr),
    .bank_data           (bank_data),
    .acc_rd_en           (acc_rd_en),
    .acc_rd_addr         (acc_rd_addr),
    .acc_rd_data         (acc_rd_data),
    .acc_wr_en           (acc_wr_en),
    .acc_wr_addr         (acc_wr_addr),
    .acc_wr_data         (acc_wr_data),
    .acc_wr_mask         (acc_wr_mask)
  );

  // drain completed blocks
  wire [TAG_WIDTH-1:0] written = tag[LAST_STAGE];

  output_drain u_drain (
    .clk_pix          (clk_pix),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .tile_done        (written[VALID] & (written[ROW +: 3] == 3'd7) & (written[COL +: 3] == 3'd7)),
    .tile             (written[TILE +: 3]),
    .tile_parity      (written[PARITY]),
    .tile_last_row    (written[LAST_ROW]),
    .tile_strip_first (written[STRIP_FIRST]),
    .tile_level_first (written[LEVEL_FIRST]),
    .tile_burst_first (written[BURST_FIRST]),
    .bank_busy_next   (bank_busy_next),
    .drain_read       (drain_read),
    .drain_bank       (drain_bank),
    .drain_addr       (drain_addr),
    .bank_data        (bank_data),
    .tile_drained     (tile_drained),
    .merged_tvalid    (merged_tvalid),
    .merged_tready    (merged_tready),
    .merged_tdata     (merged_tdata),
    .merged_tlast     (merged_tlast),
    .merged_tuser     (merged_tuser)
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

  tiles_return_together: assert property (@(posedge clk_pix) disable iff (!checks_on || !rst_n)
    tile_merge_valid == {8{tile_merge_valid[0]}});

  tile_outputs_aligned: assert property (@(posedge clk_pix) disable iff (!checks_on || !rst_n)
    first_tile_valid == tag[0][VALID]);

endmodule
