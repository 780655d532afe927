// Tile column hop

module column_hop (
  input  wire         clk_pix,
  input  wire         rst_n,

  input  wire         in_live_valid,
  input  wire         in_live_last,
  input  wire  [63:0] in_live_ref,
  input  wire  [63:0] in_live_alt_north,
  input  wire  [63:0] in_live_alt_south,
  input  wire         in_replay_valid,
  input  wire         in_replay_first,
  input  wire  [63:0] in_replay_ref,
  input  wire  [63:0] in_replay_alt_north,
  input  wire  [63:0] in_replay_alt_south,
  input  wire  [63:0] in_noise_slope,
  input  wire  [63:0] in_noise_offset,
  input  wire  [63:0] in_noise_shrink,

  // Synthesis must not merge these with the other columns' copies, which
  // share their inputs. Each column's registers sit in the spine at that column.
  (* keep *) output logic        live_valid,
  (* keep *) output logic        live_last,
  (* keep *) output logic [63:0] live_ref,
  (* keep *) output logic [63:0] live_alt_north,
  (* keep *) output logic [63:0] live_alt_south,
  (* keep *) output logic        replay_valid,
  (* keep *) output logic        replay_first,
  (* keep *) output logic [63:0] replay_ref,
  (* keep *) output logic [63:0] replay_alt_north,
  (* keep *) output logic [63:0] replay_alt_south,
  output wire         [63:0] noise_slope,
  output wire         [63:0] noise_offset,
  output wire         [63:0] noise_shrink
);

  // control
  always_ff @(posedge clk_pix) begin
    if (!rst_n) begin
      live_valid   <= 1'b0;
      live_last    <= 1'b0;
      replay_valid <= 1'b0;
      replay_first <= 1'b0;
    end else begin
      live_valid   <= in_live_valid;
      live_last    <= in_live_last;
      replay_valid <= in_replay_valid;
      replay_first <= in_replay_first;
    end
  end

  // quads
  always_ff @(posedge clk_pix) begin
    live_ref         <= in_live_ref;
    live_alt_north   <= in_live_alt_north;
    live_alt_south   <= in_live_alt_south;
    replay_ref       <= in_replay_ref;
    replay_alt_north <= in_replay_alt_north;
    replay_alt_south <= in_replay_alt_south;
  end

  // Noise changes only between levels, and a tile samples it with its last
  // live quad, so it goes from the source register to the tiles without a hop.
  assign noise_slope  = in_noise_slope;
  assign noise_offset = in_noise_offset;
  assign noise_shrink = in_noise_shrink;

endmodule
