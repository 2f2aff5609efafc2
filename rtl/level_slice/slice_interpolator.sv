// Bilinear interpolator of all channels, with its sample flags.
module slice_interpolator
  import crop_pkg::*;
#(
  localparam int DIGITS = WEIGHT_BITS + 1,
  localparam int SUM_BITS = 22
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 weight_valid,
  input  logic                                 weight_first,
  input  logic                                 weight_last,
  input  logic [1:0][1:0][DIGITS-1:0]          digit_negative,
  input  logic [1:0][1:0][DIGITS-1:0]          digit_one,
  input  logic [1:0][1:0][DIGITS-1:0]          digit_two,
  input  logic [1:0][1:0][POS_BITS-1:0]        neighbours,
  output logic                                 sum_valid,
  output logic                                 sum_first,
  output logic                                 sum_last,
  output logic [CHANNELS-1:0][SUM_BITS-1:0]    sums
);

  // SAMPLE FLAGS
  logic product_valid;
  logic partial_valid;
  logic [2:0] first_stage;
  logic [2:0] last_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      partial_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      product_valid <= weight_valid;
      partial_valid <= product_valid;
      sum_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    first_stage <= {first_stage[1:0], weight_first};
    last_stage <= {last_stage[1:0], weight_last};
  end

  assign sum_first = first_stage[2];
  assign sum_last = last_stage[2];

  // LANES
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_lane
    logic [1:0][1:0][7:0] values;

    for (genvar row = 0; row < 2; row++) begin : g_row
      for (genvar column = 0; column < 2; column++) begin : g_column
        assign values[row][column] = neighbours[row][column][channel*8 +: 8];
      end
    end

    slice_interpolator_lane u_lane (
      .clk            (clk),
      .scan_en        (scan_en),
      .product_enable (weight_valid),
      .partial_enable (product_valid),
      .sum_enable     (partial_valid),
      .values         (values),
      .digit_negative (digit_negative),
      .digit_one      (digit_one),
      .digit_two      (digit_two),
      .sum            (sums[channel])
    );
  end

endmodule
