`timescale 1ns/1ps

// Reaches into the arbiter, so only the RTL runs of make bench compile it. The
// sign-off bench and the gate-level runs build im2col_tb alone, whose netlists
// have no arbiter to name.
module peak_grants;

  localparam int PEAK_BANK_READS = 4;
  localparam int MAX_REPORTS = 8;

  bit workload = 1'b0;
  bit judged = 1'b0;
  realtime sample_time [$];
  int sample_reads [$];

  int full_streak = 0;
  int best_full_streak = 0;

  // banks read in each cycle while the bench measures the peak window; two
  // slices whose heads share one word count once, as the bank reads it once
  always @(posedge im2col_tb.clk) begin
    if (im2col_tb.measure_peak) begin
      int reads;
      reads = $countones(im2col_tb.dut.u_bank_arbiter.bank_read);
      sample_time.push_back($realtime);
      sample_reads.push_back(reads);
      if ((&(im2col_tb.eng_valid & im2col_tb.eng_ready)) && im2col_tb.net_wr_valid && im2col_tb.net_wr_ready
          && reads == PEAK_BANK_READS) begin
        full_streak++;
        if (full_streak > best_full_streak) begin
          best_full_streak = full_streak;
        end
      end else begin
        full_streak = 0;
      end
    end
  end

  task automatic report(input string message);
    im2col_tb.errors++;
    $display("ERROR %0.1f ns run workload: %s", $realtime, message);
  endtask

  // judged once the bench stops measuring, over the window it found
  initial begin
    string test_name;
    int checked;
    int short_cycles;
    realtime margin;
    test_name = "";
    void'($value$plusargs("test=%s", test_name));
    workload = test_name == "workload";
    if (workload) begin
      checked = 0;
      short_cycles = 0;
      margin = im2col_tb.period_ns / 4.0;
      wait (im2col_tb.measure_peak);
      wait (!im2col_tb.measure_peak);
      foreach (sample_time[n]) begin
        if (sample_time[n] > im2col_tb.best_start_time - margin && sample_time[n] < im2col_tb.best_end_time + margin) begin
          checked++;
          if (sample_reads[n] != PEAK_BANK_READS) begin
            short_cycles++;
            if (short_cycles <= MAX_REPORTS) begin
              $display("peak window: %0d bank reads granted in the cycle ending at %0.1f ns", sample_reads[n],
                       sample_time[n]);
            end
          end
        end
      end
      $display("FIGURE peak_grant_cycles %0d", checked);
      $display("longest run with every engine, a network write and %0d bank reads in each cycle: %0d cycles",
               PEAK_BANK_READS, best_full_streak);
      if (best_full_streak < 128) begin
        report($sformatf("no run of 128 cycles with every engine, a network write and %0d bank reads; longest %0d",
                         PEAK_BANK_READS, best_full_streak));
      end
      if (checked == 0 || checked != im2col_tb.best_streak) begin
        report($sformatf("bank grants checked in %0d cycles of a peak window of %0d", checked, im2col_tb.best_streak));
      end
      if (short_cycles > 0) begin
        report($sformatf("peak window: %0d of %0d cycles without %0d bank reads granted", short_cycles, checked,
                         PEAK_BANK_READS));
      end
      judged = 1'b1;
    end
  end

  // a workload run that ends before the grants were judged fails
  final begin
    if (workload && !judged) begin
      $display("ERROR run workload: the bank grants of the peak window were not checked");
      $display("BENCH FAIL");
    end
  end

endmodule

bind im2col_tb peak_grants u_peak_grants ();
