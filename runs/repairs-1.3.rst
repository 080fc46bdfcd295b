Design repairs of release 1.3
=============================

Two faults of release 1.2 found by simulating the top at its ports from
power-up, repaired in the RTL of both products, each with a test of the
project's own testbench that fails on release 1.2's RTL and passes on the
repaired one. Both levels of both products were laid out again from the
repaired sources.

Repairs and their tests
-----------------------

.. list-table::
   :header-rows: 1

   * - fault
     - cause and repair
     - test (run), release 1.2 RTL
     - repaired RTL
   * - a core reset while ``trst_n`` is low is never seen by the TAP
     - ``trst_n`` cleared the synchronizer of the core's reset flag, so a
       flag that rose and fell during a TAP reset gave no rise, and
       OUTCOME, which has no reset, kept the last answer. The synchronizer
       has no reset now. A first repair left the flag's history cleared by
       ``trst_n``, and a 3 ns core reset 30 ns into a TAP reset, seen at one
       ``tck`` edge, still read 0x0000004, because the answer toggle's
       return to 0 came one cycle after the flag and was taken as an
       answer. The history that guards the answer now keeps running, and
       only the flag's last value for the rise is cleared.
     - five timings of a core reset inside a TAP reset and one release of
       all three resets with ``trst_n`` after the flag (``other_resets``):
       all six read 0x0000004; ``power_up_late`` from random initial values
       (``tests/power_ups.py``, 40 power-ups): 27 read 0x4, 0x8 or 0xC
     - all six read 0; 40 of 40 power-ups read 0
   * - one-run layers below the rate method
     - In rows with a full first block and a short last block the next
       row's words were fetched in ascending column order while the full
       block's loads held both line-buffer pairs, so each word cost a pair
       cycle there. The requester now fetches a block's columns residue by
       residue in the order of its window loads, so that a late word is at
       the head of its fill queue when its load comes, and where several
       residues are used and K is at most 4 the heavy first block is
       fetched in two parts, the last eight window positions streaming to
       their loads. Each slot keeps a fill position a pair and column class.
       Three one-cycle losses were mended as well: the layer's second tap
       now loads in the cycle before the layer-start hold ends, every
       residue starts at its first used column at both widths, and a row
       ends with the last block that reads a column of it.
     - twelve one-run cases (``stride``): eight miss at 12 columns and eight
       at 16 (table below)
     - every case meets its figure at both widths

