// Level slice: tile buffers, sample generator, interpolator and result FIFO of one pyramid level.
module level_slice
  import crop_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    box_valid,
  input  logic [BOX_CMD_BITS-1:0] box_data,
  output logic                    box_taken,
  output logic                    read_done,
  output logic                    read_buffer,
  input  logic                    fill_valid,
  input  logic                    fill_first,
  input  logic                    fill_buffer,
  input  logic [2*POS_BITS-1:0]   fill_data,
  output logic                    fill_done,
  output logic                    res_valid,
  output logic [POS_BITS-1:0]     res_data,
  input  logic                    res_credit,
  input  logic                    scan_en,
  // Scan chains are stitched after synthesis
  // verilator lint_off UNUSEDSIGNAL
  input  logic                    test_mode,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0]  scan_out
);

  // Assertions are judged once a reset has been seen, since flops start at random
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  localparam int STEP_BITS = LOCAL_BITS - 4;
  localparam int INDEX_BITS = LOCAL_BITS - FRAC;
  localparam int BEAT_BITS = $clog2(TILE_BEATS);
  localparam int DIGITS = WEIGHT_BITS + 1;
  localparam int SUM_BITS = 22;

  assign scan_out = '0;

  // BOX SETUP
  logic                  take;
  logic                  pending_valid;
  logic [LOCAL_BITS-1:0] pending_x0;
  logic [LOCAL_BITS-1:0] pending_y0;
  logic [STEP_BITS-1:0]  pending_step_x;
  logic [STEP_BITS-1:0]  pending_step_y;
  logic                  pending_buffer;

  slice_box_setup u_box_setup (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .box_valid      (box_valid),
    .box_data       (box_data),
    .take           (take),
    .pending_valid  (pending_valid),
    .pending_x0     (pending_x0),
    .pending_y0     (pending_y0),
    .pending_step_x (pending_step_x),
    .pending_step_y (pending_step_y),
    .pending_buffer (pending_buffer)
  );

  // SAMPLE GENERATOR
  logic                   room;
  logic                   bin_reserve;
  logic                   generator_active;
  logic                   sample_valid;
  logic                   sample_first;
  logic                   sample_last;
  logic                   sample_buffer;
  logic [INDEX_BITS-1:0]  sample_row;
  logic [INDEX_BITS-1:0]  sample_column;
  logic [WEIGHT_BITS-1:0] sample_row_weight;
  logic [WEIGHT_BITS-1:0] sample_column_weight;

  slice_sample_generator u_generator (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .pending_valid        (pending_valid),
    .pending_x0           (pending_x0),
    .pending_y0           (pending_y0),
    .pending_step_x       (pending_step_x),
    .pending_step_y       (pending_step_y),
    .pending_buffer       (pending_buffer),
    .take                 (take),
    .room                 (room),
    .bin_reserve          (bin_reserve),
    .active               (generator_active),
    .sample_valid         (sample_valid),
    .sample_first         (sample_first),
    .sample_last          (sample_last),
    .sample_buffer        (sample_buffer),
    .sample_row           (sample_row),
    .sample_column        (sample_column),
    .sample_row_weight    (sample_row_weight),
    .sample_column_weight (sample_column_weight),
    .box_taken            (box_taken),
    .read_done            (read_done),
    .read_buffer          (read_buffer)
  );

  // FILL
  logic                  beat_valid;
  logic                  beat_buffer;
  logic [BEAT_BITS-1:0]  beat_index;
  logic [2*POS_BITS-1:0] beat_data;

  slice_fill_control u_fill (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .fill_valid  (fill_valid),
    .fill_first  (fill_first),
    .fill_buffer (fill_buffer),
    .fill_data   (fill_data),
    .beat_valid  (beat_valid),
    .beat_buffer (beat_buffer),
    .beat_index  (beat_index),
    .beat_data   (beat_data),
    .fill_done   (fill_done)
  );

  // TILE BUFFERS
  logic                               read_enabled;
  logic                               captured_valid;
  logic                               captured_tile;
  logic                               captured_row_parity;
  logic                               captured_column_parity;
  logic [1:0][1:0][1:0][POS_BITS-1:0] captured_data;

  slice_tile_banks u_banks (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .read_valid             (sample_valid),
    .read_buffer            (sample_buffer),
    .read_row               (sample_row),
    .read_column            (sample_column),
    .beat_valid             (beat_valid),
    .beat_buffer            (beat_buffer),
    .beat_index             (beat_index),
    .beat_data              (beat_data),
    .read_enabled           (read_enabled),
    .captured_valid         (captured_valid),
    .captured_tile          (captured_tile),
    .captured_row_parity    (captured_row_parity),
    .captured_column_parity (captured_column_parity),
    .captured_data          (captured_data)
  );

  // NEIGHBOUR SWAP
  logic [1:0][1:0][POS_BITS-1:0] neighbours;

  slice_neighbour_swap u_swap (
    .clk                    (clk),
    .scan_en                (scan_en),
    .captured_valid         (captured_valid),
    .captured_tile          (captured_tile),
    .captured_row_parity    (captured_row_parity),
    .captured_column_parity (captured_column_parity),
    .captured_data          (captured_data),
    .neighbours             (neighbours)
  );

  // WEIGHTS
  logic                              weight_valid;
  logic                              weight_first;
  logic                              weight_last;
  logic [1:0][1:0][DIGITS-1:0]       digit_negative;
  logic [1:0][1:0][DIGITS-1:0]       digit_one;
  logic [1:0][1:0][DIGITS-1:0]       digit_two;

  slice_weights u_weights (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .sample_valid         (sample_valid),
    .sample_first         (sample_first),
    .sample_last          (sample_last),
    .sample_row_weight    (sample_row_weight),
    .sample_column_weight (sample_column_weight),
    .weight_valid         (weight_valid),
    .weight_first         (weight_first),
    .weight_last          (weight_last),
    .digit_negative       (digit_negative),
    .digit_one            (digit_one),
    .digit_two            (digit_two)
  );

  // INTERPOLATOR
  logic                             sum_valid;
  logic                             sum_first;
  logic                             sum_last;
  logic [CHANNELS-1:0][SUM_BITS-1:0] sums;

  slice_interpolator u_interpolator (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .weight_valid (weight_valid),
    .weight_first (weight_first),
    .weight_last  (weight_last),
    .digit_negative (digit_negative),
    .digit_one    (digit_one),
    .digit_two    (digit_two),
    .neighbours   (neighbours),
    .sum_valid    (sum_valid),
    .sum_first    (sum_first),
    .sum_last     (sum_last),
    .sums         (sums)
  );

  // BIN ACCUMULATOR
  logic                bin_valid;
  logic [POS_BITS-1:0] bin_data;

  slice_bin_accumulator u_accumulator (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .sum_valid (sum_valid),
    .sum_first (sum_first),
    .sum_last  (sum_last),
    .sums      (sums),
    .bin_valid (bin_valid),
    .bin_data  (bin_data)
  );

  // RESULT FIFO
  slice_result_fifo u_results (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .bin_reserve (bin_reserve),
    .room        (room),
    .bin_valid   (bin_valid),
    .bin_data    (bin_data),
    .res_credit  (res_credit),
    .res_valid   (res_valid),
    .res_data    (res_data)
  );

  // CHECKS
  // A box on an idle slice reaches its first macro read five cycles after it arrives, unless a reset came between
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    $past(rst_n && box_valid && !generator_active && room, 5) && $past(rst_n, 4) && $past(rst_n, 3)
      && $past(rst_n, 2) && $past(rst_n, 1) |-> read_enabled);

endmodule
