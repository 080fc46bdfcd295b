Design repairs of release 1.4
=============================

Strided layers of release 1.3 that ran below the rate method when the top
was simulated at its ports from power-up, each layer alone after power-up,
with BASE 0, a row pitch of ``in_width`` and a group pitch of ``in_width``
times ceil(``in_height`` / 8) modulo 256. Each layer is a case of run
``stride`` (task ``test_one_run``), held to its figure. Seven of the ten
now meet it; three at 16 columns still miss. Both levels of both products
were laid out again from the repaired sources.

Causes and repairs
------------------

.. list-table::
   :header-rows: 1

   * - layers
     - cause
     - repair
   * - 16 columns: 4x4 s 3, 3x3 s 2 with 14 columns of left padding, 3x3
       s 2 d 3, 4x4 s 2
     - Each residue's pass ran to the end of the block's segment, so a
       column that only a later kernel column reads (63 in 4x4 s 2, 48 in
       4x4 s 3, 50 in the left-padded layer), or one that only the next
       block reads (34 in 3x3 s 2 d 3), was queued ahead of the next
       residue's columns. With both pairs taken by full loads, the next
       tap's word then waited one cycle behind it at the head of its fill
       queue. Release 1.2 fetched in ascending order and never queued such
       a column ahead.
     - Where several residues are used and K is at most 4, a residue's pass
       ends at the last column that its first kernel column reads in the
       block, and a second round of tail passes, in the same residue order,
       fetches the rest up to the last column that its second kernel column
       reads. Later columns go to the next block, and the first part of a
       split block takes no tail (commit 9c9e760). Larger kernels keep one
       round: with three kernel columns on a residue two rounds no longer
       follow the kernel columns, and ``k7_s3_d2_s0`` took 3,923 cycles
       against 3,920 with them.
   * - 12 columns: 3x3 s 3 with 13 columns of left padding, R 7, and the
       same with two groups, R 1
     - Release 1.3 also split the layer's first fetched row, and the
       layer-start hold counts only the first part of its first kernel
       row, 12 columns against 23 in release 1.2. The reads had 33 cycles
       less lead, the first row's second block ran short of credits while
       full loads held the pairs, and its last tap was one cycle late.
     - The layer's first output row that has a fetch is fetched in one
       part, since it has no previous row whose short block the split
       could use, and the hold is as in release 1.2 (commit 013907b). The
       first vector comes later, which the rates do not count.
   * - both widths: 5x5 s 4, R 3, ten groups, top padding 15, slice 1
     - ``several_runs`` was ``out_height > run_rows``, so every padded
       kernel row cost slice 1 a requester turn as long as a fetch,
       although slice 0's output rows lie wholly in the top padding and
       only slice 1 reads the input. The lead from the layer start ran out
       after the eighth group.
     - ``layer_setup`` works out the first output row that reads the input
       and the first row of the next run after it, and padded rows take
       turns only where that row exists and reads the input (commit
       c7440b9).

Slice cycles from the first vector to the last, both counted, simulated
outside sign-off (``FIGURE`` and ``ERROR`` lines of run stride, and single
case runs), against the method's figure:

.. list-table::
   :header-rows: 1

   * - case
     - columns
     - release 1.3 (c2b2490)
     - release 1.4
     - method
   * - ``k4_s3_g3_s0`` (4x4, s 3, R 3, 3 groups, 64x10, padding 2/0/0/1)
     - 16
     - 2,306
     - 2,304
     - 2,304
   * - ``k3_s2_l14_s0`` (3x3, s 2, R 3, 54x7, padding 0/0/14/1)
     - 16
     - 649
     - 648
     - 648
   * - ``k3_s2_d3_w42_s0`` (3x3, s 2, d 3, R 7, 42x14, padding 2/2/1/2)
     - 16
     - 868
     - 864
     - 864
   * - ``k4_s2_s0`` (4x4, s 2, R 5, 64x8, padding 0/1/1/3)
     - 16
     - 1,156
     - 1,152
     - 1,155
   * - ``k3_s3_l13_s0`` (3x3, s 3, R 7, 64x19, padding 0/0/13/0)
     - 12
     - 1,297
     - 1,296
     - 1,296
   * - ``k3_s3_g2_l13_s0`` (3x3, s 3, R 1, 2 groups, 64x5, padding
       0/0/13/1)
     - 12
     - 433
     - 432
     - 432
   * - ``k5_s4_g10_top`` (5x5, s 4, R 3, 10 groups, 48x4, padding
       15/0/0/0), slice 1
     - 12 and 16
     - 2,028
     - 2,000
     - 2,000
   * - ``k4_s4_g2_s0`` (4x4, s 4, R 7, 2 groups, 64x15, padding 2/0/3/2)
     - 16
     - 2,057
     - 2,054
     - 2,048
   * - ``k3_s3_g5_s0`` (3x3, s 3, R 7, 5 groups, 53x18, padding 4/1/0/0)
     - 16
     - 5,095
     - 5,086
     - 5,040
   * - ``k7_s3_g6_s0`` (7x7, s 3, R 3, 6 groups, 64x7, padding 0/2/2/5)
     - 16
     - 4,740
     - 4,740
     - 4,714

