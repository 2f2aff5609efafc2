// Bin accumulator and requantizer: four samples summed, divided by 65536, rounded half to even.
module slice_bin_accumulator
  import crop_pkg::*;
#(
  localparam int SUM_BITS = 22
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               sum_valid,
  input  logic                               sum_first,
  input  logic                               sum_last,
  input  logic [CHANNELS-1:0][SUM_BITS-1:0]  sums,
  output logic                               bin_valid,
  output logic [POS_BITS-1:0]                bin_data
);

  localparam int BIN_SUM_BITS = SUM_BITS + 2;
  localparam int SHIFT = 16;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bin_valid <= 1'b0;
    end else begin
      bin_valid <= sum_valid && sum_last;
    end
  end

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_lane
    logic [BIN_SUM_BITS-1:0] sample;
    logic [BIN_SUM_BITS-1:0] bin_sum;
    logic                    bin_clk;

    // ACCUMULATE
    assign sample = BIN_SUM_BITS'($signed(sums[channel]));

    clock_gate u_bin_gate (
      .clk         (clk),
      .enable      (sum_valid),
      .test_enable (scan_en),
      .gated_clk   (bin_clk)
    );

    always_ff @(posedge bin_clk) begin
      if (sum_first) begin
        bin_sum <= sample;
      end else begin
        bin_sum <= bin_sum + sample;
      end
    end

    // REQUANTIZE
    // Bits above the result only extend its sign, because the bin average always lies in -128 to 127
    logic [7:0] floor_value;
    logic       half;
    logic       above_half;
    logic       round_up;

    assign floor_value = bin_sum[SHIFT +: 8];
    assign half = bin_sum[SHIFT-1];
    assign above_half = |bin_sum[SHIFT-2:0];
    assign round_up = half && (above_half || floor_value[0]);
    assign bin_data[channel*8 +: 8] = floor_value + 8'(round_up);
  end

endmodule
