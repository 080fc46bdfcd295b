`timescale 1ns/1ps

module bist_gate_tb;

  localparam int SLICES = 4;
  localparam int BANKS = 8;
  localparam int MACROS = BANKS + 4 * SLICES;
  localparam int VECTOR_BITS = 192;
  localparam int STATUS_BITS = 4 + MACROS;
  localparam int LIMIT_CYCLES = 40000;

  localparam logic [3:0] IR_MBIST_START = 4'h8;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h9;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam int MAX_BITS = 256;
  localparam real TCK_PERIOD_NS = 20.0;

  // clocks: core 1.0 GHz, apb 200 MHz, tck 50 MHz, with unrelated phases
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;

  always #0.5 clk = ~clk;

  initial begin
    #1.3;
    forever #2.5 pclk = ~pclk;
  end

  initial begin
    #3.7;
    forever #(TCK_PERIOD_NS / 2) tck = ~tck;
  end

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

  // slice bist pins, watched only
  wire [SLICES-1:0] slice_done = {dut.u_slice3.mbist_done, dut.u_slice2.mbist_done,
                                  dut.u_slice1.mbist_done, dut.u_slice0.mbist_done};
  wire [3:0] slice_fail [SLICES];

  assign slice_fail[0] = dut.u_slice0.mbist_fail;
  assign slice_fail[1] = dut.u_slice1.mbist_fail;
  assign slice_fail[2] = dut.u_slice2.mbist_fail;
  assign slice_fail[3] = dut.u_slice3.mbist_fail;

  // core cycle count
  int unsigned cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  int errors = 0;

  function automatic void fail(input string message);
    $display("ERROR at core cycle %0d: %s", cycle, message);
    errors++;
  endfunction

  // tap states
  localparam int TEST_LOGIC_RESET = 0;
  localparam int RUN_TEST_IDLE = 1;
  localparam int SELECT_DR = 2;
  localparam int CAPTURE_DR = 3;
  localparam int SHIFT_DR = 4;
  localparam int EXIT1_DR = 5;
  localparam int PAUSE_DR = 6;
  localparam int EXIT2_DR = 7;
  localparam int UPDATE_DR = 8;
  localparam int SELECT_IR = 9;
  localparam int CAPTURE_IR = 10;
  localparam int SHIFT_IR = 11;
  localparam int EXIT1_IR = 12;
  localparam int PAUSE_IR = 13;
  localparam int EXIT2_IR = 14;
  localparam int UPDATE_IR = 15;

  function automatic int tap_next(input int state, input bit tms);
    case (state)
      TEST_LOGIC_RESET: return tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    return tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        return tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       return tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         return tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         return tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         return tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         return tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        return tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        return tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       return tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         return tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         return tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         return tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         return tms ? UPDATE_IR : SHIFT_IR;
      default:          return tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  // the bench's copy of the TAP state, stepped with every tck cycle
  int tap_state = TEST_LOGIC_RESET;
  int unsigned update_cycle;

  // tms and tdi change on the falling edge, tdo is taken at the rising edge,
  // half a period after the TAP changed it
  task automatic tap_clock(input bit tms, input bit tdi, output logic tdo, output logic tdo_en);
    @(negedge tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge tck);
    tdo = jtag_tdo;
    tdo_en = jtag_tdo_en;
    tap_state = trst_n ? tap_next(tap_state, tms) : TEST_LOGIC_RESET;
    if (tap_state == UPDATE_DR) begin
      update_cycle = cycle;
    end
  endtask

  task automatic tap_move(input bit tms);
    logic tdo;
    logic tdo_en;
    tap_clock(tms, 1'b0, tdo, tdo_en);
  endtask

  // shortest tms path between two states
  task automatic tap_goto(input int target);
    int from [16];
    bit move [16];
    int queue [$];
    bit path [$];
    int state;
    for (int s = 0; s < 16; s++) begin
      from[s] = -1;
    end
    from[tap_state] = tap_state;
    queue.push_back(tap_state);
    while (queue.size() > 0 && from[target] < 0) begin
      state = queue.pop_front();
      for (int tms = 0; tms < 2; tms++) begin
        if (from[tap_next(state, tms)] < 0) begin
          from[tap_next(state, tms)] = state;
          move[tap_next(state, tms)] = tms;
          queue.push_back(tap_next(state, tms));
        end
      end
    end
    for (state = target; state != tap_state; state = from[state]) begin
      path.push_front(move[state]);
    end
    foreach (path[i]) begin
      tap_move(path[i]);
    end
  endtask

  // svf reader: one statement at a time, without comments
  int svf_file;
  int svf_line = 1;
  int statement_line;

  // character codes, since string escapes differ between simulators
  function automatic bit is_space(input int c);
    return c == 32 || c == 9 || c == 10 || c == 13;
  endfunction

  function automatic bit svf_statement(output string statement);
    int c;
    bit comment = 1'b0;
    statement = "";
    forever begin
      c = $fgetc(svf_file);
      if (c < 0) begin
        return statement != "";
      end
      if (c == 10) begin
        svf_line++;
        comment = 1'b0;
        if (statement != "") begin
          statement = {statement, " "};
        end
        continue;
      end
      if (comment) begin
        continue;
      end
      if (c == "!" || (c == "/" && statement.len() > 0 && statement[statement.len() - 1] == "/")) begin
        if (c == "/") begin
          statement = statement.substr(0, statement.len() - 2);
        end
        comment = 1'b1;
        continue;
      end
      if (c == ";") begin
        return 1'b1;
      end
      if (statement == "" && is_space(c)) begin
        continue;
      end
      if (statement == "") begin
        statement_line = svf_line;
      end
      statement = {statement, $sformatf("%c", c)};
    end
  endfunction

  // words, with each parenthesised hex value as one word that starts with '('
  function automatic void svf_words(input string statement, ref string words [$]);
    string word = "";
    bit in_value = 1'b0;
    words.delete();
    for (int i = 0; i < statement.len(); i++) begin
      byte c = statement[i];
      if (in_value) begin
        if (c == ")") begin
          words.push_back(word);
          word = "";
          in_value = 1'b0;
        end else if (!is_space(c)) begin
          word = {word, $sformatf("%c", c)};
        end
      end else if (c == "(") begin
        if (word != "") begin
          words.push_back(word.toupper());
        end
        word = "(";
        in_value = 1'b1;
      end else if (is_space(c)) begin
        if (word != "") begin
          words.push_back(word.toupper());
        end
        word = "";
      end else begin
        word = {word, $sformatf("%c", c)};
      end
    end
    if (word != "") begin
      words.push_back(word.toupper());
    end
  endfunction

  function automatic logic [MAX_BITS-1:0] svf_hex(input string word, input int bits);
    logic [MAX_BITS-1:0] value = '0;
    int digit;
    if (word.len() < 2 || word[0] != "(") begin
      fail($sformatf("svf line %0d: '%s' is no hex value", statement_line, word));
      return '0;
    end
    for (int i = 1; i < word.len(); i++) begin
      byte c = word[i];
      if (c >= "0" && c <= "9") digit = c - "0";
      else if (c >= "a" && c <= "f") digit = c - "a" + 10;
      else if (c >= "A" && c <= "F") digit = c - "A" + 10;
      else begin
        fail($sformatf("svf line %0d: '%s' is no hex value", statement_line, word));
        return '0;
      end
      value = {value[MAX_BITS-5:0], 4'(digit)};
    end
    if (bits < MAX_BITS && (value >> bits) != '0) begin
      fail($sformatf("svf line %0d: %s is longer than %0d bits", statement_line, word, bits));
    end
    return value;
  endfunction

  function automatic int svf_state(input string name);
    case (name)
      "RESET":   return TEST_LOGIC_RESET;
      "IDLE":    return RUN_TEST_IDLE;
      "DRPAUSE": return PAUSE_DR;
      "IRPAUSE": return PAUSE_IR;
      default: begin
        $fatal(1, "svf line %0d: state %s is not a stable state", statement_line, name);
        return -1;
      end
    endcase
  endfunction

  // macro names in MBIST_STATUS order
  function automatic string macro_name(input int m);
    string pair [4] = '{"pair_a_low", "pair_a_high", "pair_b_low", "pair_b_high"};
    if (m < BANKS) begin
      return $sformatf("bank %0d", m);
    end
    return $sformatf("slice %0d %s", (m - BANKS) / 4, pair[(m - BANKS) % 4]);
  endfunction

  function automatic string status_field(input int b);
    case (b)
      0: return "DONE";
      1: return "RUNNING";
      2, 3: return $sformatf("OUTCOME bit %0d", b - 2);
      default: return $sformatf("%s fail flag", macro_name(b - 4));
    endcase
  endfunction

  string end_ir = "IDLE";
  string end_dr = "IDLE";
  logic [MACROS-1:0] expect_fail;
  logic [MACROS-1:0] seen_fail;
  logic [3:0] instruction = 4'h1;
  logic [STATUS_BITS-1:0] status;
  int status_reads = 0;
  int unsigned start_cycle;
  int unsigned end_cycle;
  bit started = 1'b0;

  // SIR and SDR: shift, compare with the expected TDO where the mask is set
  task automatic svf_scan(input bit instruction_path, ref string words [$]);
    int bits;
    logic [MAX_BITS-1:0] tdi = '0;
    logic [MAX_BITS-1:0] tdo = '0;
    logic [MAX_BITS-1:0] mask = '1;
    logic [MAX_BITS-1:0] captured = '0;
    bit compare = 1'b0;
    logic out;
    logic out_en;
    int unsigned shifted_cycle;
    string kind = instruction_path ? "SIR" : "SDR";

    bits = words[1].atoi();
    if (bits < 1 || bits > MAX_BITS) begin
      $fatal(1, "svf line %0d: %s of %0d bits", statement_line, kind, bits);
    end
    for (int i = 2; i + 1 < words.size(); i += 2) begin
      case (words[i])
        "TDI":   tdi = svf_hex(words[i + 1], bits);
        "TDO": begin
          tdo = svf_hex(words[i + 1], bits);
          compare = 1'b1;
        end
        "MASK":  mask = svf_hex(words[i + 1], bits);
        "SMASK": ;
        default: $fatal(1, "svf line %0d: %s is not read", statement_line, words[i]);
      endcase
    end

    tap_goto(instruction_path ? SHIFT_IR : SHIFT_DR);
    for (int i = 0; i < bits; i++) begin
      tap_clock(i == bits - 1, tdi[i], out, out_en);
      captured[i] = out;
      if (out_en !== 1'b1) begin
        fail($sformatf("svf line %0d: jtag_tdo_en is %b while shifting bit %0d", statement_line, out_en, i));
      end
    end
    shifted_cycle = cycle;
    tap_goto(svf_state(instruction_path ? end_ir : end_dr));

    if (instruction_path) begin
      instruction = tdi[3:0];
    end else if (instruction == IR_MBIST_START && tdi[0] === 1'b1) begin
      start_cycle = update_cycle;
      started = 1'b1;
    end

    // a flag that the run is told to expect may differ from the file
    if (!instruction_path && instruction == IR_MBIST_STATUS && bits == STATUS_BITS) begin
      status = captured[STATUS_BITS-1:0];
      status_reads++;
      end_cycle = shifted_cycle;
      $display("status %h, read at svf line %0d", status, statement_line);
    end
    if (compare) begin
      for (int i = 0; i < bits; i++) begin
        if (mask[i] && captured[i] !== tdo[i]) begin
          if (!instruction_path && instruction == IR_MBIST_STATUS && i >= 4 && i < STATUS_BITS && expect_fail[i - 4]) begin
            seen_fail[i - 4] = 1'b1;
          end else if (!instruction_path && instruction == IR_MBIST_STATUS && i < STATUS_BITS) begin
            fail($sformatf("svf line %0d: SDR bit %0d (%s): TDO %b, expected %b", statement_line, i,
                           status_field(i), captured[i], tdo[i]));
          end else begin
            fail($sformatf("svf line %0d: %s bit %0d: TDO %b, expected %b", statement_line, kind, i,
                           captured[i], tdo[i]));
          end
        end
      end
    end
  endtask

  // RUNTEST [state] count TCK [time SEC] [ENDSTATE state], or RUNTEST [state] time SEC
  task automatic svf_runtest(ref string words [$]);
    int at = 1;
    int count = 0;
    real seconds = 0.0;
    int run_state = RUN_TEST_IDLE;
    int end_state = -1;
    if (at < words.size() && (words[at] == "IDLE" || words[at] == "RESET" || words[at] == "DRPAUSE" ||
                              words[at] == "IRPAUSE")) begin
      run_state = svf_state(words[at]);
      at++;
    end
    while (at < words.size()) begin
      if (words[at] == "ENDSTATE" && at + 1 < words.size()) begin
        end_state = svf_state(words[at + 1]);
        at += 2;
      end else if (at + 1 < words.size() && words[at + 1] == "TCK") begin
        count = words[at].atoi();
        at += 2;
      end else if (at + 1 < words.size() && words[at + 1] == "SEC") begin
        seconds = words[at].atoreal();
        at += 2;
      end else begin
        $fatal(1, "svf line %0d: RUNTEST %s is not read", statement_line, words[at]);
      end
    end
    if (seconds * 1.0e9 > count * TCK_PERIOD_NS) begin
      count = int'($ceil(seconds * 1.0e9 / TCK_PERIOD_NS));
    end
    tap_goto(run_state);
    repeat (count) begin
      tap_move(run_state == TEST_LOGIC_RESET);
    end
    if (end_state >= 0) begin
      tap_goto(end_state);
    end
  endtask

  task automatic svf_replay(input string path);
    string statement;
    string words [$];
    svf_file = $fopen(path, "r");
    if (svf_file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while (svf_statement(statement)) begin
      svf_words(statement, words);
      if (words.size() == 0) begin
        continue;
      end
      case (words[0])
        "FREQUENCY": ;
        "HDR", "HIR", "TDR", "TIR": begin
          if (words.size() != 2 || words[1] != "0") begin
            $fatal(1, "svf line %0d: %s with bits other devices would hold", statement_line, words[0]);
          end
        end
        "ENDIR": end_ir = words[1];
        "ENDDR": end_dr = words[1];
        "TRST": begin
          @(negedge tck);
          trst_n = (words[1] != "ON");
          tap_move(1'b1);
        end
        "STATE": begin
          for (int i = 1; i < words.size(); i++) begin
            if (words[i] == "RESET") begin
              repeat (5) tap_move(1'b1);
            end else begin
              tap_goto(svf_state(words[i]));
            end
          end
        end
        "SIR": svf_scan(1'b1, words);
        "SDR": svf_scan(1'b0, words);
        "RUNTEST": svf_runtest(words);
        default: $fatal(1, "svf line %0d: %s is not read", statement_line, words[0]);
      endcase
    end
    $fclose(svf_file);
  endtask

  // apb read; inputs change on the falling edge of pclk
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(negedge pclk);
    apb_penable = 1'b1;
    @(posedge pclk);
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0) begin
      fail($sformatf("APB read of 0x%03h with apb_pready %b, apb_pslverr %b", address, apb_pready, apb_pslverr));
    end
    data = apb_prdata;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  string svf_path;
  logic [31:0] apb_status;

  initial begin
    expect_fail = '0;
    seen_fail = '0;
    status = '0;
    if ($value$plusargs("expect_fail=%h", expect_fail)) begin
      $display("expected failing macros: %h", expect_fail);
    end
    if (!$value$plusargs("svf=%s", svf_path)) begin
      $fatal(1, "no +svf=FILE");
    end

    // every domain in reset, then released with the clocks running
    repeat (10) @(posedge tck);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;

    svf_replay(svf_path);

    if (!started || status_reads == 0) begin
      fail($sformatf("%s starts no run or reads no MBIST_STATUS", svf_path));
    end
    $display("FIGURE bist_cycles %0d", end_cycle - start_cycle);
    if (end_cycle - start_cycle > LIMIT_CYCLES) begin
      fail($sformatf("%0d core cycles from start to read-back, limit %0d", end_cycle - start_cycle, LIMIT_CYCLES));
    end

    // STATUS over APB after the read-back with DONE: BIST_DONE, and
    // BIST_FAIL as the OR of the fail flags that the TAP read
    apb_read(ADDR_STATUS, apb_status);
    $display("status over APB %h", apb_status);
    if (status[0] !== 1'b1) begin
      fail("the last MBIST_STATUS read has no DONE, so STATUS was not judged");
    end else if (apb_status !== {22'h0, |status[STATUS_BITS-1:4], 1'b1, 8'h0}) begin
      fail($sformatf("STATUS reads %h over APB, expected BIST_DONE 1 and BIST_FAIL %b alone", apb_status,
                     |status[STATUS_BITS-1:4]));
    end

    // per macro, from the last status read
    for (int m = 0; m < MACROS; m++) begin
      $display("%s: %s%s", macro_name(m),
               status[4 + m] === 1'b0 ? "pass" : (status[4 + m] === 1'b1 ? "FAIL" : "unknown"),
               expect_fail[m] ? " (fault injected)" : "");
      if (expect_fail[m] && !seen_fail[m]) begin
        fail($sformatf("%s: fault injected, but TDO met the file's expectation", macro_name(m)));
      end
    end

    // the slices' own pins agree with the register
    for (int s = 0; s < SLICES; s++) begin
      if (slice_done[s] !== 1'b1) begin
        fail($sformatf("slice %0d mbist_done is %b", s, slice_done[s]));
      end
      if (slice_fail[s] !== status[4 + BANKS + 4 * s +: 4]) begin
        fail($sformatf("slice %0d mbist_fail is %b, MBIST_STATUS has %b", s, slice_fail[s],
                       status[4 + BANKS + 4 * s +: 4]));
      end
    end

    if (errors == 0) begin
      $display("BIST GATE PASS");
    end else begin
      $display("BIST GATE FAIL: %0d errors", errors);
      $fatal(1, "bist check failed");
    end
    $finish;
  end

endmodule