No other case took more cycles. Cases that gained: ``k2_s2_g3`` at 12
columns (944 to 1,000 vectors per 1000 cycles, a bank-conflict case whose
rate is printed), ``k3_s3_d4_s0`` (928 to 941 at 12 columns, 904 to 919 at
16), ``k3_s3_s0`` (864 to 898) and ``k4_s3_d2_s0`` (986 to 1,000), both at
16. Every run of the bench ends ``BENCH PASS`` in the simulator at both
widths except ``stride`` at 16 columns, which holds the three misses, and
``core_reset``, which stops at the simulator's watchdog on release 1.3's
RTL as well (sign-off's bench passes it). ``tests/one_run_rates.py`` drew
200 random one-run layers a width on the final RTL (seeds 41 and 42): 200
of 200 met the method at both widths, with none left unrun.

Layers still below the method
-----------------------------

The three 16-column misses were traced cycle by cycle. None is shown to be
beyond the Specification's limits, so the method stands for them.

* ``k4_s4_g2_s0`` stalls 3 cycles at the first tap of block 0 in rows 3 of
  group 0 and 2 and 3 of group 1. The first part of a split block takes
  eight columns a residue from the residue's first column in the row, not
  from window position 0, so with three columns of left padding it takes
  12 more words a row, to be read in the previous row's short block,
  where no read cycle is spare. The credits then run out at the boundary
  of blocks 0 and 1, and the streamed words of the next first tap come 3
  cycles late. A requester whose first part ends at window position
  W − 9 counted from position 0 met 2,048 cycles, but took
  ``k3_s2_l14_s0`` from 648 to 658, because nearly all of that layer's
  first block then streams at one word a cycle; it was not kept. A count
  of the row period (256 reads in 256 cycles: 116 streamed words, 128 of
  the first part and 12 of block 1, and block 0's 244 loads with 12 fills
  in its 256 pair cycles) shows the figure fits with no cycle to spare.
* ``k3_s3_g5_s0`` stalls 2 and 9 cycles at the first tap of block 0 of
  rows 5 and 6 of every group. A full row reads 3 x 51 = 153 words against
  144 cycles, and only the group's average, with row 0 wholly in the
  padding and row 1 reading two rows, brings F to 124. The lead that rows
  0 and 1 leave is capped by the free slots at about 33 words, against
  5 x 9 = 45 over rows 2 to 6 (an estimate from the trace).
* ``k7_s3_g6_s0`` stalls 9 cycles at kernel row 6, kernel column 2 of
  block 0 of the first row of groups 2 to 5. One slot is free, so the next
  group's kernel rows are claimed one every 56 cycles as the last block
  releases them, and about 426 words must be read in that 392-cycle block.
  The next group's kernel row 6 starts about 4 cycles before its block 0
  and then streams at one word a cycle where the loads take two.

Mutants
-------

The slice's mutant check on the repaired RTL (``signoff run
signoff/im2col_slice.toml --only mutants``, at c40f877) caught 24 of 30.
Case ``k2_s4_p10`` (2x2, s 4, R 1, 27x13, padding 10/7/2/1), held to an
aligned start, catches the new survivor in ``layer_setup``; the check then
caught 25 of 30 (83.3%, against at least 85). The two survivors in the
requester's tail logic change no output by the argument of
``runs/mutants.rst``; sign-off's proof and the project's own miter gave no
answer on them. For ``aligned`` inverted, 44 layers at 12 columns with
dilation 2 and stride 4 (3x3 to 7x7, R 3 to 7, 2 to 16 groups, top padding
4 to 15) were simulated on the RTL and on a hand-made copy of the mutant,
and none told them apart. The check stays a pending row.

