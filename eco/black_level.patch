--- a/rtl/black_level.v
+++ b/rtl/black_level.v
@@ -1,4 +1,4 @@
-// One register stage on the pixel stream with the black-level offset registers.
+// One register stage on the pixel stream, with the black-level offset of the pixel's channel subtracted from the small sample.
 module black_level (
     input  wire        clk,
     input  wire        rst_n,
@@ -21,6 +21,21 @@
 );
 
     reg [39:0] offset; // channel c in bits 10c+9:10c
+    reg [9:0]  channel_offset;
+    wire [12:0] difference; // bit 12 is the borrow
+
+    // CHANNEL SELECT
+    always @(*) begin
+        case ({pixel_row[0], pixel_x[0]})
+            2'd0: channel_offset = offset[9:0];
+            2'd1: channel_offset = offset[19:10];
+            2'd2: channel_offset = offset[29:20];
+            default: channel_offset = offset[39:30];
+        endcase
+    end
+
+    // SUBTRACT AND CLAMP AT ZERO
+    assign difference = {1'b0, pixel_small} - {3'b000, channel_offset};
 
     // PIXEL REGISTER STAGE
     always @(posedge clk or negedge rst_n) begin
@@ -37,12 +52,11 @@
             level_row <= pixel_row;
             level_pad <= pixel_pad;
             level_large <= pixel_large;
-            level_small <= pixel_small;
+            level_small <= difference[12] ? 12'd0 : difference[11:0];
         end
     end
 
     // OFFSET REGISTERS
-    // The offsets are loaded and read back but not applied in this revision.
     always @(posedge clk or negedge config_rst_n) begin
         if (!config_rst_n) begin
             offset <= 40'd0;
