// Input stream feeder

module stream_feeder (
  input  wire        clk_pix,
  input  wire        rst_n,
  input  wire        port_rst_n,
  input  wire        enable,
  input  wire        s_tvalid,
  output wire        s_tready,
  input  wire [63:0] s_tdata,
  input  wire        s_tlast,
  input  wire [7:0]  s_tuser,
  output wire        synced_out,
  output wire        head_valid,
  output wire [63:0] head_data,
  output wire        head_last,
  output wire [7:0]  head_user,
  input  wire        pop
);

  logic        ready_q;
  logic        synced;
  logic        head_full;
  logic        skid_full;
  logic [72:0] head_beat;
  logic [72:0] skid_beat;

  logic        push;
  logic        accept;
  logic        load_head;
  logic        skid_full_next;
  logic [72:0] in_beat;

  assign synced_out = synced;

  // Gate the ready with a register of the synchronized reset beside the port,
  // so that it falls at the first edge of a reset and changes only at edges.
  logic port_reset_q;

  always_ff @(posedge clk_pix) begin
    port_reset_q <= port_rst_n;
  end

  assign s_tready = ready_q && port_reset_q;
  assign push     = s_tvalid && s_tready;

  // After a reset, drop beats until the first quad of a burst.
  assign accept = push && (synced || s_tuser[0]);

  assign in_beat        = {s_tlast, s_tuser, s_tdata};
  assign load_head      = !head_full || pop;
  assign skid_full_next = !load_head && (skid_full || accept);

  // control
  always_ff @(posedge clk_pix) begin
    if (!rst_n) begin
      ready_q   <= 1'b0;
      synced    <= 1'b0;
      head_full <= 1'b0;
      skid_full <= 1'b0;
    end else begin
      ready_q   <= enable && !skid_full_next;
      skid_full <= skid_full_next;
      if (accept) begin
        synced <= 1'b1;
      end
      if (load_head) begin
        head_full <= skid_full || accept;
      end
    end
  end

  // beats
  always_ff @(posedge clk_pix) begin
    if (load_head) begin
      head_beat <= skid_full ? skid_beat : in_beat;
    end
    if (!load_head && accept) begin
      skid_beat <= in_beat;
    end
  end

  assign head_valid = head_full;
  assign head_data  = head_beat[63:0];
  assign head_user  = head_beat[71:64];
  assign head_last  = head_beat[72];

  // Hold the checks off until this unit's reset has been seen, so that a
  // simulation from a random state does not trip them before the reset.
  bit checks_on = 1'b0;

  always @(posedge clk_pix) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  // checks
  skid_never_overrun: assert property (@(posedge clk_pix) disable iff (!checks_on || !rst_n) !(skid_full && accept));
  pop_only_when_full: assert property (@(posedge clk_pix) disable iff (!checks_on || !rst_n) !pop || head_full);

endmodule
