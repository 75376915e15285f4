# Release 1.1 ECO of the RTL: least-squares gap weights in the interpolator table
# and the full residual in the timing error products

diff -ruN a/rtl/pcc_tables_pkg.sv b/rtl/pcc_tables_pkg.sv
--- a/rtl/pcc_tables_pkg.sv
+++ b/rtl/pcc_tables_pkg.sv
@@ -200,201 +200,201 @@
     endcase
   endfunction
 
-  // gap weights {w_m1, w_0, w_1, w_2} through offsets -1, 0, 2 and 3, 1024 is 1.0
+  // gap weights {w_m1, w_0, w_1, w_2} through offsets -1, 0, 2 and 3, least squares, 1024 is 1.0
   function automatic logic [47:0] gap_weight_row(input logic [7:0] index);
     case (index)
-      8'd0: gap_weight_row = {12'h09c, 12'h3a8, 12'hf98, 12'h024};
-      8'd1: gap_weight_row = {12'h096, 12'h3ac, 12'hf9a, 12'h023};
-      8'd2: gap_weight_row = {12'h091, 12'h3b0, 12'hf9d, 12'h022};
-      8'd3: gap_weight_row = {12'h08b, 12'h3b4, 12'hfa0, 12'h021};
-      8'd4: gap_weight_row = {12'h085, 12'h3b8, 12'hfa2, 12'h020};
-      8'd5: gap_weight_row = {12'h080, 12'h3bc, 12'hfa5, 12'h01f};
-      8'd6: gap_weight_row = {12'h07a, 12'h3c0, 12'hfa8, 12'h01e};
-      8'd7: gap_weight_row = {12'h075, 12'h3c3, 12'hfaa, 12'h01d};
-      8'd8: gap_weight_row = {12'h070, 12'h3c7, 12'hfad, 12'h01c};
-      8'd9: gap_weight_row = {12'h06a, 12'h3ca, 12'hfb0, 12'h01b};
-      8'd10: gap_weight_row = {12'h065, 12'h3ce, 12'hfb3, 12'h01a};
-      8'd11: gap_weight_row = {12'h060, 12'h3d1, 12'hfb6, 12'h019};
-      8'd12: gap_weight_row = {12'h05b, 12'h3d4, 12'hfb9, 12'h018};
-      8'd13: gap_weight_row = {12'h056, 12'h3d7, 12'hfbc, 12'h017};
-      8'd14: gap_weight_row = {12'h051, 12'h3da, 12'hfbf, 12'h016};
-      8'd15: gap_weight_row = {12'h04c, 12'h3dd, 12'hfc2, 12'h015};
-      8'd16: gap_weight_row = {12'h047, 12'h3e0, 12'hfc6, 12'h014};
-      8'd17: gap_weight_row = {12'h042, 12'h3e2, 12'hfc9, 12'h013};
-      8'd18: gap_weight_row = {12'h03d, 12'h3e5, 12'hfcc, 12'h012};
-      8'd19: gap_weight_row = {12'h038, 12'h3e7, 12'hfd0, 12'h010};
-      8'd20: gap_weight_row = {12'h034, 12'h3ea, 12'hfd3, 12'h00f};
-      8'd21: gap_weight_row = {12'h02f, 12'h3ec, 12'hfd7, 12'h00e};
-      8'd22: gap_weight_row = {12'h02b, 12'h3ee, 12'hfda, 12'h00d};
-      8'd23: gap_weight_row = {12'h026, 12'h3f1, 12'hfde, 12'h00c};
-      8'd24: gap_weight_row = {12'h022, 12'h3f3, 12'hfe1, 12'h00a};
-      8'd25: gap_weight_row = {12'h01d, 12'h3f5, 12'hfe5, 12'h009};
-      8'd26: gap_weight_row = {12'h019, 12'h3f6, 12'hfe9, 12'h008};
-      8'd27: gap_weight_row = {12'h015, 12'h3f8, 12'hfed, 12'h007};
-      8'd28: gap_weight_row = {12'h010, 12'h3fa, 12'hff0, 12'h005};
-      8'd29: gap_weight_row = {12'h00c, 12'h3fc, 12'hff4, 12'h004};
-      8'd30: gap_weight_row = {12'h008, 12'h3fd, 12'hff8, 12'h003};
-      8'd31: gap_weight_row = {12'h004, 12'h3ff, 12'hffc, 12'h001};
+      8'd0: gap_weight_row = {12'h0d0, 12'h36b, 12'hfa3, 12'h02d};
+      8'd1: gap_weight_row = {12'h0c9, 12'h371, 12'hfa5, 12'h02c};
+      8'd2: gap_weight_row = {12'h0c1, 12'h377, 12'hfa7, 12'h02b};
+      8'd3: gap_weight_row = {12'h0ba, 12'h37d, 12'hfa9, 12'h02a};
+      8'd4: gap_weight_row = {12'h0b3, 12'h383, 12'hfab, 12'h028};
+      8'd5: gap_weight_row = {12'h0ac, 12'h388, 12'hfad, 12'h027};
+      8'd6: gap_weight_row = {12'h0a5, 12'h38e, 12'hfaf, 12'h026};
+      8'd7: gap_weight_row = {12'h09e, 12'h393, 12'hfb2, 12'h025};
+      8'd8: gap_weight_row = {12'h097, 12'h399, 12'hfb4, 12'h024};
+      8'd9: gap_weight_row = {12'h090, 12'h39e, 12'hfb6, 12'h023};
+      8'd10: gap_weight_row = {12'h08a, 12'h3a3, 12'hfb9, 12'h022};
+      8'd11: gap_weight_row = {12'h083, 12'h3a8, 12'hfbc, 12'h020};
+      8'd12: gap_weight_row = {12'h07c, 12'h3ae, 12'hfbe, 12'h01f};
+      8'd13: gap_weight_row = {12'h075, 12'h3b2, 12'hfc1, 12'h01e};
+      8'd14: gap_weight_row = {12'h06f, 12'h3b7, 12'hfc4, 12'h01c};
+      8'd15: gap_weight_row = {12'h068, 12'h3bc, 12'hfc7, 12'h01b};
+      8'd16: gap_weight_row = {12'h062, 12'h3c1, 12'hfc9, 12'h01a};
+      8'd17: gap_weight_row = {12'h05b, 12'h3c5, 12'hfcc, 12'h018};
+      8'd18: gap_weight_row = {12'h055, 12'h3ca, 12'hfcf, 12'h017};
+      8'd19: gap_weight_row = {12'h04e, 12'h3ce, 12'hfd3, 12'h015};
+      8'd20: gap_weight_row = {12'h048, 12'h3d3, 12'hfd6, 12'h014};
+      8'd21: gap_weight_row = {12'h042, 12'h3d7, 12'hfd9, 12'h012};
+      8'd22: gap_weight_row = {12'h03b, 12'h3db, 12'hfdc, 12'h011};
+      8'd23: gap_weight_row = {12'h035, 12'h3df, 12'hfdf, 12'h00f};
+      8'd24: gap_weight_row = {12'h02f, 12'h3e3, 12'hfe3, 12'h00e};
+      8'd25: gap_weight_row = {12'h029, 12'h3e7, 12'hfe6, 12'h00c};
+      8'd26: gap_weight_row = {12'h023, 12'h3eb, 12'hfea, 12'h00a};
+      8'd27: gap_weight_row = {12'h01d, 12'h3ef, 12'hfed, 12'h009};
+      8'd28: gap_weight_row = {12'h017, 12'h3f2, 12'hff1, 12'h007};
+      8'd29: gap_weight_row = {12'h011, 12'h3f6, 12'hff5, 12'h005};
+      8'd30: gap_weight_row = {12'h00b, 12'h3f9, 12'hff8, 12'h004};
+      8'd31: gap_weight_row = {12'h006, 12'h3fd, 12'hffc, 12'h002};
       8'd32: gap_weight_row = {12'h000, 12'h400, 12'h000, 12'h000};