Slice 0's rate in the one-run cases, vectors per 1000 cycles from its first
vector to its last, on release 1.2's RTL and on the repaired RTL (the
testbench's ``FIGURE`` lines, simulated outside sign-off), against the
figure of the rate method (the case's cycle limit):

.. list-table::
   :header-rows: 1

   * - case
     - 12 columns: figure, release 1.2, repaired
     - 16 columns: figure, release 1.2, repaired
   * - ``k3_s3_g10_s0`` (3x3, s 3, R 5, 10 groups, 46x15)
     - 997, 964, 1000
     - 510, 518, 530
   * - ``k4_s4_d3_s0`` (4x4, s 4, d 3, R 7, 2 groups, 39x37)
     - 901, 878, 955
     - 901, 878, 955
   * - ``k4_s4_g13_s0`` (4x4, s 4, R 1, 13 groups, 64x7)
     - 957, 938, 1000
     - 944, 823, 1000
   * - ``k3_s4_g11_s0`` (3x3, s 4, R 5, 11 groups, 64x20)
     - 967, 957, 1000
     - 964, 852, 995
   * - ``k1_s3_g16_s0`` (1x1, s 3, R 5, 16 groups, 64x15)
     - 744, 736, 771
     - 744, 773, 773
   * - ``k1_g14_s0`` (1x1, R 5, 14 groups, 15x5, left padding 10)
     - 1000, 999, 1000
     - 800, 1000, 1000
   * - ``k1_w18_s0`` (1x1, R 1, 2 groups, 18x1, padding 10 each side)
     - 1000, 985, 1000
     - 857, 980, 1000
   * - ``k3_s3_d4_s0`` (3x3, s 3, d 4, R 7, 3 groups, 64x25)
     - 884, 859, 928
     - 884, 808, 904
   * - ``k4_s4_d3_r3_s0`` (4x4, s 4, d 3, R 3, 2 groups, 64x17)
     - 964, 988, 1000
     - 946, 906, 1000
   * - ``k4_s3_d2_s0`` (4x4, s 3, d 2, R 7, 2 groups, 58x21)
     - 991, 1000, 1000
     - 978, 941, 986
   * - ``k1_s4_g16_s0`` (1x1, s 4, R 3, 16 groups, 64x12)
     - 969, 1000, 1000
     - 969, 967, 1000
   * - ``k7_s2_g3_s0`` (7x7, s 2, R 3, 3 groups, 51x6), 16 columns only
     -
     - 1000 (7,056 cycles), 1000 (7,057 cycles), 1000

Rounded rates hide one-cycle misses: ``k1_g14_s0`` took 1,681 cycles
against 1,680 at 12 columns and ``k7_s2_g3_s0`` 7,057 against 7,056 at 16.
The method's figure changed for one case of the earlier tables, because a
pass below the input now takes V cycles: ``rand_11`` at 16 columns, 227 to
231 cycles on slice 0.

``tests/one_run_rates.py`` drew 400 random one-run layers at 12 columns on
the repaired RTL (seed 11): 397 met the method and none missed; three were
not run, because they reached the script's 600 s limit on a machine that
two sign-off runs and two layouts shared. The draws of the repairs' own
work found two layers at 16 columns that miss, and the search for mutant
tests found two layers of padded top rows at stride 4. Their streams were
traced cycle by cycle on the repaired RTL (slice 0's or slice 1's idle
cycles located by pass, tap and fill queue). None is repaired, and no test
of the bench holds them, since a failing case would fail the bench:

.. list-table::
   :header-rows: 1

   * - layer
     - measured, method
     - cause found in the trace
   * - 16 columns, 3x3, s 2, 54x7, padding 14 left and 1 right, R 3
     - 649, 648 (653 on an earlier state of the repairs)
     - The requester sends each residue's columns up to the block's last
       column over all taps before the next residue's. A column that only
       the last kernel column reads (column 50 of block 1, kernel row 2)
       is then at the head of pair B's fill queue when the tap before it
       needs column 19. With both pairs loading in every cycle, a late word
       reaches a load only from the head of its queue, so the load waits
       one cycle.
   * - 16 columns, 4x4, s 2, d 3, R 7, six groups, 52x17
     - 7,692, 7,680
     - The same ordering: in the second part of block 0's kernel row 3 the
       heads of the queues are columns 32 and 34 (residue 0, read only by
       the third kernel column) while the second kernel column waits for
       23 and 19; column 38, which block 0 never reads, is fetched because
       residue 0 runs to the block's last column. Two cycles in each group.
   * - 16 columns, 5x5, s 4, R 3, 56x14, four groups, top padding 6
     - 2,778, 2,692 (slice 0)
     - A bank conflict, so the rate method does not hold it: slice 1's run
       reads input rows 6 to 10 in banks 6, 7, 0, 1 and 2, which slice 0
       reads too. Slice 0's reads waited 152 cycles at the head of its
       queue and slice 1's 161. With slice 1's requests held off, slice 0
       took 2,667 cycles, within its figure.
   * - 12 columns, 5x5, s 4, R 3, 48x4, ten groups, top padding 15
     - 2,028, 2,000 (slice 1)
     - No conflict (slice 0 reads no row, slice 1's reads never waited).
       The layer has more output rows than R, so every kernel row in the
       padding costs the requester a turn as long as a fetch (45 cycles):
       three padded and two real rows take 225 cycles a group for a pass
       of 200 vectors, and the lead from the layer start runs out after
       the eighth group. The padded turns keep the slices in step, which
       a layer whose input rows one run alone reads does not need.

Both repairs would touch only the requester: a residue's main pass would
end at the last column its first kernel column reads, with the rest in a
second round of passes, and padded turns would be left out when the
layer's input rows fall in one run.

Tests for surviving mutants
---------------------------

The mutation check's draw of the repaired 12-column slice left seven
survivors. Four new cases catch four of them, each passing on the real
RTL: ``k7_s3_d2_s0``, now at both widths, fails with data errors when a
slot's last use is written to another slot; ``k5_s3_tail_s0`` (5x5, s 3, a
last block that only the third residue reads) hangs at 216 of 400 vectors
when the requester's test for a further block is stuck at 0;
``k5_s4_g3_top`` (5x5, s 4, three groups, top padding 6) takes 1,998 cycles
against 1,865 when bit 2 of the walk row is stuck at 0 in ``follows``; and
``k3_s4_d2_top`` (3x3, s 4, d 2, ten groups, top padding 7) takes 2,552
against 2,490 at 16 columns when ``aligned`` is inverted. At 12 columns
that mutant only changes requester turns that the requester's lead hides.

Three survivors were taken to change no output, by reading the RTL and by
simulating them, not by a proof: ``residue_used`` forced to 1 for a residue
that no kernel column reaches (its bounds are never read, because the
requester visits only the residues of ``pass_residue``); the fill position
of pair A for slot 5 that a core reset fails to clear (every slot's tag is
invalid after the reset, and a claim clears its positions before any load
or word can reach them); and the pending mask of ``window_load`` also
copied into its second entry when the queue empties (that entry is written
again before any read uses it).

Layout
------

Both levels of both products were laid out again from the repaired
sources. The outlines follow the synthesized slice at 52% utilization:

.. list-table::
   :header-rows: 1

   * - level
     - outline (um)
     - synthesized cells
     - release 1.2
   * - ``im2col_slice``
     - 118.800 x 119.340 (14,178 um2)
     - 30,462 (10,150 registers)
     - 116.532 x 117.450, 28,043
   * - ``im2col_top``
     - 528.984 x 230.040
     - 11,471
     - 519.912 x 230.040
   * - ``im2col_slice_16``
     - 123.876 x 124.470 (15,419 um2)
     - 33,299
     - 121.608 x 122.310
   * - ``im2col_top_16``
     - 549.288 x 230.040
     - 11,465
     - 540.216 x 230.040

The first layout of the repaired RTL missed ``scan_out``'s budget at both
slices, by up to 13.5 ps at 12 columns and 20.8 ps at 16, from the
chain-end latches (``9_final.endpoints``)::

   scan_out[6] (output)                  751.86  765.38  -13.52 (VIOLATED)
   scan_out[2] (output)                  752.71  773.50  -20.80 (VIOLATED)

The tree placed each latch's own buffer two levels above its leaf, where
its estimate put the latches 9 to 27 ps ahead of the registers' mean; on
the extracted wires their falling edge came some 20 ps after it. The
slice's ECO now runs the latch step that the top already had: it sizes
each latch's own buffers on the extracted wires, and feeds a latch that
stays late from the input of the clock buffer (or gate) above them, at most
twice, with the nets it left and joined routed again. Sign-off then read
two latches of each slice 52.8 and 55.1 ps ahead of the port registers'
mean, over the port skew limit of 50 ps, where the ECO's estimate had
42.6 ps, so the slice's ECO keeps its latches within 38 ps. Hold repair on
the extracted wires had left the 16-column slice at +0.1 ps, so the
slice's ECO repairs hold to 3 ps.

.. list-table::
   :header-rows: 1

   * - level, flow's final timing (ps)
     - first layout
     - latches balanced
     - within 38 ps
   * - ``im2col_slice`` setup SS, hold FF
     - -13.5, +3.7
     - +12.6, +3.7
     - +7.1, +3.7
   * - ``im2col_slice_16`` setup SS, hold FF
     - -20.8, +4.3
     - +10.1, +3.2
     - +14.9, +3.2
   * - ``im2col_top`` setup SS, hold FF
     - not laid out
     - +2.5, +4.8
     - +2.2, +4.6
   * - ``im2col_top_16`` setup SS, hold FF
     - not laid out
     - not laid out
     - +14.2, +6.1

The first whole run of the 16-column top (at edeed73) failed ``clocks`` on
port skew: sign-off read the chain-end latch ``scan_lockup_1_1`` at 300.6 ps
against a port-register mean of 353.8 ps, 53.2 ps, over the limit of 50 ps,
in func, capture and mbist. The ECO had read the same mean at 382.0 ps and
the latch at 309.4 ps, so it found the latches 72.6 ps early and no room on
``scan_out`` to clock them later (its own estimate of that slack was 18.6
ps, sign-off's 59.1 ps). The top's ECO at 16 columns now keeps the latches
within 64 ps of its own mean. Relaid from the ECO stage at bf28dfd, it
added a late clock buffer to each latch and put them at 322 to 325 ps in
its own terms; the flow's final timing is +4.7 ps setup and +6.1 ps hold.
The slice and the 12-column top are unchanged.

Sign-off
--------

Whole runs with ``--record``, one level at a time or two at most on 15
cores, the slices before the tops:

.. list-table::
   :header-rows: 1

   * - level, commit
     - verdict
     - setup, hold (ps)
     - power, IR drop
     - mutants (all, control)
   * - ``im2col_slice``, c285472
     - OPEN on the die-area goal (pending row)
     - +23.3, +3.3
     - 36.8 mW, 0.208%
     - 86.7%, 95%
   * - ``im2col_slice_16``, 706ce66
     - PASS
     - +27.8, +2.3
     - 38.1 mW, 0.208%
     - 93.3%, 100%
   * - ``im2col_top``, edeed73
     - OPEN on ``levels`` alone
     - +15.6, +2.2
     - 227.1 mW, 1.362% (VSS)
     - 86.7%, 85%
   * - ``im2col_top_16``, edeed73
     - FAIL on port skew (above)
     - not recorded here
     - not recorded here
     - not recorded here
   * - ``im2col_top_16``, bf28dfd
     - FAIL on ``faults`` alone (below)
     - +43.3, +5.2
     - 232.6 mW
     - not recorded here
   * - ``im2col_top_16``, abd7607
     - PASS (31 passed)
     - +43.3, +5.2
     - 232.6 mW, 1.403% (VSS)
     - 86.7%, 85%

An earlier run of ``im2col_top`` (19b6866) failed ``faults`` because the
planted missing-bump patch no longer applied to the new bump sources; with
the patch written again (edeed73) all five fault cases pass. ``make
ir-sum`` on the 12-column runs: 1.962% on VSS and 1.932% on VDD at 1.25
times the workload's power, within 3%. At bf28dfd the 16-column top
failed ``faults`` in the same way: its own missing-bump patch had not been
written again. With that patch written for the new bump sources (c0fdf76,
refused by ``make COLUMNS=16 bump-check``) the run at abd7607 passed, with
the latches at most 42.3 ps ahead of the port registers' mean (0 of 299
over). ``make COLUMNS=16 ir-sum``: 2.014% on VSS and 1.947% on VDD at 1.25
times, within 3%.

The project's own checks on the relaid 16-column top (bf28dfd): target,
bump, flat timing (every mode passes, worst setup +5.1 ps at
``scan_out[0]``, worst hold +3.2 ps), scan shift through the top, chain
map, BIST SVF and reset, each also seen to fail on its planted bad input;
``make COLUMNS=16 test-handoff`` left the chain maps and the BIST fail-bit
map unchanged.

Random one-run layers
---------------------

``tests/one_run_rates.py`` ran in the simulator on release 1.3's RTL, two
processes, with a wrapper script that calls the simulator as the bench:
at 16 columns (seed 16) 299 of 300 layers met the method and one missed
(3x3, s 2, d 3, R 7, one group, 42x14, padding 2, 2, 1 and 2: 868 cycles
against 864, a stride below the kernel's reach with several residues, the
class of the first two layers above); at 12 columns (seed 12) all 300 met
it.

