// Two-entry register slice between the dispatch partition's stream and the result port.
module stream_port
  import crop_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // DISPATCH PARTITION
  input  logic                     out_valid,
  output logic                     out_ready,
  input  logic [127:0]             out_data,
  input  logic                     out_last,
  input  logic [RES_USER_BITS-1:0] out_user,

  // RESULT STREAM PORT
  output logic                     res_tvalid,
  input  logic                     res_tready,
  output logic [127:0]             res_tdata,
  output logic                     res_tlast,
  output logic [RES_USER_BITS-1:0] res_tuser,

  output logic                     packet_event,  // a last beat was taken by the consumer
  output logic                     illegal_event, // the taken packet was an illegal box
  output logic                     busy
);

  // Assertions are judged once a reset has been seen, since flops start at random
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  localparam int SLOT_BITS = 128 + RES_USER_BITS;

  logic                 in_take;
  logic                 main_free;
  logic                 main_load;
  logic                 skid_valid;
  logic                 skid_last;
  logic [SLOT_BITS-1:0] skid_slot;
  logic [SLOT_BITS-1:0] in_slot;

  assign in_take = out_valid & out_ready;
  assign in_slot = {out_user, out_data};

  // SLICE CONTROL
  // The main entry drives the port; the skid entry catches the beat that arrives while it stalls.
  assign main_free = !res_tvalid | res_tready;
  assign main_load = main_free & (skid_valid | in_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_tvalid <= 1'b0;
      res_tlast <= 1'b0;
      skid_valid <= 1'b0;
      out_ready <= 1'b0;
    end else begin
      if (main_free) begin
        res_tvalid <= skid_valid | in_take;
        skid_valid <= 1'b0;
        out_ready <= 1'b1;
      end else begin
        skid_valid <= skid_valid | in_take;
        out_ready <= !(skid_valid | in_take);
      end
      if (main_load) begin
        res_tlast <= skid_valid ? skid_last : out_last;
      end
    end
  end

  // SLICE ENTRIES
  always_ff @(posedge clk) begin
    if (in_take) begin
      skid_last <= out_last;
    end
  end

  gated_register #(
    .WIDTH (SLOT_BITS)
  ) u_skid (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (in_take),
    .d       (in_slot),
    .q       (skid_slot)
  );

  // The main entry's clock gate opens on a beat to load, whether or not the port stalls, so
  // that res_tready reaches no clock gate enable: a stalled entry reloads its own value.
  logic                 main_gate;
  logic [SLOT_BITS-1:0] main_next;

  assign main_gate = skid_valid | in_take;
  assign main_next = !main_free ? {res_tuser, res_tdata} : skid_valid ? skid_slot : in_slot;

  gated_register #(
    .WIDTH (SLOT_BITS)
  ) u_main (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (main_gate),
    .d       (main_next),
    .q       ({res_tuser, res_tdata})
  );

  // CONSUMER EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_event <= 1'b0;
      illegal_event <= 1'b0;
    end else begin
      packet_event <= res_tvalid & res_tready & res_tlast;
      illegal_event <= res_tvalid & res_tready & res_tlast & res_tuser[RES_USER_BITS-1];
    end
  end

  assign busy = res_tvalid | skid_valid;

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(in_take & skid_valid));

endmodule
