module iprs_dec_ipv6 #(
  parameter bit OUTER        = 1'b1,
  parameter int WINDOW_BYTES = 98
) (
  input  logic [8*WINDOW_BYTES-1:0] window,
  input  logic [7:0]                room,
  input  logic                      extension_enable,
  input  logic                      l4_enable,
  input  logic                      gre_enable,
  output logic                      truncated,
  output logic                      fragment,
  output logic                      next_tcp,
  output logic                      next_udp,
  output logic                      next_gre,
  output logic                      unsupported,
  output logic [7:0]                protocol,
  output logic [7:0]                traffic_class,
  output logic [7:0]                hop_limit,
  output logic [127:0]              source,
  output logic [127:0]              destination,
  output logic [1:0]                extension_count,
  output logic [3:0]                first_length,
  output logic [3:0]                extension_length
);

  // candidate offsets of the second extension header: 40 + 8c
  localparam int SECOND_COUNT = OUTER ? (WINDOW_BYTES - 40) / 8 : 1;

  logic [0:WINDOW_BYTES+3][7:0] octet;
  logic                         base_short;
  logic [7:0]                   header0;
  logic [7:0]                   header1;
  logic [7:0]                   header2;
  logic                         first;
  logic                         first_short;
  logic                         first_fragment;
  logic [8:0]                   first_units;
  logic [12:0]                  first_end;
  logic [SECOND_COUNT:1][3:0][7:0] second_candidate;
  logic [3:0][7:0]              second_octet;
  logic                         second;
  logic                         second_short;
  logic                         second_fragment;
  logic [8:0]                   second_units;
  logic [12:0]                  second_end;
  logic [7:0]                   last_header;
  logic                         live;

  // bytes past the window read zero
  for (genvar i = 0; i < WINDOW_BYTES + 4; i++) begin : g_octet
    if (i < WINDOW_BYTES) begin : g_inside
      assign octet[i] = window[8*i +: 8];
    end else begin : g_outside
      assign octet[i] = 8'h00;
    end
  end

  // fixed header
  assign base_short = room < 8'd40;
  assign header0 = octet[6];
  assign traffic_class = base_short ? 8'h0 : {octet[0][3:0], octet[1][7:4]};
  assign hop_limit = base_short ? 8'h0 : octet[7];
  assign source = base_short ? 128'h0 : octet[8:23];
  assign destination = base_short ? 128'h0 : octet[24:39];

  if (OUTER) begin : g_extension
    // first extension header at 40
    assign first = ~base_short & extension_enable & (header0 == 8'd0 | header0 == 8'd43 | header0 == 8'd44 | header0 == 8'd60);
    assign first_units = header0 == 8'd44 ? 9'd1 : {1'b0, octet[41]} + 9'd1;
    assign first_end = 13'd40 + {1'b0, first_units, 3'b000};
    assign first_short = first & first_end > {5'h0, room};
    assign header1 = octet[40];
    assign first_fragment = first & ~first_short & header0 == 8'd44 & {octet[42], octet[43][7:3]} != 13'h0;

    // second extension header at 40 + 8 x first length
    for (genvar c = 1; c <= SECOND_COUNT; c++) begin : g_second
      assign second_candidate[c] = {octet[40+8*c], octet[41+8*c], octet[42+8*c], octet[43+8*c]};
    end

    always_comb begin
      second_octet = 32'h0;
      for (int c = 1; c <= SECOND_COUNT; c++) begin
        if (first_units == 9'(c)) begin
          second_octet = second_candidate[c];
        end
      end
    end

    assign second = first & ~first_short & ~first_fragment & (header1 == 8'd0 | header1 == 8'd43 | header1 == 8'd44 | header1 == 8'd60);
    assign header2 = second_octet[3];
    assign second_units = header1 == 8'd44 ? 9'd1 : {1'b0, second_octet[2]} + 9'd1;
    assign second_end = first_end + {1'b0, second_units, 3'b000};
    assign second_short = second & second_end > {5'h0, room};
    assign second_fragment = second & ~second_short & header1 == 8'd44 & {second_octet[1], second_octet[0][7:3]} != 13'h0;

    // the last next-header value read
    always_comb begin
      if (base_short) begin
        last_header = 8'h0;
      end else if (second & ~second_short) begin
        last_header = header2;
      end else if (first & ~first_short) begin
        last_header = header1;
      end else begin
        last_header = header0;
      end
    end

    assign extension_count = {second, first & ~second};
    assign first_length = first_units[3:0];
    assign extension_length = second ? first_units[3:0] + second_units[3:0] : first ? first_units[3:0] : 4'h0;
    assign truncated = base_short | first_short | second_short;
    assign fragment = first_fragment | second_fragment;
    assign live = ~truncated & ~fragment;
  end else begin : g_plain
    assign header1 = 8'h0;
    assign header2 = 8'h0;
    assign first = 1'b0;
    assign first_units = 9'h0;
    assign first_end = 13'h0;
    assign first_short = 1'b0;
    assign first_fragment = 1'b0;
    assign second_candidate = '0;
    assign second_octet = 32'h0;
    assign second = 1'b0;
    assign second_units = 9'h0;
    assign second_end = 13'h0;
    assign second_short = 1'b0;
    assign second_fragment = 1'b0;
    assign last_header = base_short ? 8'h0 : header0;
    assign extension_count = 2'b00;
    assign first_length = 4'h0;
    assign extension_length = 4'h0;
    assign truncated = base_short;
    assign fragment = 1'b0;
    assign live = ~base_short;
  end

  // next header, a third extension header falls to unsupported
  assign protocol = last_header;
  assign next_tcp = live & l4_enable & last_header == 8'd6;
  assign next_udp = live & l4_enable & last_header == 8'd17;
  assign next_gre = OUTER & live & gre_enable & last_header == 8'd47;
  assign unsupported = live & ~next_tcp & ~next_udp & ~next_gre;

endmodule
