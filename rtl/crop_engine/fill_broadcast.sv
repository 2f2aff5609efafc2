// Fill beats along the spine, with a gated branch register at each slice.
module fill_broadcast
  import crop_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic                            beat_valid,
  input  logic                            beat_first,
  input  logic [1:0]                      beat_level,
  input  logic                            beat_buffer,
  input  logic [2*POS_BITS-1:0]           beat_data,

  output logic [LEVELS-1:0]               slice_fill_valid,
  output logic [LEVELS-1:0]               slice_fill_first,
  output logic [LEVELS-1:0]               slice_fill_buffer,
  output logic [LEVELS*2*POS_BITS-1:0]    slice_fill_data,

  output logic                            busy
);

  localparam int BEAT_BITS = 2 * POS_BITS + 4;

  logic [BEAT_BITS-1:0] west_beat;
  logic                 east_valid;
  logic [BEAT_BITS-1:0] east_beat;

  assign west_beat = {beat_first, beat_level, beat_buffer, beat_data};

  // SPINE STAGE
  // Slices 0 and 2 branch off before this stage, slices 1 and 3 after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_valid <= 1'b0;
    end else begin
      east_valid <= beat_valid;
    end
  end

  gated_register #(
    .WIDTH (BEAT_BITS)
  ) u_east (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (beat_valid),
    .d       (west_beat),
    .q       (east_beat)
  );

  // SLICE BRANCHES
  for (genvar k = 0; k < LEVELS; k++) begin : g_branch
    logic                  source_valid;
    logic [BEAT_BITS-1:0]  source_beat;
    logic                  load;

    assign source_valid = (k % 2 == 0) ? beat_valid : east_valid;
    assign source_beat = (k % 2 == 0) ? west_beat : east_beat;
    assign load = source_valid & (source_beat[BEAT_BITS-2 -: 2] == 2'(k));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slice_fill_valid[k] <= 1'b0;
      end else begin
        slice_fill_valid[k] <= load;
      end
    end

    gated_register #(
      .WIDTH (2 * POS_BITS + 2)
    ) u_branch (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (load),
      .d       ({source_beat[BEAT_BITS-1], source_beat[2*POS_BITS +: 1], source_beat[0 +: 2*POS_BITS]}),
      .q       ({slice_fill_first[k], slice_fill_buffer[k], slice_fill_data[k*2*POS_BITS +: 2*POS_BITS]})
    );
  end

  assign busy = east_valid | (slice_fill_valid != '0);

endmodule
