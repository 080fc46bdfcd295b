module jtag_tap
  import im2col_pkg::*;
(
  input  logic              tck,
  input  logic              trst_n,
  input  logic              jtag_tms,
  input  logic              jtag_tdi,
  output logic              jtag_tdo,
  output logic              jtag_tdo_en,

  output logic              bist_request,
  input  logic              bist_ack,
  input  logic              bist_answer,
  input  logic [1:0]        bist_outcome,
  input  logic              bist_running,
  input  logic              bist_done,
  input  logic [MACROS-1:0] bist_fail,
  input  logic              core_reset_flag
);

  localparam logic [31:0] IDCODE_VALUE = 32'h20C2_C001;

  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_MBIST_START = 4'h8;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h9;

  localparam logic [1:0] BIST_NONE = 2'd0;
  localparam logic [1:0] BIST_ABORTED = 2'd3;

  localparam int STATUS_BITS = 4 + MACROS;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  // controller
  tap_state_t state;
  tap_state_t state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = jtag_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = jtag_tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = jtag_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = jtag_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = jtag_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = jtag_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = jtag_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = jtag_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = jtag_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = jtag_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = jtag_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = jtag_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = jtag_tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  logic [3:0] instruction;
  logic [3:0] instruction_shift;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
      instruction_shift <= '0;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= IR_IDCODE;
        CAPTURE_IR:       instruction_shift <= 4'b0001;
        SHIFT_IR:         instruction_shift <= {jtag_tdi, instruction_shift[3:1]};
        UPDATE_IR:        instruction <= instruction_shift;
        default:          ;
      endcase
    end
  end

  // status from the core
  // Only single levels cross through synchronizers. The fail flags and the
  // answer code are copied into tck flops under a synchronized qualifier,
  // while the core holds them stable, and the copies are what is captured.
  // A TAP reset clears the synchronizer of running, whose power-up value
  // would otherwise open a run. The reset flag's synchronizer keeps sampling
  // through a TAP reset, so a core reset inside one is still seen.
  logic       ack_sync;
  logic       done_sync;
  logic       running_sync;
  logic       core_reset_sync;

  sync_2ff u_ack_sync (
    .clk (tck),
    .d   (bist_ack),
    .q   (ack_sync)
  );

  sync_2ff u_done_sync (
    .clk (tck),
    .d   (bist_done),
    .q   (done_sync)
  );

  sync_async_clear u_running_sync (
    .clk     (tck),
    .clear_n (trst_n),
    .d       (bist_running),
    .q       (running_sync)
  );

  sync_2ff u_core_reset_sync (
    .clk (tck),
    .d   (core_reset_flag),
    .q   (core_reset_sync)
  );

  // answer toggle
  // The toggle returns to 0 at a core reset in the cycle in which the reset
  // flag rises. It passes one stage more than the flag, and no code is taken
  // while the flag is seen and for two cycles after, which covers the one
  // cycle that either synchronizer may take longer to resolve. The toggle,
  // its copy and the flag's history keep no reset, so an answer that reached
  // the core before a TAP reset is still taken after it, and a toggle that a
  // core reset inside a TAP reset returns to 0 is never taken as an answer.
  logic [2:0] answer_stages;
  logic       answer_sync;
  logic       answer_seen;
  logic [1:0] core_reset_history;
  logic       core_reset_near;
  logic       answer;

  always_ff @(posedge tck) begin
    answer_stages <= {answer_stages[1:0], bist_answer};
    answer_seen <= answer_sync;
    core_reset_history <= {core_reset_history[0], core_reset_sync};
  end

  assign answer_sync = answer_stages[2];
  assign core_reset_near = core_reset_sync || (|core_reset_history);
  assign answer = (answer_sync != answer_seen) && !core_reset_near;

  // fail flags
  // The flags are copied when the synchronized done rises. DONE reads 1 only
  // three cycles later, once done has been seen high at a later edge, because
  // a done cut short by a new start or a core reset may already have changed
  // the flags under the copy. These flops keep no reset, so a TAP reset
  // leaves the result readable.
  logic [2:0]        done_history;
  logic              done_rise;
  logic              done_seen;
  logic [MACROS-1:0] fail_held;

  assign done_rise = done_sync && !done_history[0];
  assign done_seen = done_sync && (&done_history);

  always_ff @(posedge tck) begin
    done_history <= {done_history[1:0], done_sync};
    if (done_rise) begin
      fail_held <= bist_fail;
    end
  end

  // outcome
  // An open run is one whose running flag has been seen, so a run accepted
  // before a TAP reset still counts. At the rise of the core's reset flag
  // OUTCOME reads aborted for an open run and none otherwise. While trst_n is
  // low the flag's last value stays clear, so every cycle in which the flag
  // is seen counts as its rise.
  logic       core_reset_last;
  logic       core_reset_rise;
  logic       running_last;
  logic       run_open;
  logic [1:0] outcome;
  logic [1:0] outcome_next;

  assign core_reset_rise = core_reset_sync && !core_reset_last;

  always_comb begin
    outcome_next = outcome;
    if (answer) begin
      outcome_next = bist_outcome;
    end
    if (core_reset_rise) begin
      outcome_next = run_open ? BIST_ABORTED : BIST_NONE;
    end
  end

  always_ff @(posedge tck) begin
    outcome <= outcome_next;
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      core_reset_last <= 1'b0;
      running_last <= 1'b0;
      run_open <= 1'b0;
    end else begin
      core_reset_last <= core_reset_sync;
      running_last <= running_sync;
      if (core_reset_sync || done_rise) begin
        run_open <= 1'b0;
      end else if (running_sync && !running_last) begin
        run_open <= 1'b1;
      end
    end
  end

  // data registers share one shift register, cut to the selected length
  logic [31:0]            data_shift;
  logic [STATUS_BITS-1:0] status_capture;

  assign status_capture = {done_seen ? fail_held : {MACROS{1'b0}}, outcome, running_sync, done_seen};

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      data_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        IR_IDCODE:       data_shift <= IDCODE_VALUE;
        IR_MBIST_STATUS: data_shift <= 32'(status_capture);
        default:         data_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IR_IDCODE:       data_shift <= {jtag_tdi, data_shift[31:1]};
        IR_MBIST_STATUS: data_shift[STATUS_BITS-1:0] <= {jtag_tdi, data_shift[STATUS_BITS-1:1]};
        default:         data_shift[0] <= jtag_tdi;
      endcase
    end
  end

  // bist start handshake
  logic start_wanted;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      start_wanted <= 1'b0;
      bist_request <= 1'b0;
    end else begin
      if ((state == UPDATE_DR) && (instruction == IR_MBIST_START) && data_shift[0]) begin
        start_wanted <= 1'b1;
      end else if (answer) begin
        start_wanted <= 1'b0;
      end
      if (answer) begin
        bist_request <= 1'b0;
      end else if (start_wanted && !ack_sync) begin
        bist_request <= 1'b1;
      end
    end
  end

  // test data out, changed on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      jtag_tdo <= 1'b0;
      jtag_tdo_en <= 1'b0;
    end else begin
      jtag_tdo <= (state == SHIFT_IR) ? instruction_shift[0] : data_shift[0];
      jtag_tdo_en <= (state == SHIFT_IR) || (state == SHIFT_DR);
    end
  end

endmodule
