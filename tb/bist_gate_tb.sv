`timescale 1ns/1ps

module bist_gate_tb;

  localparam int SLICES = 4;
  localparam int BANKS = 8;
  localparam int MACROS = BANKS + 4 * SLICES;
  localparam int VECTOR_BITS = 192;
  localparam int STATUS_BITS = 4 + MACROS;
  localparam int LIMIT_CYCLES = 40000;
  localparam int TIMEOUT_CYCLES = 60000;

  localparam logic [31:0] IDCODE_VALUE = 32'h10C2C001;
  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_MBIST_START = 4'h8;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h9;
  localparam logic [1:0] BIST_ACCEPTED = 2'd1;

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
    forever #10.0 tck = ~tck;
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
  int unsigned update_cycle;
  int unsigned shifted_cycle;

  task automatic fail(input string message);
    $display("ERROR at core cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // tap access: tms and tdi change on the falling edge, tdo is taken at the
  // rising edge, half a period after the TAP changed it
  task automatic tap_clock(input bit tms, input bit tdi, output logic tdo, output logic tdo_en);
    @(negedge tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge tck);
    tdo = jtag_tdo;
    tdo_en = jtag_tdo_en;
  endtask

  task automatic tap_move(input bit tms);
    logic tdo;
    logic tdo_en;
    tap_clock(tms, 1'b0, tdo, tdo_en);
  endtask

  // from Run-Test/Idle through Capture and Shift back to Run-Test/Idle
  task automatic tap_scan(input bit instruction_path, input logic [31:0] data_in, input int bits,
                          output logic [31:0] data_out);
    logic tdo;
    logic tdo_en;
    tap_move(1'b1);
    if (instruction_path) begin
      tap_move(1'b1);
    end
    tap_move(1'b0);
    tap_move(1'b0);
    data_out = '0;
    for (int i = 0; i < bits; i++) begin
      tap_clock(i == bits - 1, data_in[i], tdo, tdo_en);
      data_out[i] = tdo;
      shifted_cycle = cycle;
      if (tdo_en !== 1'b1) begin
        fail($sformatf("jtag_tdo_en is %b while shifting bit %0d", tdo_en, i));
      end
    end
    tap_move(1'b1);
    update_cycle = cycle;
    tap_move(1'b0);
  endtask

  task automatic tap_instruction(input logic [3:0] instruction);
    logic [31:0] captured;
    tap_scan(1'b1, 32'(instruction), 4, captured);
    if (captured[3:0] !== 4'b0001) begin
      fail($sformatf("instruction register captured %b, expected 0001", captured[3:0]));
    end
  endtask

  task automatic tap_data(input logic [31:0] data_in, input int bits, output logic [31:0] data_out);
    tap_scan(1'b0, data_in, bits, data_out);
  endtask

  // macro names in MBIST_STATUS order
  function automatic string macro_name(input int m);
    string pair [4] = '{"pair_a_low", "pair_a_high", "pair_b_low", "pair_b_high"};
    if (m < BANKS) begin
      return $sformatf("bank %0d", m);
    end
    return $sformatf("slice %0d %s", (m - BANKS) / 4, pair[(m - BANKS) % 4]);
  endfunction

  logic [MACROS-1:0] expect_fail;
  logic [31:0] captured;
  logic [STATUS_BITS-1:0] status;
  int unsigned start_cycle;
  int unsigned end_cycle;
  int polls;

  initial begin
    expect_fail = '0;
    if ($value$plusargs("expect_fail=%h", expect_fail)) begin
      $display("expected failing macros: %h", expect_fail);
    end

    // every domain in reset, then released with the clocks running
    repeat (10) @(posedge tck);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;

    // leave Test-Logic-Reset and check the IDCODE path
    tap_move(1'b0);
    tap_data('0, 32, captured);
    if (captured !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE read %h, expected %h", captured, IDCODE_VALUE));
    end

    // request the run
    tap_instruction(IR_MBIST_START);
    tap_data(32'd1, 1, captured);
    start_cycle = update_cycle;

    // poll MBIST_STATUS until DONE reads 1
    tap_instruction(IR_MBIST_STATUS);
    polls = 0;
    do begin
      tap_data('0, STATUS_BITS, captured);
      status = captured[STATUS_BITS-1:0];
      polls++;
      if ($isunknown(status[0])) begin
        fail($sformatf("DONE is unknown, status %b", status));
        break;
      end
    end while (status[0] !== 1'b1 && cycle - start_cycle < TIMEOUT_CYCLES);
    end_cycle = shifted_cycle;

    $display("FIGURE bist_cycles %0d", end_cycle - start_cycle);
    $display("status %h after %0d reads", status, polls);
    if (status[0] !== 1'b1) begin
      fail($sformatf("DONE not read within %0d core cycles", TIMEOUT_CYCLES));
    end
    if (end_cycle - start_cycle > LIMIT_CYCLES) begin
      fail($sformatf("%0d core cycles from start to read-back, limit %0d", end_cycle - start_cycle, LIMIT_CYCLES));
    end
    if (status[1] !== 1'b0) begin
      fail($sformatf("RUNNING reads %b with DONE", status[1]));
    end
    if (status[3:2] !== BIST_ACCEPTED) begin
      fail($sformatf("OUTCOME reads %0d, expected accepted", status[3:2]));
    end

    // per macro
    for (int m = 0; m < MACROS; m++) begin
      $display("%s: %s%s", macro_name(m),
               status[4 + m] === 1'b0 ? "pass" : (status[4 + m] === 1'b1 ? "FAIL" : "unknown"),
               expect_fail[m] ? " (fault injected)" : "");
      if (status[4 + m] !== expect_fail[m]) begin
        fail($sformatf("%s: fail flag %b, expected %b", macro_name(m), status[4 + m], expect_fail[m]));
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
