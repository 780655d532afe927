// Reset x-propagation testbench

`timescale 1ps / 1ps

module xprop_tb;

  localparam int PIXEL_HALF = 476;
  localparam int APB_HALF = 2000;
  localparam int RESET_CYCLES = 4;
  localparam int PIXEL_CYCLES = 400;
  localparam int APB_CYCLES = 60;

  logic clk_pix = 1'b0;
  logic apb_clk = 1'b0;
  logic rst_pix_n;
  logic apb_rst_n;

  logic [8:0]        in_tvalid;
  wire  [8:0]        in_tready;
  logic [8:0][63:0]  in_tdata;
  logic [8:0]        in_tlast;
  logic [8:0][7:0]   in_tuser;
  logic              coarse_tvalid;
  wire               coarse_tready;
  logic [63:0]       coarse_tdata;
  logic              coarse_tlast;
  logic [1:0]        coarse_tuser;
  wire               merged_tvalid;
  logic              merged_tready;
  wire  [63:0]       merged_tdata;
  wire               merged_tlast;
  wire  [2:0]        merged_tuser;
  logic              apb_psel;
  logic              apb_penable;
  logic              apb_pwrite;
  logic [11:0]       apb_paddr;
  logic [31:0]       apb_pwdata;
  logic [3:0]        apb_pstrb;
  logic [2:0]        apb_pprot;
  wire  [31:0]       apb_prdata;
  wire               apb_pready;
  wire               apb_pslverr;
  logic              scan_en;
  logic              test_mode;
  logic [15:0]       scan_in;
  wire  [15:0]       scan_out;

  always #PIXEL_HALF clk_pix = ~clk_pix;
  always #APB_HALF apb_clk = ~apb_clk;

  margaret_mfnr dut (
    .clk_pix       (clk_pix),
    .apb_clk       (apb_clk),
    .rst_pix_n     (rst_pix_n),
    .apb_rst_n     (apb_rst_n),
    .ref_tvalid    (in_tvalid[0]),
    .ref_tready    (in_tready[0]),
    .ref_tdata     (in_tdata[0]),
    .ref_tlast     (in_tlast[0]),
    .ref_tuser     (in_tuser[0]),
    .alt0_tvalid   (in_tvalid[1]),
    .alt0_tready   (in_tready[1]),
    .alt0_tdata    (in_tdata[1]),
    .alt0_tlast    (in_tlast[1]),
    .alt0_tuser    (in_tuser[1]),
    .alt1_tvalid   (in_tvalid[2]),
    .alt1_tready   (in_tready[2]),
    .alt1_tdata    (in_tdata[2]),
    .alt1_tlast    (in_tlast[2]),
    .alt1_tuser    (in_tuser[2]),
    .alt2_tvalid   (in_tvalid[3]),
    .alt2_tready   (in_tready[3]),
    .alt2_tdata    (in_tdata[3]),
    .alt2_tlast    (in_tlast[3]),
    .alt2_tuser    (in_tuser[3]),
    .alt3_tvalid   (in_tvalid[4]),
    .alt3_tready   (in_tready[4]),
    .alt3_tdata    (in_tdata[4]),
    .alt3_tlast    (in_tlast[4]),
    .alt3_tuser    (in_tuser[4]),
    .alt4_tvalid   (in_tvalid[5]),
    .alt4_tready   (in_tready[5]),
    .alt4_tdata    (in_tdata[5]),
    .alt4_tlast    (in_tlast[5]),
    .alt4_tuser    (in_tuser[5]),
    .alt5_tvalid   (in_tvalid[6]),
    .alt5_tready   (in_tready[6]),
    .alt5_tdata    (in_tdata[6]),
    .alt5_tlast    (in_tlast[6]),
    .alt5_tuser    (in_tuser[6]),
    .alt6_tvalid   (in_tvalid[7]),
    .alt6_tready   (in_tready[7]),
    .alt6_tdata    (in_tdata[7]),
    .alt6_tlast    (in_tlast[7]),
    .alt6_tuser    (in_tuser[7]),
    .alt7_tvalid   (in_tvalid[8]),
    .alt7_tready   (in_tready[8]),
    .alt7_tdata    (in_tdata[8]),
    .alt7_tlast    (in_tlast[8]),
    .alt7_tuser    (in_tuser[8]),
    .coarse_tvalid (coarse_tvalid),
    .coarse_tready (coarse_tready),
    .coarse_tdata  (coarse_tdata),
    .coarse_tlast  (coarse_tlast),
    .coarse_tuser  (coarse_tuser),
    .merged_tvalid (merged_tvalid),
    .merged_tready (merged_tready),
    .merged_tdata  (merged_tdata),
    .merged_tlast  (merged_tlast),
    .merged_tuser  (merged_tuser),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (apb_pstrb),
    .apb_pprot     (apb_pprot),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // control outputs of each clock
  localparam int PIXEL_OUTPUTS = 15;
  localparam int APB_OUTPUTS = 2;

  wire [PIXEL_OUTPUTS-1:0] pixel_controls = {in_tready, coarse_tready, merged_tvalid, merged_tlast, merged_tuser};
  wire [APB_OUTPUTS-1:0]   apb_controls = {apb_pready, apb_pslverr};

  string pixel_names [PIXEL_OUTPUTS] = '{
    "alt7_tready", "alt6_tready", "alt5_tready", "alt4_tready", "alt3_tready", "alt2_tready", "alt1_tready",
    "alt0_tready", "ref_tready", "coarse_tready", "merged_tvalid", "merged_tlast", "merged_tuser[2]",
    "merged_tuser[1]", "merged_tuser[0]"};
  string apb_names [APB_OUTPUTS] = '{"apb_pready", "apb_pslverr"};

  int pixel_unknown [PIXEL_OUTPUTS];
  int pixel_first [PIXEL_OUTPUTS];
  int apb_unknown [APB_OUTPUTS];
  int apb_first [APB_OUTPUTS];
  bit judging = 1'b0;
  int pixel_cycle = 0;
  int apb_cycle = 0;

  // Count unknown outputs at every edge once both resets are released
  always @(posedge clk_pix) begin
    #1;
    if (judging) begin
      for (int index = 0; index < PIXEL_OUTPUTS; index++) begin
        if ($isunknown(pixel_controls[PIXEL_OUTPUTS - 1 - index])) begin
          if (pixel_unknown[index] == 0) pixel_first[index] = pixel_cycle;
          pixel_unknown[index]++;
        end
      end
      pixel_cycle++;
    end
  end

  always @(posedge apb_clk) begin
    #1;
    if (judging) begin
      for (int index = 0; index < APB_OUTPUTS; index++) begin
        if ($isunknown(apb_controls[APB_OUTPUTS - 1 - index])) begin
          if (apb_unknown[index] == 0) apb_first[index] = apb_cycle;
          apb_unknown[index]++;
        end
      end
      apb_cycle++;
    end
  end

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_pwrite = 1'b1;
    apb_paddr = address;
    apb_pwdata = data;
    apb_pstrb = 4'hf;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  endtask

  initial begin
    int failures;

    // Hold every input at a known idle value
    in_tvalid = '0;
    in_tdata = '0;
    in_tlast = '0;
    in_tuser = '0;
    coarse_tvalid = 1'b0;
    coarse_tdata = '0;
    coarse_tlast = 1'b0;
    coarse_tuser = '0;
    merged_tready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_pstrb = '0;
    apb_pprot = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    for (int index = 0; index < PIXEL_OUTPUTS; index++) pixel_unknown[index] = 0;
    for (int index = 0; index < APB_OUTPUTS; index++) apb_unknown[index] = 0;

    // Silence the design's assertions until both resets are released, because
    // they read unknown state before the reset pipeline reaches every unit
    $assertoff(0, dut);

    // Apply both resets for their minimum length from power-up
    rst_pix_n = 1'b1;
    apb_rst_n = 1'b1;
    #100;
    $display("xprop: resets asserted for %0d cycles of each clock", RESET_CYCLES);
    rst_pix_n = 1'b0;
    apb_rst_n = 1'b0;
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk_pix);
        @(negedge clk_pix);
        rst_pix_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge apb_clk);
        @(negedge apb_clk);
        apb_rst_n = 1'b1;
      end
    join
    judging = 1'b1;
    $asserton(0, dut);
    $display("xprop: resets released at %0t ps, judging the control outputs", $time);

    // Commit the reset settings, so that the pixel side loads a set
    repeat (4) @(posedge apb_clk);
    apb_write(12'h004, 32'h1);
    $display("xprop: commit written at %0t ps", $time);
    fork
      repeat (PIXEL_CYCLES) @(posedge clk_pix);
      repeat (APB_CYCLES) @(posedge apb_clk);
    join
    #2;

    failures = 0;
    for (int index = 0; index < PIXEL_OUTPUTS; index++) begin
      if (pixel_unknown[index] == 0) begin
        $display("PASS  %s known in all %0d clk_pix cycles after reset", pixel_names[index], pixel_cycle);
      end else begin
        $display("FAIL  %s unknown in %0d of %0d clk_pix cycles, first at cycle %0d", pixel_names[index],
                 pixel_unknown[index], pixel_cycle, pixel_first[index]);
        failures++;
      end
    end
    for (int index = 0; index < APB_OUTPUTS; index++) begin
      if (apb_unknown[index] == 0) begin
        $display("PASS  %s known in all %0d apb_clk cycles after reset", apb_names[index], apb_cycle);
      end else begin
        $display("FAIL  %s unknown in %0d of %0d apb_clk cycles, first at cycle %0d", apb_names[index],
                 apb_unknown[index], apb_cycle, apb_first[index]);
        failures++;
      end
    end
    $display("xprop: ready after commit %b, %0d failed", in_tready[0], failures);
    $display("xprop: %s", failures == 0 ? "passed" : "failed");
    if (failures != 0) begin
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
