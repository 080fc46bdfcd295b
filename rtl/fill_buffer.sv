module fill_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         rd_rsp_valid,
  input  logic [127:0] rd_rsp_data,
  output logic         answer,
  input  logic         meta_push,
  input  logic [2:0]   meta_slot,
  input  logic [5:0]   meta_column,
  output logic         a_valid,
  output logic [2:0]   a_slot,
  output logic [5:0]   a_column,
  output logic [127:0] a_data,
  input  logic         a_accept,
  output logic         b_valid,
  output logic [2:0]   b_slot,
  output logic [5:0]   b_column,
  output logic [127:0] b_data,
  input  logic         b_accept
);

  localparam int ORDER = im2col_pkg::CREDITS;
  localparam int DEPTH = im2col_pkg::CREDITS / 2;
  localparam int ORDER_BITS = $clog2(ORDER);
  localparam int DEPTH_BITS = $clog2(DEPTH);

  // response input register
  logic         response_valid;
  logic [127:0] response_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= rd_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_rsp_valid) begin
      response_data <= rd_rsp_data;
    end
  end

  // slot and column of every request in flight, in request order
  logic [8:0]            order_entry [ORDER];
  logic [ORDER_BITS-1:0] order_write;
  logic [ORDER_BITS-1:0] order_read;
  logic [8:0]            order_head;
  logic                  response_pair;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_write <= '0;
      order_read <= '0;
    end else begin
      if (meta_push) begin
        order_write <= (order_write == ORDER_BITS'(ORDER - 1)) ? '0 : order_write + 1'b1;
      end
      if (response_valid) begin
        order_read <= (order_read == ORDER_BITS'(ORDER - 1)) ? '0 : order_read + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (meta_push) begin
      order_entry[order_write] <= {meta_slot, meta_column};
    end
  end

  assign order_head = order_entry[order_read];
  assign answer = response_valid;

  // pair of the oldest request, read a cycle ahead
  logic [ORDER-1:0]      order_pair;
  logic [ORDER_BITS-1:0] read_ahead;

  assign read_ahead = response_valid ? ((order_read == ORDER_BITS'(ORDER - 1)) ? '0 : order_read + 1'b1) : order_read;

  always_ff @(posedge clk) begin
    if (meta_push) begin
      order_pair[order_write] <= meta_column[1] ^ meta_column[2];
    end
    if (meta_push && (order_write == read_ahead)) begin
      response_pair <= meta_column[1] ^ meta_column[2];
    end else begin
      response_pair <= order_pair[read_ahead];
    end
  end

  // one queue a line-buffer pair; each pair drains on its own
  logic [DEPTH_BITS-1:0] write_a;
  logic [DEPTH_BITS-1:0] read_a;
  logic [DEPTH_BITS:0]   count_a;
  logic [DEPTH_BITS-1:0] write_b;
  logic [DEPTH_BITS-1:0] read_b;
  logic [DEPTH_BITS:0]   count_b;
  logic                  push_a;
  logic                  push_b;

  assign push_a = response_valid && !response_pair;
  assign push_b = response_valid && response_pair;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_a <= '0;
      read_a <= '0;
      count_a <= '0;
      write_b <= '0;
      read_b <= '0;
      count_b <= '0;
    end else begin
      if (push_a) begin
        write_a <= (write_a == DEPTH_BITS'(DEPTH - 1)) ? '0 : write_a + 1'b1;
      end
      if (a_accept) begin
        read_a <= (read_a == DEPTH_BITS'(DEPTH - 1)) ? '0 : read_a + 1'b1;
      end
      count_a <= count_a + (DEPTH_BITS+1)'(push_a) - (DEPTH_BITS+1)'(a_accept);
      if (push_b) begin
        write_b <= (write_b == DEPTH_BITS'(DEPTH - 1)) ? '0 : write_b + 1'b1;
      end
      if (b_accept) begin
        read_b <= (read_b == DEPTH_BITS'(DEPTH - 1)) ? '0 : read_b + 1'b1;
      end
      count_b <= count_b + (DEPTH_BITS+1)'(push_b) - (DEPTH_BITS+1)'(b_accept);
    end
  end

  // entries load once per word, so each has its own clock gate
  logic [136:0] entry_a [DEPTH];
  logic [136:0] entry_b [DEPTH];

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic clock_a;
    logic clock_b;

    clock_gate u_gate_a (
      .clk         (clk),
      .enable      (push_a && (write_a == DEPTH_BITS'(e))),
      .test_enable (scan_en),
      .gated_clk   (clock_a)
    );

    clock_gate u_gate_b (
      .clk         (clk),
      .enable      (push_b && (write_b == DEPTH_BITS'(e))),
      .test_enable (scan_en),
      .gated_clk   (clock_b)
    );

    logic [136:0] word_a;
    logic [136:0] word_b;

    always_ff @(posedge clock_a) begin
      word_a <= {order_head, response_data};
    end

    always_ff @(posedge clock_b) begin
      word_b <= {order_head, response_data};
    end

    assign entry_a[e] = word_a;
    assign entry_b[e] = word_b;
  end

  // slot and column of each head, registered for the window loader's compare
  logic [DEPTH_BITS-1:0] after_a;
  logic [DEPTH_BITS-1:0] after_b;
  logic [8:0]            head_a;
  logic [8:0]            head_b;

  assign after_a = (read_a == DEPTH_BITS'(DEPTH - 1)) ? '0 : read_a + 1'b1;
  assign after_b = (read_b == DEPTH_BITS'(DEPTH - 1)) ? '0 : read_b + 1'b1;

  always_ff @(posedge clk) begin
    if (count_a == (DEPTH_BITS+1)'(a_accept)) begin
      head_a <= order_head;
    end else if (a_accept) begin
      head_a <= entry_a[after_a][136:128];
    end
    if (count_b == (DEPTH_BITS+1)'(b_accept)) begin
      head_b <= order_head;
    end else if (b_accept) begin
      head_b <= entry_b[after_b][136:128];
    end
  end

  assign a_valid = count_a != '0;
  assign {a_slot, a_column} = head_a;
  assign a_data = entry_a[read_a][127:0];
  assign b_valid = count_b != '0;
  assign {b_slot, b_column} = head_b;
  assign b_data = entry_b[read_b][127:0];

endmodule
