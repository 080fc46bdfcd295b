Design repairs of release 1.2
=============================

Faults of release 1.1 found by simulating the top at its ports from
power-up, repaired in the RTL and the flow of both products, each with a
test of the project's own testbench that fails on release 1.1's RTL and
passes on the repaired one. Both levels of both products were laid out
again from the repaired sources and signed off by whole runs.

Repairs and their tests
-----------------------

.. list-table::
   :header-rows: 1

   * - fault
     - cause and repair
     - test (run), release 1.1 RTL
     - repaired RTL
   * - a legal layer whose taps read rows but no column hangs
     - The layer-start hold ended on the first read, on eight rows
       allocated ahead, or on a finished walk. Slices 1 and 2 of the
       reported layer need five slots a row and read no column, so the
       allocator waited for a slot that only the window frees. The hold
       now also ends when the allocator waits for a free slot with nothing
       queued or being fetched.
     - ``left_k5_s2`` (``limits``): slices sent 400, 0, 0 and 400 vectors,
       OUTCOME 1; ``left_k7_s2``: none of 784 on any slice;
       ``left_k7_s4_d2`` passed
     - all three pass at both widths
   * - ``eng_last`` high in the first cycles of a core reset
     - ``eng_valid`` was gated with ``rst_n`` and ``eng_last`` came from the
       formatter, reset a cycle later; now gated alike.
     - a port check on all four engines in every run, and ``k1_w4``
       (``core_reset``): fails
     - passes
   * - a TAP reset in the BIST start handshake loses OUTCOME
     - The TAP took the answer as request and synchronized acknowledge,
       and ``trst_n`` cleared the request, so the short acknowledge was
       missed; ``trst_n`` also closed the run. The core now toggles
       ``bist_answer`` at each decision and holds it; the TAP takes the code
       when its three-stage copy changes outside the reset flag and the two
       cycles after it. A run is open from the synchronized rise of
       running.
     - ten starts with ``trst_n`` 50 to 110 ns after Update-DR
       (``core_reset``): 8 of 10 read 0x000000D
     - 10 of 10 read 0x0000005
   * - OUTCOME 3 after a power-up without a start
     - The synchronizers of running and of the reset flag held power-up
       values at the first ``tck`` edges after ``trst_n``. ``trst_n`` now
       clears them.
     - ``registers`` and ``tests/power_ups.py`` (40 power-ups from random
       initial values): 9 of 40 read 0x000000C
     - 40 of 40 and 200 more read 0
   * - one-slice layers below the rate method
     - A window load held its pair while its own columns waited in the
       fill queue, and full loads left no cycle for fills. A load now takes
       a column from the head of the fill queue as it is written, and the
       layer-start hold runs K segments longer.
     - the six layers of the report (``stride``, ``groups``): each misses
     - all pass at 12 columns; at 16, ``k5_s3_d2_s0`` takes 879 cycles
       against 872
   * - at 16 columns the slices fall out of step
     - Slice 0's padded first row skipped a kernel row's fetch, so its
       fetches ran ahead into bank 0 and then bank 1 beside other slices'
       reads of other words. A padded kernel row now takes its requester
       turn without a read.
     - ``workload_padded`` (``groups``) and ``ctl_k3`` held at 16 columns
       (``core_reset``): 1,160 and 1,167 cycles against 1,152 (3,949 per
       1000), ``ctl_k3`` 610 and 640 against 576
     - 1,152 on every slice, 4,000 per 1000; ``ctl_k3`` 576
   * - the flow's unconstrained-endpoint check cannot fail on a register
     - It skipped every single input pin, register data pins included; it
       now skips input ports only. Flat timing counts the registers behind
       clock gates.
     - ``constrained-faults``: the old check passed a copy of the slice's
       constraints that leaves 128 register ends untimed
     - CONSTRAINED FAIL, 128 ends; every stage of both products passes

