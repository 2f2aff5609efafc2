// Spine stages between one level slice and the dispatch partition.
module slice_link
  import crop_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // DISPATCH PARTITION SIDE
  input  logic                    dispatch_box_valid,
  input  logic [BOX_CMD_BITS-1:0] dispatch_box_data,
  input  logic                    dispatch_res_credit,
  output logic                    dispatch_box_taken,
  output logic                    dispatch_read_done,
  output logic                    dispatch_read_buffer,
  output logic                    dispatch_fill_done,
  output logic                    dispatch_res_valid,
  output logic [POS_BITS-1:0]     dispatch_res_data,

  // SLICE SIDE
  output logic                    slice_box_valid,
  output logic [BOX_CMD_BITS-1:0] slice_box_data,
  output logic                    slice_res_credit,
  input  logic                    slice_box_taken,
  input  logic                    slice_read_done,
  input  logic                    slice_read_buffer,
  input  logic                    slice_fill_done,
  input  logic                    slice_res_valid,
  input  logic [POS_BITS-1:0]     slice_res_data,

  output logic                    busy
);

  logic                credit_near;
  logic [3:0]          status_near;
  logic                result_near_valid;
  logic [POS_BITS-1:0] result_near_data;

  // BOX COMMAND STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_box_valid <= 1'b0;
    end else begin
      slice_box_valid <= dispatch_box_valid;
    end
  end

  gated_register #(
    .WIDTH (BOX_CMD_BITS)
  ) u_box (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (dispatch_box_valid),
    .d       (dispatch_box_data),
    .q       (slice_box_data)
  );

  // RESULT CREDIT STAGES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_near <= 1'b0;
      slice_res_credit <= 1'b0;
    end else begin
      credit_near <= dispatch_res_credit;
      slice_res_credit <= credit_near;
    end
  end

  // STATUS STAGES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_near <= '0;
      {dispatch_box_taken, dispatch_read_done, dispatch_read_buffer, dispatch_fill_done} <= '0;
    end else begin
      status_near <= {slice_box_taken, slice_read_done, slice_read_buffer, slice_fill_done};
      {dispatch_box_taken, dispatch_read_done, dispatch_read_buffer, dispatch_fill_done} <= status_near;
    end
  end

  // RESULT STAGES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_near_valid <= 1'b0;
      dispatch_res_valid <= 1'b0;
    end else begin
      result_near_valid <= slice_res_valid;
      dispatch_res_valid <= result_near_valid;
    end
  end

  gated_register #(
    .WIDTH (POS_BITS)
  ) u_result_near (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (slice_res_valid),
    .d       (slice_res_data),
    .q       (result_near_data)
  );

  gated_register #(
    .WIDTH (POS_BITS)
  ) u_result_far (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (result_near_valid),
    .d       (result_near_data),
    .q       (dispatch_res_data)
  );

  // The buffer bit carries no event of its own
  assign busy = slice_box_valid | credit_near | slice_res_credit | status_near[3] | status_near[2] | status_near[0]
              | dispatch_box_taken | dispatch_read_done | dispatch_fill_done | result_near_valid | dispatch_res_valid;

endmodule
