--- a/tb/pcc_model.sv	2026-12-24 05:01:54.298123268 +0000
+++ b/tb/pcc_model.sv	2026-12-24 06:34:00.067435595 +0000
@@ -85,9 +85,11 @@
     return value;
   endfunction
 
-  // Interpolator weights are computed from their Lagrange formulas rather than
-  // taken from the table package, so a fault in the generated tables shows
-  // up as a mismatch. Table 1 is the gap table. Terms are w_m1, w_0, w_1, w_2.
+  // Interpolator weights are computed here rather than taken from the table
+  // package, so a fault in the generated tables shows up as a mismatch.
+  // Table 0 holds the Lagrange weights. Table 1 is the gap table, solved for
+  // a Gaussian autocorrelation at offsets -1, 0, 2 and 3. Terms are w_m1,
+  // w_0, w_1, w_2.
   int weight [2][192][4];
   int sine [257];
 
@@ -97,18 +99,71 @@
     return int'(numerator < 0 ? -rounded : rounded);
   endfunction
 
+  function automatic int round_real(input real value);
+    return int'(value < 0.0 ? -$floor(0.5 - value) : $floor(value + 0.5));
+  endfunction
+
+  // gap table
+  localparam real ECHO_WIDTH = 1.3;
+
+  function automatic real correlation(input real t);
+    return $exp(-t * t / (4.0 * ECHO_WIDTH * ECHO_WIDTH));
+  endfunction
+
+  function automatic real magnitude(input real value);
+    return value < 0.0 ? -value : value;
+  endfunction
+
+  function automatic void solve_gap(input real x, output int term [4]);
+    real offset [4];
+    real equations [4][5];
+    real solution [4];
+    real factor;
+    real swap;
+    int  pivot;
+
+    offset = '{-1.0, 0.0, 2.0, 3.0};
+    for (int j = 0; j < 4; j++) begin
+      for (int k = 0; k < 4; k++) equations[j][k] = correlation(offset[j] - offset[k]);
+      equations[j][4] = correlation(offset[j] - x);
+    end
+
+    // elimination with partial pivoting
+    for (int c = 0; c < 4; c++) begin
+      pivot = c;
+      for (int r = c + 1; r < 4; r++)
+        if (magnitude(equations[r][c]) > magnitude(equations[pivot][c])) pivot = r;
+      for (int k = 0; k < 5; k++) begin
+        swap = equations[c][k];
+        equations[c][k] = equations[pivot][k];
+        equations[pivot][k] = swap;
+      end
+      for (int r = c + 1; r < 4; r++) begin
+        factor = equations[r][c] / equations[c][c];
+        for (int k = c; k < 5; k++) equations[r][k] -= factor * equations[c][k];
+      end
+    end
+
+    // back substitution
+    for (int r = 3; r >= 0; r--) begin
+      solution[r] = equations[r][4];
+      for (int k = r + 1; k < 4; k++) solution[r] -= equations[r][k] * solution[k];
+      solution[r] /= equations[r][r];
+      term[r] = round_real(1024.0 * solution[r]);
+    end
+  endfunction
+
   initial begin
     longint v;
+    int     gap [4];
     for (int u = 0; u < 192; u++) begin
       v = longint'(u) - 32;
       weight[0][u][0] = round_away(-v * (v - 128) * (v - 256), 12288);
       weight[0][u][1] = round_away((v + 128) * (v - 128) * (v - 256), 4096);
       weight[0][u][2] = round_away(-(v + 128) * v * (v - 256), 4096);
       weight[0][u][3] = round_away((v + 128) * v * (v - 128), 12288);
-      weight[1][u][0] = round_away(-v * (v - 256) * (v - 384), 24576);
-      weight[1][u][1] = round_away((v + 128) * (v - 256) * (v - 384), 12288);
-      weight[1][u][2] = round_away(-(v + 128) * v * (v - 384), 12288);
-      weight[1][u][3] = round_away((v + 128) * v * (v - 256), 24576);
+      solve_gap(real'(v) / 128.0, gap);
+      for (int j = 0; j < 4; j++) weight[1][u][j] = gap[j];
     end
     for (int i = 0; i < 257; i++) sine[i] = int'(quarter_sine(9'(i)));
   end
@@ -912,8 +967,8 @@
       endcase
 
       // timing loop: products, error and gains, rate and fraction
-      timing_product_i <= (res_i >>> 6) * ((difference_zr_i - previous_zr_i) >>> 9);
-      timing_product_q <= (res_q >>> 6) * ((difference_zr_q - previous_zr_q) >>> 9);
+      timing_product_i <= int'(round_shift(longint'(res_i) * ((difference_zr_i - previous_zr_i) >>> 9), 6));
+      timing_product_q <= int'(round_shift(longint'(res_q) * ((difference_zr_q - previous_zr_q) >>> 9), 6));
       timing_usable <= res_valid && !ignore;
       error = (cfg_timing && timing_usable) ? timing_product_i + timing_product_q : 0;
       scaled = longint'(error) <<< 16;