The test of a TAP reset in a run followed by a core reset (OUTCOME 3) and
``left_k7_s4_d2`` never failed on release 1.1's RTL: the first failed on a
copy of the repaired TAP that leaves runs closed after a TAP reset, and the
second layer needs at most seven row slots. The 40 random power-ups run
outside CI and sign-off (``python3 tests/power_ups.py BINARY --runs 40``);
sign-off's bench has one power-up from zero initial values in
``registers``. Random one-slice layers were drawn outside the bench, 690 a
width over three classes: after the repair one 1x1 layer at 12 columns
takes 65 cycles against 64, and none misses at 16. ``k5_s2_g2`` at 16
columns fell from 884 to 844 per 1000 on slice 0, within its figure.

Layout
------

The repaired RTL needed three layout changes, each found in a run before
the final one. The scan stitch ended a top chain on the first stage of the
BIST result's pclk synchronizer, whose clear puts a gate ahead of it, and
sign-off's crossings check failed it; the stitch now searches two levels of
logic. Flat timing of the 12-column top missed ``scan_out[6]`` by 8.2 ps,
so both tops clock their chain-end latches one root delay earlier with a
trim buffer, as the derivative did. The 12-column top's slice 0 took a
delay buffer at 10.4 ps ahead of the farthest slice and came 11.6 ps after
it, and the target check read its registers 42.6 ps from the top's mean
(limit 40); a slice takes a buffer now only while more than 12 ps ahead,
and the check reads 26.7 ps.

.. list-table::
   :header-rows: 1

   * - level
     - outline (um)
     - synthesized cells
     - before (release 1.1 or 2.0 layout)
   * - ``im2col_slice``
     - 116.586 x 117.180 (13,662 um2)
     - 28,042
     - 114.372 x 115.020, 26,226
   * - ``im2col_top``
     - 520.290 x 230.040
     - 11,471
     - 511.272 x 230.040
   * - ``im2col_slice_16``
     - 121.446 x 122.310 (14,854 um2)
     - 30,998
     - 119.394 x 120.150
   * - ``im2col_top_16``
     - 539.730 x 230.040
     - 11,417
     - 531.522 x 230.040

The slice's outline, derived at 52% utilization, is above the die-area
goal of 13,260 um2 set from the frozen RTL; the goal stands in
``signoff/pending`` with its figure.

Sign-off
--------

Whole runs with ``--record`` at commit 7b5dfcc, slice first. The
12-column slice ran twice: its first run failed ``faults``, because the
keep-out fault's clean copy ran the target check on a top whose slice 0
lay 42.6 ps from the top's mean; with the top's clock chain repaired the
second run (below) passed it.

::

   SIGNOFF OPEN im2col_slice (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, levels, record
   SIGNOFF FAIL im2col_top (not signed off): 28 passed; failed: ir, electrical; open: levels; not applicable: frozen, antenna, record
   SIGNOFF OPEN im2col_slice_16 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, levels, goals, record
   SIGNOFF FAIL im2col_top_16 (not signed off): 24 passed; failed: clocks, faults; open: bench, coverage, mutants, gatesim, levels; not applicable: frozen, antenna, record

Lines of the failing checks::

   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 2.5976 % (at most 2.1), 18.2 mV at u_slice3 (443.478, 77.128)
           fail drop/VSS: 2.4053 % (at most 2.1), 16.8 mV at u_slice3 (443.19, 77.067)
   FAIL  electrical   21 of 25 items passed
           fail slew/func/SS: 29 pins over; worst u_bank_arbiter.gen_queue[2].u_queue.gen_entry[20].stored[8]$_DFF_P_/SE 0.3207 ns (at most 0.32)
   FAIL  clocks       37 of 41 items passed            (im2col_top_16)
           fail slew/func/TT: 75.349 ps (at most 60), u_read_crossbar.crossbar_valid[1]$_SDFF_PP0_/CLK; 1 of 3368 pins over
   ERROR faults       4 of 5 items passed              (im2col_top_16)
           error missing_bump: patch exited with 1: 1 out of 1 hunk FAILED

.. list-table::
   :header-rows: 1

   * - figure
     - ``im2col_slice``
     - ``im2col_top``
     - ``im2col_slice_16``
     - ``im2col_top_16``
   * - setup slack (ps)
     - +36.5
     - +38.2
     - +14.3
     - +49.5
   * - hold slack (ps)
     - +4.5
     - +4.6
     - +2.6
     - +2.9
   * - power (mW)
     - 36.4
     - 225.5
     - 37.7
     - 233.3
   * - IR drop, VDD (%)
     - 0.208
     - 2.598
     - 0.208
     - 2.040

The top's drop at 12 columns rose from release 1.1's 2.09% because the
repaired slices widen the top from 511.272 to 520.290 um while its grid
keeps 20 bumps a rail and the 12.5 um strap pitch; the worst point lies at
the east slice, past the last bump column. The derivative's grid (10 um
pitch, 22 bumps a rail) would be the next run. The electrical and clock
slew misses are one branch each and were not repaired by an ECO.

