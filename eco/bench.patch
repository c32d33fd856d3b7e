--- a/tb/iprs_model_pkg.sv
+++ b/tb/iprs_model_pkg.sv
@@ -59,7 +59,8 @@
     logic [1:0]   l3_type;
     logic [2:0]   mpls_count;
     logic [1:0]   vlan_count;
-    logic [2:0]   unused_low;
+    logic [1:0]   unused_low;
+    logic         ttl_expired;
     logic         non_first_fragment;
     logic         inner_checksum_bad;
     logic         outer_checksum_bad;
@@ -322,6 +323,7 @@
               vector.protocol = next_header;
               vector.tos = packet[offset + 1];
               vector.ttl = packet[offset + 8];
+              vector.ttl_expired = packet[offset + 8] <= 8'd1;
               vector.outer_checksum_bad = ones_complement_sum(packet, offset, length) != 16'hFFFF;
             end
             offset += length;
@@ -358,6 +360,7 @@
               vector.protocol = next_header;
               vector.tos = {packet[offset][3:0], packet[offset + 1][7:4]};
               vector.ttl = packet[offset + 7];
+              vector.ttl_expired = packet[offset + 7] <= 8'd1;
             end
             offset += length;
             if (!inner && is_extension_header(next_header))
--- a/tb/iprs_packet_pkg.sv
+++ b/tb/iprs_packet_pkg.sv
@@ -5,7 +5,7 @@
   // header vector fields
   typedef enum int {
     SOURCE_PORT, CONFIG_REPLY, CONFIG_REJECTED, TRUNCATED_END, TRUNCATED_DEPTH, UNSUPPORTED,
-    OUTER_CHECKSUM_BAD, INNER_CHECKSUM_BAD, FRAGMENT, ZERO_LOW, VLAN_COUNT, MPLS_COUNT, L3_TYPE,
+    OUTER_CHECKSUM_BAD, INNER_CHECKSUM_BAD, FRAGMENT, TTL_EXPIRED, ZERO_LOW, VLAN_COUNT, MPLS_COUNT, L3_TYPE,
     EXTENSION_COUNT, L4_TYPE, TUNNEL_TYPE, INNER_ETHERNET, INNER_L3_TYPE, INNER_L4_TYPE, ZERO_HIGH,
     L3_OFFSET, EXTENSION0_OFFSET, EXTENSION1_OFFSET, L4_OFFSET, TUNNEL_OFFSET, INNER_ETHERNET_OFFSET,
     INNER_L3_OFFSET, INNER_L4_OFFSET, DESTINATION_MAC, SOURCE_MAC, ETHERTYPE, TCI0, TCI1, LABEL0,
@@ -15,8 +15,8 @@
     READ_DATA, REPLY_ADDRESS, REPLY_OPERATION
   } field_t;
 
-  localparam int FIELD_COUNT = 55;
-  localparam int DATA_FIELD_COUNT = 52;
+  localparam int FIELD_COUNT = 56;
+  localparam int DATA_FIELD_COUNT = 53;
 
   function automatic int field_lsb(field_t field);
     case (field)
@@ -29,7 +29,8 @@
       OUTER_CHECKSUM_BAD: return 10;
       INNER_CHECKSUM_BAD: return 11;
       FRAGMENT: return 12;
-      ZERO_LOW: return 13;
+      TTL_EXPIRED: return 13;
+      ZERO_LOW: return 14;
       VLAN_COUNT: return 16;
       MPLS_COUNT: return 18;
       L3_TYPE: return 21;
@@ -82,7 +83,7 @@
   function automatic int field_width(field_t field);
     case (field)
       SOURCE_PORT: return 5;
-      ZERO_LOW: return 3;
+      ZERO_LOW: return 2;
       VLAN_COUNT: return 2;
       MPLS_COUNT: return 3;
       L3_TYPE: return 2;
@@ -118,14 +119,26 @@
   // expected header vector, built field by field
   class header_vector;
     logic [1023:0] bits;
+    logic [1023:0] compared;
     string name;
 
     function new(logic [4:0] source_port = 0);
       bits = '0;
       bits[4:0] = source_port;
+      compared = '1;
       name = "";
     endfunction
 
