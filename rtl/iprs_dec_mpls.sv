module iprs_dec_mpls (
  input  logic [199:0] stack,
  input  logic [7:0]   limit,
  input  logic [1:0]   tag_count,
  input  logic         ipv4_enable,
  input  logic         ipv6_enable,
  output logic [2:0]   label_count,
  output logic [2:0]   l3_index,
  output logic         truncated,
  output logic         after_truncated,
  output logic         unsupported,
  output logic         next_ipv4,
  output logic         next_ipv6,
  output logic [79:0]  labels
);

  logic [0:24][7:0]  octet;
  logic [5:0]        slot_bottom;
  logic [5:0]        slot_short;
  logic [5:0][19:0]  slot_label;
  logic [3:0]        bottom;
  logic [3:0]        short;
  logic [3:0][19:0]  label;
  logic              label_truncated;
  logic              no_bottom;
  logic              found;
  logic              after_short;
  logic [3:0]        nibble;

  for (genvar i = 0; i < 25; i++) begin : g_octet
    assign octet[i] = stack[8*i +: 8];
  end

  // slot j is the label at window byte 14 + 4j
  for (genvar j = 0; j < 6; j++) begin : g_slot
    assign slot_bottom[j] = octet[4*j+2][0];
    assign slot_short[j] = limit < 8'(18 + 4 * j);
    assign slot_label[j] = {octet[4*j], octet[4*j+1], octet[4*j+2][7:4]};
  end

  // label k of the stack sits in slot tags + k
  for (genvar k = 0; k < 4; k++) begin : g_label
    always_comb begin
      case (tag_count)
        2'd1: begin
          bottom[k] = slot_bottom[k+1];
          short[k] = slot_short[k+1];
          label[k] = slot_label[k+1];
        end
        2'd2: begin
          bottom[k] = slot_bottom[k+2];
          short[k] = slot_short[k+2];
          label[k] = slot_label[k+2];
        end
        default: begin
          bottom[k] = slot_bottom[k];
          short[k] = slot_short[k];
          label[k] = slot_label[k];
        end
      endcase
    end
  end

  // walk to the bottom of stack
  always_comb begin
    label_count = 3'd4;
    label_truncated = 1'b0;
    no_bottom = 1'b1;
    labels = 80'h0;
    found = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (!found && short[k]) begin
        label_count = 3'(k + 1);
        label_truncated = 1'b1;
        no_bottom = 1'b0;
        found = 1'b1;
      end else if (!found) begin
        labels[20*k +: 20] = label[k];
        if (bottom[k]) begin
          label_count = 3'(k + 1);
          no_bottom = 1'b0;
          found = 1'b1;
        end
      end
    end
  end

  // header after the stack
  assign l3_index = {1'b0, tag_count} + label_count;

  always_comb begin
    after_short = 1'b1;
    nibble = 4'h0;
    for (int m = 1; m < 7; m++) begin
      if (l3_index == 3'(m)) begin
        after_short = limit < 8'(34 + 4 * m);
        nibble = octet[4*m][7:4];
      end
    end
  end

  assign after_truncated = ~label_truncated & ~no_bottom & after_short;
  assign truncated = label_truncated | after_truncated;
  assign next_ipv4 = ~label_truncated & ~no_bottom & ~after_short & ipv4_enable & nibble == 4'h4;
  assign next_ipv6 = ~label_truncated & ~no_bottom & ~after_short & ipv6_enable & nibble == 4'h6;
  assign unsupported = ~truncated & ~next_ipv4 & ~next_ipv6;

endmodule
