package im2col_pkg;

  // tile
  localparam int BANKS = 8;
  localparam int BANK_WORDS = 256;
  localparam int WORD_BITS = 128;
  localparam int ADDR_BITS = 11;
  localparam int INDEX_BITS = 8;

  // window slice; the only setting of the column count
  localparam int WINDOW_COLUMNS = 12;

  // slices and the read path
  localparam int SLICES = 4;
  localparam int CREDITS = 24;
  localparam int CREDIT_BITS = 5;

  // line buffer
  localparam int ROW_SLOTS = 8;
  localparam int ROW_PIXELS = 64;
  localparam int LB_WORDS = 256;

  // layer limits
  localparam int MAX_KERNEL = 7;
  localparam int MAX_STRIDE = 4;
  localparam int MAX_DILATION = 4;
  localparam int MAX_GROUPS = 16;

  // macro count for the bist status
  localparam int MACROS = BANKS + SLICES * 4;

  // class of a pixel column, its residue modulo the stride
  function automatic logic [1:0] column_class(input logic [5:0] column, input logic [2:0] stride);
    case (stride)
      3'd2: column_class = {1'b0, column[0]};
      3'd3: column_class = 2'(column % 6'd3);
      3'd4: column_class = column[1:0];
      default: column_class = 2'd0;
    endcase
  endfunction

endpackage
