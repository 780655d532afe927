diff -ruN a/rtl/top/apb_registers.sv b/rtl/top/apb_registers.sv
--- a/rtl/top/apb_registers.sv
+++ b/rtl/top/apb_registers.sv
@@ -19,7 +19,8 @@
   output wire  [1535:0] committed_noise,
   output wire           settings_request,
   input  wire           settings_ack_sync,
-  input  wire           settings_fetch_sync
+  input  wire           settings_fetch_sync,
+  input  wire           saturated_sync
 );
 
   localparam logic [11:0] FRAMES_ADDRESS = 12'h000;
@@ -122,7 +123,7 @@
       read_data[3:0] = staging_frames;
     end
     if (status_hit) begin
-      read_data[1:0] = {valid, busy};
+      read_data[2:0] = {saturated_sync, valid, busy};
     end
     if (window_hit) begin
       read_data[11:0] = staging_window[window_index];
diff -ruN a/rtl/top/margaret_mfnr.sv b/rtl/top/margaret_mfnr.sv
--- a/rtl/top/margaret_mfnr.sv
+++ b/rtl/top/margaret_mfnr.sv
@@ -134,6 +134,8 @@
   wire          settings_ack_sync;
   wire          settings_fetch;
   wire          settings_fetch_sync;
+  wire          saturated;
+  wire          saturated_sync;
   wire          apply_allowed;
   wire          settings_held;
   wire          update_pending;
@@ -1014,6 +1016,17 @@
 
   assign coarse_tready = backend_coarse_tready;
 
+  // flag clamped output quads
+  saturation_flag u_saturation (
+    .clk_pix       (clk_pix),
+    .rst_n         (rst_back_n),
+    .merged_tvalid (merged_tvalid),
+    .merged_tready (merged_tready),
+    .merged_tdata  (merged_tdata),
+    .burst_first   (merged_tuser[2]),
+    .saturated     (saturated)
+  );
+
   // accumulator banks, bank 0 on acc0 and acc1, bank 1 on acc2 and acc3
   sram_1r1w_128x64 u_ola_acc0 (
     .clk     (clk_pix),
@@ -1096,7 +1109,8 @@
     .committed_noise     (committed_noise),
     .settings_request    (settings_request),
     .settings_ack_sync   (settings_ack_sync),
-    .settings_fetch_sync (settings_fetch_sync)
+    .settings_fetch_sync (settings_fetch_sync),
+    .saturated_sync      (saturated_sync)
   );
 
   // settings handshake
@@ -1121,6 +1135,13 @@
     .sync_out (settings_fetch_sync)
   );
 
+  bit_synchronizer u_sync_saturated (
+    .clk      (apb_clk),
+    .rst_n    (rst_apb_sync_n),
+    .async_in (saturated),
+    .sync_out (saturated_sync)
+  );
+
   settings_receiver u_settings (
     .clk_pix               (clk_pix),
     .rst_n                 (rst_settings_n),
diff -ruN a/rtl/top/saturation_flag.sv b/rtl/top/saturation_flag.sv
--- a/rtl/top/saturation_flag.sv
+++ b/rtl/top/saturation_flag.sv
@@ -0,0 +1,39 @@
+// Output saturation flag
+
+module saturation_flag (
+  input  wire        clk_pix,
+  input  wire        rst_n,
+  input  wire        merged_tvalid,
+  input  wire        merged_tready,
+  input  wire [63:0] merged_tdata,
+  input  wire        burst_first,
+  output wire        saturated
+);
+
+  logic [3:0] sample_at_rail;
+  logic       quad_at_rail;
+  logic       quad_taken;
+  logic       saturated_q;
+
+  // compare each sample with both rails
+  for (genvar sample = 0; sample < 4; sample++) begin : g_sample
+    wire [15:0] value = merged_tdata[16 * sample +: 16];
+
+    assign sample_at_rail[sample] = value == 16'h7fff || value == 16'h8000;
+  end
+
+  assign quad_at_rail = |sample_at_rail;
+  assign quad_taken   = merged_tvalid && merged_tready;
+
+  // A burst's first quad starts the flag afresh, from its own samples.
+  always_ff @(posedge clk_pix) begin
+    if (!rst_n) begin
+      saturated_q <= 1'b0;
+    end else if (quad_taken) begin
+      saturated_q <= quad_at_rail || (saturated_q && !burst_first);
+    end
+  end
+
+  assign saturated = saturated_q;
+
+endmodule