Own checks on these layouts (``make target-check bump-check flat-timing
scan-shift-final scan-shift-final-top chain-map-check bist-svf reset-gate
ir-sum``, and with ``COLUMNS=16``): all pass but ``ir-sum`` at 12 columns,
3.507% on VDD at 1.25 times against 3%; the derivative's is 2.810%. Flat
timing: worst setup +9.0 ps (12) and +13.4 ps (16) at ``scan_out``, worst
hold +4.7 and +3.3 ps; every register behind a clock gate is timed in
every mode (27,998 and 32,094 in shift). Not run: release runs, DRC
seeds beyond the default draws, shift and capture power.

CI from a clean clone with an empty ``HOME``: 19 passed, 0 failed, 10
minutes, at 69cb71c and again at 0bb574b.

Second layout
-------------

The first whole runs left three layout misses and one rate miss, and each
was mended at its cause before the layouts were made again from commit
44b5117.

The top's IR drop came from its bump array. Ten columns from 25 um left
the east slice of the 520 um top beyond the last column of bumps. The
array now fills the die, centred, with as many 50 um columns and rows as
hold a whole pad (11 x 5, 28 VDD and 27 VSS bumps at both widths), and the
M8 and M9 pairs are centred under it. With pairs every 12.5 um the
12-column top still dropped 2.150% on VDD at u_slice3, while the derivative
with pairs every 10 um dropped 1.36%, so both now use 10 um.

The scan-enable slew miss (0.3207 ns against 0.32) was a branch that repair
on global routes had left at the limit; the top now repairs slew and
capacitance 10% under the limits there. The derivative's clock slew miss
did not recur on the new placement.

The new placement moved the top's scan_out paths. The chain-end latches
must open early enough for scan_out's budget, which counts from the
registers' mean, and no more than 50 ps ahead of the port registers' mean,
and at the top these bounds lie 5 to 15 ps apart. The tree's estimate of
the latches' own chain missed the routed arrival by up to 73 ps (scan_out
5 ps short at 12 columns, the latches 67 ps ahead of the port registers at
16). A new ECO step (``flow/common/latch_balance.tcl``) sizes each latch's
own clock buffers on the extracted wires and adds one where a latch stays
too early. The same placement left the 12-column slices' registers 44.7 ps
behind the top's mean against the 40 ps target, because the routed tree
came out 16 ps faster than its estimate; the tree's root delay now stops
within 4 ps of its target.

``k5_s3_d2_s0`` at 16 columns lost its cycles at the group change: group
1's rows 3 and 4 are claimed only in group 0's last block, and the
requester waited for all five slots before its first read. It now fetches
the rows already placed while the allocator waits (two register bits).

.. list-table::
   :header-rows: 1

   * - item
     - first layout (7b5dfcc)
     - second layout (0cca9c4)
   * - top IR drop, VDD, 12 columns
     - 2.598% at u_slice3
     - 1.559% at u_slice3 (whole run below)
   * - top IR drop, VDD, 16 columns
     - 2.040%
     - 1.336% (whole run below)
   * - scan-enable slew, 12-column top
     - 0.3207 ns on 29 pins
     - under the limit
   * - clock pin slew, 16-column top
     - 75.3 ps at one pin
     - under the limit
   * - slices' registers from the top's mean
     - 26.7 ps (12), 35.5 ps (16)
     - 35.9 ps (12), 33.1 ps (16)
   * - chain-end latches, ECO sizing (flow, slow corner)
     - none
     - 12: at 287 to 293 ps, port mean 339.4, scan_out +3.9 ps;
       16: port mean 355.7, scan_out +0.8 ps
   * - ``k5_s3_d2_s0`` at 16 columns
     - 879 cycles against 872
     - 822 (RTL and both netlists)
   * - outline, 12-column slice and top
     - 116.586 x 117.180, 520.290 x 230.040 um
     - 116.532 x 117.450, 519.912 x 230.040 um
   * - outline, 16-column slice and top
     - 121.446 x 122.310, 539.730 x 230.040 um
     - 121.608 x 122.310, 540.216 x 230.040 um

