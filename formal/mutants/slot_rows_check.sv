// simulation check of the assumption of the top_32 proof, bound into every
// slot_tags of a bench build
module slot_rows_check (
  input logic       clk,
  input logic [7:0] live,
  input logic [63:0] live_row,
  input logic [31:0] live_group
);
  longint checks = 0;
  always @(posedge clk) begin
    checks++;
    for (int s = 0; s < 8; s++) begin
      for (int t = s + 1; t < 8; t++) begin
        if (live[s] && live[t] && live_group[s*4 +: 4] == live_group[t*4 +: 4] &&
            live_row[s*8 +: 7] == live_row[t*8 +: 7]) begin
          $error("slot rows clash in %m: slots %0d and %0d rows %0d and %0d", s, t, live_row[s*8 +: 8], live_row[t*8 +: 8]);
        end
      end
    end
  end
  final $display("slot rows check %m: %0d cycles", checks);
endmodule
bind slot_tags slot_rows_check u_rows_check (.clk(clk), .live(live), .live_row(live_row), .live_group(live_group));
