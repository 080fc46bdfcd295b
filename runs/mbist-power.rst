Power and IR drop in memory BIST
================================

Release 1.1 was signed off with power and static IR drop measured in func,
shift and capture. These runs measure the fourth mode, mbist, in which
March C- runs on all 24 macros at 1 GHz. Sign-off's power and ir checks ran
on the slice, the release 1.1 top and the 1.0 top, on the routed databases,
netlists and parasitics of the release build at commit ea3fbe9. The project
files are those of that commit with the testbench run and configuration
described below.

Workload
--------

The testbench run ``+test=mbist_power`` requests a BIST run through the
TAP (MBIST_START), polls MBIST_STATUS until DONE and checks that all 24
macros pass, within the 40,000 core cycles of the specification
(``FIGURE mbist_cycles 3991``). No layer runs and no network write is
offered, ``test_mode`` and ``scan_en`` are low, ``clk`` runs at 1 ns,
``pclk`` at 5 ns and ``tck`` at 20 ns.

The engines are out of the bench's reach, so the window is taken from
``net_wr_ready``. It is low from the cycle after the start is accepted
until the second cycle after DONE rises in the core, and every engine runs
its 2,560 operations, one a cycle, inside that span. A span that is N
cycles longer than the march therefore holds every engine's run, and every
engine runs in all of it but its first and last N cycles. The bench prints
that window as ``mbist_start_ns`` and ``mbist_end_ns`` on rising edges of
``clk``, and fails when ``net_wr_ready`` falls or rises more than once or
the span exceeds the march by more than 64 cycles.

.. list-table::
   :header-rows: 1

   * - run
     - mode
     - ``net_wr_ready`` low
     - window
   * - ``+test=mbist_power``
     - mbist
     - 413 to 2,980 ns (2,567 cycles, 7 more than the march)
     - 420 to 2,973 ns (2,553 cycles)

The run passes on the RTL (``make bench``, with the other 14 runs of
1.0, all passing) and on the patched RTL of release 1.1, with the other
release 1.1 runs, all passing (``bist_fault`` with
``+ram_fault_next_ns=100000`` as in the design file). In sign-off's power
check it passed on the routed netlists of all three configurations and
printed the same window. An RTL simulation with a probe bound to each engine's running flag
(not kept) gave every engine running from 416 to 2,975 ns, so the window
lies inside the run of all five engines. A copy of the RTL whose BIST
controller held DONE back by 100 cycles made the run fail::

   ERROR 4070.6 ns run mbist_power: net_wr_ready low for 2667 cycles in a BIST run, expected 2560 to 2624

``eco/release_1_1.patch`` and the 16-column derivative's patch still apply
to the changed bench, with offsets only. The release 1.1 top's bench is the
patched copy that ``make eco-sources`` writes, and the run used that copy
made from the bench of these runs (patched ``im2col_tb.sv``, sha256
f7c22e05).

Configuration
-------------

``signoff/im2col_top.mbist.toml`` gives each slice the 29.929 mW of the
slice's own mbist run, as the shift and capture files do for theirs.
``signoff/im2col_top_eco.toml`` now takes the power mode, run and window
from ``[vars]`` and includes the mode's file, as the 1.0 top's
configuration does. Its defaults are the release's func workload and
window, so a run without ``-D`` measures what it did before.

Commands, each with ``-j 4`` and its own ``--out`` folder (below), one
after another::

   signoff run signoff/im2col_slice.toml --only power,ir -D power_run=-mbist -D power_mode=mbist \
     -D power_workload=+test=mbist_power -D power_from=mbist_start_ns -D power_to=mbist_end_ns

and the same with ``signoff/im2col_top_eco.toml`` and
``signoff/im2col_top.toml``. The sums came from ``make ir-sum`` and
``make eco-ir-sum`` on the output folders.

Runs
----

.. list-table::
   :header-rows: 1

   * - folder
     - run
     - verdict and figure
     - time
   * - ``so_slice_mbist``
     - slice, mbist
     - PARTIAL, 29.929 mW
     - 7 min
   * - ``so_eco_mbist``
     - release 1.1 top, mbist, slices at 29.929 mW
     - PARTIAL, 185.08 mW
     - 12 min
   * - ``so_top_mbist``
     - 1.0 top, mbist, slices at 29.929 mW
     - PARTIAL, 185.08 mW
     - 12 min
   * - ``so_slice_capture_retry``
     - slice, capture shifting at 100 MHz, ``-D power_run=-capture``
     - OPEN, refused as before (below)
     - 5 min

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - power (mW)
     - VDD drop
     - VSS drop
     - limit
     - run
   * - slice
     - func
     - 35.9
     - 0.238% (1.66 mV)
     - 0.225% (1.57 mV)
     - 0.3%
     - release whole run
   * - slice
     - mbist
     - 29.9
     - 0.212% (1.49 mV)
     - 0.208% (1.45 mV)
     - 0.3%
     - ``so_slice_mbist``
   * - top, 1.1
     - func
     - 222.9
     - 2.087%
     - 2.040%
     - 2.1%
     - release whole run
   * - top, 1.1
     - mbist
     - 185.1
     - 1.679% (11.8 mV)
     - 1.623% (11.4 mV)
     - 2.1%
     - ``so_eco_mbist``
   * - top, 1.0
     - mbist
     - 185.1
     - 1.679% (11.8 mV)
     - 1.623% (11.4 mV)
     - 2.1%
     - ``so_top_mbist``

