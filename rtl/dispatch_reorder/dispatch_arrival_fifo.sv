// Arrival-order FIFO of packets to release, with a registered copy of its head entry.
module dispatch_arrival_fifo #(
  parameter int WIDTH = 35,
  parameter int DEPTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_entry,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_entry
);

  // Assertions are judged once a reset has been seen, since flops start at random
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = POINTER_BITS + 1;

  logic [WIDTH-1:0]        entries [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] second_pointer;   // the entry behind the head
  logic [COUNT_BITS-1:0]   count;

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    dispatch_register #(
      .WIDTH (WIDTH)
    ) u_entry (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (push & (write_pointer == POINTER_BITS'(i))),
      .d       (push_entry),
      .q       (entries[i])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      second_pointer <= POINTER_BITS'(1);
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        second_pointer <= second_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // HEAD COPY
  // The release decision reads this register, not the 64-way selection behind it.
  logic             head_load;
  logic [WIDTH-1:0] head_next;

  assign head_load = pop | (push & (count == '0));
  assign head_next = (pop & (count > COUNT_BITS'(1))) ? entries[second_pointer] : push_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= (count + COUNT_BITS'(push) - COUNT_BITS'(pop)) != '0;
    end
  end

  dispatch_register #(
    .WIDTH (WIDTH)
  ) u_head (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (head_load),
    .d       (head_next),
    .q       (head_entry)
  );

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(push & !pop & (count == COUNT_BITS'(DEPTH))));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(pop & !head_valid));

endmodule
