// Descriptor port, credit count and the in-order command stage towards the dispatch partition.
module command_path
  import crop_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // DESCRIPTOR PORT
  input  logic                      desc_valid,
  output logic                      desc_ready,
  input  logic [DESC_BITS-1:0]      desc_data,

  // FILL REQUESTS
  input  logic                      request_valid,
  input  logic [FILL_USER_BITS-1:0] request_user,

  // DISPATCH PARTITION
  output logic                      cmd_valid,
  output logic                      cmd_fill,
  output logic [DESC_BITS-1:0]      cmd_data,
  input  logic [2:0]                cmd_credit,

  output logic                      box_event,      // one cycle per accepted descriptor
  output logic                      busy
);

  // Assertions are judged once a reset has been seen, since flops start at random
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  localparam int CREDIT_BITS = $clog2(QUEUE_ENTRIES + 1);

  logic                   desc_accept;
  logic                   desc_port_valid;
  logic [DESC_BITS-1:0]   desc_port_data;
  logic [DESC_BITS-1:0]   request_data;

  logic [2:0]             credit_spine;                // beside the dispatch partition
  logic [2:0]             credit_return;               // beside the descriptor port
  logic [CREDIT_BITS-1:0] credits;
  logic [CREDIT_BITS-1:0] credits_returned;

  logic                   hold_valid;
  logic                   hold_fill;
  logic [DESC_BITS-1:0]   hold_data;
  logic                   hold_next_valid;
  logic                   hold_take_desc;

  logic                   stage_valid;
  logic                   stage_fill;
  logic [DESC_BITS-1:0]   stage_data;

  // PORT REGISTERS
  assign desc_accept = desc_valid & desc_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_port_valid <= 1'b0;
    end else begin
      desc_port_valid <= desc_accept;
    end
  end

  gated_register #(
    .WIDTH (DESC_BITS)
  ) u_desc_port (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (desc_accept),
    .d       (desc_data),
    .q       (desc_port_data)
  );

  assign box_event = desc_port_valid;

  // COMMAND ORDER
  // Candidates in port order: the held command, the descriptor, then the fill request.
  assign request_data = {{(DESC_BITS - FILL_USER_BITS){1'b0}}, request_user};

  assign stage_valid = hold_valid | desc_port_valid | request_valid;
  assign stage_fill = hold_valid ? hold_fill : !desc_port_valid;
  assign stage_data = hold_valid ? hold_data : (desc_port_valid ? desc_port_data : request_data);

  assign hold_next_valid = hold_valid ? (desc_port_valid | request_valid) : (desc_port_valid & request_valid);
  assign hold_take_desc = hold_valid & desc_port_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_fill <= 1'b0;
    end else begin
      hold_valid <= hold_next_valid;
      if (hold_next_valid) begin
        hold_fill <= !hold_take_desc;
      end
    end
  end

  gated_register #(
    .WIDTH (DESC_BITS)
  ) u_hold (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (hold_next_valid),
    .d       (hold_take_desc ? desc_port_data : request_data),
    .q       (hold_data)
  );

  // SPINE STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      cmd_fill <= 1'b0;
    end else begin
      cmd_valid <= stage_valid;
      cmd_fill <= stage_fill;
    end
  end

  gated_register #(
    .WIDTH (DESC_BITS)
  ) u_stage (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (stage_valid),
    .d       (stage_data),
    .q       (cmd_data)
  );

  // CREDIT COUNT
  // Returned credits cross the die in two register stages, so the count at the west port lags by one
  // more cycle; a late credit only delays desc_ready.
  // The last step is a select on the accept at the pin, so the port input only drives a mux.
  // The port also closes while a command is held, which drains the hold before the next tile's request.
  assign credits_returned = credits + CREDIT_BITS'(credit_return);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_spine <= '0;
      credit_return <= '0;
      credits <= CREDIT_BITS'(QUEUE_ENTRIES);
      desc_ready <= 1'b0;
    end else begin
      credit_spine <= cmd_credit;
      credit_return <= credit_spine;
      if (desc_accept) begin
        credits <= credits_returned - 1'b1;
        desc_ready <= !hold_next_valid & (credits_returned > CREDIT_BITS'(1));
      end else begin
        credits <= credits_returned;
        desc_ready <= !hold_next_valid & (credits_returned != '0);
      end
    end
  end

  assign busy = desc_port_valid | hold_valid | cmd_valid | (credit_spine != '0) | (credit_return != '0);

  // CHECKS
  // A fill request comes at most once per tile, so a held command never meets both new ones.
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(hold_valid & desc_port_valid & request_valid));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) credits <= CREDIT_BITS'(QUEUE_ENTRIES));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(desc_accept & credits == '0));

endmodule
