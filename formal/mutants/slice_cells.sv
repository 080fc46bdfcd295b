// Stand-ins for the slice proofs. A line-buffer read returns its own address,
// so that the proof sees where each design reads without holding the 64 kbit
// of the macros. The clock gates pass the clock, which leaves the gated data
// registers loading every cycle in both designs alike.
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= {55'd0, we_in, addr_in};
    end
  end

endmodule

module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  assign GCLK = CLK;

endmodule
