module mbist_controller
  import im2col_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           accept,
  input  logic                           tile_idle,
  output logic                           finished,
  output logic                           running,
  output logic                           done,
  output logic                           done_next,
  output logic [MACROS-1:0]              fail,

  output logic                           bank_bist_select,
  output logic                           bank_bist_ce,
  output logic                           bank_bist_we,
  output logic [INDEX_BITS-1:0]          bank_bist_addr,
  output logic [WORD_BITS-1:0]           bank_bist_wdata,
  input  logic [BANKS*WORD_BITS-1:0]     bank_rdata,

  output logic                           slice_start,
  input  logic [SLICES-1:0]              slice_done,
  input  logic [SLICES-1:0][3:0]         slice_fail
);

  typedef enum logic [1:0] {
    BIST_IDLE,
    BIST_DRAIN,
    BIST_RUN
  } bist_state_t;

  bist_state_t      state;
  logic             engine_done;
  logic [BANKS-1:0] engine_fail;
  logic             all_done;

  // tile engine
  mbist_engine #(
    .MACROS (BANKS),
    .WIDTH  (WORD_BITS)
  ) u_engine (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (slice_start),
    .active    (bank_bist_select),
    .done      (engine_done),
    .fail      (engine_fail),
    .ram_ce    (bank_bist_ce),
    .ram_we    (bank_bist_we),
    .ram_addr  (bank_bist_addr),
    .ram_wdata (bank_bist_wdata),
    .ram_rdata (bank_rdata)
  );

  // the tile engine runs as long as the slice engines, and its done is low
  // for the whole run, so a slice done left over from the last run is masked
  assign all_done = engine_done && (&slice_done) && !slice_start;

  // done and its next value
  always_comb begin
    done_next = done;
    if (!rst_n) begin
      done_next = 1'b0;
    end else if ((state == BIST_IDLE) && accept) begin
      done_next = 1'b0;
    end else if ((state != BIST_IDLE) && (state != BIST_DRAIN) && all_done) begin
      done_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    done <= done_next;
  end

  // run sequence: drain the tile, start every engine, gather
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= BIST_IDLE;
      slice_start <= 1'b0;
      finished <= 1'b0;
      running <= 1'b0;
      fail <= '0;
    end else begin
      slice_start <= 1'b0;
      finished <= 1'b0;
      case (state)
        BIST_IDLE: begin
          if (accept) begin
            state <= BIST_DRAIN;
            running <= 1'b1;
            fail <= '0;
          end
        end
        BIST_DRAIN: begin
          if (tile_idle) begin
            state <= BIST_RUN;
            slice_start <= 1'b1;
          end
        end
        default: begin
          if (all_done) begin
            state <= BIST_IDLE;
            finished <= 1'b1;
            running <= 1'b0;
            fail <= {slice_fail[3], slice_fail[2], slice_fail[1], slice_fail[0], engine_fail};
          end
        end
      endcase
    end
  end

endmodule