+    // a vector typed in part: the other bits are left to the reference model
+    function void compare_only(field_t fields[$]);
+      compared = '0;
+      foreach (fields[k]) begin
+        for (int i = 0; i < field_width(fields[k]); i++) begin
+          compared[field_lsb(fields[k]) + i] = 1'b1;
+        end
+      end
+    endfunction
+
     function void set(field_t field, logic [127:0] value);
       int lsb;
       lsb = field_lsb(field);
--- a/tb/iprs_tb.sv
+++ b/tb/iprs_tb.sv
@@ -145,20 +145,22 @@
     $display("FAIL cycle %0d: %s", edge_count, text);
   endfunction
 
-  function automatic string differing_fields(logic [1023:0] expected, logic [1023:0] got);
+  function automatic string differing_fields(logic [1023:0] expected, logic [1023:0] got,
+                                             logic [1023:0] compared = '1);
     string names;
     field_t field;
     names = "";
     for (int i = 0; i < DATA_FIELD_COUNT; i++) begin
       field = field_t'(i);
-      if (field_value(expected, field) !== field_value(got, field)) begin
+      if (((field_value(expected, field) ^ field_value(got, field)) & field_value(compared, field)) !== '0) begin
         names = {names, (names == "") ? "" : ", ", field.name()};
       end
     end
     return names;
   endfunction
 
-  function automatic void vector_fields(string output_name, logic [1023:0] expected, logic [1023:0] got);
+  function automatic void vector_fields(string output_name, logic [1023:0] expected, logic [1023:0] got,
+                                        logic [1023:0] compared = '1);
     field_t field;
     logic [127:0] want;
     logic [127:0] have;
@@ -170,6 +172,9 @@
                 : (i >= DATA_FIELD_COUNT)) begin
         continue;
       end
+      if (field_value(compared, field) === '0) begin
+        continue;
+      end
       want = field_value(expected, field);
       have = field_value(got, field);
       if (want !== have && mismatches <= DETAIL_LIMIT) begin
@@ -434,15 +439,17 @@
     end
     if (start.tag >= 0) begin
       vectors_checked++;
-      if (got !== expectations[start.tag].bits) begin
+      if (((got ^ expectations[start.tag].bits) & expectations[start.tag].compared) !== '0) begin
         if (expectations[start.tag].name != "") begin
           case_failure($sformatf("%s: hv%0d_data of packet %0d (input cycle %0d) differs in %s",
                                  expectations[start.tag].name, half, start.tag, start.edge_index,
-                                 differing_fields(expectations[start.tag].bits, got)));
+                                 differing_fields(expectations[start.tag].bits, got,
+                                                  expectations[start.tag].compared)));
         end
         mismatch($sformatf("hv%0d_data differs from the specified vector of packet %0d (input cycle %0d)",
                            half, start.tag, start.edge_index));
-        vector_fields($sformatf("hv%0d_data", half), expectations[start.tag].bits, got);
+        vector_fields($sformatf("hv%0d_data", half), expectations[start.tag].bits, got,
+                      expectations[start.tag].compared);
       end
       if (late_byte.exists(start.tag)) begin
         check_late_bytes(half, start, got);
@@ -560,6 +567,37 @@
     return word;
   endfunction
 
+  // a ttl case: what follows the outer l3 header
+  typedef enum int {
+    AFTER_UDP, AFTER_TCP, AFTER_UNKNOWN, AFTER_LONG_HOP_BY_HOP, AFTER_TWO_EXTENSIONS, AFTER_FRAGMENT, AFTER_GRE_IPV4,
+    AFTER_GRE_IPV6, AFTER_VXLAN_IPV4
+  } ttl_after_t;
+
+  // a ttl case's packet; version 0 stands for no ip header, ihl 0 for the least
+  typedef struct {
+    int port;
+    int tags;
+    int labels;
+    int version;
+    int ttl;
+    int ihl;
+    ttl_after_t after;
+    int inner_ttl;
+    int length;
+  } ttl_packet_t;
+
+  // the fields typed for a ttl case; the reference model checks the others
+  typedef struct {
+    bit expired;
+    int l3_type;
+    int l3_offset;
+    int ttl;
+    bit cut_at_end;
+    bit cut_at_depth;
+    bit unsupported;
+    bit fragment;
+  } ttl_typed_t;
+
   // stimulus and the vectors typed from the specification
   class stimulus;
     function void send(packet source, logic [4:0] port, header_vector vector, int length = 0, bit error = 0,
@@ -866,6 +904,7 @@
       v.set(VLAN_COUNT, 2);
       v.set(TCI0, 16'h0fff);
       v.set(TCI1, 16'h0001);
+      v.set(TTL_EXPIRED, 1);
       v.expect_ethernet(MAC_A, MAC_D, 16'h0800);
       v.expect_ipv4(22, IPV4_D, IPV4_C, 8'd6, 8'h00, 8'd1);
       v.expect_tcp(42, 16'd179, 16'd1179, 8'h02);
@@ -999,6 +1038,7 @@
       b.add_ipv6(8'hfc, 8'd17, 8'd1, IPV6_D, IPV6_A);
       b.add_udp(16'd40000, 16'd8080);
       v = new();
+      v.set(TTL_EXPIRED, 1);
       v.expect_ethernet(MAC_D, MAC_A, 16'h86dd);
       v.expect_ipv6(14, IPV6_D, IPV6_A, 8'd17, 8'hfc, 8'd1);
       v.expect_udp(54, 16'd40000, 16'd8080);
@@ -3048,6 +3088,133 @@
       stream.idle(2);
     endfunction
 
+    function void ttl_headers(ttl_packet_t recipe, packet b);
+      logic [7:0] protocol;
+
+      // ethernet, tags and labels
+      b.add_macs(MAC_A, MAC_B);
+      for (int k = 0; k < recipe.tags; k++) begin
+        b.add_tag((k == 0) ? 16'h88a8 : 16'h8100, 16'h0100 + 16'(k));
+      end
+      if (recipe.labels > 0) begin
+        b.put16(16'h8847);
+        for (int k = 0; k < recipe.labels; k++) begin
+          b.add_label(20'h00100 + 20'(k), k == recipe.labels - 1);
+        end
+      end
+      else begin
+        b.put16((recipe.version == 4) ? 16'h0800 : (recipe.version == 6) ? 16'h86dd : 16'h0806);
+      end
+
+      // outer l3
+      case (recipe.after)
+        AFTER_TCP: protocol = 8'd6;
+        AFTER_UNKNOWN: protocol = (recipe.version == 4) ? 8'd1 : 8'd58;
+        AFTER_LONG_HOP_BY_HOP, AFTER_TWO_EXTENSIONS: protocol = 8'd0;
+        AFTER_FRAGMENT: protocol = (recipe.version == 4) ? 8'd17 : 8'd44;
+        AFTER_GRE_IPV4, AFTER_GRE_IPV6: protocol = 8'd47;
+        default: protocol = 8'd17;
+      endcase
+      if (recipe.version == 4) begin
+        b.add_ipv4(8'h00, 8'(recipe.ttl), protocol, IPV4_A, IPV4_B, 0,
+                   (recipe.after == AFTER_FRAGMENT) ? 13'd185 : 13'd0, 0, 0, (recipe.ihl > 0) ? recipe.ihl : -1);
+      end
+      else if (recipe.version == 6) begin
+        b.add_ipv6(8'h00, protocol, 8'(recipe.ttl), IPV6_A, IPV6_B);
+      end
+      else begin
+        // no ip header: the value stands in every byte where a ttl could be read
+        for (int i = 0; i < 48; i++) begin
+          b.put8(8'(recipe.ttl));
+        end
+        return;
+      end
+
+      // what follows it
+      case (recipe.after)
+        AFTER_UDP: b.add_udp(16'd3000, 16'd53);
+        AFTER_TCP: b.add_tcp(16'd3001, 16'd80, 8'h02);
+        AFTER_LONG_HOP_BY_HOP: b.add_extension(8'd6, 15);
+        AFTER_TWO_EXTENSIONS: begin
+          b.add_extension(8'd43, 0);
+          b.add_extension(8'd17, 4);
+          b.add_udp(16'd3002, 16'd53);
+        end
+        AFTER_FRAGMENT: begin
+          if (recipe.version == 6) begin
+            b.add_fragment(8'd17, 13'd185, 0);
+          end
+          b.add_udp(16'd3003, 16'd53);
+        end
+        AFTER_GRE_IPV4: begin
+          b.add_gre(0, 0, 0, 16'h0800, 32'h0, 32'h0);
+          b.add_ipv4(8'h00, 8'(recipe.inner_ttl), 8'd17, IPV4_C, IPV4_D);
+          b.add_udp(16'd3004, 16'd53);
+        end
+        AFTER_GRE_IPV6: begin
+          b.add_gre(0, 0, 0, 16'h86dd, 32'h0, 32'h0);
+          b.add_ipv6(8'h00, 8'd17, 8'(recipe.inner_ttl), IPV6_C, IPV6_D);
+          b.add_udp(16'd3005, 16'd53);
+        end
+        AFTER_VXLAN_IPV4: begin
+          b.add_udp(16'd3006, 16'd4789);
+          b.add_vxlan(24'h00cafe);
+          b.add_macs(MAC_C, MAC_D);
+          b.put16(16'h0800);
+          b.add_ipv4(8'h00, 8'(recipe.inner_ttl), 8'd17, IPV4_C, IPV4_D);
+          b.add_udp(16'd3007, 16'd53);
+        end
+        default: begin
+        end
+      endcase
+    endfunction
+
+    // a data packet at half 0, at half 1 and from region 13 of a word of its own, its typed fields compared
+    function void ttl_case(string name, ttl_packet_t recipe, ttl_typed_t typed);
+      packet b;
+      header_vector v;
+      b = new();
+      ttl_headers(recipe, b);
+      v = new();
+      v.name = name;
+      v.set(TTL_EXPIRED, typed.expired);
+      v.set(L3_TYPE, typed.l3_type);
+      v.set(L3_OFFSET, typed.l3_offset);
+      v.set(TTL, typed.ttl);
+      v.set(TRUNCATED_END, typed.cut_at_end);
+      v.set(TRUNCATED_DEPTH, typed.cut_at_depth);
+      v.set(UNSUPPORTED, typed.unsupported);
+      v.set(FRAGMENT, typed.fragment);
+      v.compare_only({SOURCE_PORT, CONFIG_REPLY, TTL_EXPIRED, L3_TYPE, L3_OFFSET, TTL, TRUNCATED_END, TRUNCATED_DEPTH,
+                      UNSUPPORTED, FRAGMENT});
+      stream.align(0);
+      send(b, 5'(recipe.port), v, recipe.length);
+      stream.align(1);
+      send(b, 5'(recipe.port), v, recipe.length);
+      stream.flush();
+      send(b, 5'(recipe.port), v, recipe.length, 0, 13);
+    endfunction
+
+    // a configuration packet at half 0 and at half 1, with this ethertype and ones from byte 20 on
+    function void ttl_operation(string name, logic [15:0] ether_type, logic [7:0] code, logic [7:0] address,
+                                logic [31:0] data, header_vector reply, bit expired);
+      packet b;
+      b = new();
+      b.add_operation(code, address, data);
+      b.set16(12, ether_type);
+      while (b.bytes.size() < 64) begin
+        b.put8(8'h01);
+      end
+      reply.name = name;
+      reply.set(TTL_EXPIRED, expired);
+      send_both(b, 31, reply, 64);
+    endfunction
+
+    // each side of the ttl expired rule, with the flag typed for every case
+    function void test_ttl();
+      `include "ttl_cases.svh"
+    endfunction
+
     // random traffic within the contract, with configuration packets and resets
     function void test_random();
       packet b;
@@ -3179,6 +3346,7 @@
       "violations": cases.test_violations();
       "workload": cases.test_workload();
       "random": cases.test_random();
+      "ttl": cases.test_ttl();
       default: begin
         $display("unknown test %s", test_name);
         $display("BENCH FAIL");
@@ -3234,6 +3402,9 @@
     if (vectors_checked == 0 && tag_count > 0) begin
       mismatch("no vector was checked against its specified fields");
     end
+    if (test_name == "ttl" && vectors_checked != tag_count) begin
+      mismatch($sformatf("%0d of %0d typed vectors were checked", vectors_checked, tag_count));
+    end
     $display("accepted words %0d, discarded %0d, closing words %0d, starts %0d, vectors %0d",
              words_accepted, words_discarded, closing_words, starts_accepted, vectors_seen);
     $display("vectors checked against specified fields %0d of %0d", vectors_checked, tag_count);
