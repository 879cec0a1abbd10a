// Selection-compaction and gather block
module scg #(
  parameter int ROB_DEPTH = 28
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [511:0] s_axis_tdata,
  input  logic [16:0]  s_axis_tuser,
  input  logic         s_axis_tlast,

  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [511:0] m_axis_tdata,
  output logic [63:0]  m_axis_tkeep,
  output logic         m_axis_tlast,

  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  localparam int QUEUE_DEPTH = 11;

  // Scan chains are stitched in the layout.
  logic unused_scan;

  assign unused_scan = ^scan_in;
  assign scan_out = 9'd0;

  // resets
  logic main_rst_n;
  logic ingress_port_rst_n;
  logic egress_port_rst_n;
  logic apb_rst_n;

  scg_reset_sync main_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (main_rst_n)
  );

  // Gate each stream's ready or valid through a synchronizer copy of its own, which can sit by its port, so
  // that the output path has one gate and does not reach the main reset's buffer tree. The copies assert and
  // release in step with main_reset.
  scg_reset_sync ingress_port_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (ingress_port_rst_n)
  );

  scg_reset_sync egress_port_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (egress_port_rst_n)
  );

  scg_reset_sync apb_reset (
    .clk       (apb_pclk),
    .rst_in_n  (apb_presetn),
    .rst_out_n (apb_rst_n)
  );

  // ingress and column write stage
  logic         ingress_ready;
  logic         hold;
  logic         held;
  logic         tile_start;
  logic         tile_fault;
  logic         fault_type;
  logic         fault_early;
  logic         fault_late;
  logic         row_valid;
  logic         row_end;
  logic [8:0]   row_beat;
  logic [15:0]  row_bitmap;
  logic [4:0]   row_count;
  logic [511:0] beat_data;
  logic         cw_valid;
  logic [7:0]   cw_line;
  logic         cw_half;
  logic [511:0] cw_data;
  logic         cw_check;
  logic         cw_accept;
  logic         g_marker_done;
  logic         q_pop;
  logic [1:0]   packer_extra;

  scg_ingress #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) ingress (
    .clk           (clk),
    .rst_n         (main_rst_n),
    .scan_en       (scan_en),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (ingress_ready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .hold          (hold),
    .held          (held),
    .tile_start    (tile_start),
    .tile_fault    (tile_fault),
    .fault_type    (fault_type),
    .fault_early   (fault_early),
    .fault_late    (fault_late),
    .row_valid     (row_valid),
    .row_end       (row_end),
    .row_beat      (row_beat),
    .row_bitmap    (row_bitmap),
    .row_count     (row_count),
    .beat_data     (beat_data),
    .cw_valid      (cw_valid),
    .cw_line       (cw_line),
    .cw_half       (cw_half),
    .cw_data       (cw_data),
    .cw_check      (cw_check),
    .cw_accept     (cw_accept),
    .g_marker_done (g_marker_done),
    .q_pop         (q_pop),
    .packer_extra  (packer_extra)
  );

  assign s_axis_tready = ingress_ready && ingress_port_rst_n;

  // prefix popcount
  logic         popcount_valid;
  logic         popcount_end;
  logic [4:0]   popcount_count;
  logic [8:0]   popcount_beat;
  logic [15:0]  popcount_selected;
  logic [63:0]  popcount_shift;
  logic [511:0] popcount_codes;

  scg_popcount popcount (
    .clk          (clk),
    .rst_n        (main_rst_n),
    .scan_en      (scan_en),
    .in_valid     (row_valid),
    .in_end       (row_end),
    .in_beat      (row_beat),
    .in_bitmap    (row_bitmap),
    .in_count     (row_count),
    .in_codes     (beat_data),
    .out_valid    (popcount_valid),
    .out_end      (popcount_end),
    .out_count    (popcount_count),
    .out_beat     (popcount_beat),
    .out_selected (popcount_selected),
    .out_shift    (popcount_shift),
    .out_codes    (popcount_codes)
  );

  // compaction butterfly
  logic         compact_valid;
  logic         compact_end;
  logic [4:0]   compact_count;
  logic [8:0]   compact_beat;
  logic [63:0]  compact_lane;
  logic [511:0] compact_codes;

  scg_butterfly butterfly (
    .clk         (clk),
    .rst_n       (main_rst_n),
    .scan_en     (scan_en),
    .in_valid    (popcount_valid),
    .in_end      (popcount_end),
    .in_count    (popcount_count),
    .in_beat     (popcount_beat),
    .in_selected (popcount_selected),
    .in_shift    (popcount_shift),
    .in_codes    (popcount_codes),
    .out_valid   (compact_valid),
    .out_end     (compact_end),
    .out_count   (compact_count),
    .out_beat    (compact_beat),
    .out_lane    (compact_lane),
    .out_codes   (compact_codes)
  );

  // packer
  logic [4:0]   queue_occupancy;
  logic         first_valid;
  logic         first_marker;
  logic [3:0]   first_count;
  logic         second_valid;
  logic         second_marker;
  logic [3:0]   second_count;
  logic [207:0] word_position;
  logic [511:0] word_codes;

  scg_packer #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) packer (
    .clk             (clk),
    .rst_n           (main_rst_n),
    .scan_en         (scan_en),
    .in_valid        (compact_valid),
    .in_end          (compact_end),
    .in_count        (compact_count),
    .in_beat         (compact_beat),
    .in_lane         (compact_lane),
    .in_codes        (compact_codes),
    .queue_occupancy (queue_occupancy),
    .first_valid     (first_valid),
    .first_marker    (first_marker),
    .first_count     (first_count),
    .second_valid    (second_valid),
    .second_marker   (second_marker),
    .second_count    (second_count),
    .word_position   (word_position),
    .word_codes      (word_codes),
    .extra_written   (packer_extra)
  );

  // word queue
  logic         q_valid;
  logic         q_marker;
  logic [3:0]   q_count;
  logic [103:0] q_position;
  logic [255:0] q_codes;

  scg_word_queue #(
    .DEPTH (QUEUE_DEPTH)
  ) word_queue (
    .clk           (clk),
    .rst_n         (main_rst_n),
    .scan_en       (scan_en),
    .first_valid   (first_valid),
    .first_marker  (first_marker),
    .first_count   (first_count),
    .second_valid  (second_valid),
    .second_marker (second_marker),
    .second_count  (second_count),
    .word_position (word_position),
    .word_codes    (word_codes),
    .occupancy     (queue_occupancy),
    .q_valid       (q_valid),
    .q_marker      (q_marker),
    .q_count       (q_count),
    .q_position    (q_position),
    .q_codes       (q_codes),
    .q_pop         (q_pop)
  );

  // gather
  logic                   lat_clear;
  logic [3:0]             g_latency_max;
  logic [15:0]            g_replays;
  logic [3:0]             g_write_valid;
  logic [4*ROB_DEPTH-1:0] g_write_slot;
  logic [127:0]           g_write_data;
  logic [3:0]             g_code_valid;
  logic [19:0]            g_code_slot;
  logic [127:0]           g_code_data;
  logic [ROB_DEPTH-1:0]   r_free;
  logic [5:0]             g_close_count;
  logic                   e_close_pending;

  scg_gather #(
    .ROB_DEPTH (ROB_DEPTH)
  ) gather (
    .clk             (clk),
    .rst_n           (main_rst_n),
    .scan_en         (scan_en),
    .q_valid         (q_valid),
    .q_marker        (q_marker),
    .q_count         (q_count),
    .q_position      (q_position),
    .q_codes         (q_codes),
    .q_pop           (q_pop),
    .cw_valid        (cw_valid),
    .cw_line         (cw_line),
    .cw_half         (cw_half),
    .cw_data         (cw_data),
    .cw_check        (cw_check),
    .cw_accept       (cw_accept),
    .g_marker_done   (g_marker_done),
    .lat_clear       (lat_clear),
    .g_latency_max   (g_latency_max),
    .g_replays       (g_replays),
    .g_write_valid   (g_write_valid),
    .g_write_slot    (g_write_slot),
    .g_write_data    (g_write_data),
    .g_code_valid    (g_code_valid),
    .g_code_slot     (g_code_slot),
    .g_code_data     (g_code_data),
    .r_free          (r_free),
    .g_close_count   (g_close_count),
    .e_close_pending (e_close_pending)
  );

  // reorder buffer
  logic [7:0]   e_filled;
  logic [7:0]   e_open;
  logic         e_beat_done;
  logic [7:0]   r_retire;
  logic [511:0] r_row_data;

  scg_rob #(
    .ROB_DEPTH (ROB_DEPTH)
  ) rob (
    .clk           (clk),
    .rst_n         (main_rst_n),
    .scan_en       (scan_en),
    .g_write_valid (g_write_valid),
    .g_write_slot  (g_write_slot),
    .g_write_data  (g_write_data),
    .g_code_valid  (g_code_valid),
    .g_code_slot   (g_code_slot),
    .g_code_data   (g_code_data),
    .r_free        (r_free),
    .e_filled      (e_filled),
    .e_open        (e_open),
    .e_beat_done   (e_beat_done),
    .r_retire      (r_retire),
    .r_row_data    (r_row_data)
  );

  // egress
  logic       egress_valid;
  logic       e_beat_moved;
  logic [3:0] e_rows_moved;
  logic       e_tile_moved;

  scg_egress #(
    .ROB_DEPTH (ROB_DEPTH)
  ) egress (
    .clk             (clk),
    .rst_n           (main_rst_n),
    .scan_en         (scan_en),
    .r_retire        (r_retire),
    .r_row_data      (r_row_data),
    .e_filled        (e_filled),
    .e_open          (e_open),
    .e_beat_done     (e_beat_done),
    .g_marker_done   (g_marker_done),
    .g_close_count   (g_close_count),
    .e_close_pending (e_close_pending),
    .m_axis_tvalid   (egress_valid),
    .m_axis_tready   (m_axis_tready),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tkeep    (m_axis_tkeep),
    .m_axis_tlast    (m_axis_tlast),
    .e_beat_moved    (e_beat_moved),
    .e_rows_moved    (e_rows_moved),
    .e_tile_moved    (e_tile_moved)
  );

  assign m_axis_tvalid = egress_valid && egress_port_rst_n;

  // register crossing
  logic        pending_request;
  logic        request;
  logic        request_write;
  logic [3:0]  request_index;
  logic [2:0]  request_data;
  logic        acknowledge;
  logic [31:0] response_data;
  logic        response_error;

  scg_apb apb (
    .apb_pclk        (apb_pclk),
    .apb_rst_n       (apb_rst_n),
    .scan_en         (scan_en),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_pstrb       (apb_pstrb),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .pending_request (pending_request),
    .request         (request),
    .request_write   (request_write),
    .request_index   (request_index),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .response_error  (response_error),
    .main_rst_n      (main_rst_n)
  );

  scg_regs regs (
    .clk             (clk),
    .rst_n           (main_rst_n),
    .scan_en         (scan_en),
    .pending_request (pending_request),
    .request         (request),
    .request_write   (request_write),
    .request_index   (request_index),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .response_error  (response_error),
    .hold            (hold),
    .held            (held),
    .tile_start      (tile_start),
    .tile_fault      (tile_fault),
    .fault_type      (fault_type),
    .fault_early     (fault_early),
    .fault_late      (fault_late),
    .e_beat_moved    (e_beat_moved),
    .e_rows_moved    (e_rows_moved),
    .e_tile_moved    (e_tile_moved),
    .g_latency_max   (g_latency_max),
    .g_replays       (g_replays),
    .lat_clear       (lat_clear)
  );

endmodule
