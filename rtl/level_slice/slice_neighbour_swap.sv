// Tile select and parity swap that put the four neighbours in fixed order.
module slice_neighbour_swap
  import crop_pkg::*;
(
  input  logic                                clk,
  input  logic                                scan_en,
  input  logic                                captured_valid,
  input  logic                                captured_tile,
  input  logic                                captured_row_parity,
  input  logic                                captured_column_parity,
  input  logic [1:0][1:0][1:0][POS_BITS-1:0]  captured_data,    // tile, row parity, column parity
  output logic [1:0][1:0][POS_BITS-1:0]       neighbours        // row offset, column offset
);

  logic neighbour_clk;

  clock_gate u_neighbour_gate (
    .clk         (clk),
    .enable      (captured_valid),
    .test_enable (scan_en),
    .gated_clk   (neighbour_clk)
  );

  // Neighbour (iy + a, ix + b) lies in the bank of parity (iy ^ a, ix ^ b)
  for (genvar row = 0; row < 2; row++) begin : g_row
    for (genvar column = 0; column < 2; column++) begin : g_column
      logic bank_row;
      logic bank_column;

      assign bank_row = captured_row_parity ^ row[0];
      assign bank_column = captured_column_parity ^ column[0];

      always_ff @(posedge neighbour_clk) begin
        neighbours[row][column] <= captured_data[captured_tile][bank_row][bank_column];
      end
    end
  end

endmodule
