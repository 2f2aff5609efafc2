// Read data pipeline to the north end, the skid buffer and the stream output register.
module dispatch_stream_output
  import crop_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // RELEASED BEATS
  input  logic                     beat_valid,
  input  logic                     beat_first,
  input  logic                     beat_last,
  input  logic                     beat_error,
  input  logic [1:0]               beat_level,
  input  logic [15:0]              beat_tag,
  input  logic [15:0]              beat_seq,
  input  logic [LEVELS*POS_BITS-1:0] bank_data,
  output logic                     room,

  // STREAM
  output logic                     out_valid,
  input  logic                     out_ready,
  output logic [127:0]             out_data,
  output logic                     out_last,
  output logic [RES_USER_BITS-1:0] out_user,

  output logic                     busy
);

  // Assertions are judged once a reset has been seen, since flops start at random
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // A read enabled in cycle t arrives here at the end of cycle t + 3. The room flag is high only
  // while the skid buffer is empty, so at most the four reads of cycles t - 3 to t can still land
  // in it after the output register stalls.
  localparam int SKID_DEPTH = 4;
  localparam int POINTER_BITS = $clog2(SKID_DEPTH);
  localparam int COUNT_BITS = POINTER_BITS + 1;
  localparam int DESCRIPTION_BITS = 3 + 2 + 32;
  localparam int ENTRY_BITS = RES_USER_BITS + 1 + 128;

  // GROUP STAGE
  // The north group (levels 0 and 1) and the south group (levels 2 and 3) each select their bank;
  // the south register is the extra stage on the way north.
  logic                        group_valid;
  logic [DESCRIPTION_BITS-1:0] group_description;
  logic                        near_valid;
  logic [DESCRIPTION_BITS-2:0] near_description;   // without the low level bit
  logic [POS_BITS-1:0]         north_data;
  logic [POS_BITS-1:0]         south_data;
  logic                        group_error;
  logic [1:0]                  group_level;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
      near_valid <= 1'b0;
    end else begin
      group_valid <= beat_valid;
      near_valid <= group_valid;
    end
  end

  dispatch_register #(
    .WIDTH (DESCRIPTION_BITS)
  ) u_group_description (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (beat_valid),
    .d       ({beat_first, beat_last, beat_error, beat_level, beat_tag, beat_seq}),
    .q       (group_description)
  );

  dispatch_register #(
    .WIDTH (DESCRIPTION_BITS - 1)
  ) u_near_description (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (group_valid),
    .d       ({group_description[DESCRIPTION_BITS-1:33], group_description[31:0]}),
    .q       (near_description)
  );

  assign group_error = group_description[34];
  assign group_level = group_description[33:32];

  dispatch_register #(
    .WIDTH (POS_BITS)
  ) u_north (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (group_valid & !group_error & !group_level[1]),
    .d       (group_level[0] ? bank_data[1*POS_BITS +: POS_BITS] : bank_data[0*POS_BITS +: POS_BITS]),
    .q       (north_data)
  );

  dispatch_register #(
    .WIDTH (POS_BITS)
  ) u_south (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (group_valid & !group_error & group_level[1]),
    .d       (group_level[0] ? bank_data[3*POS_BITS +: POS_BITS] : bank_data[2*POS_BITS +: POS_BITS]),
    .q       (south_data)
  );

  // ARRIVING BEAT
  logic                 near_first;
  logic                 near_last;
  logic                 near_error;
  logic                 near_south;
  logic [15:0]          near_tag;
  logic [15:0]          near_seq;
  logic [127:0]         near_data;
  logic [ENTRY_BITS-1:0] arriving;

  assign {near_first, near_last, near_error, near_south, near_tag, near_seq} = near_description;

  // An illegal box's beat carries zero data
  assign near_data = near_error ? '0 : (near_south ? south_data : north_data);
  assign arriving = {near_error, near_first, near_tag, near_seq, near_last, near_data};

  // SKID BUFFER
  logic [ENTRY_BITS-1:0]   skid [SKID_DEPTH];
  logic [POINTER_BITS-1:0] skid_write;
  logic [POINTER_BITS-1:0] skid_read;
  logic [COUNT_BITS-1:0]   skid_count;
  logic [COUNT_BITS-1:0]   skid_count_next;
  logic                    output_free;
  logic                    skid_push;
  logic                    skid_pop;
  logic                    output_load;

  assign output_free = !out_valid | out_ready;
  assign skid_pop = output_free & (skid_count != '0);
  assign skid_push = near_valid & !(output_free & (skid_count == '0));
  assign output_load = output_free & ((skid_count != '0) | near_valid);
  assign skid_count_next = skid_count + COUNT_BITS'(skid_push) - COUNT_BITS'(skid_pop);

  for (genvar i = 0; i < SKID_DEPTH; i++) begin : g_skid
    dispatch_register #(
      .WIDTH (ENTRY_BITS)
    ) u_entry (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (skid_push & (skid_write == POINTER_BITS'(i))),
      .d       (arriving),
      .q       (skid[i])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_write <= '0;
      skid_read <= '0;
      skid_count <= '0;
      room <= 1'b1;
      out_valid <= 1'b0;
    end else begin
      if (skid_push) begin
        skid_write <= skid_write + 1'b1;
      end
      if (skid_pop) begin
        skid_read <= skid_read + 1'b1;
      end
      skid_count <= skid_count_next;
      room <= skid_count_next == '0;
      if (output_free) begin
        out_valid <= (skid_count != '0) | near_valid;
      end
    end
  end

  // OUTPUT REGISTER
  logic [ENTRY_BITS-1:0] output_entry;

  assign output_entry = (skid_count != '0) ? skid[skid_read] : arriving;

  dispatch_register #(
    .WIDTH (ENTRY_BITS - 1)
  ) u_output (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (output_load),
    .d       ({output_entry[ENTRY_BITS-1:129], output_entry[127:0]}),
    .q       ({out_user, out_data})
  );

  // The last flag is a control output, so it has a defined value from reset on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_last <= 1'b0;
    end else if (output_load) begin
      out_last <= output_entry[128];
    end
  end

  assign busy = group_valid | near_valid | (skid_count != '0) | out_valid;

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(skid_push & !skid_pop & (skid_count == COUNT_BITS'(SKID_DEPTH))));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) room == (skid_count == '0));

endmodule
