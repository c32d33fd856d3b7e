module iprs_dec_eth (
  input  logic [175:0] header,
  input  logic [7:0]   room,
  input  logic         vlan_enable,
  input  logic [15:0]  tpid0,
  input  logic [15:0]  tpid1,
  input  logic         mpls_enable,
  input  logic         ipv4_enable,
  input  logic         ipv6_enable,
  output logic [1:0]   tag_count,
  output logic         truncated,
  output logic         next_mpls,
  output logic         next_ipv4,
  output logic         next_ipv6,
  output logic         unsupported,
  output logic [47:0]  destination,
  output logic [47:0]  source,
  output logic [15:0]  ethertype,
  output logic [15:0]  tci0,
  output logic [15:0]  tci1
);

  logic [0:21][7:0] octet;
  logic             tag0;
  logic             tag1;
  logic             tpid_after_tags;
  logic [15:0]      type_value;

  for (genvar i = 0; i < 22; i++) begin : g_octet
    assign octet[i] = header[8*i +: 8];
  end

  // vlan tags
  assign tag0 = vlan_enable & (octet[12:13] == tpid0 | octet[12:13] == tpid1);
  assign tag1 = tag0 & (octet[16:17] == tpid0 | octet[16:17] == tpid1);
  assign tpid_after_tags = tag1 & (octet[20:21] == tpid0 | octet[20:21] == tpid1);
  assign tag_count = {tag1, tag0 & ~tag1};

  // header against the parse limit
  assign truncated = room < 8'd14 | tag0 & room < 8'd18 | tag1 & room < 8'd22;

  // next header
  assign type_value = tag1 ? octet[20:21] : tag0 ? octet[16:17] : octet[12:13];
  assign next_mpls = ~truncated & ~tpid_after_tags & mpls_enable & (type_value == 16'h8847 | type_value == 16'h8848);
  assign next_ipv4 = ~truncated & ~tpid_after_tags & ipv4_enable & type_value == 16'h0800;
  assign next_ipv6 = ~truncated & ~tpid_after_tags & ipv6_enable & type_value == 16'h86dd;
  assign unsupported = ~truncated & ~next_mpls & ~next_ipv4 & ~next_ipv6;

  // fields
  assign destination = truncated ? 48'h0 : octet[0:5];
  assign source = truncated ? 48'h0 : octet[6:11];
  assign ethertype = truncated ? 16'h0 : type_value;
  assign tci0 = truncated | ~tag0 ? 16'h0 : octet[14:15];
  assign tci1 = truncated | ~tag1 ? 16'h0 : octet[18:19];

endmodule