-      8'd33: gap_weight_row = {12'hffc, 12'h401, 12'h004, 12'hfff};
-      8'd34: gap_weight_row = {12'hff8, 12'h403, 12'h008, 12'hffd};
-      8'd35: gap_weight_row = {12'hff4, 12'h404, 12'h00c, 12'hffc};
-      8'd36: gap_weight_row = {12'hff0, 12'h405, 12'h010, 12'hffb};
-      8'd37: gap_weight_row = {12'hfed, 12'h406, 12'h015, 12'hff9};
-      8'd38: gap_weight_row = {12'hfe9, 12'h407, 12'h019, 12'hff8};
-      8'd39: gap_weight_row = {12'hfe5, 12'h407, 12'h01d, 12'hff6};
-      8'd40: gap_weight_row = {12'hfe2, 12'h408, 12'h021, 12'hff5};
-      8'd41: gap_weight_row = {12'hfde, 12'h409, 12'h026, 12'hff4};
-      8'd42: gap_weight_row = {12'hfdb, 12'h409, 12'h02a, 12'hff2};
-      8'd43: gap_weight_row = {12'hfd7, 12'h40a, 12'h02e, 12'hff1};
-      8'd44: gap_weight_row = {12'hfd4, 12'h40a, 12'h033, 12'hfef};
-      8'd45: gap_weight_row = {12'hfd0, 12'h40a, 12'h037, 12'hfee};
-      8'd46: gap_weight_row = {12'hfcd, 12'h40b, 12'h03c, 12'hfec};
-      8'd47: gap_weight_row = {12'hfca, 12'h40b, 12'h040, 12'hfeb};
-      8'd48: gap_weight_row = {12'hfc6, 12'h40b, 12'h045, 12'hfe9};
-      8'd49: gap_weight_row = {12'hfc3, 12'h40b, 12'h04a, 12'hfe8};
-      8'd50: gap_weight_row = {12'hfc0, 12'h40b, 12'h04e, 12'hfe7};
-      8'd51: gap_weight_row = {12'hfbd, 12'h40b, 12'h053, 12'hfe5};
-      8'd52: gap_weight_row = {12'hfba, 12'h40b, 12'h058, 12'hfe4};
-      8'd53: gap_weight_row = {12'hfb7, 12'h40a, 12'h05c, 12'hfe2};
-      8'd54: gap_weight_row = {12'hfb4, 12'h40a, 12'h061, 12'hfe1};
-      8'd55: gap_weight_row = {12'hfb1, 12'h40a, 12'h066, 12'hfdf};
-      8'd56: gap_weight_row = {12'hfae, 12'h409, 12'h06b, 12'hfde};
-      8'd57: gap_weight_row = {12'hfac, 12'h409, 12'h070, 12'hfdc};
-      8'd58: gap_weight_row = {12'hfa9, 12'h408, 12'h075, 12'hfdb};
-      8'd59: gap_weight_row = {12'hfa6, 12'h407, 12'h07a, 12'hfd9};
-      8'd60: gap_weight_row = {12'hfa4, 12'h406, 12'h07f, 12'hfd7};
-      8'd61: gap_weight_row = {12'hfa1, 12'h406, 12'h084, 12'hfd6};
-      8'd62: gap_weight_row = {12'hf9e, 12'h405, 12'h089, 12'hfd4};
-      8'd63: gap_weight_row = {12'hf9c, 12'h404, 12'h08e, 12'hfd3};
-      8'd64: gap_weight_row = {12'hf99, 12'h403, 12'h093, 12'hfd1};
-      8'd65: gap_weight_row = {12'hf97, 12'h402, 12'h098, 12'hfd0};
-      8'd66: gap_weight_row = {12'hf95, 12'h400, 12'h09d, 12'hfce};
-      8'd67: gap_weight_row = {12'hf92, 12'h3ff, 12'h0a2, 12'hfcd};
-      8'd68: gap_weight_row = {12'hf90, 12'h3fe, 12'h0a7, 12'hfcb};
-      8'd69: gap_weight_row = {12'hf8e, 12'h3fc, 12'h0ac, 12'hfca};
-      8'd70: gap_weight_row = {12'hf8b, 12'h3fb, 12'h0b2, 12'hfc8};
-      8'd71: gap_weight_row = {12'hf89, 12'h3f9, 12'h0b7, 12'hfc6};
-      8'd72: gap_weight_row = {12'hf87, 12'h3f8, 12'h0bc, 12'hfc5};
-      8'd73: gap_weight_row = {12'hf85, 12'h3f6, 12'h0c1, 12'hfc3};
-      8'd74: gap_weight_row = {12'hf83, 12'h3f5, 12'h0c7, 12'hfc2};
-      8'd75: gap_weight_row = {12'hf81, 12'h3f3, 12'h0cc, 12'hfc0};
-      8'd76: gap_weight_row = {12'hf7f, 12'h3f1, 12'h0d1, 12'hfbf};
-      8'd77: gap_weight_row = {12'hf7d, 12'h3ef, 12'h0d7, 12'hfbd};
-      8'd78: gap_weight_row = {12'hf7b, 12'h3ed, 12'h0dc, 12'hfbc};
-      8'd79: gap_weight_row = {12'hf79, 12'h3eb, 12'h0e2, 12'hfba};
-      8'd80: gap_weight_row = {12'hf77, 12'h3e9, 12'h0e7, 12'hfb8};
-      8'd81: gap_weight_row = {12'hf76, 12'h3e7, 12'h0ec, 12'hfb7};
-      8'd82: gap_weight_row = {12'hf74, 12'h3e5, 12'h0f2, 12'hfb5};
-      8'd83: gap_weight_row = {12'hf72, 12'h3e2, 12'h0f7, 12'hfb4};
-      8'd84: gap_weight_row = {12'hf71, 12'h3e0, 12'h0fd, 12'hfb2};
-      8'd85: gap_weight_row = {12'hf6f, 12'h3de, 12'h102, 12'hfb1};
-      8'd86: gap_weight_row = {12'hf6e, 12'h3db, 12'h108, 12'hfaf};
-      8'd87: gap_weight_row = {12'hf6c, 12'h3d9, 12'h10d, 12'hfae};
-      8'd88: gap_weight_row = {12'hf6b, 12'h3d6, 12'h113, 12'hfac};
-      8'd89: gap_weight_row = {12'hf69, 12'h3d4, 12'h119, 12'hfab};
-      8'd90: gap_weight_row = {12'hf68, 12'h3d1, 12'h11e, 12'hfa9};
-      8'd91: gap_weight_row = {12'hf66, 12'h3ce, 12'h124, 12'hfa8};
-      8'd92: gap_weight_row = {12'hf65, 12'h3cc, 12'h129, 12'hfa6};
-      8'd93: gap_weight_row = {12'hf64, 12'h3c9, 12'h12f, 12'hfa5};
-      8'd94: gap_weight_row = {12'hf62, 12'h3c6, 12'h135, 12'hfa3};
-      8'd95: gap_weight_row = {12'hf61, 12'h3c3, 12'h13a, 12'hfa2};
-      8'd96: gap_weight_row = {12'hf60, 12'h3c0, 12'h140, 12'hfa0};
-      8'd97: gap_weight_row = {12'hf5f, 12'h3bd, 12'h146, 12'hf9f};
-      8'd98: gap_weight_row = {12'hf5e, 12'h3ba, 12'h14b, 12'hf9d};
-      8'd99: gap_weight_row = {12'hf5d, 12'h3b7, 12'h151, 12'hf9c};
-      8'd100: gap_weight_row = {12'hf5c, 12'h3b4, 12'h157, 12'hf9a};
-      8'd101: gap_weight_row = {12'hf5b, 12'h3b0, 12'h15c, 12'hf99};
-      8'd102: gap_weight_row = {12'hf5a, 12'h3ad, 12'h162, 12'hf97};
-      8'd103: gap_weight_row = {12'hf59, 12'h3aa, 12'h168, 12'hf96};
-      8'd104: gap_weight_row = {12'hf58, 12'h3a6, 12'h16e, 12'hf94};
-      8'd105: gap_weight_row = {12'hf57, 12'h3a3, 12'h173, 12'hf93};
-      8'd106: gap_weight_row = {12'hf56, 12'h39f, 12'h179, 12'hf91};
-      8'd107: gap_weight_row = {12'hf55, 12'h39c, 12'h17f, 12'hf90};
-      8'd108: gap_weight_row = {12'hf55, 12'h398, 12'h185, 12'hf8e};
-      8'd109: gap_weight_row = {12'hf54, 12'h395, 12'h18a, 12'hf8d};
-      8'd110: gap_weight_row = {12'hf53, 12'h391, 12'h190, 12'hf8c};
-      8'd111: gap_weight_row = {12'hf52, 12'h38d, 12'h196, 12'hf8a};
-      8'd112: gap_weight_row = {12'hf52, 12'h38a, 12'h19c, 12'hf89};
-      8'd113: gap_weight_row = {12'hf51, 12'h386, 12'h1a1, 12'hf87};
-      8'd114: gap_weight_row = {12'hf51, 12'h382, 12'h1a7, 12'hf86};
-      8'd115: gap_weight_row = {12'hf50, 12'h37e, 12'h1ad, 12'hf85};
-      8'd116: gap_weight_row = {12'hf50, 12'h37a, 12'h1b3, 12'hf83};
-      8'd117: gap_weight_row = {12'hf4f, 12'h376, 12'h1b9, 12'hf82};
-      8'd118: gap_weight_row = {12'hf4f, 12'h372, 12'h1be, 12'hf81};
-      8'd119: gap_weight_row = {12'hf4e, 12'h36e, 12'h1c4, 12'hf7f};
-      8'd120: gap_weight_row = {12'hf4e, 12'h36a, 12'h1ca, 12'hf7e};
-      8'd121: gap_weight_row = {12'hf4e, 12'h366, 12'h1d0, 12'hf7d};
-      8'd122: gap_weight_row = {12'hf4d, 12'h362, 12'h1d5, 12'hf7b};
-      8'd123: gap_weight_row = {12'hf4d, 12'h35e, 12'h1db, 12'hf7a};
-      8'd124: gap_weight_row = {12'hf4d, 12'h359, 12'h1e1, 12'hf79};
-      8'd125: gap_weight_row = {12'hf4d, 12'h355, 12'h1e7, 12'hf78};
-      8'd126: gap_weight_row = {12'hf4c, 12'h351, 12'h1ec, 12'hf76};
-      8'd127: gap_weight_row = {12'hf4c, 12'h34c, 12'h1f2, 12'hf75};
-      8'd128: gap_weight_row = {12'hf4c, 12'h348, 12'h1f8, 12'hf74};
-      8'd129: gap_weight_row = {12'hf4c, 12'h344, 12'h1fe, 12'hf73};
-      8'd130: gap_weight_row = {12'hf4c, 12'h33f, 12'h203, 12'hf72};
-      8'd131: gap_weight_row = {12'hf4c, 12'h33b, 12'h209, 12'hf70};
-      8'd132: gap_weight_row = {12'hf4c, 12'h336, 12'h20f, 12'hf6f};
-      8'd133: gap_weight_row = {12'hf4c, 12'h331, 12'h215, 12'hf6e};
-      8'd134: gap_weight_row = {12'hf4c, 12'h32d, 12'h21a, 12'hf6d};
-      8'd135: gap_weight_row = {12'hf4c, 12'h328, 12'h220, 12'hf6c};
-      8'd136: gap_weight_row = {12'hf4c, 12'h324, 12'h226, 12'hf6b};
-      8'd137: gap_weight_row = {12'hf4c, 12'h31f, 12'h22b, 12'hf6a};
-      8'd138: gap_weight_row = {12'hf4c, 12'h31a, 12'h231, 12'hf69};
-      8'd139: gap_weight_row = {12'hf4c, 12'h315, 12'h237, 12'hf68};
-      8'd140: gap_weight_row = {12'hf4c, 12'h311, 12'h23c, 12'hf67};
-      8'd141: gap_weight_row = {12'hf4d, 12'h30c, 12'h242, 12'hf65};
-      8'd142: gap_weight_row = {12'hf4d, 12'h307, 12'h248, 12'hf64};
-      8'd143: gap_weight_row = {12'hf4d, 12'h302, 12'h24d, 12'hf63};
-      8'd144: gap_weight_row = {12'hf4d, 12'h2fd, 12'h253, 12'hf62};
-      8'd145: gap_weight_row = {12'hf4e, 12'h2f8, 12'h259, 12'hf62};
-      8'd146: gap_weight_row = {12'hf4e, 12'h2f3, 12'h25e, 12'hf61};
-      8'd147: gap_weight_row = {12'hf4f, 12'h2ee, 12'h264, 12'hf60};
-      8'd148: gap_weight_row = {12'hf4f, 12'h2e9, 12'h269, 12'hf5f};
-      8'd149: gap_weight_row = {12'hf4f, 12'h2e4, 12'h26f, 12'hf5e};
-      8'd150: gap_weight_row = {12'hf50, 12'h2df, 12'h274, 12'hf5d};
-      8'd151: gap_weight_row = {12'hf50, 12'h2da, 12'h27a, 12'hf5c};
-      8'd152: gap_weight_row = {12'hf51, 12'h2d5, 12'h27f, 12'hf5b};
-      8'd153: gap_weight_row = {12'hf51, 12'h2cf, 12'h285, 12'hf5a};
-      8'd154: gap_weight_row = {12'hf52, 12'h2ca, 12'h28a, 12'hf5a};
-      8'd155: gap_weight_row = {12'hf52, 12'h2c5, 12'h290, 12'hf59};
-      8'd156: gap_weight_row = {12'hf53, 12'h2c0, 12'h295, 12'hf58};
-      8'd157: gap_weight_row = {12'hf53, 12'h2bb, 12'h29b, 12'hf57};
-      8'd158: gap_weight_row = {12'hf54, 12'h2b5, 12'h2a0, 12'hf57};
-      8'd159: gap_weight_row = {12'hf55, 12'h2b0, 12'h2a5, 12'hf56};
-      8'd160: gap_weight_row = {12'hf55, 12'h2ab, 12'h2ab, 12'hf55};
-      8'd161: gap_weight_row = {12'hf56, 12'h2a5, 12'h2b0, 12'hf55};
-      8'd162: gap_weight_row = {12'hf57, 12'h2a0, 12'h2b5, 12'hf54};
-      8'd163: gap_weight_row = {12'hf57, 12'h29b, 12'h2bb, 12'hf53};
-      8'd164: gap_weight_row = {12'hf58, 12'h295, 12'h2c0, 12'hf53};
-      8'd165: gap_weight_row = {12'hf59, 12'h290, 12'h2c5, 12'hf52};
-      8'd166: gap_weight_row = {12'hf5a, 12'h28a, 12'h2ca, 12'hf52};
-      8'd167: gap_weight_row = {12'hf5a, 12'h285, 12'h2cf, 12'hf51};
-      8'd168: gap_weight_row = {12'hf5b, 12'h27f, 12'h2d5, 12'hf51};
-      8'd169: gap_weight_row = {12'hf5c, 12'h27a, 12'h2da, 12'hf50};
-      8'd170: gap_weight_row = {12'hf5d, 12'h274, 12'h2df, 12'hf50};
-      8'd171: gap_weight_row = {12'hf5e, 12'h26f, 12'h2e4, 12'hf4f};
-      8'd172: gap_weight_row = {12'hf5f, 12'h269, 12'h2e9, 12'hf4f};
-      8'd173: gap_weight_row = {12'hf60, 12'h264, 12'h2ee, 12'hf4f};
-      8'd174: gap_weight_row = {12'hf61, 12'h25e, 12'h2f3, 12'hf4e};
-      8'd175: gap_weight_row = {12'hf62, 12'h259, 12'h2f8, 12'hf4e};
-      8'd176: gap_weight_row = {12'hf62, 12'h253, 12'h2fd, 12'hf4d};
-      8'd177: gap_weight_row = {12'hf63, 12'h24d, 12'h302, 12'hf4d};
-      8'd178: gap_weight_row = {12'hf64, 12'h248, 12'h307, 12'hf4d};
-      8'd179: gap_weight_row = {12'hf65, 12'h242, 12'h30c, 12'hf4d};
-      8'd180: gap_weight_row = {12'hf67, 12'h23c, 12'h311, 12'hf4c};
-      8'd181: gap_weight_row = {12'hf68, 12'h237, 12'h315, 12'hf4c};
-      8'd182: gap_weight_row = {12'hf69, 12'h231, 12'h31a, 12'hf4c};
-      8'd183: gap_weight_row = {12'hf6a, 12'h22b, 12'h31f, 12'hf4c};
-      8'd184: gap_weight_row = {12'hf6b, 12'h226, 12'h324, 12'hf4c};
-      8'd185: gap_weight_row = {12'hf6c, 12'h220, 12'h328, 12'hf4c};
-      8'd186: gap_weight_row = {12'hf6d, 12'h21a, 12'h32d, 12'hf4c};
-      8'd187: gap_weight_row = {12'hf6e, 12'h215, 12'h331, 12'hf4c};
-      8'd188: gap_weight_row = {12'hf6f, 12'h20f, 12'h336, 12'hf4c};
-      8'd189: gap_weight_row = {12'hf70, 12'h209, 12'h33b, 12'hf4c};
-      8'd190: gap_weight_row = {12'hf72, 12'h203, 12'h33f, 12'hf4c};
-      8'd191: gap_weight_row = {12'hf73, 12'h1fe, 12'h344, 12'hf4c};
+      8'd33: gap_weight_row = {12'hffa, 12'h403, 12'h004, 12'hffe};
+      8'd34: gap_weight_row = {12'hff5, 12'h406, 12'h008, 12'hffc};
+      8'd35: gap_weight_row = {12'hfef, 12'h409, 12'h00c, 12'hffb};
+      8'd36: gap_weight_row = {12'hfea, 12'h40c, 12'h010, 12'hff9};
+      8'd37: gap_weight_row = {12'hfe4, 12'h40f, 12'h014, 12'hff7};
+      8'd38: gap_weight_row = {12'hfdf, 12'h412, 12'h018, 12'hff5};
+      8'd39: gap_weight_row = {12'hfda, 12'h414, 12'h01c, 12'hff3};
+      8'd40: gap_weight_row = {12'hfd4, 12'h417, 12'h021, 12'hff1};
+      8'd41: gap_weight_row = {12'hfcf, 12'h419, 12'h025, 12'hfef};
+      8'd42: gap_weight_row = {12'hfca, 12'h41c, 12'h02a, 12'hfed};
+      8'd43: gap_weight_row = {12'hfc5, 12'h41e, 12'h02e, 12'hfeb};
+      8'd44: gap_weight_row = {12'hfc0, 12'h420, 12'h032, 12'hfe9};
+      8'd45: gap_weight_row = {12'hfbb, 12'h422, 12'h037, 12'hfe7};
+      8'd46: gap_weight_row = {12'hfb6, 12'h424, 12'h03c, 12'hfe5};
+      8'd47: gap_weight_row = {12'hfb1, 12'h426, 12'h040, 12'hfe3};
+      8'd48: gap_weight_row = {12'hfac, 12'h428, 12'h045, 12'hfe1};
+      8'd49: gap_weight_row = {12'hfa7, 12'h42a, 12'h04a, 12'hfdf};
+      8'd50: gap_weight_row = {12'hfa3, 12'h42b, 12'h04f, 12'hfdd};
+      8'd51: gap_weight_row = {12'hf9e, 12'h42d, 12'h053, 12'hfda};
+      8'd52: gap_weight_row = {12'hf9a, 12'h42e, 12'h058, 12'hfd8};
+      8'd53: gap_weight_row = {12'hf95, 12'h430, 12'h05d, 12'hfd6};
+      8'd54: gap_weight_row = {12'hf91, 12'h431, 12'h062, 12'hfd4};
+      8'd55: gap_weight_row = {12'hf8c, 12'h432, 12'h067, 12'hfd2};
+      8'd56: gap_weight_row = {12'hf88, 12'h433, 12'h06c, 12'hfd0};
+      8'd57: gap_weight_row = {12'hf83, 12'h434, 12'h072, 12'hfcd};
+      8'd58: gap_weight_row = {12'hf7f, 12'h435, 12'h077, 12'hfcb};
+      8'd59: gap_weight_row = {12'hf7b, 12'h436, 12'h07c, 12'hfc9};
+      8'd60: gap_weight_row = {12'hf77, 12'h437, 12'h081, 12'hfc7};
+      8'd61: gap_weight_row = {12'hf73, 12'h437, 12'h087, 12'hfc4};
+      8'd62: gap_weight_row = {12'hf6f, 12'h438, 12'h08c, 12'hfc2};
+      8'd63: gap_weight_row = {12'hf6b, 12'h438, 12'h091, 12'hfc0};
+      8'd64: gap_weight_row = {12'hf67, 12'h439, 12'h097, 12'hfbd};
+      8'd65: gap_weight_row = {12'hf63, 12'h439, 12'h09c, 12'hfbb};
+      8'd66: gap_weight_row = {12'hf5f, 12'h439, 12'h0a2, 12'hfb9};
+      8'd67: gap_weight_row = {12'hf5c, 12'h439, 12'h0a7, 12'hfb6};
+      8'd68: gap_weight_row = {12'hf58, 12'h439, 12'h0ad, 12'hfb4};
+      8'd69: gap_weight_row = {12'hf54, 12'h439, 12'h0b3, 12'hfb2};
+      8'd70: gap_weight_row = {12'hf51, 12'h439, 12'h0b8, 12'hfaf};
+      8'd71: gap_weight_row = {12'hf4d, 12'h439, 12'h0be, 12'hfad};
+      8'd72: gap_weight_row = {12'hf4a, 12'h438, 12'h0c4, 12'hfab};
+      8'd73: gap_weight_row = {12'hf47, 12'h438, 12'h0ca, 12'hfa8};
+      8'd74: gap_weight_row = {12'hf43, 12'h438, 12'h0cf, 12'hfa6};
+      8'd75: gap_weight_row = {12'hf40, 12'h437, 12'h0d5, 12'hfa4};
+      8'd76: gap_weight_row = {12'hf3d, 12'h436, 12'h0db, 12'hfa1};
+      8'd77: gap_weight_row = {12'hf3a, 12'h435, 12'h0e1, 12'hf9f};
+      8'd78: gap_weight_row = {12'hf37, 12'h435, 12'h0e7, 12'hf9c};
+      8'd79: gap_weight_row = {12'hf34, 12'h434, 12'h0ed, 12'hf9a};
+      8'd80: gap_weight_row = {12'hf31, 12'h433, 12'h0f3, 12'hf97};
+      8'd81: gap_weight_row = {12'hf2e, 12'h432, 12'h0f9, 12'hf95};
+      8'd82: gap_weight_row = {12'hf2b, 12'h430, 12'h0ff, 12'hf93};
+      8'd83: gap_weight_row = {12'hf28, 12'h42f, 12'h105, 12'hf90};
+      8'd84: gap_weight_row = {12'hf26, 12'h42e, 12'h10c, 12'hf8e};
+      8'd85: gap_weight_row = {12'hf23, 12'h42c, 12'h112, 12'hf8b};
+      8'd86: gap_weight_row = {12'hf21, 12'h42b, 12'h118, 12'hf89};
+      8'd87: gap_weight_row = {12'hf1e, 12'h429, 12'h11e, 12'hf86};
+      8'd88: gap_weight_row = {12'hf1c, 12'h427, 12'h124, 12'hf84};
+      8'd89: gap_weight_row = {12'hf19, 12'h426, 12'h12b, 12'hf82};
+      8'd90: gap_weight_row = {12'hf17, 12'h424, 12'h131, 12'hf7f};
+      8'd91: gap_weight_row = {12'hf14, 12'h422, 12'h137, 12'hf7d};
+      8'd92: gap_weight_row = {12'hf12, 12'h420, 12'h13e, 12'hf7a};
+      8'd93: gap_weight_row = {12'hf10, 12'h41e, 12'h144, 12'hf78};
+      8'd94: gap_weight_row = {12'hf0e, 12'h41c, 12'h14b, 12'hf75};
+      8'd95: gap_weight_row = {12'hf0c, 12'h419, 12'h151, 12'hf73};
+      8'd96: gap_weight_row = {12'hf0a, 12'h417, 12'h157, 12'hf71};
+      8'd97: gap_weight_row = {12'hf08, 12'h415, 12'h15e, 12'hf6e};
+      8'd98: gap_weight_row = {12'hf06, 12'h412, 12'h164, 12'hf6c};
+      8'd99: gap_weight_row = {12'hf04, 12'h410, 12'h16b, 12'hf69};
+      8'd100: gap_weight_row = {12'hf02, 12'h40d, 12'h171, 12'hf67};
+      8'd101: gap_weight_row = {12'hf01, 12'h40a, 12'h178, 12'hf65};
+      8'd102: gap_weight_row = {12'heff, 12'h407, 12'h17f, 12'hf62};
+      8'd103: gap_weight_row = {12'hefd, 12'h405, 12'h185, 12'hf60};
+      8'd104: gap_weight_row = {12'hefc, 12'h402, 12'h18c, 12'hf5d};
+      8'd105: gap_weight_row = {12'hefa, 12'h3ff, 12'h192, 12'hf5b};
+      8'd106: gap_weight_row = {12'hef9, 12'h3fb, 12'h199, 12'hf59};
+      8'd107: gap_weight_row = {12'hef7, 12'h3f8, 12'h1a0, 12'hf56};
+      8'd108: gap_weight_row = {12'hef6, 12'h3f5, 12'h1a6, 12'hf54};
+      8'd109: gap_weight_row = {12'hef5, 12'h3f2, 12'h1ad, 12'hf52};
+      8'd110: gap_weight_row = {12'hef4, 12'h3ee, 12'h1b4, 12'hf4f};
+      8'd111: gap_weight_row = {12'hef2, 12'h3eb, 12'h1ba, 12'hf4d};
+      8'd112: gap_weight_row = {12'hef1, 12'h3e7, 12'h1c1, 12'hf4b};
+      8'd113: gap_weight_row = {12'hef0, 12'h3e4, 12'h1c8, 12'hf49};
+      8'd114: gap_weight_row = {12'heef, 12'h3e0, 12'h1ce, 12'hf46};
+      8'd115: gap_weight_row = {12'heee, 12'h3dd, 12'h1d5, 12'hf44};
+      8'd116: gap_weight_row = {12'heed, 12'h3d9, 12'h1dc, 12'hf42};
+      8'd117: gap_weight_row = {12'heec, 12'h3d5, 12'h1e2, 12'hf40};
+      8'd118: gap_weight_row = {12'heec, 12'h3d1, 12'h1e9, 12'hf3d};
+      8'd119: gap_weight_row = {12'heeb, 12'h3cd, 12'h1f0, 12'hf3b};
+      8'd120: gap_weight_row = {12'heea, 12'h3c9, 12'h1f6, 12'hf39};
+      8'd121: gap_weight_row = {12'heea, 12'h3c5, 12'h1fd, 12'hf37};
+      8'd122: gap_weight_row = {12'hee9, 12'h3c1, 12'h204, 12'hf35};
+      8'd123: gap_weight_row = {12'hee8, 12'h3bc, 12'h20b, 12'hf33};
+      8'd124: gap_weight_row = {12'hee8, 12'h3b8, 12'h211, 12'hf30};
+      8'd125: gap_weight_row = {12'hee8, 12'h3b4, 12'h218, 12'hf2e};
+      8'd126: gap_weight_row = {12'hee7, 12'h3af, 12'h21f, 12'hf2c};
+      8'd127: gap_weight_row = {12'hee7, 12'h3ab, 12'h225, 12'hf2a};
+      8'd128: gap_weight_row = {12'hee6, 12'h3a6, 12'h22c, 12'hf28};
+      8'd129: gap_weight_row = {12'hee6, 12'h3a2, 12'h233, 12'hf26};
+      8'd130: gap_weight_row = {12'hee6, 12'h39d, 12'h239, 12'hf24};
+      8'd131: gap_weight_row = {12'hee6, 12'h398, 12'h240, 12'hf22};
+      8'd132: gap_weight_row = {12'hee6, 12'h394, 12'h247, 12'hf20};
+      8'd133: gap_weight_row = {12'hee6, 12'h38f, 12'h24d, 12'hf1e};
+      8'd134: gap_weight_row = {12'hee6, 12'h38a, 12'h254, 12'hf1d};
+      8'd135: gap_weight_row = {12'hee6, 12'h385, 12'h25b, 12'hf1b};
+      8'd136: gap_weight_row = {12'hee6, 12'h380, 12'h261, 12'hf19};
+      8'd137: gap_weight_row = {12'hee6, 12'h37b, 12'h268, 12'hf17};
+      8'd138: gap_weight_row = {12'hee6, 12'h376, 12'h26f, 12'hf15};
+      8'd139: gap_weight_row = {12'hee6, 12'h371, 12'h275, 12'hf13};
+      8'd140: gap_weight_row = {12'hee7, 12'h36b, 12'h27c, 12'hf12};
+      8'd141: gap_weight_row = {12'hee7, 12'h366, 12'h282, 12'hf10};
+      8'd142: gap_weight_row = {12'hee7, 12'h361, 12'h289, 12'hf0e};
+      8'd143: gap_weight_row = {12'hee8, 12'h35c, 12'h28f, 12'hf0d};
+      8'd144: gap_weight_row = {12'hee8, 12'h356, 12'h296, 12'hf0b};
+      8'd145: gap_weight_row = {12'hee9, 12'h351, 12'h29c, 12'hf09};
+      8'd146: gap_weight_row = {12'hee9, 12'h34b, 12'h2a3, 12'hf08};
+      8'd147: gap_weight_row = {12'heea, 12'h346, 12'h2a9, 12'hf06};
+      8'd148: gap_weight_row = {12'heea, 12'h340, 12'h2af, 12'hf05};
+      8'd149: gap_weight_row = {12'heeb, 12'h33b, 12'h2b6, 12'hf03};
+      8'd150: gap_weight_row = {12'heec, 12'h335, 12'h2bc, 12'hf02};
+      8'd151: gap_weight_row = {12'heed, 12'h32f, 12'h2c3, 12'hf00};
+      8'd152: gap_weight_row = {12'heed, 12'h32a, 12'h2c9, 12'heff};
+      8'd153: gap_weight_row = {12'heee, 12'h324, 12'h2cf, 12'hefe};
+      8'd154: gap_weight_row = {12'heef, 12'h31e, 12'h2d5, 12'hefc};
+      8'd155: gap_weight_row = {12'hef0, 12'h318, 12'h2dc, 12'hefb};
+      8'd156: gap_weight_row = {12'hef1, 12'h312, 12'h2e2, 12'hefa};
+      8'd157: gap_weight_row = {12'hef2, 12'h30c, 12'h2e8, 12'hef8};
+      8'd158: gap_weight_row = {12'hef3, 12'h306, 12'h2ee, 12'hef7};
+      8'd159: gap_weight_row = {12'hef4, 12'h300, 12'h2f4, 12'hef6};
+      8'd160: gap_weight_row = {12'hef5, 12'h2fa, 12'h2fa, 12'hef5};
+      8'd161: gap_weight_row = {12'hef6, 12'h2f4, 12'h300, 12'hef4};
+      8'd162: gap_weight_row = {12'hef7, 12'h2ee, 12'h306, 12'hef3};
+      8'd163: gap_weight_row = {12'hef8, 12'h2e8, 12'h30c, 12'hef2};
+      8'd164: gap_weight_row = {12'hefa, 12'h2e2, 12'h312, 12'hef1};
+      8'd165: gap_weight_row = {12'hefb, 12'h2dc, 12'h318, 12'hef0};
+      8'd166: gap_weight_row = {12'hefc, 12'h2d5, 12'h31e, 12'heef};
+      8'd167: gap_weight_row = {12'hefe, 12'h2cf, 12'h324, 12'heee};
+      8'd168: gap_weight_row = {12'heff, 12'h2c9, 12'h32a, 12'heed};
+      8'd169: gap_weight_row = {12'hf00, 12'h2c3, 12'h32f, 12'heed};
+      8'd170: gap_weight_row = {12'hf02, 12'h2bc, 12'h335, 12'heec};
+      8'd171: gap_weight_row = {12'hf03, 12'h2b6, 12'h33b, 12'heeb};
+      8'd172: gap_weight_row = {12'hf05, 12'h2af, 12'h340, 12'heea};
+      8'd173: gap_weight_row = {12'hf06, 12'h2a9, 12'h346, 12'heea};
+      8'd174: gap_weight_row = {12'hf08, 12'h2a3, 12'h34b, 12'hee9};
+      8'd175: gap_weight_row = {12'hf09, 12'h29c, 12'h351, 12'hee9};
+      8'd176: gap_weight_row = {12'hf0b, 12'h296, 12'h356, 12'hee8};
+      8'd177: gap_weight_row = {12'hf0d, 12'h28f, 12'h35c, 12'hee8};
+      8'd178: gap_weight_row = {12'hf0e, 12'h289, 12'h361, 12'hee7};
+      8'd179: gap_weight_row = {12'hf10, 12'h282, 12'h366, 12'hee7};
+      8'd180: gap_weight_row = {12'hf12, 12'h27c, 12'h36b, 12'hee7};
+      8'd181: gap_weight_row = {12'hf13, 12'h275, 12'h371, 12'hee6};
+      8'd182: gap_weight_row = {12'hf15, 12'h26f, 12'h376, 12'hee6};
+      8'd183: gap_weight_row = {12'hf17, 12'h268, 12'h37b, 12'hee6};
+      8'd184: gap_weight_row = {12'hf19, 12'h261, 12'h380, 12'hee6};
+      8'd185: gap_weight_row = {12'hf1b, 12'h25b, 12'h385, 12'hee6};
+      8'd186: gap_weight_row = {12'hf1d, 12'h254, 12'h38a, 12'hee6};
+      8'd187: gap_weight_row = {12'hf1e, 12'h24d, 12'h38f, 12'hee6};
+      8'd188: gap_weight_row = {12'hf20, 12'h247, 12'h394, 12'hee6};
+      8'd189: gap_weight_row = {12'hf22, 12'h240, 12'h398, 12'hee6};
+      8'd190: gap_weight_row = {12'hf24, 12'h239, 12'h39d, 12'hee6};
+      8'd191: gap_weight_row = {12'hf26, 12'h233, 12'h3a2, 12'hee6};
       default: gap_weight_row = 48'h0;
     endcase
   endfunction
