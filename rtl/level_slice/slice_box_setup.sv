// Box command register, bin size by reciprocal multiply, and the pending command.
module slice_box_setup
  import crop_pkg::*;
#(
  localparam int STEP_BITS = LOCAL_BITS - 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    box_valid,
  input  logic [BOX_CMD_BITS-1:0] box_data,
  input  logic                    take,
  output logic                    pending_valid,
  output logic [LOCAL_BITS-1:0]   pending_x0,
  output logic [LOCAL_BITS-1:0]   pending_y0,
  output logic [STEP_BITS-1:0]    pending_step_x,
  output logic [STEP_BITS-1:0]    pending_step_y,
  output logic                    pending_buffer
);

  // Assertions are judged once a reset has been seen, since flops start at random
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  localparam int QUARTER_BITS = LOCAL_BITS - 2;
  localparam int PRODUCT_BITS = 2 * QUARTER_BITS;
  localparam int RECIPROCAL_SHIFT = 17;

  // ceil(2^17 / 7): exact for every 15-bit quarter extent, because 7 * 18725 exceeds 2^17 by only 3
  localparam logic [QUARTER_BITS-1:0] RECIPROCAL_SEVEN = QUARTER_BITS'(18725);

  // PORT REGISTER
  logic                    command_valid;
  logic [BOX_CMD_BITS-1:0] command;
  logic                    command_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= box_valid;
    end
  end

  clock_gate u_command_gate (
    .clk         (clk),
    .enable      (box_valid),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command <= box_data;
  end

  // EXTENTS
  logic [LOCAL_BITS-1:0]   command_x0;
  logic [LOCAL_BITS-1:0]   command_y0;
  logic [LOCAL_BITS-1:0]   command_x1;
  logic [LOCAL_BITS-1:0]   command_y1;
  logic [QUARTER_BITS-1:0] command_quarter_width;
  logic [QUARTER_BITS-1:0] command_quarter_height;

  assign command_x0 = command[0*LOCAL_BITS +: LOCAL_BITS];
  assign command_y0 = command[1*LOCAL_BITS +: LOCAL_BITS];
  assign command_x1 = command[2*LOCAL_BITS +: LOCAL_BITS];
  assign command_y1 = command[3*LOCAL_BITS +: LOCAL_BITS];
  assign command_quarter_width = QUARTER_BITS'((command_x1 - command_x0) >> 2);
  assign command_quarter_height = QUARTER_BITS'((command_y1 - command_y0) >> 2);

  logic                    extent_valid;
  logic [LOCAL_BITS-1:0]   extent_x0;
  logic [LOCAL_BITS-1:0]   extent_y0;
  logic [QUARTER_BITS-1:0] quarter_width;
  logic [QUARTER_BITS-1:0] quarter_height;
  logic                    extent_buffer;
  logic                    extent_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      extent_valid <= 1'b0;
    end else begin
      extent_valid <= command_valid;
    end
  end

  clock_gate u_extent_gate (
    .clk         (clk),
    .enable      (command_valid),
    .test_enable (scan_en),
    .gated_clk   (extent_clk)
  );

  always_ff @(posedge extent_clk) begin
    extent_x0 <= command_x0;
    extent_y0 <= command_y0;
    quarter_width <= command_quarter_width;
    quarter_height <= command_quarter_height;
    extent_buffer <= command[BOX_CMD_BITS-1];
  end

  // STEP BY RECIPROCAL
  // The low product bits are the fraction of the quotient
  // verilator lint_off UNUSEDSIGNAL
  logic [PRODUCT_BITS-1:0] width_product;
  logic [PRODUCT_BITS-1:0] height_product;
  // verilator lint_on UNUSEDSIGNAL

  assign width_product = PRODUCT_BITS'(quarter_width) * PRODUCT_BITS'(RECIPROCAL_SEVEN);
  assign height_product = PRODUCT_BITS'(quarter_height) * PRODUCT_BITS'(RECIPROCAL_SEVEN);

  // PENDING COMMAND
  logic pending_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (extent_valid) begin
      pending_valid <= 1'b1;
    end else if (take) begin
      pending_valid <= 1'b0;
    end
  end

  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (extent_valid),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_x0 <= extent_x0;
    pending_y0 <= extent_y0;
    pending_step_x <= width_product[RECIPROCAL_SHIFT +: STEP_BITS];
    pending_step_y <= height_product[RECIPROCAL_SHIFT +: STEP_BITS];
    pending_buffer <= extent_buffer;
  end

  // CHECKS
  // One credit: a command arrives only while no other is held or on its way
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    command_valid |-> !extent_valid && !pending_valid);

endmodule
