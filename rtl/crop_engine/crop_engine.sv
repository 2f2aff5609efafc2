// Top level of the multi-scale crop engine, with the spine, port and register logic around its five partitions.
module crop_engine
  import crop_pkg::*;
(
  // CORE CLOCK AND RESET
  input  logic                      clk,
  input  logic                      rst_n,

  // DESCRIPTOR PORT
  input  logic                      desc_valid,
  output logic                      desc_ready,
  input  logic [DESC_BITS-1:0]      desc_data,

  // FILL PORT
  input  logic                      fill_valid,
  output logic                      fill_ready,
  input  logic [255:0]              fill_data,
  input  logic                      fill_last,
  input  logic [FILL_USER_BITS-1:0] fill_user,

  // RESULT STREAM PORT
  output logic                      res_tvalid,
  input  logic                      res_tready,
  output logic [127:0]              res_tdata,
  output logic                      res_tlast,
  output logic [RES_USER_BITS-1:0]  res_tuser,

  // REGISTER PORT
  input  logic                      lite_clk,
  input  logic                      lite_rst_n,
  input  logic                      axil_awvalid,
  output logic                      axil_awready,
  input  logic [11:0]               axil_awaddr,
  input  logic [2:0]                axil_awprot,
  input  logic                      axil_wvalid,
  output logic                      axil_wready,
  input  logic [31:0]               axil_wdata,
  input  logic [3:0]                axil_wstrb,
  output logic                      axil_bvalid,
  input  logic                      axil_bready,
  output logic [1:0]                axil_bresp,
  input  logic                      axil_arvalid,
  output logic                      axil_arready,
  input  logic [11:0]               axil_araddr,
  input  logic [2:0]                axil_arprot,
  output logic                      axil_rvalid,
  input  logic                      axil_rready,
  output logic [31:0]               axil_rdata,
  output logic [1:0]                axil_rresp,

  // SCAN
  input  logic                      scan_en,
  input  logic                      test_mode,
  // Scan chains are stitched after synthesis
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0]    scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0]    scan_out
);

  // RESETS
  logic core_rst_n;
  logic lite_reset_n;

  // COMMANDS
  logic                      request_valid;
  logic [FILL_USER_BITS-1:0] request_user;
  logic                      cmd_valid;
  logic                      cmd_fill;
  logic [DESC_BITS-1:0]      cmd_data;
  logic [2:0]                cmd_credit;
  logic                      box_event;
  logic                      command_busy;

  // FILL
  logic [FILL_USER_BITS-1:1] tile_user;
  logic                      fill_grant;
  logic                      grant;
  logic                      beat_valid;
  logic                      beat_first;
  logic [1:0]                beat_level;
  logic                      beat_buffer;
  logic [2*POS_BITS-1:0]     beat_data;
  logic                      fill_error_event;
  logic                      fill_busy;
  logic [LEVELS-1:0]         slice_fill_valid;
  logic [LEVELS-1:0]         slice_fill_first;
  logic [LEVELS-1:0]         slice_fill_buffer;
  logic [LEVELS*2*POS_BITS-1:0] slice_fill_data;
  logic                      broadcast_busy;

  // SLICE LINKS
  logic [LEVELS-1:0]              dispatch_box_valid;
  logic [LEVELS*BOX_CMD_BITS-1:0] dispatch_box_data;
  logic [LEVELS-1:0]              dispatch_res_credit;
  logic [LEVELS-1:0]              dispatch_box_taken;
  logic [LEVELS-1:0]              dispatch_read_done;
  logic [LEVELS-1:0]              dispatch_read_buffer;
  logic [LEVELS-1:0]              dispatch_fill_done;
  logic [LEVELS-1:0]              dispatch_res_valid;
  logic [LEVELS*POS_BITS-1:0]     dispatch_res_data;
  logic [LEVELS-1:0]              slice_box_valid;
  logic [LEVELS*BOX_CMD_BITS-1:0] slice_box_data;
  logic [LEVELS-1:0]              slice_res_credit;
  logic [LEVELS-1:0]              slice_box_taken;
  logic [LEVELS-1:0]              slice_read_done;
  logic [LEVELS-1:0]              slice_read_buffer;
  logic [LEVELS-1:0]              slice_fill_done;
  logic [LEVELS-1:0]              slice_res_valid;
  logic [LEVELS*POS_BITS-1:0]     slice_res_data;
  logic [LEVELS-1:0]              link_busy;
  // The partitions' scan outputs are joined after synthesis
  // verilator lint_off UNUSEDSIGNAL
  logic [SCAN_CHAINS-1:0]         slice_scan_out [LEVELS];
  logic [SCAN_CHAINS-1:0]         dispatch_scan_out;
  // verilator lint_on UNUSEDSIGNAL

  // RESULT STREAM
  logic                      out_valid;
  logic                      out_ready;
  logic [127:0]              out_data;
  logic                      out_last;
  logic [RES_USER_BITS-1:0]  out_user;
  logic                      packet_event;
  logic                      illegal_event;
  logic                      stream_busy;

  // SETTINGS AND STATUS
  logic [31:0]               threshold0;
  logic [31:0]               threshold1;
  logic [31:0]               threshold2;
  logic [11:0]               level_shift;
  logic [BUFFERS-1:0]        tile_close;
  logic [31:0]               cfg_threshold0;
  logic [31:0]               cfg_threshold1;
  logic [31:0]               cfg_threshold2;
  logic [11:0]               cfg_level_shift;
  logic [BUFFERS-1:0]        cfg_tile_close;
  logic [2*BUFFERS-1:0]      dir_state;
  logic [6*BUFFERS-1:0]      dir_refs;
  logic                      status_idle;
  logic                      status_fill_held;
  logic [31:0]               box_count;
  logic [31:0]               packet_count;
  logic [31:0]               tile_count;
  logic [31:0]               illegal_count;
  logic [31:0]               fill_error_count;
  logic [32*BUFFERS-1:0]     buffer_state;
  logic [32*BUFFERS-1:0]     buffer_origin;
  logic                      core_idle;
  logic                      fill_held;
  logic                      top_busy;

  // RESET SYNCHRONIZERS
  reset_sync u_core_reset (
    .clk         (clk),
    .reset_pin_n (rst_n),
    .reset_n     (core_rst_n)
  );

  reset_sync u_lite_reset (
    .clk         (lite_clk),
    .reset_pin_n (lite_rst_n),
    .reset_n     (lite_reset_n)
  );

  // DESCRIPTORS AND COMMANDS
  command_path u_command (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (desc_data),
    .request_valid (request_valid),
    .request_user  (request_user),
    .cmd_valid     (cmd_valid),
    .cmd_fill      (cmd_fill),
    .cmd_data      (cmd_data),
    .cmd_credit    (cmd_credit),
    .box_event     (box_event),
    .busy          (command_busy)
  );

  // FILL DISTRIBUTION
  fill_path u_fill (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .fill_valid    (fill_valid),
    .fill_ready    (fill_ready),
    .fill_data     (fill_data),
    .fill_last     (fill_last),
    .fill_user     (fill_user),
    .request_valid (request_valid),
    .request_user  (request_user),
    .tile_user     (tile_user),
    .fill_grant    (fill_grant),
    .grant         (grant),
    .beat_valid    (beat_valid),
    .beat_first    (beat_first),
    .beat_level    (beat_level),
    .beat_buffer   (beat_buffer),
    .beat_data     (beat_data),
    .error_event   (fill_error_event),
    .busy          (fill_busy)
  );

  fill_broadcast u_broadcast (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .beat_valid        (beat_valid),
    .beat_first        (beat_first),
    .beat_level        (beat_level),
    .beat_buffer       (beat_buffer),
    .beat_data         (beat_data),
    .slice_fill_valid  (slice_fill_valid),
    .slice_fill_first  (slice_fill_first),
    .slice_fill_buffer (slice_fill_buffer),
    .slice_fill_data   (slice_fill_data),
    .busy              (broadcast_busy)
  );

  // LEVEL SLICES
  // Scan chains are stitched after synthesis: scan_in, the top's own segment, each partition's
  // chain in placement order with its lockup latch, then scan_out. In functional use a scan gate
  // holds every partition's scan input at 0, as the tie-off here does.
  for (genvar k = 0; k < LEVELS; k++) begin : g_link
    slice_link u_link (
      .clk                  (clk),
      .rst_n                (core_rst_n),
      .scan_en              (scan_en),
      .dispatch_box_valid   (dispatch_box_valid[k]),
      .dispatch_box_data    (dispatch_box_data[k*BOX_CMD_BITS +: BOX_CMD_BITS]),
      .dispatch_res_credit  (dispatch_res_credit[k]),
      .dispatch_box_taken   (dispatch_box_taken[k]),
      .dispatch_read_done   (dispatch_read_done[k]),
      .dispatch_read_buffer (dispatch_read_buffer[k]),
      .dispatch_fill_done   (dispatch_fill_done[k]),
      .dispatch_res_valid   (dispatch_res_valid[k]),
      .dispatch_res_data    (dispatch_res_data[k*POS_BITS +: POS_BITS]),
      .slice_box_valid      (slice_box_valid[k]),
      .slice_box_data       (slice_box_data[k*BOX_CMD_BITS +: BOX_CMD_BITS]),
      .slice_res_credit     (slice_res_credit[k]),
      .slice_box_taken      (slice_box_taken[k]),
      .slice_read_done      (slice_read_done[k]),
      .slice_read_buffer    (slice_read_buffer[k]),
      .slice_fill_done      (slice_fill_done[k]),
      .slice_res_valid      (slice_res_valid[k]),
      .slice_res_data       (slice_res_data[k*POS_BITS +: POS_BITS]),
      .busy                 (link_busy[k])
    );
  end

  level_slice u_slice0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .box_valid   (slice_box_valid[0]),
    .box_data    (slice_box_data[0*BOX_CMD_BITS +: BOX_CMD_BITS]),
    .box_taken   (slice_box_taken[0]),
    .read_done   (slice_read_done[0]),
    .read_buffer (slice_read_buffer[0]),
    .fill_valid  (slice_fill_valid[0]),
    .fill_first  (slice_fill_first[0]),
    .fill_buffer (slice_fill_buffer[0]),
    .fill_data   (slice_fill_data[0*2*POS_BITS +: 2*POS_BITS]),
    .fill_done   (slice_fill_done[0]),
    .res_valid   (slice_res_valid[0]),
    .res_data    (slice_res_data[0*POS_BITS +: POS_BITS]),
    .res_credit  (slice_res_credit[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     ('0),
    .scan_out    (slice_scan_out[0])
  );

  level_slice u_slice1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .box_valid   (slice_box_valid[1]),
    .box_data    (slice_box_data[1*BOX_CMD_BITS +: BOX_CMD_BITS]),
    .box_taken   (slice_box_taken[1]),
    .read_done   (slice_read_done[1]),
    .read_buffer (slice_read_buffer[1]),
    .fill_valid  (slice_fill_valid[1]),
    .fill_first  (slice_fill_first[1]),
    .fill_buffer (slice_fill_buffer[1]),
    .fill_data   (slice_fill_data[1*2*POS_BITS +: 2*POS_BITS]),
    .fill_done   (slice_fill_done[1]),
    .res_valid   (slice_res_valid[1]),
    .res_data    (slice_res_data[1*POS_BITS +: POS_BITS]),
    .res_credit  (slice_res_credit[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     ('0),
    .scan_out    (slice_scan_out[1])
  );

  level_slice u_slice2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .box_valid   (slice_box_valid[2]),
    .box_data    (slice_box_data[2*BOX_CMD_BITS +: BOX_CMD_BITS]),
    .box_taken   (slice_box_taken[2]),
    .read_done   (slice_read_done[2]),
    .read_buffer (slice_read_buffer[2]),
    .fill_valid  (slice_fill_valid[2]),
    .fill_first  (slice_fill_first[2]),
    .fill_buffer (slice_fill_buffer[2]),
    .fill_data   (slice_fill_data[2*2*POS_BITS +: 2*POS_BITS]),
    .fill_done   (slice_fill_done[2]),
    .res_valid   (slice_res_valid[2]),
    .res_data    (slice_res_data[2*POS_BITS +: POS_BITS]),
    .res_credit  (slice_res_credit[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     ('0),
    .scan_out    (slice_scan_out[2])
  );

  level_slice u_slice3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .box_valid   (slice_box_valid[3]),
    .box_data    (slice_box_data[3*BOX_CMD_BITS +: BOX_CMD_BITS]),
    .box_taken   (slice_box_taken[3]),
    .read_done   (slice_read_done[3]),
    .read_buffer (slice_read_buffer[3]),
    .fill_valid  (slice_fill_valid[3]),
    .fill_first  (slice_fill_first[3]),
    .fill_buffer (slice_fill_buffer[3]),
    .fill_data   (slice_fill_data[3*2*POS_BITS +: 2*POS_BITS]),
    .fill_done   (slice_fill_done[3]),
    .res_valid   (slice_res_valid[3]),
    .res_data    (slice_res_data[3*POS_BITS +: POS_BITS]),
    .res_credit  (slice_res_credit[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     ('0),
    .scan_out    (slice_scan_out[3])
  );

  // DISPATCH AND REORDER PARTITION
  dispatch_reorder u_dispatch (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .cmd_valid         (cmd_valid),
    .cmd_fill          (cmd_fill),
    .cmd_data          (cmd_data),
    .cmd_credit        (cmd_credit),
    .fill_grant        (fill_grant),
    .cfg_threshold0    (cfg_threshold0),
    .cfg_threshold1    (cfg_threshold1),
    .cfg_threshold2    (cfg_threshold2),
    .cfg_level_shift   (cfg_level_shift),
    .cfg_tile_close    (cfg_tile_close),
    .box_valid         (dispatch_box_valid),
    .box_data          (dispatch_box_data),
    .slice_box_taken   (dispatch_box_taken),
    .slice_read_done   (dispatch_read_done),
    .slice_read_buffer (dispatch_read_buffer),
    .slice_fill_done   (dispatch_fill_done),
    .slice_res_valid   (dispatch_res_valid),
    .slice_res_data    (dispatch_res_data),
    .res_credit        (dispatch_res_credit),
    .out_valid         (out_valid),
    .out_ready         (out_ready),
    .out_data          (out_data),
    .out_last          (out_last),
    .out_user          (out_user),
    .dir_state         (dir_state),
    .dir_refs          (dir_refs),
    .status_idle       (status_idle),
    .status_fill_held  (status_fill_held),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           ('0),
    .scan_out          (dispatch_scan_out)
  );

  // RESULT STREAM PORT
  stream_port u_stream (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_last      (out_last),
    .out_user      (out_user),
    .res_tvalid    (res_tvalid),
    .res_tready    (res_tready),
    .res_tdata     (res_tdata),
    .res_tlast     (res_tlast),
    .res_tuser     (res_tuser),
    .packet_event  (packet_event),
    .illegal_event (illegal_event),
    .busy          (stream_busy)
  );

  // REGISTERS
  assign top_busy = command_busy | fill_busy | broadcast_busy | (link_busy != '0) | stream_busy;

  core_registers u_core_registers (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .threshold0       (threshold0),
    .threshold1       (threshold1),
    .threshold2       (threshold2),
    .level_shift      (level_shift),
    .tile_close       (tile_close),
    .cfg_threshold0   (cfg_threshold0),
    .cfg_threshold1   (cfg_threshold1),
    .cfg_threshold2   (cfg_threshold2),
    .cfg_level_shift  (cfg_level_shift),
    .cfg_tile_close   (cfg_tile_close),
    .box_event        (box_event),
    .packet_event     (packet_event),
    .illegal_event    (illegal_event),
    .fill_done        (dispatch_fill_done),
    .fill_error_event (fill_error_event),
    .grant            (grant),
    .grant_buffer     ({tile_user[2:1], tile_user[3]}),
    .grant_tag        (tile_user[19:4]),
    .grant_origin     (tile_user[51:20]),
    .dir_state        (dir_state),
    .dir_refs         (dir_refs),
    .status_idle      (status_idle),
    .status_fill_held (status_fill_held),
    .top_busy         (top_busy),
    .box_count        (box_count),
    .packet_count     (packet_count),
    .tile_count       (tile_count),
    .illegal_count    (illegal_count),
    .fill_error_count (fill_error_count),
    .buffer_state     (buffer_state),
    .buffer_origin    (buffer_origin),
    .core_idle        (core_idle),
    .fill_held        (fill_held)
  );

  register_block u_registers (
    .lite_clk         (lite_clk),
    .lite_rst_n       (lite_reset_n),
    .scan_en          (scan_en),
    .axil_awvalid     (axil_awvalid),
    .axil_awready     (axil_awready),
    .axil_awaddr      (axil_awaddr[11:2]),
    .axil_wvalid      (axil_wvalid),
    .axil_wready      (axil_wready),
    .axil_wdata       (axil_wdata),
    .axil_wstrb       (axil_wstrb),
    .axil_bvalid      (axil_bvalid),
    .axil_bready      (axil_bready),
    .axil_bresp       (axil_bresp),
    .axil_arvalid     (axil_arvalid),
    .axil_arready     (axil_arready),
    .axil_araddr      (axil_araddr[11:2]),
    .axil_rvalid      (axil_rvalid),
    .axil_rready      (axil_rready),
    .axil_rdata       (axil_rdata),
    .axil_rresp       (axil_rresp),
    .threshold0       (threshold0),
    .threshold1       (threshold1),
    .threshold2       (threshold2),
    .level_shift      (level_shift),
    .tile_close       (tile_close),
    .core_in_reset    (!core_rst_n),
    .core_idle        (core_idle),
    .fill_held        (fill_held),
    .box_count        (box_count),
    .packet_count     (packet_count),
    .tile_count       (tile_count),
    .illegal_count    (illegal_count),
    .fill_error_count (fill_error_count),
    .buffer_state     (buffer_state),
    .buffer_origin    (buffer_origin)
  );

  // SCAN
  // The chains are stitched after synthesis; until then the scan output is tied low.
  assign scan_out = '0;

endmodule
