// behavioural model of the kit's fakeram_256x64: a write replaces the word,
// where the kit's own model ORs it into the old one
module fakeram_256x64 (
  input  logic             clk,
  input  logic             ce_in,
  input  logic             we_in,
  input  logic [7:0]       addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] mem [256];

  // +ram_fault=TEXT inverts read bit 0 of every instance whose path holds the
  // pieces of TEXT between its '*' in order
  logic fault = 1'b0;

  // A netlist escapes flattened names, so the path is compared without
  // backslashes and spaces.
  initial begin
    string pattern;
    string name;
    string path;
    name = $sformatf("%m");
    path = "";
    for (int i = 0; i < name.len(); i++) begin
      if (name[i] != "\\" && name[i] != " ") begin
        path = {path, name.substr(i, i)};
      end
    end
    if ($value$plusargs("ram_fault=%s", pattern) && pattern.len() > 0) begin
      fault = 1'b1;
      for (int end_at = 0, start = 0, at = 0; end_at <= pattern.len(); end_at++) begin
        if (end_at == pattern.len() || pattern[end_at] == "*") begin
          if (end_at > start) begin
            string piece;
            bit found;
            piece = pattern.substr(start, end_at - 1);
            found = 1'b0;
            for (int i = at; i + piece.len() <= path.len() && !found; i++) begin
              if (path.substr(i, i + piece.len() - 1) == piece) begin
                found = 1'b1;
                at = i + piece.len();
              end
            end
            fault = fault && found;
          end
          start = end_at + 1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in] ^ {63'b0, fault};
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
