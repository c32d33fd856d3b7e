module iprs_dec_tunnel (
  input  logic [95:0] header,
  input  logic [7:0]  room,
  input  logic        vxlan,
  input  logic        geneve,
  input  logic        gre,
  input  logic        ipv4_enable,
  input  logic        ipv6_enable,
  output logic [6:0]  length,
  output logic        truncated,
  output logic [31:0] identifier,
  output logic        next_eth,
  output logic        next_ipv4,
  output logic        next_ipv6,
  output logic        unsupported
);

  logic [0:11][7:0] octet;
  logic             checksum_present;
  logic             key_present;
  logic             sequence_present;
  logic [15:0]      protocol;
  logic             typed;

  for (genvar i = 0; i < 12; i++) begin : g_octet
    assign octet[i] = header[8*i +: 8];
  end

  // header length in 32-bit words
  assign checksum_present = octet[0][7];
  assign key_present = octet[0][5];
  assign sequence_present = octet[0][4];

  always_comb begin
    if (gre) begin
      length = 7'd1 + 7'(checksum_present) + 7'(key_present) + 7'(sequence_present);
    end else if (geneve) begin
      length = 7'd2 + {1'b0, octet[0][5:0]};
    end else begin
      length = 7'd2;
    end
  end

  assign truncated = {length, 2'b00} > {1'b0, room};

  // tunnel identifier
  always_comb begin
    if (truncated) begin
      identifier = 32'h0;
    end else if (gre & key_present & checksum_present) begin
      identifier = octet[8:11];
    end else if (gre & key_present) begin
      identifier = octet[4:7];
    end else if (gre) begin
      identifier = 32'h0;
    end else begin
      identifier = {8'h0, octet[4:6]};
    end
  end

  // inner header
  assign protocol = octet[2:3];
  assign typed = ~truncated & (geneve | gre);
  assign next_eth = ~truncated & vxlan | typed & protocol == 16'h6558;
  assign next_ipv4 = typed & ipv4_enable & protocol == 16'h0800;
  assign next_ipv6 = typed & ipv6_enable & protocol == 16'h86dd;
  assign unsupported = typed & ~next_eth & ~next_ipv4 & ~next_ipv6;

endmodule
