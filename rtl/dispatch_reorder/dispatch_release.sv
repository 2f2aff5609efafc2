// Release of packets in arrival order: the one-cycle decision, the bank reads and the reorder slots.
module dispatch_release
  import crop_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // ARRIVAL ORDER
  input  logic               head_valid,
  input  logic               head_error,
  input  logic [1:0]         head_level,
  input  logic [15:0]        head_tag,
  input  logic [15:0]        head_seq,
  output logic               pop,

  // BANKS
  input  logic [LEVELS-1:0]  bank_ready,
  output logic [LEVELS-1:0]  bank_read,
  output logic [LEVELS-1:0]  bank_start,
  output logic [LEVELS-1:0]  bank_reading,  // registered: a packet of this level is being read
  output logic [LEVELS-1:0]  bank_next,     // registered: no packet is read and the head is this level's box

  // SLOTS
  input  logic [LEVELS-1:0]  claim,
  output logic [LEVELS-1:0]  slot_free,
  output logic               error_released,   // an illegal box's packet left, its credit returns

  // OUTPUT STAGE
  input  logic               room,
  output logic               beat_valid,
  output logic               beat_first,
  output logic               beat_last,
  output logic               beat_error,
  output logic [1:0]         beat_level,
  output logic [15:0]        beat_tag,
  output logic [15:0]        beat_seq,

  output logic               busy
);

  // Assertions are judged once a reset has been seen, since flops start at random
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  localparam int SLOTS = 5;
  localparam int REMAINING_BITS = $clog2(BIN_COUNT);
  localparam int SLOT_COUNT_BITS = $clog2(SLOTS + 1);

  // DECISION
  // One cycle from the registered head, bank state and room flag to the bank's read enable.
  // The current packet's last read and the next packet's first read fall in consecutive cycles.
  logic                      active;
  logic [1:0]                level;
  logic [REMAINING_BITS-1:0] remaining;
  logic [15:0]               tag;
  logic [15:0]               seq;
  logic                      head_ready;
  logic                      start;
  logic                      continue_read;
  logic                      last_read;

  assign head_ready = head_valid & (head_error | bank_ready[head_level]);
  assign start = !active & room & head_ready;
  assign continue_read = active & room;
  assign last_read = continue_read & (remaining == REMAINING_BITS'(1));
  assign pop = start;

  for (genvar l = 0; l < LEVELS; l++) begin : g_bank
    assign bank_start[l] = start & !head_error & (head_level == 2'(l));
    assign bank_read[l] = bank_start[l] | (continue_read & (level == 2'(l)));
    assign bank_reading[l] = active & (level == 2'(l));
    assign bank_next[l] = !active & head_valid & !head_error & (head_level == 2'(l));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      remaining <= '0;
    end else if (start) begin
      active <= !head_error;
      remaining <= REMAINING_BITS'(BIN_COUNT - 1);
    end else if (continue_read) begin
      active <= !last_read;
      remaining <= remaining - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      level <= head_level;
      tag <= head_tag;
      seq <= head_seq;
    end
  end

  // BEAT DESCRIPTION
  logic beat_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= start | continue_read;
    end
  end

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (start | continue_read),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_first <= start;
    beat_last <= start ? head_error : last_read;
    beat_error <= start & head_error;
    beat_level <= start ? head_level : level;
    beat_tag <= start ? head_tag : tag;
    beat_seq <= start ? head_seq : seq;
  end

  // REORDER SLOTS
  // A slot is taken when its box is issued and returns with the packet's last read.
  logic [SLOT_COUNT_BITS-1:0] slots [LEVELS];
  logic [LEVELS-1:0]          slot_return;

  for (genvar l = 0; l < LEVELS; l++) begin : g_slot
    logic [SLOT_COUNT_BITS-1:0] slots_next;

    assign slot_return[l] = last_read & (level == 2'(l));
    assign slots_next = slots[l] - SLOT_COUNT_BITS'(claim[l]) + SLOT_COUNT_BITS'(slot_return[l]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slots[l] <= SLOT_COUNT_BITS'(SLOTS);
        slot_free[l] <= 1'b1;
      end else begin
        slots[l] <= slots_next;
        slot_free[l] <= slots_next != '0;
      end
    end

    assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(claim[l] & (slots[l] == '0)));
    assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(slot_return[l] & (slots[l] == SLOT_COUNT_BITS'(SLOTS))));
  end

  assign error_released = start & head_error;

  logic slots_taken;

  always_comb begin
    slots_taken = 1'b0;
    for (int l = 0; l < LEVELS; l++) begin
      slots_taken = slots_taken | (slots[l] != SLOT_COUNT_BITS'(SLOTS));
    end
  end

  assign busy = active | beat_valid | slots_taken | head_valid;

  // CHECKS
  // The decision is made in the cycle its inputs allow it, with no wait for the consumer
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) (!active & room & head_ready) |-> start);
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) (last_read & head_ready) |=> (start | !room));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) (bank_read & (bank_read - 1'b1)) == '0);

endmodule
