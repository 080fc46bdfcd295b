`timescale 1ns/1ps

module reset_gate_tb;

  localparam int SLICES = 4;
  localparam int VECTOR_BITS = 192;
  localparam int REPORTS = 20;

  localparam logic [31:0] ID_VALUE = 32'h1C2C0101;
  localparam logic [31:0] IDCODE_VALUE = 32'h20C2C001;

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

  // control outputs of the top and of the slices at their pins
  wire [SLICES-1:0] rd_req_valid = {dut.u_slice3.rd_req_valid, dut.u_slice2.rd_req_valid,
                                    dut.u_slice1.rd_req_valid, dut.u_slice0.rd_req_valid};
  wire [SLICES-1:0] ctl_busy = {dut.u_slice3.ctl_busy, dut.u_slice2.ctl_busy,
                                dut.u_slice1.ctl_busy, dut.u_slice0.ctl_busy};
  wire [SLICES-1:0] slice_eng_valid = {dut.u_slice3.eng_valid, dut.u_slice2.eng_valid,
                                       dut.u_slice1.eng_valid, dut.u_slice0.eng_valid};
  wire [SLICES-1:0] mbist_done = {dut.u_slice3.mbist_done, dut.u_slice2.mbist_done,
                                  dut.u_slice1.mbist_done, dut.u_slice0.mbist_done};
  wire [4*SLICES-1:0] mbist_fail = {dut.u_slice3.mbist_fail, dut.u_slice2.mbist_fail,
                                    dut.u_slice1.mbist_fail, dut.u_slice0.mbist_fail};

  int unsigned cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  string phase = "power-up";
  bit armed = 1'b0;
  int errors = 0;
  int unknowns = 0;
  int samples = 0;

  task automatic fail(input string message);
    if (errors < REPORTS) begin
      $display("ERROR at core cycle %0d, %s: %s", cycle, phase, message);
    end
    errors++;
  endtask

  // values come zero-extended, so only their own bits can be unknown; the
  // first unknown sample of each output in each phase is reported
  int unknown_count [string];
  bit reported [string];

  task automatic check_known(input string name, input logic [15:0] value);
    if ($isunknown(value)) begin
      unknowns++;
      if (!unknown_count.exists(name)) begin
        unknown_count[name] = 0;
      end
      unknown_count[name]++;
      if (!reported.exists({phase, name})) begin
        reported[{phase, name}] = 1'b1;
        fail($sformatf("%s is %b", name, value));
      end
    end
  endtask

  // core outputs mid-cycle, apb outputs mid-cycle of pclk, tdo_en at the
  // rising edge of tck, half a period after it changes
  always @(negedge clk) begin
    if (armed) begin
      samples++;
      check_known("net_wr_ready", 16'(net_wr_ready));
      check_known("engN_valid", 16'(eng_valid));
      check_known("engN_last", 16'(eng_last));
      check_known("slice rd_req_valid", 16'(rd_req_valid));
      check_known("slice ctl_busy", 16'(ctl_busy));
      check_known("slice eng_valid", 16'(slice_eng_valid));
      check_known("slice mbist_done", 16'(mbist_done));
      check_known("slice mbist_fail", 16'(mbist_fail));
    end
  end

  always @(negedge pclk) begin
    if (armed) begin
      check_known("apb_pready", 16'(apb_pready));
      check_known("apb_pslverr", 16'(apb_pslverr));
    end
  end

  always @(posedge tck) begin
    if (armed) begin
      check_known("jtag_tdo_en", 16'(jtag_tdo_en));
    end
  end

  // traffic between the resets, so that no reset starts from the reset state
  task automatic network_write(input logic [10:0] address, input logic [127:0] data);
    int waited;
    @(negedge clk);
    net_wr_valid = 1'b1;
    net_wr_addr = address;
    net_wr_data = data;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (net_wr_ready !== 1'b1 && waited < 100);
    if (net_wr_ready !== 1'b1) begin
      fail("network write not accepted in 100 cycles");
    end
    @(negedge clk);
    net_wr_valid = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(negedge pclk);
    apb_penable = 1'b1;
    @(posedge pclk);
    if (apb_pready !== 1'b1) begin
      fail($sformatf("apb_pready is %b in the access phase", apb_pready));
    end
    data = apb_prdata;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic tap_move(input bit tms, input bit tdi, output logic tdo);
    @(negedge tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge tck);
    tdo = jtag_tdo;
  endtask

  task automatic tap_idcode(output logic [31:0] data);
    logic tdo;
    tap_move(1'b1, 1'b0, tdo);
    tap_move(1'b0, 1'b0, tdo);
    tap_move(1'b0, 1'b0, tdo);
    for (int i = 0; i < 32; i++) begin
      tap_move(i == 31, 1'b0, tdo);
      data[i] = tdo;
    end
    tap_move(1'b1, 1'b0, tdo);
    tap_move(1'b0, 1'b0, tdo);
  endtask

  task automatic traffic();
    logic [31:0] data;
    fork
      begin
        for (int i = 0; i < 4; i++) begin
          network_write(11'(8 * i + 3), {4{32'hA5A5_0000 + i}});
        end
      end
      begin
        apb_read(12'h000, data);
        if (data !== ID_VALUE) begin
          fail($sformatf("ID reads %h", data));
        end

        // no BIST run here, so BIST_DONE and BIST_FAIL read 0 after every reset
        apb_read(12'h008, data);
        if (data[9:8] !== 2'b00) begin
          fail($sformatf("STATUS reads %h, BIST_DONE and BIST_FAIL must read 0", data));
        end
      end
      begin
        tap_move(1'b0, 1'b0, data[0]);
        tap_idcode(data);
        if (data !== IDCODE_VALUE) begin
          fail($sformatf("IDCODE reads %h", data));
        end
      end
    join
  endtask

  // a reset pin held low for a number of its own clock cycles; the domain
  // is in reset from the second rising edge after the fall
  task automatic core_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    if (net_wr_ready !== 1'b0 || eng_valid !== '0) begin
      fail($sformatf("core in reset with net_wr_ready %b, engN_valid %b", net_wr_ready, eng_valid));
    end
    rst_n = 1'b1;
  endtask

  task automatic apb_reset(input int cycles);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (cycles) @(negedge pclk);
    if (apb_pready !== 1'b0) begin
      fail($sformatf("APB domain in reset with apb_pready %b", apb_pready));
    end
    presetn = 1'b1;
  endtask

  task automatic tap_reset(input int cycles);
    @(negedge tck);
    trst_n = 1'b0;
    repeat (cycles) @(negedge tck);
    if (jtag_tdo_en !== 1'b0) begin
      fail($sformatf("TAP in reset with jtag_tdo_en %b", jtag_tdo_en));
    end
    trst_n = 1'b1;
  endtask

  task automatic settle(input string name);
    int earlier;
    earlier = unknowns;
    repeat (200) @(posedge clk);
    $display("%s: %0s", name, unknowns == earlier ? "no unknown control output" :
             $sformatf("%0d unknown samples", unknowns - earlier));
  endtask

  initial begin
    // power-up from X with every reset asserted; sampling starts once each
    // domain has seen enough edges to be in reset
    repeat (8) @(posedge tck);
    armed = 1'b1;
    repeat (2) @(posedge tck);
    if (net_wr_ready !== 1'b0 || apb_pready !== 1'b0 || jtag_tdo_en !== 1'b0) begin
      fail($sformatf("power-up reset with net_wr_ready %b, apb_pready %b, jtag_tdo_en %b",
                     net_wr_ready, apb_pready, jtag_tdo_en));
    end
    fork
      begin
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        @(negedge pclk);
        presetn = 1'b1;
      end
      begin
        @(negedge tck);
        trst_n = 1'b1;
      end
    join
    settle(phase);
    traffic();

    phase = "core reset alone";
    core_reset(20);
    settle(phase);
    traffic();

    phase = "APB reset alone";
    apb_reset(8);
    settle(phase);
    traffic();

    phase = "TAP reset alone";
    tap_reset(4);
    settle(phase);
    traffic();

    phase = "all resets";
    fork
      core_reset(20);
      apb_reset(8);
      tap_reset(4);
    join
    settle(phase);

    foreach (unknown_count[name]) begin
      $display("unknown: %s in %0d samples", name, unknown_count[name]);
    end
    $display("FIGURE reset_samples %0d", samples);
    $display("FIGURE reset_unknown_samples %0d", unknowns);
    if (errors == 0 && unknowns == 0) begin
      $display("RESET GATE PASS");
    end else begin
      $display("RESET GATE FAIL: %0d errors", errors);
      $fatal(1, "reset check failed");
    end
    $finish;
  end

endmodule
