--- a/rtl/imd_bits_pkg.sv
+++ b/rtl/imd_bits_pkg.sv
@@ -164,13 +164,25 @@
     return result;
   endfunction
 
-  // bins of mb_qp_delta after bin 0 for the lossless option, whose QP' is 0
+  // magnitude of the lossless option's mb_qp_delta, -QP' taken into -32..31 modulo 64 (ITU-T Rec. H.264,
+  // clause 7.4.5): QP' up to 32 gives -QP', and QP' above 32 gives 64 - QP'
+  function automatic logic [5:0] lossless_delta_magnitude(input logic [5:0] qp);
+    return qp > 6'd32 ? 6'd0 - qp : qp;
+  endfunction
+
+  // bins of mb_qp_delta after bin 0 for the lossless option, whose QP' is 0: 2 floor(log2(m + 1)) + 1 with
+  // m = 2|d| - (d > 0), which for |d| of 1 or more is the CAVLC count below
   function automatic logic [4:0] qp_delta_bypass(input logic [5:0] qp);
-    return 5'(2 * floor_log2({10'd0, qp, 1'b1}) + 1);
+    logic [5:0] magnitude;
+    magnitude = lossless_delta_magnitude(qp);
+    return 5'(2 * floor_log2({10'd0, magnitude, qp <= 6'd32}) + 1);
   endfunction
 
+  // CAVLC bits of the lossless option's mb_qp_delta, se(v) of the difference
   function automatic logic [4:0] qp_delta_bits(input logic [5:0] qp);
-    return qp == 6'd0 ? 5'd1 : 5'(2 * floor_log2({10'd0, qp, 1'b0}) + 1);
+    logic [5:0] magnitude;
+    magnitude = lossless_delta_magnitude(qp);
+    return qp == 6'd0 ? 5'd1 : 5'(2 * floor_log2({10'd0, magnitude, 1'b0}) + 1);
   endfunction
 
   // code min(|level|, 15) of a coefficient, from the ones' complement of a negative level, |v| - 1
