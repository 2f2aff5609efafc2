`timescale 1ns/1ps
module saturation_tb;

  localparam real PERIOD_NS = 2.0;
  localparam int  CYCLE_LIMIT = 1000;
  localparam logic [31:0] ALL_ONES = 32'hFFFF_FFFF;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        scan_en = 1'b0;
  logic        step = 1'b0;
  logic        load = 1'b0;
  logic [31:0] load_value = '0;
  logic [31:0] count;

  logic [31:0] expected = '0;
  bit          known = 1'b0;     // the model holds a value from the first reset on
  int          cycle = 0;
  int          checked = 0;
  int          held_steps = 0;

  saturation_dut dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .step       (step),
    .load       (load),
    .load_value (load_value),
    .count      (count)
  );

  // CLOCK
  always #(PERIOD_NS / 2) clk = ~clk;

  // MODEL
  // A load wins over everything, a reset over a step, and a step at all ones is lost.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (load) begin
      expected <= load_value;
    end else if (!rst_n) begin
      expected <= '0;
      known <= 1'b1;
    end else if (step) begin
      if (expected != ALL_ONES) expected <= expected + 32'd1;
      else held_steps <= held_steps + 1;
    end
    if (cycle >= CYCLE_LIMIT) begin
      $error("SATURATION FAIL: no verdict after %0d cycles", CYCLE_LIMIT);
      $finish;
    end
  end

  // CHECK AND DRIVE
  // Inputs change at the falling edge, after the count of the last rising edge is compared.
  task automatic drive(bit reset, bit event_step, bit load_now, logic [31:0] value);
    @(negedge clk);
    if (known) begin
      checked++;
      if (count !== expected) begin
        $error("SATURATION FAIL: cycle %0d: expected %h, seen %h", cycle, expected, count);
        $finish;
      end
    end
    rst_n = !reset;
    step = event_step;
    load = load_now;
    scan_en = load_now;
    load_value = load_now ? value : '0;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) drive(1'b0, 1'b0, 1'b0, '0);
  endtask

  task automatic steps(int cycles);
    repeat (cycles) drive(1'b0, 1'b1, 1'b0, '0);
  endtask

  // A load leaves the flag of the old count for one cycle, so the first step waits a cycle.
  task automatic load_count(logic [31:0] value);
    drive(1'b0, 1'b0, 1'b1, value);
    idle(1);
  endtask

  // SEQUENCE
  initial begin
    // Reset from an unknown start
    repeat (3) drive(1'b1, 1'b0, 1'b0, '0);
    idle(2);

    // Through 0xFFFFFFFE and 0xFFFFFFFF on consecutive steps, then held
    load_count(32'hFFFF_FFFD);
    steps(2);
    steps(6);
    idle(4);
    steps(1);
    idle(1);
    if (expected !== ALL_ONES || held_steps != 7) begin
      $error("SATURATION FAIL: the sequence did not reach and hold 0xFFFFFFFF (%h, %0d held steps)", expected, held_steps);
      $finish;
    end

    // A one-cycle reset while saturated, and a step in the first cycle after it
    drive(1'b1, 1'b0, 1'b0, '0);
    steps(3);
    idle(2);

    // Near the top again, a cycle at 0xFFFFFFFE, then a reset with a step
    load_count(32'hFFFF_FFFE);
    idle(1);
    steps(3);
    drive(1'b1, 1'b1, 1'b0, '0);

    // Counting again from 0, with gaps
    steps(5);
    idle(1);
    steps(4);
    drive(1'b0, 1'b0, 1'b0, '0);
    for (int i = 0; i < 24; i++) drive(1'b0, (i % 3) != 2, 1'b0, '0);

    // Straight to 0xFFFFFFFF from a low count: the flag must follow the ungated clock
    load_count(ALL_ONES);
    steps(3);
    drive(1'b1, 1'b0, 1'b0, '0);
    steps(1);

    // One zero in bits 31:1: the count steps on and does not hold
    for (int bit_index = 1; bit_index < 32; bit_index++) begin
      load_count(~(32'd1 << bit_index));
      steps(2);
    end

    // Carries below the top bit
    load_count(32'h7FFF_FFFD);
    steps(4);
    idle(1);
    if (expected !== 32'h8000_0001) begin
      $error("SATURATION FAIL: the sequence did not carry into bit 31 (%h)", expected);
      $finish;
    end
    $display("SATURATION PASS: %0d cycles compared, %0d steps held at 0xFFFFFFFF", checked, held_steps);
    $finish;
  end

endmodule
