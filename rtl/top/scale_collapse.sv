// Scale, reference subtraction and collapse

module scale_collapse (
  input  wire        clk_pix,
  input  wire [3:0]  set_frames,
  input  wire [75:0] tile_sum,
  input  wire [63:0] reference,
  input  wire        coarsest,
  input  wire [63:0] coarse_sample,
  output wire [63:0] collapsed
);

  // Keep one copy of the reciprocal and of the level flag per channel to limit fanout.
  (* keep *) logic [16:0] recip_q [0:3];
  (* keep *) logic        coarsest_q [0:3];

  logic signed [23:0] product_q [0:3][0:3];
  logic signed [19:0] scaled_q [0:3];
  logic signed [15:0] band_q [0:3];
  logic signed [15:0] collapsed_q [0:3];

  logic [16:0] recip;

  // look up round(65536 / N)
  always_comb begin
    case (set_frames)
      4'd1:    recip = 17'd65536;
      4'd2:    recip = 17'd32768;
      4'd3:    recip = 17'd21845;
      4'd4:    recip = 17'd16384;
      4'd5:    recip = 17'd13107;
      4'd6:    recip = 17'd10923;
      4'd7:    recip = 17'd9362;
      4'd8:    recip = 17'd8192;
      4'd9:    recip = 17'd7282;
      default: recip = 17'd0;
    endcase
  end

  always_ff @(posedge clk_pix) begin
    for (int channel = 0; channel < 4; channel++) begin
      recip_q[channel] <= recip;
    end
  end

  // multiply the sum by each reciprocal nibble, the top one five bits wide
  always_ff @(posedge clk_pix) begin
    for (int channel = 0; channel < 4; channel++) begin
      product_q[channel][3] <= $signed(tile_sum[19 * channel +: 19]) * $signed({1'b0, recip_q[channel][16:12]});
      for (int nibble = 0; nibble < 3; nibble++) begin
        product_q[channel][nibble] <= 24'($signed(tile_sum[19 * channel +: 19]) * $signed({1'b0, recip_q[channel][4 * nibble +: 4]}));
      end
    end
  end

  // add the partial products and round
  always_ff @(posedge clk_pix) begin
    for (int channel = 0; channel < 4; channel++) begin
      scaled_q[channel] <= 20'(((36'(product_q[channel][3]) <<< 12) + (36'(product_q[channel][2]) <<< 8) +
                                (36'(product_q[channel][1]) <<< 4) + 36'(product_q[channel][0]) + 36'sd32768) >>> 16);
    end
  end

  // subtract from the reference
  always_ff @(posedge clk_pix) begin
    for (int channel = 0; channel < 4; channel++) begin
      band_q[channel] <= saturate16(21'($signed(reference[16 * channel +: 16])) - 21'(scaled_q[channel]));
      coarsest_q[channel] <= coarsest;
    end
  end

  // add the coarse sample
  always_ff @(posedge clk_pix) begin
    for (int channel = 0; channel < 4; channel++) begin
      if (coarsest_q[channel]) begin
        collapsed_q[channel] <= band_q[channel];
      end
      else begin
        collapsed_q[channel] <= saturate16(21'(band_q[channel]) + 21'($signed(coarse_sample[16 * channel +: 16])));
      end
    end
  end

  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    assign collapsed[16 * channel +: 16] = collapsed_q[channel];
  end

  function automatic logic signed [15:0] saturate16(input logic signed [20:0] value);
    if (value > 21'sd32767) begin
      saturate16 = 16'sh7FFF;
    end
    else if (value < -21'sd32768) begin
      saturate16 = 16'sh8000;
    end
    else begin
      saturate16 = value[15:0];
    end
  endfunction

endmodule
