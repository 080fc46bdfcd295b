// The slice with its inputs held to the rules at its ports: the cfg_* inputs
// change only while the slice is idle and not in the cycle before a start, a
// start comes only while the slice is idle, and a response comes only for a
// request made five cycles or more before it. The scan, test and BIST inputs
// are held at 0.
module slice_port_harness #(
  parameter int W = im2col_pkg::WINDOW_COLUMNS
) (
  input  logic            clk,
  input  logic            rst_n,
  output logic            rd_req_valid,
  output logic [10:0]     rd_req_addr,
  input  logic            rd_rsp_valid,
  input  logic [127:0]    rd_rsp_data,
  input  logic            cfg_load,
  input  logic [6:0]      cfg_in_width,
  input  logic [7:0]      cfg_in_height,
  input  logic [4:0]      cfg_groups,
  input  logic [2:0]      cfg_kernel,
  input  logic [2:0]      cfg_stride,
  input  logic [2:0]      cfg_dilation,
  input  logic [3:0]      cfg_pad_top,
  input  logic [3:0]      cfg_pad_left,
  input  logic [6:0]      cfg_out_width,
  input  logic [8:0]      cfg_out_height,
  input  logic [2:0]      cfg_run_rows,
  input  logic [7:0]      cfg_base,
  input  logic [7:0]      cfg_row_pitch,
  input  logic [7:0]      cfg_group_pitch,
  input  logic [1:0]      cfg_slice_id,
  input  logic            ctl_start,
  output logic            ctl_busy,
  output logic            eng_valid,
  output logic            eng_last,
  output logic [16*W-1:0] eng_data,
  input  logic            eng_ready,
  output logic            mbist_done,
  output logic [3:0]      mbist_fail
);

  // layer configuration
  logic [6:0] held_in_width;
  logic [7:0] held_in_height;
  logic [4:0] held_groups;
  logic [2:0] held_kernel;
  logic [2:0] held_stride;
  logic [2:0] held_dilation;
  logic [3:0] held_pad_top;
  logic [3:0] held_pad_left;
  logic [6:0] held_out_width;
  logic [8:0] held_out_height;
  logic [2:0] held_run_rows;
  logic [7:0] held_base;
  logic [7:0] held_row_pitch;
  logic [7:0] held_group_pitch;
  logic [1:0] held_slice_id;
  logic       config_changed;
  logic       seen_load;
  logic       seen_start;

  assign seen_start = ctl_start && !ctl_busy && !config_changed && !cfg_load;
  assign seen_load = cfg_load && !ctl_busy && !seen_start;

  always_ff @(posedge clk) begin
    config_changed <= seen_load;
    if (seen_load) begin
      held_in_width <= cfg_in_width;
      held_in_height <= cfg_in_height;
      held_groups <= cfg_groups;
      held_kernel <= cfg_kernel;
      held_stride <= cfg_stride;
      held_dilation <= cfg_dilation;
      held_pad_top <= cfg_pad_top;
      held_pad_left <= cfg_pad_left;
      held_out_width <= cfg_out_width;
      held_out_height <= cfg_out_height;
      held_run_rows <= cfg_run_rows;
      held_base <= cfg_base;
      held_row_pitch <= cfg_row_pitch;
      held_group_pitch <= cfg_group_pitch;
      held_slice_id <= cfg_slice_id;
    end
  end

  // responses, in request order
  logic [3:0] request_age;
  logic [4:0] answerable;
  logic       seen_response;

  assign seen_response = rd_rsp_valid && rst_n && (answerable != 5'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_age <= '0;
      answerable <= '0;
    end else begin
      request_age <= {request_age[2:0], rd_req_valid};
      answerable <= answerable + 5'(request_age[3]) - 5'(seen_response);
    end
  end

  logic [7:0] scan_out;

  im2col_slice u_slice (
    .clk             (clk),
    .rst_n           (rst_n),
    .rd_req_valid    (rd_req_valid),
    .rd_req_addr     (rd_req_addr),
    .rd_rsp_valid    (seen_response),
    .rd_rsp_data     (rd_rsp_data),
    .cfg_in_width    (held_in_width),
    .cfg_in_height   (held_in_height),
    .cfg_groups      (held_groups),
    .cfg_kernel      (held_kernel),
    .cfg_stride      (held_stride),
    .cfg_dilation    (held_dilation),
    .cfg_pad_top     (held_pad_top),
    .cfg_pad_left    (held_pad_left),
    .cfg_out_width   (held_out_width),
    .cfg_out_height  (held_out_height),
    .cfg_run_rows    (held_run_rows),
    .cfg_base        (held_base),
    .cfg_row_pitch   (held_row_pitch),
    .cfg_group_pitch (held_group_pitch),
    .cfg_slice_id    (held_slice_id),
    .ctl_start       (seen_start),
    .ctl_busy        (ctl_busy),
    .eng_valid       (eng_valid),
    .eng_last        (eng_last),
    .eng_data        (eng_data),
    .eng_ready       (eng_ready),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (8'h0),
    .scan_out        (scan_out),
    .mbist_start     (1'b0),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail)
  );

endmodule