Excerpts::

   slice    PASS  power  29.93 mW on the run +test=mbist_power, mode mbist, corner TT
            PASS  ir     drop/VDD 0.21229 % (at most 0.3), 1.49 mV at u_line.u_pair_b_low.u_ram_clock_buffer (95.445, 54)
            PASS  ir     drop/VSS 0.20771 % (at most 0.3), 1.45 mV at u_line.u_pair_a_low.u_ram (8.36, 32.784)
   1.1 top  PASS  power  185.1 mW on the run +test=mbist_power, mode mbist, corner TT
            PASS  ir     drop/VDD 1.6787 % (at most 2.1), 11.8 mV at u_slice3 (435.242, 74.642)
            PASS  ir     drop/VSS 1.6233 % (at most 2.1), 11.4 mV at u_slice2 (310.644, 74.612)

The two tops differ only in the release 1.1 flops (0.772 against
0.775 mW of registers). The levels' drops together, the same for both
tops::

   rail    top_pct  slice_pct  sum_pct  at_1.25x_pct
   VDD       1.679      0.212    1.891         2.364
   VSS       1.623      0.208    1.831         2.289

The specification states its limits for the peak workload, the func
workload's peak window, at which the top draws 222.9 mW. mbist draws
185.1 mW, so it is not the peak workload and the limits bind it only as a
reference. Against the same shares every mbist drop is within its limit,
and at 1.25 times the mbist power the sum is 2.364% on VDD against 3%.

.. list-table::
   :header-rows: 1

   * - part, mW
     - slice mbist
     - top mbist (1.1)
   * - clock tree
     - 2.20
     - 1.68
   * - registers
     - 4.32
     - 0.77
   * - other logic
     - 0.09
     - 0.27
   * - macros
     - 23.32
     - 182.36 (slices 119.72, banks 62.64)

Capture as the tester runs it
-----------------------------

The slice's capture run shifting at 100 MHz was made again with the
installed sign-off (1.6d), with the first capture command of
``runs/test-mode-power.rst`` and ``-D power_run=-capture``. Both checks
gave the same refusal as before and stand OPEN under their rows in
``signoff/pending``, which stay::

   OPEN  power  0 of 1 items passed, 268 s
           error run: the workload's window, 52606 to 52608 ns, holds no whole cycle

Known gaps
----------

* The SRAMs count with Liberty's power for their accesses and, on top of
  it, the specification's estimate at 1 GHz (3 mW a line-buffer macro,
  5 mW a bank). The estimates are 88 mW of the top's 185.1 mW, so every
  figure here is an estimate. March C- accesses every macro in every cycle
  of the window, which is the activity that the estimates assume.
* At the top, sign-off simulates the slices as their RTL, and each slice
  counts with the power of the slice's own run.
* The window holds the first MBIST_STATUS poll, so ``tck`` and the TAP
  switch in part of it, as on the tester. Glitch power is not counted.
* Not run: mbist power at other corners than TT, and a whole sign-off run
  of any level with the new variables.

The 16-column derivative
------------------------

The same run and commands on the derivative's routed levels (the build of
commit 774eaba), with ``signoff/im2col_slice_16.toml`` and
``signoff/im2col_top_16.toml`` and the top's ``signoff/im2col_top_16.mbist.toml``
giving each slice the power of the slice's own mbist run. The window is the
same, 420 to 2,973 ns.

.. list-table::
   :header-rows: 1

   * - level
     - power
     - VDD drop
     - VSS drop
     - limit
   * - ``im2col_slice_16``
     - 30.07 mW
     - 0.208%
     - 0.21%
     - 0.3%
   * - ``im2col_top_16``
     - 185.5 mW
     - 1.507%, over ``u_slice3`` (453.6, 80.6 um)
     - 1.163%
     - 2.1%

Together (``make COLUMNS=16 ir-sum`` on the two runs) the drops are 1.715%
on VDD, 2.144% at 1.25 times, against 2.4% and 3%.
