// APB register file

module apb_registers (
  input  wire           apb_clk,
  input  wire           rst_n,
  input  wire           scan_en,
  input  wire           apb_psel,
  input  wire           apb_penable,
  input  wire           apb_pwrite,
  input  wire  [11:0]   apb_paddr,
  input  wire  [31:0]   apb_pwdata,
  input  wire  [3:0]    apb_pstrb,
  input  wire  [2:0]    apb_pprot,
  output wire  [31:0]   apb_prdata,
  output wire           apb_pready,
  output wire           apb_pslverr,
  output wire  [3:0]    committed_frames,
  output wire  [95:0]   committed_window,
  output wire  [1535:0] committed_noise,
  output wire           settings_request,
  input  wire           settings_ack_sync,
  input  wire           settings_fetch_sync
);

  localparam logic [11:0] FRAMES_ADDRESS = 12'h000;
  localparam logic [11:0] COMMIT_ADDRESS = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] NOISE_BASE     = 12'h100;
  localparam logic [11:0] NOISE_END      = 12'h300;

  localparam logic [3:0] FRAMES_RESET = 4'd9;
  localparam logic [3:0] FRAMES_MAX   = 4'd9;

  // staging registers
  logic [3:0]  staging_frames;
  logic [11:0] staging_window [8];
  wire  [15:0] staging_noise [8][4][3];

  // committed set
  logic [3:0]    committed_frames_q;
  logic [95:0]   committed_window_q;
  logic [1535:0] committed_noise_q;

  // flat copies in the committed layout
  logic [95:0]   staging_window_flat;
  logic [1535:0] staging_noise_flat;

  // address decode
  logic        frames_hit;
  logic        commit_hit;
  logic        status_hit;
  logic        window_hit;
  logic        noise_hit;
  logic [2:0]  window_index;
  logic [11:0] noise_offset;
  logic [2:0]  noise_level;
  logic [1:0]  noise_channel;
  logic [1:0]  noise_field;
  logic [1:0]  field_index;

  // write data checks
  logic [3:0] frames_value;
  logic       frames_refused;
  logic       commit_bit;

  // response
  logic [31:0] read_data;
  logic        refused;
  logic [31:0] prdata_q;
  logic        pslverr_q;
  logic        write_enable;
  logic        commit_now;

  // handshake
  logic request;
  logic valid;
  logic busy;
  logic commit_pending;
  logic fetch_start;

  // decode
  assign frames_hit = apb_paddr == FRAMES_ADDRESS;
  assign commit_hit = apb_paddr == COMMIT_ADDRESS;
  assign status_hit = apb_paddr == STATUS_ADDRESS;

  assign window_hit   = apb_paddr[11:5] == 7'h02 && apb_paddr[1:0] == 2'b00;
  assign window_index = apb_paddr[4:2];

  assign noise_offset  = apb_paddr - NOISE_BASE;
  assign noise_level   = noise_offset[8:6];
  assign noise_channel = noise_offset[5:4];
  assign noise_field   = noise_offset[3:2];
  // Keep the field index inside the three fields, so that no read of the
  // array goes past its end at the unused fourth word.
  assign field_index   = (noise_field == 2'd3) ? 2'd0 : noise_field;
  assign noise_hit     = apb_paddr >= NOISE_BASE && apb_paddr < NOISE_END && apb_paddr[1:0] == 2'b00 && noise_field != 2'd3;

  // check the write data
  assign frames_value   = apb_pstrb[0] ? apb_pwdata[3:0] : staging_frames;
  assign frames_refused = frames_value == 4'd0 || frames_value > FRAMES_MAX;
  assign commit_bit     = apb_pstrb[0] && apb_pwdata[0];

  // refusals
  always_comb begin
    if (apb_pwrite) begin
      refused = !(frames_hit || commit_hit || window_hit || noise_hit);
      if (frames_hit && frames_refused) begin
        refused = 1'b1;
      end
      if (commit_hit && commit_bit && busy) begin
        refused = 1'b1;
      end
    end else begin
      refused = !(frames_hit || commit_hit || status_hit || window_hit || noise_hit);
    end
  end

  // read mux
  always_comb begin
    read_data = '0;
    if (frames_hit) begin
      read_data[3:0] = staging_frames;
    end
    if (status_hit) begin
      read_data[1:0] = {valid, busy};
    end
    if (window_hit) begin
      read_data[11:0] = staging_window[window_index];
    end
    if (noise_hit) begin
      read_data[15:0] = staging_noise[noise_level][noise_channel][field_index];
    end
  end

  // Capture the response in every selected cycle, reset included. An access
  // whose setup phase falls in the last reset cycle then completes normally.
  always_ff @(posedge apb_clk) begin
    if (apb_psel) begin
      prdata_q  <= apb_pwrite ? 32'd0 : read_data;
      pslverr_q <= refused;
    end else begin
      prdata_q  <= '0;
      pslverr_q <= 1'b0;
    end
  end

  assign apb_pready  = rst_n;
  assign apb_prdata  = prdata_q;
  assign apb_pslverr = pslverr_q;

  assign write_enable = apb_psel && apb_penable && apb_pready && apb_pwrite && !pslverr_q;
  assign commit_now   = write_enable && commit_hit && commit_bit;

  // staging writes
  always_ff @(posedge apb_clk) begin
    if (!rst_n) begin
      staging_frames    <= FRAMES_RESET;
      staging_window[0] <= 12'd156;
      staging_window[1] <= 12'd1264;
      staging_window[2] <= 12'd2832;
      staging_window[3] <= 12'd3940;
      staging_window[4] <= 12'd3940;
      staging_window[5] <= 12'd2832;
      staging_window[6] <= 12'd1264;
      staging_window[7] <= 12'd156;
    end else if (write_enable) begin
      if (frames_hit && apb_pstrb[0]) begin
        staging_frames <= apb_pwdata[3:0];
      end
      if (window_hit && apb_pstrb[0]) begin
        staging_window[window_index][7:0] <= apb_pwdata[7:0];
      end
      if (window_hit && apb_pstrb[1]) begin
        staging_window[window_index][11:8] <= apb_pwdata[11:8];
      end
    end
  end

  // Give every byte of the noise registers its own clock gate in place of a
  // load mux per bit. The gates open in reset so that the bytes clear.
  for (genvar level = 0; level < 8; level++) begin : g_noise_level
    for (genvar channel = 0; channel < 4; channel++) begin : g_noise_channel
      for (genvar field = 0; field < 3; field++) begin : g_noise_field
        wire word_hit = noise_hit && noise_level == 3'(level) && noise_channel == 2'(channel) && field_index == 2'(field);

        for (genvar lane = 0; lane < 2; lane++) begin : g_lane
          wire        lane_clk;
          logic [7:0] lane_q;

          clock_gate u_lane_gate (
            .clk         (apb_clk),
            .enable      (!rst_n || (write_enable && word_hit && apb_pstrb[lane])),
            .test_enable (scan_en),
            .gated_clk   (lane_clk)
          );

          always_ff @(posedge lane_clk) begin
            lane_q <= rst_n ? apb_pwdata[8 * lane +: 8] : 8'd0;
          end

          assign staging_noise[level][channel][field][8 * lane +: 8] = lane_q;
        end
      end
    end
  end

  // flatten into the committed layout
  for (genvar index = 0; index < 8; index++) begin : g_window
    assign staging_window_flat[12 * index +: 12] = staging_window[index];
  end

  for (genvar level = 0; level < 8; level++) begin : g_level
    for (genvar channel = 0; channel < 4; channel++) begin : g_channel
      for (genvar field = 0; field < 3; field++) begin : g_field
        assign staging_noise_flat[192 * level + 48 * channel + 16 * field +: 16] = staging_noise[level][channel][field];
      end
    end
  end

  // gate the committed set's clock with the commit
  logic commit_clk;

  clock_gate u_commit_gate (
    .clk         (apb_clk),
    .enable      (commit_now),
    .test_enable (scan_en),
    .gated_clk   (commit_clk)
  );

  // The committed set has no reset, so a transfer that an APB reset cuts
  // short still finds stable data on the pixel side.
  always_ff @(posedge commit_clk) begin
    committed_frames_q <= staging_frames;
    committed_window_q <= staging_window_flat;
    committed_noise_q  <= staging_noise_flat;
  end

  assign committed_frames = committed_frames_q;
  assign committed_window = committed_window_q;
  assign committed_noise  = committed_noise_q;

  // four-phase request
  assign busy           = request || settings_ack_sync;
  assign commit_pending = apb_psel && apb_pwrite && commit_hit && commit_bit;

  // Hold a fetch off while a commit is in flight on the bus. The commit was
  // accepted against a clear BUSY and must copy the set before any request.
  assign fetch_start = settings_fetch_sync && valid && !busy && !commit_pending;

  always_ff @(posedge apb_clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      valid   <= 1'b0;
    end else begin
      if (commit_now) begin
        valid <= 1'b1;
      end
      if (commit_now || fetch_start) begin
        request <= 1'b1;
      end else if (settings_ack_sync) begin
        request <= 1'b0;
      end
    end
  end

  assign settings_request = request;

  // unused inputs
  wire unused_inputs = ^{apb_pprot, apb_pwdata[31:16], apb_pstrb[3:2], noise_offset[11:9], noise_offset[1:0]};

  // Hold the checks off until this unit's reset has been seen, so that a
  // simulation from a random state does not trip them before the reset.
  // Scan shift scrambles the state, so it holds them off until the next reset.
  bit checks_on = 1'b0;

  always @(posedge apb_clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
    else if (scan_en) begin
      checks_on <= 1'b0;
    end
  end

  // checks
  commit_while_idle: assert property (@(posedge apb_clk) disable iff (!checks_on) !(commit_now && busy));

endmodule
