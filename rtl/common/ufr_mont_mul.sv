// Montgomery multiplier modulo p = 15*2^27 + 1 with R = 2^32, three logic stages.
module ufr_mont_mul #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [30:0]          a,
  input  logic [30:0]          b,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [30:0]          y,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic                 busy
);

  localparam logic [37:0] MINUS_32P = 38'h30_FFFF_FFE0;  // -32*p mod 2^38

  // Row counts of the carry-save tree, 16 Booth rows and a constant down to 2,
  // five bits a level.
  localparam int LEVELS = 6;
  localparam logic [34:0] ROW_COUNTS = {5'd2, 5'd3, 5'd4, 5'd6, 5'd8, 5'd12, 5'd17};

  // VALID AND TAG PIPELINE
  logic                 operand_valid;
  logic                 tree_valid;
  logic                 reduce_valid;
  logic [TAG_WIDTH-1:0] operand_tag;
  logic [TAG_WIDTH-1:0] tree_tag;
  logic [TAG_WIDTH-1:0] reduce_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      tree_valid    <= 1'b0;
      reduce_valid  <= 1'b0;
      out_valid     <= 1'b0;
    end else begin
      operand_valid <= in_valid;
      tree_valid    <= operand_valid;
      reduce_valid  <= tree_valid;
      out_valid     <= reduce_valid;
    end
  end

  always_ff @(posedge clk) begin
    operand_tag <= in_tag;
    tree_tag    <= operand_tag;
    reduce_tag  <= tree_tag;
    out_tag     <= reduce_tag;
  end

  assign busy = operand_valid | tree_valid | reduce_valid | out_valid;

  // OPERAND REGISTER
  logic [30:0] operand_a;
  logic [30:0] operand_b;

  always_ff @(posedge clk) begin
    operand_a <= a;
    operand_b <= b;
  end

  // STAGE 1: BOOTH PARTIAL PRODUCTS AND CARRY-SAVE TREE
  // Radix-4 digit i of b takes bits 2i+1, 2i, 2i-1, so row i is 0, a or 2a,
  // inverted when negative. Each negative row's +1 sits in the free low bits of
  // the next row, and ~sign at bit 2i+32 with the constant row stands for the sign
  // extension (the last digit is never negative and has none). The rows then sum
  // to t + 2^62 and are 63 bits wide, so no carry is lost.
  localparam logic [62:0] SIGN_ROW = 63'h2AAA_AAAB_0000_0000;  // 2^62 - sum of 2^(32+2i), i < 15

  logic [32:0] multiplier;
  logic [62:0] tree [LEVELS+1][17];
  logic [62:0] tree_sum;
  logic [62:0] tree_carry;

  assign multiplier = {1'b0, operand_b, 1'b0};

  always_comb begin
    logic        one;
    logic        two;
    logic        negative;
    logic        carry_in;
    logic [31:0] magnitude;

    for (int level = 0; level <= LEVELS; level++) begin
      for (int row = 0; row < 17; row++) begin
        tree[level][row] = '0;
      end
    end

    carry_in = 1'b0;
    for (int row = 0; row < 16; row++) begin
      one       = multiplier[2*row+1] ^ multiplier[2*row];
      two       = (multiplier[2*row+2] & ~multiplier[2*row+1] & ~multiplier[2*row])
                | (~multiplier[2*row+2] & multiplier[2*row+1] & multiplier[2*row]);
      negative  = multiplier[2*row+2];
      magnitude = ({32{one}} & {1'b0, operand_a}) | ({32{two}} & {operand_a, 1'b0});
      tree[0][row] = 63'({~negative & (row < 15), magnitude ^ {32{negative}}}) << (2 * row);
      if (row > 0) begin
        tree[0][row] = tree[0][row] | (63'(carry_in) << (2 * row - 2));
      end
      carry_in = negative;
    end
    tree[0][16] = SIGN_ROW;

    // Each level compresses groups of three rows to two and passes the rest on.
    for (int level = 0; level < LEVELS; level++) begin
      for (int group = 0; group < int'(ROW_COUNTS[5*level +: 5]) / 3; group++) begin
        tree[level+1][2*group]   = tree[level][3*group] ^ tree[level][3*group+1] ^ tree[level][3*group+2];
        tree[level+1][2*group+1] = ((tree[level][3*group] & tree[level][3*group+1])
                                  | (tree[level][3*group] & tree[level][3*group+2])
                                  | (tree[level][3*group+1] & tree[level][3*group+2])) << 1;
      end
      for (int row = 3 * (int'(ROW_COUNTS[5*level +: 5]) / 3); row < int'(ROW_COUNTS[5*level +: 5]); row++) begin
        tree[level+1][row - int'(ROW_COUNTS[5*level +: 5]) / 3] = tree[level][row];
      end
    end
  end

  always_ff @(posedge clk) begin
    tree_sum   <= tree[LEVELS][0];
    tree_carry <= tree[LEVELS][1];
  end

  // STAGE 2: PRODUCT CEILING AND REDUCTION FACTOR
  // With -1/p mod 2^32 = 2^31 - 2^27 - 1, the factor m is -t plus a 5-bit
  // correction in its top bits, so -t is formed directly as ~sum + ~carry + 2.
  // The high half is rounded up, ceil(t / 2^32), which folds in the carry that
  // t + m*p sends out of its low half whenever t mod 2^32 is nonzero. The tree's
  // 2^62 offset is taken out by inverting bit 30 of the high half.
  localparam logic [62:0] ROUND_UP = 63'hFFFF_FFFF;

  logic [62:0] ceiling_sum;
  logic [62:0] ceiling_carry;
  logic [62:0] ceiling;
  logic [4:0]  product_low;
  logic [4:0]  correction;
  logic [31:0] factor_third;
  logic [31:0] factor_sum;
  logic [31:0] factor_carry;
  logic [30:0] product_high;
  logic [31:0] factor;

  assign ceiling_sum   = tree_sum ^ tree_carry ^ ROUND_UP;
  assign ceiling_carry = ((tree_sum & tree_carry) | (tree_sum & ROUND_UP) | (tree_carry & ROUND_UP)) << 1;
  assign ceiling       = ceiling_sum + ceiling_carry;

  assign product_low  = tree_sum[4:0] + tree_carry[4:0];
  assign correction   = {product_low[0], 4'b0} - product_low;
  assign factor_third = {correction, 25'b0, 2'b10};
  assign factor_sum   = ~tree_sum[31:0] ^ ~tree_carry[31:0] ^ factor_third;
  assign factor_carry = ((~tree_sum[31:0] & ~tree_carry[31:0])
                       | (~tree_sum[31:0] & factor_third)
                       | (~tree_carry[31:0] & factor_third)) << 1;

  always_ff @(posedge clk) begin
    product_high <= {~ceiling[62], ceiling[61:32]};
    factor       <= factor_sum + factor_carry;
  end

  // STAGE 3: QUOTIENT AND FINAL SUBTRACTION
  // u = (t + m*p) / 2^32 is taken as (32*ceil(t / 2^32) + 15*m + m[31:27]) / 32,
  // with u and u - p summed side by side and the sign of u - p choosing.
  logic [37:0] high_row;
  logic [37:0] sixteen_row;
  logic [37:0] minus_row;
  logic [37:0] quotient_sum;
  logic [37:0] quotient_carry;
  logic [37:0] difference_sum;
  logic [37:0] difference_carry;
  logic [37:0] quotient;
  logic [37:0] difference;

  assign high_row    = {2'b0, product_high, factor[31:27]};
  assign sixteen_row = {2'b0, factor, 4'b0};
  assign minus_row   = ~{6'b0, factor};

  assign quotient_sum     = high_row ^ sixteen_row ^ minus_row;
  assign quotient_carry   = {((high_row[36:0] & sixteen_row[36:0])
                            | (high_row[36:0] & minus_row[36:0])
                            | (sixteen_row[36:0] & minus_row[36:0])), 1'b1};
  assign difference_sum   = quotient_sum ^ quotient_carry ^ MINUS_32P;
  assign difference_carry = ((quotient_sum & quotient_carry)
                            | (quotient_sum & MINUS_32P)
                            | (quotient_carry & MINUS_32P)) << 1;
  assign quotient         = quotient_sum + quotient_carry;
  assign difference       = difference_sum + difference_carry;

  always_ff @(posedge clk) begin
    y <= difference[37] ? quotient[35:5] : difference[35:5];
  end

endmodule
