module bist_report
  import im2col_pkg::*;
(
  input  logic              clk,
  input  logic              done,
  input  logic              done_next,
  input  logic [MACROS-1:0] fail,
  output logic              done_report,
  output logic              fail_report
);

  // The fail summary settles one cycle before done is reported, and the
  // reported done falls at the edge at which the flags clear, a cycle before
  // the summary does. Both cross to pclk through equal synchronizers, so a
  // read that sees done high also sees the summary of the same run. Neither
  // flop needs a reset: done_next is low in reset, and the summary follows
  // the flags, which reset clears.
  logic done_delay;

  always_ff @(posedge clk) begin
    done_delay <= done;
    done_report <= done_delay && done_next;
    fail_report <= |fail;
  end

endmodule
