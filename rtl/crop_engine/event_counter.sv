// Wrapping 32-bit event counter with a gated clock and a synchronous clear.
module event_counter #(
  parameter int STEP_BITS = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [STEP_BITS-1:0] step,
  output logic [31:0]          count
);

  logic gated_clk;

  // The clear needs a clock edge, so reset opens the gate as well
  clock_gate u_gate (
    .clk         (clk),
    .enable      ((step != '0) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + 32'(step);
    end
  end

endmodule
