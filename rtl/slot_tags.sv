module slot_tags #(
  parameter int SLOTS = im2col_pkg::ROW_SLOTS
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               layer_start,
  input  logic [7:0]         look_row,
  input  logic [3:0]         look_group,
  output logic [SLOTS-1:0]   look_match,
  output logic [SLOTS-1:0]   free,
  input  logic               touch,
  input  logic               claim,
  input  logic [2:0]         owner_slot,
  input  logic [3:0]         owner_seq,
  input  logic               fetch_done,
  input  logic [SLOTS-1:0]   fetch_done_slots,
  input  logic               request,
  input  logic [2:0]         request_slot,
  input  logic               fill_a,
  input  logic [2:0]         fill_a_slot,
  input  logic               fill_b,
  input  logic [2:0]         fill_b_slot,
  input  logic               retire,
  input  logic               row_free,
  input  logic [2:0]         row_free_slot,
  input  logic [3:0]         retire_seq,
  output logic [SLOTS-1:0]   live,
  output logic [SLOTS*8-1:0] live_row,
  output logic [SLOTS*4-1:0] live_group
);

  logic [SLOTS-1:0] valid;
  logic [SLOTS-1:0] stale;
  logic [SLOTS-1:0] retired;
  logic [SLOTS-1:0] fetching;
  logic [7:0]       tag_row [SLOTS];
  logic [3:0]       tag_group [SLOTS];
  logic [3:0]       last_use [SLOTS];
  logic [4:0]       outstanding [SLOTS];

  // a stale slot belongs to the previous layer and never matches
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      live[s] = valid[s] && !stale[s];
      look_match[s] = live[s] && (tag_row[s] == look_row) && (tag_group[s] == look_group);
      free[s] = !valid[s];
      live_row[s*8 +: 8] = tag_row[s];
      live_group[s*4 +: 4] = tag_group[s];
    end
  end

  // a slot is released once the consumer is past its last use and no word of it
  // is still on its way
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      logic touched;
      logic claimed;
      logic freed;
      logic ending;
      logic release_now;
      logic [4:0] count;
      touched = touch && (owner_slot == 3'(s));
      claimed = claim && (owner_slot == 3'(s));
      freed = row_free && (row_free_slot == 3'(s));
      ending = (retire || freed) && live[s] && (last_use[s] == retire_seq) && !touched;
      release_now = valid[s] && retired[s] && !fetching[s] && (outstanding[s] == 5'd0) && !touched;
      count = outstanding[s];
      if (request && (request_slot == 3'(s))) begin
        count = count + 5'd1;
      end
      if (fill_a && (fill_a_slot == 3'(s))) begin
        count = count - 5'd1;
      end
      if (fill_b && (fill_b_slot == 3'(s))) begin
        count = count - 5'd1;
      end
      if (!rst_n) begin
        valid[s] <= 1'b0;
        stale[s] <= 1'b0;
        retired[s] <= 1'b0;
        fetching[s] <= 1'b0;
        outstanding[s] <= 5'd0;
      end else begin
        outstanding[s] <= count;
        if (claimed) begin
          valid[s] <= 1'b1;
          stale[s] <= 1'b0;
          retired[s] <= 1'b0;
          fetching[s] <= 1'b1;
        end else begin
          if (release_now) begin
            valid[s] <= 1'b0;
          end
          if (layer_start) begin
            stale[s] <= 1'b1;
          end else if (release_now) begin
            stale[s] <= 1'b0;
          end
          if (touched) begin
            retired[s] <= 1'b0;
          end else if (ending || layer_start) begin
            retired[s] <= 1'b1;
          end else if (release_now) begin
            retired[s] <= 1'b0;
          end
          if (fetch_done && fetch_done_slots[s]) begin
            fetching[s] <= 1'b0;
          end
        end
      end
      if (claimed) begin
        tag_row[s] <= look_row;
        tag_group[s] <= look_group;
      end
      if (claimed || touched) begin
        last_use[s] <= owner_seq;
      end
    end
  end

endmodule
