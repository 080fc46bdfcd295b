module start_control
  import im2col_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // layer start from the apb domain
  input  logic              layer_request,
  input  logic [20:0]       layer_shape,
  input  logic [14:0]       layer_kernel,
  input  logic [15:0]       layer_padding,
  input  logic [23:0]       layer_base,
  output logic              layer_ack,
  output logic [2:0]        layer_code,
  output logic              layer_busy,
  output logic              core_reset_flag,

  // bist start from the tap
  input  logic              bist_request,
  output logic              bist_ack,
  output logic              bist_answer,
  output logic [1:0]        bist_outcome,
  output logic              bist_accept,
  input  logic              bist_finished,
  output logic              write_hold,

  // slices
  output logic [6:0]        cfg_in_width,
  output logic [7:0]        cfg_in_height,
  output logic [4:0]        cfg_groups,
  output logic [2:0]        cfg_kernel,
  output logic [2:0]        cfg_stride,
  output logic [2:0]        cfg_dilation,
  output logic [3:0]        cfg_pad_top,
  output logic [3:0]        cfg_pad_left,
  output logic [6:0]        cfg_out_width,
  output logic [8:0]        cfg_out_height,
  output logic [2:0]        cfg_run_rows,
  output logic [7:0]        cfg_base,
  output logic [7:0]        cfg_row_pitch,
  output logic [7:0]        cfg_group_pitch,
  output logic              ctl_start,
  input  logic [SLICES-1:0] ctl_busy
);

  localparam logic [2:0] LAYER_ACCEPTED = 3'd1;
  localparam logic [2:0] LAYER_BUSY = 3'd3;
  localparam logic [2:0] LAYER_CONFIG_ERROR = 3'd4;
  localparam logic [2:0] LAYER_ABORTED = 3'd5;

  localparam logic [1:0] BIST_ACCEPTED = 2'd1;
  localparam logic [1:0] BIST_BUSY = 2'd2;
  localparam logic [1:0] BIST_ABORTED = 2'd3;

  localparam logic [3:0] LAST_CHECK_STEP = 4'd12;

  typedef enum logic [1:0] {
    OWNER_IDLE,
    OWNER_CHECK,
    OWNER_LAYER,
    OWNER_BIST
  } owner_t;

  // request synchronizers
  logic layer_request_sync;
  logic bist_request_sync;

  sync_2ff u_layer_request_sync (
    .clk (clk),
    .d   (layer_request),
    .q   (layer_request_sync)
  );

  sync_2ff u_bist_request_sync (
    .clk (clk),
    .d   (bist_request),
    .q   (bist_request_sync)
  );

  // quiet time after reset
  // No start is decided for 64 cycles after reset, and the reset flag drops
  // halfway. An acknowledge cut short by the reset may still be sampled by
  // the slower clocks in that time, so the code behind it must not change.
  logic [5:0] holdoff;
  logic       deciding;
  logic       layer_stale;
  logic       bist_stale;

  assign deciding = holdoff == 6'd0;
  assign core_reset_flag = holdoff[5];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holdoff <= 6'd63;
      layer_stale <= 1'b1;
      bist_stale <= 1'b1;
    end else if (!deciding) begin
      holdoff <= holdoff - 1'b1;
      layer_stale <= layer_stale && layer_request_sync;
      bist_stale <= bist_stale && bist_request_sync;
    end else begin
      if (layer_ack || !layer_request_sync) begin
        layer_stale <= 1'b0;
      end
      if (bist_ack || !bist_request_sync) begin
        bist_stale <= 1'b0;
      end
    end
  end

  // owner state
  owner_t     owner;
  logic       layer_seen;
  logic       layer_new;
  logic       bist_new;
  logic       layer_take;
  logic       check_end;
  logic       check_ok;
  logic [3:0] check_step;

  assign layer_new = deciding && layer_request_sync && !layer_seen;
  assign bist_new = deciding && bist_request_sync && !bist_ack;
  assign layer_take = layer_new && !layer_stale && (owner == OWNER_IDLE);
  assign bist_accept = bist_new && !bist_stale && (owner == OWNER_IDLE) && !layer_take;
  assign check_end = (owner == OWNER_CHECK) && (check_step == LAST_CHECK_STEP);
  assign write_hold = bist_accept || ((owner == OWNER_BIST) && !bist_finished);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner <= OWNER_IDLE;
      check_step <= '0;
    end else begin
      case (owner)
        OWNER_IDLE: begin
          check_step <= '0;
          if (layer_take) begin
            owner <= OWNER_CHECK;
          end else if (bist_accept) begin
            owner <= OWNER_BIST;
          end
        end
        OWNER_CHECK: begin
          check_step <= check_step + 1'b1;
          if (check_end) begin
            owner <= check_ok ? OWNER_LAYER : OWNER_IDLE;
          end
        end
        OWNER_LAYER: begin
          if (!ctl_start && !(|ctl_busy)) begin
            owner <= OWNER_IDLE;
          end
        end
        default: begin
          if (bist_finished) begin
            owner <= OWNER_IDLE;
          end
        end
      endcase
    end
  end

  // layer handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      layer_ack <= 1'b0;
      layer_seen <= 1'b0;
      ctl_start <= 1'b0;
    end else begin
      ctl_start <= check_end && check_ok;
      if (layer_new) begin
        layer_seen <= 1'b1;
        if (!layer_take) begin
          layer_ack <= 1'b1;
        end
      end else if (check_end) begin
        layer_ack <= 1'b1;
      end else if (layer_ack && !layer_request_sync) begin
        layer_ack <= 1'b0;
        layer_seen <= 1'b0;
      end
    end
  end

  // the code is left out of reset, so that a late sample of an acknowledge
  // cut short by a core reset still reads the code it was sent with
  always_ff @(posedge clk) begin
    if (layer_new && layer_stale) begin
      layer_code <= LAYER_ABORTED;
    end else if (layer_new && !layer_take) begin
      layer_code <= LAYER_BUSY;
    end else if (check_end) begin
      layer_code <= check_ok ? LAYER_ACCEPTED : LAYER_CONFIG_ERROR;
    end
  end

  // busy stays high through reset and the quiet time, so the apb side sees
  // the reset flag before it sees busy fall
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      layer_busy <= 1'b1;
    end else begin
      layer_busy <= !deciding || (owner == OWNER_CHECK) || (owner == OWNER_LAYER)
                 || (layer_ack && (layer_code == LAYER_ACCEPTED));
    end
  end

  // bist handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_ack <= 1'b0;
    end else if (bist_new) begin
      bist_ack <= 1'b1;
    end else if (bist_ack && !bist_request_sync) begin
      bist_ack <= 1'b0;
    end
  end

  // Toggles with every decision and stays, so that the tap takes the answer
  // even after a tap reset has dropped the request and the short
  // acknowledge is gone.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_answer <= 1'b0;
    end else if (bist_new) begin
      bist_answer <= !bist_answer;
    end
  end

  // left out of reset like the layer code; the tap takes the core reset
  // from the reset flag instead
  always_ff @(posedge clk) begin
    if (bist_new && bist_stale) begin
      bist_outcome <= BIST_ABORTED;
    end else if (bist_new && bist_accept) begin
      bist_outcome <= BIST_ACCEPTED;
    end else if (bist_new) begin
      bist_outcome <= BIST_BUSY;
    end
  end

  // shadow registers
  logic        shadow_clk;
  logic [3:0]  pad_bottom;
  logic [3:0]  pad_right;

  clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (layer_take),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    cfg_in_width <= layer_shape[6:0];
    cfg_in_height <= layer_shape[15:8];
    cfg_groups <= layer_shape[20:16];
    cfg_kernel <= layer_kernel[2:0];
    cfg_stride <= layer_kernel[6:4];
    cfg_dilation <= layer_kernel[10:8];
    cfg_run_rows <= layer_kernel[14:12];
    cfg_pad_top <= layer_padding[3:0];
    pad_bottom <= layer_padding[7:4];
    cfg_pad_left <= layer_padding[11:8];
    pad_right <= layer_padding[15:12];
    cfg_base <= layer_base[7:0];
    cfg_row_pitch <= layer_base[15:8];
    cfg_group_pitch <= layer_base[23:16];
  end

  // check step 0: ranges, padded sizes and kernel reach
  logic       range_ok;
  logic [7:0] padded_width;
  logic [8:0] padded_height;
  logic [5:0] kernel_reach;

  always_ff @(posedge clk) begin
    if ((owner == OWNER_CHECK) && (check_step == 4'd0)) begin
      range_ok <= (cfg_in_width != 7'd0) && (cfg_in_width <= 7'(ROW_PIXELS))
               && (cfg_in_height != 8'd0)
               && (cfg_groups != 5'd0) && (cfg_groups <= 5'(MAX_GROUPS))
               && (cfg_kernel != 3'd0)
               && (cfg_stride != 3'd0) && (cfg_stride <= 3'(MAX_STRIDE))
               && (cfg_dilation != 3'd0) && (cfg_dilation <= 3'(MAX_DILATION))
               && cfg_run_rows[0];
      padded_width <= 8'(cfg_in_width) + 8'(cfg_pad_left) + 8'(pad_right);
      padded_height <= 9'(cfg_in_height) + 9'(cfg_pad_top) + 9'(pad_bottom);
      kernel_reach <= 6'(cfg_dilation) * 6'(cfg_kernel - 3'd1);
    end
  end

  // check steps 1 to 10, numerators and division by the stride
  logic       fits;
  logic [8:0] width_dividend;
  logic [8:0] height_dividend;
  logic [8:0] width_quotient;
  logic [8:0] height_quotient;
  logic [3:0] width_remainder;
  logic [3:0] height_remainder;
  logic [9:0] width_numerator;
  logic [9:0] height_numerator;
  logic [4:0] width_partial;
  logic [4:0] height_partial;
  logic       width_subtract;
  logic       height_subtract;

  assign width_numerator = 10'(padded_width) - 10'(kernel_reach) - 10'd1;
  assign height_numerator = 10'(padded_height) - 10'(kernel_reach) - 10'd1;
  assign width_partial = {width_remainder, width_dividend[8]};
  assign height_partial = {height_remainder, height_dividend[8]};
  assign width_subtract = width_partial >= 5'(cfg_stride);
  assign height_subtract = height_partial >= 5'(cfg_stride);

  always_ff @(posedge clk) begin
    if ((owner == OWNER_CHECK) && (check_step == 4'd1)) begin
      fits <= !width_numerator[9] && !height_numerator[9];
      width_dividend <= width_numerator[8:0];
      height_dividend <= height_numerator[8:0];
      width_remainder <= '0;
      height_remainder <= '0;
    end else if ((owner == OWNER_CHECK) && (check_step >= 4'd2) && (check_step <= 4'd10)) begin
      width_dividend <= {width_dividend[7:0], 1'b0};
      height_dividend <= {height_dividend[7:0], 1'b0};
      width_quotient <= {width_quotient[7:0], width_subtract};
      height_quotient <= {height_quotient[7:0], height_subtract};
      width_remainder <= width_subtract ? 4'(width_partial - 5'(cfg_stride)) : width_partial[3:0];
      height_remainder <= height_subtract ? 4'(height_partial - 5'(cfg_stride)) : height_partial[3:0];
    end
  end

  // check step 11: output size and verdict
  logic [8:0] out_width;

  assign out_width = width_quotient + 9'd1;

  always_ff @(posedge clk) begin
    if ((owner == OWNER_CHECK) && (check_step == 4'd11)) begin
      cfg_out_width <= out_width[6:0];
      cfg_out_height <= height_quotient + 9'd1;
      check_ok <= range_ok && fits && (out_width <= 9'(ROW_PIXELS));
    end
  end

endmodule
