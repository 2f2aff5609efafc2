// Tag and containment test of one box against one tile buffer.
module dispatch_tile_match (
  input  logic [1:0]  state,
  input  logic        blocked,        // close bit or a fill request that the box must not pass
  input  logic [15:0] tile_tag,
  input  logic [15:0] tile_x,
  input  logic [15:0] tile_y,
  input  logic [16:0] tile_x_end,     // origin + 31
  input  logic [16:0] tile_y_end,
  input  logic [15:0] box_tag,
  input  logic [15:0] box_x0,         // integer parts on the level
  input  logic [15:0] box_y0,
  input  logic [15:0] box_x1,
  input  logic [15:0] box_y1,
  input  logic        box_x1_partial, // x1 has fraction bits
  input  logic        box_y1_partial,
  output logic        match
);

  logic filled;
  logic tag_equal;
  logic left_inside;
  logic top_inside;
  logic right_inside;
  logic bottom_inside;

  assign filled = state != 2'd0;
  assign tag_equal = tile_tag == box_tag;
  assign left_inside = tile_x <= box_x0;
  assign top_inside = tile_y <= box_y0;

  // The end edge is inside when its ceiling is at most origin + 31
  assign right_inside = ({1'b0, box_x1} < tile_x_end) | (({1'b0, box_x1} == tile_x_end) & !box_x1_partial);
  assign bottom_inside = ({1'b0, box_y1} < tile_y_end) | (({1'b0, box_y1} == tile_y_end) & !box_y1_partial);

  assign match = filled & !blocked & tag_equal & left_inside & top_inside & right_inside & bottom_inside;

endmodule
