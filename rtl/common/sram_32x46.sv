// Single-port 32 x 46 SRAM macro behind its wrapper, with the clock gate of its macro.
//
// The gate passes a clock edge only in cycles in which clock_enable is high, or
// scan_en is, so that an idle macro draws no clock-pin energy. clock_enable comes
// from registers and is asserted in every cycle in which enable (the macro's
// ce_in) is; the assertion below checks it. A gated macro holds its read data,
// and its users load that data only in the cycle after a read.
module sram_32x46 (
  input  logic        clk,
  input  logic        rst_n,          // for the check only
  input  logic        scan_en,
  input  logic        clock_enable,
  input  logic        enable,
  input  logic        write,
  input  logic [4:0]  address,
  input  logic [45:0] write_data,
  output logic [45:0] read_data
);

  logic macro_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram_32x46 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

  // CHECKS
  // Judged once a reset has been seen, since flops start at random
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // The gate is open in every cycle in which the macro is enabled
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) enable |-> (clock_enable | scan_en));

endmodule
