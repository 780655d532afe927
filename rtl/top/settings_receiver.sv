// Settings receiver

module settings_receiver (
  input  wire           clk_pix,
  input  wire           rst_n,
  input  wire           scan_en,
  input  wire           settings_request_sync,
  output wire           settings_ack,
  output wire           settings_fetch,
  input  wire  [3:0]    committed_frames,
  input  wire  [95:0]   committed_window,
  input  wire  [1535:0] committed_noise,
  input  wire           apply_allowed,
  output wire           settings_held,
  output wire           update_pending,
  output wire  [3:0]    active_frames,
  output wire  [95:0]   active_window,
  output wire  [1535:0] active_noise
);

  logic take;
  logic ack;
  logic held;
  logic fetch;

  logic [3:0]    active_frames_q;
  logic [95:0]   active_window_q;
  logic [1535:0] active_noise_q;

  // take at once when empty, else at a burst boundary
  assign take = rst_n && settings_request_sync && !ack && (!held || apply_allowed);

  // Keep fetch in a flop of its own rather than inverting held, because it
  // feeds a synchronizer in the APB domain. It stays low during the reset, so
  // that the APB side stays free to take a commit until the pixel side can
  // load a set.
  always_ff @(posedge clk_pix) begin
    if (!rst_n) begin
      ack   <= 1'b0;
      held  <= 1'b0;
      fetch <= 1'b0;
    end else if (take) begin
      ack   <= 1'b1;
      held  <= 1'b1;
      fetch <= 1'b0;
    end else begin
      fetch <= !held;
      if (!settings_request_sync) begin
        ack <= 1'b0;
      end
    end
  end

  // The committed set comes from apb_clk and is stable only while the
  // synchronized request is high. Load it through a clock gate whose enable
  // comes from the handshake alone.
  logic take_clk;

  clock_gate u_take_gate (
    .clk         (clk_pix),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (take_clk)
  );

  always_ff @(posedge take_clk) begin
    active_frames_q <= committed_frames;
    active_window_q <= committed_window;
    active_noise_q  <= committed_noise;
  end

  assign settings_ack   = ack;
  assign settings_fetch = fetch;
  assign settings_held  = held;
  assign update_pending = settings_request_sync && !ack;

  assign active_frames = active_frames_q;
  assign active_window = active_window_q;
  assign active_noise  = active_noise_q;

endmodule
