// Merge tile harnesses for mutant proofs

// the tile alone, every input free but scan
module tile_alone (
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
  output wire [63:0] merge_data
);

  wire [7:0] scan_out;

  merge_tile u_tile (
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
    .scan_in      (8'h00),
    .scan_out     (scan_out)
  );

endmodule

// The tile as the top drives u_tile0: the reset pipeline, the scheduler, the
// broadcast registers and column hop 0 give its controls. The scheduler's
// inputs, the quads and the noise settings are free, which allows more than
// the top does. Only the order of live passes and replays is the top's.
module tile_scheduled (
  input  wire        clk_pix,
  input  wire        rst_sync_n,
  input  wire        settings_held_east,
  input  wire        update_pending_east,
  input  wire [3:0]  active_frames,
  input  wire [8:0]  head_valid,
  input  wire        ref_head_last,
  input  wire [7:0]  ref_head_user,
  input  wire [15:0] coarse_rows_done_east,
  input  wire [4:0]  coarse_cols_done_east,
  input  wire        tile_drained,
  input  wire [63:0] live_ref,
  input  wire [63:0] live_alt,
  input  wire [63:0] replay_ref,
  input  wire [63:0] replay_alt,
  input  wire [63:0] noise_slope,
  input  wire [63:0] noise_offset,
  input  wire [63:0] noise_shrink,
  output wire        merge_valid,
  output wire [63:0] merge_data
);

  // resets
  wire       rst_feed_n;
  wire       rst_front_n;
  wire [3:0] rst_column_n;
  wire       rst_back_n;
  wire       rst_settings_n;
  wire [7:0] tile_rst_n;

  reset_pipeline #(.TILES(8)) u_reset_pipeline (
    .clk_pix        (clk_pix),
    .rst_sync_n     (rst_sync_n),
    .rst_feed_n     (rst_feed_n),
    .rst_front_n    (rst_front_n),
    .rst_column_n   (rst_column_n),
    .rst_back_n     (rst_back_n),
    .rst_settings_n (rst_settings_n),
    .tile_rst_n     (tile_rst_n)
  );

  // schedule
  wire       apply_allowed;
  wire [8:0] stream_enable;
  wire [8:0] pop;
  wire       live_fire;
  wire       live_fire_last;
  wire [2:0] noise_level;
  wire [8:0] replay_wr_en;
  wire [6:0] replay_wr_addr;
  wire       replay_rd_en;
  wire [6:0] replay_rd_addr;
  wire       replay_out_valid;
  wire       replay_out_first;
  wire       rp_valid;
  wire [2:0] rp_row;
  wire [2:0] rp_col;
  wire [2:0] rp_tile;
  wire       rp_first_row;
  wire       rp_last_row;
  wire       rp_coarsest;
  wire       rp_strip_first;
  wire       rp_level_first;
  wire       rp_burst_first;

  tile_scheduler u_scheduler (
    .clk_pix               (clk_pix),
    .rst_n                 (rst_front_n),
    .settings_held_east    (settings_held_east),
    .update_pending_east   (update_pending_east),
    .active_frames         (active_frames),
    .apply_allowed         (apply_allowed),
    .stream_enable         (stream_enable),
    .head_valid            (head_valid),
    .ref_head_last         (ref_head_last),
    .ref_head_user         (ref_head_user),
    .pop                   (pop),
    .coarse_rows_done_east (coarse_rows_done_east),
    .coarse_cols_done_east (coarse_cols_done_east),
    .tile_drained          (tile_drained),
    .live_fire             (live_fire),
    .live_fire_last        (live_fire_last),
    .noise_level           (noise_level),
    .replay_wr_en          (replay_wr_en),
    .replay_wr_addr        (replay_wr_addr),
    .replay_rd_en          (replay_rd_en),
    .replay_rd_addr        (replay_rd_addr),
    .replay_out_valid      (replay_out_valid),
    .replay_out_first      (replay_out_first),
    .rp_valid              (rp_valid),
    .rp_row                (rp_row),
    .rp_col                (rp_col),
    .rp_tile               (rp_tile),
    .rp_first_row          (rp_first_row),
    .rp_last_row           (rp_last_row),
    .rp_coarsest           (rp_coarsest),
    .rp_strip_first        (rp_strip_first),
    .rp_level_first        (rp_level_first),
    .rp_burst_first        (rp_burst_first)
  );

  // broadcast registers
  wire          source_live_valid;
  wire          source_live_last;
  wire [63:0]   source_live_ref;
  wire [511:0]  source_live_alt;
  wire          source_replay_valid;
  wire          source_replay_first;
  wire [63:0]   source_replay_ref;
  wire [511:0]  source_replay_alt;
  wire [63:0]   source_noise_slope;
  wire [63:0]   source_noise_offset;
  wire [63:0]   source_noise_shrink;

  broadcast_source u_broadcast_source (
    .clk_pix          (clk_pix),
    .rst_n            (rst_front_n),
    .live_fire        (live_fire),
    .live_fire_last   (live_fire_last),
    .ref_head_data    (live_ref),
    .alt_head_data    ({448'd0, live_alt}),
    .replay_out_valid (replay_out_valid),
    .replay_out_first (replay_out_first),
    .replay_ref_data  (replay_ref),
    .replay_alt_data  ({448'd0, replay_alt}),
    .noise_level      (noise_level),
    .active_noise     (1536'd0),
    .live_valid       (source_live_valid),
    .live_last        (source_live_last),
    .live_ref         (source_live_ref),
    .live_alt         (source_live_alt),
    .replay_valid     (source_replay_valid),
    .replay_first     (source_replay_first),
    .replay_ref       (source_replay_ref),
    .replay_alt       (source_replay_alt),
    .noise_slope      (source_noise_slope),
    .noise_offset     (source_noise_offset),
    .noise_shrink     (source_noise_shrink)
  );

  // column hop 0
  wire        column_live_valid;
  wire        column_live_last;
  wire [63:0] column_live_ref;
  wire [63:0] column_live_alt_north;
  wire [63:0] column_live_alt_south;
  wire        column_replay_valid;
  wire        column_replay_first;
  wire [63:0] column_replay_ref;
  wire [63:0] column_replay_alt_north;
  wire [63:0] column_replay_alt_south;
  wire [63:0] column_noise_slope;
  wire [63:0] column_noise_offset;
  wire [63:0] column_noise_shrink;

  column_hop u_column_hop0 (
    .clk_pix             (clk_pix),
    .rst_n               (rst_column_n[0]),
    .in_live_valid       (source_live_valid),
    .in_live_last        (source_live_last),
    .in_live_ref         (source_live_ref),
    .in_live_alt_north   (source_live_alt[63:0]),
    .in_live_alt_south   (source_live_alt[319:256]),
    .in_replay_valid     (source_replay_valid),
    .in_replay_first     (source_replay_first),
    .in_replay_ref       (source_replay_ref),
    .in_replay_alt_north (source_replay_alt[63:0]),
    .in_replay_alt_south (source_replay_alt[319:256]),
    .in_noise_slope      (noise_slope),
    .in_noise_offset     (noise_offset),
    .in_noise_shrink     (noise_shrink),
    .live_valid          (column_live_valid),
    .live_last           (column_live_last),
    .live_ref            (column_live_ref),
    .live_alt_north      (column_live_alt_north),
    .live_alt_south      (column_live_alt_south),
    .replay_valid        (column_replay_valid),
    .replay_first        (column_replay_first),
    .replay_ref          (column_replay_ref),
    .replay_alt_north    (column_replay_alt_north),
    .replay_alt_south    (column_replay_alt_south),
    .noise_slope         (column_noise_slope),
    .noise_offset        (column_noise_offset),
    .noise_shrink        (column_noise_shrink)
  );

  // tile 0
  wire [7:0] scan_out;

  merge_tile u_tile0 (
    .clk_pix      (clk_pix),
    .rst_n        (tile_rst_n[0]),
    .live_valid   (column_live_valid),
    .live_last    (column_live_last),
    .live_ref     (column_live_ref),
    .live_alt     (column_live_alt_north),
    .replay_valid (column_replay_valid),
    .replay_first (column_replay_first),
    .replay_ref   (column_replay_ref),
    .replay_alt   (column_replay_alt_north),
    .noise_slope  (column_noise_slope),
    .noise_offset (column_noise_offset),
    .noise_shrink (column_noise_shrink),
    .merge_valid  (merge_valid),
    .merge_data   (merge_data),
    .scan_en      (1'b0),
    .scan_in      (8'h00),
    .scan_out     (scan_out)
  );

endmodule
