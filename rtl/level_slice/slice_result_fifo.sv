// Result FIFO with bin reservations and landing-buffer credits.
module slice_result_fifo
  import crop_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                bin_reserve,
  output logic                room,
  input  logic                bin_valid,
  input  logic [POS_BITS-1:0] bin_data,
  input  logic                res_credit,
  output logic                res_valid,
  output logic [POS_BITS-1:0] res_data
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
  localparam int COUNT_BITS = POINTER_BITS + 1;
  localparam int CREDIT_BITS = $clog2(LANDING_DEPTH + 1);

  // POINTERS
  logic [COUNT_BITS-1:0] write_pointer;
  logic [COUNT_BITS-1:0] read_pointer;
  logic                  empty;
  logic                  send;

  assign empty = write_pointer == read_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (bin_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (send) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // RESERVATIONS
  // A bin takes its entry when its first sample is issued, so the words in the pipeline always fit
  logic [COUNT_BITS-1:0] reserved;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + COUNT_BITS'(bin_reserve) - COUNT_BITS'(send);
    end
  end

  assign room = reserved != COUNT_BITS'(DEPTH);

  // ENTRIES
  logic [DEPTH-1:0][POS_BITS-1:0] entries;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic                load;
    logic                entry_clk;
    logic [POS_BITS-1:0] word;

    assign load = bin_valid && write_pointer[POINTER_BITS-1:0] == POINTER_BITS'(entry);

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= bin_data;
    end

    assign entries[entry] = word;
  end

  // CREDITS
  logic                   credit_return;
  logic [CREDIT_BITS-1:0] credits;

  assign send = !empty && credits != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      credits <= CREDIT_BITS'(LANDING_DEPTH);
    end else begin
      credit_return <= res_credit;
      credits <= credits - CREDIT_BITS'(send) + CREDIT_BITS'(credit_return);
    end
  end

  // PORT REGISTERS
  logic output_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= send;
    end
  end

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    res_data <= entries[read_pointer[POINTER_BITS-1:0]];
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    bin_valid |-> write_pointer - read_pointer != COUNT_BITS'(DEPTH));

  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    credit_return |-> credits != CREDIT_BITS'(LANDING_DEPTH) || send);

endmodule
