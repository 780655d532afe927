// Pixel reset pipeline

module reset_pipeline #(
  parameter int TILES = 8
) (
  input  wire              clk_pix,
  input  wire              rst_sync_n,
  output wire              rst_front_n,
  output wire              rst_back_n,
  output wire              rst_settings_n,
  output wire  [TILES-1:0] tile_rst_n
);

  localparam int USERS = TILES + 3;

  logic             stage1;
  (* keep *) logic [USERS-1:0] stage2;
  (* keep *) logic [USERS-1:0] stage3;

  // Give every user its own second and third stage so that each output is
  // a separate register at the same depth. The tile copies sit in the spine.
  always_ff @(posedge clk_pix) begin
    if (!rst_sync_n) begin
      stage1 <= 1'b0;
      stage2 <= '0;
      stage3 <= '0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= {USERS{stage1}};
      stage3 <= stage2;
    end
  end

  assign rst_front_n    = stage3[0];
  assign rst_back_n     = stage3[1];
  assign rst_settings_n = stage3[2];
  assign tile_rst_n     = stage3[USERS-1:3];

endmodule