diff -ruN a/rtl/pcc_timing_loop.sv b/rtl/pcc_timing_loop.sv
--- a/rtl/pcc_timing_loop.sv
+++ b/rtl/pcc_timing_loop.sv
@@ -17,10 +17,8 @@
   input  logic [15:0] zr_i,
   input  logic [15:0] zr_q,
   input  logic        res_valid,
-  /* verilator lint_off UNUSEDSIGNAL */
   input  logic [13:0] res_i,
   input  logic [13:0] res_q,
-  /* verilator lint_on UNUSEDSIGNAL */
   input  logic [1:0]  base_mark,
   input  logic        advance_ok,
   input  logic        retard_ok,
@@ -83,14 +81,17 @@
   end
 
   // timing error products (+1)
-  logic signed [7:0]  r8_i;
-  logic signed [7:0]  r8_q;
+  // The whole residual enters the product, which is rounded to a 64th. A
+  // residual cut to 8 bits first is only 0 or -1 once the echo is cancelled,
+  // and the loop then follows that quantization.
+  logic signed [21:0] full_i;
+  logic signed [21:0] full_q;
   logic signed [15:0] product_i;
   logic signed [15:0] product_q;
   logic               usable;
 
-  assign r8_i = res_i[13:6];
-  assign r8_q = res_q[13:6];
+  assign full_i = $signed(res_i) * d8_i;
+  assign full_q = $signed(res_q) * d8_q;
 
   always_ff @(posedge smp_clk) begin
     if (rst_dp) begin
