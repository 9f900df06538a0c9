// One output channel of a site: Booth multiplier, adder tree and accumulator.
module lane (
  input  logic        mul1_clk,
  input  logic        mul2_clk,
  input  logic        acc_clk,
  input  logic [3:0]  op_layer1,       // digits are event bits, one copy per term half
  input  logic [11:0] op_digits,       // {neg, two, one} per radix-4 digit
  input  logic [7:0]  op_weight0,
  input  logic [7:0]  op_weight1,
  input  logic [7:0]  op_weight2,
  input  logic [3:0]  mul2_first,      // one copy per six accumulator bits
  output logic [23:0] acc_value
);

  logic signed [9:0]  partial [4];
  logic [15:0]        term [4];
  logic [15:0]        first_sum;
  logic [15:0]        first_carry;
  logic [15:0]        second_sum;
  logic [15:0]        second_carry;
  logic [15:0]        mul1_sum;
  logic [15:1]        mul1_carry;      // bit 0 is always zero
  logic [15:0]        product;
  logic [15:0]        mul2_product;
  logic               mul2_sign_copy;  // sign for accumulator bits 23:20
  logic [23:0]        addend;
  logic [23:0]        kept;

  // PREFIX ADDER
  // MUL2 and the accumulate loop use a parallel-prefix adder, because synthesis built a slow ripple
  // chain from the plain sum.
  function automatic logic [23:0] prefix_sum(input logic [23:0] left, input logic [23:0] right);
    logic [23:0] generated;
    logic [23:0] propagated;
    logic [23:0] half;
    half = left ^ right;
    generated = left & right;
    propagated = half;
    for (int distance = 1; distance < 24; distance *= 2) begin
      for (int i = 23; i >= distance; i--) begin
        generated[i] = generated[i] | (propagated[i] & generated[i-distance]);
        propagated[i] = propagated[i] & propagated[i-distance];
      end
    end
    return half ^ {generated[22:0], 1'b0};
  endfunction

  // PARTIAL PRODUCTS
  // Outside layer 1 the three weight words are equal, so partials 1 and 2 need no select.
  // A negative digit inverts its magnitude here, and its missing one goes into a free low bit of the next term.
  always_comb begin
    logic [7:0]        weight;
    logic signed [9:0] magnitude;
    for (int i = 0; i < 4; i++) begin
      weight = op_weight0;
      if (i == 1)
        weight = op_weight1;
      if (i == 2)
        weight = op_weight2;
      magnitude = '0;
      if (op_digits[3*i+1])
        magnitude = {weight[7], weight, 1'b0};
      else if (op_digits[3*i])
        magnitude = {{2{weight[7]}}, weight};
      partial[i] = magnitude ^ {10{op_digits[3*i+2]}};
    end
  end

  // Layer 1 adds the three weights unshifted. The top digit and every negative flag are zero there,
  // and the top digit is never negative, since operands are seven bits.
  always_comb begin
    logic [15:0] extended [4];
    for (int i = 0; i < 4; i++)
      extended[i] = 16'(partial[i]);
    term[0] = extended[0];
    term[1] = {extended[1][13:0], 1'b0, op_digits[2]};
    term[2] = {extended[2][11:0], 1'b0, op_digits[5], 2'd0};
    term[3] = {extended[3][9:0], 1'b0, op_digits[8], 4'd0};
    if (op_layer1[0])
      term[1][7:0] = extended[1][7:0];
    if (op_layer1[1])
      term[1][15:8] = extended[1][15:8];
    if (op_layer1[2])
      term[2][7:0] = extended[2][7:0];
    if (op_layer1[3])
      term[2][15:8] = extended[2][15:8];
  end

  // MUL1 CARRY-SAVE
  assign first_sum = term[0] ^ term[1] ^ term[2];
  assign first_carry = {(term[0][14:0] & term[1][14:0]) | (term[0][14:0] & term[2][14:0]) | (term[1][14:0] & term[2][14:0]), 1'b0};
  assign second_sum = first_sum ^ first_carry ^ term[3];
  assign second_carry = {(first_sum[14:0] & first_carry[14:0]) | (first_sum[14:0] & term[3][14:0]) | (first_carry[14:0] & term[3][14:0]), 1'b0};

  always_ff @(posedge mul1_clk) begin
    mul1_sum <= second_sum;
    mul1_carry <= second_carry[15:1];
  end

  // MUL2
  assign product = 16'(prefix_sum(24'(mul1_sum), 24'({mul1_carry, 1'b0})));

  always_ff @(posedge mul2_clk) begin
    mul2_product <= product;
    mul2_sign_copy <= product[15];
  end

  // ACC
  assign addend = {{4{mul2_sign_copy}}, {4{mul2_product[15]}}, mul2_product};
  assign kept = acc_value & {{6{~mul2_first[3]}}, {6{~mul2_first[2]}}, {6{~mul2_first[1]}}, {6{~mul2_first[0]}}};

  always_ff @(posedge acc_clk) begin
    acc_value <= prefix_sum(kept, addend);
  end

endmodule
