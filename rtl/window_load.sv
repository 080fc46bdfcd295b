module window_load #(
  parameter int WINDOW_COLUMNS = im2col_pkg::WINDOW_COLUMNS,
  parameter int POSITION_BITS = $clog2(WINDOW_COLUMNS),
  parameter int SLOTS = im2col_pkg::ROW_SLOTS
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      layer_start,
  input  logic                      layer_go,
  input  logic                      layer_go_next,
  input  logic [2:0]                stride,
  input  logic                      tap_valid,
  input  logic [1:0]                tap_kind,
  input  logic [2:0]                tap_shift,
  input  logic [2:0]                tap_slot,
  input  logic [5:0]                tap_origin,
  input  logic                      tap_first_a,
  input  logic [POSITION_BITS-1:0]  tap_first_a_position,
  input  logic [5:0]                tap_first_a_column,
  input  logic [WINDOW_COLUMNS-1:0] tap_rest_a,
  input  logic                      tap_first_b,
  input  logic [POSITION_BITS-1:0]  tap_first_b_position,
  input  logic [5:0]                tap_first_b_column,
  input  logic [WINDOW_COLUMNS-1:0] tap_rest_b,
  input  logic [WINDOW_COLUMNS-1:0] tap_mask,
  input  logic                      tap_last,
  input  logic                      tap_final,
  input  logic                      tap_row_end,
  input  logic                      tap_row_free,
  output logic                      tap_pop,
  input  logic [SLOTS*28-1:0]       filled_a,
  input  logic [SLOTS*28-1:0]       filled_b,
  input  logic                      fill_a_valid,
  input  logic [2:0]                fill_a_slot,
  input  logic [5:0]                fill_a_column,
  input  logic                      fill_b_valid,
  input  logic [2:0]                fill_b_slot,
  input  logic [5:0]                fill_b_column,
  output logic                      load_a,
  output logic [2:0]                load_a_slot,
  output logic [5:0]                load_a_column,
  output logic                      load_a_direct,
  output logic                      load_b,
  output logic [2:0]                load_b_slot,
  output logic [5:0]                load_b_column,
  output logic                      load_b_direct,
  output logic                      land_a,
  output logic [POSITION_BITS-1:0]  land_a_position,
  output logic                      land_b,
  output logic [POSITION_BITS-1:0]  land_b_position,
  output logic                      shift_step,
  output logic                      swap,
  input  logic                      queue_room_one,
  input  logic                      queue_room_two,
  output logic                      consume,
  output logic [7:0]                pair_select,
  output logic [WINDOW_COLUMNS-1:0] front_mask,
  output logic                      front_last,
  output logic                      front_final,
  output logic                      retire,
  output logic                      row_free,
  output logic [2:0]                row_free_slot
);

  localparam int W = WINDOW_COLUMNS;
  localparam int P = POSITION_BITS;
  localparam logic [1:0] KIND_FULL = 2'd1;
  localparam logic [1:0] KIND_SHIFT = 2'd2;

  // tap being loaded into the back bank
  logic         load_valid;
  logic [1:0]   load_kind;
  logic [2:0]   load_slot;
  logic [5:0]   load_origin;
  logic         load_row_end;
  logic         load_row_free;
  logic [2:0]   shift_left;
  logic         next_a;
  logic [P-1:0] next_a_position;
  logic [5:0]   next_a_column;
  logic [W-1:0] rest_a;
  logic         next_b;
  logic [P-1:0] next_b_position;
  logic [5:0]   next_b_column;
  logic [W-1:0] rest_b;
  logic         filled_ok_a;
  logic         filled_ok_b;
  logic [1:0]   load_class;
  logic [1:0]   tap_class;

  // taps loaded but not yet in the front bank, oldest first
  logic [1:0]   pending_count;
  logic [1:0]   complete_count;
  logic [W-1:0] pending_mask [2];
  logic         pending_last [2];
  logic         pending_final [2];

  // front bank state
  logic         front_valid;
  logic [2:0]   pair_index;

  logic previous_in_front;
  logic early;
  logic [2:0] land_offset;
  logic allow_a;
  logic allow_b;
  logic go_a;
  logic go_b;
  logic clear_a;
  logic clear_b;
  logic load_done;
  logic [2:0] shift_after;

  // the previous tap has left the back bank once only this tap is pending
  assign previous_in_front = pending_count == 2'd1;

  // a full load may start before the swap when its first word cannot land
  // earlier than the swap: the front bank ends within two vectors that the
  // output queue is sure to take, or the layer's first tap is complete and
  // the hold ends in the next cycle
  assign early = previous_in_front || (layer_go && (!front_valid || ((pair_index >= 3'd6) && queue_room_two))) ||
                 (layer_go_next && !front_valid && (complete_count != 2'd0));

  // a shifted load lands past the columns still to be shifted
  assign land_offset = (shift_left >= 3'd2) ? shift_left - 3'd2 : 3'd0;

  always_comb begin
    allow_a = 1'b0;
    allow_b = 1'b0;
    if (load_kind == KIND_FULL) begin
      allow_a = early;
      allow_b = early;
    end else if (load_kind == KIND_SHIFT) begin
      allow_a = previous_in_front && ({1'b0, next_a_position} + {{(P-2){1'b0}}, land_offset} <= (P+1)'(W - 1));
      allow_b = previous_in_front && ({1'b0, next_b_position} + {{(P-2){1'b0}}, land_offset} <= (P+1)'(W - 1));
    end
  end

  logic direct_a;
  logic direct_b;

  // a column that waits at the head of its fill queue is taken from there as
  // it is written, so that the fill and the load share one access of the pair
  assign direct_a = fill_a_valid && (fill_a_slot == load_slot) && (fill_a_column == next_a_column);
  assign direct_b = fill_b_valid && (fill_b_slot == load_slot) && (fill_b_column == next_b_column);

  assign go_a = load_valid && next_a && allow_a && (filled_ok_a || direct_a);
  assign go_b = load_valid && next_b && allow_b && (filled_ok_b || direct_b);

  assign consume = front_valid && queue_room_one;
  assign swap = layer_go && (pending_count != 2'd0) && (complete_count != 2'd0) &&
                (!front_valid || (consume && (pair_index == 3'd7)));
  assign shift_step = load_valid && (load_kind == KIND_SHIFT) && (shift_left != 3'd0) &&
                      (previous_in_front || swap);
  assign shift_after = shift_left - 3'(shift_step);

  assign clear_a = !next_a || (go_a && (rest_a == '0));
  assign clear_b = !next_b || (go_b && (rest_b == '0));
  assign load_done = load_valid && clear_a && clear_b && (shift_after == 3'd0);
  assign tap_pop = tap_valid && (!load_valid || load_done) && (pending_count != 2'd2);

  assign load_a = go_a && filled_ok_a;
  assign load_a_slot = load_slot;
  assign load_a_column = next_a_column;
  assign load_a_direct = go_a && !filled_ok_a;
  assign load_b = go_b && filled_ok_b;
  assign load_b_slot = load_slot;
  assign load_b_column = next_b_column;
  assign load_b_direct = go_b && !filled_ok_b;

  // next column of each pair
  logic         after_a;
  logic [P-1:0] after_a_position;
  logic         after_b;
  logic [P-1:0] after_b_position;

  always_comb begin
    after_a = |rest_a;
    after_a_position = '0;
    for (int j = W - 1; j >= 0; j--) begin
      if (rest_a[j]) begin
        after_a_position = P'(j);
      end
    end
    after_b = |rest_b;
    after_b_position = '0;
    for (int j = W - 1; j >= 0; j--) begin
      if (rest_b[j]) begin
        after_b_position = P'(j);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || layer_start) begin
      load_valid <= 1'b0;
      shift_left <= '0;
      next_a <= 1'b0;
      next_b <= 1'b0;
    end else if (tap_pop) begin
      load_valid <= 1'b1;
      shift_left <= (tap_kind == KIND_SHIFT) ? tap_shift : 3'd0;
      next_a <= tap_first_a;
      next_b <= tap_first_b;
    end else begin
      if (load_done) begin
        load_valid <= 1'b0;
      end
      shift_left <= shift_after;
      if (go_a) begin
        next_a <= after_a;
      end
      if (go_b) begin
        next_b <= after_b;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tap_pop) begin
      load_kind <= tap_kind;
      load_slot <= tap_slot;
      load_class <= tap_class;
      load_origin <= tap_origin;
      load_row_end <= tap_row_end;
      load_row_free <= tap_row_free;
      next_a_position <= tap_first_a_position;
      next_a_column <= tap_first_a_column;
      rest_a <= tap_rest_a;
      next_b_position <= tap_first_b_position;
      next_b_column <= tap_first_b_column;
      rest_b <= tap_rest_b;
    end else begin
      if (go_a) begin
        next_a_position <= after_a_position;
        next_a_column <= load_origin + 6'(after_a_position * stride);
        rest_a[after_a_position] <= 1'b0;
      end
      if (go_b) begin
        next_b_position <= after_b_position;
        next_b_column <= load_origin + 6'(after_b_position * stride);
        rest_b[after_b_position] <= 1'b0;
      end
    end
  end

  // fill position of the loading slot, one cycle old, which only delays a
  // load; in the cycle of a pop it is read for the tap that the pop starts.
  // Every column of a tap has the same class, so one position serves the tap.
  logic [6:0] filled_load_a;
  logic [6:0] filled_load_b;
  logic [2:0] look_slot;
  logic [1:0] look_class;

  assign tap_class = im2col_pkg::column_class(tap_first_a ? tap_first_a_column : tap_first_b_column, stride);
  assign look_slot = tap_pop ? tap_slot : load_slot;
  assign look_class = tap_pop ? tap_class : load_class;

  always_ff @(posedge clk) begin
    filled_load_a <= filled_a[(look_slot*4+look_class)*7 +: 7];
    filled_load_b <= filled_b[(look_slot*4+look_class)*7 +: 7];
  end

  assign filled_ok_a = filled_load_a > {1'b0, next_a_column};
  assign filled_ok_b = filled_load_b > {1'b0, next_b_column};

  // landing columns in the back bank, with the read data a cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_a <= 1'b0;
      land_b <= 1'b0;
    end else begin
      land_a <= go_a;
      land_b <= go_b;
    end
  end

  always_ff @(posedge clk) begin
    land_a_position <= next_a_position + ((load_kind == KIND_SHIFT) ? P'(land_offset) : '0);
    land_b_position <= next_b_position + ((load_kind == KIND_SHIFT) ? P'(land_offset) : '0);
  end

  // a tap is complete in the back bank two cycles after its last read, so
  // the count is visible in the cycle its last word lands; in the last block
  // the last tap of a kernel row also frees that row's slot, so that the next
  // output row can claim and fetch it while this one ends
  logic done_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n || layer_start) begin
      done_pipe <= 1'b0;
      retire <= 1'b0;
      row_free <= 1'b0;
    end else begin
      done_pipe <= load_done;
      retire <= load_done && load_row_end;
      row_free <= load_done && load_row_free;
    end
  end

  always_ff @(posedge clk) begin
    row_free_slot <= load_slot;
  end

  // pending taps: pushed when loading starts, popped into the front bank
  logic push_pending;

  assign push_pending = tap_pop;

  always_ff @(posedge clk) begin
    if (!rst_n || layer_start) begin
      pending_count <= '0;
      complete_count <= '0;
    end else begin
      pending_count <= pending_count + 2'(push_pending) - 2'(swap);
      complete_count <= complete_count + 2'(done_pipe) - 2'(swap);
    end
  end

  always_ff @(posedge clk) begin
    if (swap) begin
      pending_mask[0] <= pending_mask[1];
      pending_last[0] <= pending_last[1];
      pending_final[0] <= pending_final[1];
    end
    if (push_pending) begin
      if ((pending_count - 2'(swap)) == 2'd0) begin
        pending_mask[0] <= tap_mask;
        pending_last[0] <= tap_last;
        pending_final[0] <= tap_final;
      end else begin
        pending_mask[1] <= tap_mask;
        pending_last[1] <= tap_last;
        pending_final[1] <= tap_final;
      end
    end
  end

  // front bank: one channel pair a cycle
  always_ff @(posedge clk) begin
    if (!rst_n || layer_start) begin
      front_valid <= 1'b0;
      pair_index <= '0;
      pair_select <= 8'd1;
    end else if (swap) begin
      front_valid <= 1'b1;
      pair_index <= '0;
      pair_select <= 8'd1;
    end else if (consume) begin
      if (pair_index == 3'd7) begin
        front_valid <= 1'b0;
      end
      pair_index <= pair_index + 3'd1;
      pair_select <= {pair_select[6:0], pair_select[7]};
    end
  end

  always_ff @(posedge clk) begin
    if (swap) begin
      front_mask <= pending_mask[0];
      front_last <= pending_last[0];
      front_final <= pending_final[0];
    end
  end

endmodule