@@ -98,8 +99,8 @@
       product_q <= '0;
       usable <= 1'b0;
     end else begin
-      product_i <= r8_i * d8_i;
-      product_q <= r8_q * d8_q;
+      product_i <= 16'((full_i + 22'sd32) >>> 6);
+      product_q <= 16'((full_q + 22'sd32) >>> 6);
       usable <= res_valid && !ignore;
     end
   end
diff -ruN a/scripts/tables.py b/scripts/tables.py
--- a/scripts/tables.py
+++ b/scripts/tables.py
@@ -21,16 +21,39 @@
     )
 
 
+def gap_autocorrelation(lag):
+    # Gaussian pulse 1.3 samples wide under random symbols
+    return math.exp(-lag * lag / (4.0 * 1.3 * 1.3))
+
+
+def solve(matrix, vector):
+    size = len(vector)
+    rows = [list(matrix[r]) + [vector[r]] for r in range(size)]
+    for column in range(size):
+        pivot = max(range(column, size), key=lambda r: abs(rows[r][column]))
+        rows[column], rows[pivot] = rows[pivot], rows[column]
+        for r in range(size):
+            if r != column:
+                factor = rows[r][column] / rows[column][column]
+                for k in range(column, size + 1):
+                    rows[r][k] -= factor * rows[column][k]
+    return [rows[r][size] / rows[r][r] for r in range(size)]
+
+
+def round_real(value):
+    size = math.floor(abs(value) * 1024.0 + 0.5)
+    return -size if value < 0 else size
+
+
 def gap_weights(index):
