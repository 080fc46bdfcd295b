module apb_regfile (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        layer_request,
  output logic [20:0] layer_shape,
  output logic [14:0] layer_kernel,
  output logic [15:0] layer_padding,
  output logic [23:0] layer_base,

  input  logic        layer_ack,
  input  logic [2:0]  layer_code,
  input  logic        layer_busy,
  input  logic        core_reset_flag,
  input  logic        bist_done,
  input  logic        bist_fail
);

  localparam logic [31:0] BLOCK_ID = 32'h1C2C_0101;

  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CONTROL = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_SHAPE = 10'h004;
  localparam logic [9:0] WORD_KERNEL = 10'h005;
  localparam logic [9:0] WORD_PADDING = 10'h006;
  localparam logic [9:0] WORD_BASE = 10'h007;

  localparam logic [20:0] SHAPE_MASK = 21'h1F_FF7F;
  localparam logic [14:0] KERNEL_MASK = 15'h7777;

  localparam logic [2:0] OUTCOME_NONE = 3'd0;
  localparam logic [2:0] OUTCOME_RUNNING = 3'd1;
  localparam logic [2:0] OUTCOME_FINISHED = 3'd2;
  localparam logic [2:0] OUTCOME_ABORTED = 3'd5;

  // core status synchronizers
  logic ack_sync;
  logic busy_sync;
  logic busy_sync_last;
  logic core_reset_sync;
  logic core_reset_sync_last;

  sync_2ff u_ack_sync (
    .clk (clk),
    .d   (layer_ack),
    .q   (ack_sync)
  );

  sync_2ff u_busy_sync (
    .clk (clk),
    .d   (layer_busy),
    .q   (busy_sync)
  );

  sync_2ff u_core_reset_sync (
    .clk (clk),
    .d   (core_reset_flag),
    .q   (core_reset_sync)
  );

  // bist result synchronizers, cleared by the apb reset
  logic bist_done_sync;
  logic bist_fail_sync;

  sync_2ff_clear u_bist_done_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bist_done),
    .q     (bist_done_sync)
  );

  sync_2ff_clear u_bist_fail_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bist_fail),
    .q     (bist_fail_sync)
  );

  // address decode
  logic [9:0] word;
  logic       setup;
  logic       access;
  logic       is_layer_register;
  logic       is_mapped;
  logic       is_read_only;

  logic       pending;
  logic [2:0] outcome;
  logic       core_reset_seen;
  logic [31:0] read_value;

  assign word = apb_paddr[11:2];
  assign setup = apb_psel && !apb_penable;
  assign access = apb_psel && apb_penable && rst_n;
  assign is_layer_register = (word == WORD_SHAPE) || (word == WORD_KERNEL)
                          || (word == WORD_PADDING) || (word == WORD_BASE);
  assign is_read_only = (word == WORD_ID) || (word == WORD_STATUS);
  assign is_mapped = is_layer_register || is_read_only || (word == WORD_CONTROL);

  always_comb begin
    case (word)
      WORD_ID:      read_value = BLOCK_ID;
      WORD_STATUS:  read_value = {22'd0, bist_fail_sync, bist_done_sync, 1'b0, core_reset_seen, busy_sync, pending, 1'b0, outcome};
      WORD_SHAPE:   read_value = {11'd0, layer_shape};
      WORD_KERNEL:  read_value = {17'd0, layer_kernel};
      WORD_PADDING: read_value = {16'd0, layer_padding};
      WORD_BASE:    read_value = {8'd0, layer_base};
      default:      read_value = 32'd0;
    endcase
  end

  // values as read with every register at its reset value
  logic [31:0] reset_value;

  always_comb begin
    case (word)
      WORD_ID:     reset_value = BLOCK_ID;
      WORD_STATUS: reset_value = {26'd0, busy_sync, 5'd0};
      default:     reset_value = 32'd0;
    endcase
  end

  // read data and error
  // Both are taken in the setup phase and held for the access phase. In reset
  // they are taken in every cycle from the reset values, so that an access
  // phase that waits through the reset completes after it as if it had begun
  // in the last reset cycle.
  logic access_error;
  logic pending_seen;

  assign pending_seen = pending && rst_n;

  always_ff @(posedge clk) begin
    if (setup || !rst_n) begin
      apb_prdata <= (apb_psel && !apb_pwrite) ? (rst_n ? read_value : reset_value) : 32'd0;
      access_error <= apb_psel
                   && (!is_mapped
                    || (apb_pwrite && is_read_only)
                    || (apb_pwrite && is_layer_register && pending_seen)
                    || (apb_pwrite && (word == WORD_CONTROL) && apb_pwdata[0] && pending_seen));
    end
  end

  assign apb_pready = rst_n;
  assign apb_pslverr = access_error;

  // write strobes
  logic write_ok;
  logic start_write;
  logic clear_write;

  assign write_ok = access && apb_pwrite && !access_error;
  assign start_write = write_ok && (word == WORD_CONTROL) && apb_pwdata[0];
  assign clear_write = write_ok && (word == WORD_CONTROL) && apb_pwdata[1];

  // layer registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      layer_shape <= '0;
      layer_kernel <= '0;
      layer_padding <= '0;
      layer_base <= '0;
    end else if (write_ok) begin
      if (word == WORD_SHAPE) begin
        layer_shape <= apb_pwdata[20:0] & SHAPE_MASK;
      end
      if (word == WORD_KERNEL) begin
        layer_kernel <= apb_pwdata[14:0] & KERNEL_MASK;
      end
      if (word == WORD_PADDING) begin
        layer_padding <= apb_pwdata[15:0];
      end
      if (word == WORD_BASE) begin
        layer_base <= apb_pwdata[23:0];
      end
    end
  end

  // start handshake
  // A new request waits for the previous acknowledge to fall, so the four
  // phases never overlap.
  logic answer;

  assign answer = layer_request && ack_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      layer_request <= 1'b0;
    end else begin
      if (start_write) begin
        pending <= 1'b1;
      end else if (answer) begin
        pending <= 1'b0;
      end
      if (answer) begin
        layer_request <= 1'b0;
      end else if (pending && !ack_sync) begin
        layer_request <= 1'b1;
      end
    end
  end

  // status
  logic [2:0] outcome_next;

  always_comb begin
    outcome_next = outcome;
    if (clear_write) begin
      outcome_next = OUTCOME_NONE;
    end
    if (answer) begin
      outcome_next = layer_code;
    end else if (busy_sync_last && !busy_sync && (outcome_next == OUTCOME_RUNNING)) begin
      outcome_next = OUTCOME_FINISHED;
    end
    if (core_reset_sync && (outcome_next == OUTCOME_RUNNING)) begin
      outcome_next = OUTCOME_ABORTED;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outcome <= OUTCOME_NONE;
      core_reset_seen <= 1'b0;
      busy_sync_last <= 1'b0;
      core_reset_sync_last <= 1'b1;
    end else begin
      outcome <= outcome_next;
      busy_sync_last <= busy_sync;
      core_reset_sync_last <= core_reset_sync;
      // only a core reset that begins after the apb domain is out of reset
      // counts, so a power-up with both resets reads 0
      if (core_reset_sync && !core_reset_sync_last) begin
        core_reset_seen <= 1'b1;
      end else if (clear_write) begin
        core_reset_seen <= 1'b0;
      end
    end
  end

endmodule
