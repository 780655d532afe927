// Broadcast source registers

module broadcast_source (
  input  wire           clk_pix,
  input  wire           rst_n,

  // live quads at the join
  input  wire           live_fire,
  input  wire           live_fire_last,
  input  wire  [63:0]   ref_head_data,
  input  wire  [511:0]  alt_head_data,

  // replayed quads at the macro outputs
  input  wire           replay_out_valid,
  input  wire           replay_out_first,
  input  wire  [63:0]   replay_ref_data,
  input  wire  [511:0]  replay_alt_data,

  // noise registers of the live level
  input  wire  [2:0]    noise_level,
  input  wire  [1535:0] active_noise,

  output logic          live_valid,
  output logic          live_last,
  output logic [63:0]   live_ref,
  output logic [511:0]  live_alt,
  output wire           replay_valid,
  output wire           replay_first,
  output wire  [63:0]   replay_ref,
  output wire  [511:0]  replay_alt,
  output wire  [63:0]   noise_slope,
  output wire  [63:0]   noise_offset,
  output wire  [63:0]   noise_shrink
);

  localparam int LEVELS      = 8;
  localparam int LEVEL_BITS  = 192;
  localparam int CLONE_BITS  = 24;

  // Clone the one-hot level select so that each copy drives the AND-OR
  // select of 24 noise bits. Synthesis must not merge the copies.
  (* keep *) logic [7:0] level_select_clone0;
  (* keep *) logic [7:0] level_select_clone1;
  (* keep *) logic [7:0] level_select_clone2;
  (* keep *) logic [7:0] level_select_clone3;
  (* keep *) logic [7:0] level_select_clone4;
  (* keep *) logic [7:0] level_select_clone5;
  (* keep *) logic [7:0] level_select_clone6;
  (* keep *) logic [7:0] level_select_clone7;

  logic [7:0][7:0]          level_select;
  logic [7:0]               level_decoded;
  logic [LEVEL_BITS-1:0]    noise_selected;
  logic [LEVEL_BITS-1:0]    noise_source;

  // control
  always_ff @(posedge clk_pix) begin
    if (!rst_n) begin
      live_valid   <= 1'b0;
      live_last    <= 1'b0;
    end else begin
      live_valid   <= live_fire;
      live_last    <= live_fire_last;
    end
  end

  // live quads
  always_ff @(posedge clk_pix) begin
    live_ref <= ref_head_data;
    live_alt <= alt_head_data;
  end

  // The macros' outputs are registers already, so replayed quads go on to
  // the column hops without another stage.
  assign replay_valid = replay_out_valid;
  assign replay_first = replay_out_first;
  assign replay_ref   = replay_ref_data;
  assign replay_alt   = replay_alt_data;

  // decode the level
  always_comb begin
    level_decoded = '0;
    level_decoded[noise_level] = 1'b1;
  end

  always_ff @(posedge clk_pix) begin
    if (!rst_n) begin
      level_select_clone0 <= 8'd1;
      level_select_clone1 <= 8'd1;
      level_select_clone2 <= 8'd1;
      level_select_clone3 <= 8'd1;
      level_select_clone4 <= 8'd1;
      level_select_clone5 <= 8'd1;
      level_select_clone6 <= 8'd1;
      level_select_clone7 <= 8'd1;
    end else begin
      level_select_clone0 <= level_decoded;
      level_select_clone1 <= level_decoded;
      level_select_clone2 <= level_decoded;
      level_select_clone3 <= level_decoded;
      level_select_clone4 <= level_decoded;
      level_select_clone5 <= level_decoded;
      level_select_clone6 <= level_decoded;
      level_select_clone7 <= level_decoded;
    end
  end

  assign level_select[0] = level_select_clone0;
  assign level_select[1] = level_select_clone1;
  assign level_select[2] = level_select_clone2;
  assign level_select[3] = level_select_clone3;
  assign level_select[4] = level_select_clone4;
  assign level_select[5] = level_select_clone5;
  assign level_select[6] = level_select_clone6;
  assign level_select[7] = level_select_clone7;

  // select the level's noise registers
  for (genvar noise_bit = 0; noise_bit < LEVEL_BITS; noise_bit++) begin : g_noise_bit
    logic [LEVELS-1:0] candidates;
    for (genvar level = 0; level < LEVELS; level++) begin : g_level
      assign candidates[level] = active_noise[LEVEL_BITS * level + noise_bit];
    end
    assign noise_selected[noise_bit] = |(candidates & level_select[noise_bit / CLONE_BITS]);
  end

  // The noise source trails the level by two cycles. A tile needs its
  // noise only with its last live quad, so the lag is harmless.
  always_ff @(posedge clk_pix) begin
    noise_source <= noise_selected;
  end

  // regroup by field, channel c in bits 16c+15:16c
  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    assign noise_slope[16 * channel +: 16]  = noise_source[48 * channel +: 16];
    assign noise_offset[16 * channel +: 16] = noise_source[48 * channel + 16 +: 16];
    assign noise_shrink[16 * channel +: 16] = noise_source[48 * channel + 32 +: 16];
  end

endmodule
