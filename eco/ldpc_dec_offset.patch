--- a/rtl/cn_scale.sv	2026-12-24 03:54:02.330762387 +0000
+++ b/rtl/cn_scale.sv	2026-12-24 03:54:02.333232665 +0000
@@ -3,7 +3,7 @@
   output logic [4:0] scaled
 );
 
-  // normalized min-sum, 3/4 rounded down
-  assign scaled = 5'(({2'b00, magnitude} + {1'b0, magnitude, 1'b0}) >> 2);
+  // offset min-sum, one LSB floored at zero
+  assign scaled = (magnitude == 5'd0) ? 5'd0 : magnitude - 5'd1;
 
 endmodule
