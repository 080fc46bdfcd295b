`timescale 1ns/1ps

// Reaches into the top for the core's BIST DONE and fail flags, so only the
// RTL runs of make bench compile it, as with peak_grants.
module bist_status_timing;

  localparam int MAX_REPORTS = 8;

  int reports = 0;

  task automatic report(input string message);
    im2col_tb.errors++;
    if (reports < MAX_REPORTS) begin
      $display("ERROR %0.1f ns run %s: %s", $realtime, im2col_tb.test_name, message);
    end
    reports++;
  endtask

  // core edges of the last run end (DONE and the flags set) and of the last
  // clear (DONE or the flags cleared), seen half a core cycle later
  realtime end_edge = -1.0;
  realtime clear_edge = -1.0;
  logic end_fail = 1'b0;
  logic done_before = 1'b0;
  logic flags_before = 1'b0;
  bit end_placed = 1'b1;

  always @(negedge im2col_tb.clk) begin
    logic done_now;
    logic flags_now;
    done_now = im2col_tb.dut.bist_done;
    flags_now = |im2col_tb.dut.bist_fail;
    if (done_now === 1'b1 && done_before !== 1'b1) begin
      end_edge = $realtime - im2col_tb.period_ns / 2.0;
      end_fail = flags_now;
      end_placed = 1'b0;
    end
    if ((done_before === 1'b1 && done_now !== 1'b1) || (flags_before === 1'b1 && flags_now !== 1'b1)) begin
      clear_edge = $realtime - im2col_tb.period_ns / 2.0;
    end
    done_before = done_now;
    flags_before = flags_now;
  end

  // pclk rising edges after core edge T+2 of the last end, where the
  // reported done rises, and after core edge T+1 of the last clear, where
  // the fail summary falls; a read is judged by their counts at the edge at
  // which its setup phase began
  int end_edges = 0;
  int clear_edges = 0;
  realtime end_counted = -1.0;
  realtime clear_counted = -1.0;
  int last_end_edges = 0;
  int last_clear_edges = 0;
  bit last_end_latest = 1'b0;
  bit last_any = 1'b0;

  int read_end_edges = 0;
  int read_clear_edges = 0;
  bit read_end_latest = 1'b0;
  bit read_any = 1'b0;
  int read_cycles_out = 0;

  int ends_in_setup = 0;
  int ends_in_access = 0;
  int ends_elsewhere = 0;
  bit [4:0] end_positions = '0;
  int reads_judged = 0;

  always @(posedge im2col_tb.pclk) begin
    bit status_bus;
    logic [31:0] value;
    status_bus = im2col_tb.apb_psel && !im2col_tb.apb_pwrite && im2col_tb.apb_paddr[11:2] == 10'h002;

    if (im2col_tb.live && status_bus && im2col_tb.apb_penable && im2col_tb.apb_pready && read_cycles_out >= 2) begin
      value = im2col_tb.apb_prdata;
      reads_judged++;
      if (!read_any) begin
        if (value[9:8] !== 2'b00) begin
          report($sformatf("STATUS 0x%08h before any BIST result", value));
        end
      end else if (read_end_latest) begin
        if (read_end_edges >= 3 && (value[8] !== 1'b1 || value[9] !== end_fail)) begin
          report($sformatf("STATUS 0x%08h read from pclk edge %0d after the reported done rose (core edge T+2), expected BIST_DONE 1 and BIST_FAIL %b",
                           value, read_end_edges, end_fail));
        end
        if (read_end_edges <= 1 && value[8] !== 1'b0) begin
          report($sformatf("STATUS 0x%08h read from pclk edge %0d after the reported done rose, BIST_DONE may read 1 from the second",
                           value, read_end_edges));
        end
      end else if (read_clear_edges >= 3 && value[9:8] !== 2'b00) begin
        report($sformatf("STATUS 0x%08h read from pclk edge %0d after a clear reached the fail summary (core edge T+1), expected both bits 0",
                         value, read_clear_edges));
      end
      if (value[8] === 1'b1 && value[9] !== end_fail) begin
        report($sformatf("STATUS 0x%08h: BIST_FAIL %b with BIST_DONE, the run's flags give %b", value, value[9], end_fail));
      end
    end
    if (im2col_tb.apb_psel && !im2col_tb.apb_penable) begin
      read_end_edges = last_end_edges;
      read_clear_edges = last_clear_edges;
      read_end_latest = last_end_latest;
      read_any = last_any;
      read_cycles_out = im2col_tb.apb_cycles_out;
    end

    // the phase of the bus in the pclk cycle that held core edge T, and the
    // place of T among the cycle's core edges, 0 for the last before this edge
    if (!end_placed && end_edge < $realtime) begin
      int position;
      string phase;
      end_placed = 1'b1;
      position = int'($floor(($realtime - end_edge) / im2col_tb.period_ns));
      if (position >= 0 && position < 5) begin
        end_positions[position] = 1'b1;
      end
      if (status_bus && !im2col_tb.apb_penable) begin
        ends_in_setup++;
        phase = "the setup phase of a STATUS read";
      end else if (status_bus) begin
        ends_in_access++;
        phase = "the access phase of a STATUS read";
      end else begin
        ends_elsewhere++;
        phase = "no STATUS read";
      end
      $display("BIST run ended at %0.1f ns, %0.1f ns before a pclk edge, in %s", end_edge, $realtime - end_edge, phase);
    end

    if (end_edge != end_counted) begin
      end_counted = end_edge;
      end_edges = 0;
    end
    if (end_edge >= 0.0 && $realtime > end_edge + 2.0 * im2col_tb.period_ns) begin
      end_edges++;
    end
    if (clear_edge != clear_counted) begin
      clear_counted = clear_edge;
      clear_edges = 0;
    end
    if (clear_edge >= 0.0 && $realtime > clear_edge + im2col_tb.period_ns) begin
      clear_edges++;
    end
    last_end_edges = end_edges;
    last_clear_edges = clear_edges;
    last_end_latest = end_edge > clear_edge;
    last_any = end_edge >= 0.0 || clear_edge >= 0.0;
  end

  // the polled runs must have ended once in each phase of a STATUS read
  initial begin
    wait (im2col_tb.test_finished);
    $display("STATUS reads judged by the core's edges: %0d; BIST runs ended in a setup phase %0d, an access phase %0d, elsewhere %0d, core edges %b of a pclk cycle",
             reads_judged, ends_in_setup, ends_in_access, ends_elsewhere, end_positions);
    if (im2col_tb.test_name == "bist_status" || im2col_tb.test_name == "bist_fault") begin
      if (ends_in_setup == 0 || ends_in_access == 0 || end_positions != 5'b11111) begin
        report("the polled BIST runs did not end in both phases of a STATUS read and on each core edge of a pclk cycle");
      end
    end
  end

endmodule

bind im2col_tb bist_status_timing u_bist_status_timing ();
