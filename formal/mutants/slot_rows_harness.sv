// The row tags and the tap sequence that looks rows up in them, with the rest
// of the slice as free inputs, which are held to the assumptions below.
module slot_rows_harness #(
  parameter int W = im2col_pkg::WINDOW_COLUMNS,
  parameter int P = $clog2(W)
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              layer_start,

  // row tags
  input  logic [7:0]        look_row,
  input  logic [3:0]        look_group,
  input  logic              touch,
  input  logic              claim,
  input  logic [2:0]        owner_slot,
  input  logic [3:0]        owner_seq,
  input  logic              fetch_done,
  input  logic [7:0]        fetch_done_slots,
  input  logic              request,
  input  logic [2:0]        request_slot,
  input  logic              fill_a,
  input  logic [2:0]        fill_a_slot,
  input  logic              fill_b,
  input  logic [2:0]        fill_b_slot,
  input  logic              retire,
  input  logic              row_free,
  input  logic [2:0]        row_free_slot,
  input  logic [3:0]        retire_seq,
  output logic [7:0]        look_match,
  output logic [7:0]        free,
  output logic [7:0]        live,

  // tap sequence
  input  logic [6:0]        in_width,
  input  logic [7:0]        in_height,
  input  logic [2:0]        kernel,
  input  logic [2:0]        stride,
  input  logic [2:0]        dilation,
  input  logic [3:0]        pad_left,
  input  logic [6:0]        out_width,
  input  logic [8:0]        out_height,
  input  logic [4:0]        groups,
  input  logic [2:0]        run_rows,
  input  logic [2:0]        period,
  input  logic [4:0]        period_step,
  input  logic [9:0]        first_row,
  input  logic [4:0]        run_step,
  input  logic signed [11:0] first_row_iy,
  input  logic [6:0]        run_iy_step,
  input  logic              shift_mode,
  input  logic [2:0]        shift_columns,
  input  logic [2:0]        block_count,
  input  logic signed [7:0] column_limit,
  input  logic [3:0]        alloc_seq,
  input  logic              tap_pop,
  output logic              tap_valid,
  output logic [1:0]        tap_kind,
  output logic [2:0]        tap_shift,
  output logic [2:0]        tap_slot,
  output logic [5:0]        tap_origin,
  output logic              tap_first_a,
  output logic [P-1:0]      tap_first_a_position,
  output logic [5:0]        tap_first_a_column,
  output logic [W-1:0]      tap_rest_a,
  output logic              tap_first_b,
  output logic [P-1:0]      tap_first_b_position,
  output logic [5:0]        tap_first_b_column,
  output logic [W-1:0]      tap_rest_b,
  output logic [W-1:0]      tap_mask,
  output logic              tap_last,
  output logic              tap_final,
  output logic              tap_row_end,
  output logic              tap_row_free
);

  logic [7:0]  raw_match;
  logic [7:0]  raw_free;
  logic [7:0]  raw_live;
  logic [63:0] live_row;
  logic [31:0] live_group;
  logic [7:0]  seen_live;
  logic        seen_pop;

  slot_tags u_tags (
    .clk              (clk),
    .rst_n            (rst_n),
    .layer_start      (layer_start),
    .look_row         (look_row),
    .look_group       (look_group),
    .look_match       (raw_match),
    .free             (raw_free),
    .touch            (touch),
    .claim            (claim),
    .owner_slot       (owner_slot),
    .owner_seq        (owner_seq),
    .fetch_done       (fetch_done),
    .fetch_done_slots (fetch_done_slots),
    .request          (request),
    .request_slot     (request_slot),
    .fill_a           (fill_a),
    .fill_a_slot      (fill_a_slot),
    .fill_b           (fill_b),
    .fill_b_slot      (fill_b_slot),
    .retire           (retire),
    .row_free         (row_free),
    .row_free_slot    (row_free_slot),
    .retire_seq       (retire_seq),
    .live             (raw_live),
    .live_row         (live_row),
    .live_group       (live_group)
  );

  logic              raw_valid;
  logic [1:0]        raw_kind;
  logic [2:0]        raw_shift;
  logic [2:0]        raw_slot;
  logic [5:0]        raw_origin;
  logic              raw_first_a;
  logic [P-1:0]      raw_first_a_position;
  logic [5:0]        raw_first_a_column;
  logic [W-1:0]      raw_rest_a;
  logic              raw_first_b;
  logic [P-1:0]      raw_first_b_position;
  logic [5:0]        raw_first_b_column;
  logic [W-1:0]      raw_rest_b;
  logic [W-1:0]      raw_mask;
  logic              raw_last;
  logic              raw_final;
  logic              raw_row_end;
  logic              raw_row_free;

  tap_sequence u_taps (
    .clk                  (clk),
    .rst_n                (rst_n),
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
    .live                 (seen_live),
    .live_row             (live_row),
    .live_group           (live_group),
    .tap_valid            (raw_valid),
    .tap_kind             (raw_kind),
    .tap_shift            (raw_shift),
    .tap_slot             (raw_slot),
    .tap_origin           (raw_origin),
    .tap_first_a          (raw_first_a),
    .tap_first_a_position (raw_first_a_position),
    .tap_first_a_column   (raw_first_a_column),
    .tap_rest_a           (raw_rest_a),
    .tap_first_b          (raw_first_b),
    .tap_first_b_position (raw_first_b_position),
    .tap_first_b_column   (raw_first_b_column),
    .tap_rest_b           (raw_rest_b),
    .tap_mask             (raw_mask),
    .tap_last             (raw_last),
    .tap_final            (raw_final),
    .tap_row_end          (raw_row_end),
    .tap_row_free         (raw_row_free),
    .tap_pop              (seen_pop)
  );

  // assumptions: live rows of one group differ in their low seven bits, and
  // the window load pops a tap only while one is offered; where one fails the
  // tap sequence sees no live slot and no pop, the same in both designs
  logic clash;

  always_comb begin
    clash = 1'b0;
    for (int s = 0; s < 8; s++) begin
      for (int t = s + 1; t < 8; t++) begin
        if (raw_live[s] && raw_live[t] && (live_group[s*4 +: 4] == live_group[t*4 +: 4]) &&
            (live_row[s*8 +: 7] == live_row[t*8 +: 7])) begin
          clash = 1'b1;
        end
      end
    end
  end

  assign seen_live = clash ? '0 : raw_live;
  assign seen_pop = tap_pop && raw_valid;

  // the window load reads a tap only while tap_valid is high, so the fields
  // of an empty queue are not compared
  assign look_match = raw_match;
  assign free = raw_free;
  assign live = raw_live;
  assign tap_valid = raw_valid;
  assign tap_kind = raw_valid ? raw_kind : '0;
  assign tap_shift = raw_valid ? raw_shift : '0;
  assign tap_slot = raw_valid ? raw_slot : '0;
  assign tap_origin = raw_valid ? raw_origin : '0;
  assign tap_first_a_position = raw_valid ? raw_first_a_position : '0;
  assign tap_first_a_column = raw_valid ? raw_first_a_column : '0;
  assign tap_rest_a = raw_valid ? raw_rest_a : '0;
  assign tap_first_b_position = raw_valid ? raw_first_b_position : '0;
  assign tap_first_b_column = raw_valid ? raw_first_b_column : '0;
  assign tap_rest_b = raw_valid ? raw_rest_b : '0;
  assign tap_mask = raw_valid ? raw_mask : '0;
  assign tap_first_a = raw_valid && raw_first_a;
  assign tap_first_b = raw_valid && raw_first_b;
  assign tap_last = raw_valid && raw_last;
  assign tap_final = raw_valid && raw_final;
  assign tap_row_end = raw_valid && raw_row_end;
  assign tap_row_free = raw_valid && raw_row_free;

endmodule
