Rates without allowance
=======================

From commit 9395547 the testbench holds every case with ready engines to
the figure of the rate method (Specification, section Rates of the
testbench cases), with no cycle allowed for a change of output row. On the
RTL of the freeze (commit 0798ea9, the same RTL at b3f3fbd) the bench, built
from that commit's testbench, failed these cases (vectors per 1000 cycles,
all slices, measured against the figure)::

   next_k1    744 against 750 (258 cycles for 192 vectors on every slice)
   k3_g4      slice 0's first vector in cycle 6820, slices 1 and 2 in 6822
   k5_s2_g2   969 against 983
   k5_s2_g4   893 against 912
   k2_s2_g3   869 against 1000
   tall_k1    998 against 1000 (slice 2 at 993)
   rand_00    832 against 836
   rand_10    993 against 1000 (slice 0 at 982)
   rand_11    slice 0 at 977 against 1000

and the new D6 case ``k7_g2_h13`` passed with 991 against 989, although its
slice 2 ran at 979.

Causes and fixes
----------------

The cycle traces showed no loss at each change of output row (D9). The
losses came once, near the start of a slice's stream:

* The layer-start hold ended three cycles after the first segment's
  answers. A first window load that reads the segment's last columns then
  completed after the hold, which misaligned ``k3_g4`` (D11), and a 1x1
  layer reached its first change of output row two cycles short of data.
  The hold now ends six cycles after the answers (commit f71947a).
* A slice whose first output row lies in padding ended its hold at once, and
  the first row that needs a fetch then stalled for its read latency (4 to 8
  cycles). The hold now waits for that row's segment, and ends anyway once
  the slice's rows are placed or eight are placed without a fetch (commit
  fe39abc).
* In the last block of an output row the rows of the previous output row
  were released together after its last window load, so a 5x5 or 7x7 row
  with more new rows than free slots claimed and fetched them only then
  (D6). Each kernel row's slot is now released after its last tap, which
  leaves at least 56 cycles (7x7) or 120 (5x5) for the fetch (commit
  7a6b463). The two 5x5 stride-2 cases of D17 paid this wait at each change
  of group.

The 2x2 stride-2 case ``k2_s2_g3`` is a fault of the rate method, not of the
RTL. Its slice 0 alone (``k2_s2_g3_s0``, the layer cut to one run) runs at
988. The method now counts the wait of a slice's first pass for the first
block of its later kernel rows (24 words at stride 2 against 16 vectors),
which gives 986. With all slices the layer's reads meet in shared banks and
wait up to 45 cycles, and ``rand_10``'s slice 0 waits up to 26 cycles behind
slice 2's reads in bank 3. The requirement asks for full rate only without
bank conflicts, so these two cases are printed and not held (Specification,
section Rates of the testbench cases).

Results
-------

``make bench`` at commit 8dc1eff, every run BENCH PASS:

.. list-table::
   :header-rows: 1

   * - case
     - figure
     - before
     - after
   * - ``next_k1``
     - 750
     - 744
     - 753
   * - ``k3_g4`` first vectors
     - same cycle
     - 6820, 6822, 6822
     - 6828 on all three
   * - ``tall_k1``
     - 1000
     - 998
     - 1000
   * - ``rand_00``, ``rand_11``
     - 836, 1000
     - 832, 977 (slice 0)
     - 836, 1000
   * - ``k7_g2_h13``
     - 989
     - 991 (slice 2 at 979)
     - 1000
   * - ``k5_s2_g2``, ``k5_s2_g4``
     - 983, 912
     - 969, 893
     - 997, 972
   * - ``k2_s2_g3_s0``
     - 986
     - not run
     - 988
   * - ``k2_s2_g3``, ``rand_10``
     - printed, bank conflicts
     - 869, 993
     - 874, 996
   * - ``workload``
     - 4000
     - 4000
     - 4000

The changes add about 11 flops and 50 simple gates to each slice. Synthesis
of the slice went from 26,139 to 26,239 cells (7,315.9 um2), and the top's
own logic to 11,425. The slice's outline, derived from its synthesized
netlist, grew to 114.372 x 115.020 um (13,155 um2, inside the goal of
13,000 to 13,260). At sign-off (``--only slack``, commit 7a6b463 with the
spare cells) the slice's worst internal setup path is +43.5 ps at SS
(``eng_ready`` to the formatter, +45.0 before), hold +3.2 ps at FF; its
worst setup is now the output budget of ``scan_out[5]`` from its chain-end
latch, +16.9 ps.

The sign-off command's bench, coverage and mutation checks passed at both
levels on this RTL (``--only lock,design,bench,coverage,mutants``).
