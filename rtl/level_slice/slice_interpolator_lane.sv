// One channel of the bilinear interpolator: two multiply stages and an adder stage.
module slice_interpolator_lane
  import crop_pkg::*;
#(
  localparam int DIGITS = WEIGHT_BITS + 1,
  localparam int SUM_BITS = 22
) (
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic                          product_enable,
  input  logic                          partial_enable,
  input  logic                          sum_enable,
  input  logic [1:0][1:0][7:0]          values,            // row offset, column offset
  input  logic [1:0][1:0][DIGITS-1:0]   digit_negative,
  input  logic [1:0][1:0][DIGITS-1:0]   digit_one,
  input  logic [1:0][1:0][DIGITS-1:0]   digit_two,
  output logic [SUM_BITS-1:0]           sum
);

  localparam int HALF_DIGITS = DIGITS / 2;
  localparam int HIGH_SHIFT = 2 * HALF_DIGITS;
  localparam int LOW_BITS = 16;
  localparam int LOW_SUM_BITS = LOW_BITS + 2;
  localparam int HIGH_BITS = SUM_BITS - HIGH_SHIFT;

  // Value times four radix-4 digits; a negative digit adds its one's complement and a carry bit
  function automatic logic [LOW_BITS-1:0] digit_product(
    input logic [7:0]             value,
    input logic [HALF_DIGITS-1:0] negative,
    input logic [HALF_DIGITS-1:0] one,
    input logic [HALF_DIGITS-1:0] two
  );
    logic [LOW_BITS-1:0] single;
    logic [LOW_BITS-1:0] double;
    logic [LOW_BITS-1:0] carries;
    logic [LOW_BITS-1:0] product;

    single = LOW_BITS'($signed(value));
    double = single << 1;
    carries = '0;
    product = '0;
    for (int digit = 0; digit < HALF_DIGITS; digit++) begin
      product = product + ((((single & {LOW_BITS{one[digit]}}) | (double & {LOW_BITS{two[digit]}}))
                            ^ {LOW_BITS{negative[digit]}}) << (2 * digit));
      carries[2 * digit] = negative[digit];
    end
    return product + carries;
  endfunction

  // FIRST MULTIPLY STAGE
  // The low digits make w[7:0] as a signed byte and the high digits w[14:8] + w[7], so the product is low + 256 high.
  // High parts keep only the bits that reach the 22-bit sample, since the sample itself never overflows.
  logic [1:0][1:0][LOW_BITS-1:0]  low_part;
  logic [1:0][1:0][HIGH_BITS-1:0] high_part;
  logic                           product_clk;

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_enable),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    for (int row = 0; row < 2; row++) begin
      for (int column = 0; column < 2; column++) begin
        low_part[row][column] <= digit_product(values[row][column],
                                               digit_negative[row][column][HALF_DIGITS-1:0],
                                               digit_one[row][column][HALF_DIGITS-1:0],
                                               digit_two[row][column][HALF_DIGITS-1:0]);
        high_part[row][column] <= HIGH_BITS'(digit_product(values[row][column],
                                                           digit_negative[row][column][DIGITS-1:HALF_DIGITS],
                                                           digit_one[row][column][DIGITS-1:HALF_DIGITS],
                                                           digit_two[row][column][DIGITS-1:HALF_DIGITS]));
      end
    end
  end

  // SECOND MULTIPLY STAGE
  logic [LOW_SUM_BITS-1:0] low_sum;
  logic [HIGH_BITS-1:0]    high_sum;
  logic                     partial_clk;

  clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (partial_enable),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    low_sum <= LOW_SUM_BITS'($signed(low_part[0][0])) + LOW_SUM_BITS'($signed(low_part[0][1]))
             + LOW_SUM_BITS'($signed(low_part[1][0])) + LOW_SUM_BITS'($signed(low_part[1][1]));
    high_sum <= high_part[0][0] + high_part[0][1] + high_part[1][0] + high_part[1][1];
  end

  // ADDER STAGE
  logic sum_clk;

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_enable),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum <= SUM_BITS'($signed(low_sum)) + {high_sum, HIGH_SHIFT'(0)};
  end

endmodule
