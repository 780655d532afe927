--- a/tests/xprop_tb.sv
+++ b/tests/xprop_tb.sv
@@ -189,8 +189,24 @@
     apb_pwdata = '0;
   endtask
 
+  // read a register and return the read data of the access phase
+  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
+    @(negedge apb_clk);
+    apb_psel = 1'b1;
+    apb_pwrite = 1'b0;
+    apb_paddr = address;
+    @(negedge apb_clk);
+    apb_penable = 1'b1;
+    data = apb_prdata;
+    @(negedge apb_clk);
+    apb_psel = 1'b0;
+    apb_penable = 1'b0;
+    apb_paddr = '0;
+  endtask
+
   initial begin
     int failures;
+    logic [31:0] status;
 
     // Hold every input at a known idle value
     in_tvalid = '0;
@@ -252,6 +268,10 @@
     join
     #2;
 
+    // Read STATUS, whose SATURATED bit crosses from clk_pix
+    apb_read(12'h008, status);
+    $display("xprop: STATUS read 0x%h at %0t ps", status, $time);
+
     failures = 0;
     for (int index = 0; index < PIXEL_OUTPUTS; index++) begin
       if (pixel_unknown[index] == 0) begin
@@ -271,6 +291,12 @@
         failures++;
       end
     end
+    if ($isunknown(status)) begin
+      $display("FAIL  apb_prdata unknown in a read of STATUS after reset: %b", status);
+      failures++;
+    end else begin
+      $display("PASS  apb_prdata known in a read of STATUS after reset");
+    end
     $display("xprop: ready after commit %b, %0d failed", in_tready[0], failures);
     $display("xprop: %s", failures == 0 ? "passed" : "failed");
     if (failures != 0) begin
