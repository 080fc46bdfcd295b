module im2col_top
  import im2col_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        pclk,
  input  logic                        presetn,
  input  logic                        apb_psel,
  input  logic                        apb_penable,
  input  logic                        apb_pwrite,
  input  logic [11:0]                 apb_paddr,
  input  logic [31:0]                 apb_pwdata,
  output logic [31:0]                 apb_prdata,
  output logic                        apb_pready,
  output logic                        apb_pslverr,

  input  logic                        tck,
  input  logic                        trst_n,
  input  logic                        jtag_tms,
  input  logic                        jtag_tdi,
  output logic                        jtag_tdo,
  output logic                        jtag_tdo_en,

  input  logic                        net_wr_valid,
  input  logic [ADDR_BITS-1:0]        net_wr_addr,
  input  logic [WORD_BITS-1:0]        net_wr_data,
  output logic                        net_wr_ready,

  output logic                        eng0_valid,
  output logic                        eng0_last,
  output logic [16*WINDOW_COLUMNS-1:0] eng0_data,
  input  logic                        eng0_ready,
  output logic                        eng1_valid,
  output logic                        eng1_last,
  output logic [16*WINDOW_COLUMNS-1:0] eng1_data,
  input  logic                        eng1_ready,
  output logic                        eng2_valid,
  output logic                        eng2_last,
  output logic [16*WINDOW_COLUMNS-1:0] eng2_data,
  input  logic                        eng2_ready,
  output logic                        eng3_valid,
  output logic                        eng3_last,
  output logic [16*WINDOW_COLUMNS-1:0] eng3_data,
  input  logic                        eng3_ready,

  input  logic                        test_mode,
  input  logic                        scan_en,
  input  logic [7:0]                  scan_in,
  output logic [7:0]                  scan_out
);

  // The slices' chains are joined here, west to east. The layout adds the
  // top's own segment and its lockup latches between slice 3 and scan_out.
  logic [7:0] slice_scan_out [4];

  assign scan_out = slice_scan_out[3];

  // resets and the apb clock
  logic core_rst_n;
  logic apb_clk;
  logic apb_rst_n;

  reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  clock_mux u_apb_clock_mux (
    .clk_func    (pclk),
    .clk_test    (clk),
    .select_test (scan_en),
    .clk_out     (apb_clk)
  );

  reset_sync u_apb_reset_sync (
    .clk       (apb_clk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  // register file
  logic        layer_request;
  logic [20:0] layer_shape;
  logic [14:0] layer_kernel;
  logic [15:0] layer_padding;
  logic [23:0] layer_base;
  logic        layer_ack;
  logic [2:0]  layer_code;
  logic        layer_busy;
  logic        core_reset_flag;

  apb_regfile u_regfile (
    .clk             (apb_clk),
    .rst_n           (apb_rst_n),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .layer_request   (layer_request),
    .layer_shape     (layer_shape),
    .layer_kernel    (layer_kernel),
    .layer_padding   (layer_padding),
    .layer_base      (layer_base),
    .layer_ack       (layer_ack),
    .layer_code      (layer_code),
    .layer_busy      (layer_busy),
    .core_reset_flag (core_reset_flag),
    .bist_done       (bist_done_report),
    .bist_fail       (bist_fail_report)
  );

  // start control and slice configuration
  logic [6:0]        cfg_in_width;
  logic [7:0]        cfg_in_height;
  logic [4:0]        cfg_groups;
  logic [2:0]        cfg_kernel;
  logic [2:0]        cfg_stride;
  logic [2:0]        cfg_dilation;
  logic [3:0]        cfg_pad_top;
  logic [3:0]        cfg_pad_left;
  logic [6:0]        cfg_out_width;
  logic [8:0]        cfg_out_height;
  logic [2:0]        cfg_run_rows;
  logic [7:0]        cfg_base;
  logic [7:0]        cfg_row_pitch;
  logic [7:0]        cfg_group_pitch;
  logic              ctl_start;
  logic [SLICES-1:0] ctl_busy;

  logic              bist_request;
  logic              bist_ack;
  logic              bist_answer;
  logic [1:0]        bist_outcome;
  logic              bist_accept;
  logic              bist_finished;
  logic              bist_running;
  logic              bist_done;
  logic              bist_done_next;
  logic              bist_done_report;
  logic              bist_fail_report;
  logic [MACROS-1:0] bist_fail;
  logic              write_hold;

  start_control u_start_control (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .layer_request   (layer_request),
    .layer_shape     (layer_shape),
    .layer_kernel    (layer_kernel),
    .layer_padding   (layer_padding),
    .layer_base      (layer_base),
    .layer_ack       (layer_ack),
    .layer_code      (layer_code),
    .layer_busy      (layer_busy),
    .core_reset_flag (core_reset_flag),
    .bist_request    (bist_request),
    .bist_ack        (bist_ack),
    .bist_answer     (bist_answer),
    .bist_outcome    (bist_outcome),
    .bist_accept     (bist_accept),
    .bist_finished   (bist_finished),
    .write_hold      (write_hold),
    .cfg_in_width    (cfg_in_width),
    .cfg_in_height   (cfg_in_height),
    .cfg_groups      (cfg_groups),
    .cfg_kernel      (cfg_kernel),
    .cfg_stride      (cfg_stride),
    .cfg_dilation    (cfg_dilation),
    .cfg_pad_top     (cfg_pad_top),
    .cfg_pad_left    (cfg_pad_left),
    .cfg_out_width   (cfg_out_width),
    .cfg_out_height  (cfg_out_height),
    .cfg_run_rows    (cfg_run_rows),
    .cfg_base        (cfg_base),
    .cfg_row_pitch   (cfg_row_pitch),
    .cfg_group_pitch (cfg_group_pitch),
    .ctl_start       (ctl_start),
    .ctl_busy        (ctl_busy)
  );

  // network write port
  logic                 write_valid;
  logic [ADDR_BITS-1:0] write_addr;
  logic [BANKS-1:0]     write_bank;
  logic                 write_grant;
  logic [WORD_BITS-1:0] bank_wdata;
  logic                 write_empty;

  net_write_port u_net_write_port (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .net_wr_valid (net_wr_valid),
    .net_wr_addr  (net_wr_addr),
    .net_wr_data  (net_wr_data),
    .net_wr_ready (net_wr_ready),
    .hold         (write_hold),
    .head_valid   (write_valid),
    .head_addr    (write_addr),
    .head_bank    (write_bank),
    .grant        (write_grant),
    .bank_wdata   (bank_wdata),
    .empty        (write_empty)
  );

  // arbiter
  logic [SLICES-1:0]                 rd_req_valid;
  logic [SLICES-1:0][ADDR_BITS-1:0]  rd_req_addr;
  logic [BANKS-1:0]                  bank_ce;
  logic [BANKS-1:0]                  bank_we;
  logic [BANKS-1:0][INDEX_BITS-1:0]  bank_index;
  logic [SLICES-1:0]                 grant_valid;
  logic [SLICES-1:0][2:0]            grant_bank;
  logic                              arbiter_idle;

  bank_arbiter u_bank_arbiter (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .read_valid     (rd_req_valid),
    .read_addr      (rd_req_addr),
    .write_valid    (write_valid),
    .write_addr     (write_addr),
    .write_bank_hot (write_bank),
    .write_grant    (write_grant),
    .bank_ce        (bank_ce),
    .bank_we        (bank_we),
    .bank_index     (bank_index),
    .response_valid (grant_valid),
    .response_bank  (grant_bank),
    .idle           (arbiter_idle)
  );

  // tile banks
  logic                          bank_bist_select;
  logic                          bank_bist_ce;
  logic                          bank_bist_we;
  logic [INDEX_BITS-1:0]         bank_bist_addr;
  logic [WORD_BITS-1:0]          bank_bist_wdata;
  logic [BANKS-1:0][WORD_BITS-1:0] bank_rdata;

  tile_bank u_bank0 (
    .clk         (clk),
    .bist_select (bank_bist_select),
    .ce          (bank_ce[0]),
    .we          (bank_we[0]),
    .addr        (bank_index[0]),
    .wdata       (bank_wdata),
    .bist_ce     (bank_bist_ce),
    .bist_we     (bank_bist_we),
    .bist_addr   (bank_bist_addr),
    .bist_wdata  (bank_bist_wdata),
    .rdata       (bank_rdata[0])
  );

  tile_bank u_bank1 (
    .clk         (clk),
    .bist_select (bank_bist_select),
    .ce          (bank_ce[1]),
    .we          (bank_we[1]),
    .addr        (bank_index[1]),
    .wdata       (bank_wdata),
    .bist_ce     (bank_bist_ce),
    .bist_we     (bank_bist_we),
    .bist_addr   (bank_bist_addr),
    .bist_wdata  (bank_bist_wdata),
    .rdata       (bank_rdata[1])
  );

  tile_bank u_bank2 (
    .clk         (clk),
    .bist_select (bank_bist_select),
    .ce          (bank_ce[2]),
    .we          (bank_we[2]),
    .addr        (bank_index[2]),
    .wdata       (bank_wdata),
    .bist_ce     (bank_bist_ce),
    .bist_we     (bank_bist_we),
    .bist_addr   (bank_bist_addr),
    .bist_wdata  (bank_bist_wdata),
    .rdata       (bank_rdata[2])
  );

  tile_bank u_bank3 (
    .clk         (clk),
    .bist_select (bank_bist_select),
    .ce          (bank_ce[3]),
    .we          (bank_we[3]),
    .addr        (bank_index[3]),
    .wdata       (bank_wdata),
    .bist_ce     (bank_bist_ce),
    .bist_we     (bank_bist_we),
    .bist_addr   (bank_bist_addr),
    .bist_wdata  (bank_bist_wdata),
    .rdata       (bank_rdata[3])
  );

  tile_bank u_bank4 (
    .clk         (clk),
    .bist_select (bank_bist_select),
    .ce          (bank_ce[4]),
    .we          (bank_we[4]),
    .addr        (bank_index[4]),
    .wdata       (bank_wdata),
    .bist_ce     (bank_bist_ce),
    .bist_we     (bank_bist_we),
    .bist_addr   (bank_bist_addr),
    .bist_wdata  (bank_bist_wdata),
    .rdata       (bank_rdata[4])
  );

  tile_bank u_bank5 (
    .clk         (clk),
    .bist_select (bank_bist_select),
    .ce          (bank_ce[5]),
    .we          (bank_we[5]),
    .addr        (bank_index[5]),
    .wdata       (bank_wdata),
    .bist_ce     (bank_bist_ce),
    .bist_we     (bank_bist_we),
    .bist_addr   (bank_bist_addr),
    .bist_wdata  (bank_bist_wdata),
    .rdata       (bank_rdata[5])
  );

  tile_bank u_bank6 (
    .clk         (clk),
    .bist_select (bank_bist_select),
    .ce          (bank_ce[6]),
    .we          (bank_we[6]),
    .addr        (bank_index[6]),
    .wdata       (bank_wdata),
    .bist_ce     (bank_bist_ce),
    .bist_we     (bank_bist_we),
    .bist_addr   (bank_bist_addr),
    .bist_wdata  (bank_bist_wdata),
    .rdata       (bank_rdata[6])
  );

  tile_bank u_bank7 (
    .clk         (clk),
    .bist_select (bank_bist_select),
    .ce          (bank_ce[7]),
    .we          (bank_we[7]),
    .addr        (bank_index[7]),
    .wdata       (bank_wdata),
    .bist_ce     (bank_bist_ce),
    .bist_we     (bank_bist_we),
    .bist_addr   (bank_bist_addr),
    .bist_wdata  (bank_bist_wdata),
    .rdata       (bank_rdata[7])
  );

  // read crossbar
  logic [SLICES-1:0]                rd_rsp_valid;
  logic [SLICES-1:0][WORD_BITS-1:0] rd_rsp_data;

  read_crossbar u_read_crossbar (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .grant_valid  (grant_valid),
    .grant_bank   (grant_bank),
    .bank_rdata   (bank_rdata),
    .rd_rsp_valid (rd_rsp_valid),
    .rd_rsp_data  (rd_rsp_data)
  );

  // memory bist
  logic                   slice_mbist_start;
  logic [SLICES-1:0]      slice_mbist_done;
  logic [SLICES-1:0][3:0] slice_mbist_fail;

  mbist_controller u_mbist_controller (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .accept           (bist_accept),
    .tile_idle        (write_empty && arbiter_idle),
    .finished         (bist_finished),
    .running          (bist_running),
    .done             (bist_done),
    .done_next        (bist_done_next),
    .fail             (bist_fail),
    .bank_bist_select (bank_bist_select),
    .bank_bist_ce     (bank_bist_ce),
    .bank_bist_we     (bank_bist_we),
    .bank_bist_addr   (bank_bist_addr),
    .bank_bist_wdata  (bank_bist_wdata),
    .bank_rdata       (bank_rdata),
    .slice_start      (slice_mbist_start),
    .slice_done       (slice_mbist_done),
    .slice_fail       (slice_mbist_fail)
  );

  bist_report u_bist_report (
    .clk         (clk),
    .done        (bist_done),
    .done_next   (bist_done_next),
    .fail        (bist_fail),
    .done_report (bist_done_report),
    .fail_report (bist_fail_report)
  );

  jtag_tap u_jtag_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .jtag_tms     (jtag_tms),
    .jtag_tdi     (jtag_tdi),
    .jtag_tdo     (jtag_tdo),
    .jtag_tdo_en  (jtag_tdo_en),
    .bist_request (bist_request),
    .bist_ack     (bist_ack),
    .bist_answer  (bist_answer),
    .bist_outcome (bist_outcome),
    .bist_running (bist_running),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail),
    .core_reset_flag (core_reset_flag)
  );

  // window slices, west to east
  logic [SLICES-1:0][16*WINDOW_COLUMNS-1:0] eng_data;
  logic [SLICES-1:0]                        eng_valid;
  logic [SLICES-1:0]                        eng_last;
  logic [SLICES-1:0]                        eng_ready;

  assign eng_ready = {eng3_ready, eng2_ready, eng1_ready, eng0_ready};
  assign eng0_valid = eng_valid[0];
  assign eng1_valid = eng_valid[1];
  assign eng2_valid = eng_valid[2];
  assign eng3_valid = eng_valid[3];
  assign eng0_last = eng_last[0];
  assign eng1_last = eng_last[1];
  assign eng2_last = eng_last[2];
  assign eng3_last = eng_last[3];
  assign eng0_data = eng_data[0];
  assign eng1_data = eng_data[1];
  assign eng2_data = eng_data[2];
  assign eng3_data = eng_data[3];

  im2col_slice u_slice0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .rd_req_valid    (rd_req_valid[0]),
    .rd_req_addr     (rd_req_addr[0]),
    .rd_rsp_valid    (rd_rsp_valid[0]),
    .rd_rsp_data     (rd_rsp_data[0]),
    .cfg_in_width    (cfg_in_width),
    .cfg_in_height   (cfg_in_height),
    .cfg_groups      (cfg_groups),
    .cfg_kernel      (cfg_kernel),
    .cfg_stride      (cfg_stride),
    .cfg_dilation    (cfg_dilation),
    .cfg_pad_top     (cfg_pad_top),
    .cfg_pad_left    (cfg_pad_left),
    .cfg_out_width   (cfg_out_width),
    .cfg_out_height  (cfg_out_height),
    .cfg_run_rows    (cfg_run_rows),
    .cfg_base        (cfg_base),
    .cfg_row_pitch   (cfg_row_pitch),
    .cfg_group_pitch (cfg_group_pitch),
    .cfg_slice_id    (2'd0),
    .ctl_start       (ctl_start),
    .ctl_busy        (ctl_busy[0]),
    .eng_valid       (eng_valid[0]),
    .eng_last        (eng_last[0]),
    .eng_data        (eng_data[0]),
    .eng_ready       (eng_ready[0]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (slice_scan_out[0]),
    .mbist_start     (slice_mbist_start),
    .mbist_done      (slice_mbist_done[0]),
    .mbist_fail      (slice_mbist_fail[0])
  );

  im2col_slice u_slice1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .rd_req_valid    (rd_req_valid[1]),
    .rd_req_addr     (rd_req_addr[1]),
    .rd_rsp_valid    (rd_rsp_valid[1]),
    .rd_rsp_data     (rd_rsp_data[1]),
    .cfg_in_width    (cfg_in_width),
    .cfg_in_height   (cfg_in_height),
    .cfg_groups      (cfg_groups),
    .cfg_kernel      (cfg_kernel),
    .cfg_stride      (cfg_stride),
    .cfg_dilation    (cfg_dilation),
    .cfg_pad_top     (cfg_pad_top),
    .cfg_pad_left    (cfg_pad_left),
    .cfg_out_width   (cfg_out_width),
    .cfg_out_height  (cfg_out_height),
    .cfg_run_rows    (cfg_run_rows),
    .cfg_base        (cfg_base),
    .cfg_row_pitch   (cfg_row_pitch),
    .cfg_group_pitch (cfg_group_pitch),
    .cfg_slice_id    (2'd1),
    .ctl_start       (ctl_start),
    .ctl_busy        (ctl_busy[1]),
    .eng_valid       (eng_valid[1]),
    .eng_last        (eng_last[1]),
    .eng_data        (eng_data[1]),
    .eng_ready       (eng_ready[1]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (slice_scan_out[0]),
    .scan_out        (slice_scan_out[1]),
    .mbist_start     (slice_mbist_start),
    .mbist_done      (slice_mbist_done[1]),
    .mbist_fail      (slice_mbist_fail[1])
  );

  im2col_slice u_slice2 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .rd_req_valid    (rd_req_valid[2]),
    .rd_req_addr     (rd_req_addr[2]),
    .rd_rsp_valid    (rd_rsp_valid[2]),
    .rd_rsp_data     (rd_rsp_data[2]),
    .cfg_in_width    (cfg_in_width),
    .cfg_in_height   (cfg_in_height),
    .cfg_groups      (cfg_groups),
    .cfg_kernel      (cfg_kernel),
    .cfg_stride      (cfg_stride),
    .cfg_dilation    (cfg_dilation),
    .cfg_pad_top     (cfg_pad_top),
    .cfg_pad_left    (cfg_pad_left),
    .cfg_out_width   (cfg_out_width),
    .cfg_out_height  (cfg_out_height),
    .cfg_run_rows    (cfg_run_rows),
    .cfg_base        (cfg_base),
    .cfg_row_pitch   (cfg_row_pitch),
    .cfg_group_pitch (cfg_group_pitch),
    .cfg_slice_id    (2'd2),
    .ctl_start       (ctl_start),
    .ctl_busy        (ctl_busy[2]),
    .eng_valid       (eng_valid[2]),
    .eng_last        (eng_last[2]),
    .eng_data        (eng_data[2]),
    .eng_ready       (eng_ready[2]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (slice_scan_out[1]),
    .scan_out        (slice_scan_out[2]),
    .mbist_start     (slice_mbist_start),
    .mbist_done      (slice_mbist_done[2]),
    .mbist_fail      (slice_mbist_fail[2])
  );

  im2col_slice u_slice3 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .rd_req_valid    (rd_req_valid[3]),
    .rd_req_addr     (rd_req_addr[3]),
    .rd_rsp_valid    (rd_rsp_valid[3]),
    .rd_rsp_data     (rd_rsp_data[3]),
    .cfg_in_width    (cfg_in_width),
    .cfg_in_height   (cfg_in_height),
    .cfg_groups      (cfg_groups),
    .cfg_kernel      (cfg_kernel),
    .cfg_stride      (cfg_stride),
    .cfg_dilation    (cfg_dilation),
    .cfg_pad_top     (cfg_pad_top),
    .cfg_pad_left    (cfg_pad_left),
    .cfg_out_width   (cfg_out_width),
    .cfg_out_height  (cfg_out_height),
    .cfg_run_rows    (cfg_run_rows),
    .cfg_base        (cfg_base),
    .cfg_row_pitch   (cfg_row_pitch),
    .cfg_group_pitch (cfg_group_pitch),
    .cfg_slice_id    (2'd3),
    .ctl_start       (ctl_start),
    .ctl_busy        (ctl_busy[3]),
    .eng_valid       (eng_valid[3]),
    .eng_last        (eng_last[3]),
    .eng_data        (eng_data[3]),
    .eng_ready       (eng_ready[3]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (slice_scan_out[2]),
    .scan_out        (slice_scan_out[3]),
    .mbist_start     (slice_mbist_start),
    .mbist_done      (slice_mbist_done[3]),
    .mbist_fail      (slice_mbist_fail[3])
  );

endmodule
