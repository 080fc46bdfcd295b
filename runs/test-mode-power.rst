Power and IR drop in shift and capture
======================================

At release 1.0 sign-off measured power and static IR drop in func alone,
over the workload's peak window. These runs measure scan shift and capture
at both levels with sign-off's power and ir checks, on the routed
databases, netlists and parasitics of the release build (the layouts of
commit d870064). The project files are those of commit 93b6c96 with the
testbench runs and configuration variables described below.

Workloads
---------

Two testbench runs give the activity. Both hold ``test_mode`` high, stop
``pclk`` low and run ``clk`` at 10 ns, and at each falling edge they drive
a random bit into every chain, 5,251 bits in all (the longest top chain).
On the RTL, which has no chains, they only drive the ports, and they pass
there (``make bench``). On the routed netlists of both levels together,
simulated in four states from unknown, every ``scan_out`` is known after
the 5,251 cycles (``make scan-power-gate``).

.. list-table::
   :header-rows: 1

   * - run
     - mode
     - what it does
     - window
   * - ``+test=scan_shift_power``
     - shift
     - ``scan_en`` high, shifts the pattern in
     - the whole shift, 87 to 52,597 ns (5,251 cycles)
   * - ``+test=capture_power``
     - capture
     - loads the pattern, lowers ``scan_en``, gives two ``clk`` pulses at
       1 ns (launch and capture), raises ``scan_en`` and shifts out
     - the two pulses, 52,606 to 52,608 ns
   * - ``+test=capture_power +shift_ns=1``
     - capture
     - the same with the load and unload at 1 ns
     - the two pulses, 5,339 to 5,341 ns

The configurations take the mode, the run and the window from ``[vars]``,
whose defaults are the release's (func, ``test=workload``, the peak
window). At the top, ``signoff/im2col_top.MODE.toml`` gives each slice the
power of the slice's own run of the same mode. ``-D power_run=-capture``
names the run of the capture pattern as the tester runs it
``LEVEL-capture``, the name under which its pending rows stand.

Commands, each with ``-j 4`` and its own ``--out`` folder (below)::

   signoff run signoff/im2col_slice.toml --only power,ir -D power_mode=shift \
     -D power_workload=+test=scan_shift_power -D power_from=shift_start_ns -D power_to=shift_end_ns
   signoff run signoff/im2col_slice.toml --only power,ir -D power_run=-capture -D power_mode=capture \
     -D power_workload=+test=capture_power -D power_from=capture_start_ns -D power_to=capture_end_ns
   signoff run signoff/im2col_slice.toml --only power,ir -D power_mode=capture \
     -D "power_workload=+test=capture_power +shift_ns=1" -D power_from=capture_start_ns -D power_to=capture_end_ns

and the same three at the top with ``signoff/im2col_top.toml``. The sum of
the levels' drops comes from ``make ir-sum IR_TOP_OUT=... IR_SLICE_OUT=...``
on each pair of output folders.

Runs
----

Each run wrote its reports to an ``--out`` folder of its own, named below.

