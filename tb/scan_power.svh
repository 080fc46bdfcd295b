  // scan workloads for power in shift and capture

  real shift_ns = 10.0;
  real capture_ns = 1.0;

  // the longest top chain of the routed build, so the pattern reaches every
  // flop at either level
  int scan_cycles = 5251;

  task automatic mark(input string name);
    $display("FIGURE %s %0d", name, longint'($realtime));
  endtask

  // Random flop contents reach the engine and network ports, so the vector
  // checkers are switched off. The RTL has no chains, and there these runs
  // only drive the ports.
  task automatic scan_enter();
    void'($value$plusargs("shift_ns=%f", shift_ns));
    void'($value$plusargs("scan_cycles=%d", scan_cycles));
    capture_ns = period_ns;
    live = 1'b0;
    disarm();

    // pclk stops low, as the tester leaves it: its generator has already
    // timed this fall, and its next rise lies beyond the run
    @(posedge pclk);
    pclk_ns = 1.0e9;
    @(negedge pclk);

    // the rise after this fall is already timed, so clk keeps rising on
    // whole nanoseconds
    @(negedge clk);
    period_ns = shift_ns;
    @(posedge clk);
    #1;
    test_mode = 1'b1;
    scan_en = 1'b1;
  endtask

  // one bit a chain enters at each falling edge
  task automatic scan_shift(input int cycles);
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      scan_in = 8'(next_random());
      @(posedge clk);
    end
  endtask

  // each chain ends in a lockup latch, which passes the last flop while
  // clk is low
  task automatic check_scan_out();
    @(negedge clk);
    #1;
    if ($isunknown(scan_out)) begin
      fail($sformatf("scan_out %b after %0d shift cycles", scan_out, scan_cycles));
    end
  endtask

  task automatic test_scan_shift_power();
    scan_enter();
    mark("shift_start_ns");
    scan_shift(scan_cycles);
    #1;
    mark("shift_end_ns");
    check_scan_out();
  endtask

  // Load, two pulses at the core period (launch and capture), unload. The
  // low phase ahead of the first pulse is stretched by half a pulse, so the
  // window of the two pulses starts and ends on whole nanoseconds.
  task automatic test_capture_power();
    realtime start;

    scan_enter();
    scan_shift(scan_cycles);
    period_ns = shift_ns + capture_ns;
    @(negedge clk);
    period_ns = capture_ns;
    #(shift_ns / 5.0);
    scan_en = 1'b0;
    @(posedge clk);
    start = $realtime - capture_ns / 2.0;
    @(posedge clk);
    period_ns = shift_ns;
    @(negedge clk);
    $display("FIGURE capture_start_ns %0d", longint'(start));
    mark("capture_end_ns");
    #(shift_ns / 5.0);
    scan_en = 1'b1;
    scan_shift(scan_cycles);
    check_scan_out();
  endtask
