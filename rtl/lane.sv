// One output channel of a site: Booth multiplier, adder tree and accumulator.
module lane (
  input  logic        mul1_clk,
  input  logic        mul2_clk,
  input  logic        acc_clk,
  input  logic        op_layer1,       // digits are event bits, one weight per round age
  input  logic [11:0] op_digits,       // {neg, two, one} per radix-4 digit
  input  logic [7:0]  op_weight0,
  input  logic [7:0]  op_weight1,
  input  logic [7:0]  op_weight2,
  input  logic        mul1_layer1,
  input  logic        mul2_first,
  output logic [23:0] acc_value
);

  logic signed [9:0]  partial [4];
  logic signed [11:0] low_sum;
  logic signed [11:0] high_sum;
  logic signed [11:0] mul1_low;
  logic signed [11:0] mul1_high;
  logic signed [15:0] product;
  logic signed [15:0] mul2_product;
  logic signed [23:0] addend;

  // PARTIAL PRODUCTS
  // Outside layer 1 the three weight words are equal, so partials 1 and 2 need no select.
  // A negative digit inverts its magnitude here and adds the missing one in MUL1.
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

  // MUL1
  always_comb begin
    logic signed [11:0] upper1;
    logic signed [11:0] upper3;
    upper1 = 12'(partial[1]);
    upper3 = 12'(partial[3]);
    if (!op_layer1) begin
      upper1 = upper1 <<< 2;
      upper3 = upper3 <<< 2;
    end
    low_sum = 12'(partial[0]) + upper1 + 12'({op_digits[5], 1'b0, op_digits[2]});
    high_sum = 12'(partial[2]) + upper3 + 12'({op_digits[11], 1'b0, op_digits[8]});
  end

  always_ff @(posedge mul1_clk) begin
    mul1_low <= low_sum;
    mul1_high <= high_sum;
  end

  // MUL2
  always_comb begin
    logic signed [15:0] upper;
    upper = 16'(mul1_high);
    if (!mul1_layer1)
      upper = upper <<< 4;
    product = 16'(mul1_low) + upper;
  end

  always_ff @(posedge mul2_clk) begin
    mul2_product <= product;
  end

  // ACC
  assign addend = 24'(mul2_product);

  always_ff @(posedge acc_clk) begin
    if (mul2_first)
      acc_value <= addend;
    else
      acc_value <= acc_value + addend;
  end

endmodule
