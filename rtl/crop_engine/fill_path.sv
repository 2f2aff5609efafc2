// Fill port, tile framing, beat FIFO and the grant handshake with the dispatch partition.
module fill_path
  import crop_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // FILL PORT
  input  logic                      fill_valid,
  output logic                      fill_ready,
  input  logic [255:0]              fill_data,
  input  logic                      fill_last,
  input  logic [FILL_USER_BITS-1:0] fill_user,

  // ADMISSION
  output logic                      request_valid,  // a tile's first beat enters the FIFO
  output logic [FILL_USER_BITS-1:0] request_user,
  output logic [FILL_USER_BITS-1:1] tile_user,      // the last tile requested, without its first flag
  input  logic                      fill_grant,
  output logic                      grant,          // west-end copy of fill_grant

  // BEATS TOWARDS THE BROADCAST
  output logic                      beat_valid,
  output logic                      beat_first,
  output logic [1:0]                beat_level,
  output logic                      beat_buffer,
  output logic [2*POS_BITS-1:0]     beat_data,

  output logic                      error_event,    // one cycle per framing error
  output logic                      busy
);

  // Assertions are judged once a reset has been seen, since flops start at random
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  localparam int DEPTH = 16;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int BEAT_BITS = $clog2(TILE_BEATS);
  localparam int ENTRY_BITS = 2 * POS_BITS + 4;

  // A beat still in the port register and one accepted at this edge both need room.
  localparam int READY_LIMIT = DEPTH - 2;

  logic                      beat_accept;
  logic                      port_valid;
  logic [255:0]              port_data;
  logic                      port_last;
  logic [FILL_USER_BITS-1:0] port_user;
  logic                      port_first;

  logic                      tile_open;
  logic [BEAT_BITS-1:0]      beat_count;
  logic [BEAT_BITS-1:0]      beat_index;
  logic                      tile_start;
  logic                      beat_keep;
  logic                      beat_error;
  logic [1:0]                target_level;
  logic                      target_buffer;

  logic [ENTRY_BITS-1:0]     entry [DEPTH];
  logic [ENTRY_BITS-1:0]     write_entry;
  logic [ENTRY_BITS-1:0]     head_entry;
  logic [POINTER_BITS-1:0]   write_pointer;
  logic [POINTER_BITS-1:0]   read_pointer;
  logic [COUNT_BITS-1:0]     count;
  logic [COUNT_BITS-1:0]     count_next;
  logic                      head_valid;
  logic                      head_first;
  logic                      grant_token;
  logic                      grant_spine;    // beside the dispatch partition
  logic                      grant_available;
  logic                      pop;

  // PORT REGISTERS
  assign beat_accept = fill_valid & fill_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= beat_accept;
    end
  end

  gated_register #(
    .WIDTH (256 + 1 + FILL_USER_BITS)
  ) u_port (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (beat_accept),
    .d       ({fill_data, fill_last, fill_user}),
    .q       ({port_data, port_last, port_user})
  );

  assign port_first = port_user[0];

  // TILE FRAMING
  // Beats outside a tile are dropped until a first beat opens one.
  assign tile_start = port_valid & !tile_open & port_first;
  assign beat_keep = port_valid & (tile_open | port_first);
  assign beat_index = tile_open ? beat_count : '0;
  assign beat_error = beat_keep & ((tile_open & port_first) | (port_last != (beat_index == BEAT_BITS'(TILE_BEATS - 1))));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_open <= 1'b0;
      beat_count <= '0;
      error_event <= 1'b0;
    end else begin
      if (beat_keep) begin
        tile_open <= beat_index != BEAT_BITS'(TILE_BEATS - 1);
        beat_count <= beat_index + 1'b1;
      end
      error_event <= beat_error;
    end
  end

  gated_register #(
    .WIDTH (FILL_USER_BITS - 1)
  ) u_tile_user (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (tile_start),
    .d       (port_user[FILL_USER_BITS-1:1]),
    .q       (tile_user)
  );

  assign target_level = tile_start ? port_user[2:1] : tile_user[2:1];
  assign target_buffer = tile_start ? port_user[3] : tile_user[3];

  assign request_valid = tile_start;
  assign request_user = port_user;

  // BEAT FIFO
  assign write_entry = {tile_start, target_level, target_buffer, port_data[128 +: POS_BITS], port_data[0 +: POS_BITS]};

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    gated_register #(
      .WIDTH (ENTRY_BITS)
    ) u_entry (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (beat_keep & (write_pointer == POINTER_BITS'(i))),
      .d       (write_entry),
      .q       (entry[i])
    );
  end

  assign head_entry = entry[read_pointer];
  assign head_valid = count != '0;
  assign head_first = head_entry[ENTRY_BITS-1];

  // GRANT HANDSHAKE
  // A tile's first beat leaves only with a grant; the rest of the tile follows at one beat a cycle.
  // The grant crosses the die in two register stages: one stage left a 500 um path into fill_ready
  // 9 ps short at sign-off, and the FIFO covers the extra cycle of the round trip.
  assign grant_available = grant_token | grant;
  assign pop = head_valid & (!head_first | grant_available);
  assign count_next = count + COUNT_BITS'(beat_keep) - COUNT_BITS'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      fill_ready <= 1'b0;
      grant_spine <= 1'b0;
      grant <= 1'b0;
      grant_token <= 1'b0;
    end else begin
      if (beat_keep) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count_next;
      fill_ready <= (count_next <= COUNT_BITS'(READY_LIMIT));
      grant_spine <= fill_grant;
      grant <= grant_spine;
      grant_token <= grant_available & !(pop & head_first);
    end
  end

  // FIFO OUTPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= pop;
    end
  end

  gated_register #(
    .WIDTH (ENTRY_BITS)
  ) u_output (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (pop),
    .d       (head_entry),
    .q       ({beat_first, beat_level, beat_buffer, beat_data})
  );

  assign busy = port_valid | head_valid | beat_valid | grant_spine;

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(beat_keep & count == COUNT_BITS'(DEPTH)));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(grant & grant_token));

endmodule
