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
  // pieces of TEXT between its '*' in order. With +ram_fault_next=TEXT and
  // +ram_fault_next_ns=T, the instances that the second text names fail from
  // time T on in place of the first.
  logic fault = 1'b0;

  function automatic bit named(input string path, input string pattern);
    int at = 0;
    int start = 0;
    for (int end_at = 0; end_at <= pattern.len(); end_at++) begin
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
          if (!found) begin
            return 1'b0;
          end
        end
        start = end_at + 1;
      end
    end
    return 1'b1;
  endfunction

  // A netlist escapes flattened names, so the path is compared without
  // backslashes and spaces.
  initial begin
    string pattern;
    string next_pattern;
    string name;
    string path;
    longint next_ns;
    name = $sformatf("%m");
    path = "";
    for (int i = 0; i < name.len(); i++) begin
      if (name[i] != "\\" && name[i] != " ") begin
        path = {path, name.substr(i, i)};
      end
    end
    if ($value$plusargs("ram_fault=%s", pattern) && pattern.len() > 0) begin
      fault = named(path, pattern);
    end
    if ($value$plusargs("ram_fault_next=%s", next_pattern) && next_pattern.len() > 0 &&
        $value$plusargs("ram_fault_next_ns=%d", next_ns)) begin
      #(next_ns * 1.0);
      fault = named(path, next_pattern);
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
