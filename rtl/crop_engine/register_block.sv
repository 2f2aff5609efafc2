// AXI4-Lite slave and register map on the register port clock.
module register_block
  import crop_pkg::*;
(
  input  logic                  lite_clk,
  input  logic                  lite_rst_n,
  input  logic                  scan_en,

  // AXI4-LITE
  input  logic                  axil_awvalid,
  output logic                  axil_awready,
  input  logic [11:2]           axil_awaddr,    // bits 1:0 are ignored
  input  logic                  axil_wvalid,
  output logic                  axil_wready,
  input  logic [31:0]           axil_wdata,
  input  logic [3:0]            axil_wstrb,
  output logic                  axil_bvalid,
  input  logic                  axil_bready,
  output logic [1:0]            axil_bresp,
  input  logic                  axil_arvalid,
  output logic                  axil_arready,
  input  logic [11:2]           axil_araddr,
  output logic                  axil_rvalid,
  input  logic                  axil_rready,
  output logic [31:0]           axil_rdata,
  output logic [1:0]            axil_rresp,

  // SETTINGS
  output logic [31:0]           threshold0,
  output logic [31:0]           threshold1,
  output logic [31:0]           threshold2,
  output logic [11:0]           level_shift,    // level l at bits 3l + 2 : 3l
  output logic [BUFFERS-1:0]    tile_close,

  // CORE VIEW
  input  logic                  core_in_reset,
  input  logic                  core_idle,
  input  logic                  fill_held,
  input  logic [31:0]           box_count,
  input  logic [31:0]           packet_count,
  input  logic [31:0]           tile_count,
  input  logic [31:0]           illegal_count,
  input  logic [31:0]           fill_error_count,
  input  logic [32*BUFFERS-1:0] buffer_state,
  input  logic [32*BUFFERS-1:0] buffer_origin
);

  localparam logic [23:0] BLOCK_ID = 24'h524F49;
  localparam logic [7:0]  REVISION = 8'h31;
  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;

  // Word addresses
  localparam logic [9:0] ID_WORD = 10'h000;
  localparam logic [9:0] STATUS_WORD = 10'h001;
  localparam logic [9:0] THRESHOLD0_WORD = 10'h004;
  localparam logic [9:0] THRESHOLD1_WORD = 10'h005;
  localparam logic [9:0] THRESHOLD2_WORD = 10'h006;
  localparam logic [9:0] LEVEL_SHIFT_WORD = 10'h008;
  localparam logic [9:0] TILE_CLOSE_WORD = 10'h009;
  localparam logic [9:0] BOX_COUNT_WORD = 10'h00C;
  localparam logic [9:0] PACKET_COUNT_WORD = 10'h00D;
  localparam logic [9:0] TILE_COUNT_WORD = 10'h00E;
  localparam logic [9:0] ILLEGAL_COUNT_WORD = 10'h00F;
  localparam logic [9:0] FILL_ERROR_COUNT_WORD = 10'h010;
  localparam logic [6:0] BUFFER_STATE_GROUP = 7'h04;   // words 0x20 to 0x27
  localparam logic [6:0] BUFFER_ORIGIN_GROUP = 7'h05;  // words 0x28 to 0x2F

  logic [7:0]  revision;
  logic        aw_held;
  logic        w_held;
  logic [9:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_now;
  logic        write_mapped;
  logic        aw_take;
  logic        w_take;
  logic        aw_held_next;
  logic        w_held_next;
  logic        bvalid_next;

  logic        ar_held;
  logic [9:0]  read_word;
  logic        ar_take;
  logic        read_mapped;
  logic [31:0] read_value;
  logic        rvalid_next;

  logic        settings_clk;
  logic        settings_write;
  logic [2:0]  shift [LEVELS];

  // WRITE ADDRESS AND DATA
  assign aw_take = axil_awvalid & axil_awready;
  assign w_take = axil_wvalid & axil_wready;
  assign write_now = aw_held & w_held;

  assign aw_held_next = !write_now & (aw_held | aw_take);
  assign w_held_next = !write_now & (w_held | w_take);
  assign bvalid_next = write_now | (axil_bvalid & !axil_bready);

  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      axil_awready <= 1'b0;
      axil_wready <= 1'b0;
      axil_bvalid <= 1'b0;
      axil_bresp <= OKAY;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      axil_awready <= !aw_held_next & !bvalid_next;
      axil_wready <= !w_held_next & !bvalid_next;
      axil_bvalid <= bvalid_next;
      if (write_now) begin
        axil_bresp <= write_mapped ? OKAY : SLVERR;
      end
    end
  end

  gated_register #(
    .WIDTH (10)
  ) u_write_address (
    .clk     (lite_clk),
    .scan_en (scan_en),
    .enable  (aw_take),
    .d       (axil_awaddr),
    .q       (write_word)
  );

  gated_register #(
    .WIDTH (36)
  ) u_write_data (
    .clk     (lite_clk),
    .scan_en (scan_en),
    .enable  (w_take),
    .d       ({axil_wstrb, axil_wdata}),
    .q       ({write_strobe, write_data})
  );

  // ADDRESS DECODE
  function automatic logic mapped(input logic [9:0] word);
    return (word == ID_WORD) || (word == STATUS_WORD)
        || (word >= THRESHOLD0_WORD && word <= THRESHOLD2_WORD)
        || (word == LEVEL_SHIFT_WORD) || (word == TILE_CLOSE_WORD)
        || (word >= BOX_COUNT_WORD && word <= FILL_ERROR_COUNT_WORD)
        || (word[9:3] == BUFFER_STATE_GROUP) || (word[9:3] == BUFFER_ORIGIN_GROUP);
  endfunction

  assign write_mapped = mapped(write_word);
  assign read_mapped = mapped(read_word);

  // SETTINGS
  // Lite reset opens the gate so that the defaults load.
  assign settings_write = write_now & ((write_word >= THRESHOLD0_WORD && write_word <= THRESHOLD2_WORD)
                                       || (write_word == LEVEL_SHIFT_WORD) || (write_word == TILE_CLOSE_WORD));

  clock_gate u_settings_gate (
    .clk         (lite_clk),
    .enable      (settings_write | !lite_rst_n),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (!lite_rst_n) begin
      threshold0 <= 32'd12544;
      threshold1 <= 32'd50176;
      threshold2 <= 32'd200704;
      shift[0] <= 3'd2;
      shift[1] <= 3'd3;
      shift[2] <= 3'd4;
      shift[3] <= 3'd5;
      tile_close <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (write_strobe[i]) begin
          if (write_word == THRESHOLD0_WORD) begin
            threshold0[8*i +: 8] <= write_data[8*i +: 8];
          end
          if (write_word == THRESHOLD1_WORD) begin
            threshold1[8*i +: 8] <= write_data[8*i +: 8];
          end
          if (write_word == THRESHOLD2_WORD) begin
            threshold2[8*i +: 8] <= write_data[8*i +: 8];
          end
        end
      end
      if (write_word == LEVEL_SHIFT_WORD) begin
        if (write_strobe[0]) begin
          shift[0] <= write_data[2:0];
          shift[1] <= write_data[6:4];
        end
        if (write_strobe[1]) begin
          shift[2] <= write_data[10:8];
          shift[3] <= write_data[14:12];
        end
      end
      if (write_word == TILE_CLOSE_WORD && write_strobe[0]) begin
        tile_close <= write_data[BUFFERS-1:0];
      end
    end
  end

  assign level_shift = {shift[3], shift[2], shift[1], shift[0]};

  // READ
  assign ar_take = axil_arvalid & axil_arready;
  assign rvalid_next = ar_held | (axil_rvalid & !axil_rready);

  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      ar_held <= 1'b0;
      axil_arready <= 1'b0;
      axil_rvalid <= 1'b0;
      axil_rresp <= OKAY;
    end else begin
      ar_held <= ar_take;
      axil_arready <= !ar_take & !rvalid_next;
      axil_rvalid <= rvalid_next;
      if (ar_held) begin
        axil_rresp <= read_mapped ? OKAY : SLVERR;
      end
    end
  end

  gated_register #(
    .WIDTH (10)
  ) u_read_address (
    .clk     (lite_clk),
    .scan_en (scan_en),
    .enable  (ar_take),
    .d       (axil_araddr),
    .q       (read_word)
  );

  // REVISION CODE
  // The low byte of ID comes from tie cells, so that a metal-only change can
  // give the revision a new code.
  tie_cells #(
    .WIDTH (8),
    .VALUE (REVISION)
  ) u_revision (
    .value (revision)
  );

  // Counters and buffer words are core flops sampled directly, because the clocks are aligned.
  always_comb begin
    read_value = '0;
    if (read_word[9:3] == BUFFER_STATE_GROUP) begin
      read_value = buffer_state[32*read_word[2:0] +: 32];
    end else if (read_word[9:3] == BUFFER_ORIGIN_GROUP) begin
      read_value = buffer_origin[32*read_word[2:0] +: 32];
    end else begin
      case (read_word)
        ID_WORD:               read_value = {BLOCK_ID, revision};
        STATUS_WORD:           read_value = {29'd0, fill_held, core_idle, core_in_reset};
        THRESHOLD0_WORD:       read_value = threshold0;
        THRESHOLD1_WORD:       read_value = threshold1;
        THRESHOLD2_WORD:       read_value = threshold2;
        LEVEL_SHIFT_WORD:      read_value = {16'd0, 1'b0, shift[3], 1'b0, shift[2], 1'b0, shift[1], 1'b0, shift[0]};
        TILE_CLOSE_WORD:       read_value = 32'(tile_close);
        BOX_COUNT_WORD:        read_value = box_count;
        PACKET_COUNT_WORD:     read_value = packet_count;
        TILE_COUNT_WORD:       read_value = tile_count;
        ILLEGAL_COUNT_WORD:    read_value = illegal_count;
        FILL_ERROR_COUNT_WORD: read_value = fill_error_count;
        default:               read_value = '0;
      endcase
    end
  end

  gated_register #(
    .WIDTH (32)
  ) u_read_data (
    .clk     (lite_clk),
    .scan_en (scan_en),
    .enable  (ar_held),
    .d       (read_value),
    .q       (axil_rdata)
  );

endmodule
