module iprs_dec_l4 #(
  parameter bit OUTER = 1'b1
) (
  input  logic [111:0] header,
  input  logic [7:0]   room,
  input  logic         tcp,
  input  logic [15:0]  vxlan_port,
  input  logic [15:0]  geneve_port,
  input  logic         vxlan_enable,
  input  logic         geneve_enable,
  output logic         truncated,
  output logic [15:0]  source_port,
  output logic [15:0]  destination_port,
  output logic [7:0]   flags,
  output logic         next_vxlan,
  output logic         next_geneve
);

  logic [0:13][7:0] octet;
  logic [3:0]       offset;
  logic             vxlan_hit;
  logic             geneve_hit;

  for (genvar i = 0; i < 14; i++) begin : g_octet
    assign octet[i] = header[8*i +: 8];
  end

  // tcp data offset, udp fixed length
  assign offset = octet[12][7:4] < 4'd5 ? 4'd5 : octet[12][7:4];
  assign truncated = tcp ? {2'b00, offset, 2'b00} > room : room < 8'd8;

  // fields
  assign source_port = truncated ? 16'h0 : octet[0:1];
  assign destination_port = truncated ? 16'h0 : octet[2:3];
  assign flags = truncated | ~tcp ? 8'h0 : octet[13];

  // udp tunnels, vxlan port first
  assign vxlan_hit = vxlan_enable & octet[2:3] == vxlan_port;
  assign geneve_hit = geneve_enable & octet[2:3] == geneve_port;
  assign next_vxlan = OUTER & ~tcp & ~truncated & vxlan_hit;
  assign next_geneve = OUTER & ~tcp & ~truncated & ~vxlan_hit & geneve_hit;

endmodule
