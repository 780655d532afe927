// Pixel reset pipeline

module reset_pipeline #(
  parameter int TILES = 8
) (
  input  wire              clk_pix,
  input  wire              rst_sync_n,
  output wire              rst_feed_n,
  output wire              rst_front_n,
  output wire  [3:0]       rst_column_n,
  output wire              rst_back_n,
  output wire              rst_settings_n,
  output wire  [TILES-1:0] tile_rst_n
);

  localparam int USERS = TILES + 8;

  logic             stage1;
  (* keep *) logic [USERS-1:0] stage2;
  (* keep *) logic [USERS-1:0] stage3;

  // Give every user its own second and third stage, so that each output is a
  // separate register at the same depth placed beside its logic. The stages
  // shift the synchronized reset without a reset of their own, so that no
  // path from the reset pin crosses the die within one cycle.
  always_ff @(posedge clk_pix) begin
    stage1 <= rst_sync_n;
    stage2 <= {USERS{stage1}};
    stage3 <= stage2;
  end

  assign rst_feed_n        = stage3[0];
  assign rst_front_n       = stage3[1];
  assign rst_column_n      = stage3[5:2];
  assign rst_back_n        = stage3[6];
  assign rst_settings_n    = stage3[7];
  assign tile_rst_n        = stage3[USERS-1:8];

endmodule
