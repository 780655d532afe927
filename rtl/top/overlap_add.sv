// Overlap-add accumulation

module overlap_add (
  input  wire         clk_pix,
  input  wire         rst_n,
  input  wire [63:0]  collapsed,
  input  wire [51:0]  quad_weight,
  input  wire [11:0]  weight_contribution,
  input  wire         read_valid,
  input  wire [2:0]   read_row,
  input  wire [2:0]   read_col,
  input  wire [2:0]   read_tile,
  input  wire         read_parity,
  input  wire         update_valid,
  input  wire [2:0]   update_row,
  input  wire [2:0]   update_col,
  input  wire [2:0]   update_tile,
  input  wire         update_parity,
  input  wire         update_first_row,
  output wire [1:0]   bank_busy_next,
  input  wire         drain_read,
  input  wire         drain_bank,
  input  wire [6:0]   drain_addr,
  output wire [167:0] bank_data,
  output wire [1:0]   acc_rd_en,
  output wire [13:0]  acc_rd_addr,
  input  wire [255:0] acc_rd_data,
  output wire [1:0]   acc_wr_en,
  output wire [13:0]  acc_wr_addr,
  output wire [255:0] acc_wr_data,
  output wire [255:0] acc_wr_mask
);

  localparam logic [63:0] SAMPLE_MASK = 64'h003F_FFFF_FFFF_FFFF;
  localparam logic [63:0] LAST_MASK = 64'h0000_0000_3FFF_FFFF;

  // read port
  logic [1:0] rd_en_q;
  logic [1:0][6:0] rd_addr_q;
  logic       rmw_read_q;
  logic       rmw_bank_q;
  logic [6:0] rmw_addr_q;

  // registered macro outputs, bank b as {wsum, ch3, ch2, ch1, ch0}
  logic [83:0] bank_data_q [0:1];

  // contribution
  logic signed [19:0] product_q [0:3][0:3];
  logic signed [17:0] contribution_q [0:3];

  // Keep one copy of the select lines per channel and one for the weight sum.
  (* keep *) logic first_q [0:4];
  (* keep *) logic bank_q [0:4];

  logic       update_valid_q;
  logic [6:0] update_addr_q;

  // write port
  logic [1:0]  wr_en_q;
  logic [6:0]  wr_addr_q;
  logic [83:0] wr_data_q;

  function automatic logic [6:0] entry_address(input logic [2:0] row, input logic [1:0] col_pair,
                                               input logic [2:0] tile, input logic parity);
    logic [3:0] column_pair;
    column_pair = {tile, 1'b0} + {2'b00, col_pair};
    entry_address = {parity ^ row[2], row[1:0], column_pair};
  endfunction

  // issue the read one stage ahead of the macro
  wire [6:0] read_addr = entry_address(read_row, read_col[2:1], read_tile, read_parity);

  assign bank_busy_next = {read_valid & read_col[0], read_valid & ~read_col[0]};

  always_ff @(posedge clk_pix) begin
    if (!rst_n) begin
      rd_en_q <= 2'b00;
      rmw_read_q <= 1'b0;
    end
    else begin
      rd_en_q <= bank_busy_next | {drain_read & drain_bank, drain_read & ~drain_bank};
      rmw_read_q <= read_valid;
    end
  end

  always_ff @(posedge clk_pix) begin
    for (int bank = 0; bank < 2; bank++) begin
      rd_addr_q[bank] <= bank_busy_next[bank] ? read_addr : drain_addr;
    end
    rmw_bank_q <= read_col[0];
    rmw_addr_q <= read_addr;
  end

  always_ff @(posedge clk_pix) begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_data_q[bank] <= {acc_rd_data[128 * bank + 64 +: 30], acc_rd_data[128 * bank +: 54]};
    end
  end

  assign acc_rd_en = rd_en_q;
  assign acc_rd_addr = rd_addr_q;
  assign bank_data = {bank_data_q[1], bank_data_q[0]};

  // weight the collapsed sample by 3-bit parts of the weight, the top one 4 bits wide
  always_ff @(posedge clk_pix) begin
    for (int channel = 0; channel < 4; channel++) begin
      product_q[channel][3] <= $signed(collapsed[16 * channel +: 16]) * $signed({1'b0, quad_weight[13 * channel + 9 +: 4]});
      for (int part = 0; part < 3; part++) begin
        product_q[channel][part] <= 20'($signed(collapsed[16 * channel +: 16]) * $signed({1'b0, quad_weight[13 * channel + 3 * part +: 3]}));
      end
    end
  end

  // The weighted sample needs 19 bits before the shift but fits 18 after it.
  always_ff @(posedge clk_pix) begin
    for (int channel = 0; channel < 4; channel++) begin
      contribution_q[channel] <= 18'(((29'(product_q[channel][3]) <<< 9) + (29'(product_q[channel][2]) <<< 6) +
                                      (29'(product_q[channel][1]) <<< 3) + 29'(product_q[channel][0]) + 29'sd512) >>> 10);
    end
  end

  // mark the first contribution of each entry
  wire first = (update_first_row | update_row[2]) & ((update_tile == 3'd0) | update_col[2]);

  always_ff @(posedge clk_pix) begin
    for (int copy = 0; copy < 5; copy++) begin
      first_q[copy] <= first;
      bank_q[copy] <= update_col[0];
    end
    update_addr_q <= entry_address(update_row, update_col[2:1], update_tile, update_parity);
  end

  always_ff @(posedge clk_pix) begin
    if (!rst_n) begin
      update_valid_q <= 1'b0;
      wr_en_q <= 2'b00;
    end
    else begin
      update_valid_q <= update_valid;
      wr_en_q <= {update_valid_q & bank_q[4], update_valid_q & ~bank_q[4]};
    end
  end

  // add to the entry or replace it
  logic [83:0] entry_next;

  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      logic signed [17:0] stored;
      logic signed [18:0] total;
      stored = bank_q[channel] ? bank_data_q[1][18 * channel +: 18] : bank_data_q[0][18 * channel +: 18];
      total = 19'(stored) + 19'(contribution_q[channel]);
      if (first_q[channel]) begin
        entry_next[18 * channel +: 18] = contribution_q[channel];
      end
      else if (total > 19'sd131071) begin
        entry_next[18 * channel +: 18] = 18'h1FFFF;
      end
      else if (total < -19'sd131072) begin
        entry_next[18 * channel +: 18] = 18'h20000;
      end
      else begin
        entry_next[18 * channel +: 18] = total[17:0];
      end
    end
  end

  logic [11:0] stored_weight;
  logic [12:0] weight_total;

  always_comb begin
    stored_weight = bank_q[4] ? bank_data_q[1][83:72] : bank_data_q[0][83:72];
    weight_total = {1'b0, stored_weight} + {1'b0, weight_contribution};
    if (first_q[4]) begin
      entry_next[83:72] = weight_contribution;
    end
    else if (weight_total[12]) begin
      entry_next[83:72] = 12'd4095;
    end
    else begin
      entry_next[83:72] = weight_total[11:0];
    end
  end

  always_ff @(posedge clk_pix) begin
    wr_addr_q <= update_addr_q;
    wr_data_q <= entry_next;
  end

  assign acc_wr_en = wr_en_q;
  assign acc_wr_addr = {wr_addr_q, wr_addr_q};
  assign acc_wr_data = {{34'd0, wr_data_q[83:54]}, {10'd0, wr_data_q[53:0]}, {34'd0, wr_data_q[83:54]}, {10'd0, wr_data_q[53:0]}};
  assign acc_wr_mask = {LAST_MASK, SAMPLE_MASK, LAST_MASK, SAMPLE_MASK};

  // The schedule keeps every tile's entries apart, so a read never overtakes a pending write.
  wire [6:0] update_addr = entry_address(update_row, update_col[2:1], update_tile, update_parity);
  wire update_bank = bank_q[4];

  // Hold the checks off until this unit's reset has been seen, so that a
  // simulation from a random state does not trip them before the reset.
  bit checks_on = 1'b0;

  always @(posedge clk_pix) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  no_read_of_pending_write: assert property (@(posedge clk_pix) disable iff (!checks_on || !rst_n)
    !(rmw_read_q & (
      (update_valid & (update_col[0] == rmw_bank_q) & (update_addr == rmw_addr_q)) |
      (update_valid_q & (update_bank == rmw_bank_q) & (update_addr_q == rmw_addr_q)) |
      (wr_en_q[rmw_bank_q] & (wr_addr_q == rmw_addr_q)))));

  no_bank_read_write_collision: assert property (@(posedge clk_pix) disable iff (!checks_on || !rst_n)
    !((rd_en_q[0] & wr_en_q[0] & (rd_addr_q[0] == wr_addr_q)) | (rd_en_q[1] & wr_en_q[1] & (rd_addr_q[1] == wr_addr_q))));

  drain_only_on_free_bank: assert property (@(posedge clk_pix) disable iff (!checks_on || !rst_n)
    !(drain_read & bank_busy_next[drain_bank]));

endmodule