-    # Lagrange weights through offsets -1, 0, 2 and 3, for the cycle in which
-    # the advance mark is in Y1 and the gap lies between Y2 and Y1
-    v = index - 32
-    return (
-        round_half_away(-v * (v - 256) * (v - 384), 24576),
-        round_half_away((v + 128) * (v - 256) * (v - 384), 12288),
-        round_half_away(-(v + 128) * v * (v - 384), 12288),
-        round_half_away((v + 128) * v * (v - 256), 24576),
-    )
+    # Least-squares weights through offsets -1, 0, 2 and 3 for a smooth echo,
+    # for the cycle in which the advance mark is in Y1 and the gap lies
+    # between Y2 and Y1
+    offsets = (-1.0, 0.0, 2.0, 3.0)
+    point = (index - 32) / 128.0
+    matrix = [[gap_autocorrelation(a - b) for b in offsets] for a in offsets]
+    weights = solve(matrix, [gap_autocorrelation(a - point) for a in offsets])
+    return tuple(round_real(w) for w in weights)
 
 
 def row_fields(w):
@@ -58,7 +81,7 @@
     lines.append("    endcase")
     lines.append("  endfunction")
     lines.append("")
-    lines.append("  // gap weights {w_m1, w_0, w_1, w_2} through offsets -1, 0, 2 and 3, 1024 is 1.0")
+    lines.append("  // gap weights {w_m1, w_0, w_1, w_2} through offsets -1, 0, 2 and 3, least squares, 1024 is 1.0")
     lines.append("  function automatic logic [47:0] gap_weight_row(input logic [7:0] index);")
     lines.append("    case (index)")
     for index in range(192):
