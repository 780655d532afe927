// Merged output queue

module output_fifo (
  input  wire        clk_pix,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        write_valid,
  input  wire [67:0] write_data,
  output wire        pop,
  output wire        merged_tvalid,
  input  wire        merged_tready,
  output wire [63:0] merged_tdata,
  output wire        merged_tlast,
  output wire [2:0]  merged_tuser
);

  localparam int DEPTH = 8;

  wire  [67:0] entry_data [0:DEPTH-1];
  logic [2:0]  write_pointer_q;
  logic [3:0]  count_q;

  // Keep three copies of the read pointer, one for each third of the output mux.
  (* keep *) logic [2:0] read_pointer_q [0:2];

  logic        out_valid_q;
  logic [67:0] out_data_q;

  wire load_out = (count_q != 4'd0) & (~out_valid_q | merged_tready);

  assign pop = out_valid_q & merged_tready;

  // store each entry on its own gated clock
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    wire entry_clk;
    logic [67:0] entry_q;

    clock_gate u_entry_gate (
      .clk         (clk_pix),
      .enable      (write_valid & (write_pointer_q == 3'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= write_data;
    end

    assign entry_data[entry] = entry_q;
  end

  always_ff @(posedge clk_pix) begin
    if (!rst_n) begin
      write_pointer_q <= 3'd0;
      count_q <= 4'd0;
      out_valid_q <= 1'b0;
      for (int copy = 0; copy < 3; copy++) begin
        read_pointer_q[copy] <= 3'd0;
      end
    end
    else begin
      if (write_valid) begin
        write_pointer_q <= write_pointer_q + 3'd1;
      end
      if (load_out) begin
        for (int copy = 0; copy < 3; copy++) begin
          read_pointer_q[copy] <= read_pointer_q[copy] + 3'd1;
        end
      end
      count_q <= count_q + {3'd0, write_valid} - {3'd0, load_out};
      if (load_out) begin
        out_valid_q <= 1'b1;
      end
      else if (pop) begin
        out_valid_q <= 1'b0;
      end
    end
  end

  // move the head into the output register
  wire out_clk;
  wire [67:0] head = {entry_data[read_pointer_q[2]][67:46], entry_data[read_pointer_q[1]][45:23], entry_data[read_pointer_q[0]][22:0]};

  // Open the gate in reset too, so that the flags on tlast and tuser leave
  // reset known. The data bits need no reset.
  clock_gate u_out_gate (
    .clk         (clk_pix),
    .enable      (load_out | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data_q[63:0] <= head[63:0];
    out_data_q[67:64] <= rst_n ? head[67:64] : 4'd0;
  end

  assign merged_tvalid = out_valid_q;
  assign merged_tdata = out_data_q[63:0];
  assign merged_tlast = out_data_q[64];
  assign merged_tuser = out_data_q[67:65];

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

  no_queue_overflow: assert property (@(posedge clk_pix) disable iff (!checks_on || !rst_n)
    !(write_valid & (count_q == 4'(DEPTH)) & ~load_out));

endmodule
