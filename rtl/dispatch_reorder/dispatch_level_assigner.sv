// Dispatch input register, area multiply, level choice and scaling to the level's stride.
module dispatch_level_assigner
  import crop_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // COMMAND PORT
  input  logic                      cmd_valid,
  input  logic                      cmd_fill,
  input  logic [DESC_BITS-1:0]      cmd_data,

  // SETTINGS
  input  logic [31:0]               threshold0,
  input  logic [31:0]               threshold1,
  input  logic [31:0]               threshold2,
  input  logic [3*LEVELS-1:0]       level_shift,

  // ASSIGNED COMMAND
  output logic                      assigned_valid,
  output logic                      assigned_fill,
  output logic                      assigned_illegal,
  output logic [1:0]                assigned_level,
  output logic [15:0]               assigned_tag,
  output logic [15:0]               assigned_seq,
  output logic [63:0]               assigned_whole,     // x0, y0, x1, y1 on the level, integer parts
  output logic [4*FRAC-1:0]         assigned_fraction,  // their fraction bits, same order
  output logic [FILL_USER_BITS-1:1] assigned_fill_user, // without the first flag

  output logic                      busy
);

  localparam int PARTIAL_BITS = 20;
  localparam int SCALED_BITS = 16 + FRAC;

  // INPUT REGISTER
  logic                 input_valid;
  logic                 input_fill;
  logic [DESC_BITS-1:0] input_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_fill <= 1'b0;
    end else begin
      input_valid <= cmd_valid;
      input_fill <= cmd_fill;
    end
  end

  dispatch_register #(
    .WIDTH (DESC_BITS)
  ) u_input (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (cmd_valid),
    .d       (cmd_data),
    .q       (input_data)
  );

  // EXTENTS AND PARTIAL PRODUCTS
  logic [15:0]             input_x0;
  logic [15:0]             input_y0;
  logic [15:0]             input_x1;
  logic [15:0]             input_y1;
  logic [15:0]             width;
  logic [15:0]             height;
  logic                    empty;
  logic [PARTIAL_BITS-1:0] partial [4];

  assign input_x0 = input_data[15:0];
  assign input_y0 = input_data[31:16];
  assign input_x1 = input_data[47:32];
  assign input_y1 = input_data[63:48];
  assign width = input_x1 - input_x0;
  assign height = input_y1 - input_y0;
  assign empty = (input_x1 <= input_x0) | (input_y1 <= input_y0);

  for (genvar j = 0; j < 4; j++) begin : g_partial
    assign partial[j] = PARTIAL_BITS'(width) * PARTIAL_BITS'(height[4*j +: 4]);
  end

  logic                    multiply_valid;
  logic                    multiply_fill;
  logic [DESC_BITS-1:0]    multiply_data;
  logic [15:0]             multiply_width;
  logic [15:0]             multiply_height;
  logic [PARTIAL_BITS-1:0] multiply_partial [4];
  logic                    multiply_empty;
  logic                    multiply_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      multiply_valid <= 1'b0;
      multiply_fill <= 1'b0;
    end else begin
      multiply_valid <= input_valid;
      multiply_fill <= input_fill;
    end
  end

  clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      (input_valid),
    .test_enable (scan_en),
    .gated_clk   (multiply_clk)
  );

  always_ff @(posedge multiply_clk) begin
    multiply_data <= input_data;
    multiply_width <= width;
    multiply_height <= height;
    multiply_partial <= partial;
    multiply_empty <= empty;
  end

  // AREA AND SIZE LIMITS
  logic [31:0]        area;
  logic [LEVELS-1:0]  oversize;

  assign area = 32'(multiply_partial[0])
              + (32'(multiply_partial[1]) << 4)
              + (32'(multiply_partial[2]) << 8)
              + (32'(multiply_partial[3]) << 12);

  // A box wider or taller than 31 << s does not fit a tile of that level
  for (genvar l = 0; l < LEVELS; l++) begin : g_limit
    logic [15:0] limit;

    assign limit = 16'(31) << level_shift[3*l +: 3];
    assign oversize[l] = (multiply_width > limit) | (multiply_height > limit);
  end

  logic                 area_valid;
  logic                 area_fill;
  logic [DESC_BITS-1:0] area_data;
  logic [31:0]          area_value;
  logic [LEVELS-1:0]    area_oversize;
  logic [3*LEVELS-1:0]  area_shift;   // shifts as used for the size limits
  logic                 area_empty;
  logic                 area_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      area_valid <= 1'b0;
      area_fill <= 1'b0;
    end else begin
      area_valid <= multiply_valid;
      area_fill <= multiply_fill;
    end
  end

  clock_gate u_area_gate (
    .clk         (clk),
    .enable      (multiply_valid),
    .test_enable (scan_en),
    .gated_clk   (area_clk)
  );

  always_ff @(posedge area_clk) begin
    area_data <= multiply_data;
    area_value <= area;
    area_oversize <= oversize;
    area_shift <= level_shift;
    area_empty <= multiply_empty;
  end

  // LEVEL AND SCALING
  logic [LEVELS-1:0]      level_one_hot;
  logic [1:0]             level;
  logic [2:0]             shift;
  logic [SCALED_BITS-1:0] scaled [4];
  logic [63:0]            whole;
  logic [4*FRAC-1:0]      fraction;

  assign level_one_hot[0] = area_value < threshold0;
  assign level_one_hot[1] = !level_one_hot[0] & (area_value < threshold1);
  assign level_one_hot[2] = !level_one_hot[0] & !level_one_hot[1] & (area_value < threshold2);
  assign level_one_hot[3] = !level_one_hot[0] & !level_one_hot[1] & !level_one_hot[2];
  assign level = {level_one_hot[3] | level_one_hot[2], level_one_hot[3] | level_one_hot[1]};

  always_comb begin
    shift = '0;
    for (int l = 0; l < LEVELS; l++) begin
      shift = shift | (area_shift[3*l +: 3] & {3{level_one_hot[l]}});
    end
  end

  // fx = x << (12 - s): the integer part is x >> s, the fraction the bits shifted out
  for (genvar c = 0; c < 4; c++) begin : g_scale
    assign scaled[c] = {area_data[16*c +: 16], {FRAC{1'b0}}} >> shift;
    assign whole[16*c +: 16] = scaled[c][FRAC +: 16];
    assign fraction[FRAC*c +: FRAC] = scaled[c][FRAC-1:0];
  end

  logic assigned_clk;
  logic fill_user_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assigned_valid <= 1'b0;
      assigned_fill <= 1'b0;
    end else begin
      assigned_valid <= area_valid;
      assigned_fill <= area_fill;
    end
  end

  clock_gate u_assigned_gate (
    .clk         (clk),
    .enable      (area_valid & !area_fill),
    .test_enable (scan_en),
    .gated_clk   (assigned_clk)
  );

  always_ff @(posedge assigned_clk) begin
    assigned_illegal <= area_empty | |(area_oversize & level_one_hot);
    assigned_level <= level;
    assigned_tag <= area_data[79:64];
    assigned_seq <= area_data[95:80];
    assigned_whole <= whole;
    assigned_fraction <= fraction;
  end

  clock_gate u_fill_user_gate (
    .clk         (clk),
    .enable      (area_valid & area_fill),
    .test_enable (scan_en),
    .gated_clk   (fill_user_clk)
  );

  always_ff @(posedge fill_user_clk) begin
    assigned_fill_user <= area_data[FILL_USER_BITS-1:1];
  end

  assign busy = input_valid | multiply_valid | area_valid | assigned_valid;

endmodule
