module iprs_checksum_tree #(
  parameter int WORDS = 30,
  parameter int PARTS = 4
) (
  input  logic [WORDS-1:0][15:0] word,
  output logic [PARTS-1:0][15:0] part
);

  function automatic int operand_count(input int level);
    int count;
    count = WORDS;
    for (int l = 0; l < level; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (operand_count(levels) > PARTS) begin
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [LEVELS:0][WORDS-1:0][15:0] operand;

  assign operand[0] = word;

  // carry-save levels, the carry out of bit 15 wraps to bit 0
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int COUNT  = operand_count(l);
    localparam int GROUPS = COUNT / 3;
    localparam int KEPT   = 2 * GROUPS + COUNT % 3;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [15:0] a;
      logic [15:0] b;
      logic [15:0] c;
      logic [15:0] carry;
      assign a = operand[l][3*g];
      assign b = operand[l][3*g+1];
      assign c = operand[l][3*g+2];
      assign carry = a & b | a & c | b & c;
      assign operand[l+1][2*g] = a ^ b ^ c;
      assign operand[l+1][2*g+1] = {carry[14:0], carry[15]};
    end

    for (genvar r = 2 * GROUPS; r < KEPT; r++) begin : g_pass
      assign operand[l+1][r] = operand[l][r + GROUPS];
    end

    for (genvar u = KEPT; u < WORDS; u++) begin : g_unused
      assign operand[l+1][u] = 16'h0000;
    end
  end

  for (genvar p = 0; p < PARTS; p++) begin : g_part
    if (p < operand_count(LEVELS)) begin : g_used
      assign part[p] = operand[LEVELS][p];
    end else begin : g_zero
      assign part[p] = 16'h0000;
    end
  end

endmodule
