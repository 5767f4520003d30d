// Pipelined radix-4 Booth multiplier, unsigned 37-bit by signed 60-bit, product modulo 2^90 in carry-save form.
module dru_multiplier (
  input  logic               clk,
  input  logic [36:0]        a,
  input  logic signed [59:0] b,
  output logic [89:0]        product_sum,
  output logic [89:0]        product_carry
);

  localparam int DIGITS = 19;

  // Each row is stored with its sign bit inverted, so the rows need no sign extension.
  // This constant adds -2^(60+2j) for every row j, modulo 2^90.
  localparam logic [89:0] SIGN_CORRECTION = 90'h2aaaaaab000000000000000;

  function automatic logic [89:0] csa_sum(input logic [89:0] x, input logic [89:0] y, input logic [89:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [89:0] csa_carry(input logic [89:0] x, input logic [89:0] y, input logic [89:0] z);
    return {((x[88:0] & y[88:0]) | (x[88:0] & z[88:0]) | (y[88:0] & z[88:0])), 1'b0};
  endfunction

  // BOOTH ENCODE
  logic [37:0]        a_extended;
  logic [DIGITS-1:0]  digit_one;
  logic [DIGITS-1:0]  digit_two;
  logic [DIGITS-1:0]  digit_negative;
  logic [DIGITS-1:0]  operand_one;
  logic [DIGITS-1:0]  operand_two;
  logic [DIGITS-1:0]  operand_negative;
  logic signed [59:0] operand_b;

  assign a_extended = {1'b0, a};

  for (genvar j = 0; j < DIGITS; j++) begin : g_encode
    logic [2:0] triplet;

    if (j == 0) begin : g_first
      assign triplet = {a_extended[1:0], 1'b0};
    end else begin : g_other
      assign triplet = a_extended[2*j+1:2*j-1];
    end

    assign digit_one[j]      = triplet[1] ^ triplet[0];
    assign digit_two[j]      = (triplet == 3'b011) || (triplet == 3'b100);
    assign digit_negative[j] = triplet[2] && !(triplet[1] && triplet[0]);
  end

  always_ff @(posedge clk) begin
    operand_one      <= digit_one;
    operand_two      <= digit_two;
    operand_negative <= digit_negative;
    operand_b        <= b;
  end

  // PARTIAL PRODUCT ROWS
  logic [60:0] b_extended;
  logic [89:0] row [DIGITS+1];
  logic [89:0] negative_bits;

  assign b_extended = {operand_b[59], operand_b};

  for (genvar j = 0; j < DIGITS; j++) begin : g_row
    logic [60:0] selected;
    logic [60:0] partial;

    assign selected = ({61{operand_one[j]}} & b_extended) | ({61{operand_two[j]}} & {b_extended[59:0], 1'b0});
    assign partial  = selected ^ {61{operand_negative[j]}};
    assign row[j]   = 90'({~partial[60], partial[59:0]}) << (2 * j);
    assign negative_bits[2*j] = operand_negative[j];

    if (j < DIGITS - 1) begin : g_gap
      assign negative_bits[2*j+1] = 1'b0;
    end
  end

  assign negative_bits[89:2*DIGITS-1] = '0;
  assign row[DIGITS] = SIGN_CORRECTION | negative_bits;

  // CARRY-SAVE TREE, FIRST HALF
  logic [89:0] level1 [14];
  logic [89:0] level2 [10];
  logic [89:0] level3 [7];
  logic [89:0] level4 [5];
  logic [89:0] tree [5];

  for (genvar g = 0; g < 6; g++) begin : g_level1
    assign level1[2*g]   = csa_sum(row[3*g], row[3*g+1], row[3*g+2]);
    assign level1[2*g+1] = csa_carry(row[3*g], row[3*g+1], row[3*g+2]);
  end

  assign level1[12] = row[18];
  assign level1[13] = row[19];

  for (genvar g = 0; g < 4; g++) begin : g_level2
    assign level2[2*g]   = csa_sum(level1[3*g], level1[3*g+1], level1[3*g+2]);
    assign level2[2*g+1] = csa_carry(level1[3*g], level1[3*g+1], level1[3*g+2]);
  end

  assign level2[8] = level1[12];
  assign level2[9] = level1[13];

  for (genvar g = 0; g < 3; g++) begin : g_level3
    assign level3[2*g]   = csa_sum(level2[3*g], level2[3*g+1], level2[3*g+2]);
    assign level3[2*g+1] = csa_carry(level2[3*g], level2[3*g+1], level2[3*g+2]);
  end

  assign level3[6] = level2[9];

  for (genvar g = 0; g < 2; g++) begin : g_level4
    assign level4[2*g]   = csa_sum(level3[3*g], level3[3*g+1], level3[3*g+2]);
    assign level4[2*g+1] = csa_carry(level3[3*g], level3[3*g+1], level3[3*g+2]);
  end

  assign level4[4] = level3[6];

  always_ff @(posedge clk) begin
    tree <= level4;
  end

  // CARRY-SAVE TREE, SECOND HALF
  logic [89:0] level5 [4];
  logic [89:0] level6 [3];

  assign level5[0] = csa_sum(tree[0], tree[1], tree[2]);
  assign level5[1] = csa_carry(tree[0], tree[1], tree[2]);
  assign level5[2] = tree[3];
  assign level5[3] = tree[4];

  assign level6[0] = csa_sum(level5[0], level5[1], level5[2]);
  assign level6[1] = csa_carry(level5[0], level5[1], level5[2]);
  assign level6[2] = level5[3];

  always_ff @(posedge clk) begin
    product_sum   <= csa_sum(level6[0], level6[1], level6[2]);
    product_carry <= csa_carry(level6[0], level6[1], level6[2]);
  end

endmodule
