`timescale 1ns/1ps
module saturation_dut (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        step,
  input  logic        load,
  input  logic [31:0] load_value,
  output logic [31:0] count
);

  event_counter #(
    .STEP_BITS (1),
    .SATURATE  (1'b1)
  ) u_counter (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .step    (step),
    .count   (count)
  );

  // LOAD
  // The count is forced just after the rising edge at which the netlist's scan
  // flops take it, so that every flop of that edge still sees the old count, as
  // in the netlist. The count keeps the value after the release.
  always @(posedge clk) begin
    if (load) begin
      #0.1;
      force u_counter.count = load_value;
      #0.1;
      release u_counter.count;
    end
  end

endmodule
