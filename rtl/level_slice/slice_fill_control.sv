// Fill port registers, beat count and tile completion.
module slice_fill_control
  import crop_pkg::*;
#(
  localparam int BEAT_BITS = $clog2(TILE_BEATS)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  fill_valid,
  input  logic                  fill_first,
  input  logic                  fill_buffer,
  input  logic [2*POS_BITS-1:0] fill_data,
  output logic                  beat_valid,
  output logic                  beat_buffer,
  output logic [BEAT_BITS-1:0]  beat_index,
  output logic [2*POS_BITS-1:0] beat_data,
  output logic                  fill_done
);

  localparam logic [BEAT_BITS-1:0] LAST_BEAT = BEAT_BITS'(TILE_BEATS - 1);

  // PORT REGISTERS
  logic beat_first;
  logic beat_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= fill_valid;
    end
  end

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (fill_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_first <= fill_first;
    beat_buffer <= fill_buffer;
    beat_data <= fill_data;
  end

  // BEAT COUNT
  logic [BEAT_BITS-1:0] beat_count;

  assign beat_index = beat_first ? '0 : beat_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
    end else if (beat_valid) begin
      beat_count <= beat_index + 1'b1;
    end
  end

  // TILE DONE
  // The last beat sits in the macro input registers for one cycle, so fill_done follows a cycle later
  logic last_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_write <= 1'b0;
      fill_done <= 1'b0;
    end else begin
      last_write <= beat_valid && beat_index == LAST_BEAT;
      fill_done <= last_write;
    end
  end

endmodule
