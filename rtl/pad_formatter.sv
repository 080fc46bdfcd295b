module pad_formatter #(
  parameter int WINDOW_COLUMNS = im2col_pkg::WINDOW_COLUMNS
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         consume,
  input  logic [WINDOW_COLUMNS*16-1:0] pick,
  input  logic [WINDOW_COLUMNS-1:0]    front_mask,
  input  logic                         front_last,
  input  logic                         front_final,
  input  logic [7:0]                   pair_select,
  output logic                         queue_room_one,
  output logic                         queue_room_two,
  output logic                         eng_valid,
  output logic                         eng_last,
  output logic [WINDOW_COLUMNS*16-1:0] eng_data,
  input  logic                         eng_ready,
  output logic                         final_sent
);

  localparam int W = WINDOW_COLUMNS;
  localparam int DATA = W * 16;
  localparam int DEPTH = 3;

  // padded taps and columns past the output width read as zero
  logic [DATA-1:0] vector;

  always_comb begin
    for (int i = 0; i < W; i++) begin
      vector[i*16 +: 16] = pick[i*16 +: 16] & {16{front_mask[i]}};
    end
  end

  // output queue; its head drives the port, and the window only moves on
  // when the queue has room, so eng_valid never waits on eng_ready
  logic [DATA-1:0] entry_data [DEPTH];
  logic            entry_last [DEPTH];
  logic            entry_final [DEPTH];
  logic [1:0]      count;
  logic            pop;
  logic            push_last;
  logic            push_final;
  logic [1:0]      slot_in;
  logic [1:0]      count_next;
  logic            head_valid;

  assign pop = head_valid && eng_ready;
  assign push_last = front_last && pair_select[7];
  assign push_final = front_final && pair_select[7];
  assign slot_in = count - 2'(pop);

  assign count_next = count + 2'(consume) - 2'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      head_valid <= 1'b0;
    end else begin
      count <= count_next;
      head_valid <= count_next != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (consume && (slot_in == 2'(e))) begin
        entry_data[e] <= vector;
        entry_last[e] <= push_last;
        entry_final[e] <= push_final;
      end else if (pop && (e < DEPTH - 1)) begin
        entry_data[e] <= entry_data[e+1];
        entry_last[e] <= entry_last[e+1];
        entry_final[e] <= entry_final[e+1];
      end
    end
  end

  assign queue_room_one = count <= 2'd2;
  assign queue_room_two = count <= 2'd1;
  assign eng_valid = head_valid;
  // the queue's entries have no reset, so last is held low with valid
  assign eng_last = entry_last[0] && head_valid;
  assign eng_data = entry_data[0];
  assign final_sent = pop && entry_final[0];

endmodule
