The 16-column derivative
========================

These runs took the 16-column derivative of release 2.0 from its first
synthesis to its whole sign-off runs. Every layout was built with ``make
COLUMNS=16`` at four threads from the sources that ``derivative/derivative.mk``
derives, and each sign-off run is named with its folder and the commit (or
the working tree after it) that it ran on. Release 1.1's netlists and
parasitics were rebuilt after each change of a shared script and stayed equal
byte for byte to those of its release build (sha256 of ``9_final.v`` and
``9_final.spef`` of the slice, the 1.0 top and the ECO top).

First layouts
-------------

The slice synthesized to 29,177 cells (10,862 registers) against 26,239 at
12 columns. The floorplan rule gave an outline of 119.340 x 120.150 um
(aspect 1.007), and placement had +16.1 ps of setup at the slow corner. The
top's synthesis first stopped in the floorplan: release 1.1's crossing
constraint finds its flops by the output nets that the ECO's spares drive,
and synthesis names them otherwise. ``constraints/im2col_top_16.sdc`` finds
them by cell name, and the scan swap, which makes every flop anew, reads the
constraints again. The top's outline is 531.144 x 230.040 um with the same
channels (11.988, 9.936 and 11.988 um).

The first whole runs (working tree after f6b421b) passed timing, routing,
DRC on the default draw, LVS, equivalence and every layout check at both
levels. They failed three bench runs on rate checks, and the top failed
``ir``::

   FAIL  ir           1 of 2 items passed
           fail drop/VDD: 2.2066 % (at most 2.1), 15.4 mV at port_buffer_1023 (478.251, 0.54)

Power grid of the top
---------------------

The top drew 229 mW against 222.9 mW at 12 columns, over a die 20 um wider
that still holds ten bump columns, so the same 40 bumps carry more current.
Binned over 50 um squares, the VDD drop reached 2.1% to 2.2% over slice 3,
in the bank band and along the south strip, so the whole grid was short and
not one spot. The M8 and M9 straps are already at the layers' widest (2 um),
so their pitch went from 12.5 um to 10 um, a quarter more metal from the
bumps, with every pad still covering a strap of each supply. A sheet model
of the M7 to M9 mesh predicted 1.80% to 1.92% before the run.

.. list-table::
   :header-rows: 1

   * - run
     - M8 and M9 pitch
     - top power
     - VDD drop, worst place
   * - first whole run, f6b421b
     - 12.5 um
     - 229 mW
     - 2.207%, port buffer at (478.3, 0.5) on the south edge under slice 3
   * - final whole run
     - 10 um
     - 227.7 mW
     - 1.996% (14.0 mV) at the centre of the north edge (262.3, 224.6 um)

Chain-end latches of the top
----------------------------

The top's registers' mean came 10 ps earlier than at 12 columns (332 ps
against 342 ps at the clock tree), and the chain-end latches at the west
edge, fed from the end of the root's delay buffers, were clocked 52 ps ahead
of it against 69 ps. Sign-off passed, but flat timing on the hand-off SDC
missed ``scan_out`` in func, capture and mbist by 9.7 ps
(``scan_lockup_6_1/Q`` to ``scan_out[6]``). Fed one root delay earlier
(``LATCH_CLOCK_LEAD``), the latches came 59 ps ahead at sign-off, over the
port skew limit of 50 ps::

   FAIL  clocks       38 of 41 items passed
           fail port_skew/func/SS/clk: 0.058983 ns (at most 0.05), scan_lockup_5_1/CLK at 0.263, mean 0.3219

A BUFx2 trim buffer in series (``LATCH_CLOCK_TRIM``) put them 73 ps ahead
by the tree's estimate, with the flow's own check at +1.0 ps on
``scan_out`` and flat timing at +3.1 ps.

.. list-table::
   :header-rows: 1

   * - latch clock
     - estimate at the tree
     - flow check, scan_out
     - sign-off port skew
     - flat timing
   * - end of the root delay
     - 52 ps ahead
     - -12.6 ps
     - within 50 ps
     - -9.7 ps
   * - one root delay earlier
     - 91.5 ps ahead
     - +27.9 ps
     - 59.0 ps
     - pass
   * - one root delay earlier and a trim buffer
     - 73.4 ps ahead
     - +1.0 ps
     - 31.0 ps
     - flat timing at +3.1 ps

Rates
-----

Three cases missed their figures at 16 columns, and each was traced cycle
by cycle in the bench:

* ``k2_d2`` took 138 cycles against 136. A 16-column block step keeps
  x mod 8, so the two columns that each tap moves in at dilation 2 always
  fall on pair A of the line buffer, whose fills then back up. The rate
  method now adds the moved loads on the busier pair (Specification,
  section Rates), which gives 142 cycles. At 12 columns every case file is
  unchanged.
* ``ctl_k3`` took 610 and 640 cycles against 576 on slices 1 and 2. It reads
  0.67 words a vector at 16 columns (0.44 at 12), and after slice 0's
  padded first row the slices fall out of step and three of them queue for
  different words of bank 1. An arbiter that granted every head in every
  cycle, tried in simulation only, gave 1000 per 1000 on all four. It is a
  bank-conflict case at 16 columns, whose rate is printed and not held, and
  the bench's ``core_reset`` run now honours that mark as the other runs do.
* ``k1_s2`` took 135 cycles against 130. The row requester spent a cycle at
  column 0 of every row although no tap at stride 2 reads its residue. The
  derivative's patch starts each row at its first used column, which gives
  131 cycles (733 against 738 per 1000) and raises ``rand_11`` from 816 to
  840 per 1000, with no other rate changed. The cycle left is the stream's
  last full load, which holds both line-buffer pairs for eight cycles after
  its last fill, with no request or line-buffer cycle idle on the way to
  the last vector. The method has no term for it that is not fitted to this
  case, so ``k1_s2`` stays a listed miss, and with it the coverage and
  mutation checks and the gate-level runs of ``test=stride``, which need
  that run to pass (``signoff/pending``).

Whole runs with --record
------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``im2col_slice_16``
     - ``im2col_top_16``
   * - verdict
     - OPEN: bench, coverage, mutants, gatesim (25 passed)
     - OPEN: bench, coverage, mutants, gatesim, and levels for the slice's open run (26 passed)
   * - setup slack
     - +37.7 ps
     - +35.7 ps
   * - hold slack
     - +4.3 ps
     - +3.1 ps
   * - power at the workload
     - 36.8 mW
     - 227.7 mW
   * - static IR drop, VDD
     - 0.298% (worst at the north row, 87.3, 118.3 um)
     - 1.996% (14.0 mV) at the centre of the north edge (262.3, 224.6 um)
   * - port skew
     - 33.7 ps
     - 31.0 ps
   * - die area
     - 14,345 um2 (119.394 x 120.150 um)
     - 122,272 um2 (531.522 x 230.040 um)
   * - logic cells, placed cells
     - 29,161 and 35,473
     - 11,452 and 27,450; 128,096 logic cells in all levels
   * - BIST, core cycles
     - 3,960 to 4,280
     - 3,990

Both recorded runs were made on the build inputs of commit 774eaba. An
earlier run of the slice with the same figures was stopped by the kernel's
out-of-memory killer in its routing check, beside two release runs. DRC ran
the default draws only (36 of the slice's 156 windows and 260 of the
top's 1,296), with no marker outside the classes that stock blocks break too.

Not run: further DRC seeds at either level, shift and capture power of the
derivative, and coverage and mutants, which need ``test=stride`` to pass.
