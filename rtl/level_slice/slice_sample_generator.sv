// Sample-point generator: one sample a cycle, bins in row-major order, four samples a bin.
module slice_sample_generator
  import crop_pkg::*;
#(
  localparam int STEP_BITS = LOCAL_BITS - 4,
  localparam int INDEX_BITS = LOCAL_BITS - FRAC
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   pending_valid,
  input  logic [LOCAL_BITS-1:0]  pending_x0,
  input  logic [LOCAL_BITS-1:0]  pending_y0,
  input  logic [STEP_BITS-1:0]   pending_step_x,
  input  logic [STEP_BITS-1:0]   pending_step_y,
  input  logic                   pending_buffer,
  output logic                   take,
  input  logic                   room,
  output logic                   bin_reserve,
  output logic                   active,
  output logic                   sample_valid,
  output logic                   sample_first,
  output logic                   sample_last,
  output logic                   sample_buffer,
  output logic [INDEX_BITS-1:0]  sample_row,
  output logic [INDEX_BITS-1:0]  sample_column,
  output logic [WEIGHT_BITS-1:0] sample_row_weight,      // ay
  output logic [WEIGHT_BITS-1:0] sample_column_weight,   // ax
  output logic                   box_taken,
  output logic                   read_done,
  output logic                   read_buffer
);

  // Assertions are judged once a reset has been seen, since flops start at random
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  localparam int BIN_BITS = $clog2(BINS);
  localparam logic [BIN_BITS-1:0] LAST_BIN = BIN_BITS'(BINS - 1);

  // SAMPLE STATE
  logic                  column_odd;     // sx
  logic                  row_odd;        // sy
  logic [BIN_BITS-1:0]   bin_column;     // bx
  logic [BIN_BITS-1:0]   bin_row;        // by
  logic [LOCAL_BITS-1:0] position_x;
  logic [LOCAL_BITS-1:0] position_y;

  // BOX STATE
  logic [LOCAL_BITS-1:0] first_x;
  logic [STEP_BITS:0]    double_step_x;
  logic [STEP_BITS:0]    double_step_y;
  logic                  buffer;
  logic                  box_clk;

  // ISSUE AND TAKE
  logic bin_start;
  logic hold;
  logic issue;
  logic row_end;
  logic box_end;

  assign bin_start = !column_odd && !row_odd;
  assign hold = bin_start && !room;
  assign issue = active && !hold;
  assign row_end = bin_column == LAST_BIN;
  assign box_end = column_odd && row_odd && row_end && bin_row == LAST_BIN;
  assign take = pending_valid && (!active || (issue && box_end));
  assign bin_reserve = issue && bin_start;

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      column_odd <= 1'b0;
      row_odd <= 1'b0;
      bin_column <= '0;
      bin_row <= '0;
    end else if (take) begin
      active <= 1'b1;
      column_odd <= 1'b0;
      row_odd <= 1'b0;
      bin_column <= '0;
      bin_row <= '0;
    end else if (issue) begin
      column_odd <= !column_odd;
      if (column_odd) begin
        row_odd <= !row_odd;
      end
      if (column_odd && row_odd) begin
        bin_column <= row_end ? '0 : bin_column + 1'b1;
      end
      if (column_odd && row_odd && row_end) begin
        bin_row <= bin_row + 1'b1;
      end
      if (box_end) begin
        active <= 1'b0;
      end
    end
  end

  // POSITIONS
  // Every step is two sample steps forward or back, so px and py follow the formula without a multiplier
  logic [LOCAL_BITS-1:0] start_x;
  logic [LOCAL_BITS-1:0] start_y;
  logic [LOCAL_BITS-1:0] forward_x;
  logic [LOCAL_BITS-1:0] back_x;
  logic [LOCAL_BITS-1:0] forward_y;
  logic [LOCAL_BITS-1:0] back_y;

  assign start_x = pending_x0 + LOCAL_BITS'(pending_step_x);
  assign start_y = pending_y0 + LOCAL_BITS'(pending_step_y);
  assign forward_x = position_x + LOCAL_BITS'(double_step_x);
  assign back_x = position_x - LOCAL_BITS'(double_step_x);
  assign forward_y = position_y + LOCAL_BITS'(double_step_y);
  assign back_y = position_y - LOCAL_BITS'(double_step_y);

  always_ff @(posedge clk) begin
    if (take) begin
      position_x <= start_x;
      position_y <= start_y;
    end else if (issue) begin
      if (!column_odd) begin
        position_x <= forward_x;
      end else if (!row_odd) begin
        position_x <= back_x;
        position_y <= forward_y;
      end else if (!row_end) begin
        position_x <= forward_x;
        position_y <= back_y;
      end else begin
        position_x <= first_x;
        position_y <= forward_y;
      end
    end
  end

  clock_gate u_box_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (box_clk)
  );

  always_ff @(posedge box_clk) begin
    first_x <= start_x;
    double_step_x <= {pending_step_x, 1'b0};
    double_step_y <= {pending_step_y, 1'b0};
    buffer <= pending_buffer;
  end

  // SAMPLE OUTPUT
  assign sample_valid = issue;
  assign sample_first = bin_start;
  assign sample_last = column_odd && row_odd;
  assign sample_buffer = buffer;
  assign sample_row = position_y[LOCAL_BITS-1:FRAC];
  assign sample_column = position_x[LOCAL_BITS-1:FRAC];
  assign sample_row_weight = position_y[FRAC-1 -: WEIGHT_BITS];
  assign sample_column_weight = position_x[FRAC-1 -: WEIGHT_BITS];

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      box_taken <= 1'b0;
      read_done <= 1'b0;
      read_buffer <= 1'b0;
    end else begin
      box_taken <= take;
      read_done <= issue && box_end;
      if (issue && box_end) begin
        read_buffer <= buffer;
      end
    end
  end

  // CHECKS
  // Flag for the cadence check only: a bin start of this box was held for the result FIFO
  logic held_in_box;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_in_box <= 1'b0;
    end else if (take) begin
      held_in_box <= 1'b0;
    end else if (active && hold) begin
      held_in_box <= 1'b1;
    end
  end

  // A pending box follows the last sample of the running one with no idle cycle
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    issue && box_end && pending_valid |-> take);

  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    take |=> active && bin_start && bin_column == '0 && bin_row == '0);

  // Back-to-back boxes that were never held start exactly one box of samples apart
  // verilator lint_off TICKCOUNT
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    take && active && !held_in_box |-> $past(take, SAMPLES_PER_BOX));
  // verilator lint_on TICKCOUNT

  // The bin column holds through a bin and moves only after its last sample, the one sample that reads row_end
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !(issue && sample_last) |=> $stable(bin_column));

endmodule
