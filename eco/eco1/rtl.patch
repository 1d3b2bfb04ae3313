--- a/rtl/blend_lane.sv
+++ b/rtl/blend_lane.sv
@@ -21,6 +21,16 @@
   localparam logic [2:0] MODE_SOURCE = 3'd5;
   localparam logic [2:0] MODE_DESTINATION = 3'd6;
 
+  // Source alpha saturate: min(source alpha, 255 - destination alpha)
+  function automatic logic [7:0] saturate_alpha(
+    input logic [7:0] source_alpha,
+    input logic [7:0] destination_alpha
+  );
+    logic [8:0] sum;
+    sum = {1'b0, source_alpha} + {1'b0, destination_alpha};
+    saturate_alpha = sum[8] ? ~destination_alpha : source_alpha;
+  endfunction
+
   function automatic logic [7:0] factor_value(
     input logic [3:0] code,
     input logic [7:0] source_channel,
@@ -28,7 +38,8 @@
     input logic [7:0] source_alpha,
     input logic [7:0] destination_alpha,
     input logic [7:0] constant_channel,
-    input logic [7:0] constant_alpha
+    input logic [7:0] constant_alpha,
+    input logic       alpha_channel
   );
     case (code)
       4'd1: factor_value = 8'd255;
@@ -44,6 +55,7 @@
       4'd11: factor_value = ~constant_channel;
       4'd12: factor_value = constant_alpha;
       4'd13: factor_value = ~constant_alpha;
+      4'd14: factor_value = alpha_channel ? 8'd255 : saturate_alpha(source_alpha, destination_alpha);
       default: factor_value = 8'd0;
     endcase
   endfunction
@@ -181,11 +193,11 @@
       source_factor[8*c +: 8] = factor_value(c == 3 ? state[12:9] : state[4:1],
                                              source[8*c +: 8], destination[8*c +: 8],
                                              source[31:24], destination[31:24],
-                                             constant[8*c +: 8], constant[31:24]);
+                                             constant[8*c +: 8], constant[31:24], c == 3);
       destination_factor[8*c +: 8] = factor_value(c == 3 ? state[16:13] : state[8:5],
                                                   source[8*c +: 8], destination[8*c +: 8],
                                                   source[31:24], destination[31:24],
-                                                  constant[8*c +: 8], constant[31:24]);
+                                                  constant[8*c +: 8], constant[31:24], c == 3);
       mode[3*c +: 3] = channel_mode(state[0], state[23+c], c == 3 ? state[22:20] : state[19:17]);
     end
   end
--- a/rtl/rop_pkg.sv
+++ b/rtl/rop_pkg.sv
@@ -54,6 +54,7 @@
   localparam logic [3:0] FACTOR_ONE_MINUS_CONSTANT_COLOR = 4'd11;
   localparam logic [3:0] FACTOR_CONSTANT_ALPHA = 4'd12;
   localparam logic [3:0] FACTOR_ONE_MINUS_CONSTANT_ALPHA = 4'd13;
+  localparam logic [3:0] FACTOR_SRC_ALPHA_SATURATE = 4'd14;
 
   // Operation codes
   localparam logic [2:0] OPERATION_ADD = 3'd0;
