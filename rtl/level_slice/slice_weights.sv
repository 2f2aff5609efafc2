// Bilinear weights of each sample in radix-4 digits, shared by all lanes, with the sample's bin flags.
module slice_weights
  import crop_pkg::*;
#(
  localparam int DIGITS = WEIGHT_BITS + 1
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               sample_valid,
  input  logic                               sample_first,
  input  logic                               sample_last,
  input  logic [WEIGHT_BITS-1:0]             sample_row_weight,       // ay
  input  logic [WEIGHT_BITS-1:0]             sample_column_weight,    // ax
  output logic                               weight_valid,
  output logic                               weight_first,
  output logic                               weight_last,
  output logic [1:0][1:0][DIGITS-1:0]        digit_negative,          // row offset, column offset, digit
  output logic [1:0][1:0][DIGITS-1:0]        digit_one,
  output logic [1:0][1:0][DIGITS-1:0]        digit_two
);

  localparam int PRODUCT_BITS = 2 * WEIGHT_BITS + 1;
  localparam logic [WEIGHT_BITS:0] ONE = (WEIGHT_BITS + 1)'(1 << WEIGHT_BITS);

  // SAMPLE FLAGS
  logic [3:0] valid_stage;
  logic [3:0] first_stage;
  logic [3:0] last_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[2:0], sample_valid};
    end
  end

  always_ff @(posedge clk) begin
    first_stage <= {first_stage[2:0], sample_first};
    last_stage <= {last_stage[2:0], sample_last};
  end

  assign weight_valid = valid_stage[3];
  assign weight_first = first_stage[3];
  assign weight_last = last_stage[3];

  // FRACTIONS
  // They wait a cycle so that the digits meet the neighbours read from the macros
  logic [WEIGHT_BITS-1:0] row_fraction;
  logic [WEIGHT_BITS-1:0] column_fraction;

  always_ff @(posedge clk) begin
    row_fraction <= sample_row_weight;
    column_fraction <= sample_column_weight;
  end

  // FACTORS
  logic [1:0][WEIGHT_BITS:0] row_factor;       // 128 - ay, ay
  logic [1:0][WEIGHT_BITS:0] column_factor;    // 128 - ax, ax
  logic                      factor_clk;

  clock_gate u_factor_gate (
    .clk         (clk),
    .enable      (valid_stage[0]),
    .test_enable (scan_en),
    .gated_clk   (factor_clk)
  );

  always_ff @(posedge factor_clk) begin
    row_factor[0] <= ONE - {1'b0, row_fraction};
    row_factor[1] <= {1'b0, row_fraction};
    column_factor[0] <= ONE - {1'b0, column_fraction};
    column_factor[1] <= {1'b0, column_fraction};
  end

  // PRODUCTS
  logic [1:0][1:0][PRODUCT_BITS-1:0] weights;
  logic                              weight_clk;

  clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (valid_stage[1]),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    for (int row = 0; row < 2; row++) begin
      for (int column = 0; column < 2; column++) begin
        weights[row][column] <= PRODUCT_BITS'(row_factor[row]) * PRODUCT_BITS'(column_factor[column]);
      end
    end
  end

  // RADIX-4 DIGITS
  // Digit j is -2 w[2j+1] + w[2j] + w[2j-1]. The top digit is only 0 or 1, because a weight is at most 2^14.
  logic [1:0][1:0][DIGITS-2:0] next_negative;
  logic [1:0][1:0][DIGITS-1:0] next_one;
  logic [1:0][1:0][DIGITS-2:0] next_two;
  logic [1:0][1:0][DIGITS-2:0] negative;
  logic [1:0][1:0][DIGITS-2:0] two;
  logic                        digit_clk;

  for (genvar row = 0; row < 2; row++) begin : g_row
    for (genvar column = 0; column < 2; column++) begin : g_column
      logic [PRODUCT_BITS:0] padded;

      assign padded = {weights[row][column], 1'b0};

      for (genvar digit = 0; digit < DIGITS - 1; digit++) begin : g_digit
        logic [2:0] window;

        assign window = padded[2*digit +: 3];
        assign next_one[row][column][digit] = window[1] ^ window[0];
        assign next_two[row][column][digit] = window == 3'b011 || window == 3'b100;
        assign next_negative[row][column][digit] = window[2];
      end

      assign next_one[row][column][DIGITS-1] = padded[PRODUCT_BITS] ^ padded[PRODUCT_BITS-1];
      assign digit_negative[row][column] = {1'b0, negative[row][column]};
      assign digit_two[row][column] = {1'b0, two[row][column]};
    end
  end

  clock_gate u_digit_gate (
    .clk         (clk),
    .enable      (valid_stage[2]),
    .test_enable (scan_en),
    .gated_clk   (digit_clk)
  );

  always_ff @(posedge digit_clk) begin
    negative <= next_negative;
    digit_one <= next_one;
    two <= next_two;
  end

endmodule
