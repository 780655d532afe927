// Coarse line buffer control

module coarse_line_control (
  input  wire        clk_pix,
  input  wire        rst_n,
  input  wire        coarse_port_rst_n,
  input  wire        scan_en,
  input  wire        ports_enabled,
  input  wire        reference_synced,
  input  wire        coarse_tvalid,
  output wire        coarse_tready,
  input  wire [63:0] coarse_tdata,
  input  wire        coarse_tlast,
  input  wire [1:0]  coarse_tuser,
  output wire [15:0] coarse_rows_done,
  output wire [4:0]  coarse_cols_done,
  input  wire        read_valid,
  input  wire [2:0]  read_row,
  input  wire [2:0]  read_col,
  input  wire [2:0]  read_tile,
  input  wire        read_parity,
  output wire [63:0] coarse_sample,
  output wire        coarse_rd_en,
  output wire [5:0]  coarse_rd_addr,
  input  wire [63:0] coarse_rd_data,
  output wire        coarse_wr_en,
  output wire [5:0]  coarse_wr_addr,
  output wire [63:0] coarse_wr_data
);

  // port skid buffer, beat as {reference synced, tuser, tlast, tdata}
  logic        ready_q;
  logic [1:0]  skid_valid_q;
  logic        skid_write_q;
  logic        skid_read_q;
  wire  [67:0] skid_beat [0:1];

  // stream position
  logic        dropping_q;
  logic        delivery_start_q;
  logic        four_rows_q;
  logic        row_parity_q;
  logic [1:0]  row_index_q;
  logic [3:0]  column_q;
  logic [15:0] rows_done_q;
  logic [4:0]  cols_done_q;

  // captured beat
  logic        write_q;
  logic [5:0]  write_addr_q;
  logic [63:0] write_data_q;

  // collapse progress of the reading tile rows
  logic [15:0] rows_collapsed_q;
  logic [2:0]  tiles_collapsed_q;

  // read side
  logic        read_q;
  logic [5:0]  read_addr_q;
  logic        read_tile_last_q;
  logic [2:0]  read_tile_q;
  logic [63:0] sample_q;

  // Load the free entry on every ready cycle and let its valid bit say whether a beat came,
  // so that the port's data and flags go straight into registers.
  wire take = coarse_tvalid & ready_q;

  for (genvar entry = 0; entry < 2; entry++) begin : g_skid
    wire entry_clk;
    logic [67:0] entry_q;

    clock_gate u_entry_gate (
      .clk         (clk_pix),
      .enable      (ready_q & (skid_write_q == 1'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {reference_synced, coarse_tuser, coarse_tlast, coarse_tdata};
    end

    assign skid_beat[entry] = entry_q;
  end

  // decode the head beat
  wire [67:0] head = skid_beat[skid_read_q];
  wire        head_valid = skid_valid_q[skid_read_q];
  wire        head_synced = head[67];
  wire [1:0]  head_user = head[66:65];
  wire        head_last = head[64];
  wire [63:0] head_data = head[63:0];

  // Column xc of delivery d overwrites entries whose last reader is tile min(6, xc >> 1) of
  // the previous tile row, so it may be written once that tile has collapsed.
  function automatic logic entry_free(input logic [2:0] column_pair, input logic [15:0] delivery,
                                      input logic [15:0] rows_collapsed, input logic [2:0] tiles_collapsed);
    logic [2:0] reader;
    reader = (column_pair == 3'd7) ? 3'd6 : column_pair;
    entry_free = (rows_collapsed == delivery) | ((rows_collapsed == delivery - 16'd1) & (tiles_collapsed > reader));
  endfunction

  wire pop = head_valid & (dropping_q | entry_free(column_q[3:1], rows_done_q, rows_collapsed_q, tiles_collapsed_q));

  // A burst marker counts only once the reference stream has resynchronized, so that
  // both streams resume at the same burst after a pixel reset.
  wire keep = pop & (~dropping_q | (head_user[1] & head_synced));
  wire starts = delivery_start_q | dropping_q;
  wire four_rows = starts ? head_user[0] : four_rows_q;
  wire row_parity = starts ? (~head_user[0] & ~row_parity_q) : row_parity_q;
  wire [1:0] row_base = four_rows ? 2'd0 : {~row_parity, 1'b0};
  wire column_last_row = four_rows ? (row_index_q == 2'd3) : (row_index_q == 2'd1);

  logic        dropping_next;
  logic        delivery_start_next;
  logic [1:0]  row_index_next;
  logic [3:0]  column_next;
  logic [15:0] rows_done_next;
  logic [4:0]  cols_done_next;

  // advance the stream position
  always_comb begin
    dropping_next = dropping_q;
    delivery_start_next = delivery_start_q;
    row_index_next = row_index_q;
    column_next = column_q;
    rows_done_next = rows_done_q;
    cols_done_next = cols_done_q;
    if (keep) begin
      dropping_next = 1'b0;
      delivery_start_next = head_last;
      if (head_last) begin
        row_index_next = 2'd0;
        column_next = 4'd0;
        rows_done_next = rows_done_q + 16'd1;
        cols_done_next = 5'd0;
      end
      else if (column_last_row) begin
        row_index_next = 2'd0;
        column_next = column_q + 4'd1;
        cols_done_next = cols_done_q + 5'd1;
      end
      else begin
        row_index_next = row_index_q + 2'd1;
      end
    end
  end

  // Raise ready only if a free entry is left after a beat in the current cycle, so that
  // ready depends on no port input.
  wire [1:0] held = {1'b0, skid_valid_q[0]} + {1'b0, skid_valid_q[1]};
  wire ready_next = ports_enabled & ((held + {1'b0, ready_q}) <= ({1'b0, pop} + 2'd1));

  always_ff @(posedge clk_pix) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      skid_valid_q <= 2'b00;
      skid_write_q <= 1'b0;
      skid_read_q <= 1'b0;
      dropping_q <= 1'b1;
      delivery_start_q <= 1'b1;
      four_rows_q <= 1'b0;
      row_parity_q <= 1'b0;
      row_index_q <= 2'd0;
      column_q <= 4'd0;
      rows_done_q <= 16'd0;
      cols_done_q <= 5'd0;
      write_q <= 1'b0;
    end
    else begin
      ready_q <= ready_next;
      for (int entry = 0; entry < 2; entry++) begin
        if (take & (skid_write_q == 1'(entry))) begin
          skid_valid_q[entry] <= 1'b1;
        end
        else if (pop & (skid_read_q == 1'(entry))) begin
          skid_valid_q[entry] <= 1'b0;
        end
      end
      if (take) begin
        skid_write_q <= ~skid_write_q;
      end
      if (pop) begin
        skid_read_q <= ~skid_read_q;
      end
      dropping_q <= dropping_next;
      delivery_start_q <= delivery_start_next;
      row_index_q <= row_index_next;
      column_q <= column_next;
      rows_done_q <= rows_done_next;
      cols_done_q <= cols_done_next;
      write_q <= keep;
      if (keep) begin
        four_rows_q <= four_rows;
        row_parity_q <= row_parity;
      end
    end
  end

  // capture the beat for the write
  always_ff @(posedge clk_pix) begin
    write_addr_q <= {row_base + row_index_q, column_q};
    write_data_q <= head_data;
  end

  // Gate the ready with a register of the synchronized reset beside the port,
  // so that it falls at the first edge of a reset and changes only at edges.
  logic port_reset_q;

  always_ff @(posedge clk_pix) begin
    port_reset_q <= coarse_port_rst_n;
  end

  assign coarse_tready = ready_q & port_reset_q;
  assign coarse_rows_done = rows_done_q;
  assign coarse_cols_done = cols_done_q;
  assign coarse_wr_en = write_q;
  assign coarse_wr_addr = write_addr_q;
  assign coarse_wr_data = write_data_q;

  // read coarse row (4r + j) >> 1 and column (4p + i) >> 1
  wire [3:0] coarse_column = {read_tile, 1'b0} + {2'b00, read_col[2:1]};
  wire [1:0] coarse_row = {read_parity, 1'b0} + read_row[2:1];

  always_ff @(posedge clk_pix) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      read_tile_last_q <= 1'b0;
    end
    else begin
      read_q <= read_valid;
      read_tile_last_q <= read_valid & (read_row == 3'd7) & (read_col == 3'd7);
    end
  end

  always_ff @(posedge clk_pix) begin
    read_addr_q <= {coarse_row, coarse_column};
    read_tile_q <= read_tile;
    sample_q <= coarse_rd_data;
  end

  assign coarse_rd_en = read_q;
  assign coarse_rd_addr = read_addr_q;
  assign coarse_sample = sample_q;

  // count tiles whose last coarse read has been issued
  always_ff @(posedge clk_pix) begin
    if (!rst_n) begin
      rows_collapsed_q <= 16'd0;
      tiles_collapsed_q <= 3'd0;
    end
    else if (read_tile_last_q) begin
      if (read_tile_q == 3'd6) begin
        rows_collapsed_q <= rows_collapsed_q + 16'd1;
        tiles_collapsed_q <= 3'd0;
      end
      else begin
        tiles_collapsed_q <= read_tile_q + 3'd1;
      end
    end
  end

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

  no_coarse_read_write_collision: assert property (@(posedge clk_pix) disable iff (!checks_on || !rst_n)
    !(coarse_rd_en & coarse_wr_en & (coarse_rd_addr == coarse_wr_addr)));

  no_skid_overflow: assert property (@(posedge clk_pix) disable iff (!checks_on || !rst_n)
    !(take & skid_valid_q[skid_write_q]));

  delivery_ends_at_last_column: assert property (@(posedge clk_pix) disable iff (!checks_on || !rst_n)
    !(keep & head_last & ~(column_last_row & (column_q == 4'd15))));

endmodule
