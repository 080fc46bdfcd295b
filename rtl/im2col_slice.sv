module im2col_slice #(
  parameter int WINDOW_COLUMNS = im2col_pkg::WINDOW_COLUMNS
) (
  input  logic                         clk,
  input  logic                         rst_n,
  output logic                         rd_req_valid,
  output logic [10:0]                  rd_req_addr,
  input  logic                         rd_rsp_valid,
  input  logic [127:0]                 rd_rsp_data,
  input  logic [6:0]                   cfg_in_width,
  input  logic [7:0]                   cfg_in_height,
  input  logic [4:0]                   cfg_groups,
  input  logic [2:0]                   cfg_kernel,
  input  logic [2:0]                   cfg_stride,
  input  logic [2:0]                   cfg_dilation,
  input  logic [3:0]                   cfg_pad_top,
  input  logic [3:0]                   cfg_pad_left,
  input  logic [6:0]                   cfg_out_width,
  input  logic [8:0]                   cfg_out_height,
  input  logic [2:0]                   cfg_run_rows,
  input  logic [7:0]                   cfg_base,
  input  logic [7:0]                   cfg_row_pitch,
  input  logic [7:0]                   cfg_group_pitch,
  input  logic [1:0]                   cfg_slice_id,
  input  logic                         ctl_start,
  output logic                         ctl_busy,
  output logic                         eng_valid,
  output logic                         eng_last,
  output logic [16*WINDOW_COLUMNS-1:0] eng_data,
  input  logic                         eng_ready,
  input  logic                         test_mode,
  input  logic                         scan_en,
  input  logic [7:0]                   scan_in,
  output logic [7:0]                   scan_out,
  input  logic                         mbist_start,
  output logic                         mbist_done,
  output logic [3:0]                   mbist_fail
);

  localparam int W = WINDOW_COLUMNS;
  localparam int P = $clog2(W);
  localparam int BLOCKS = (im2col_pkg::ROW_PIXELS + W - 1) / W;

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // The port valids and the start and busy flops take rst_n itself; the rest
  // of the slice is reset from a local copy a cycle later, which is safe
  // because nothing can leave the slice while rst_n is low.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // layer start and busy
  logic start;
  logic layer_start;
  logic layer_empty;
  logic final_sent;
  logic busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start <= 1'b0;
      busy <= 1'b0;
    end else begin
      start <= ctl_start;
      if (ctl_start) begin
        busy <= 1'b1;
      end else if ((start && layer_empty) || final_sent) begin
        busy <= 1'b0;
      end
    end
  end

  assign ctl_busy = busy;

  // layer values
  logic [6:0]          in_width;
  logic [7:0]          in_height;
  logic [4:0]          groups;
  logic [2:0]          kernel;
  logic [2:0]          stride;
  logic [2:0]          dilation;
  logic [3:0]          pad_left;
  logic [6:0]          out_width;
  logic [8:0]          out_height;
  logic [2:0]          run_rows;
  logic [7:0]          base;
  logic [7:0]          row_pitch;
  logic [7:0]          group_pitch;
  logic [2:0]          period;
  logic [4:0]          period_step;
  logic                shift_mode;
  logic [2:0]          shift_columns;
  logic [2:0]          block_count;
  logic signed [7:0]   column_limit;
  logic [BLOCKS*8-1:0] block_end;
  logic [31:0]         residue_low;
  logic [31:0]         residue_high;
  logic [1:0]          first_residue;
  logic [9:0]          first_row;
  logic [4:0]          run_step;
  logic signed [11:0]  first_row_iy;
  logic [6:0]          run_iy_step;
  logic                several_runs;

  layer_setup #(
    .WINDOW_COLUMNS (W)
  ) u_setup (
    .clk             (clk),
    .rst_n           (reset_n),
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
    .cfg_slice_id    (cfg_slice_id),
    .start           (start),
    .layer_start     (layer_start),
    .layer_empty     (layer_empty),
    .in_width        (in_width),
    .in_height       (in_height),
    .groups          (groups),
    .kernel          (kernel),
    .stride          (stride),
    .dilation        (dilation),
    .pad_left        (pad_left),
    .out_width       (out_width),
    .out_height      (out_height),
    .run_rows        (run_rows),
    .base            (base),
    .row_pitch       (row_pitch),
    .group_pitch     (group_pitch),
    .period          (period),
    .period_step     (period_step),
    .shift_mode      (shift_mode),
    .shift_columns   (shift_columns),
    .block_count     (block_count),
    .column_limit    (column_limit),
    .block_end       (block_end),
    .residue_low     (residue_low),
    .residue_high    (residue_high),
    .first_residue   (first_residue),
    .first_row       (first_row),
    .run_step        (run_step),
    .first_row_iy    (first_row_iy),
    .run_iy_step     (run_iy_step),
    .several_runs    (several_runs)
  );

  // row fetch
  logic        retire;
  logic        row_free;
  logic [2:0]  row_free_slot;
  logic        answer;
  logic        fill_a_accept;
  logic        fill_b_accept;
  logic        fill_a_valid;
  logic [2:0]  fill_a_slot;
  logic [5:0]  fill_a_column;
  logic [127:0] fill_a_data;
  logic        fill_b_valid;
  logic [2:0]  fill_b_slot;
  logic [5:0]  fill_b_column;
  logic [127:0] fill_b_data;
  logic        claim;
  logic [2:0]  claim_slot;
  logic        request_valid;
  logic        vector_valid;
  logic        vector_last;
  logic        meta_push;
  logic [2:0]  meta_slot;
  logic [5:0]  meta_column;
  logic [3:0]  alloc_seq;
  logic        layer_go;
  logic        layer_go_next;
  logic [7:0]  live;
  logic [63:0] live_row;
  logic [31:0] live_group;

  row_fetch #(
    .BLOCKS (BLOCKS)
  ) u_fetch (
    .clk           (clk),
    .rst_n         (reset_n),
    .layer_start   (layer_start),
    .in_height     (in_height),
    .kernel        (kernel),
    .stride        (stride),
    .dilation      (dilation),
    .pad_left      (pad_left),
    .out_height    (out_height),
    .groups        (groups),
    .run_rows      (run_rows),
    .several_runs  (several_runs),
    .base          (base),
    .row_pitch     (row_pitch),
    .group_pitch   (group_pitch),
    .period        (period),
    .period_step   (period_step),
    .first_row     (first_row),
    .run_step      (run_step),
    .first_row_iy  (first_row_iy),
    .run_iy_step   (run_iy_step),
    .block_count   (block_count),
    .block_end     (block_end),
    .residue_low   (residue_low),
    .residue_high  (residue_high),
    .first_residue (first_residue),
    .retire        (retire),
    .row_free      (row_free),
    .row_free_slot (row_free_slot),
    .answer        (answer),
    .fill_a        (fill_a_accept),
    .fill_a_slot   (fill_a_slot),
    .fill_b        (fill_b_accept),
    .fill_b_slot   (fill_b_slot),
    .claim_late      (claim),
    .claim_late_slot (claim_slot),
    .meta_push     (meta_push),
    .meta_slot     (meta_slot),
    .meta_column   (meta_column),
    .rd_req_valid  (request_valid),
    .rd_req_addr   (rd_req_addr),
    .alloc_seq     (alloc_seq),
    .layer_go      (layer_go),
    .layer_go_next (layer_go_next),
    .live          (live),
    .live_row      (live_row),
    .live_group    (live_group)
  );

  // fill buffer
  fill_buffer u_fill (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .rd_rsp_valid (rd_rsp_valid),
    .rd_rsp_data  (rd_rsp_data),
    .answer       (answer),
    .meta_push    (meta_push),
    .meta_slot    (meta_slot),
    .meta_column  (meta_column),
    .a_valid      (fill_a_valid),
    .a_slot       (fill_a_slot),
    .a_column     (fill_a_column),
    .a_data       (fill_a_data),
    .a_accept     (fill_a_accept),
    .b_valid      (fill_b_valid),
    .b_slot       (fill_b_slot),
    .b_column     (fill_b_column),
    .b_data       (fill_b_data),
    .b_accept     (fill_b_accept)
  );

  // line buffer and its memory test
  logic         load_a;
  logic [2:0]   load_a_slot;
  logic [5:0]   load_a_column;
  logic         load_a_direct;
  logic         load_b;
  logic [2:0]   load_b_slot;
  logic [5:0]   load_b_column;
  logic         load_b_direct;
  logic [223:0] filled_a;
  logic [223:0] filled_b;
  logic [127:0] read_a;
  logic [127:0] read_b;
  logic         bist_start;
  logic         bist_active;
  logic         bist_ce;
  logic         bist_we;
  logic [7:0]   bist_addr;
  logic [63:0]  bist_wdata;
  logic [255:0] bist_rdata;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bist_start <= 1'b0;
    end else begin
      bist_start <= mbist_start;
    end
  end

  mbist_engine #(
    .MACROS (4),
    .WIDTH  (64)
  ) u_bist (
    .clk       (clk),
    .rst_n     (reset_n),
    .start     (bist_start),
    .active    (bist_active),
    .done      (mbist_done),
    .fail      (mbist_fail),
    .ram_ce    (bist_ce),
    .ram_we    (bist_we),
    .ram_addr  (bist_addr),
    .ram_wdata (bist_wdata),
    .ram_rdata (bist_rdata)
  );

  line_buffer u_line (
    .clk           (clk),
    .rst_n         (reset_n),
    .stride        (stride),
    .load_a        (load_a),
    .load_a_slot   (load_a_slot),
    .load_a_column (load_a_column),
    .load_a_direct (load_a_direct),
    .load_b        (load_b),
    .load_b_slot   (load_b_slot),
    .load_b_column (load_b_column),
    .load_b_direct (load_b_direct),
    .fill_a_valid  (fill_a_valid),
    .fill_a_slot   (fill_a_slot),
    .fill_a_column (fill_a_column),
    .fill_a_data   (fill_a_data),
    .fill_a_accept (fill_a_accept),
    .fill_b_valid  (fill_b_valid),
    .fill_b_slot   (fill_b_slot),
    .fill_b_column (fill_b_column),
    .fill_b_data   (fill_b_data),
    .fill_b_accept (fill_b_accept),
    .claim         (claim),
    .claim_slot    (claim_slot),
    .filled_a      (filled_a),
    .filled_b      (filled_b),
    .read_a        (read_a),
    .read_b        (read_b),
    .bist_select   (bist_active),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .bist_rdata    (bist_rdata)
  );

  // tap sequence
  logic         tap_valid;
  logic [1:0]   tap_kind;
  logic [2:0]   tap_shift;
  logic [2:0]   tap_slot;
  logic [5:0]   tap_origin;
  logic         tap_first_a;
  logic [P-1:0] tap_first_a_position;
  logic [5:0]   tap_first_a_column;
  logic [W-1:0] tap_rest_a;
  logic         tap_first_b;
  logic [P-1:0] tap_first_b_position;
  logic [5:0]   tap_first_b_column;
  logic [W-1:0] tap_rest_b;
  logic [W-1:0] tap_mask;
  logic         tap_last;
  logic         tap_final;
  logic         tap_row_end;
  logic         tap_row_free;
  logic         tap_pop;

  tap_sequence #(
    .WINDOW_COLUMNS (W)
  ) u_taps (
    .clk                  (clk),
    .rst_n                (reset_n),
    .layer_start          (layer_start),
    .in_width             (in_width),
    .in_height            (in_height),
    .kernel               (kernel),
    .stride               (stride),
    .dilation             (dilation),
    .pad_left             (pad_left),
    .out_width            (out_width),
    .out_height           (out_height),
    .groups               (groups),
    .run_rows             (run_rows),
    .period               (period),
    .period_step          (period_step),
    .first_row            (first_row),
    .run_step             (run_step),
    .first_row_iy         (first_row_iy),
    .run_iy_step          (run_iy_step),
    .shift_mode           (shift_mode),
    .shift_columns        (shift_columns),
    .block_count          (block_count),
    .column_limit         (column_limit),
    .alloc_seq            (alloc_seq),
    .live                 (live),
    .live_row             (live_row),
    .live_group           (live_group),
    .tap_valid            (tap_valid),
    .tap_kind             (tap_kind),
    .tap_shift            (tap_shift),
    .tap_slot             (tap_slot),
    .tap_origin           (tap_origin),
    .tap_first_a          (tap_first_a),
    .tap_first_a_position (tap_first_a_position),
    .tap_first_a_column   (tap_first_a_column),
    .tap_rest_a           (tap_rest_a),
    .tap_first_b          (tap_first_b),
    .tap_first_b_position (tap_first_b_position),
    .tap_first_b_column   (tap_first_b_column),
    .tap_rest_b           (tap_rest_b),
    .tap_mask             (tap_mask),
    .tap_last             (tap_last),
    .tap_final            (tap_final),
    .tap_row_end          (tap_row_end),
    .tap_row_free         (tap_row_free),
    .tap_pop              (tap_pop)
  );

  // window loads and the front bank
  logic         land_a;
  logic [P-1:0] land_a_position;
  logic         land_b;
  logic [P-1:0] land_b_position;
  logic         shift_step;
  logic         swap;
  logic         queue_room_one;
  logic         queue_room_two;
  logic         consume;
  logic [7:0]   pair_select;
  logic [W-1:0] front_mask;
  logic         front_last;
  logic         front_final;

  window_load #(
    .WINDOW_COLUMNS (W)
  ) u_load (
    .clk                  (clk),
    .rst_n                (reset_n),
    .layer_start          (layer_start),
    .layer_go             (layer_go),
    .layer_go_next        (layer_go_next),
    .stride               (stride),
    .tap_valid            (tap_valid),
    .tap_kind             (tap_kind),
    .tap_shift            (tap_shift),
    .tap_slot             (tap_slot),
    .tap_origin           (tap_origin),
    .tap_first_a          (tap_first_a),
    .tap_first_a_position (tap_first_a_position),
    .tap_first_a_column   (tap_first_a_column),
    .tap_rest_a           (tap_rest_a),
    .tap_first_b          (tap_first_b),
    .tap_first_b_position (tap_first_b_position),
    .tap_first_b_column   (tap_first_b_column),
    .tap_rest_b           (tap_rest_b),
    .tap_mask             (tap_mask),
    .tap_last             (tap_last),
    .tap_final            (tap_final),
    .tap_row_end          (tap_row_end),
    .tap_row_free         (tap_row_free),
    .tap_pop              (tap_pop),
    .filled_a             (filled_a),
    .filled_b             (filled_b),
    .fill_a_valid         (fill_a_valid),
    .fill_a_slot          (fill_a_slot),
    .fill_a_column        (fill_a_column),
    .fill_b_valid         (fill_b_valid),
    .fill_b_slot          (fill_b_slot),
    .fill_b_column        (fill_b_column),
    .load_a               (load_a),
    .load_a_slot          (load_a_slot),
    .load_a_column        (load_a_column),
    .load_a_direct        (load_a_direct),
    .load_b               (load_b),
    .load_b_slot          (load_b_slot),
    .load_b_column        (load_b_column),
    .load_b_direct        (load_b_direct),
    .land_a               (land_a),
    .land_a_position      (land_a_position),
    .land_b               (land_b),
    .land_b_position      (land_b_position),
    .shift_step           (shift_step),
    .swap                 (swap),
    .queue_room_one       (queue_room_one),
    .queue_room_two       (queue_room_two),
    .consume              (consume),
    .pair_select          (pair_select),
    .front_mask           (front_mask),
    .front_last           (front_last),
    .front_final          (front_final),
    .retire               (retire),
    .row_free             (row_free),
    .row_free_slot        (row_free_slot)
  );

  logic [W-1:0]     back_load;
  logic [W-1:0]     back_take_a;
  logic [W-1:0]     back_take_b;
  logic [W*128-1:0] front;
  logic [W*16-1:0]  pick;

  tap_select #(
    .WINDOW_COLUMNS (W)
  ) u_select (
    .land_a          (land_a),
    .land_a_position (land_a_position),
    .land_b          (land_b),
    .land_b_position (land_b_position),
    .shift_step      (shift_step),
    .back_load       (back_load),
    .back_take_a     (back_take_a),
    .back_take_b     (back_take_b),
    .front           (front),
    .pair_select     (pair_select),
    .pick            (pick)
  );

  window_array #(
    .WINDOW_COLUMNS (W)
  ) u_window (
    .clk         (clk),
    .scan_en     (scan_en),
    .swap        (swap),
    .back_load   (back_load),
    .back_take_a (back_take_a),
    .back_take_b (back_take_b),
    .read_a      (read_a),
    .read_b      (read_b),
    .front       (front)
  );

  assign rd_req_valid = request_valid && rst_n;
  assign eng_valid = vector_valid && rst_n;
  assign eng_last = vector_last && rst_n;

  // zero padding and the engine port
  pad_formatter #(
    .WINDOW_COLUMNS (W)
  ) u_format (
    .clk            (clk),
    .rst_n          (reset_n),
    .consume        (consume),
    .pick           (pick),
    .front_mask     (front_mask),
    .front_last     (front_last),
    .front_final    (front_final),
    .pair_select    (pair_select),
    .queue_room_one (queue_room_one),
    .queue_room_two (queue_room_two),
    .eng_valid      (vector_valid),
    .eng_last       (vector_last),
    .eng_data       (eng_data),
    .eng_ready      (eng_ready),
    .final_sent     (final_sent)
  );

endmodule
