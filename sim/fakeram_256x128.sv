// behavioural model of the kit's fakeram_256x128: a write replaces the word,
// where the kit's own model ORs it into the old one
module fakeram_256x128 (
  input  logic             clk,
  input  logic             ce_in,
  input  logic             we_in,
  input  logic [7:0]       addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] mem [256];

  // +ram_fault=TEXT inverts read bit 0 of every instance whose path contains TEXT
  logic fault = 1'b0;

  initial begin
    string pattern;
    string path;
    path = $sformatf("%m");
    if ($value$plusargs("ram_fault=%s", pattern) && pattern.len() > 0) begin
      for (int i = 0; i + pattern.len() <= path.len(); i++) begin
        if (path.substr(i, i + pattern.len() - 1) == pattern) begin
          fault = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in] ^ {127'b0, fault};
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