Layouts
-------

The slice's standard cells grow from 5,800.6 to 5,928.1 um2 at scan-flop
size, so its derived outline is 119.772 x 120.420 um (14,423 um2, over the
goal's 14,320) at 12 columns and 125.280 x 125.820 um at 16, and the tops
are 532.872 and 554.904 um wide. The bump array, centred on the die, moves
with it. The flow's ECO balanced the chain-end latches of every level,
and at both tops repaired shift-mode hold (41 and 66 ends, worst −2.8 and
−7.6 ps, with 42 and 73 cells). Its worst setup slack after the ECO was
+8.1 ps (slice), +4.6 ps (slice, 16 columns), +0.2 ps (top) and +9.6 ps
(top, 16 columns).

Sign-off
--------

Whole runs with ``--record`` (``runs/signoff.csv``). The first runs of the
slices (472bebe) failed the target check's fault case, whose clean run
reads the top's layout too: the top's slice 0 lagged the top's register
mean by 41.1 ps at 12 columns and 47.2 ps at 16, against 40::

   FAIL block_clocks: slice registers at most 41.1 ps from the top's register mean (at most 40); u_slice0 registers +41.1 ps from the top's mean at slow

The top's tree counted its registers' target from the earliest slice, and
slice 0, which a delay buffer had put 6 to 13 ps after the others, then lay
far behind. The tree now holds the top's mean no more than 22 ps ahead of
the latest slice (fafa002), and the lag fell to 23.5 and 25.1 ps. The
12-column top's next run then failed port skew::

   fail port_skew/func/SS/clk: 0.06275 ns (at most 0.05), scan_lockup_0_1/CLK at 0.2911, mean 0.3539; 8 of 299 port registers over

The ECO read the port registers' mean 24 ps later than sign-off (378.0
against 353.9 ps), as it did at 16 columns, and held the latches to 50 ps
of its own mean. The tops' ECO keeps 64 ps at both widths now (562412c);
the next run read 46.1 ps.

.. list-table::
   :header-rows: 1

   * - level
     - commit
     - verdict
     - setup, hold (ps)
     - power, IR drop
   * - ``im2col_slice``
     - fc106de
     - OPEN: mutants (25 of 30), goals (die area)
     - +15.8, +4.0
     - 37.1 mW, 0.212%
   * - ``im2col_slice_16``
     - 562412c
     - OPEN: bench, coverage, mutants, gatesim (rate misses)
     - +27.4, +4.1
     - 38.2 mW, 0.226%
   * - ``im2col_top``
     - 562412c
     - FAIL: mutants (25 of 30, pending row added in fc106de); open: levels
     - +48.9, +4.1
     - 228.2 mW, 1.173% (VSS)
   * - ``im2col_top_16``
     - fafa002
     - OPEN: bench, coverage, mutants, gatesim, levels
     - +35.6, +4.1
     - 233.4 mW, 1.339% (VSS)

The top's mutant check caught 25 of 30. Its survivors are bit 4 of a
slice's ``block_top`` stuck at 1, bit 3 of the requester's
``segment_next_residue`` inverted, the stride-3 column class in
``order_reach`` stuck, the APB reset synchronizer's bypass input inverted
and the TAP's running synchronizer never reset. No test was written for
them in this release. The summed IR drop at 1.25 times the workload's power
is 1.731% (12 columns) and 1.935% (16). Flat timing passes every mode at
both widths (worst setup +6.1 and +7.0 ps at ``scan_out``, hold +4.2 and
+4.4 ps), and the scan shift, BIST, reset, chain-map and bump checks pass on
both products' netlists.

Not run: a ``--release`` run, the capture pattern shifting at 100 MHz
(signoff is still 1.6d, which refused it on release 1.3), and a whole run
of the 12-column top after the pending row of its mutant check.
