// Result input register and the landing buffer of one slice beside its reorder bank.
module dispatch_landing
  import crop_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // SLICE RESULTS
  input  logic                res_valid,
  input  logic [POS_BITS-1:0] res_data,
  output logic                res_credit,

  // BANK WRITE
  input  logic                take,
  output logic                word_valid,
  output logic [POS_BITS-1:0] word_data,

  output logic                busy
);

  // Assertions are judged once a reset has been seen, since flops start at random
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  localparam int POINTER_BITS = $clog2(LANDING_DEPTH);
  localparam int COUNT_BITS = POINTER_BITS + 1;

  // INPUT REGISTER
  logic                input_valid;
  logic [POS_BITS-1:0] input_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= res_valid;
    end
  end

  dispatch_register #(
    .WIDTH (POS_BITS)
  ) u_input (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (res_valid),
    .d       (res_data),
    .q       (input_data)
  );

  // LANDING WORDS
  logic [POS_BITS-1:0]     words [LANDING_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;

  for (genvar i = 0; i < LANDING_DEPTH; i++) begin : g_word
    dispatch_register #(
      .WIDTH (POS_BITS)
    ) u_word (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (input_valid & (write_pointer == POINTER_BITS'(i))),
      .d       (input_data),
      .q       (words[i])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      res_credit <= 1'b0;
    end else begin
      if (input_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (take) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(input_valid) - COUNT_BITS'(take);
      res_credit <= take;
    end
  end

  assign word_valid = count != '0;
  assign word_data = words[read_pointer];
  assign busy = input_valid | word_valid;

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(input_valid & !take & (count == COUNT_BITS'(LANDING_DEPTH))));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(take & !word_valid));

endmodule
