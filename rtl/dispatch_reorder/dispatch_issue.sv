// Box commands towards the slices: local coordinates, command registers and one credit per slice.
module dispatch_issue
  import crop_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // CREDITS
  input  logic [LEVELS-1:0]            claim,
  input  logic [LEVELS-1:0]            slice_taken,
  output logic [LEVELS-1:0]            slice_free,

  // BOXES
  input  logic                         bypass_valid,
  input  logic [1:0]                   bypass_level,
  input  logic                         bypass_buffer,
  input  logic [19:0]                  bypass_position,  // low five bits of each integer part
  input  logic [4*FRAC-1:0]            bypass_fraction,
  input  logic                         fetch_valid,
  input  logic [1:0]                   fetch_level,
  input  logic                         fetch_buffer,
  input  logic [19:0]                  fetch_position,
  input  logic [4*FRAC-1:0]            fetch_fraction,

  // TILE ORIGINS, LOW FIVE BITS
  input  logic [5*BUFFERS-1:0]         origin_x,
  input  logic [5*BUFFERS-1:0]         origin_y,

  // SLICES
  output logic [LEVELS-1:0]            box_valid,
  output logic [LEVELS*BOX_CMD_BITS-1:0] box_data,

  output logic                         busy
);

  // Assertions are judged once a reset has been seen, since flops start at random
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // LOCAL COORDINATES
  // Containment keeps each integer part within 31 of the origin, so five bits of difference are exact.
  function automatic logic [BOX_CMD_BITS-1:0] command(
    input logic [19:0]       position,
    input logic [4*FRAC-1:0] fraction,
    input logic              buffer,
    input logic [4:0]        tile_x,
    input logic [4:0]        tile_y
  );
    logic [BOX_CMD_BITS-1:0] result;
    result[BOX_CMD_BITS-1] = buffer;
    for (int c = 0; c < 4; c++) begin
      logic [4:0] offset;
      offset = position[5*c +: 5] - ((c % 2 == 0) ? tile_x : tile_y);
      result[LOCAL_BITS*c +: LOCAL_BITS] = {offset, fraction[FRAC*c +: FRAC]};
    end
    return result;
  endfunction

  logic [2:0]              bypass_index;
  logic [2:0]              fetch_index;
  logic [BOX_CMD_BITS-1:0] bypass_command;
  logic [BOX_CMD_BITS-1:0] fetch_command;

  assign bypass_index = {bypass_level, bypass_buffer};
  assign fetch_index = {fetch_level, fetch_buffer};
  assign bypass_command = command(bypass_position, bypass_fraction, bypass_buffer,
                                  origin_x[5*bypass_index +: 5], origin_y[5*bypass_index +: 5]);
  assign fetch_command = command(fetch_position, fetch_fraction, fetch_buffer,
                                 origin_x[5*fetch_index +: 5], origin_y[5*fetch_index +: 5]);

  // COMMAND REGISTERS
  for (genvar k = 0; k < LEVELS; k++) begin : g_slice
    logic from_bypass;
    logic from_fetch;

    assign from_bypass = bypass_valid & (bypass_level == 2'(k));
    assign from_fetch = fetch_valid & (fetch_level == 2'(k));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        box_valid[k] <= 1'b0;
        slice_free[k] <= 1'b1;
      end else begin
        box_valid[k] <= from_bypass | from_fetch;
        if (claim[k]) begin
          slice_free[k] <= 1'b0;
        end else if (slice_taken[k]) begin
          slice_free[k] <= 1'b1;
        end
      end
    end

    dispatch_register #(
      .WIDTH (BOX_CMD_BITS)
    ) u_command (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (from_bypass | from_fetch),
      .d       (from_bypass ? bypass_command : fetch_command),
      .q       (box_data[BOX_CMD_BITS*k +: BOX_CMD_BITS])
    );

    // CHECKS
    assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(from_bypass & from_fetch));
    assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(claim[k] & !slice_free[k]));
    assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(slice_taken[k] & slice_free[k]));
  end

  assign busy = box_valid != '0;

endmodule
