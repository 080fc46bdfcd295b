module layer_setup #(
  parameter int WINDOW_COLUMNS = im2col_pkg::WINDOW_COLUMNS,
  parameter int BLOCKS = (im2col_pkg::ROW_PIXELS + WINDOW_COLUMNS - 1) / WINDOW_COLUMNS
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [6:0]                cfg_in_width,
  input  logic [7:0]                cfg_in_height,
  input  logic [4:0]                cfg_groups,
  input  logic [2:0]                cfg_kernel,
  input  logic [2:0]                cfg_stride,
  input  logic [2:0]                cfg_dilation,
  input  logic [3:0]                cfg_pad_top,
  input  logic [3:0]                cfg_pad_left,
  input  logic [6:0]                cfg_out_width,
  input  logic [8:0]                cfg_out_height,
  input  logic [2:0]                cfg_run_rows,
  input  logic [7:0]                cfg_base,
  input  logic [7:0]                cfg_row_pitch,
  input  logic [7:0]                cfg_group_pitch,
  input  logic [1:0]                cfg_slice_id,
  input  logic                      start,
  output logic                      layer_start,
  output logic                      layer_empty,
  output logic [6:0]                in_width,
  output logic [7:0]                in_height,
  output logic [4:0]                groups,
  output logic [2:0]                kernel,
  output logic [2:0]                stride,
  output logic [2:0]                dilation,
  output logic [3:0]                pad_left,
  output logic [6:0]                out_width,
  output logic [8:0]                out_height,
  output logic [2:0]                run_rows,
  output logic [7:0]                base,
  output logic [7:0]                row_pitch,
  output logic [7:0]                group_pitch,
  output logic [2:0]                period,
  output logic [4:0]                period_step,
  output logic                      shift_mode,
  output logic [2:0]                shift_columns,
  output logic [2:0]                block_count,
  output logic signed [7:0]         column_limit,
  output logic [BLOCKS*8-1:0]       block_end,
  output logic [31:0]               residue_low,
  output logic [31:0]               residue_high,
  output logic [1:0]                first_residue,
  output logic [9:0]                first_row,
  output logic [4:0]                run_step,
  output logic signed [11:0]        first_row_iy,
  output logic [6:0]                run_iy_step,
  output logic                      several_runs
);

  localparam int W = WINDOW_COLUMNS;

  // configuration register, held stable by the top through the layer
  logic [3:0] pad_top;
  logic [1:0] slice_id;

  always_ff @(posedge clk) begin
    in_width <= cfg_in_width;
    in_height <= cfg_in_height;
    groups <= cfg_groups;
    kernel <= cfg_kernel;
    stride <= cfg_stride;
    dilation <= cfg_dilation;
    pad_top <= cfg_pad_top;
    pad_left <= cfg_pad_left;
    out_width <= cfg_out_width;
    out_height <= cfg_out_height;
    run_rows <= cfg_run_rows;
    base <= cfg_base;
    row_pitch <= cfg_row_pitch;
    group_pitch <= cfg_group_pitch;
    slice_id <= cfg_slice_id;
  end

  function automatic logic [2:0] residue_of(input logic [4:0] value, input logic [2:0] modulus);
    case (modulus)
      3'd2: residue_of = {2'd0, value[0]};
      3'd3: residue_of = 3'(value % 5'd3);
      3'd4: residue_of = {1'b0, value[1:0]};
      default: residue_of = 3'd0;
    endcase
  endfunction

  // first stage: small products and tables
  logic [2:0] period_d;
  logic       shift_mode_d;
  logic [2:0] shift_columns_d;
  logic [2:0] block_count_d;
  logic [4:0] kernel_reach;
  logic [7:0] out_span;
  logic [4:0] first_run;
  logic [3:0] residue_used;
  logic [2:0] residue_first [4];
  logic [2:0] residue_last [4];
  logic [4:0] first_run_d;
  logic [3:0] residue_used_d;
  logic [4:0] low_reach [4];
  logic [4:0] high_reach [4];

  always_comb begin
    case ({stride, dilation})
      {3'd1, 3'd2}, {3'd3, 3'd2}, {3'd2, 3'd4}: period_d = 3'd2;
      {3'd1, 3'd3}, {3'd2, 3'd3}, {3'd4, 3'd3}: period_d = 3'd3;
      {3'd1, 3'd4}, {3'd3, 3'd4}: period_d = 3'd4;
      default: period_d = 3'd1;
    endcase

    shift_mode_d = 1'b0;
    shift_columns_d = 3'd1;
    case ({stride, dilation})
      {3'd1, 3'd1}, {3'd2, 3'd2}, {3'd3, 3'd3}, {3'd4, 3'd4}: begin
        shift_mode_d = 1'b1;
        shift_columns_d = 3'd1;
      end
      {3'd1, 3'd2}, {3'd2, 3'd4}: begin
        shift_mode_d = 1'b1;
        shift_columns_d = 3'd2;
      end
      {3'd1, 3'd3}: begin
        shift_mode_d = 1'b1;
        shift_columns_d = 3'd3;
      end
      {3'd1, 3'd4}: begin
        shift_mode_d = 1'b1;
        shift_columns_d = 3'd4;
      end
      default: ;
    endcase

    block_count_d = '0;
    for (int b = 0; b < BLOCKS; b++) begin
      if (7'(b * W) < out_width) begin
        block_count_d = block_count_d + 3'd1;
      end
    end

    kernel_reach = 5'(({2'd0, kernel} - 5'd1) * {2'd0, dilation});
    out_span = 8'(({1'b0, out_width} - 8'd1) * {5'd0, stride});
    first_run = 5'({3'd0, slice_id} * {2'd0, run_rows});

    // kernel columns that fall on each residue of x + pad_left modulo the stride
    residue_used = '0;
    for (int r = 0; r < 4; r++) begin
      residue_first[r] = 3'd0;
      residue_last[r] = 3'd0;
    end
    for (int k = 6; k >= 0; k--) begin
      for (int r = 0; r < 4; r++) begin
        if ((3'(k) < kernel) && (residue_of(5'(k * dilation), stride) == 3'(r))) begin
          residue_first[r] = 3'(k);
        end
      end
    end
    for (int k = 0; k < 7; k++) begin
      for (int r = 0; r < 4; r++) begin
        if ((3'(k) < kernel) && (residue_of(5'(k * dilation), stride) == 3'(r))) begin
          residue_used[r] = 1'b1;
          residue_last[r] = 3'(k);
        end
      end
    end
  end

  logic [2:0] period_q;
  logic [4:0] kernel_reach_q;
  logic [7:0] out_span_q;

  always_ff @(posedge clk) begin
    period_q <= period_d;
    shift_mode <= shift_mode_d;
    shift_columns <= shift_columns_d;
    block_count <= block_count_d;
    kernel_reach_q <= kernel_reach;
    out_span_q <= out_span;
    first_run_d <= first_run;
    residue_used_d <= residue_used;
    for (int r = 0; r < 4; r++) begin
      low_reach[r] <= 5'(residue_first[r] * dilation);
      high_reach[r] <= 5'(residue_last[r] * dilation);
    end
  end

  // second stage: raw column bounds
  logic signed [9:0] widest;
  logic signed [9:0] width_last;
  logic signed [9:0] block_top [BLOCKS];
  logic signed [9:0] residue_top [4];
  logic signed [9:0] residue_bottom [4];

  always_ff @(posedge clk) begin
    widest <= 10'(out_span_q) + 10'(kernel_reach_q) - 10'(pad_left);
    width_last <= $signed({3'd0, in_width}) - 10'sd1;
    for (int b = 0; b < BLOCKS; b++) begin
      block_top[b] <= 10'(10'(b * W + W - 1) * $signed({7'd0, stride})) - 10'(pad_left) + 10'(kernel_reach_q);
    end
    for (int r = 0; r < 4; r++) begin
      residue_top[r] <= 10'(out_span_q) + 10'(high_reach[r]) - 10'(pad_left);
      residue_bottom[r] <= 10'(low_reach[r]) - 10'(pad_left);
    end
  end

  // first output row that reads the input
  logic signed [5:0] top_lead;
  logic [3:0]        input_first;

  assign top_lead = $signed({2'd0, pad_top}) - $signed({1'b0, kernel_reach_q});

  always_ff @(posedge clk) begin
    if (top_lead <= 0) begin
      input_first <= '0;
    end else begin
      case (stride)
        3'd2: input_first <= 4'((top_lead + 6'sd1) >>> 1);
        3'd3: input_first <= 4'((top_lead + 6'sd2) / 6'sd3);
        3'd4: input_first <= 4'((top_lead + 6'sd3) >>> 2);
        default: input_first <= 4'(top_lead);
      endcase
    end
  end

  // third stage: the last column any tap reads, and the first row of the
  // next run after the first that reads the input
  logic signed [9:0] limit_wide;
  logic [4:0]        next_run_first;

  always_ff @(posedge clk) begin
    limit_wide <= (widest < width_last) ? widest : width_last;
    case (run_rows)
      3'd3: next_run_first <= ({1'b0, input_first} / 5'd3 + 5'd1) * 5'd3;
      3'd5: next_run_first <= ({1'b0, input_first} / 5'd5 + 5'd1) * 5'd5;
      3'd7: next_run_first <= ({1'b0, input_first} / 5'd7 + 5'd1) * 5'd7;
      default: next_run_first <= 5'(input_first) + 5'd1;
    endcase
  end

  // Padded kernel rows take requester turns only where more than one run
  // reads the input, because otherwise no other slice reads a bank.
  always_ff @(posedge clk) begin
    several_runs <= ({4'd0, next_run_first} < out_height) &&
                    ({2'd0, 7'(next_run_first) * 7'(stride)} < {1'b0, in_height} + {5'd0, pad_top});
  end

  // fourth stage: bounds clipped to the row, unused residues never match
  always_ff @(posedge clk) begin
    column_limit <= 8'(limit_wide);
    for (int b = 0; b < BLOCKS; b++) begin
      block_end[b*8 +: 8] <= 8'((block_top[b] > limit_wide) ? limit_wide : block_top[b]);
    end
    for (int r = 0; r < 4; r++) begin
      if (!residue_used_d[r] || (3'(r) >= stride)) begin
        residue_low[r*8 +: 8] <= 8'd127;
        residue_high[r*8 +: 8] <= 8'hff;
      end else begin
        residue_low[r*8 +: 8] <= (residue_bottom[r] < 0) ? 8'd0 : 8'(residue_bottom[r]);
        residue_high[r*8 +: 8] <= 8'((residue_top[r] > limit_wide) ? limit_wide : residue_top[r]);
      end
    end
  end

  always_ff @(posedge clk) begin
    period <= period_q;
    period_step <= 5'(period_q * stride);
    first_residue <= 2'(residue_of({1'b0, pad_left}, stride));
    first_row <= {5'd0, first_run_d};
    run_step <= 5'({run_rows, 2'b00});
    first_row_iy <= 12'(first_run_d * stride) - 12'(pad_top);
    run_iy_step <= 7'({run_rows, 2'b00} * stride);
  end

  // start pulse once every stage has settled
  logic [3:0] start_delayed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_delayed <= '0;
      layer_start <= 1'b0;
    end else begin
      start_delayed <= {start_delayed[2:0], start};
      layer_start <= start_delayed[3];
    end
  end

  // a slice without a run is empty
  always_ff @(posedge clk) begin
    layer_empty <= {4'd0, first_run} >= out_height;
  end

endmodule
