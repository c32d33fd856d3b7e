module iprs_dec_ipv4 #(
  parameter bit OUTER = 1'b1
) (
  input  logic [479:0]     header,
  input  logic [7:0]       room,
  input  logic             l4_enable,
  input  logic             gre_enable,
  input  logic [9:0]       checksum_mask,
  output logic [3:0]       length,
  output logic             truncated,
  output logic             fragment,
  output logic             next_tcp,
  output logic             next_udp,
  output logic             next_gre,
  output logic             unsupported,
  output logic [7:0]       protocol,
  output logic [7:0]       tos,
  output logic [7:0]       ttl,
  output logic [31:0]      source,
  output logic [31:0]      destination,
  output logic [3:0][15:0] checksum_part
);

  logic [0:19][7:0]  octet;
  logic              live;
  logic [29:0][15:0] checksum_word;

  for (genvar i = 0; i < 20; i++) begin : g_octet
    assign octet[i] = header[8*i +: 8];
  end

  // header length in 32-bit words
  assign length = octet[0][3:0] < 4'd5 ? 4'd5 : octet[0][3:0];
  assign truncated = {2'b00, length, 2'b00} > room;

  // non-first fragment stops the parse
  assign fragment = ~truncated & {octet[6][4:0], octet[7]} != 13'h0;
  assign live = ~truncated & ~fragment;

  // next header
  assign next_tcp = live & l4_enable & octet[9] == 8'd6;
  assign next_udp = live & l4_enable & octet[9] == 8'd17;
  assign next_gre = OUTER & live & gre_enable & octet[9] == 8'd47;
  assign unsupported = live & ~next_tcp & ~next_udp & ~next_gre;

  // fields
  assign protocol = truncated ? 8'h0 : octet[9];
  assign tos = truncated ? 8'h0 : octet[1];
  assign ttl = truncated ? 8'h0 : octet[8];
  assign source = truncated ? 32'h0 : octet[12:15];
  assign destination = truncated ? 32'h0 : octet[16:19];

  // checksum words, those past the header length zero
  for (genvar w = 0; w < 30; w++) begin : g_word
    if (w < 10) begin : g_fixed
      assign checksum_word[w] = {header[16*w +: 8], header[16*w+8 +: 8]};
    end else begin : g_option
      assign checksum_word[w] = {header[16*w +: 8], header[16*w+8 +: 8]} & {16{checksum_mask[w/2-5]}};
    end
  end

  iprs_checksum_tree #(
    .WORDS (30),
    .PARTS (4)
  ) u_checksum (
    .word (checksum_word),
    .part (checksum_part)
  );

endmodule
