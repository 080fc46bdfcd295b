module row_fetch #(
  parameter int BLOCKS = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                layer_start,
  input  logic [7:0]          in_height,
  input  logic [2:0]          kernel,
  input  logic [2:0]          stride,
  input  logic [2:0]          dilation,
  input  logic [3:0]          pad_left,
  input  logic [8:0]          out_height,
  input  logic [4:0]          groups,
  input  logic [2:0]          run_rows,
  input  logic                several_runs,
  input  logic [7:0]          base,
  input  logic [7:0]          row_pitch,
  input  logic [7:0]          group_pitch,
  input  logic [2:0]          period,
  input  logic [4:0]          period_step,
  input  logic [9:0]          first_row,
  input  logic [4:0]          run_step,
  input  logic signed [11:0]  first_row_iy,
  input  logic [6:0]          run_iy_step,
  input  logic [2:0]          block_count,
  input  logic [BLOCKS*8-1:0] block_end,
  input  logic [31:0]         residue_low,
  input  logic [31:0]         residue_high,
  input  logic [1:0]          first_residue,
  input  logic                retire,
  input  logic                row_free,
  input  logic [2:0]          row_free_slot,
  input  logic                answer,
  input  logic                fill_a,
  input  logic [2:0]          fill_a_slot,
  input  logic                fill_b,
  input  logic [2:0]          fill_b_slot,
  output logic                claim_late,
  output logic [2:0]          claim_late_slot,
  output logic                meta_push,
  output logic [2:0]          meta_slot,
  output logic [5:0]          meta_column,
  output logic                rd_req_valid,
  output logic [10:0]         rd_req_addr,
  output logic [3:0]          alloc_seq,
  output logic                layer_go,
  output logic                layer_go_next,
  output logic [7:0]          live,
  output logic [63:0]         live_row,
  output logic [31:0]         live_group
);

  localparam int PAIR_CREDITS = im2col_pkg::CREDITS / 2;
  localparam int BLOCK_BITS = (BLOCKS > 1) ? $clog2(BLOCKS) : 1;

  // output row order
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

  // row tags
  logic               claim;
  logic [2:0]         claim_slot;
  logic signed [11:0] row_iy;
  logic [3:0]         alloc_group;
  logic [7:0] look_match;
  logic [7:0] free_slots;
  logic       touch;
  logic       fetch_done;
  logic [7:0] fetch_done_slots;
  logic       issue;
  logic [2:0] issue_slot;
  logic [3:0] retire_seq;

  slot_tags u_tags (
    .clk              (clk),
    .rst_n            (rst_n),
    .layer_start      (layer_start),
    .look_row         (row_iy[7:0]),
    .look_group       (alloc_group),
    .look_match       (look_match),
    .free             (free_slots),
    .touch            (touch),
    .claim            (claim),
    .owner_slot       (claim_slot),
    .owner_seq        (alloc_seq),
    .fetch_done       (fetch_done),
    .fetch_done_slots (fetch_done_slots),
    .request          (issue),
    .request_slot     (issue_slot),
    .fill_a           (fill_a),
    .fill_a_slot      (fill_a_slot),
    .fill_b           (fill_b),
    .fill_b_slot      (fill_b_slot),
    .retire           (retire),
    .row_free         (row_free),
    .row_free_slot    (row_free_slot),
    .retire_seq       (retire_seq),
    .live             (live),
    .live_row         (live_row),
    .live_group       (live_group)
  );

  // allocator: one kernel row a cycle, in the order the window will use them
  logic               alloc_busy;
  logic [2:0]         alloc_ky;
  logic [7:0]         group_index;
  logic [7:0]         row_product;
  logic [6:0]         build_new;
  logic [6:0]         build_pad;
  logic [20:0]        build_slot;
  logic [55:0]        build_index;
  logic [20:0]        build_bank;
  logic [7:0]         build_slots;

  logic        in_range;
  logic        hit;
  logic [2:0]  hit_slot;
  logic        any_free;
  logic [2:0]  free_slot;
  logic        proceed;
  logic [2:0]  row_slot;
  logic [7:0]  row_index;
  logic        row_done;
  logic        lead_ok;
  logic [1:0]  queue_count;
  logic        queue_push;
  logic        queue_pop;
  logic [3:0]  lead;

  assign in_range = (row_iy >= 0) && (row_iy < $signed({4'd0, in_height}));
  assign lead = alloc_seq - retire_seq;
  assign lead_ok = !lead[3];

  always_comb begin
    hit = |look_match;
    hit_slot = '0;
    for (int s = 7; s >= 0; s--) begin
      if (look_match[s]) begin
        hit_slot = 3'(s);
      end
    end
    any_free = |free_slots;
    free_slot = '0;
    for (int s = 7; s >= 0; s--) begin
      if (free_slots[s]) begin
        free_slot = 3'(s);
      end
    end
  end

  // A padded kernel row takes a turn of the requester as long as a fetch of
  // it would, without a read, so that the four slices' fetches stay in step
  // and keep to different banks. A padded row that the previous output row
  // of the run also reads would have been a tag hit, so it takes no turn, and
  // where one run alone reads the input its slice skips its padded rows.
  logic               follows;
  logic signed [11:0] previous_first;
  logic signed [11:0] previous_last;
  logic [3:0]         previous_group;
  logic               previous_valid;
  logic               aligned;
  logic               pad_turn;

  assign aligned = (dilation == 3'd1) || ((dilation == 3'd2) && !stride[0]) || (dilation == stride);
  assign pad_turn = several_runs && !in_range && !(follows && aligned && (row_iy <= previous_last));

  assign proceed = alloc_busy && (!in_range || hit || any_free);
  assign row_slot = hit ? hit_slot : free_slot;
  assign touch = proceed && in_range && hit;
  assign claim = proceed && in_range && !hit;
  assign claim_slot = row_slot;
  assign row_index = group_index + row_product;
  assign row_done = proceed && (alloc_ky == kernel - 3'd1);

  // the finished row enters the queue a cycle later, from registers
  logic push_pending;

  always_ff @(posedge clk) begin
    if (!rst_n || layer_start) begin
      push_pending <= 1'b0;
    end else begin
      push_pending <= row_done;
    end
  end

  assign queue_push = push_pending && !follow;
  assign walk_advance = push_pending;

  logic [6:0]  done_new;
  logic [6:0]  done_pad;
  logic [20:0] done_slot;
  logic [55:0] done_index;
  logic [20:0] done_bank;
  logic [7:0]  done_slots;

  always_comb begin
    done_new = build_new;
    done_pad = build_pad;
    done_slot = build_slot;
    done_index = build_index;
    done_bank = build_bank;
    done_slots = build_slots;
    // constant selects: synthesis reads a variable part-select write as a
    // shift that leaves the other fields unknown
    for (int k = 0; k < 7; k++) begin
      if (alloc_ky == 3'(k)) begin
        done_new[k] = in_range && !hit;
        done_pad[k] = pad_turn;
        done_slot[k*3 +: 3] = row_slot;
        done_index[k*8 +: 8] = row_index;
        done_bank[k*3 +: 3] = row_iy[2:0];
      end
    end
    if (in_range && !hit) begin
      done_slots[row_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_busy <= 1'b0;
      alloc_seq <= '0;
    end else if (layer_start) begin
      alloc_busy <= 1'b0;
      alloc_seq <= '0;
    end else if (!alloc_busy) begin
      alloc_busy <= walk_valid && !walk_advance && lead_ok && (queue_count != 2'd2);
    end else if (row_done) begin
      alloc_busy <= 1'b0;
      alloc_seq <= alloc_seq + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!alloc_busy) begin
      alloc_ky <= '0;
      row_iy <= walk_iy;
      alloc_group <= walk_group;
      group_index <= base + 8'(walk_group * group_pitch);
      row_product <= 8'(walk_iy[10:3] * row_pitch);
      build_new <= '0;
      build_pad <= '0;
      build_slots <= '0;
    end else if (proceed) begin
      alloc_ky <= alloc_ky + 3'd1;
      row_iy <= row_iy + 12'(dilation);
      if ({1'b0, row_iy[2:0]} + {1'b0, dilation} >= 4'd8) begin
        row_product <= row_product + row_pitch;
      end
      build_new <= done_new;
      build_pad <= done_pad;
      build_slot <= done_slot;
      build_index <= done_index;
      build_bank <= done_bank;
      build_slots <= done_slots;
    end
  end

  // previous output row of the allocator
  logic signed [11:0] alloc_first;

  always_ff @(posedge clk) begin
    if (!alloc_busy) begin
      alloc_first <= walk_iy;
      follows <= previous_valid && (walk_group == previous_group) && (walk_iy == previous_first + 12'(stride));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || layer_start) begin
      previous_valid <= 1'b0;
    end else if (row_done) begin
      previous_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (row_done) begin
      previous_first <= alloc_first;
      previous_last <= row_iy;
      previous_group <= alloc_group;
    end
  end

  // no word of a claimed slot can arrive for several cycles, so its fill
  // position is cleared a cycle after the claim
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claim_late <= 1'b0;
    end else begin
      claim_late <= claim;
    end
  end

  always_ff @(posedge clk) begin
    claim_late_slot <= claim_slot;
  end

  // two rows of fetch work queued for the requester
  logic [6:0]  queue_new [2];
  logic [6:0]  queue_pad [2];
  logic [20:0] queue_slot [2];
  logic [55:0] queue_index [2];
  logic [20:0] queue_bank [2];
  logic [7:0]  queue_slots [2];
  logic        queue_read;
  logic        queue_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_read <= 1'b0;
      queue_write <= 1'b0;
    end else begin
      queue_count <= queue_count + 2'(queue_push) - 2'(queue_pop);
      if (queue_push) begin
        queue_write <= !queue_write;
      end
      if (queue_pop) begin
        queue_read <= !queue_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_new[queue_write] <= build_new;
      queue_pad[queue_write] <= build_pad;
      queue_slot[queue_write] <= build_slot;
      queue_index[queue_write] <= build_index;
      queue_bank[queue_write] <= build_bank;
      queue_slots[queue_write] <= build_slots;
    end
  end

  // Residues of x + pad_left modulo the stride in the order of the kernel
  // columns that first read them. The requester fetches a block's columns of
  // a kernel row residue by residue in this order, ascending within each, so
  // that words arrive in the order the window loads read them and a load can
  // take its word from the head of the fill queue.
  logic [1:0] order_residue [4];
  logic [2:0] order_count;
  logic [3:0] order_seen;
  logic [1:0] kernel_residue;
  logic [1:0] pass_residue [4];
  logic [1:0] pass_last;
  logic [4:0] order_offset [4];
  logic [4:0] pass_offset [4];
  logic [4:0] order_reach [4];
  logic [4:0] pass_reach [4];

  always_comb begin
    order_seen = '0;
    order_count = '0;
    kernel_residue = '0;
    for (int j = 0; j < 4; j++) begin
      order_residue[j] = '0;
      order_offset[j] = '0;
    end
    for (int k = 0; k < 7; k++) begin
      kernel_residue = im2col_pkg::column_class(6'(k * dilation), stride);
      if ((3'(k) < kernel) && !order_seen[kernel_residue]) begin
        order_seen[kernel_residue] = 1'b1;
        for (int j = 0; j < 4; j++) begin
          if (order_count == 3'(j)) begin
            order_residue[j] = kernel_residue;
            order_offset[j] = 5'(k * dilation);
          end
        end
        order_count = order_count + 3'd1;
      end
    end
    for (int j = 0; j < 4; j++) begin
      order_reach[j] = order_offset[j];
      for (int k = 0; k < 7; k++) begin
        if ((3'(k) < kernel) && (im2col_pkg::column_class(6'(k * dilation), stride) == order_residue[j])) begin
          order_reach[j] = 5'(k * dilation);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      pass_residue[j] <= order_residue[j];
      pass_offset[j] <= order_offset[j];
      pass_reach[j] <= order_reach[j];
    end
    pass_last <= 2'(order_count - 3'd1);
  end

  // residue of a column, x + pad_left modulo the stride
  function automatic logic [1:0] residue_at(input logic [6:0] value, input logic [2:0] step,
                                            input logic [1:0] origin);
    case (step)
      3'd2: residue_at = {1'b0, value[0] ^ origin[0]};
      3'd3: residue_at = 2'((value + 7'(origin)) % 7'd3);
      3'd4: residue_at = value[1:0] + origin;
      default: residue_at = 2'd0;
    endcase
  endfunction

  // A full load reads up to two columns a cycle, and a word that is not
  // written before its load can only be taken from the fill queue as it
  // arrives, one a cycle. Where several residues are used, the first block of
  // a row with a short last block is therefore fetched in two parts: the
  // columns of the first W - 8 window positions of every kernel row, written
  // while the previous row's short block leaves the pairs free, and then
  // those of the last eight, which stream to the loads at one a cycle of the
  // tap. Kernels above 4x4 leave too few free slots to fetch a row that early.
  logic       lead_split;
  logic [6:0] lead_span;

  always_ff @(posedge clk) begin
    lead_split <= (kernel <= 3'd4) && (order_count > 3'd1);
  end

  // With several residues and K at most 4, a residue's pass ends at the last
  // column that its first kernel column reads in the block, and the columns
  // that only its second kernel column reads follow in a second round of tail
  // passes, so that both rounds run in the order of the kernel columns. A tail
  // column queued ahead of the next residue would hold that residue's first
  // load behind it at the head of its fill queue. Columns past the second
  // kernel column's are left to the next block for the same reason.
  logic tail_order;

  assign tail_order = lead_split;

  assign lead_span = 7'((im2col_pkg::WINDOW_COLUMNS - 8) * stride);

  // first column at or after a segment's start with the wanted residue that a
  // tap reads
  function automatic logic [6:0] pass_column(input logic [6:0] segment_start, input logic [1:0] start_residue,
                                             input logic [1:0] wanted, input logic [2:0] step,
                                             input logic [7:0] bottom);
    logic [2:0] distance;
    logic [6:0] first;
    distance = {1'b0, wanted} + step - {1'b0, start_residue};
    if (distance >= step) begin
      distance = distance - step;
    end
    first = segment_start + 7'(distance);
    pass_column = ({1'b0, first} < bottom) ? bottom[6:0] : first;
  endfunction

  // requester: blocks in order, new kernel rows of a block in order, residues in order
  logic                  fetch_busy;
  logic [6:0]            fetch_new;
  logic [6:0]            fetch_pad;
  logic [20:0]           fetch_slot;
  logic [55:0]           fetch_index;
  logic [20:0]           fetch_bank;
  logic [7:0]            fetch_slots;
  logic [BLOCK_BITS-1:0] fetch_block;
  logic [2:0]            fetch_ky;
  logic [6:0]            column;
  logic [1:0]            residue;
  logic [6:0]            block_start;
  logic signed [7:0]     segment_end;
  logic [4:0]            credit_a;
  logic [4:0]            credit_b;

  logic              column_in;
  logic [7:0]        residue_bottom;
  logic signed [7:0] residue_top;
  logic              column_used;
  logic              pair;
  logic              credit_ok;
  logic              step;
  logic [6:0]        column_next;
  logic              beyond;
  logic              segment_done;
  logic [1:0]        pass;
  logic              tail_round;
  logic signed [9:0] main_base;
  logic signed [9:0] main_end [4];
  logic signed [9:0] tail_end [4];
  logic signed [9:0] tail_first [4];
  logic [3:0]        tail_live;
  logic              first_tail;
  logic              next_tail;
  logic              fetch_stream;
  logic              stream_switch;
  logic [6:0]        lead_end;
  logic              split_block;
  logic              layer_first;
  logic              pass_end;
  logic              last_pass;
  logic              segment_empty;
  logic [3:0]        pass_live;
  logic [6:0]        live_column [4];
  logic [6:0]        pass_first [4];
  logic [6:0]        start_first [4];
  logic [6:0]        next_first [4];
  logic              block_next;
  logic [1:0]        first_live;
  logic [1:0]        next_live;
  logic              next_pass;
  logic [6:0]        segment_next;
  logic [1:0]        segment_next_residue;
  logic              pad_column;
  logic [6:0]        fetch_visit;
  logic [6:0]        head_visit;
  logic              more_rows;
  logic [2:0]        next_ky;
  logic [2:0]        first_ky;
  logic [2:0]        queue_first_ky;
  logic              more_blocks;
  logic signed [7:0] next_end;
  logic              fetch_row_done;
  logic [6:0]        head_new;
  logic              follow;
  logic              follow_start;
  logic              row_wait;
  logic [6:0]        build_visit;
  logic [2:0]        build_first_ky;
  logic              start;

  assign column_in = ($signed({1'b0, column}) <= segment_end) &&
                     (!tail_order || ($signed({3'b0, column}) <= (tail_round ? tail_end[pass] : main_end[pass])));
  assign residue_bottom = residue_low[residue*8 +: 8];
  assign residue_top = residue_high[residue*8 +: 8];
  assign column_used = ({1'b0, column} >= residue_bottom) && ($signed({1'b0, column}) <= residue_top);
  assign pair = column[1] ^ column[2];
  assign credit_ok = pair ? (credit_b != 5'd0) : (credit_a != 5'd0);
  assign issue = fetch_busy && !row_wait && fetch_new[fetch_ky] && column_in && column_used && credit_ok;
  assign step = fetch_busy && !row_wait && column_in && (!column_used || credit_ok || fetch_pad[fetch_ky]);
  assign pad_column = fetch_busy && !row_wait && fetch_pad[fetch_ky] && column_in && column_used;
  assign split_block = lead_split && (fetch_block == '0) && (block_count > 3'd1) && !layer_first;
  assign column_next = column + 7'(stride);
  assign lead_end = pass_first[pass] + lead_span;
  assign beyond = ($signed({1'b0, column_next}) > segment_end) || ($signed({1'b0, column_next}) > residue_top) ||
                  (split_block && !fetch_stream && (column_next >= lead_end)) ||
                  (tail_order && ($signed({3'b0, column_next}) > (tail_round ? tail_end[pass] : main_end[pass])));
  assign pass_end = !column_in || (step && beyond);
  assign next_pass = fetch_busy && !row_wait && pass_end && !last_pass;
  assign segment_done = fetch_busy && (row_wait ? (more_rows || !follow) : (pass_end && last_pass));
  assign segment_next = ($signed({1'b0, block_start}) > segment_end) ? block_start : 7'(segment_end + 8'sd1);
  assign segment_next_residue = residue_at(segment_next, stride, first_residue);
  assign segment_empty = (pass_live == 4'd0) && (tail_live == 4'd0);

  // first column of each residue in a layer's first segment and in the next
  // segment, kept for the segment being fetched
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      start_first[j] = pass_column(7'd0, first_residue, pass_residue[j], stride, residue_low[pass_residue[j]*8 +: 8]);
      next_first[j] = pass_column(segment_next, segment_next_residue, pass_residue[j], stride,
                                  residue_low[pass_residue[j]*8 +: 8]);
      if (tail_order && (tail_end[j] + $signed({7'b0, stride}) < $signed({3'b0, next_first[j]}))) begin
        next_first[j] = 7'(tail_end[j] + $signed({7'b0, stride}));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (start) begin
        pass_first[j] <= start_first[j];
      end else if (block_next) begin
        pass_first[j] <= next_first[j];
      end
    end
  end

  // last column of the block that each residue's first kernel column reads
  always_ff @(posedge clk) begin
    if (start) begin
      main_base <= 10'((im2col_pkg::WINDOW_COLUMNS - 1) * stride) - 10'(pad_left);
    end else if (block_next) begin
      main_base <= main_base + 10'(im2col_pkg::WINDOW_COLUMNS * stride);
    end
  end

  // Residues of the segment that hold a column to visit. Passes without one
  // are skipped, so that they take no request cycle. The first part of a
  // split block takes no tail.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      live_column[j] = (split_block && fetch_stream) ? pass_first[j] + lead_span : pass_first[j];
      main_end[j] = main_base + 10'(pass_offset[j]);
      tail_end[j] = main_base + 10'(pass_reach[j]);
      tail_first[j] = (main_end[j] + $signed({7'b0, stride}) > $signed({3'b0, pass_first[j]})) ?
                      main_end[j] + $signed({7'b0, stride}) : $signed({3'b0, pass_first[j]});
      pass_live[j] = (2'(j) <= pass_last) && ($signed({1'b0, live_column[j]}) <= segment_end) &&
                     ($signed({1'b0, live_column[j]}) <= $signed(residue_high[pass_residue[j]*8 +: 8])) &&
                     (!tail_order || ($signed({3'b0, live_column[j]}) <= main_end[j]));
      tail_live[j] = tail_order && !(split_block && !fetch_stream) && (2'(j) <= pass_last) &&
                     (tail_first[j] <= segment_end) && (tail_first[j] <= tail_end[j]) &&
                     (tail_first[j] <= $signed(residue_high[pass_residue[j]*8 +: 8]));
    end
    first_live = '0;
    first_tail = pass_live == 4'd0;
    for (int j = 3; j >= 0; j--) begin
      if (first_tail ? tail_live[j] : pass_live[j]) begin
        first_live = 2'(j);
      end
    end
    last_pass = 1'b1;
    next_live = '0;
    next_tail = 1'b0;
    if (!tail_round) begin
      for (int j = 3; j >= 0; j--) begin
        if (tail_live[j]) begin
          last_pass = 1'b0;
          next_live = 2'(j);
          next_tail = 1'b1;
        end
      end
    end
    for (int j = 3; j >= 0; j--) begin
      if ((tail_round ? tail_live[j] : pass_live[j]) && (2'(j) > pass)) begin
        last_pass = 1'b0;
        next_live = 2'(j);
        next_tail = tail_round;
      end
    end
  end

  // the row ends with the last block that reads a column of it, so that
  // blocks past the row's end take no request cycle
  logic next_block_live;

  assign next_end = block_end[(32'(fetch_block) + 1) * 8 +: 8];

  always_comb begin
    next_block_live = 1'b0;
    for (int j = 0; j < 4; j++) begin
      if ((2'(j) <= pass_last) && ($signed({1'b0, next_first[j]}) <= next_end) &&
          ($signed({1'b0, next_first[j]}) <= $signed(residue_high[pass_residue[j]*8 +: 8]))) begin
        next_block_live = 1'b1;
      end
    end
  end

  assign more_blocks = (3'(fetch_block) + 3'd1 < block_count) && next_block_live;
  assign head_new = queue_new[queue_read];
  assign head_visit = head_new | queue_pad[queue_read];
  assign fetch_visit = fetch_new | fetch_pad;
  assign issue_slot = fetch_slot[fetch_ky*3 +: 3];

  always_comb begin
    more_rows = 1'b0;
    next_ky = '0;
    for (int k = 6; k >= 0; k--) begin
      if (fetch_visit[k] && (3'(k) > fetch_ky)) begin
        more_rows = 1'b1;
        next_ky = 3'(k);
      end
    end

    // a block that adds no column passes all of its kernel rows at once
    if (segment_empty && !row_wait) begin
      more_rows = 1'b0;
    end

    first_ky = '0;
    for (int k = 6; k >= 0; k--) begin
      if (fetch_visit[k]) begin
        first_ky = 3'(k);
      end
    end
    queue_first_ky = '0;
    for (int k = 6; k >= 0; k--) begin
      if (head_visit[k]) begin
        queue_first_ky = 3'(k);
      end
    end
    build_first_ky = '0;
    for (int k = 6; k >= 0; k--) begin
      if (build_visit[k]) begin
        build_first_ky = 3'(k);
      end
    end
  end

  assign stream_switch = split_block && !fetch_stream;
  assign block_next = segment_done && !more_rows && (!follow || row_wait) && !stream_switch;
  assign fetch_row_done = fetch_busy && ((fetch_visit == 7'd0) || (segment_done && !more_rows && !more_blocks && !follow && !stream_switch));
  assign queue_pop = (queue_count != 2'd0) && (!fetch_busy || fetch_row_done);

  // The layer's first fetched row has no previous row whose short block
  // could take a first part, and the layer-start hold counts its first
  // segment, so it is fetched in one part.
  always_ff @(posedge clk) begin
    if (!rst_n || layer_start) begin
      layer_first <= 1'b1;
    end else if (fetch_row_done && (fetch_visit != 7'd0)) begin
      layer_first <= 1'b0;
    end
  end
  assign fetch_done = fetch_row_done;
  assign fetch_done_slots = fetch_slots;

  // While the allocator waits for a free slot, the requester fetches the rows
  // already placed from the allocator's registers, so that a new group's rows
  // are not all read in the previous output row's last block. It waits at the
  // end of the placed rows of the first block until the next row is placed.
  assign build_visit = build_new | build_pad;
  assign follow_start = alloc_busy && !proceed && !fetch_busy && (queue_count == 2'd0) && (build_visit != 7'd0);
  assign start = queue_pop || follow_start;

  always_ff @(posedge clk) begin
    if (!rst_n || layer_start) begin
      follow <= 1'b0;
    end else if (follow_start) begin
      follow <= 1'b1;
    end else if (push_pending) begin
      follow <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_wait <= 1'b0;
    end else if (start) begin
      row_wait <= 1'b0;
    end else if (segment_done) begin
      row_wait <= !more_rows && follow && !row_wait;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_busy <= 1'b0;
    end else if (!fetch_busy || fetch_row_done) begin
      fetch_busy <= (queue_count != 2'd0) || follow_start;
    end
  end

  always_ff @(posedge clk) begin
    if (follow_start || follow) begin
      fetch_new <= build_new;
      fetch_pad <= build_pad;
      fetch_slot <= build_slot;
      fetch_index <= build_index;
      fetch_bank <= build_bank;
      fetch_slots <= build_slots;
    end else if (queue_pop) begin
      fetch_new <= head_new;
      fetch_pad <= queue_pad[queue_read];
      fetch_slot <= queue_slot[queue_read];
      fetch_index <= queue_index[queue_read];
      fetch_bank <= queue_bank[queue_read];
      fetch_slots <= queue_slots[queue_read];
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      fetch_block <= '0;
      fetch_ky <= follow_start ? build_first_ky : queue_first_ky;
      fetch_stream <= 1'b0;
      pass <= '0;
      tail_round <= 1'b0;
      column <= start_first[0];
      residue <= pass_residue[0];
      block_start <= '0;
      segment_end <= block_end[7:0];
    end else if (segment_done) begin
      if (more_rows) begin
        fetch_ky <= next_ky;
        pass <= first_live;
        tail_round <= first_tail;
        column <= first_tail ? 7'(tail_first[first_live]) : live_column[first_live];
        residue <= pass_residue[first_live];
      end else if ((!follow || row_wait) && stream_switch) begin
        fetch_stream <= 1'b1;
        fetch_ky <= first_ky;
        pass <= '0;
        tail_round <= 1'b0;
        column <= pass_first[0] + lead_span;
        residue <= pass_residue[0];
      end else if (!follow || row_wait) begin
        fetch_block <= fetch_block + 1'b1;
        fetch_ky <= first_ky;
        fetch_stream <= 1'b0;
        pass <= '0;
        tail_round <= 1'b0;
        column <= next_first[0];
        residue <= pass_residue[0];
        block_start <= segment_next;
        segment_end <= block_end[(32'(fetch_block) + 1) * 8 +: 8];
      end
    end else if (next_pass) begin
      pass <= next_live;
      tail_round <= next_tail;
      column <= next_tail ? 7'(tail_first[next_live]) : live_column[next_live];
      residue <= pass_residue[next_live];
    end else if (step) begin
      column <= column_next;
    end
  end

  // read credits, one pool a line-buffer pair
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_a <= 5'(PAIR_CREDITS);
      credit_b <= 5'(PAIR_CREDITS);
    end else begin
      credit_a <= credit_a - 5'(issue && !pair) + 5'(fill_a);
      credit_b <= credit_b - 5'(issue && pair) + 5'(fill_b);
    end
  end

  // retire order follows allocation order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_seq <= '0;
    end else if (layer_start) begin
      retire_seq <= '0;
    end else if (retire) begin
      retire_seq <= retire_seq + 4'd1;
    end
  end

  // The first vector of a layer waits until the answers to the first fetched
  // segment are in and a first window load could have read all of them, or
  // until the walk has placed all of the slice's rows, or eight, without a
  // fetch. Every slice then starts at the same point, whether or not its first
  // taps or rows are padding, which keeps the four engines in step. The wait
  // then runs on for K segments at one read a cycle, because full window loads
  // leave the line buffer too few cycles to fill the first pass's later kernel
  // rows as they are read, and a stream bound by its reads needs the lead.
  // The columns of a padded segment count as answered seven cycles after
  // their turn, the read path's length from a request to its answer.
  localparam int ANSWER_CYCLES = 7;

  logic [ANSWER_CYCLES-1:0] pad_echo;

  always_ff @(posedge clk) begin
    if (!rst_n || layer_start) begin
      pad_echo <= '0;
    end else begin
      pad_echo <= {pad_echo[ANSWER_CYCLES-2:0], pad_column};
    end
  end

  logic [2:0] hold_state;
  logic [6:0] hold_issued;
  logic [6:0] hold_answered;
  logic [9:0] hold_wait;
  logic [9:0] hold_limit;
  logic       walk_over;
  logic       slot_wait;

  // A layer whose first rows read no column can fill every slot without a
  // read, and only the window frees a slot, so the hold ends there too.
  assign slot_wait = alloc_busy && !proceed;

  localparam logic [2:0] HOLD_FIRST = 3'd0;
  localparam logic [2:0] HOLD_SEGMENT = 3'd1;
  localparam logic [2:0] HOLD_WRITES = 3'd2;
  localparam logic [2:0] HOLD_LOAD = 3'd3;
  localparam logic [2:0] HOLD_DONE = 3'd4;
  localparam logic [9:0] HOLD_CYCLES = 10'd5;

  always_ff @(posedge clk) begin
    if (!rst_n || layer_start) begin
      walk_over <= 1'b0;
    end else if (push_pending && walk_last) begin
      walk_over <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || layer_start) begin
      hold_state <= HOLD_FIRST;
      hold_issued <= '0;
      hold_answered <= '0;
      hold_wait <= '0;
    end else begin
      if (hold_answered < 7'h7e) begin
        hold_answered <= hold_answered + 7'(answer) + 7'(pad_echo[ANSWER_CYCLES-1]);
      end
      case (hold_state)
        HOLD_FIRST: begin
          if (issue || pad_column) begin
            hold_issued <= 7'd1;
            hold_state <= segment_done ? HOLD_WRITES : HOLD_SEGMENT;
          end else if (!lead_ok || ((walk_over || slot_wait) && (queue_count == 2'd0) && !fetch_busy)) begin
            hold_state <= HOLD_DONE;
          end
        end
        HOLD_SEGMENT: begin
          hold_issued <= hold_issued + 7'(issue) + 7'(pad_column);
          if (segment_done) begin
            hold_state <= HOLD_WRITES;
          end
        end
        HOLD_WRITES: begin
          hold_limit <= 10'(kernel) * 10'(hold_issued) + HOLD_CYCLES;
          if (hold_answered >= hold_issued) begin
            hold_state <= HOLD_LOAD;
          end
        end
        HOLD_LOAD: begin
          hold_wait <= hold_wait + 10'd1;
          if (hold_wait == hold_limit) begin
            hold_state <= HOLD_DONE;
          end
        end
        default: ;
      endcase
    end
  end

  assign layer_go = hold_state == HOLD_DONE;
  assign layer_go_next = (hold_state == HOLD_LOAD) && (hold_wait == hold_limit);

  // request register
  logic        request_valid;
  logic [10:0] request_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      request_addr <= {fetch_index[fetch_ky*8 +: 8] + {2'd0, column[5:0]}, fetch_bank[fetch_ky*3 +: 3]};
    end
  end

  assign rd_req_valid = request_valid;
  assign rd_req_addr = request_addr;
  assign meta_push = issue;
  assign meta_slot = issue_slot;
  assign meta_column = column[5:0];

endmodule
