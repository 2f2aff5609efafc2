// Tile binding, the shared box queue with its level lists, and the choice of the next box to issue.
module dispatch_box_queue
  import crop_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // ASSIGNED BOX
  input  logic                     box_valid,        // a legal box at binding
  input  logic [1:0]               box_level,
  input  logic [15:0]              box_tag,
  input  logic [63:0]              box_whole,
  input  logic [4*FRAC-1:0]        box_fraction,

  // TILE DIRECTORY
  input  logic [2*BUFFERS-1:0]     state,
  input  logic [16*BUFFERS-1:0]    tag,
  input  logic [16*BUFFERS-1:0]    origin_x,
  input  logic [16*BUFFERS-1:0]    origin_y,
  input  logic [17*BUFFERS-1:0]    end_x,
  input  logic [17*BUFFERS-1:0]    end_y,
  input  logic [BUFFERS-1:0]       block_new,
  input  logic [BUFFERS-1:0]       block_waiting,
  output logic [BUFFERS-1:0]       take,
  output logic [LEVELS-1:0]        retry_bind,
  output logic [6*LEVELS-1:0]      unbound_count,

  // ISSUE
  input  logic [LEVELS-1:0]        slice_free,
  input  logic [LEVELS-1:0]        slot_free,
  output logic [LEVELS-1:0]        claim,            // a box of the level is issued this cycle
  output logic                     bypass_valid,
  output logic [1:0]               bypass_level,
  output logic                     bypass_buffer,
  output logic [19:0]              bypass_position,  // low five bits of each integer part
  output logic [4*FRAC-1:0]        bypass_fraction,
  output logic                     fetch_valid,
  output logic [1:0]               fetch_level,
  output logic                     fetch_buffer,
  output logic [19:0]              fetch_position,
  output logic [4*FRAC-1:0]        fetch_fraction,
  output logic [1:0]               credit_return,

  output logic                     busy
);

  // Assertions are judged once a reset has been seen, since flops start at random
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  localparam logic [1:0] RESIDENT = 2'd2;
  localparam int ENTRY_BITS = $clog2(QUEUE_ENTRIES);
  localparam int COUNT_BITS = ENTRY_BITS + 1;
  localparam int DATA_BITS = 64 + 4 * FRAC + 16;
  localparam int MACRO_BITS = 46;
  localparam int WORD_BITS = 3 * MACRO_BITS;
  localparam int REQUESTERS = 2 * LEVELS;

  // DIRECTORY FIELDS
  logic [1:0]  buffer_state [BUFFERS];
  logic [15:0] buffer_tag [BUFFERS];
  logic [15:0] buffer_x [BUFFERS];
  logic [15:0] buffer_y [BUFFERS];
  logic [16:0] buffer_x_end [BUFFERS];
  logic [16:0] buffer_y_end [BUFFERS];

  for (genvar b = 0; b < BUFFERS; b++) begin : g_buffer
    assign buffer_state[b] = state[2*b +: 2];
    assign buffer_tag[b] = tag[16*b +: 16];
    assign buffer_x[b] = origin_x[16*b +: 16];
    assign buffer_y[b] = origin_y[16*b +: 16];
    assign buffer_x_end[b] = end_x[17*b +: 17];
    assign buffer_y_end[b] = end_y[17*b +: 17];
  end

  // QUEUE STATE
  logic [QUEUE_ENTRIES-1:0] free;
  logic [ENTRY_BITS-1:0]    next_entry [QUEUE_ENTRIES];
  logic [QUEUE_ENTRIES-1:0] entry_bound;
  logic [QUEUE_ENTRIES-1:0] entry_buffer;
  logic [ENTRY_BITS-1:0]    head [LEVELS];
  logic [ENTRY_BITS-1:0]    tail [LEVELS];
  logic [COUNT_BITS-1:0]    count [LEVELS];
  logic [COUNT_BITS-1:0]    unbound [LEVELS];

  for (genvar l = 0; l < LEVELS; l++) begin : g_unbound
    assign unbound_count[6*l +: 6] = 6'(unbound[l]);
  end

  // BINDING AT ASSIGNMENT
  logic [1:0] box_match;
  logic [1:0] box_resident;
  logic       box_x1_partial;
  logic       box_y1_partial;
  logic       box_pick;
  logic       assign_bind;
  logic       bypass;
  logic       enqueue;
  logic       enqueue_unbound;

  assign box_x1_partial = box_fraction[2*FRAC +: FRAC] != '0;
  assign box_y1_partial = box_fraction[3*FRAC +: FRAC] != '0;

  // The box is compared with all eight buffers, and its level selects two of the results afterwards
  logic [BUFFERS-1:0] box_match_all;

  for (genvar b = 0; b < BUFFERS; b++) begin : g_box_match
    dispatch_tile_match u_match (
      .state          (buffer_state[b]),
      .blocked        (block_new[b]),
      .tile_tag       (buffer_tag[b]),
      .tile_x         (buffer_x[b]),
      .tile_y         (buffer_y[b]),
      .tile_x_end     (buffer_x_end[b]),
      .tile_y_end     (buffer_y_end[b]),
      .box_tag        (box_tag),
      .box_x0         (box_whole[15:0]),
      .box_y0         (box_whole[31:16]),
      .box_x1         (box_whole[47:32]),
      .box_y1         (box_whole[63:48]),
      .box_x1_partial (box_x1_partial),
      .box_y1_partial (box_y1_partial),
      .match          (box_match_all[b])
    );
  end

  for (genvar j = 0; j < 2; j++) begin : g_box_pick
    assign box_match[j] = box_match_all[{box_level, 1'(j)}];
    assign box_resident[j] = buffer_state[{box_level, 1'(j)}] == RESIDENT;
  end

  // Resident before loading, buffer 0 before buffer 1
  assign box_pick = box_match[1] & (!box_match[0] | (box_resident[1] & !box_resident[0]));
  assign assign_bind = box_valid & (box_match != '0) & (unbound[box_level] == '0);
  assign bypass = assign_bind & box_resident[box_pick] & (count[box_level] == '0)
                & slice_free[box_level] & slot_free[box_level];
  assign enqueue = box_valid & !bypass;
  assign enqueue_unbound = box_valid & !assign_bind;

  // FREE ENTRY
  logic [ENTRY_BITS-1:0] alloc_entry;

  always_comb begin
    alloc_entry = '0;
    for (int e = QUEUE_ENTRIES - 1; e >= 0; e--) begin
      if (free[e]) begin
        alloc_entry = ENTRY_BITS'(e);
      end
    end
  end

  // RETRY OF THE OLDEST UNBOUND BOX
  // Each level keeps its oldest unbound box in flops, so it retries every cycle without a queue read.
  logic [LEVELS-1:0]     retry_valid;
  logic [ENTRY_BITS-1:0] retry_entry [LEVELS];
  logic [15:0]           retry_tag [LEVELS];
  logic [63:0]           retry_whole [LEVELS];
  logic [1:0]            retry_partial [LEVELS];
  logic [LEVELS-1:0]     retry_pick;
  logic [LEVELS-1:0]     reload_pending;
  logic [ENTRY_BITS-1:0] reload_entry [LEVELS];

  for (genvar l = 0; l < LEVELS; l++) begin : g_retry_match
    logic [1:0] match;
    logic [1:0] resident;

    for (genvar j = 0; j < 2; j++) begin : g_buffer
      assign resident[j] = buffer_state[2*l+j] == RESIDENT;

      dispatch_tile_match u_match (
        .state          (buffer_state[2*l+j]),
        .blocked        (block_waiting[2*l+j]),
        .tile_tag       (buffer_tag[2*l+j]),
        .tile_x         (buffer_x[2*l+j]),
        .tile_y         (buffer_y[2*l+j]),
        .tile_x_end     (buffer_x_end[2*l+j]),
        .tile_y_end     (buffer_y_end[2*l+j]),
        .box_tag        (retry_tag[l]),
        .box_x0         (retry_whole[l][15:0]),
        .box_y0         (retry_whole[l][31:16]),
        .box_x1         (retry_whole[l][47:32]),
        .box_y1         (retry_whole[l][63:48]),
        .box_x1_partial (retry_partial[l][0]),
        .box_y1_partial (retry_partial[l][1]),
        .match          (match[j])
      );
    end

    assign retry_pick[l] = match[1] & (!match[0] | (resident[1] & !resident[0]));
    assign retry_bind[l] = retry_valid[l] & (match != '0);
  end

  // REFERENCES TAKEN
  always_comb begin
    take = '0;
    if (assign_bind) begin
      take[{box_level, box_pick}] = 1'b1;
    end
    for (int l = 0; l < LEVELS; l++) begin
      if (retry_bind[l]) begin
        take[2*l + int'(retry_pick[l])] = 1'b1;
      end
    end
  end

  // QUEUE PORT
  // The store of an enqueued box has the port; issue reads and retry reloads wait for a free cycle.
  logic                    store_valid;
  logic [ENTRY_BITS-1:0]   store_entry;
  logic [1:0]              store_level;
  logic                    store_buffer;
  logic [15:0]             store_tag;
  logic [63:0]             store_whole;
  logic [4*FRAC-1:0]       store_fraction;

  logic [LEVELS-1:0]       head_bound;
  logic [LEVELS-1:0]       head_buffer;
  logic [LEVELS-1:0]       issue_want;
  logic [REQUESTERS-1:0]   requests;
  logic [REQUESTERS-1:0]   grant;
  logic [LEVELS-1:0]       fetch_issue;
  logic [LEVELS-1:0]       fetch_reload;
  logic                    read;
  logic [ENTRY_BITS-1:0]   read_entry;
  logic [1:0]              read_level;

  // The head's readiness is registered to keep the entry selection off the issue decision. A head
  // seen ready a cycle ago is still ready unless it was issued, and then its slice is no longer free.
  logic [LEVELS-1:0] head_ready;

  for (genvar l = 0; l < LEVELS; l++) begin : g_issue_want
    assign head_bound[l] = entry_bound[head[l]];
    assign head_buffer[l] = entry_buffer[head[l]];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_ready[l] <= 1'b0;
      end else begin
        head_ready[l] <= (count[l] != '0) & head_bound[l]
                       & (buffer_state[2*l + int'(head_buffer[l])] == RESIDENT);
      end
    end

    assign issue_want[l] = head_ready[l] & slice_free[l] & slot_free[l];
  end

  assign requests = {reload_pending, issue_want};

  always_comb begin
    grant = '0;
    for (int r = REQUESTERS - 1; r >= 0; r--) begin
      if (requests[r]) begin
        grant = '0;
        grant[r] = !store_valid;
      end
    end
  end

  assign fetch_issue = grant[LEVELS-1:0];
  assign fetch_reload = grant[REQUESTERS-1:LEVELS];
  assign read = grant != '0;

  always_comb begin
    read_entry = '0;
    read_level = '0;
    for (int l = 0; l < LEVELS; l++) begin
      if (fetch_issue[l]) begin
        read_entry = head[l];
        read_level = 2'(l);
      end
      if (fetch_reload[l]) begin
        read_entry = reload_entry[l];
        read_level = 2'(l);
      end
    end
  end

  // QUEUE MEMORY
  logic [WORD_BITS-1:0] write_word;
  logic [WORD_BITS-1:0] read_word;

  assign write_word = {{(WORD_BITS - DATA_BITS){1'b0}}, store_tag, store_fraction, store_whole};

  // The macros' clock gate opens from registered state that covers every access:
  // a store needs store_valid, and a read a grant, which needs a request: an issue
  // (a registered ready head whose registered slice and slot flags are free) or a
  // registered pending reload.
  logic queue_clock_enable;

  assign queue_clock_enable = store_valid | (requests != '0);

  for (genvar m = 0; m < 3; m++) begin : g_macro
    sram_32x46 u_entries (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .clock_enable (queue_clock_enable),
      .enable       (store_valid | read),
      .write        (store_valid),
      .address      (store_valid ? store_entry : read_entry),
      .write_data   (write_word[MACRO_BITS*m +: MACRO_BITS]),
      .read_data    (read_word[MACRO_BITS*m +: MACRO_BITS])
    );
  end

  // The top bits of the third macro are written as zero and never read
  // verilator lint_off UNUSEDSIGNAL
  logic [WORD_BITS-1:DATA_BITS] read_spare;
  // verilator lint_on UNUSEDSIGNAL

  assign read_spare = read_word[WORD_BITS-1:DATA_BITS];

  // FETCH PIPELINE
  logic                 read_pending;
  logic                 read_reload;
  logic [1:0]           read_pending_level;
  logic                 read_pending_buffer;
  logic                 fetch_ready;
  logic                 fetch_reload_ready;
  logic [DATA_BITS-1:0] fetch_data;
  logic [15:0]          fetch_tag;
  logic [63:0]          fetch_whole;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      fetch_ready <= 1'b0;
    end else begin
      read_pending <= read;
      fetch_ready <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      read_reload <= fetch_reload != '0;
      read_pending_level <= read_level;
      read_pending_buffer <= head_buffer[read_level];
    end
    if (read_pending) begin
      fetch_reload_ready <= read_reload;
      fetch_level <= read_pending_level;
      fetch_buffer <= read_pending_buffer;
    end
  end

  dispatch_register #(
    .WIDTH (DATA_BITS)
  ) u_fetch (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (read_pending),
    .d       (read_word[DATA_BITS-1:0]),
    .q       (fetch_data)
  );

  assign fetch_whole = fetch_data[63:0];
  assign fetch_fraction = fetch_data[64 +: 4*FRAC];
  assign fetch_tag = fetch_data[64 + 4*FRAC +: 16];
  assign fetch_valid = fetch_ready & !fetch_reload_ready;

  // STORE AND BYPASS STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_valid <= 1'b0;
      bypass_valid <= 1'b0;
    end else begin
      store_valid <= enqueue;
      bypass_valid <= bypass;
    end
  end

  dispatch_register #(
    .WIDTH (ENTRY_BITS + 3 + DATA_BITS)
  ) u_store (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (box_valid),
    .d       ({alloc_entry, box_level, box_pick, box_tag, box_fraction, box_whole}),
    .q       ({store_entry, store_level, store_buffer, store_tag, store_fraction, store_whole})
  );

  assign bypass_level = store_level;
  assign bypass_buffer = store_buffer;
  for (genvar c = 0; c < 4; c++) begin : g_position
    assign bypass_position[5*c +: 5] = store_whole[16*c +: 5];
    assign fetch_position[5*c +: 5] = fetch_whole[16*c +: 5];
  end
  assign bypass_fraction = store_fraction;

  // LIST STATE CLOCK GATE
  // The level lists, the entry state and the free flags change only with a box
  // from the assigner (an enqueue, a bind at assignment, a first unbound box), an
  // issue (a grant of issue_want), a retry bind (which needs retry_valid), a
  // reload (a grant of reload_pending, and the fetched box in fetch_ready) or a
  // reset. Their clock gate opens from those registered terms, so that it is
  // closed in the cycles in which the lists hold.
  logic list_clock_enable;
  logic list_clk;

  assign list_clock_enable = box_valid | (issue_want != '0) | (retry_valid != '0)
                           | (reload_pending != '0) | fetch_ready | !rst_n;

  clock_gate u_list_gate (
    .clk         (clk),
    .enable      (list_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (list_clk)
  );

  // LEVEL LISTS
  for (genvar l = 0; l < LEVELS; l++) begin : g_list
    logic enqueue_here;
    logic unbound_here;
    logic load_from_box;
    logic load_from_fetch;

    assign enqueue_here = enqueue & (box_level == 2'(l));
    assign unbound_here = enqueue_unbound & (box_level == 2'(l));
    assign load_from_box = unbound_here & ((unbound[l] == '0) | ((unbound[l] == COUNT_BITS'(1)) & retry_bind[l]));
    assign load_from_fetch = fetch_ready & fetch_reload_ready & (fetch_level == 2'(l));

    always_ff @(posedge list_clk) begin
      if (!rst_n) begin
        count[l] <= '0;
        unbound[l] <= '0;
        retry_valid[l] <= 1'b0;
        reload_pending[l] <= 1'b0;
      end else begin
        count[l] <= count[l] + COUNT_BITS'(enqueue_here) - COUNT_BITS'(fetch_issue[l]);
        unbound[l] <= unbound[l] + COUNT_BITS'(unbound_here) - COUNT_BITS'(retry_bind[l]);
        retry_valid[l] <= load_from_box | load_from_fetch | (retry_valid[l] & !retry_bind[l]);
        if (retry_bind[l] & (unbound[l] >= COUNT_BITS'(2))) begin
          reload_pending[l] <= 1'b1;
        end else if (fetch_reload[l]) begin
          reload_pending[l] <= 1'b0;
        end
      end
    end

    always_ff @(posedge list_clk) begin
      if (fetch_issue[l]) begin
        head[l] <= (count[l] == COUNT_BITS'(1)) ? alloc_entry : next_entry[head[l]];
      end else if (enqueue_here & (count[l] == '0)) begin
        head[l] <= alloc_entry;
      end
      if (enqueue_here) begin
        tail[l] <= alloc_entry;
      end
      if (retry_bind[l]) begin
        reload_entry[l] <= next_entry[retry_entry[l]];
      end
      if (load_from_box | load_from_fetch) begin
        retry_entry[l] <= load_from_box ? alloc_entry : reload_entry[l];
      end
    end

    dispatch_register #(
      .WIDTH (16 + 64 + 2)
    ) u_retry (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (load_from_box | load_from_fetch),
      .d       (load_from_box ? {box_tag, box_whole, box_y1_partial, box_x1_partial}
                              : {fetch_tag, fetch_whole, fetch_fraction[3*FRAC +: FRAC] != '0,
                                 fetch_fraction[2*FRAC +: FRAC] != '0}),
      .q       ({retry_tag[l], retry_whole[l], retry_partial[l]})
    );
  end

  // ENTRY STATE
  logic [LEVELS-1:0] tail_link;

  for (genvar l = 0; l < LEVELS; l++) begin : g_link
    assign tail_link[l] = enqueue & (box_level == 2'(l)) & (count[l] != '0);
  end

  always_ff @(posedge list_clk) begin
    for (int e = 0; e < QUEUE_ENTRIES; e++) begin
      if (enqueue & (alloc_entry == ENTRY_BITS'(e))) begin
        entry_bound[e] <= assign_bind;
        entry_buffer[e] <= box_pick;
      end
      for (int l = 0; l < LEVELS; l++) begin
        if (retry_bind[l] & (retry_entry[l] == ENTRY_BITS'(e))) begin
          entry_bound[e] <= 1'b1;
          entry_buffer[e] <= retry_pick[l];
        end
        if (tail_link[l] & (tail[l] == ENTRY_BITS'(e))) begin
          next_entry[e] <= alloc_entry;
        end
      end
    end
  end

  logic [QUEUE_ENTRIES-1:0] freed;

  always_comb begin
    freed = '0;
    for (int l = 0; l < LEVELS; l++) begin
      if (fetch_issue[l]) begin
        freed[head[l]] = 1'b1;
      end
    end
  end

  always_ff @(posedge list_clk) begin
    if (!rst_n) begin
      free <= '1;
    end else begin
      for (int e = 0; e < QUEUE_ENTRIES; e++) begin
        if (enqueue & (alloc_entry == ENTRY_BITS'(e))) begin
          free[e] <= 1'b0;
        end else if (freed[e]) begin
          free[e] <= 1'b1;
        end
      end
    end
  end

  // ISSUE CLAIMS AND CREDITS
  always_comb begin
    claim = fetch_issue;
    if (bypass) begin
      claim[box_level] = 1'b1;
    end
  end

  assign credit_return = 2'(bypass) + 2'(fetch_issue != '0);

  logic lists_busy;

  always_comb begin
    lists_busy = 1'b0;
    for (int l = 0; l < LEVELS; l++) begin
      lists_busy = lists_busy | (count[l] != '0);
    end
  end

  assign busy = lists_busy | store_valid | bypass_valid | read_pending | fetch_ready;

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(enqueue & (free == '0)));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(bypass & fetch_issue[box_level]));

  // The list gate is open in every cycle in which a list, an entry or a free flag may load
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
                   (box_valid | (fetch_issue != '0) | (fetch_reload != '0) | (retry_bind != '0)
                    | (fetch_ready & fetch_reload_ready)) |-> (list_clock_enable | scan_en));

  for (genvar l = 0; l < LEVELS; l++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) unbound[l] <= count[l]);
    assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(fetch_issue[l] & (count[l] == '0)));
    assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) (retry_valid[l] | reload_pending[l]) |-> (unbound[l] != '0));
  end

endmodule