.. list-table::
   :header-rows: 1

   * - folder
     - run
     - verdict and figure
   * - ``im2col_slice_shift_first``
     - slice, shift, with the bench before the check of ``scan_out`` waited
       for the falling edge
     - PARTIAL, 17.602 mW
   * - ``im2col_slice_shift``
     - the same with the final bench
     - PARTIAL, 17.602 mW, the same drops
   * - ``im2col_slice_capture_first``, ``im2col_slice_capture``
     - slice, capture shifting at 100 MHz, before and after the rows in
       ``signoff/pending``
     - FAIL, then OPEN: refused (below)
   * - ``im2col_slice_capture_fastload``
     - slice, capture shifting at 1 GHz
     - PARTIAL, 35.005 mW
   * - ``trial_top_shift_report_key``
     - top, shift, with the slice's shift report in its ``[[macro]]`` entry
     - PARTIAL, 44.2 mW: every slice at 0 mW (below)
   * - ``im2col_top_shift``
     - top, shift, slices at 17.602 mW
     - PARTIAL, 114.62 mW
   * - ``im2col_top_capture_first``, ``im2col_top_capture``
     - top, capture shifting at 100 MHz, before and after the rows in
       ``signoff/pending``
     - FAIL, then OPEN: refused
   * - ``im2col_top_capture_fastload``
     - top, capture shifting at 1 GHz, slices at 35.005 mW
     - PARTIAL, 212.11 mW
   * - ``im2col_top_func_defaults``
     - top, ``--only power`` with the default variables
     - PARTIAL, 222.88 mW, each slice at the 35.9 mW of its whole run, as
       at the release
   * - ``im2col_top_bench``
     - top, ``--only design,bench`` with the bench that holds the new runs
     - PARTIAL, design 14 of 14 and bench 17 of 17 items passed, the
       workload's figures unchanged

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - power (mW)
     - VDD drop
     - VSS drop
     - run
   * - slice
     - func
     - 35.9
     - 0.238% (1.66 mV)
     - 0.225% (1.57 mV)
     - release whole run
   * - slice
     - shift
     - 17.6
     - 0.122% (0.852 mV)
     - 0.122% (0.851 mV)
     - ``im2col_slice_shift``
   * - slice
     - capture
     - 35.0
     - 0.218% (1.52 mV)
     - 0.213% (1.49 mV)
     - ``im2col_slice_capture_fastload``
   * - top
     - func
     - 222.9
     - 2.086% (14.6 mV)
     - 2.039% (14.3 mV)
     - release whole run
   * - top
     - shift
     - 114.6
     - 1.001% (7.01 mV)
     - 1.000% (7.00 mV)
     - ``im2col_top_shift``
   * - top
     - capture
     - 212.1
     - 1.953% (13.7 mV)
     - 1.907% (13.4 mV)
     - ``im2col_top_capture_fastload``

Excerpts::

   slice shift    PASS  power  17.6 mW on the run +test=scan_shift_power, mode shift, corner TT
                  PASS  ir     drop/VDD 0.12171 % (at most 0.3), 0.852 mV at u_line.u_pair_a_low.u_ram (8.36, 33.168)
   slice capture  PASS  power  35.01 mW on the run +test=capture_power +shift_ns=1, mode capture, corner TT
                  PASS  ir     drop/VDD 0.21757 % (at most 0.3), 1.52 mV at u_line.u_pair_b_low.u_ram_clock_buffer (95.445, 54)
   top shift      PASS  power  114.6 mW on the run +test=scan_shift_power, mode shift, corner TT
                  PASS  ir     drop/VDD 1.0014 % (at most 2.1), 7.01 mV at u_slice3 (435.242, 74.642)
   top capture    PASS  power  212.1 mW on the run +test=capture_power +shift_ns=1, mode capture, corner TT
                  PASS  ir     drop/VDD 1.953 % (at most 2.1), 13.7 mV at u_slice3 (435.242, 74.642)

The levels' drops together (``make ir-sum``) are 1.123% on VDD in shift
(1.404% at 1.25 times) and 2.171% in capture (2.713% at 1.25 times),
against 2.324% (2.905%) in func. Every test-mode drop lies within the
levels' func limits.

.. list-table::
   :header-rows: 1

   * - part, mW
     - slice shift
     - slice capture
     - top shift
     - top capture
   * - clock tree
     - 0.72
     - 2.24
     - 0.42
     - 2.13
   * - registers
     - 2.16
     - 5.97
     - 0.44
     - 2.18
   * - other logic
     - 1.07
     - 2.81
     - 0.16
     - 4.71
   * - macros
     - 13.66
     - 23.99
     - 113.60 (slices 70.41)
     - 203.10 (slices 140.02)

Capture as the tester runs it
-----------------------------

Sign-off refused the capture pattern with its load and unload at 100 MHz,
at both levels::

   ERROR power  0 of 1 items passed, 508 s
           error run: the workload's window, 52606 to 52608 ns, holds no whole cycle

