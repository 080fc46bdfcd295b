module tap_sequence #(
  parameter int WINDOW_COLUMNS = im2col_pkg::WINDOW_COLUMNS,
  parameter int POSITION_BITS = $clog2(WINDOW_COLUMNS)
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      layer_start,
  input  logic [6:0]                in_width,
  input  logic [7:0]                in_height,
  input  logic [2:0]                kernel,
  input  logic [2:0]                stride,
  input  logic [2:0]                dilation,
  input  logic [3:0]                pad_left,
  input  logic [6:0]                out_width,
  input  logic [8:0]                out_height,
  input  logic [4:0]                groups,
  input  logic [2:0]                run_rows,
  input  logic [2:0]                period,
  input  logic [4:0]                period_step,
  input  logic [9:0]                first_row,
  input  logic [4:0]                run_step,
  input  logic signed [11:0]        first_row_iy,
  input  logic [6:0]                run_iy_step,
  input  logic                      shift_mode,
  input  logic [2:0]                shift_columns,
  input  logic [2:0]                block_count,
  input  logic signed [7:0]         column_limit,
  input  logic [3:0]                alloc_seq,
  input  logic [7:0]                live,
  input  logic [63:0]               live_row,
  input  logic [31:0]               live_group,
  output logic                      tap_valid,
  output logic [1:0]                tap_kind,
  output logic [2:0]                tap_shift,
  output logic [2:0]                tap_slot,
  output logic [5:0]                tap_origin,
  output logic                      tap_first_a,
  output logic [POSITION_BITS-1:0]  tap_first_a_position,
  output logic [5:0]                tap_first_a_column,
  output logic [WINDOW_COLUMNS-1:0] tap_rest_a,
  output logic                      tap_first_b,
  output logic [POSITION_BITS-1:0]  tap_first_b_position,
  output logic [5:0]                tap_first_b_column,
  output logic [WINDOW_COLUMNS-1:0] tap_rest_b,
  output logic [WINDOW_COLUMNS-1:0] tap_mask,
  output logic                      tap_last,
  output logic                      tap_final,
  output logic                      tap_row_end,
  output logic                      tap_row_free,
  input  logic                      tap_pop
);

  localparam int W = WINDOW_COLUMNS;
  localparam int P = POSITION_BITS;
  localparam logic [1:0] KIND_NONE = 2'd0;
  localparam logic [1:0] KIND_FULL = 2'd1;
  localparam logic [1:0] KIND_SHIFT = 2'd2;

  // output row order, same walk as the allocator
  logic               walk_valid;
  logic signed [11:0] walk_iy;
  logic [3:0]         walk_group;
  logic               walk_last;
  logic               walk_advance;

  row_walk u_walk (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (layer_start),
    .advance      (walk_advance),
    .run_rows     (run_rows),
    .out_height   (out_height),
    .groups       (groups),
    .stride       (stride),
    .period       (period),
    .period_step  (period_step),
    .first_row    (first_row),
    .run_step     (run_step),
    .first_row_iy (first_row_iy),
    .run_iy_step  (run_iy_step),
    .valid        (walk_valid),
    .row_iy       (walk_iy),
    .group        (walk_group),
    .last         (walk_last)
  );

  // tap loop: block, kernel row, kernel column
  logic [3:0]        seq;
  logic [2:0]        block;
  logic [2:0]        ky;
  logic [2:0]        kx;
  logic [4:0]        ky_offset;
  logic [4:0]        kx_offset;
  logic signed [9:0] block_origin;
  logic [6:0]        block_column;
  logic [1:0]        fifo_count;
  logic              stage1_valid;
  logic              stage2_valid;
  logic              generate_tap;
  logic              last_kx;
  logic              last_ky;
  logic              last_block;

  assign last_kx = kx == kernel - 3'd1;
  assign last_ky = ky == kernel - 3'd1;
  assign last_block = block == block_count - 3'd1;
  assign generate_tap = walk_valid && (alloc_seq != seq) &&
                        (3'(fifo_count) + 3'(stage1_valid) + 3'(stage2_valid) < 3'd2);
  assign walk_advance = generate_tap && last_kx && last_ky && last_block;

  always_ff @(posedge clk) begin
    if (!rst_n || layer_start) begin
      seq <= '0;
      block <= '0;
      ky <= '0;
      kx <= '0;
      ky_offset <= '0;
      kx_offset <= '0;
      block_origin <= -$signed({6'd0, pad_left});
      block_column <= '0;
    end else if (generate_tap) begin
      if (!last_kx) begin
        kx <= kx + 3'd1;
        kx_offset <= kx_offset + 5'(dilation);
      end else begin
        kx <= '0;
        kx_offset <= '0;
        if (!last_ky) begin
          ky <= ky + 3'd1;
          ky_offset <= ky_offset + 5'(dilation);
        end else begin
          ky <= '0;
          ky_offset <= '0;
          if (!last_block) begin
            block <= block + 3'd1;
            block_origin <= block_origin + 10'(W * stride);
            block_column <= block_column + 7'(W);
          end else begin
            block <= '0;
            block_origin <= -$signed({6'd0, pad_left});
            block_column <= '0;
            seq <= seq + 4'd1;
          end
        end
      end
    end
  end

  // row lookup: the allocator has placed every row of this output row
  logic signed [11:0] input_row;
  logic               row_valid;
  logic [2:0]         row_slot;

  assign input_row = walk_iy + 12'(ky_offset);
  assign row_valid = (input_row >= 0) && (input_row < $signed({4'd0, in_height}));

  always_comb begin
    row_slot = '0;
    for (int s = 7; s >= 0; s--) begin
      if (live[s] && (live_row[s*8 +: 8] == input_row[7:0]) && (live_group[s*4 +: 4] == walk_group)) begin
        row_slot = 3'(s);
      end
    end
  end

  // first stage: tap origin
  logic [1:0]        stage1_kind;
  logic [2:0]        stage1_slot;
  logic signed [9:0] stage1_origin;
  logic [6:0]        stage1_column;
  logic              stage1_row_valid;
  logic              stage1_last;
  logic              stage1_final;
  logic              stage1_row_end;
  logic              stage1_row_free;

  always_ff @(posedge clk) begin
    if (!rst_n || layer_start) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= generate_tap;
    end
  end

  always_ff @(posedge clk) begin
    if (generate_tap) begin
      if (!row_valid) begin
        stage1_kind <= KIND_NONE;
      end else if (shift_mode && (kx != 3'd0)) begin
        stage1_kind <= KIND_SHIFT;
      end else begin
        stage1_kind <= KIND_FULL;
      end
      stage1_slot <= row_slot;
      stage1_origin <= block_origin + 10'(kx_offset);
      stage1_column <= block_column;
      stage1_row_valid <= row_valid;
      stage1_last <= last_kx && last_ky;
      stage1_row_end <= last_kx && last_ky && last_block;
      stage1_row_free <= last_kx && last_block && row_valid;
      stage1_final <= last_kx && last_ky && last_block && walk_last;
    end
  end

  // second stage: column masks of the window
  logic [W-1:0] mask_d;
  logic [W-1:0] need_a_d;
  logic [W-1:0] need_b_d;

  always_comb begin
    for (int j = 0; j < W; j++) begin
      logic signed [9:0] column;
      logic [7:0]        out_column;
      logic              in_row;
      logic              wanted;
      column = stage1_origin + 10'(j * stride);
      out_column = {1'b0, stage1_column} + 8'(j);
      in_row = (column >= 0) && (column < $signed({3'd0, in_width}));
      mask_d[j] = stage1_row_valid && in_row && (out_column < {1'b0, out_width});
      wanted = (stage1_kind != KIND_NONE) && (column >= 0) && (column <= 10'(column_limit)) &&
               (shift_mode || (out_column < {1'b0, out_width})) &&
               ((stage1_kind == KIND_FULL) || (j >= W - 32'(shift_columns)));
      need_a_d[j] = wanted && !(column[1] ^ column[2]);
      need_b_d[j] = wanted && (column[1] ^ column[2]);
    end
  end

  logic [1:0]   stage2_kind;
  logic [2:0]   stage2_slot;
  logic [5:0]   stage2_origin;
  logic [W-1:0] stage2_mask;
  logic [W-1:0] stage2_need_a;
  logic [W-1:0] stage2_need_b;
  logic         stage2_last;
  logic         stage2_final;
  logic         stage2_row_end;
  logic         stage2_row_free;

  always_ff @(posedge clk) begin
    if (!rst_n || layer_start) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      stage2_kind <= stage1_kind;
      stage2_slot <= stage1_slot;
      stage2_origin <= stage1_origin[5:0];
      stage2_mask <= mask_d;
      stage2_need_a <= need_a_d;
      stage2_need_b <= need_b_d;
      stage2_last <= stage1_last;
      stage2_final <= stage1_final;
      stage2_row_end <= stage1_row_end;
      stage2_row_free <= stage1_row_free;
    end
  end

  // first column of each pair, taken out of the rest
  logic         first_a;
  logic [P-1:0] first_a_position;
  logic         first_b;
  logic [P-1:0] first_b_position;

  always_comb begin
    first_a = |stage2_need_a;
    first_a_position = '0;
    for (int j = W - 1; j >= 0; j--) begin
      if (stage2_need_a[j]) begin
        first_a_position = P'(j);
      end
    end
    first_b = |stage2_need_b;
    first_b_position = '0;
    for (int j = W - 1; j >= 0; j--) begin
      if (stage2_need_b[j]) begin
        first_b_position = P'(j);
      end
    end
  end

  localparam int ENTRY = 2 + 3 + 3 + 6 + 2 * (1 + P + 6 + W) + W + 4;

  logic [ENTRY-1:0] push_entry;
  logic [W-1:0]     rest_a;
  logic [W-1:0]     rest_b;

  always_comb begin
    rest_a = stage2_need_a;
    rest_a[first_a_position] = 1'b0;
    rest_b = stage2_need_b;
    rest_b[first_b_position] = 1'b0;
  end

  assign push_entry = {
    stage2_kind,
    shift_columns,
    stage2_slot,
    stage2_origin,
    first_a,
    first_a_position,
    6'(stage2_origin + 6'(first_a_position * stride)),
    rest_a,
    first_b,
    first_b_position,
    6'(stage2_origin + 6'(first_b_position * stride)),
    rest_b,
    stage2_mask,
    stage2_last,
    stage2_final,
    stage2_row_end,
    stage2_row_free
  };

  // two-entry tap queue
  logic [ENTRY-1:0] fifo_entry [2];
  logic             fifo_read;
  logic             fifo_write;

  always_ff @(posedge clk) begin
    if (!rst_n || layer_start) begin
      fifo_count <= '0;
      fifo_read <= 1'b0;
      fifo_write <= 1'b0;
    end else begin
      fifo_count <= fifo_count + 2'(stage2_valid) - 2'(tap_pop);
      if (stage2_valid) begin
        fifo_write <= !fifo_write;
      end
      if (tap_pop) begin
        fifo_read <= !fifo_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      fifo_entry[fifo_write] <= push_entry;
    end
  end

  assign tap_valid = fifo_count != 2'd0;
  assign {
    tap_kind,
    tap_shift,
    tap_slot,
    tap_origin,
    tap_first_a,
    tap_first_a_position,
    tap_first_a_column,
    tap_rest_a,
    tap_first_b,
    tap_first_b_position,
    tap_first_b_column,
    tap_rest_b,
    tap_mask,
    tap_last,
    tap_final,
    tap_row_end,
    tap_row_free
  } = fifo_entry[fifo_read];

endmodule
