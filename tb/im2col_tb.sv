`timescale 1ns/1ps

module im2col_tb;

  localparam int SLICES = 4;
  localparam int COLUMNS = im2col_pkg::WINDOW_COLUMNS;
  localparam int VECTOR_BITS = 16 * COLUMNS;
  localparam int TILE_WORDS = 2048;
  localparam int CASE_ENTRIES = 8192;
  localparam int MAX_REPORTS = 8;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_SHAPE = 12'h010;
  localparam logic [11:0] ADDR_KERNEL = 12'h014;
  localparam logic [11:0] ADDR_PADDING = 12'h018;
  localparam logic [11:0] ADDR_BASE = 12'h01C;

  localparam logic [31:0] ID_VALUE = 32'h1C2C0101;
  localparam logic [31:0] IDCODE_VALUE = 32'h20C2C001;

  localparam logic [31:0] STATUS_CORE_BUSY = 32'h0000_0020;
  localparam logic [31:0] STATUS_CORE_RESET = 32'h0000_0040;
  localparam logic [31:0] STATUS_BIST_DONE = 32'h0000_0100;
  localparam logic [31:0] STATUS_BIST_FAIL = 32'h0000_0200;
  localparam logic [31:0] STATUS_FIELDS = 32'h0000_0377;

  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_MBIST_START = 4'h8;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h9;
  localparam logic [3:0] IR_BYPASS = 4'hF;

  localparam int OUTCOME_NONE = 0;
  localparam int OUTCOME_RUNNING = 1;
  localparam int OUTCOME_FINISHED = 2;
  localparam int OUTCOME_BUSY = 3;
  localparam int OUTCOME_CONFIG = 4;
  localparam int OUTCOME_ABORTED = 5;

  localparam int BIST_ACCEPTED = 1;
  localparam int BIST_REFUSED = 2;
  localparam int BIST_LIMIT_CYCLES = 40000;
  localparam int MARCH_OPERATIONS = 10 * 256;
  localparam int WRITE_REFUSAL_LIMIT = 8;

  // clocks
  real period_ns = 1.0;
  real pclk_ns = 5.0;
  real tck_ns = 20.0;

  logic clk = 1'b1;
  logic pclk = 1'b0;
  logic tck = 1'b0;

  // ports
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic trst_n = 1'b0;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  logic jtag_tms = 1'b1;
  logic jtag_tdi = 1'b0;
  wire jtag_tdo;
  wire jtag_tdo_en;

  logic net_wr_valid = 1'b0;
  logic [10:0] net_wr_addr = '0;
  logic [127:0] net_wr_data = '0;
  wire net_wr_ready;

  wire [SLICES-1:0] eng_valid;
  wire [SLICES-1:0] eng_last;
  wire [VECTOR_BITS-1:0] eng_data [SLICES];
  logic [SLICES-1:0] eng_ready = '1;

  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  im2col_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .tck          (tck),
    .trst_n       (trst_n),
    .jtag_tms     (jtag_tms),
    .jtag_tdi     (jtag_tdi),
    .jtag_tdo     (jtag_tdo),
    .jtag_tdo_en  (jtag_tdo_en),
    .net_wr_valid (net_wr_valid),
    .net_wr_addr  (net_wr_addr),
    .net_wr_data  (net_wr_data),
    .net_wr_ready (net_wr_ready),
    .eng0_valid   (eng_valid[0]),
    .eng0_last    (eng_last[0]),
    .eng0_data    (eng_data[0]),
    .eng0_ready   (eng_ready[0]),
    .eng1_valid   (eng_valid[1]),
    .eng1_last    (eng_last[1]),
    .eng1_data    (eng_data[1]),
    .eng1_ready   (eng_ready[1]),
    .eng2_valid   (eng_valid[2]),
    .eng2_last    (eng_last[2]),
    .eng2_data    (eng_data[2]),
    .eng2_ready   (eng_ready[2]),
    .eng3_valid   (eng_valid[3]),
    .eng3_last    (eng_last[3]),
    .eng3_data    (eng_data[3]),
    .eng3_ready   (eng_ready[3]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // run state
  string test_name = "workload";
  string case_dir = "tests/cases/";
  string case_only = "";
  string case_name = "";
  int errors = 0;
  longint cycle = 0;
  bit live = 1'b0;

  logic [127:0] tile [TILE_WORDS];
  logic [259:0] case_mem [CASE_ENTRIES];
  logic [127:0] error_mem [64];

  logic [31:0] case_shape;
  logic [31:0] case_kernel;
  logic [31:0] case_padding;
  logic [31:0] case_base;
  bit case_aligned;
  bit case_conflict;
  int case_count [SLICES];
  int case_offset [SLICES];
  int case_cycles [SLICES];

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0.1f ns run %s: %s", $realtime, test_name, message);
    if (errors >= 20) begin
      $error("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // clock generation; the core clock rises on whole periods
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever begin
      #(period_ns / 2.0) clk = 1'b0;
      #(period_ns / 2.0) clk = 1'b1;
    end
  end

  initial begin
    #0.37;
    forever begin
      #(pclk_ns / 2.0) pclk = 1'b1;
      #(pclk_ns / 2.0) pclk = 1'b0;
    end
  end

  // a stretch lengthens one low phase of tck, which moves every later TAP
  // access, and with it the BIST runs, against clk and pclk
  real tck_stretch_ns = 0.0;

  initial begin
    #0.61;
    forever begin
      #(tck_ns / 2.0) tck = 1'b1;
      #(tck_ns / 2.0) tck = 1'b0;
      if (tck_stretch_ns > 0.0) begin
        #(tck_stretch_ns);
        tck_stretch_ns = 0.0;
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // reset timing as the interface states it: a domain is in reset from the
  // second rising edge after its pin falls until the second after it rises
  logic core_sync1 = 1'b1;
  logic core_sync2 = 1'b1;
  logic apb_sync1 = 1'b1;
  logic apb_sync2 = 1'b1;

  always @(posedge clk) begin
    core_sync1 <= rst_n;
    core_sync2 <= core_sync1;
  end

  always @(posedge pclk) begin
    apb_sync1 <= presetn;
    apb_sync2 <= apb_sync1;
  end

  // port hold-off in reset, seen at the top's ports
  always @(posedge clk) begin
    if (!core_sync2) begin
      if (eng_valid != '0) begin
        fail($sformatf("engN_valid = %b while the core is in reset", eng_valid));
      end
      if (net_wr_ready) begin
        fail("net_wr_ready high while the core is in reset");
      end
    end
  end

  always @(posedge pclk) begin
    if (!apb_sync2 && apb_pready) begin
      fail("apb_pready high while the APB domain is in reset");
    end
  end

  // eng_last low in every cycle with eng_valid low, from the core's first
  // entry into reset on, outside the scan runs, whose flops drive the ports
  // with their pattern; one report for each stretch of such cycles
  bit core_reset_entered = 1'b0;
  bit [SLICES-1:0] last_reported = '0;

  always @(posedge clk) begin
    if (!core_sync2) begin
      core_reset_entered <= 1'b1;
    end
    for (int k = 0; k < SLICES; k++) begin
      if ((core_reset_entered || !core_sync2) && !test_mode && eng_valid[k] !== 1'b1 && eng_last[k] !== 1'b0) begin
        if (!last_reported[k]) begin
          string state;
          state = core_sync2 ? "out of reset" : "in reset";
          fail($sformatf("eng%0d_last = %b while eng%0d_valid = %b, core %s", k, eng_last[k], k, eng_valid[k], state));
        end
        last_reported[k] <= 1'b1;
      end else begin
        last_reported[k] <= 1'b0;
      end
    end
  end

  // engine sinks
  int ready_mode = 0;
  longint unsigned random_state = 64'h9E3779B97F4A7C15;
  int stall_left = 0;
  int burst_left = 0;

  // with every engine ready, engine 0 holds eng0_ready low once it has taken
  // this many vectors; -1 leaves it ready
  int engine0_budget = -1;

  function automatic int unsigned next_random();
    random_state = random_state * 64'd6364136223846793005 + 64'd1442695040888963407;
    return random_state[63:32];
  endfunction

  always @(posedge clk) begin
    if (ready_mode == 0) begin
      eng_ready <= '1;
      if (engine0_budget >= 0) begin
        if (eng_valid[0] && eng_ready[0] && core_sync2 && engine0_budget > 0) begin
          engine0_budget = engine0_budget - 1;
        end
        eng_ready[0] <= engine0_budget > 0;
      end
    end else begin
      // engine 0 half the time, engine 1 seven cycles in eight, engine 2 in
      // bursts of up to 32 cycles, engine 3 one cycle in four
      eng_ready[0] <= next_random() % 2 == 0;
      eng_ready[1] <= next_random() % 8 != 0;
      if (burst_left > 0) begin
        burst_left = burst_left - 1;
        eng_ready[2] <= 1'b1;
      end else if (stall_left > 0) begin
        stall_left = stall_left - 1;
        eng_ready[2] <= 1'b0;
      end else begin
        burst_left = int'(next_random() % 32);
        stall_left = int'(next_random() % 32) + 1;
        eng_ready[2] <= 1'b0;
      end
      eng_ready[3] <= next_random() % 4 == 0;
    end
  end

  // vector checkers; data and eng_last are compared with the model's stream
  bit armed [SLICES];
  int received [SLICES];
  int reported [SLICES];
  longint first_cycle [SLICES];
  longint last_cycle [SLICES];

  function automatic string column_list(input logic [VECTOR_BITS-1:0] a, input logic [VECTOR_BITS-1:0] b);
    string text = "";
    for (int i = 0; i < COLUMNS; i++) begin
      if (a[16*i +: 16] !== b[16*i +: 16]) begin
        text = {text, $sformatf(" %0d", i)};
      end
    end
    return text;
  endfunction

  // Read requests, responses and the fill buffer lie inside the top and the
  // slices, out of the bench's reach. A dropped response or an overflowed fill
  // buffer shows at the ports as a wrong vector, a vector too many or too few,
  // or a stream that stops, which the checkers below and the per-layer time
  // limits catch.
  for (genvar k = 0; k < SLICES; k++) begin : g_checker
    logic held = 1'b0;
    logic [VECTOR_BITS:0] held_vector;

    always @(posedge clk) begin
      // a vector offered and not taken stays until it is taken, unless the
      // core is in reset in the cycle that ends at this edge
      if (held && core_sync2) begin
        if (!eng_valid[k]) begin
          fail($sformatf("slice %0d dropped eng_valid before the transfer", k));
        end else if ({eng_last[k], eng_data[k]} !== held_vector) begin
          fail($sformatf("slice %0d changed its vector before the transfer", k));
        end
      end
      held <= eng_valid[k] && !eng_ready[k] && live;
      held_vector <= {eng_last[k], eng_data[k]};

      if (live && core_sync2 && eng_valid[k] && eng_ready[k]) begin
        if (!armed[k] || received[k] >= case_count[k]) begin
          fail($sformatf("slice %0d transferred a vector that no layer expects (case %s, %0d of %0d received)",
                         k, case_name, received[k], case_count[k]));
        end else begin
          logic [259:0] entry;
          entry = case_mem[case_offset[k] + received[k]];
          if ({eng_last[k], eng_data[k]} !== entry[VECTOR_BITS:0]) begin
            if (reported[k] < MAX_REPORTS) begin
              fail($sformatf("case %s slice %0d vector %0d: expected last %b data %h, got last %b data %h, columns%s differ",
                             case_name, k, received[k], entry[VECTOR_BITS], entry[VECTOR_BITS-1:0],
                             eng_last[k], eng_data[k], column_list(entry[VECTOR_BITS-1:0], eng_data[k])));
            end else begin
              errors++;
            end
            reported[k] = reported[k] + 1;
          end
          if (received[k] == 0) begin
            first_cycle[k] = cycle;
          end
          last_cycle[k] = cycle;
          received[k] = received[k] + 1;
        end
      end
    end
  end

  // network write master; bit 11 of an entry writes the word inverted
  logic [11:0] write_queue [$];
  longint window_low = -1;
  longint window_high = -1;
  int window_writes = 0;

  // longest run of cycles in which an offered write is refused
  bit watch_refusals = 1'b0;
  int refusal_streak = 0;
  int longest_refusal = 0;

  always @(posedge clk) begin
    if (net_wr_valid && net_wr_ready && core_sync2 && live) begin
      void'(write_queue.pop_front());
      if (cycle >= window_low && cycle <= window_high) begin
        window_writes = window_writes + 1;
      end
    end
    if (net_wr_valid && !net_wr_ready && watch_refusals) begin
      refusal_streak = refusal_streak + 1;
      if (refusal_streak > longest_refusal) begin
        longest_refusal = refusal_streak;
      end
    end else begin
      refusal_streak = 0;
    end
  end

  always @(posedge clk) begin
    #0.01;
    if (write_queue.size() > 0) begin
      net_wr_valid <= 1'b1;
      net_wr_addr <= write_queue[0][10:0];
      net_wr_data <= write_queue[0][11] ? ~tile[write_queue[0][10:0]] : tile[write_queue[0][10:0]];
    end else begin
      net_wr_valid <= 1'b0;
    end
  end

  task automatic queue_writes(input int low_index, input int high_index);
    for (int index = low_index; index < high_index; index++) begin
      for (int bank = 0; bank < 8; bank++) begin
        write_queue.push_back(12'(index * 8 + bank));
      end
    end
  endtask

  task automatic queue_bank_writes(input int bank, input int low_index, input int high_index, input bit invert);
    for (int index = low_index; index < high_index; index++) begin
      write_queue.push_back({invert, 11'(index * 8 + bank)});
    end
  endtask

  task automatic wait_writes(input int limit_cycles);
    longint deadline = cycle + limit_cycles;
    while (write_queue.size() > 0 && cycle < deadline) begin
      @(posedge clk);
    end
    if (write_queue.size() > 0) begin
      fail($sformatf("%0d network writes not accepted within %0d cycles", write_queue.size(), limit_cycles));
      write_queue.delete();
    end
    @(posedge clk);
  endtask

  task automatic write_whole_tile();
    queue_writes(0, 256);
    wait_writes(3 * TILE_WORDS + 100);
  endtask

  // peak window: every engine transfers and the network port takes a write
  // into a bank that the slices do not read meanwhile
  localparam logic [7:0] PEAK_WRITE_BANKS = 8'b1100_0000;

  bit measure_peak = 1'b0;
  int streak = 0;
  int best_streak = 0;
  realtime streak_start_time = 0;
  realtime best_start_time = 0;
  realtime best_end_time = 0;

  int engine_cycles = 0;
  int write_cycles = 0;
  int peak_cycles = 0;
  int engine_streak = 0;
  int best_engine_streak = 0;

  always @(posedge clk) begin
    if (measure_peak) begin
      if (&(eng_valid & eng_ready)) begin
        engine_cycles = engine_cycles + 1;
        engine_streak = engine_streak + 1;
        if (engine_streak > best_engine_streak) begin
          best_engine_streak = engine_streak;
        end
      end else begin
        engine_streak = 0;
      end
      if (net_wr_valid && net_wr_ready) begin
        write_cycles = write_cycles + 1;
      end
      if ((&(eng_valid & eng_ready)) && net_wr_valid && net_wr_ready && PEAK_WRITE_BANKS[net_wr_addr[2:0]]) begin
        peak_cycles = peak_cycles + 1;
        if (streak == 0) begin
          streak_start_time = $realtime;
        end
        streak = streak + 1;
        if (streak > best_streak) begin
          best_streak = streak;
          best_start_time = streak_start_time;
          best_end_time = $realtime;
        end
      end else begin
        streak = 0;
      end
    end
  end

  // apb master; inputs change on the falling edge of pclk, outputs are sampled on the rising edge
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    @(posedge pclk);
    if (!apb_pready) begin
      fail($sformatf("apb_pready low in the access phase at 0x%03h", address));
      for (int n = 0; n < 16 && !apb_pready; n++) begin
        @(posedge pclk);
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // an access whose setup and access phases fall inside an APB reset; it
  // completes at the first edge with apb_pready high
  task automatic apb_access_across_reset(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                         input int reset_cycles, output logic [31:0] rdata, output logic error);
    int waited = 0;
    @(negedge pclk);
    presetn = 1'b0;
    repeat (2) @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    repeat (reset_cycles) @(negedge pclk);
    presetn = 1'b1;
    @(posedge pclk);
    while (!apb_pready && waited < 8) begin
      @(posedge pclk);
      waited++;
    end
    if (!apb_sync2) begin
      fail($sformatf("APB access at 0x%03h completed while the APB domain was in reset", address));
    end else if (waited != 2) begin
      fail($sformatf("APB access at 0x%03h that waited through a reset completed %0d cycles after the release edge, expected 2",
                     address, waited));
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata, input bit expect_error = 1'b0);
    logic [31:0] rdata;
    logic error;
    apb_access(1'b1, address, wdata, rdata, error);
    if (error !== expect_error) begin
      fail($sformatf("APB write of 0x%08h to 0x%03h: pslverr %b, expected %b", wdata, address, error, expect_error));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata, input bit expect_error = 1'b0);
    logic error;
    apb_access(1'b0, address, 32'h0, rdata, error);
    if (error !== expect_error) begin
      fail($sformatf("APB read of 0x%03h: pslverr %b, expected %b", address, error, expect_error));
    end
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input bit expect_error = 1'b0);
    logic [31:0] rdata;
    apb_read(address, rdata, expect_error);
    if (rdata !== expected) begin
      fail($sformatf("APB read of 0x%03h gave 0x%08h, expected 0x%08h", address, rdata, expected));
    end
  endtask

  // STATUS: OUTCOME 2:0, PENDING 4, CORE_BUSY 5, CORE_RESET 6
  task automatic read_status(output int outcome, output bit pending, output bit busy, output bit core_reset);
    logic [31:0] status;
    apb_read(ADDR_STATUS, status);
    outcome = int'(status[2:0]);
    pending = status[4];
    busy = status[5];
    core_reset = status[6];
  endtask

  // STATUS reads of every run, at the ports; the result of every BIST run in
  // one simulation is the same, so BIST_FAIL is known from +ram_fault
  logic [23:0] fault_macros = '0;
  bit fault_expected = 1'b0;

  int apb_cycles_out = 0;
  bit tap_saw_done = 1'b0;
  realtime core_reset_time = -1.0;
  int setup_cycles_out = 0;
  bit setup_after_done = 1'b0;
  bit edge_after_done = 1'b0;
  int status_checked = 0;
  int status_misses = 0;
  bit [3:0] status_reported = '0;

  function automatic logic [31:0] result_status();
    return STATUS_BIST_DONE | (fault_expected ? STATUS_BIST_FAIL : 32'h0);
  endfunction

  task automatic status_miss(input int rule, input string message);
    if (!status_reported[rule]) begin
      status_reported[rule] = 1'b1;
      fail(message);
    end else begin
      status_misses++;
    end
  endtask

  // pclk edges since the APB domain left reset, 0 at the release edge and
  // at every edge that the domain spends in reset
  always @(posedge pclk) begin
    apb_cycles_out <= apb_sync1 && apb_sync2 ? apb_cycles_out + 1 : 0;
  end

  always @(negedge rst_n) begin
    tap_saw_done = 1'b0;
    core_reset_time = $realtime;
  end

  // A read is judged by the cycle in which its setup phase began. Once the
  // TAP has read DONE, the core's result is at least two TAP synchronizer
  // stages old, so every later read must show it, up to a core reset or a
  // scan that may start a run.
  always @(posedge pclk) begin
    if (live && apb_psel && apb_penable && apb_pready && !apb_pwrite && apb_paddr[11:2] == ADDR_STATUS[11:2]) begin
      status_checked++;
      if ((apb_prdata & ~STATUS_FIELDS) !== 32'h0) begin
        status_miss(0, $sformatf("STATUS read 0x%08h with reserved bits set", apb_prdata));
      end
      if (apb_prdata[8] === 1'b1 && apb_prdata[9] !== fault_expected) begin
        status_miss(1, $sformatf("STATUS read 0x%08h: BIST_FAIL %b with BIST_DONE, expected %b", apb_prdata,
                                 apb_prdata[9], fault_expected));
      end
      if (setup_cycles_out < 2 && apb_prdata[9:8] !== 2'b00) begin
        status_miss(2, $sformatf("STATUS read 0x%08h with its setup phase in cycle %0d after an APB reset, BIST bits must read 0",
                                 apb_prdata, setup_cycles_out + 1));
      end else if (setup_cycles_out >= 2 && setup_after_done && apb_prdata[8] !== 1'b1) begin
        status_miss(3, $sformatf("STATUS read 0x%08h: BIST_DONE 0 after the TAP read MBIST_STATUS.DONE", apb_prdata));
      end
    end
    if (apb_psel && !apb_penable) begin
      setup_cycles_out = apb_cycles_out;
      setup_after_done = edge_after_done;
    end
    edge_after_done = tap_saw_done;
  end

  task automatic report_status_misses();
    $display("STATUS reads checked: %0d", status_checked);
    if (status_misses > 0) begin
      fail($sformatf("%0d further STATUS reads broke the rules reported above", status_misses));
    end
  endtask

  // back-to-back STATUS reads: the first setup phase begins at the pclk edge
  // before the next falling edge, and each access phase is followed at once
  // by the next setup phase
  longint stream_setup_cycle = 0;

  task automatic stream_begin();
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = ADDR_STATUS;
    apb_pwdata = '0;
    stream_setup_cycle = cycle;
  endtask

  task automatic stream_read(output logic [31:0] value, output longint setup_cycle);
    setup_cycle = stream_setup_cycle;
    @(negedge pclk);
    apb_penable = 1'b1;
    @(posedge pclk);
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0) begin
      fail($sformatf("STATUS read with apb_pready %b, apb_pslverr %b", apb_pready, apb_pslverr));
    end
    value = apb_prdata;
  endtask

  task automatic stream_next();
    @(negedge pclk);
    apb_penable = 1'b0;
    stream_setup_cycle = cycle;
  endtask

  task automatic stream_end();
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic wait_answer(output int outcome);
    bit pending = 1'b1;
    bit busy;
    bit core_reset;
    int polls = 0;
    outcome = -1;
    while (pending && polls < 400) begin
      read_status(outcome, pending, busy, core_reset);
      polls++;
    end
    if (pending) begin
      fail("STATUS.PENDING never cleared after START");
    end
  endtask

  // tap master; tms and tdi change on the falling edge, tdo is sampled on the rising edge
  task automatic tap_clock(input bit tms, input bit tdi, output bit tdo, output bit tdo_en);
    @(negedge tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge tck);
    tdo = jtag_tdo;
    tdo_en = jtag_tdo_en;
  endtask

  task automatic tap_move(input bit tms);
    bit tdo;
    bit tdo_en;
    tap_clock(tms, 1'b0, tdo, tdo_en);
  endtask

  task automatic tap_reset_by_tms();
    repeat (5) tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic tap_shift(input logic [63:0] data_in, input int bits, output logic [63:0] data_out);
    bit tdo;
    bit tdo_en;
    data_out = '0;
    for (int i = 0; i < bits; i++) begin
      tap_clock(i == bits - 1, data_in[i], tdo, tdo_en);
      data_out[i] = tdo;
      if (tdo_en !== 1'b1) begin
        fail($sformatf("jtag_tdo_en low while shifting bit %0d", i));
      end
    end
  endtask

  longint update_cycle = 0;
  realtime update_time = 0;

  // from Run-Test/Idle back to Run-Test/Idle
  task automatic tap_ir(input logic [3:0] instruction, output logic [3:0] captured);
    logic [63:0] out;
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_shift({60'h0, instruction}, 4, out);
    tap_move(1'b1);
    tap_move(1'b0);
    captured = out[3:0];
    if (captured !== 4'b0001) begin
      fail($sformatf("instruction register captured %b, expected 0001", captured));
    end
  endtask

  task automatic tap_dr(input logic [63:0] data_in, input int bits, output logic [63:0] data_out);
    if (data_in[0]) begin
      tap_saw_done = 1'b0;
    end
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_shift(data_in, bits, data_out);
    tap_move(1'b1);
    update_cycle = cycle;
    update_time = $realtime;
    tap_move(1'b0);
  endtask

  task automatic tap_idle(input int count);
    bit tdo;
    bit tdo_en;
    for (int n = 0; n < count; n++) begin
      tap_clock(1'b0, 1'b0, tdo, tdo_en);
      if (n > 0 && tdo_en !== 1'b0) begin
        fail("jtag_tdo_en high in Run-Test/Idle");
      end
    end
  endtask

  task automatic tap_check_idcode();
    logic [63:0] out;
    tap_dr(64'h0, 32, out);
    if (out[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE read 0x%08h, expected 0x%08h", out[31:0], IDCODE_VALUE));
    end
  endtask

  // an instruction scan split by Pause-IR; with update_from_exit2 it leaves
  // Exit2-IR for Update-IR after two bits, which loads instruction bits 1:0
  // into bits 3:2 above the captured zeros
  task automatic tap_ir_paused(input logic [3:0] instruction, input bit update_from_exit2, output logic [3:0] captured);
    logic [63:0] low;
    logic [63:0] high;
    high = '0;
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_shift({62'h0, instruction[1:0]}, 2, low);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_move(1'b1);
    if (!update_from_exit2) begin
      tap_move(1'b0);
      tap_shift({62'h0, instruction[3:2]}, 2, high);
    end
    tap_move(1'b1);
    tap_move(1'b0);
    captured = {high[1:0], low[1:0]};
  endtask

  // a data scan split by Pause-DR after the first split_bits bits
  task automatic tap_dr_paused(input logic [63:0] data_in, input int bits, input int split_bits,
                               output logic [63:0] data_out);
    logic [63:0] first;
    logic [63:0] second;
    if (data_in[0]) begin
      tap_saw_done = 1'b0;
    end
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_shift(data_in, split_bits, first);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_shift(data_in >> split_bits, bits - split_bits, second);
    tap_move(1'b1);
    tap_move(1'b0);
    data_out = first | (second << split_bits);
  endtask

  // Capture-IR straight to Exit1-IR and Update-IR, which loads the captured 0001
  task automatic tap_ir_empty();
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // Capture-DR straight to Exit1-DR, Pause-DR and Update-DR, with no bit shifted
  task automatic tap_dr_empty();
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // MBIST_STATUS: DONE 0, RUNNING 1, OUTCOME 3:2, fail flags 27:4
  task automatic bist_status(output logic [27:0] status);
    logic [3:0] captured;
    logic [63:0] out;
    realtime scan_start;
    tap_ir(IR_MBIST_STATUS, captured);
    scan_start = $realtime;
    tap_dr(64'h0, 28, out);
    status = out[27:0];
    if (status[0] === 1'b1 && core_reset_time < scan_start) begin
      tap_saw_done = 1'b1;
    end
  endtask

  task automatic bist_request();
    logic [3:0] captured;
    logic [63:0] out;
    tap_ir(IR_MBIST_START, captured);
    tap_dr(64'h1, 1, out);
  endtask

  // a BIST start with trst_n pulsed low delay ns after Update-DR, with tms
  // high, and the TAP back in Run-Test/Idle afterwards
  task automatic bist_request_tap_reset(input realtime delay);
    bist_request();
    #(update_time + delay - $realtime);
    trst_n = 1'b0;
    jtag_tms = 1'b1;
    #25.0;
    trst_n = 1'b1;
    tap_move(1'b0);
  endtask

  // macros in MBIST_STATUS order: banks 0 to 7, then line-buffer macros 0 to 3
  // of slices 0 to 3 (pair A low and high, pair B low and high)
  function automatic string macro_name(input int m);
    if (m < 8) begin
      return $sformatf("bank %0d", m);
    end
    return $sformatf("slice %0d line-buffer macro %0d", (m - 8) / 4, (m - 8) % 4);
  endfunction

  function automatic string macro_path(input int m);
    string pairs [4] = '{"u_pair_a_low", "u_pair_a_high", "u_pair_b_low", "u_pair_b_high"};
    if (m < 8) begin
      return $sformatf("im2col_tb.dut.u_bank%0d.u_ram", m);
    end
    return $sformatf("im2col_tb.dut.u_slice%0d.u_line.%s.u_ram", (m - 8) / 4, pairs[(m - 8) % 4]);
  endfunction

  // text holds the pieces of part between its '*' in order, as the memory
  // models match +ram_fault
  function automatic bit contains(input string text, input string part);
    int at = 0;
    int start = 0;
    for (int end_at = 0; end_at <= part.len(); end_at++) begin
      if (end_at == part.len() || part[end_at] == "*") begin
        if (end_at > start) begin
          string piece = part.substr(start, end_at - 1);
          bit found = 1'b0;
          for (int i = at; i + piece.len() <= text.len() && !found; i++) begin
            if (text.substr(i, i + piece.len() - 1) == piece) begin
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

  // after an accepted start, poll until DONE and judge the run; expected_fail
  // holds the macros that must fail, in MBIST_STATUS order
  task automatic bist_finish(input longint start_cycle, input bit expect_running, input logic [23:0] expected_fail = '0);
    logic [27:0] status;
    int polls = 0;
    bist_status(status);
    if (expect_running && (status[0] !== 1'b0 || status[1] !== 1'b1 || status[27:4] !== '0)) begin
      fail($sformatf("MBIST_STATUS 0x%07h soon after an accepted start: DONE should be 0, RUNNING 1 and no fail flag set",
                     status));
    end
    while (status[0] !== 1'b1 && polls < 100) begin
      tap_idle(4);
      bist_status(status);
      polls++;
    end
    $display("FIGURE mbist_cycles %0d", cycle - start_cycle);
    if (status[0] !== 1'b1) begin
      fail("BIST run did not end");
    end else if (cycle - start_cycle > BIST_LIMIT_CYCLES) begin
      fail($sformatf("BIST run and its TAP accesses took %0d core cycles, over %0d", cycle - start_cycle,
                     BIST_LIMIT_CYCLES));
    end
    if (status[1] !== 1'b0 || int'(status[3:2]) != BIST_ACCEPTED) begin
      fail($sformatf("MBIST_STATUS 0x%07h at the end: RUNNING should be 0 and OUTCOME 1", status));
    end
    for (int m = 0; m < 24; m++) begin
      if (status[4 + m] !== expected_fail[m]) begin
        fail($sformatf("BIST %s %s, expected %s", status[4 + m] === 1'b1 ? "fails" : "passes", macro_name(m),
                       expected_fail[m] ? "fail" : "pass"));
      end
    end
  endtask

  // no network write is taken while March C- holds the banks; the window
  // starts 200 cycles after Update-DR, which covers the crossing and the drain
  // of two buffered writes, and ends before the 2,560 operations can be done
  task automatic watch_bist_window();
    window_writes = 0;
    window_low = update_cycle + 200;
    window_high = update_cycle + MARCH_OPERATIONS;
  endtask

  task automatic judge_bist_window();
    if (cycle <= window_high) begin
      fail("BIST window judged before it ended");
    end
    if (window_writes != 0) begin
      fail($sformatf("%0d network writes were taken during the BIST run", window_writes));
    end
    window_low = -1;
    window_high = -1;
  endtask

  // cases from the model
  task automatic load_case(input string name);
    logic [259:0] header;
    int offset = 1;
    case_name = name;
    for (int n = 0; n < CASE_ENTRIES; n++) begin
      case_mem[n] = '0;
    end
    $readmemh({case_dir, name, ".hex"}, case_mem);
    header = case_mem[0];
    case_shape = header[31:0];
    case_kernel = header[63:32];
    case_padding = header[95:64];
    case_base = header[127:96];
    case_aligned = header[256];
    case_conflict = header[257];
    for (int k = 0; k < SLICES; k++) begin
      case_count[k] = int'(header[128 + 32 * k +: 16]);
      case_cycles[k] = int'(header[144 + 32 * k +: 16]);
      case_offset[k] = offset;
      offset += case_count[k];
    end
    if (case_shape == 0) begin
      fail($sformatf("case %s did not load", name));
    end
  endtask

  task automatic program_layer();
    apb_write(ADDR_SHAPE, case_shape);
    apb_write(ADDR_KERNEL, case_kernel);
    apb_write(ADDR_PADDING, case_padding);
    apb_write(ADDR_BASE, case_base);
  endtask

  task automatic arm();
    for (int k = 0; k < SLICES; k++) begin
      received[k] = 0;
      reported[k] = 0;
      first_cycle[k] = 0;
      last_cycle[k] = 0;
      armed[k] = 1'b1;
    end
  endtask

  task automatic disarm();
    for (int k = 0; k < SLICES; k++) begin
      armed[k] = 1'b0;
    end
  endtask

  function automatic bit all_received();
    for (int k = 0; k < SLICES; k++) begin
      if (received[k] < case_count[k]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int longest_stream();
    int longest = 0;
    for (int k = 0; k < SLICES; k++) begin
      if (case_count[k] > longest) begin
        longest = case_count[k];
      end
    end
    return longest;
  endfunction

  task automatic start_layer(output int outcome);
    arm();
    apb_write(ADDR_CONTROL, 32'h1);
    wait_answer(outcome);
  endtask

  task automatic wait_vectors();
    longint deadline = cycle + 16 * longest_stream() + 5000;
    while (!all_received() && cycle < deadline) begin
      @(posedge clk);
    end
    if (!all_received()) begin
      fail($sformatf("case %s timed out: received %0d %0d %0d %0d of %0d %0d %0d %0d vectors", case_name,
                     received[0], received[1], received[2], received[3],
                     case_count[0], case_count[1], case_count[2], case_count[3]));
    end
  endtask

  // core busy falls after the last vector; with expect_finished OUTCOME must read 2
  task automatic wait_idle(input bit expect_finished);
    int outcome;
    bit pending;
    bit busy = 1'b1;
    bit core_reset;
    int polls = 0;
    outcome = OUTCOME_RUNNING;
    while ((busy || (expect_finished && outcome != OUTCOME_FINISHED)) && polls < 200) begin
      read_status(outcome, pending, busy, core_reset);
      polls++;
    end
    if (busy) begin
      fail($sformatf("case %s: CORE_BUSY still set after the last vector", case_name));
    end
    if (expect_finished && outcome != OUTCOME_FINISHED) begin
      fail($sformatf("case %s: OUTCOME %0d after the layer, expected 2", case_name, outcome));
    end
  endtask

  // vectors per thousand cycles, each slice timed from its own first vector to its
  // last; the floor is the specification's rate for the case (section Rates), whose
  // cycles each case header carries, and holds only with every engine ready. The
  // stream fails when it takes more cycles than that, so the printed rates'
  // rounding allows nothing.
  task automatic report_rate(input bit check = 1'b1);
    longint vectors = 0;
    longint cycles = 0;
    longint floor_cycles = 0;
    for (int k = 0; k < SLICES; k++) begin
      if (case_count[k] > 0 && received[k] == case_count[k]) begin
        longint span = last_cycle[k] - first_cycle[k] + 1;
        longint rate = (case_count[k] * 1000 + span / 2) / span;
        longint floor_rate = (case_count[k] * 1000) / case_cycles[k];
        vectors += case_count[k];
        cycles += span;
        floor_cycles += case_cycles[k];
        $display("FIGURE rate_%s_s%0d %0d", case_name, k, rate);
        if (check && span > case_cycles[k]) begin
          fail($sformatf("case %s slice %0d: %0d vectors in %0d cycles, %0d per 1000, against the specification's %0d in %0d cycles",
                         case_name, k, case_count[k], span, rate, floor_rate, case_cycles[k]));
        end
      end
    end
    if (cycles > 0) begin
      longint rate = (vectors * 1000 + cycles / 2) / cycles;
      longint floor_rate = (vectors * 1000) / floor_cycles;
      $display("FIGURE rate_%s %0d", case_name, rate);
      if (check && cycles > floor_cycles) begin
        fail($sformatf("case %s: %0d vectors in %0d cycles in all, %0d per 1000, against the specification's %0d",
                       case_name, vectors, cycles, rate, floor_rate));
      end
    end
  endtask

  // the layer-start hold makes every slice issue its first vector in the same
  // cycle when their reads are granted alike, also a slice whose first taps are
  // padding; the model marks the cases in which the reads are granted alike
  task automatic check_aligned_start();
    int first_slice = -1;
    $display("case %s first vectors in cycles %0d %0d %0d %0d", case_name, first_cycle[0], first_cycle[1],
             first_cycle[2], first_cycle[3]);
    for (int k = 0; k < SLICES; k++) begin
      if (case_count[k] > 0 && received[k] > 0) begin
        if (first_slice < 0) begin
          first_slice = k;
        end else if (first_cycle[k] != first_cycle[first_slice]) begin
          fail($sformatf("case %s: slice %0d issued its first vector in cycle %0d, slice %0d in cycle %0d",
                         case_name, first_slice, first_cycle[first_slice], k, first_cycle[k]));
        end
      end
    end
  endtask

  // A layer that has not sent every vector by the time limit hangs. A core
  // reset ends it, so that the run goes on with its other checks.
  task automatic end_hung_layer();
    int outcome;
    bit pending;
    bit busy;
    bit core_reset;
    read_status(outcome, pending, busy, core_reset);
    fail($sformatf("case %s hangs: OUTCOME %0d CORE_BUSY %b at the time limit, expected every vector and OUTCOME 2",
                   case_name, outcome, busy));
    core_reset_pulse(12);
    quiet_cycles(100);
    apb_write(ADDR_CONTROL, 32'h2);
  endtask

  task automatic run_case(input string name, input bit write_tile_first = 1'b1);
    int outcome;
    load_case(name);
    if (write_tile_first) begin
      write_whole_tile();
    end
    program_layer();
    start_layer(outcome);
    if (outcome != OUTCOME_RUNNING && outcome != OUTCOME_FINISHED) begin
      fail($sformatf("case %s: start answered OUTCOME %0d", name, outcome));
    end
    wait_vectors();
    if (!all_received()) begin
      end_hung_layer();
      return;
    end
    if (case_aligned && ready_mode == 0) begin
      check_aligned_start();
    end
    wait_idle(1'b1);
    report_rate(ready_mode == 0 && !case_conflict);
    disarm();
  endtask

  // resets, asserted and released between clock edges
  task automatic core_reset_pulse(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    // vectors up to the second edge are still checked against the layer
    @(posedge clk);
    @(posedge clk);
    #0.1;
    disarm();
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // a write offered through the reset is taken in the first cycle after release
  task automatic check_first_write_after_reset();
    wait (core_sync2 === 1'b1);
    @(posedge clk);
    if (!(net_wr_valid && net_wr_ready)) begin
      fail($sformatf("network write not accepted in the first core cycle after reset (valid %b ready %b)",
                     net_wr_valid, net_wr_ready));
    end
  endtask

  // bist holds BIST_FAIL and BIST_DONE
  task automatic expect_status(input int outcome, input bit core_reset, input logic [1:0] bist = 2'b00);
    logic [31:0] status;
    apb_read(ADDR_STATUS, status);
    if (int'(status[2:0]) != outcome || status[6] !== core_reset || status[4] !== 1'b0 || status[9:8] !== bist) begin
      fail($sformatf("STATUS OUTCOME %0d PENDING %b CORE_RESET %b BIST_DONE %b BIST_FAIL %b, expected OUTCOME %0d PENDING 0 CORE_RESET %b BIST_DONE %b BIST_FAIL %b",
                     status[2:0], status[4], status[6], status[8], status[9], outcome, core_reset, bist[0], bist[1]));
    end
  endtask

  task automatic quiet_cycles(input int count);
    // the checkers flag any vector while nothing is armed
    disarm();
    repeat (count) @(posedge clk);
  endtask

`include "tb/scan_power.svh"

  // STATUS read back to back through a BIST run whose Update-DR came in core
  // cycle start_update. From 200 cycles after it, when the start has been
  // taken and an earlier result cleared, until the march can have ended,
  // both BIST bits read 0. BIST_DONE must then rise and stay, and the other
  // fields must keep the value others. done_cycle is the core cycle in which
  // the setup phase of the first read with BIST_DONE began.
  task automatic poll_bist_run(input longint start_update, input logic [31:0] others, input int reads_after_done,
                               output longint done_cycle);
    logic [31:0] value;
    longint setup_cycle;
    longint deadline;
    int reads_after;
    bit done_seen;
    bit [2:0] reported;
    deadline = start_update + 8000;
    reads_after = 0;
    done_seen = 1'b0;
    reported = '0;
    done_cycle = -1;
    stream_begin();
    forever begin
      stream_read(value, setup_cycle);
      if ((value & ~(STATUS_BIST_DONE | STATUS_BIST_FAIL)) !== others && !reported[0]) begin
        reported[0] = 1'b1;
        fail($sformatf("STATUS 0x%08h during a BIST run: fields besides BIST_DONE and BIST_FAIL differ from 0x%08h",
                       value, others));
      end
      if (setup_cycle >= start_update + 200) begin
        if (setup_cycle + 10 < start_update + MARCH_OPERATIONS && value[9:8] !== 2'b00 && !reported[1]) begin
          reported[1] = 1'b1;
          fail($sformatf("STATUS 0x%08h %0d cycles after Update-DR of a BIST start, before the march can have ended",
                         value, setup_cycle - start_update));
        end
        if (value[8] === 1'b1 && !done_seen) begin
          done_seen = 1'b1;
          done_cycle = setup_cycle;
        end else if (value[8] !== 1'b1 && done_seen && !reported[2]) begin
          reported[2] = 1'b1;
          fail($sformatf("STATUS 0x%08h: BIST_DONE fell %0d cycles after it first read 1, with no reset or start",
                         value, setup_cycle - done_cycle));
        end
      end
      if (done_seen) begin
        reads_after++;
      end
      if (reads_after >= reads_after_done || cycle > deadline) begin
        break;
      end
      stream_next();
    end
    stream_end();
    if (!done_seen) begin
      fail($sformatf("BIST_DONE did not read 1 within %0d cycles of Update-DR of a BIST start", deadline - start_update));
    end
  endtask

  // STATUS read back to back for a number of core cycles, both BIST bits 0
  task automatic poll_bist_clear(input longint cycles, input string when);
    logic [31:0] value;
    longint setup_cycle;
    longint stop_cycle;
    bit reported;
    stop_cycle = cycle + cycles;
    reported = 1'b0;
    stream_begin();
    forever begin
      stream_read(value, setup_cycle);
      if (value[9:8] !== 2'b00 && !reported) begin
        reported = 1'b1;
        fail($sformatf("STATUS 0x%08h %s: BIST_DONE and BIST_FAIL must read 0", value, when));
      end
      if (cycle >= stop_cycle) begin
        break;
      end
      stream_next();
    end
    stream_end();
  endtask

  // trst_n low for two tck cycles with tms low, released between edges
  task automatic tap_reset_pulse();
    @(negedge tck);
    trst_n = 1'b0;
    jtag_tms = 1'b0;
    repeat (2) @(negedge tck);
    #5;
    trst_n = 1'b1;
  endtask

  // trst_n rises delay ns after the core's reset flag has fallen. The flag
  // is not a port, so 64 core cycles after the core leaves reset stand for
  // it, which is more than its quiet time.
  task automatic release_tap_after_flag(input realtime delay);
    wait (core_sync2 === 1'b1);
    repeat (64) @(posedge clk);
    #(delay);
    trst_n = 1'b1;
  endtask

  // returns at the edge at which the APB domain leaves reset
  task automatic apb_reset_pulse(input int cycles);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (cycles) @(negedge pclk);
    presetn = 1'b1;
    wait (apb_sync2 === 1'b1);
  endtask

  // an APB read and an IDCODE scan, each in the first cycle of its clock
  // after trst_n rises
  task automatic expect_after_tap_reset(input logic [31:0] expected);
    fork
      begin
        @(posedge pclk);
        apb_expect(ADDR_STATUS, expected);
      end
      begin
        @(posedge tck);
        tap_check_idcode();
      end
    join
  endtask

  // BIST_DONE and BIST_FAIL through BIST runs and each reset alone; every
  // run gives the result that +ram_fault sets
  task automatic check_bist_status();
    logic [31:0] held;
    logic [27:0] kept;
    logic [27:0] status;
    logic [31:0] rdata;
    logic [31:0] first;
    logic [31:0] second;
    logic error;
    longint setup_cycle;
    longint bist_start;
    longint start_update;
    longint done_cycle;
    longint run_cycles;

    held = result_status();
    kept = {fault_macros, 2'b01, 2'b01};
    run_cycles = 2600;
    $display("STATUS with a BIST result held: 0x%08h", held);

    // nothing held before the first run, once the power-up's busy time is over
    quiet_cycles(100);
    apb_expect(ADDR_STATUS, 32'h0);

    // ten runs polled back to back, each with tck a core cycle later and
    // every second one with its reads a pclk cycle later, so that the runs'
    // ends fall on each of the five core edges of a pclk cycle in both
    // phases of a read
    tap_reset_by_tms();
    for (int run = 0; run < 10; run++) begin
      if (run > 0) begin
        tck_stretch_ns = period_ns;
        wait (tck_stretch_ns == 0.0);
      end
      bist_start = cycle;
      bist_request();
      start_update = update_cycle;
      repeat (run % 2) @(negedge pclk);
      poll_bist_run(start_update, 32'h0, 16, done_cycle);
      bist_finish(bist_start, 1'b0, fault_macros);
      apb_expect(ADDR_STATUS, held);
      if (done_cycle < 0) begin
        break;
      end
      run_cycles = done_cycle - start_update;
      $display("BIST run %0d: BIST_DONE first read in a setup phase %0d cycles after Update-DR", run, run_cycles);
    end

    // TAP reset with the result held: nothing changes
    tap_reset_pulse();
    expect_after_tap_reset(held);
    bist_status(status);
    if (status !== kept) begin
      fail($sformatf("MBIST_STATUS 0x%07h after a TAP reset, expected 0x%07h", status, kept));
    end

    // APB reset with the result held: the bits read 0 in reads whose setup
    // phase is one of the first two cycles after the release, and the result
    // from the third
    for (int offset = 0; offset < 4; offset++) begin
      apb_reset_pulse(4);
      repeat (offset) @(posedge pclk);
      apb_read(ADDR_STATUS, rdata);
      if (rdata !== (offset < 2 ? 32'h0 : held)) begin
        fail($sformatf("STATUS read with its setup phase in cycle %0d after an APB reset gave 0x%08h, expected 0x%08h",
                       offset + 1, rdata, offset < 2 ? 32'h0 : held));
      end
    end
    apb_access_across_reset(1'b0, ADDR_STATUS, 32'h0, 3, rdata, error);
    if (rdata !== 32'h0 || error !== 1'b0) begin
      fail($sformatf("STATUS read across an APB reset gave 0x%08h pslverr %b, expected 0 and 0", rdata, error));
    end
    apb_expect(ADDR_STATUS, held);
    bist_status(status);
    if (status !== kept) begin
      fail($sformatf("MBIST_STATUS 0x%07h after APB resets, expected 0x%07h", status, kept));
    end

    // core reset with the result held: both bits read 0 in the reset, in the
    // first cycle after it and for a run's length after that
    fork
      core_reset_pulse(60);
      begin
        wait (core_sync2 === 1'b0);
        repeat (40) @(posedge clk);
        apb_expect(ADDR_STATUS, STATUS_CORE_BUSY | STATUS_CORE_RESET);
      end
    join
    wait (core_sync2 === 1'b1);
    @(posedge pclk);
    apb_expect(ADDR_STATUS, STATUS_CORE_BUSY | STATUS_CORE_RESET);
    poll_bist_clear(run_cycles + 1000, "after a core reset");
    bist_status(status);
    if (status !== 28'h000_0000) begin
      fail($sformatf("MBIST_STATUS 0x%07h after a core reset, expected 0", status));
    end
    apb_write(ADDR_CONTROL, 32'h2);
    apb_expect(ADDR_STATUS, 32'h0);

    // core reset in mid-run: the run is aborted and both bits stay 0
    bist_request();
    start_update = update_cycle;
    wait (cycle >= start_update + 1000);
    apb_expect(ADDR_STATUS, 32'h0);
    core_reset_pulse(30);
    wait (core_sync2 === 1'b1);
    @(posedge pclk);
    apb_expect(ADDR_STATUS, STATUS_CORE_BUSY | STATUS_CORE_RESET);
    poll_bist_clear(run_cycles + 1000, "after a core reset in mid-run");
    bist_status(status);
    if (status !== 28'h000_000C) begin
      fail($sformatf("MBIST_STATUS 0x%07h after a core reset in mid-run, expected OUTCOME 3 alone", status));
    end
    apb_write(ADDR_CONTROL, 32'h2);
    apb_expect(ADDR_STATUS, 32'h0);

    // TAP reset in mid-run: the run ends with its result
    bist_start = cycle;
    bist_request();
    start_update = update_cycle;
    wait (cycle >= start_update + 1000);
    tap_reset_pulse();
    expect_after_tap_reset(32'h0);
    poll_bist_run(start_update, 32'h0, 16, done_cycle);
    bist_finish(bist_start, 1'b0, fault_macros);
    apb_expect(ADDR_STATUS, held);

    // APB reset in mid-run, then one held across the run's end, timed from
    // the first runs: the run goes on, its result reads from the third cycle
    // after the release, and MBIST_STATUS keeps it
    bist_start = cycle;
    bist_request();
    start_update = update_cycle;
    wait (cycle >= start_update + 1000);
    apb_reset_pulse(6);
    apb_expect(ADDR_STATUS, 32'h0);
    wait (cycle >= start_update + run_cycles - 300);
    apb_expect(ADDR_STATUS, 32'h0);
    @(negedge pclk);
    presetn = 1'b0;
    wait (cycle >= start_update + run_cycles + 300);
    @(negedge pclk);
    presetn = 1'b1;
    wait (apb_sync2 === 1'b1);
    stream_begin();
    stream_read(first, setup_cycle);
    stream_next();
    stream_read(second, setup_cycle);
    stream_end();
    if (first !== 32'h0 || second !== held) begin
      fail($sformatf("STATUS reads in the first and third cycles after an APB reset across a run's end gave 0x%08h and 0x%08h, expected 0 and 0x%08h",
                     first, second, held));
    end
    bist_finish(bist_start, 1'b0, fault_macros);
    apb_expect(ADDR_STATUS, held);
  endtask

  // runs

  // vectors of all four slices per 1000 cycles from the layer's first
  // vector to its last, both counted, rounded
  function automatic longint layer_vectors_per_kcycle();
    longint first = -1;
    longint last = -1;
    longint vectors = 0;
    for (int k = 0; k < SLICES; k++) begin
      if (received[k] > 0) begin
        vectors += received[k];
        if (first < 0 || first_cycle[k] < first) first = first_cycle[k];
        if (last_cycle[k] > last) last = last_cycle[k];
      end
    end
    if (vectors == 0) begin
      return 0;
    end
    return (vectors * 1000 + (last - first + 1) / 2) / (last - first + 1);
  endfunction

  task automatic test_workload();
    int outcome;
    longint first;

    // the layer reads indices 0 to 127 while the network writes 128 to 255
    // of the next layer row by row, so each row's words go to one bank.
    // Rows 6 and 7 go first: the slices' first output rows read input rows
    // 0 to 5 only, so those writes never wait for a bank while four reads are
    // granted a cycle, and a write that meets a read head waits eight cycles.
    load_case("workload");
    first = cycle;
    queue_writes(0, 128);
    wait_writes(3000);
    $display("FIGURE net_writes_per_kcycle %0d", (1024 * 1000 + (cycle - first) / 2) / (cycle - first));
    program_layer();
    measure_peak = 1'b1;
    engine_cycles = 0;
    write_cycles = 0;
    peak_cycles = 0;
    fork
      start_layer(outcome);
      begin
        wait (received[0] > 0 || received[1] > 0 || received[2] > 0 || received[3] > 0);
        queue_bank_writes(6, 128, 256, 1'b0);
        queue_bank_writes(7, 128, 256, 1'b0);
        for (int bank = 0; bank < 6; bank++) begin
          queue_bank_writes(bank, 128, 256, 1'b0);
        end
      end
    join
    if (outcome != OUTCOME_RUNNING && outcome != OUTCOME_FINISHED) begin
      fail($sformatf("workload start answered OUTCOME %0d", outcome));
    end
    wait_vectors();
    measure_peak = 1'b0;
    wait_idle(1'b1);

    $display("FIGURE vectors_per_kcycle %0d", layer_vectors_per_kcycle());
    if (layer_vectors_per_kcycle() < 4000) begin
      fail("the workload issued fewer than 4000 vectors per 1000 cycles");
    end
    report_rate();

    // Whether four bank reads are granted in a cycle is not seen at the top's
    // ports; the window is judged on the engine and network transfers, and
    // the RTL runs of make bench check the grants over it (peak_grants.sv).
    if (best_streak >= 128) begin
      $display("FIGURE peak_start_ns %0d", longint'($ceil(best_start_time)));
      $display("FIGURE peak_end_ns %0d", longint'($floor(best_end_time)));
      $display("peak window of %0d cycles", best_streak);
    end else begin
      $display("cycles with all four engines transferring %0d (longest run %0d), with a network write %0d, with both and the write in bank 6 or 7 %0d",
               engine_cycles, best_engine_streak, write_cycles, peak_cycles);
      fail($sformatf("no window of 128 cycles with every engine and the network port transferring; longest %0d",
                     best_streak));
    end
    disarm();

    // the next layer reads what the network wrote meanwhile
    wait_writes(3000);
    load_case("next_k1");
    program_layer();
    start_layer(outcome);
    if (outcome != OUTCOME_RUNNING && outcome != OUTCOME_FINISHED) begin
      fail($sformatf("next layer start answered OUTCOME %0d", outcome));
    end
    wait_vectors();
    wait_idle(1'b1);
    report_rate();
    disarm();
  endtask

  task automatic test_groups();
    run_case("k7_g2");
    run_case("k3_g4");
    run_case("k7_g2_h13");
    run_case("k5_g4");
    run_case("k7_g3");
    run_case("k7_r3");
    run_case("k1_g11_s0");
    if (COLUMNS == 16) begin
      run_case("k2_s0");
    end

    // the workload as the integration notes program it, with padding on
    // every side, counted as the workload run counts its own
    run_case("workload_padded");
    $display("FIGURE padded_vectors_per_kcycle %0d", layer_vectors_per_kcycle());
    if (layer_vectors_per_kcycle() < 4000) begin
      fail($sformatf("case workload_padded: %0d vectors per 1000 cycles from the first vector to the last, below 4000",
                     layer_vectors_per_kcycle()));
    end
  endtask

  task automatic test_stride();
    run_case("k1_s2");
    run_case("s4_d4_p15");
    run_case("k6_s2");
    run_case("k2_s4_p10");
    run_case("k2_s3_d2");
    run_case("k5_s2_g2");
    run_case("k5_s2_g4");
    run_case("k2_s2_g3");
    run_case("k2_s2_g3_s0");
    run_case("k3_w20");
    run_case("k3_s2_w20");
    run_case("k3_s3_w34");
    run_case("k3_s4_w24");
    run_case("k4_s4_w48");
    run_case("k5_w10");

    // one run on slice 0, held to the rate method as every case is
    if (COLUMNS == 12) begin
      run_case("k3_s4_s0");
      run_case("k1_s3_s0");
    end else begin
      run_case("k3_s3_s0");
    end
    run_case("k5_s3_d2_s0");

    // padded rows at the top of slice 0's run that the previous output row
    // also reads
    run_case("k5_s4_g3_top");
    if (COLUMNS == 16) begin
      run_case("k3_s4_d2_top");
    end
    test_one_run();
  endtask

  // one run on slice 0 in layers whose blocks, strides or first segments
  // leave few cycles between reads, each held to the rate method
  task automatic test_one_run();
    run_case("k7_s3_d2_s0");
    run_case("k3_s3_g10_s0");
    run_case("k4_s4_d3_s0");
    run_case("k4_s4_g13_s0");
    run_case("k3_s4_g11_s0");
    run_case("k1_s3_g16_s0");
    run_case("k1_g14_s0");
    run_case("k1_w18_s0");
    run_case("k3_s3_d4_s0");
    run_case("k4_s4_d3_r3_s0");
    run_case("k4_s3_d2_s0");
    run_case("k1_s4_g16_s0");
    run_case("k5_s3_tail_s0");
    if (COLUMNS == 16) begin
      run_case("k7_s2_g3_s0");
      run_case("k4_s4_g2_s0");
      run_case("k3_s3_g5_s0");
      run_case("k4_s3_g3_s0");
      run_case("k3_s2_d3_w42_s0");
      run_case("k3_s2_l14_s0");
      run_case("k4_s2_s0");
      run_case("k7_s3_g6_s0");
    end
    if (COLUMNS == 12) begin
      run_case("k3_s3_l13_s0");
      run_case("k3_s3_g2_l13_s0");
    end

    // slice 1 reading below a run of padding
    run_case("k5_s4_g10_top");
  endtask

  task automatic test_dilation();
    run_case("k5_d2");
    run_case("k3_d4");
    run_case("k3_s2_d3");
    run_case("k4_s3_d4");
    run_case("k7_d2_r3");
    run_case("k7_d2_r5");
    run_case("k5_d2_r3");
    run_case("k5_d2_r5");
    run_case("k5_d3");
    run_case("k2_d2");
  endtask

  task automatic test_backpressure();
    ready_mode = 1;
    run_case("bp_k3");
    run_case("bp_k4_s2");
    run_case("k3_g4");
    run_case("bp_k2_s2_d3");
    ready_mode = 0;
  endtask

  task automatic test_random();
    write_whole_tile();
    for (int n = 0; n < 12; n++) begin
      run_case($sformatf("rand_%02d", n), 1'b0);
    end
  endtask

  task automatic test_limits();
    int outcome;
    int count;
    run_case("tall_k1");
    run_case("g16_k1");
    run_case("k1_h70");

    // taps that read rows but no column: every slice sends its zero vectors
    // and the layer ends with OUTCOME 2
    run_case("left_k5_s2", 1'b0);
    run_case("left_k7_s2", 1'b0);
    run_case("left_k7_s4_d2", 1'b0);

    // every range limit is refused with a configuration error
    $readmemh("tests/cases/config_errors.hex", error_mem);
    count = int'(error_mem[0]);
    for (int n = 1; n <= count; n++) begin
      apb_write(ADDR_SHAPE, error_mem[n][31:0]);
      apb_write(ADDR_KERNEL, error_mem[n][63:32]);
      apb_write(ADDR_PADDING, error_mem[n][95:64]);
      apb_write(ADDR_BASE, error_mem[n][127:96]);
      disarm();
      apb_write(ADDR_CONTROL, 32'h1);
      wait_answer(outcome);
      if (outcome != OUTCOME_CONFIG) begin
        fail($sformatf("configuration %0d (SHAPE 0x%08h KERNEL 0x%08h PADDING 0x%08h) answered OUTCOME %0d, expected 4",
                       n, error_mem[n][31:0], error_mem[n][63:32], error_mem[n][95:64], outcome));
        wait_idle(1'b0);
      end
    end
    quiet_cycles(200);

    // the core still takes a layer afterwards
    run_case("k2_s3_d2", 1'b0);
  endtask

  task automatic test_core_reset();
    int outcome;
    logic [27:0] status;
    longint bist_start;
    int delays [5] = '{0, 3, 7, 12, 25};

    // mid-traffic: a layer runs and the network writes indices 64 to 127
    load_case("ctl_k3");
    write_whole_tile();
    program_layer();
    start_layer(outcome);
    queue_writes(64, 128);
    queue_writes(64, 128);
    wait (received[0] >= 150);
    begin
      int now_outcome;
      bit pending;
      bit busy;
      bit core_reset;
      read_status(now_outcome, pending, busy, core_reset);
      if (now_outcome != OUTCOME_RUNNING || !busy || pending || core_reset) begin
        fail($sformatf("STATUS during a layer: OUTCOME %0d CORE_BUSY %b PENDING %b CORE_RESET %b", now_outcome,
                       busy, pending, core_reset));
      end
    end
    core_reset_pulse(12);
    check_first_write_after_reset();
    quiet_cycles(300);
    expect_status(OUTCOME_ABORTED, 1'b1);
    apb_write(ADDR_CONTROL, 32'h2);
    expect_status(OUTCOME_NONE, 1'b0);
    wait_writes(4000);

    // a fresh start after the reset runs the whole layer
    queue_writes(0, 64);
    wait_writes(2000);
    start_layer(outcome);
    if (outcome != OUTCOME_RUNNING && outcome != OUTCOME_FINISHED) begin
      fail($sformatf("start after core reset answered OUTCOME %0d", outcome));
    end
    wait_vectors();
    wait_idle(1'b1);
    disarm();

    // core reset between START and its answer: no layer until a new start
    foreach (delays[n]) begin
      arm();
      apb_write(ADDR_CONTROL, 32'h1);
      #(delays[n] * 1.0);
      core_reset_pulse(6);
      // by now the APB domain has seen the reset, whichever side the answer was on
      repeat (20) @(posedge pclk);
      wait_answer(outcome);
      if (outcome != OUTCOME_ABORTED) begin
        fail($sformatf("core reset %0d ns after START: OUTCOME %0d, expected 5", delays[n], outcome));
      end
      quiet_cycles(1500);
      expect_status(OUTCOME_ABORTED, 1'b1);
      apb_write(ADDR_CONTROL, 32'h2);
    end

    queue_writes(0, 64);
    wait_writes(2000);
    start_layer(outcome);
    if (outcome != OUTCOME_RUNNING && outcome != OUTCOME_FINISHED) begin
      fail($sformatf("start after the aborted starts answered OUTCOME %0d", outcome));
    end
    wait_vectors();
    wait_idle(1'b1);
    report_rate(!case_conflict);
    disarm();

    // a core reset while the last vector of a pass waits on engine 0; the
    // port check above judges eng0_last through the reset
    load_case("k1_w4");
    program_layer();
    engine0_budget = 7;
    start_layer(outcome);
    if (outcome != OUTCOME_RUNNING) begin
      fail($sformatf("case k1_w4 with engine 0 holding its last vector: start answered OUTCOME %0d, expected 1", outcome));
    end
    begin
      longint deadline = cycle + 2000;
      while (!(received[0] == 7 && eng_valid[0] === 1'b1 && eng_last[0] === 1'b1) && cycle < deadline) begin
        @(posedge clk);
      end
    end
    if (!(received[0] == 7 && eng_valid[0] === 1'b1 && eng_last[0] === 1'b1)) begin
      fail($sformatf("case k1_w4: after %0d vectors engine 0 is not offered the pass's last vector (valid %b last %b)",
                     received[0], eng_valid[0], eng_last[0]));
    end
    repeat (3) @(posedge clk);
    core_reset_pulse(12);
    engine0_budget = -1;
    quiet_cycles(100);
    expect_status(OUTCOME_ABORTED, 1'b1);
    apb_write(ADDR_CONTROL, 32'h2);

    // a core reset during a BIST run aborts it; the next start runs to the end
    apb_write(ADDR_CONTROL, 32'h2);
    tap_reset_by_tms();
    bist_request();
    tap_idle(20);
    bist_status(status);
    if (status !== 28'h000_0006) begin
      fail($sformatf("MBIST_STATUS 0x%07h during a BIST run, expected RUNNING and OUTCOME 1", status));
    end
    queue_writes(64, 66);
    core_reset_pulse(12);
    check_first_write_after_reset();
    wait_writes(200);
    tap_idle(8);
    bist_status(status);
    if (status !== 28'h000_000C) begin
      fail($sformatf("MBIST_STATUS 0x%07h after a core reset during a BIST run, expected OUTCOME 3 alone", status));
    end
    expect_status(OUTCOME_NONE, 1'b1);
    apb_write(ADDR_CONTROL, 32'h2);

    // a TAP reset during the run changes nothing, and a core reset after it
    // still reads as an aborted run
    bist_request();
    tap_idle(20);
    @(negedge tck);
    trst_n = 1'b0;
    jtag_tms = 1'b1;
    repeat (2) @(negedge tck);
    trst_n = 1'b1;
    tap_move(1'b0);
    tap_idle(4);
    bist_status(status);
    if (status !== 28'h000_0006) begin
      fail($sformatf("MBIST_STATUS 0x%07h after a TAP reset during a BIST run, expected RUNNING and OUTCOME 1", status));
    end
    core_reset_pulse(12);
    quiet_cycles(100);
    tap_idle(8);
    bist_status(status);
    if (status !== 28'h000_000C) begin
      fail($sformatf("MBIST_STATUS 0x%07h after a TAP reset and a core reset during a BIST run, expected OUTCOME 3 alone",
                     status));
    end
    expect_status(OUTCOME_NONE, 1'b1);
    apb_write(ADDR_CONTROL, 32'h2);

    // TAP resets while the start crosses to the core, 2.5 to 5.5 tck cycles
    // after Update-DR: the core has seen the request, so the run goes on and
    // its end reads as DONE and OUTCOME 1
    for (int n = 0; n < 10; n++) begin
      realtime delay;
      delay = 50.0 + 60.0 * n / 9.0;
      bist_request_tap_reset(delay);
      wait ($realtime >= update_time + 3500.0);
      bist_status(status);
      if (status !== 28'h000_0005) begin
        fail($sformatf("MBIST_STATUS 0x%07h 3.5 us after a BIST start with a TAP reset %0.1f ns after Update-DR, expected 0x0000005",
                       status, delay));
      end
    end

    // the same TAP resets, then a core reset later in the run: OUTCOME 3.
    // Each follows a run that ended, which leaves OUTCOME 1, and every second
    // one also a core reset, which leaves it 0, so that neither earlier answer
    // can stand in for it.
    for (int n = 0; n < 4; n++) begin
      realtime delay;
      delay = 50.0 + 20.0 * n;
      bist_request();
      wait ($realtime >= update_time + 3500.0);
      bist_status(status);
      if (status !== 28'h000_0005) begin
        fail($sformatf("MBIST_STATUS 0x%07h 3.5 us after a BIST start, expected 0x0000005", status));
      end
      if (n % 2 == 1) begin
        core_reset_pulse(12);
        quiet_cycles(100);
        tap_idle(8);
        bist_status(status);
        if (status !== 28'h000_0000) begin
          fail($sformatf("MBIST_STATUS 0x%07h after a core reset that followed a finished run, expected 0", status));
        end
        expect_status(OUTCOME_NONE, 1'b1);
        apb_write(ADDR_CONTROL, 32'h2);
      end
      bist_request_tap_reset(delay);
      wait (cycle >= update_cycle + 1000);
      core_reset_pulse(12);
      quiet_cycles(100);
      tap_idle(8);
      bist_status(status);
      if (status !== 28'h000_000C) begin
        fail($sformatf("MBIST_STATUS 0x%07h after a TAP reset %0.1f ns after Update-DR of a start and a core reset in its run, expected OUTCOME 3 alone",
                       status, delay));
      end
      expect_status(OUTCOME_NONE, 1'b1);
      apb_write(ADDR_CONTROL, 32'h2);
    end

    bist_start = cycle;
    bist_request();
    watch_bist_window();
    bist_finish(bist_start, 1'b1);
    apb_expect(ADDR_STATUS, result_status());
    wait (cycle > window_high);
    judge_bist_window();
  endtask

  // A core reset inside a TAP reset, after a run that read OUTCOME 1. The
  // TAP must still see the core's reset flag, so MBIST_STATUS reads 0 and
  // STATUS shows the core reset alone.
  task automatic core_reset_in_tap_reset(input real core_delay, input real core_width, input real release_delay);
    logic [27:0] status;
    longint bist_start;

    bist_start = cycle;
    bist_request();
    bist_finish(bist_start, 1'b0);

    @(negedge tck);
    trst_n = 1'b0;
    jtag_tms = 1'b1;
    #(core_delay);
    rst_n = 1'b0;
    #(core_width);
    rst_n = 1'b1;
    release_tap_after_flag(release_delay);

    tap_reset_by_tms();
    bist_status(status);
    if (status !== 28'h000_0000) begin
      fail($sformatf("MBIST_STATUS 0x%07h after a core reset of %0.1f ns, %0.1f ns into a TAP reset released %0.1f ns after the reset flag, expected 0",
                     status, core_width, core_delay, release_delay));
    end
    expect_status(OUTCOME_NONE, 1'b1);
    apb_write(ADDR_CONTROL, 32'h2);
  endtask

  task automatic test_other_resets();
    int outcome;
    logic [31:0] rdata;
    logic error;
    logic [3:0] captured;
    logic [27:0] status;
    longint bist_start;
    real core_delays [5] = '{20.0, 60.0, 30.0, 47.9, 38.6};
    real core_widths [5] = '{40.0, 9.5, 3.0, 18.3, 26.4};
    real release_delays [5] = '{60.0, 20.0, 44.7, 31.2, 53.5};

    // APB reset during a layer and during an access: the layer finishes
    load_case("ctl_k3");
    write_whole_tile();
    program_layer();
    start_layer(outcome);
    queue_writes(64, 128);
    wait (received[0] >= 100);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = ADDR_STATUS;
    @(negedge pclk);
    apb_penable = 1'b1;
    presetn = 1'b0;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    repeat (6) @(negedge pclk);
    presetn = 1'b1;

    // an access in the first pclk cycle after release completes; its setup
    // phase is driven at the falling edge that follows the release edge
    wait (apb_sync2 === 1'b1);
    apb_access(1'b0, ADDR_ID, 32'h0, rdata, error);
    if (rdata !== ID_VALUE || error !== 1'b0) begin
      fail($sformatf("first APB read after reset gave 0x%08h pslverr %b", rdata, error));
    end
    apb_expect(ADDR_SHAPE, 32'h0);
    apb_expect(ADDR_KERNEL, 32'h0);
    apb_expect(ADDR_PADDING, 32'h0);
    apb_expect(ADDR_BASE, 32'h0);
    expect_status(OUTCOME_NONE, 1'b0);
    wait_vectors();
    wait_idle(1'b0);
    expect_status(OUTCOME_NONE, 1'b0);
    disarm();
    wait_writes(2000);

    // TAP reset during a BIST run and during a scan: the run goes on
    tap_reset_by_tms();
    bist_start = cycle;
    bist_request();
    watch_bist_window();
    queue_writes(64, 128);
    tap_ir(IR_MBIST_STATUS, captured);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    repeat (6) tap_move(1'b0);
    @(negedge tck);
    trst_n = 1'b0;
    jtag_tms = 1'b0;
    repeat (2) @(negedge tck);
    #5;
    trst_n = 1'b1;

    // Test-Logic-Reset is left on the first rising edge with tms low, with IDCODE selected
    @(posedge tck);
    tap_check_idcode();
    tap_idle(2);
    bist_finish(bist_start, 1'b0);
    apb_expect(ADDR_STATUS, result_status());
    wait (cycle > window_high);
    judge_bist_window();
    wait_writes(3000);

    // the tile still serves a layer after March C-
    run_case("k2_s3_d2");

    // accesses inside an APB reset are decoded with every register at its
    // reset value, and a write that is allowed then takes effect
    apb_write(ADDR_SHAPE, 32'h0012_3456);
    apb_access_across_reset(1'b0, ADDR_SHAPE, 32'h0, 4, rdata, error);
    if (rdata !== 32'h0 || error !== 1'b0) begin
      fail($sformatf("SHAPE read across an APB reset gave 0x%08h pslverr %b, expected 0 and 0", rdata, error));
    end
    apb_access_across_reset(1'b0, ADDR_ID, 32'h0, 3, rdata, error);
    if (rdata !== ID_VALUE || error !== 1'b0) begin
      fail($sformatf("ID read across an APB reset gave 0x%08h pslverr %b", rdata, error));
    end

    // the core still holds the BIST result, which STATUS shows again after the reset
    apb_access_across_reset(1'b0, ADDR_STATUS, 32'h0, 3, rdata, error);
    if (rdata !== 32'h0 || error !== 1'b0) begin
      fail($sformatf("STATUS read across an APB reset gave 0x%08h pslverr %b, expected 0 and 0", rdata, error));
    end
    apb_expect(ADDR_STATUS, result_status());
    apb_access_across_reset(1'b1, ADDR_BASE, 32'h0003_0201, 5, rdata, error);
    if (rdata !== 32'h0 || error !== 1'b0) begin
      fail($sformatf("BASE write across an APB reset gave prdata 0x%08h pslverr %b, expected 0 and 0", rdata, error));
    end
    apb_expect(ADDR_BASE, 32'h0003_0201);
    apb_expect(ADDR_SHAPE, 32'h0);
    apb_access_across_reset(1'b1, ADDR_STATUS, 32'h0000_0001, 3, rdata, error);
    if (error !== 1'b1) begin
      fail("STATUS write across an APB reset completed without pslverr");
    end
    apb_access_across_reset(1'b0, 12'h020, 32'h0, 3, rdata, error);
    if (rdata !== 32'h0 || error !== 1'b1) begin
      fail($sformatf("unmapped read across an APB reset gave 0x%08h pslverr %b, expected 0 and 1", rdata, error));
    end
    expect_status(OUTCOME_NONE, 1'b0, 2'b01);

    // core reset inside a TAP reset
    // Each entry gives the delay from trst_n falling to rst_n falling, the
    // width of rst_n and the delay of trst_n after the reset flag, in ns.
    for (int n = 0; n < 5; n++) begin
      core_reset_in_tap_reset(core_delays[n], core_widths[n], release_delays[n]);
    end

    // all three resets again after a finished run, released core first,
    // then the TAP once the reset flag has fallen, then APB
    bist_start = cycle;
    bist_request();
    bist_finish(bist_start, 1'b0);
    @(negedge pclk);
    rst_n = 1'b0;
    presetn = 1'b0;
    trst_n = 1'b0;
    jtag_tms = 1'b1;
    #27.0;
    rst_n = 1'b1;
    release_tap_after_flag(41.3);
    #18.6;
    presetn = 1'b1;
    wait (apb_sync2 === 1'b1);
    tap_reset_by_tms();
    bist_status(status);
    if (status !== 28'h000_0000) begin
      fail($sformatf("MBIST_STATUS 0x%07h after all three resets with trst_n released after the reset flag, expected 0", status));
    end
    apb_expect(ADDR_STATUS, 32'h0);
    apb_expect(ADDR_BASE, 32'h0);
  endtask

  task automatic test_arbitration();
    int outcome;
    logic [27:0] status;
    logic [3:0] captured;
    logic [63:0] out;
    int trials [4] = '{-60, -20, 20, 60};
    bit layer_running;

    // a start while a layer runs is refused and leaves it alone
    load_case("k7_g2");
    write_whole_tile();
    program_layer();
    start_layer(outcome);
    wait (received[0] >= 100);
    apb_write(ADDR_KERNEL, case_kernel ^ 32'h0000_0006);
    apb_write(ADDR_CONTROL, 32'h1);
    wait_answer(outcome);
    if (outcome != OUTCOME_BUSY) begin
      fail($sformatf("start while busy answered OUTCOME %0d, expected 3", outcome));
    end
    apb_write(ADDR_KERNEL, case_kernel);

    // a BIST start during the layer is refused as busy
    tap_reset_by_tms();
    tap_ir(IR_MBIST_START, captured);
    tap_dr(64'h1, 1, out);
    layer_running = !all_received();
    tap_idle(8);
    bist_status(status);
    if (int'(status[3:2]) != BIST_REFUSED || status[1] !== 1'b0) begin
      fail($sformatf("BIST start during a layer: MBIST_STATUS 0x%07h, expected OUTCOME 2 and not RUNNING", status));
    end
    if (!layer_running) begin
      fail("the layer ended before the BIST start; the refusal was not tested");
    end
    queue_writes(128, 160);
    wait_vectors();
    wait_idle(1'b0);
    report_rate();
    disarm();
    wait_writes(2000);

    // a BIST start requested while the core is in reset is answered as aborted
    // once the quiet time ends, whatever the answer before it, and runs nothing
    @(negedge clk);
    rst_n = 1'b0;
    tap_ir(IR_MBIST_START, captured);
    tap_dr(64'h1, 1, out);
    tap_idle(2);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (200) @(posedge clk);
    tap_idle(4);
    bist_status(status);
    if (status !== 28'h000_000C) begin
      fail($sformatf("BIST start held across a core reset: MBIST_STATUS 0x%07h, expected OUTCOME 3 alone", status));
    end
    if (!net_wr_ready) begin
      fail("net_wr_ready low after a BIST start held across a core reset");
    end
    expect_status(OUTCOME_BUSY, 1'b1);
    apb_write(ADDR_CONTROL, 32'h2);

    // a layer start and a BIST start close together: exactly one is accepted
    load_case("ctl_k3");
    foreach (trials[n]) begin
      longint bist_start;
      write_whole_tile();
      program_layer();
      tap_ir(IR_MBIST_START, captured);
      arm();
      bist_start = cycle;
      fork
        begin
          tap_dr(64'h1, 1, out);
        end
        begin
          // Update-DR comes about 90 ns after the scan starts
          #(90.0 + trials[n]);
          apb_write(ADDR_CONTROL, 32'h1);
        end
      join
      watch_bist_window();
      queue_writes(64, 96);
      wait_answer(outcome);
      tap_idle(8);
      bist_status(status);
      $display("start trial %0d: layer OUTCOME %0d, BIST OUTCOME %0d", trials[n], outcome, status[3:2]);
      if (outcome == OUTCOME_RUNNING || outcome == OUTCOME_FINISHED) begin
        if (int'(status[3:2]) != BIST_REFUSED) begin
          fail($sformatf("trial %0d: layer accepted and BIST OUTCOME %0d, expected 2", trials[n], status[3:2]));
        end
        wait_vectors();
        wait_idle(1'b1);
        disarm();
      end else if (outcome == OUTCOME_BUSY) begin
        disarm();
        for (int k = 0; k < SLICES; k++) begin
          if (received[k] != 0) begin
            fail($sformatf("trial %0d: refused layer sent %0d vectors on slice %0d", trials[n], received[k], k));
          end
        end
        if (int'(status[3:2]) != BIST_ACCEPTED) begin
          fail($sformatf("trial %0d: layer refused and BIST OUTCOME %0d, expected 1", trials[n], status[3:2]));
        end else begin
          bist_finish(bist_start, 1'b1);
          wait (cycle > window_high);
          judge_bist_window();
        end
        quiet_cycles(100);
      end else begin
        fail($sformatf("trial %0d: layer start answered OUTCOME %0d", trials[n], outcome));
        disarm();
      end
      window_low = -1;
      window_high = -1;
      wait_writes(4000);
    end

    // four slices read input row 0 from bank 0 while the network writes other
    // words of bank 0, stale copies first; the next layer reads the new words
    write_whole_tile();
    queue_bank_writes(0, 128, 212, 1'b1);
    wait_writes(1000);
    load_case("bank0_k4");
    program_layer();
    longest_refusal = 0;
    watch_refusals = 1'b1;
    for (int n = 0; n < 12; n++) begin
      queue_bank_writes(0, 128, 212, 1'b0);
    end
    start_layer(outcome);
    if (outcome != OUTCOME_RUNNING && outcome != OUTCOME_FINISHED) begin
      fail($sformatf("case bank0_k4: start answered OUTCOME %0d", outcome));
    end
    wait_vectors();
    wait_idle(1'b1);
    report_rate(1'b0);
    disarm();
    wait_writes(4000);
    watch_refusals = 1'b0;
    $display("FIGURE longest_write_refusal %0d", longest_refusal);
    if (longest_refusal > WRITE_REFUSAL_LIMIT) begin
      fail($sformatf("an offered network write was refused for %0d cycles in a row, over %0d", longest_refusal,
                     WRITE_REFUSAL_LIMIT));
    end
    run_case("bank0_next", 1'b0);
  endtask

  // With no BIST start since power-up, MBIST_STATUS reads 0 once the core's
  // quiet time is over, whatever the order of the resets and whatever the
  // flops without a reset powered up with. One simulation is one power-up:
  // tests/power_ups.py repeats this run from random initial values.
  longint core_release_cycle = 0;

  task automatic check_power_up();
    logic [27:0] status;
    wait (cycle >= core_release_cycle + 64 + 10);
    bist_status(status);
    if (status !== 28'h000_0000) begin
      fail($sformatf("MBIST_STATUS 0x%07h after a power-up with no BIST start, expected 0", status));
    end
    apb_expect(ADDR_STATUS, 32'h0);

    // a TAP reset selects IDCODE again, as after power-up
    tap_reset_pulse();
  endtask

  task automatic test_registers();
    logic [31:0] rdata;
    logic [63:0] out;
    logic [27:0] status;
    logic [3:0] captured;
    int outcome;
    longint bist_start;

    check_power_up();

    // identification and reset values
    apb_expect(ADDR_ID, ID_VALUE);
    apb_expect(ADDR_ID | 12'h3, ID_VALUE);
    apb_expect(ADDR_STATUS, 32'h0);
    apb_expect(ADDR_SHAPE, 32'h0);
    apb_expect(ADDR_KERNEL, 32'h0);
    apb_expect(ADDR_PADDING, 32'h0);
    apb_expect(ADDR_BASE, 32'h0);

    // unmapped addresses and read-only registers
    apb_expect(12'h00C, 32'h0, 1'b1);
    apb_expect(12'h020, 32'h0, 1'b1);
    apb_expect(12'hFFC, 32'h0, 1'b1);
    apb_write(12'h00C, 32'hFFFF_FFFF, 1'b1);
    apb_write(12'h800, 32'hFFFF_FFFF, 1'b1);
    apb_write(ADDR_ID, 32'h0, 1'b1);
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF, 1'b1);
    apb_expect(ADDR_ID, ID_VALUE);
    apb_expect(ADDR_STATUS, 32'h0);

    // layer registers keep their fields and drop reserved bits
    apb_write(ADDR_SHAPE, 32'hFFFF_FFFF);
    apb_write(ADDR_KERNEL, 32'hFFFF_FFFF);
    apb_write(ADDR_PADDING, 32'hFFFF_FFFF);
    apb_write(ADDR_BASE, 32'hFFFF_FFFF);
    apb_expect(ADDR_SHAPE, 32'h001F_FF7F);
    apb_expect(ADDR_KERNEL, 32'h0000_7777);
    apb_expect(ADDR_PADDING, 32'h0000_FFFF);
    apb_expect(ADDR_BASE, 32'h00FF_FFFF);
    apb_write(ADDR_SHAPE, 32'h0012_3456);
    apb_expect(ADDR_SHAPE, 32'h0012_3456);

    // a configuration error is answered with OUTCOME 4 and starts nothing
    apb_write(ADDR_SHAPE, 32'h0);
    apb_write(ADDR_KERNEL, 32'h0);
    apb_write(ADDR_PADDING, 32'h0);
    apb_write(ADDR_BASE, 32'h0);
    disarm();
    apb_write(ADDR_CONTROL, 32'h1);
    wait_answer(outcome);
    if (outcome != OUTCOME_CONFIG) begin
      fail($sformatf("all-zero configuration answered OUTCOME %0d, expected 4", outcome));
    end
    apb_write(ADDR_CONTROL, 32'h2);
    expect_status(OUTCOME_NONE, 1'b0);

    // while a start is pending, START and layer writes are refused
    load_case("k2_s3_d2");
    program_layer();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    apb_write(ADDR_CONTROL, 32'h1);
    apb_read(ADDR_STATUS, rdata);
    if (rdata[4] !== 1'b1) begin
      fail("STATUS.PENDING not set after START with the core in reset");
    end
    apb_write(ADDR_SHAPE, 32'h0000_0101, 1'b1);
    apb_write(ADDR_CONTROL, 32'h1, 1'b1);
    apb_expect(ADDR_SHAPE, case_shape);
    disarm();
    @(negedge clk);
    rst_n = 1'b1;
    wait_answer(outcome);
    if (outcome != OUTCOME_ABORTED) begin
      fail($sformatf("START pending across a core reset answered OUTCOME %0d, expected 5", outcome));
    end
    quiet_cycles(1000);
    expect_status(OUTCOME_ABORTED, 1'b1);
    apb_write(ADDR_CONTROL, 32'h2);
    expect_status(OUTCOME_NONE, 1'b0);

    // tap: IDCODE after both resets, instruction capture, BYPASS
    tap_check_idcode();
    tap_reset_by_tms();
    tap_check_idcode();
    tap_ir(IR_IDCODE, captured);
    tap_check_idcode();
    tap_ir(IR_BYPASS, captured);
    tap_dr(64'h0000_0000_0000_00B5, 9, out);
    if (out[8:0] !== 9'h16A) begin
      fail($sformatf("BYPASS shifted out %b, expected %b", out[8:0], 9'h16A));
    end
    tap_ir(4'h5, captured);
    tap_dr(64'h0000_0000_0000_0033, 8, out);
    if (out[7:0] !== 8'h66) begin
      fail($sformatf("code 0x5 acted not as BYPASS: shifted out %b", out[7:0]));
    end
    tap_idle(4);

    // scans through the pause states
    tap_ir_paused(IR_IDCODE, 1'b0, captured);
    if (captured !== 4'b0001) begin
      fail($sformatf("paused instruction scan captured %b, expected 0001", captured));
    end
    tap_dr_paused(64'h0, 32, 13, out);
    if (out[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE read across Pause-DR gave 0x%08h, expected 0x%08h", out[31:0], IDCODE_VALUE));
    end
    tap_ir(IR_BYPASS, captured);
    tap_ir_empty();
    tap_check_idcode();

    // MBIST_START loaded from Exit2-IR, then Update-DR with nothing shifted
    // in: the register holds its captured 0, so no run is requested
    tap_ir_paused({2'b00, IR_MBIST_START[3:2]}, 1'b1, captured);
    tap_dr_empty();
    tap_idle(8);
    bist_status(status);
    if (status !== 28'h000_0000) begin
      fail($sformatf("MBIST_STATUS 0x%07h after an empty MBIST_START scan, expected 0", status));
    end

    // March C- through the TAP while the network offers writes
    write_whole_tile();
    bist_start = cycle;
    bist_request();
    watch_bist_window();
    queue_writes(0, 64);
    tap_idle(4);
    bist_finish(bist_start, 1'b1);
    apb_expect(ADDR_STATUS, result_status());
    wait (cycle > window_high);
    judge_bist_window();
    wait_writes(4000);

    // the tile serves a layer after March C-
    run_case("k2_s3_d2");
  endtask

  // March C- through the TAP with the macros that +ram_fault names failing
  // (the memory models invert read bit 0 of every instance whose path holds
  // the text); the result must name exactly those macros
  task automatic test_bist_fault();
    string pattern = "";
    string next_pattern = "";
    longint next_ns = 0;
    logic [23:0] expected = '0;
    logic [27:0] status;
    longint bist_start;
    int outcome;

    if (!$value$plusargs("ram_fault=%s", pattern) || pattern.len() == 0) begin
      fail("run bist_fault needs +ram_fault=TEXT, part of the path of the macro to fail");
      return;
    end
    for (int m = 0; m < 24; m++) begin
      expected[m] = contains(macro_path(m), pattern);
    end
    if (expected == '0) begin
      fail($sformatf("+ram_fault=%s names no macro of the tile or the line buffers", pattern));
      return;
    end
    for (int m = 0; m < 24; m++) begin
      if (expected[m]) begin
        $display("+ram_fault=%s fails %s", pattern, macro_name(m));
      end
    end

    // a run with the network offering writes
    write_whole_tile();
    tap_reset_by_tms();
    bist_start = cycle;
    bist_request();
    watch_bist_window();
    queue_writes(0, 64);
    tap_idle(4);
    bist_finish(bist_start, 1'b1, expected);
    apb_expect(ADDR_STATUS, STATUS_BIST_DONE | STATUS_BIST_FAIL);
    wait (cycle > window_high);
    judge_bist_window();
    wait_writes(4000);

    // a TAP reset leaves the result readable
    @(negedge tck);
    trst_n = 1'b0;
    jtag_tms = 1'b1;
    repeat (2) @(negedge tck);
    trst_n = 1'b1;
    tap_move(1'b0);
    bist_status(status);
    if (status !== {expected, 2'b01, 2'b01}) begin
      fail($sformatf("MBIST_STATUS 0x%07h after a TAP reset, expected 0x%07h", status, {expected, 2'b01, 2'b01}));
    end
    apb_expect(ADDR_STATUS, STATUS_BIST_DONE | STATUS_BIST_FAIL);

    // a layer start during a second run is refused, and the second run
    // clears the flags until it ends with the same result
    load_case("ctl_k3");
    program_layer();
    bist_start = cycle;
    bist_request();
    tap_idle(4);
    bist_status(status);
    if (status !== 28'h000_0006) begin
      fail($sformatf("MBIST_STATUS 0x%07h during a second run, expected RUNNING and OUTCOME 1 alone", status));
    end
    disarm();
    apb_write(ADDR_CONTROL, 32'h1);
    wait_answer(outcome);
    if (outcome != OUTCOME_BUSY) begin
      fail($sformatf("layer start during a BIST run answered OUTCOME %0d, expected 3", outcome));
    end
    bist_finish(bist_start, 1'b0, expected);
    apb_write(ADDR_CONTROL, 32'h2);
    apb_expect(ADDR_STATUS, STATUS_BIST_DONE | STATUS_BIST_FAIL);

    // a core reset clears the result, and the outcome reads 0 for a run that ended
    core_reset_pulse(12);
    quiet_cycles(100);
    tap_idle(8);
    bist_status(status);
    if (status !== 28'h000_0000) begin
      fail($sformatf("MBIST_STATUS 0x%07h after a core reset, expected 0", status));
    end
    expect_status(OUTCOME_NONE, 1'b1);
    apb_write(ADDR_CONTROL, 32'h2);

    // the STATUS bits through polled runs and each reset alone, with the fault
    check_bist_status();

    // a run with the macros that +ram_fault_next names failing alone, which
    // the memory models take in place of +ram_fault from +ram_fault_next_ns
    if (!$value$plusargs("ram_fault_next=%s", next_pattern) || next_pattern.len() == 0) begin
      return;
    end
    if (!$value$plusargs("ram_fault_next_ns=%d", next_ns)) begin
      fail("+ram_fault_next needs +ram_fault_next_ns=T, the time from which the memory models take it");
      return;
    end
    for (int m = 0; m < 24; m++) begin
      expected[m] = contains(macro_path(m), next_pattern);
    end
    if (expected == '0) begin
      fail($sformatf("+ram_fault_next=%s names no macro of the tile or the line buffers", next_pattern));
      return;
    end
    for (int m = 0; m < 24; m++) begin
      if (expected[m]) begin
        $display("+ram_fault_next=%s fails %s from %0d ns", next_pattern, macro_name(m), next_ns);
      end
    end
    if ($realtime > real'(next_ns)) begin
      fail($sformatf("the runs with +ram_fault ended at %0.1f ns, after +ram_fault_next_ns=%0d", $realtime, next_ns));
      return;
    end
    #(real'(next_ns) - $realtime);
    tap_reset_by_tms();
    bist_start = cycle;
    bist_request();
    tap_idle(4);
    bist_finish(bist_start, 1'b1, expected);
  endtask

  // BIST workload for power in mbist mode. The engines lie out of the
  // bench's reach, but net_wr_ready is low from the cycle after the start is
  // accepted until the second cycle after DONE rises, and every engine runs
  // its MARCH_OPERATIONS cycles inside that span. With the span slack cycles
  // longer than the march, every engine runs in all of it but its first and
  // last slack cycles, which is the window.
  localparam int BIST_SLACK_LIMIT = 64;

  bit watch_ready = 1'b0;
  logic ready_before = 1'b1;
  int ready_falls = 0;
  int ready_rises = 0;
  realtime ready_fall_time = 0;
  realtime ready_rise_time = 0;

  // sampled at the falling edge, the value of the cycle that began at the
  // rising edge before it
  always @(negedge clk) begin
    if (watch_ready && ready_before !== net_wr_ready) begin
      if (net_wr_ready === 1'b0) begin
        ready_falls++;
        ready_fall_time = $realtime - period_ns / 2.0;
      end else begin
        ready_rises++;
        ready_rise_time = $realtime - period_ns / 2.0;
      end
    end
    ready_before = net_wr_ready;
  end

  task automatic test_mbist_power();
    longint bist_start;
    longint span;
    longint slack;

    if (net_wr_ready !== 1'b1) begin
      fail("net_wr_ready low before the BIST start, with no write offered");
    end
    watch_ready = 1'b1;
    bist_start = cycle;
    bist_request();
    bist_finish(bist_start, 1'b1);
    watch_ready = 1'b0;

    if (ready_falls != 1 || ready_rises != 1) begin
      fail($sformatf("net_wr_ready fell %0d and rose %0d times during the BIST run, expected once each",
                     ready_falls, ready_rises));
      return;
    end
    span = longint'((ready_rise_time - ready_fall_time) / period_ns);
    slack = span - MARCH_OPERATIONS;
    $display("net_wr_ready low for %0d cycles, from %0.1f to %0.1f ns", span, ready_fall_time, ready_rise_time);
    if (slack < 0 || slack > BIST_SLACK_LIMIT) begin
      fail($sformatf("net_wr_ready low for %0d cycles in a BIST run, expected %0d to %0d", span, MARCH_OPERATIONS,
                     MARCH_OPERATIONS + BIST_SLACK_LIMIT));
      return;
    end
    $display("FIGURE mbist_start_ns %0d", longint'(ready_fall_time + slack * period_ns));
    $display("FIGURE mbist_end_ns %0d", longint'(ready_rise_time - slack * period_ns));
    $display("every engine runs for the %0d cycles of the window", span - 2 * slack);
  endtask

  longint limit_ns = 400000;
  int seed = 1;
  string fault_pattern = "";
  bit test_finished = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case_dir=%s", case_dir));
    void'($value$plusargs("case=%s", case_only));
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = random_state ^ 64'(seed);
    end
    void'($value$plusargs("limit_ns=%d", limit_ns));
    fork
      begin
        #(limit_ns * 1.0);
        $error("watchdog: run %s did not end within %0d ns", test_name, limit_ns);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    $readmemh("tests/cases/tile.hex", tile);
    if ($value$plusargs("ram_fault=%s", fault_pattern) && fault_pattern.len() > 0) begin
      for (int m = 0; m < 24; m++) begin
        fault_macros[m] = contains(macro_path(m), fault_pattern);
      end
    end
    fault_expected = fault_macros != '0;
    for (int k = 0; k < SLICES; k++) begin
      armed[k] = 1'b0;
      case_count[k] = 0;
      case_offset[k] = 0;
    end

    // The core leaves reset before the APB domain, so STATUS starts at 0.
    // Runs of the register map release trst_n first, between the first two
    // rising edges of tck, so that at the next edge the TAP's synchronizers
    // still hold what they sampled at power-up and not the core's reset flag.
    // The run power_up_late holds trst_n low until the flag has fallen, so
    // the TAP sees the flag only while in reset.
    if (test_name == "registers" || test_name == "power_up") begin
      #25.0;
      trst_n = 1'b1;
      repeat (60) @(posedge clk);
    end else if (test_name == "power_up_late") begin
      #25.0;
      repeat (60) @(posedge clk);
    end else begin
      repeat (20) @(posedge clk);
    end
    @(negedge clk);
    rst_n = 1'b1;
    core_release_cycle = cycle;
    repeat (20) @(posedge clk);
    @(negedge pclk);
    presetn = 1'b1;
    if (test_name == "power_up_late") begin
      release_tap_after_flag(33.0);
    end else if (trst_n !== 1'b1) begin
      @(negedge tck);
      trst_n = 1'b1;
    end
    repeat (4) @(posedge pclk);
    live = 1'b1;
    tap_move(1'b0);
    repeat (10) @(posedge clk);

    case (test_name)
      "workload": test_workload();
      "groups": test_groups();
      "stride": test_stride();
      "one_run": test_one_run();
      "case": run_case(case_only);
      "dilation": test_dilation();
      "backpressure": test_backpressure();
      "limits": test_limits();
      "random": test_random();
      "core_reset": test_core_reset();
      "other_resets": test_other_resets();
      "arbitration": test_arbitration();
      "registers": test_registers();
      "power_up": check_power_up();
      "power_up_late": check_power_up();
      "mbist_power": test_mbist_power();
      "bist_fault": test_bist_fault();
      "scan_shift_power": test_scan_shift_power();
      "capture_power": test_capture_power();
      "bist_status": check_bist_status();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    test_finished = 1'b1;

    quiet_cycles(50);
    report_status_misses();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("run %s: %0d errors", test_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
