// One level's reorder bank: five box slots of 49 words in two 256 x 64 macros, written and read in order.
module dispatch_reorder_bank
  import crop_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // LANDING
  input  logic                word_valid,
  input  logic [POS_BITS-1:0] word_data,
  output logic                word_take,

  // RELEASE
  input  logic                read,        // the release reads this bank this cycle
  input  logic                start,       // the read is a packet's first word
  input  logic                reading,     // registered: the release is in a packet of this bank
  input  logic                next,        // registered: the release is between packets and its head is this bank's box
  output logic                ready,       // a complete slot waits for release
  output logic [POS_BITS-1:0] read_data,   // registered beside the macros

  output logic                busy
);

  // Assertions are judged once a reset has been seen, since flops start at random
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  localparam int SLOTS = 5;
  localparam int WORDS = SLOTS * BIN_COUNT;
  localparam int ADDRESS_BITS = 8;
  localparam int WORD_COUNT_BITS = $clog2(BIN_COUNT);
  localparam int SLOT_COUNT_BITS = $clog2(SLOTS + 1);

  // POINTERS
  // Slots are filled and released in order, so both pointers simply run round the 245 words.
  logic [ADDRESS_BITS-1:0]    write_address;
  logic [ADDRESS_BITS-1:0]    read_address;
  logic [WORD_COUNT_BITS-1:0] slot_words;
  logic [SLOT_COUNT_BITS-1:0] complete;
  logic                       slot_complete;
  logic [SLOT_COUNT_BITS-1:0] complete_next;

  // The release read has priority over the landing word
  assign word_take = word_valid & !read;
  assign slot_complete = word_take & (slot_words == WORD_COUNT_BITS'(BIN_COUNT - 1));
  assign complete_next = complete + SLOT_COUNT_BITS'(slot_complete) - SLOT_COUNT_BITS'(start);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address <= '0;
      read_address <= '0;
      slot_words <= '0;
      complete <= '0;
      ready <= 1'b0;
    end else begin
      if (word_take) begin
        write_address <= (write_address == ADDRESS_BITS'(WORDS - 1)) ? '0 : write_address + 1'b1;
        slot_words <= slot_complete ? '0 : slot_words + 1'b1;
      end
      if (read) begin
        read_address <= (read_address == ADDRESS_BITS'(WORDS - 1)) ? '0 : read_address + 1'b1;
      end
      complete <= complete_next;
      ready <= complete_next != '0;
    end
  end

  // MACROS
  // The macros' clock gate opens from registered state that covers every access:
  // a landing write needs a waiting word (word_valid), a packet's first read a
  // complete slot (ready) while the release is between packets with this bank's
  // box at its head (next), and reads 2 to 49 the release's packet of this bank
  // (reading), since the slot has left the complete count by then.
  logic [POS_BITS-1:0] macro_data;
  logic                clock_enable;

  assign clock_enable = word_valid | (ready & next) | reading;

  for (genvar m = 0; m < MACROS_PER_BANK; m++) begin : g_macro
    sram_256x64 u_words (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .clock_enable (clock_enable),
      .enable       (read | word_take),
      .write        (word_take),
      .address      (read ? read_address : write_address),
      .write_data   (word_data[64*m +: 64]),
      .read_data    (macro_data[64*m +: 64])
    );
  end

  // READ REGISTER
  logic read_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read;
    end
  end

  dispatch_register #(
    .WIDTH (POS_BITS)
  ) u_read (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (read_pending),
    .d       (macro_data),
    .q       (read_data)
  );

  assign busy = word_valid | (complete != '0) | read_pending;

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(read & word_take));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) start |-> read && ready && next);
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) read & !start |-> reading);
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(slot_complete & (complete == SLOT_COUNT_BITS'(SLOTS))));

endmodule
