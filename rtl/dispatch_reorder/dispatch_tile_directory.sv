// Owner of the eight tile buffers: state, tag, origin, references and the fill grant.
module dispatch_tile_directory
  import crop_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // FILL REQUESTS
  input  logic                      request_valid,
  input  logic [FILL_USER_BITS-1:1] request_user,   // fill_user without its first flag
  output logic                      fill_grant,      // one cycle per grant
  output logic                      fill_held,       // the oldest request waits

  // BINDING
  input  logic [BUFFERS-1:0]        tile_close,
  input  logic [BUFFERS-1:0]        take,            // a box bound to the buffer this cycle
  input  logic [LEVELS-1:0]         retry_bind,      // the oldest unbound box of the level bound
  input  logic [6*LEVELS-1:0]       unbound_count,
  output logic [2*BUFFERS-1:0]      state,
  output logic [16*BUFFERS-1:0]     tag,
  output logic [16*BUFFERS-1:0]     origin_x,
  output logic [16*BUFFERS-1:0]     origin_y,
  output logic [17*BUFFERS-1:0]     end_x,
  output logic [17*BUFFERS-1:0]     end_y,
  output logic [BUFFERS-1:0]        block_new,       // no binding for a box younger than every request
  output logic [BUFFERS-1:0]        block_waiting,   // no binding for the oldest unbound box of the level

  // SLICE EVENTS
  input  logic [LEVELS-1:0]         read_done,
  input  logic [LEVELS-1:0]         read_buffer,
  input  logic [LEVELS-1:0]         fill_done,
  output logic [6*BUFFERS-1:0]      refs
);

  // Assertions are judged once a reset has been seen, since flops start at random
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  localparam logic [1:0] EMPTY = 2'd0;
  localparam logic [1:0] LOADING = 2'd1;
  localparam logic [1:0] RESIDENT = 2'd2;
  localparam int REQUESTS = 2;

  // REQUEST FIFO
  // Each request counts the unbound boxes of its level that are older than it, so those may
  // still bind to the old tile while the request waits.
  logic        request_held [REQUESTS];
  logic [2:0]  request_buffer [REQUESTS];
  logic [15:0] request_tag [REQUESTS];
  logic [15:0] request_x [REQUESTS];
  logic [15:0] request_y [REQUESTS];
  logic [16:0] request_x_end [REQUESTS];
  logic [16:0] request_y_end [REQUESTS];
  logic [5:0]  request_older [REQUESTS];
  logic        write_pointer;
  logic        read_pointer;
  logic [1:0]  request_count;

  logic [2:0]  incoming_buffer;
  logic [1:0]  incoming_level;
  logic [5:0]  incoming_older;

  assign incoming_level = request_user[2:1];
  assign incoming_buffer = {request_user[2:1], request_user[3]};
  assign incoming_older = unbound_count[6*incoming_level +: 6] - 6'(retry_bind[incoming_level]);

  // GRANT
  logic [2:0]         grant_buffer;
  logic               grant_now;
  logic [BUFFERS-1:0] take_pending;

  assign grant_buffer = request_buffer[read_pointer];
  assign grant_now = request_held[read_pointer]
                   & (refs[6*grant_buffer +: 6] == '0)
                   & !take_pending[grant_buffer]
                   & (state[2*grant_buffer +: 2] != LOADING);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      request_count <= '0;
      for (int e = 0; e < REQUESTS; e++) begin
        request_held[e] <= 1'b0;
      end
    end else begin
      if (request_valid) begin
        request_held[write_pointer] <= 1'b1;
        write_pointer <= !write_pointer;
      end
      if (grant_now) begin
        request_held[read_pointer] <= 1'b0;
        read_pointer <= !read_pointer;
      end
      request_count <= request_count + 2'(request_valid) - 2'(grant_now);
    end
  end

  for (genvar e = 0; e < REQUESTS; e++) begin : g_request
    logic push;

    assign push = request_valid & (write_pointer == 1'(e));

    dispatch_register #(
      .WIDTH (3 + 3 * 16 + 2 * 17)
    ) u_fields (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (push),
      .d       ({incoming_buffer, request_user[19:4], request_user[35:20], request_user[51:36],
                 {1'b0, request_user[35:20]} + 17'd31, {1'b0, request_user[51:36]} + 17'd31}),
      .q       ({request_buffer[e], request_tag[e], request_x[e], request_y[e], request_x_end[e], request_y_end[e]})
    );

    always_ff @(posedge clk) begin
      if (push) begin
        request_older[e] <= incoming_older;
      end else if (retry_bind[request_buffer[e][2:1]] & (request_older[e] != '0)) begin
        request_older[e] <= request_older[e] - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_grant <= 1'b0;
      fill_held <= 1'b0;
    end else begin
      fill_grant <= grant_now;
      fill_held <= request_held[read_pointer] & !grant_now;
    end
  end

  // BINDING BLOCKS
  always_comb begin
    block_new = tile_close;
    block_waiting = tile_close;
    for (int e = 0; e < REQUESTS; e++) begin
      for (int b = 0; b < BUFFERS; b++) begin
        if (request_held[e] & (request_buffer[e] == 3'(b))) begin
          block_new[b] = 1'b1;
          if (request_older[e] == '0) begin
            block_waiting[b] = 1'b1;
          end
        end
      end
    end
    if (grant_now) begin
      block_waiting[grant_buffer] = 1'b1;
    end
  end

  // BUFFER STATE
  logic [LEVELS-1:0] first_loading;   // the level's buffer granted first while both load
  logic [BUFFERS-1:0] loading;
  logic [BUFFERS-1:0] done;
  logic [BUFFERS-1:0] granted;
  logic [BUFFERS-1:0] release_now;

  for (genvar b = 0; b < BUFFERS; b++) begin : g_events
    assign loading[b] = state[2*b +: 2] == LOADING;
    assign granted[b] = grant_now & (grant_buffer == 3'(b));
    assign release_now[b] = read_done[b/2] & (read_buffer[b/2] == 1'(b%2));
  end

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    logic both_loading;
    logic done_buffer;

    assign both_loading = loading[2*l] & loading[2*l+1];
    assign done_buffer = both_loading ? first_loading[l] : loading[2*l+1];
    assign done[2*l] = fill_done[l] & !done_buffer & loading[2*l];
    assign done[2*l+1] = fill_done[l] & done_buffer & loading[2*l+1];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        first_loading[l] <= 1'b0;
      end else if (granted[2*l] | granted[2*l+1]) begin
        first_loading[l] <= granted[2*l+1] ? !(loading[2*l] & !done[2*l]) : (loading[2*l+1] & !done[2*l+1]);
      end else if (done[2*l] | done[2*l+1]) begin
        first_loading[l] <= done[2*l];
      end
    end
  end

  for (genvar b = 0; b < BUFFERS; b++) begin : g_buffer
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state[2*b +: 2] <= EMPTY;
        refs[6*b +: 6] <= '0;
        take_pending[b] <= 1'b0;
      end else begin
        if (granted[b]) begin
          state[2*b +: 2] <= LOADING;
        end else if (done[b]) begin
          state[2*b +: 2] <= RESIDENT;
        end
        // A take is counted a cycle late, and the grant checks the pending take as well
        take_pending[b] <= take[b];
        refs[6*b +: 6] <= refs[6*b +: 6] + 6'(take_pending[b]) - 6'(release_now[b]);
      end
    end

    dispatch_register #(
      .WIDTH (3 * 16 + 2 * 17)
    ) u_tile (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (granted[b]),
      .d       ({request_tag[read_pointer], request_x[read_pointer], request_y[read_pointer],
                 request_x_end[read_pointer], request_y_end[read_pointer]}),
      .q       ({tag[16*b +: 16], origin_x[16*b +: 16], origin_y[16*b +: 16], end_x[17*b +: 17], end_y[17*b +: 17]})
    );
  end

  // CHECKS
  for (genvar b = 0; b < BUFFERS; b++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
      !(release_now[b] & !take_pending[b] & (refs[6*b +: 6] == '0)));
    assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
      !(take_pending[b] & !release_now[b] & (refs[6*b +: 6] == '1)));
    assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(take[b] & granted[b]));
  end

  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(request_valid & (request_count == 2'(REQUESTS))));

  for (genvar l = 0; l < LEVELS; l++) begin : g_check_done
    assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) fill_done[l] |-> (loading[2*l] | loading[2*l+1]));
  end

endmodule