Whole runs of the second layout
-------------------------------

The layouts of 0cca9c4 were built again on a new machine with ``make route
handoff`` at both widths (``THREADS=4``), and every committed view (LEF,
Liberty at three corners, the flat SDC of each mode, pin and bump maps) came
out unchanged. Before the runs the testbench gained ``k7_s3_d2_s0`` at 16
columns (commit 09dc3e2): the derivative slice's draw had left five
survivors, 83.3% against 85%. Simulating each survivor on random and
chosen layers showed that the slot tag survivor (slot 3's last use written
to slot 7) keeps slot 3 until its stale count comes round, which costs
cycles only where the slots run short. In a 7x7 layer at stride 3 and
dilation 2 on slice 0 each later output row of a row class claims three new
rows while seven are live; the mutant took 3,952 cycles for slice 0's 3,920
vectors against the figure's 3,934 (992 per 1000 against 996), and the
RTL as it is gives 998 per 1000. The other
four survivors are listed in the README with the reason each stays.

Whole runs with ``--record`` at commit 09dc3e2, both slices side by side and
then both tops, each with ``-j 4``::

   SIGNOFF OPEN im2col_slice (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS im2col_slice_16: 29 passed; not applicable: frozen, antenna, levels, goals, record
   SIGNOFF OPEN im2col_top (not signed off): 30 passed; open: levels; not applicable: frozen, antenna, record
   SIGNOFF PASS im2col_top_16: 31 passed; not applicable: frozen, antenna, record

The 12-column top's open item::

   OPEN  levels       0 of 1 items passed, 0 s
           fail im2col_slice: build/signoff/im2col_slice/report.json says OPEN [open: listed at the block's level]

.. list-table::
   :header-rows: 1

   * - figure
     - ``im2col_slice``
     - ``im2col_top``
     - ``im2col_slice_16``
     - ``im2col_top_16``
   * - setup, SS
     - +12.6 ps
     - +37.4 ps
     - +17.4 ps
     - +23.1 ps
   * - hold, FF
     - +0.2 ps
     - +4.4 ps
     - +3.9 ps
     - +4.4 ps
   * - power at the workload's peak window
     - 36.44 mW
     - 224.6 mW
     - 37.86 mW
     - 231.8 mW
   * - IR drop, worse rail
     - 0.208%
     - 1.559%
     - 0.209%
     - 1.342%
   * - mutants, all and control
     - 86.7%, 95%
     - 93.3%, 80%
     - 86.7%, 95%
     - 93.3%, 80%
   * - DRC windows drawn
     - 36 of 144
     - 250 of 1,248
     - 36 of 169
     - 264 of 1,320

``make ir-sum``: 1.767% on VDD at the workload's power and 2.209% at 1.25
times at 12 columns, 1.545% and 1.931% at 16 (VSS 1.550% and 1.938%). The
project's own checks (``make target-check bump-check flat-timing
scan-shift-final scan-shift-final-top chain-map-check bist-svf
reset-gate``, and with ``COLUMNS=16``) all passed on the same builds; flat
timing's worst setup is +3.5 ps (12, ``scan_out[2]``) and +3.9 ps (16,
``scan_out[3]``), its worst hold +4.4 and +4.1 ps. The capture pattern
shifting at 100 MHz was run once more on the 12-column slice and refused as
before (``runs/test-mode-power.rst``). CI from a clean clone of 09dc3e2 with
an empty ``HOME``: 19 passed, 0 failed, in 22 minutes while both slices'
whole runs shared the machine. Not run: release runs, DRC seeds beyond the
default draws, shift, capture and mbist power of these layouts.
