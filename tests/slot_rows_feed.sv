module slot_rows_feed;
  logic        clk = 1'b0;
  logic [7:0]  live = '0;
  logic [63:0] live_row = '0;
  logic [31:0] live_group = '0;

  slot_rows_check u_check (
    .clk        (clk),
    .live       (live),
    .live_row   (live_row),
    .live_group (live_group)
  );

  // one set of slot tags from the plusargs, held over two edges
  initial begin
    void'($value$plusargs("live=%h", live));
    void'($value$plusargs("rows=%h", live_row));
    void'($value$plusargs("groups=%h", live_group));
    repeat (2) begin
      #1 clk = 1'b1;
      #1 clk = 1'b0;
    end
    $display("slot tags fed: live %02h rows %016h groups %08h", live, live_row, live_group);
    $finish;
  end
endmodule
