module line_buffer #(
  parameter int SLOTS = im2col_pkg::ROW_SLOTS
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [2:0]         stride,
  input  logic               load_a,
  input  logic [2:0]         load_a_slot,
  input  logic [5:0]         load_a_column,
  input  logic               load_a_direct,
  input  logic               load_b,
  input  logic [2:0]         load_b_slot,
  input  logic [5:0]         load_b_column,
  input  logic               load_b_direct,
  input  logic               fill_a_valid,
  input  logic [2:0]         fill_a_slot,
  input  logic [5:0]         fill_a_column,
  input  logic [127:0]       fill_a_data,
  output logic               fill_a_accept,
  input  logic               fill_b_valid,
  input  logic [2:0]         fill_b_slot,
  input  logic [5:0]         fill_b_column,
  input  logic [127:0]       fill_b_data,
  output logic               fill_b_accept,
  input  logic               claim,
  input  logic [2:0]         claim_slot,
  output logic [SLOTS*28-1:0] filled_a,
  output logic [SLOTS*28-1:0] filled_b,
  output logic [127:0]       read_a,
  output logic [127:0]       read_b,
  input  logic               bist_select,
  input  logic               bist_ce,
  input  logic               bist_we,
  input  logic [7:0]         bist_addr,
  input  logic [63:0]        bist_wdata,
  output logic [255:0]       bist_rdata
);

  // slot s column x sits at {s, x[5:3], x[2], x[0]} of pair x[1] ^ x[2]
  function automatic logic [7:0] word_of(input logic [2:0] slot, input logic [5:0] column);
    word_of = {slot, column[5:3], column[2], column[0]};
  endfunction

  // window loads come first; a fill waits in the fill buffer
  logic         ce_a;
  logic [7:0]   addr_a;
  logic [127:0] ram_a;
  logic         ce_b;
  logic [7:0]   addr_b;
  logic [127:0] ram_b;

  assign fill_a_accept = fill_a_valid && !load_a;
  assign fill_b_accept = fill_b_valid && !load_b;
  assign ce_a = load_a || fill_a_valid;
  assign ce_b = load_b || fill_b_valid;
  assign addr_a = load_a ? word_of(load_a_slot, load_a_column) : word_of(fill_a_slot, fill_a_column);
  assign addr_b = load_b ? word_of(load_b_slot, load_b_column) : word_of(fill_b_slot, fill_b_column);

  sram_256x64 u_pair_a_low (
    .clk         (clk),
    .bist_select (bist_select),
    .ce          (ce_a),
    .we          (fill_a_accept),
    .addr        (addr_a),
    .wdata       (fill_a_data[63:0]),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .rdata       (ram_a[63:0])
  );

  sram_256x64 u_pair_a_high (
    .clk         (clk),
    .bist_select (bist_select),
    .ce          (ce_a),
    .we          (fill_a_accept),
    .addr        (addr_a),
    .wdata       (fill_a_data[127:64]),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .rdata       (ram_a[127:64])
  );

  sram_256x64 u_pair_b_low (
    .clk         (clk),
    .bist_select (bist_select),
    .ce          (ce_b),
    .we          (fill_b_accept),
    .addr        (addr_b),
    .wdata       (fill_b_data[63:0]),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .rdata       (ram_b[63:0])
  );

  sram_256x64 u_pair_b_high (
    .clk         (clk),
    .bist_select (bist_select),
    .ce          (ce_b),
    .we          (fill_b_accept),
    .addr        (addr_b),
    .wdata       (fill_b_data[127:64]),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .rdata       (ram_b[127:64])
  );

  assign bist_rdata = {ram_b, ram_a};

  // a load taken from the fill queue gets the written word a cycle later, in
  // place of the read data
  logic         direct_a;
  logic         direct_b;
  logic [127:0] direct_a_data;
  logic [127:0] direct_b_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      direct_a <= 1'b0;
      direct_b <= 1'b0;
    end else begin
      direct_a <= load_a_direct;
      direct_b <= load_b_direct;
    end
  end

  always_ff @(posedge clk) begin
    if (load_a_direct) begin
      direct_a_data <= fill_a_data;
    end
    if (load_b_direct) begin
      direct_b_data <= fill_b_data;
    end
  end

  assign read_a = direct_a ? direct_a_data : ram_a;
  assign read_b = direct_b ? direct_b_data : ram_b;

  // Fill position of each slot, pair and column class (the column modulo the
  // stride), one past the last column of the class written. The requester
  // fetches each class in ascending order, but the classes interleave.
  logic [6:0] position_a [SLOTS][4];
  logic [6:0] position_b [SLOTS][4];
  logic [1:0] class_a;
  logic [1:0] class_b;

  assign class_a = im2col_pkg::column_class(fill_a_column, stride);
  assign class_b = im2col_pkg::column_class(fill_b_column, stride);

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int c = 0; c < 4; c++) begin
        if (!rst_n) begin
          position_a[s][c] <= '0;
          position_b[s][c] <= '0;
        end else begin
          if (claim && (claim_slot == 3'(s))) begin
            position_a[s][c] <= '0;
          end else if (fill_a_accept && (fill_a_slot == 3'(s)) && (class_a == 2'(c))) begin
            position_a[s][c] <= {1'b0, fill_a_column} + 7'd1;
          end
          if (claim && (claim_slot == 3'(s))) begin
            position_b[s][c] <= '0;
          end else if (fill_b_accept && (fill_b_slot == 3'(s)) && (class_b == 2'(c))) begin
            position_b[s][c] <= {1'b0, fill_b_column} + 7'd1;
          end
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int c = 0; c < 4; c++) begin
        filled_a[(s*4+c)*7 +: 7] = position_a[s][c];
        filled_b[(s*4+c)*7 +: 7] = position_b[s][c];
      end
    end
  end

endmodule
