// Tile join, admission and replay schedule

module tile_scheduler (
  input  wire        clk_pix,
  input  wire        rst_n,

  // settings
  input  wire        settings_held_east,
  input  wire        update_pending_east,
  input  wire [3:0]  active_frames,
  output logic       apply_allowed,
  output wire  [8:0] stream_enable,

  // feeder heads, stream 0 is the reference and stream k + 1 alternate k
  input  wire  [8:0] head_valid,
  input  wire        ref_head_last,
  input  wire  [7:0] ref_head_user,
  output wire  [8:0] pop,

  // backend progress
  input  wire [15:0] coarse_rows_done_east,
  input  wire  [4:0] coarse_cols_done_east,
  input  wire        tile_drained,

  // live pass
  output wire        live_fire,
  output wire        live_fire_last,
  output wire  [2:0] noise_level,

  // replay buffers
  output logic [8:0] replay_wr_en,
  output logic [6:0] replay_wr_addr,
  output logic       replay_rd_en,
  output wire  [6:0] replay_rd_addr,
  output logic       replay_out_valid,
  output logic       replay_out_first,

  // replayed quad metadata
  output logic       rp_valid,
  output logic [2:0] rp_row,
  output logic [2:0] rp_col,
  output logic [2:0] rp_tile,
  output logic       rp_first_row,
  output logic       rp_last_row,
  output logic       rp_coarsest,
  output logic       rp_strip_first,
  output logic       rp_level_first,
  output logic       rp_burst_first
);

  // The read address of quad 0 reaches the macros this many cycles after
  // the join takes the tile's last live quad.
  localparam int REPLAY_READ_DELAY = 26;

  localparam int CREDIT_LIMIT = 5;

  typedef struct packed {
    logic [2:0] tile;
    logic       first_row;
    logic       last_row;
    logic       coarsest;
    logic       strip_first;
    logic       level_first;
    logic       burst_first;
  } tile_info_t;

  // live pass state
  logic [5:0] quad;
  logic       live_parity;
  tile_info_t live_info;
  logic [2:0] level;
  logic [2:0] in_flight;
  logic [15:0] coarse_row;
  logic       coarse_ready_first;
  logic       coarse_ready_next;

  // candidate tile at the reference head
  tile_info_t candidate;
  logic [2:0] candidate_level;
  logic       row_start;

  // admission
  logic [8:0] stream_active;
  logic       heads_ready;
  logic       at_tile_start;
  logic       settings_ready;
  logic       credit_ready;
  logic       coarse_ready;
  logic       admit_ready;
  logic       admit;

  // coarse progress
  logic [15:0] rows_ahead;
  logic        delivery_complete;
  logic        delivery_current;
  logic [2:0]  next_tile;
  logic [4:0]  columns_needed;

  // replay wait and read
  logic       wait_pending;
  logic [4:0] wait_count;
  logic       wait_parity;
  tile_info_t wait_info;
  logic       replay_start;
  logic [5:0] read_quad;
  logic       read_parity;
  tile_info_t read_info;

  // Register what comes from the east band before any logic uses it, so that
  // no path crosses the die and meets logic in one cycle. Each copy lags by a
  // cycle, which can only hold an admission back.
  logic        settings_held;
  logic        update_pending;
  logic [15:0] coarse_rows_done;
  logic [4:0]  coarse_cols_done;

  always_ff @(posedge clk_pix) begin
    if (!rst_n) begin
      settings_held    <= 1'b0;
      update_pending   <= 1'b0;
      coarse_rows_done <= '0;
      coarse_cols_done <= '0;
    end else begin
      settings_held    <= settings_held_east;
      update_pending   <= update_pending_east;
      coarse_rows_done <= coarse_rows_done_east;
      coarse_cols_done <= coarse_cols_done_east;
    end
  end

  // decode active streams
  assign stream_active[0] = 1'b1;
  for (genvar alternate = 0; alternate < 8; alternate++) begin : g_active
    assign stream_active[alternate + 1] = active_frames >= 4'(alternate + 2);
  end

  assign stream_enable = {9{settings_held}} & stream_active;

  // describe the candidate tile
  assign candidate.burst_first = ref_head_user[0];
  assign candidate.level_first = ref_head_user[1] || ref_head_user[0];
  assign candidate.strip_first = ref_head_user[6] || candidate.level_first;
  assign candidate.coarsest    = candidate.level_first ? ref_head_user[2] : live_info.coarsest;
  assign candidate.last_row    = ref_head_user[7];

  assign row_start = candidate.strip_first || live_info.tile == 3'd6;

  assign candidate.tile      = row_start ? 3'd0 : live_info.tile + 3'd1;
  assign candidate.first_row = candidate.strip_first || (!row_start && live_info.first_row);
  assign candidate_level     = candidate.level_first ? ref_head_user[5:3] : level;

  // join
  assign heads_ready    = &(head_valid | ~stream_active);
  assign at_tile_start  = quad == 6'd0;
  assign settings_ready = settings_held && !(candidate.burst_first && update_pending);
  assign credit_ready   = in_flight <= 3'(CREDIT_LIMIT);
  assign coarse_ready   = candidate.coarsest || (row_start ? coarse_ready_first : coarse_ready_next);
  assign admit_ready    = settings_ready && credit_ready && coarse_ready;

  assign live_fire      = heads_ready && (!at_tile_start || admit_ready);
  assign live_fire_last = live_fire && quad == 6'd63;
  assign admit          = live_fire && at_tile_start;
  assign pop            = {9{live_fire}} & stream_active;

  // track the live pass
  always_ff @(posedge clk_pix) begin
    if (!rst_n) begin
      quad        <= '0;
      live_parity <= 1'b0;
      live_info   <= '0;
      level       <= '0;
      coarse_row  <= '0;
    end else begin
      if (live_fire) begin
        quad <= quad + 6'd1;
      end
      if (live_fire_last) begin
        live_parity <= !live_parity;
      end
      if (admit) begin
        live_info <= candidate;
        level     <= candidate_level;
      end
      if (admit && !candidate.coarsest && candidate.tile == 3'd6) begin
        coarse_row <= coarse_row + 16'd1;
      end
    end
  end

  // count tiles in flight
  always_ff @(posedge clk_pix) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else if (admit && !tile_drained) begin
      in_flight <= in_flight + 3'd1;
    end else if (!admit && tile_drained) begin
      in_flight <= in_flight - 3'd1;
    end
  end

  // Precompute the coarse checks a cycle ahead. Their inputs change only at
  // an admission, and the next admission is at least 64 cycles away.
  assign rows_ahead        = coarse_rows_done - coarse_row;
  assign delivery_complete = rows_ahead != 16'd0 && !rows_ahead[15];
  assign delivery_current  = rows_ahead == 16'd0;
  assign next_tile         = live_info.tile + 3'd1;
  assign columns_needed    = next_tile >= 3'd6 ? 5'd16 : {1'b0, next_tile, 1'b0} + 5'd4;

  always_ff @(posedge clk_pix) begin
    if (!rst_n) begin
      coarse_ready_first <= 1'b0;
      coarse_ready_next  <= 1'b0;
    end else begin
      coarse_ready_first <= delivery_complete || (delivery_current && coarse_cols_done >= 5'd4);
      coarse_ready_next  <= delivery_complete || (delivery_current && coarse_cols_done >= columns_needed);
    end
  end

  // Let the receiver load a new set only in front of a burst's first tile
  // with nothing in flight. Admission holds until the request is taken.
  always_ff @(posedge clk_pix) begin
    if (!rst_n) begin
      apply_allowed <= 1'b0;
    end else begin
      apply_allowed <= settings_held && update_pending && at_tile_start && head_valid[0] && candidate.burst_first && in_flight == 3'd0;
    end
  end

  // write live quads into the replay buffers
  always_ff @(posedge clk_pix) begin
    if (!rst_n) begin
      replay_wr_en <= '0;
    end else begin
      replay_wr_en <= pop;
    end
  end

  always_ff @(posedge clk_pix) begin
    replay_wr_addr <= {live_parity, quad};
  end

  // wait for the replay slot
  assign replay_start = wait_pending && wait_count == 5'd0;

  always_ff @(posedge clk_pix) begin
    if (!rst_n) begin
      wait_pending <= 1'b0;
      wait_count   <= '0;
      wait_parity  <= 1'b0;
      wait_info    <= '0;
    end else if (live_fire_last) begin
      wait_pending <= 1'b1;
      wait_count   <= 5'(REPLAY_READ_DELAY - 2);
      wait_parity  <= live_parity;
      wait_info    <= live_info;
    end else if (replay_start) begin
      wait_pending <= 1'b0;
    end else if (wait_pending) begin
      wait_count <= wait_count - 5'd1;
    end
  end

  // read the replay buffers
  always_ff @(posedge clk_pix) begin
    if (!rst_n) begin
      replay_rd_en <= 1'b0;
      read_quad    <= '0;
      read_parity  <= 1'b0;
      read_info    <= '0;
    end else if (replay_start) begin
      replay_rd_en <= 1'b1;
      read_quad    <= '0;
      read_parity  <= wait_parity;
      read_info    <= wait_info;
    end else if (replay_rd_en) begin
      read_quad <= read_quad + 6'd1;
      if (read_quad == 6'd63) begin
        replay_rd_en <= 1'b0;
      end
    end
  end

  assign replay_rd_addr = {read_parity, read_quad};

  // follow the macro output
  always_ff @(posedge clk_pix) begin
    if (!rst_n) begin
      replay_out_valid <= 1'b0;
      replay_out_first <= 1'b0;
    end else begin
      replay_out_valid <= replay_rd_en;
      replay_out_first <= replay_rd_en && read_quad == 6'd0;
    end
  end

  // present metadata with the macro output
  always_ff @(posedge clk_pix) begin
    if (!rst_n) begin
      rp_valid       <= 1'b0;
      rp_row         <= '0;
      rp_col         <= '0;
      rp_tile        <= '0;
      rp_first_row   <= 1'b0;
      rp_last_row    <= 1'b0;
      rp_coarsest    <= 1'b0;
      rp_strip_first <= 1'b0;
      rp_level_first <= 1'b0;
      rp_burst_first <= 1'b0;
    end else begin
      rp_valid       <= replay_rd_en;
      rp_row         <= read_quad[5:3];
      rp_col         <= read_quad[2:0];
      rp_tile        <= read_info.tile;
      rp_first_row   <= read_info.first_row;
      rp_last_row    <= read_info.last_row;
      rp_coarsest    <= read_info.coarsest;
      rp_strip_first <= read_info.strip_first;
      rp_level_first <= read_info.level_first;
      rp_burst_first <= read_info.burst_first;
    end
  end

  assign noise_level = level;

  // Hold the checks off until this unit's reset has been seen, so that a
  // simulation from a random state does not trip them before the reset.
  bit checks_on = 1'b0;

  always @(posedge clk_pix) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  // checks
  last_follows_count: assert property (@(posedge clk_pix) disable iff (!checks_on || !rst_n) !live_fire || ref_head_last == (quad == 6'd63));
  user_only_at_start: assert property (@(posedge clk_pix) disable iff (!checks_on || !rst_n) !live_fire || at_tile_start || ref_head_user == 8'd0);
  replays_apart: assert property (@(posedge clk_pix) disable iff (!checks_on || !rst_n) !replay_start || !replay_rd_en || read_quad == 6'd63);
  one_tile_waiting: assert property (@(posedge clk_pix) disable iff (!checks_on || !rst_n) !(live_fire_last && wait_pending));
  drained_after_admit: assert property (@(posedge clk_pix) disable iff (!checks_on || !rst_n) !tile_drained || in_flight != 3'd0 || admit);
  credit_bounded: assert property (@(posedge clk_pix) disable iff (!checks_on || !rst_n) in_flight <= 3'(CREDIT_LIMIT + 1));

endmodule
