diff -ru a/rtl/iprs_egress.sv b/rtl/iprs_egress.sv
--- a/rtl/iprs_egress.sv	2026-12-21 09:45:15.412664456 +0000
+++ b/rtl/iprs_egress.sv	2026-12-21 09:45:15.715438517 +0000
@@ -47,10 +47,12 @@
   assign hv0_valid = ~hv0_valid_n;
   assign hv1_valid = ~hv1_valid_n;
 
-  // bits 39:34 and 15:13 are zero in every vector and have no register
+  // bit 13, TTL expired, has a register of its own; bits 39:34 and 15:14 are zero in every vector and have
+  // no register
   logic [1:0][1023:40] vector_high;
   logic [1:0][33:16]   vector_middle;
   logic [1:0][12:0]    vector_low;
+  logic [1:0]          vector_ttl_expired;
 
   for (genvar h = 0; h < 2; h++) begin : g_vector_register
     logic [1023:40] high_n;
@@ -66,10 +68,18 @@
     assign vector_high[h] = ~high_n;
     assign vector_middle[h] = ~middle_n;
     assign vector_low[h] = ~low_n;
+
+    logic ttl_expired_n;
+
+    always_ff @(posedge vector_clk[h]) begin
+      ttl_expired_n <= ~vector[h][13];
+    end
+
+    assign vector_ttl_expired[h] = ~ttl_expired_n;
   end
 
-  assign hv0_data = {vector_high[0], 6'd0, vector_middle[0], 3'd0, vector_low[0]};
-  assign hv1_data = {vector_high[1], 6'd0, vector_middle[1], 3'd0, vector_low[1]};
+  assign hv0_data = {vector_high[0], 6'd0, vector_middle[0], 2'd0, vector_ttl_expired[0], vector_low[0]};
+  assign hv1_data = {vector_high[1], 6'd0, vector_middle[1], 2'd0, vector_ttl_expired[1], vector_low[1]};
 
   // packet data, markers zero while no word leaves
   logic [3:0]  data_clk;
diff -ru a/rtl/iprs_parse_chain.sv b/rtl/iprs_parse_chain.sv
--- a/rtl/iprs_parse_chain.sv	2026-12-21 09:45:15.415058721 +0000
+++ b/rtl/iprs_parse_chain.sv	2026-12-21 09:45:15.714732065 +0000
@@ -402,6 +402,19 @@
     end
   end
 
+  // TTL expired: the outer L3 header's fixed part lies within the parse limit and its TTL or hop limit is
+  // 0 or 1. The decoders' truncation outputs are not used for IPv6, since they include the extension
+  // headers; a truncated header's TTL field reads zero, so the fixed part is checked on its own.
+  logic ttl_expired;
+  logic ttl_expired_4_n;
+
+  assign ttl_expired = outer_is_ipv4 & ~ipv4_truncated & l3_window_3[8*8+1 +: 7] == 7'd0
+                     | outer_is_ipv6 & l3_room >= 8'd40 & l3_window_3[8*7+1 +: 7] == 7'd0;
+
+  always_ff @(posedge stage_clk[4]) begin
+    ttl_expired_4_n <= ~ttl_expired;
+  end
+
   // l4 offset, and the shift to it in words past the shortest ipv4 header
   assign l4_shift = outer_is_ipv6 ? 5'd5 + {ipv6_extension_length, 1'b0} : {1'b0, ipv4_length} - 5'd5;
   assign l4_offset = outer_l2_3.l3_offset + (outer_is_ipv6 ? 8'd40 + {1'b0, ipv6_extension_length, 3'b000} : {2'b00, ipv4_length, 2'b00});
@@ -602,6 +615,12 @@
     end
   end
 
+  logic ttl_expired_5;
+
+  always_ff @(posedge stage_clk[5]) begin
+    ttl_expired_5 <= ~ttl_expired_4_n;
+  end
+
   always_ff @(posedge stage_clk[5]) begin
     outer_l2_5 <= ~outer_l2_4_n;
     outer_l3_5 <= ~outer_l3_4_n;
@@ -812,6 +831,12 @@
     end
   end
 
+  logic ttl_expired_6_n;
+
+  always_ff @(posedge stage_clk[6]) begin
+    ttl_expired_6_n <= ~ttl_expired_5;
+  end
+
   always_ff @(posedge stage_clk[6]) begin
     outer_l2_6_n <= ~outer_l2_5;
     outer_l3_6_n <= ~outer_l3_5;
@@ -906,6 +931,12 @@
   assign flags.inner_checksum = inner_check_6 & ~(inner_sum[0] == ~inner_sum[1] | &inner_sum[0] & &inner_sum[1]);
   assign flags.fragment = fragment_6;
 
+  logic ttl_expired_7;
+
+  always_ff @(posedge stage_clk[7]) begin
+    ttl_expired_7 <= ~ttl_expired_6_n;
+  end
+
   always_ff @(posedge stage_clk[7]) begin
     outer_l2_7 <= ~outer_l2_6_n;
     outer_l3_7 <= ~outer_l3_6_n;
@@ -933,6 +964,12 @@
   assign first_offset = outer_l3_7.extension_count != 2'd0 ? outer_l2_7.l3_offset + 8'd40 : 8'd0;
   assign second_offset = outer_l3_7.extension_count == 2'd2 ? outer_l2_7.l3_offset + 8'd40 + {1'b0, first_length_7, 3'b000} : 8'd0;
 
+  logic ttl_expired_8_n;
+
+  always_ff @(posedge stage_clk[8]) begin
+    ttl_expired_8_n <= ~ttl_expired_7;
+  end
+
   always_ff @(posedge stage_clk[8]) begin
     outer_l2_8_n <= ~outer_l2_7;
     outer_l3_8_n <= ~outer_l3_7;
@@ -970,6 +1007,7 @@
     out_fields[10] = flags_8.outer_checksum;
     out_fields[11] = flags_8.inner_checksum;
     out_fields[12] = flags_8.fragment;
+    out_fields[13] = ~ttl_expired_8_n;
     out_fields[17:16] = outer_l2_8.tag_count;
     out_fields[20:18] = outer_l2_8.label_count;
     out_fields[22:21] = outer_l2_8.l3_type;
diff -ru a/rtl/iprs_vector.sv b/rtl/iprs_vector.sv
--- a/rtl/iprs_vector.sv	2026-12-21 09:45:15.419049414 +0000
+++ b/rtl/iprs_vector.sv	2026-12-21 09:45:15.715093240 +0000
@@ -115,7 +115,8 @@
     .gated_clk   (vector_clk)
   );
 
-  // bits 39:34 and 15:13 are zero in every vector and have no register
+  // bit 13, TTL expired, has a register of its own; bits 39:34 and 15:14 are zero in every vector and have
+  // no register
   logic [1023:40] vector_high;
   logic [33:16]   vector_middle;
   logic [12:0]    vector_low;
@@ -126,6 +127,12 @@
     vector_low <= vector[12:0];
   end
 
-  assign out_vector = {vector_high, 6'd0, vector_middle, 3'd0, vector_low};
+  logic vector_ttl_expired;
+
+  always_ff @(posedge vector_clk) begin
+    vector_ttl_expired <= vector[13];
+  end
+
+  assign out_vector = {vector_high, 6'd0, vector_middle, 2'd0, vector_ttl_expired, vector_low};
 
 endmodule