It takes the period of ``clk`` over the whole run, which is 10 ns here
because nearly every cycle is a shift cycle, and the window holds two
pulses of 1 ns. Mode capture signs ``clk`` off at 1 ns, so no window of
this run can pass. The item stands in ``signoff/pending``, one row for
each level and check, and a later run of the same pattern is OPEN. In a
func run nothing fails under these rows, which sign-off reports as a note
(as it did for a trial row on the design check), not as a failure.

The slice's run was made again at commit 62c2d87 with the same command
(``--out build/so_slice_capture_retry``, ``-j 3``, in the clone of the
release runs at fef34d8 brought to 62c2d87, whose slice layout is
unchanged): the power and ir checks both gave the same refusal,
"the workload's window, 52606 to 52608 ns, holds no whole cycle", and the
run ended ``SIGNOFF PARTIAL`` with both checks OPEN under their rows. The
rows stay.

It was made a third time with signoff 1.6d on release 1.2's slice (the
layout of 0cca9c4, built again from the sources of e36e1e6 on a
new machine with every committed view unchanged; ``--out`` of its own,
``-j 2``): the power and ir checks gave
the same refusal with the same window, and the run ended ``SIGNOFF
PARTIAL`` with both checks OPEN under their rows.

A fourth run, with signoff 1.6d on release 1.3's slice (commit bf28dfd,
``--out`` of its own, ``-j 2``), gave the same refusal with the same
window after 470 s, and ended ``SIGNOFF PARTIAL`` in the same way.

The same pattern with the load and unload at 1 ns stands in. Without cell
delays the state that the two pulses start from does not depend on the
shift rate, because every scan flop takes its chain neighbour on every
edge, whatever the rate. A four-state simulation of both routed netlists,
from random register starts, with a copy of the capture run that folds the
unloaded bits into a signature (not kept), unloaded the same captured bits
at 10 ns and at 1 ns: equal signatures over every known bit.

The smallest estimate from the shift run's activity alone, every shift
cycle's switching repeated at 1 GHz, gives 62.9 mW for a slice. It was not
used, because in capture the clock gates follow their enables and the
logic does not switch as the chains do, as the 35.0 mW of the run shows.

Slices at the top
-----------------

The first top shift run named the slice's shift report in the slice's
``[[macro]]`` entry. Sign-off took no power from it and counted each slice
at 0 mW (44.2 mW in all, 1.0 mW of the top's own logic, 43.2 mW of banks).
A slice's whole run measures func alone, so each test mode's include file
now gives ``power.macro_mw.im2col_slice`` from the slice's run of that
mode (17.602 and 35.005 mW). The func include sets nothing, and the top
then counts each slice with its whole run's 35.9 mW as before.

Known gaps
----------

* At the top, sign-off simulates the slices as their RTL, which has no
  chains. The top's own segments follow the slices in every chain, so
  they shift constants, and its flops draw clock power alone (median
  0.134 µW a flop, against 0.218 µW in the slice). At the slice's
  0.40 µW of logic power per sequential cell in shift (clock, registers
  and other logic), the top's 3,462 sequential cells would draw 1.39 mW,
  not 1.02 mW, and the top 115.0 mW. In capture the top's flops start
  from that pattern, not a random one. At the slice's ratio of capture to
  func logic power (0.90) the top's own logic would draw 14.3 mW, not
  9.0 mW. The top would then draw 217.4 mW, and its drop scaled with the
  power would be 2.00%, still within 2.1%.
* Every mode counts the specification's SRAM estimates at their 1 GHz
  value, 3 mW a line-buffer macro and 5 mW a bank, because the sign-off
  configuration adds them whatever the macros do. They are 52 mW of the
  top's 114.6 mW in shift, at a tenth of the clock rate, so the shift
  figures are upper bounds (without them a slice draws 5.6 mW and the top
  26.6 mW).
* ``pclk`` is stopped in both runs, so the APB register flops capture
  nothing. Glitch power is not counted. The window of capture holds one
  pattern's two pulses.
* Not run: mbist, the ir check with the default variables, and a whole
  sign-off run of either level with the new variables.
