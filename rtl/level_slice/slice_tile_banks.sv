// Two tile buffers in four parity banks, with the macro input and read data registers.
module slice_tile_banks
  import crop_pkg::*;
#(
  localparam int INDEX_BITS = LOCAL_BITS - FRAC,
  localparam int BEAT_BITS = $clog2(TILE_BEATS)
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                read_valid,
  input  logic                                read_buffer,
  input  logic [INDEX_BITS-1:0]               read_row,
  input  logic [INDEX_BITS-1:0]               read_column,
  input  logic                                beat_valid,
  input  logic                                beat_buffer,
  input  logic [BEAT_BITS-1:0]                beat_index,
  input  logic [2*POS_BITS-1:0]               beat_data,
  output logic                                read_enabled,
  output logic                                captured_valid,
  output logic                                captured_tile,
  output logic                                captured_row_parity,
  output logic                                captured_column_parity,
  output logic [1:0][1:0][1:0][POS_BITS-1:0]  captured_data    // tile, row parity, column parity
);

  // Assertions are judged once a reset has been seen, since flops start at random
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  localparam int HALF_BITS = INDEX_BITS - 1;
  localparam int ADDRESS_BITS = 2 * HALF_BITS;
  localparam int MACRO_BITS = 64;

  // READ ADDRESSES
  // An even bank holds row iy when iy is even and row iy + 1 when it is odd, and likewise for columns
  logic [HALF_BITS-1:0] row_even;
  logic [HALF_BITS-1:0] row_odd;
  logic [HALF_BITS-1:0] column_even;
  logic [HALF_BITS-1:0] column_odd;

  assign row_even = read_row[INDEX_BITS-1:1] + HALF_BITS'(read_row[0]);
  assign row_odd = read_row[INDEX_BITS-1:1];
  assign column_even = read_column[INDEX_BITS-1:1] + HALF_BITS'(read_column[0]);
  assign column_odd = read_column[INDEX_BITS-1:1];

  // FILL ADDRESS
  logic [ADDRESS_BITS-1:0] fill_address;
  logic                    fill_row_parity;

  assign fill_address = {beat_index[BEAT_BITS-1 -: HALF_BITS], beat_index[HALF_BITS-1:0]};
  assign fill_row_parity = beat_index[HALF_BITS];

  // WRITE DATA REGISTERS
  logic [1:0][1:0][POS_BITS-1:0] write_data;    // row parity, column parity

  for (genvar row = 0; row < 2; row++) begin : g_write_row
    for (genvar column = 0; column < 2; column++) begin : g_write_column
      logic                load;
      logic [POS_BITS-1:0] data_word;
      logic                data_clk;

      assign load = beat_valid && fill_row_parity == row[0];

      clock_gate u_data_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
      );

      always_ff @(posedge data_clk) begin
        data_word <= beat_data[column*POS_BITS +: POS_BITS];
      end

      assign write_data[row][column] = data_word;
    end
  end

  // READ PIPELINE CONTROL
  logic [1:0] read_tile;          // macros accessed
  logic [1:0] capture_tile;       // read data at the macro outputs
  logic [1:0] captured_tiles;     // read data in the capture registers
  logic [2:0] row_parity;
  logic [2:0] column_parity;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_tile <= '0;
      capture_tile <= '0;
      captured_tiles <= '0;
    end else begin
      read_tile[0] <= read_valid && !read_buffer;
      read_tile[1] <= read_valid && read_buffer;
      capture_tile <= read_tile;
      captured_tiles <= capture_tile;
    end
  end

  always_ff @(posedge clk) begin
    row_parity <= {row_parity[1:0], read_row[0]};
    column_parity <= {column_parity[1:0], read_column[0]};
  end

  assign read_enabled = |read_tile;
  assign captured_valid = |captured_tiles;
  assign captured_tile = captured_tiles[1];
  assign captured_row_parity = row_parity[2];
  assign captured_column_parity = column_parity[2];

  // BANKS
  for (genvar tile = 0; tile < 2; tile++) begin : g_tile
    logic read_here;
    logic capture_clk;

    assign read_here = read_valid && read_buffer == tile[0];

    clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (capture_tile[tile]),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    for (genvar row = 0; row < 2; row++) begin : g_row
      for (genvar column = 0; column < 2; column++) begin : g_column
        logic                    fill_here;
        logic                    enable;
        logic                    write;
        logic [ADDRESS_BITS-1:0] address;
        logic [POS_BITS-1:0]     read_word;
        logic [POS_BITS-1:0]     captured_word;

        assign fill_here = beat_valid && beat_buffer == tile[0] && fill_row_parity == row[0];

        // Macro input registers
        always_ff @(posedge clk) begin
          if (!rst_n) begin
            enable <= 1'b0;
            write <= 1'b0;
          end else begin
            enable <= read_here || fill_here;
            write <= fill_here && !read_here;
          end
        end

        always_ff @(posedge clk) begin
          if (read_here) begin
            address <= {row[0] ? row_odd : row_even, column[0] ? column_odd : column_even};
          end else begin
            address <= fill_address;
          end
        end

        for (genvar macro = 0; macro < MACROS_PER_BANK; macro++) begin : g_macro
          // The gate opens with the enable register itself, in the cycles of its ce_in
          sram_256x64 u_sram (
            .clk          (clk),
            .rst_n        (rst_n),
            .scan_en      (scan_en),
            .clock_enable (enable),
            .enable       (enable),
            .write        (write),
            .address      (address),
            .write_data   (write_data[row][column][macro*MACRO_BITS +: MACRO_BITS]),
            .read_data    (read_word[macro*MACRO_BITS +: MACRO_BITS])
          );
        end

        // Read data registers beside the macros
        always_ff @(posedge capture_clk) begin
          captured_word <= read_word;
        end

        assign captured_data[tile][row][column] = captured_word;
      end
    end

    // A fill beat never targets the tile being read
    assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
      !(read_here && beat_valid && beat_buffer == tile[0]));
  end

endmodule
