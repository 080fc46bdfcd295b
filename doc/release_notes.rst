Release notes
=============

Release 1.4
-----------

Release 1.4 repairs strided layers of release 1.3 that ran below the rate
method, in both products, and both products take the repairs in new
layouts of both levels. ID and IDCODE read as in release 1.1 (0x1C2C0101
and 0x20C2C001).

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - Where several residues are used and K is at most 4, the requester
       ends each residue's pass at the last column that its first kernel
       column reads in the block, and fetches the rest in a second round
       of tail passes.
     - A column that only a later kernel column or the next block reads was
       queued ahead of the next residue's columns, and held the next tap's
       word at the head of its fill queue while full loads took both pairs
       (one cycle a block in four 16-column layers).
   * - The layer's first output row that has a fetch is fetched in one
       part.
     - Splitting it shortened the layer-start hold to the first part of
       its first kernel row, and two 12-column layers with 13 columns of
       left padding lost a cycle.
   * - Padded kernel rows take requester turns only where the output rows
       that read the input span more than one run.
     - A layer whose input rows only slice 1 reads still paid a turn for
       every padded kernel row and fell 28 cycles behind in ten groups.
   * - The slices grow to 119.772 x 120.420 µm (12 columns) and 125.280 x
       125.820 µm (16), the tops to 532.872 and 554.904 µm, and the bump
       array, centred on the die, moves with them.
     - The outline follows the slice's cell area at 52% utilization, and
       the repairs add about 2.2% of it. A chip takes the new bump map.

Three 16-column layers still run below the method, and the sign-off of the
layouts is given in the README (Status, Open items).

Release 1.3
-----------

Release 1.3 repairs two faults of release 1.2 that a simulation of the top
at its ports from power-up found, in both products, and both products take
the repairs in new layouts of both levels. ID and IDCODE read as in release
1.1 (0x1C2C0101 and 0x20C2C001).

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - The TAP's synchronizer of the core's reset flag has no reset, and
       the flag's history that guards the answer toggle keeps running
       through a TAP reset.
     - A core reset while ``trst_n`` was low was never seen by the TAP, so
       OUTCOME kept the last answer (0x0000004 after a finished run), and a
       power-up that released ``trst_n`` after the flag had fallen left
       OUTCOME at its power-up value.
   * - The row requester fetches a block's columns residue by residue in
       the order of its window loads, a heavy first block of a row with a
       short last block streams its last eight window positions, each slot
       keeps a fill position a pair and column class, a row ends with the
       last block that reads a column of it, and the layer's second tap may
       load in the cycle before the layer-start hold ends.
     - One-run layers with a full first block and a short last block ran
       up to 15% below the rate method, because the next row's words were
       written while the full block's loads held both pairs, and several
       1x1 and strided layers missed it by one cycle.
   * - The rate method leaves passes below the input out of the averages
       of F and L, and says which words belong to a block.
     - Runs ending in output rows wholly in the bottom padding cannot move
       their reads into those passes.
   * - The slice's ECO sizes its chain-end latches' own clock buffers on
       the extracted wires, feeds a latch that stays late from one level
       further up the tree, and keeps the latches within 38 ps of the port
       registers' mean.
     - On the repaired RTL the slices' latches were clocked late enough
       that scan_out missed its budget by up to 20.8 ps, and the first
       balancing put two of them over the port skew limit at sign-off.
   * - The 16-column top's ECO keeps its chain-end latches within 64 ps of
       its own estimate of the port registers' mean.
     - That estimate ran 28 ps later than sign-off's mean, and latches held
       within 50 ps of it stood 53.2 ps ahead of sign-off's mean, over the
       port skew limit.
   * - The slices grow to 118.800 x 119.340 µm (12 columns) and 123.876 x
       124.470 µm (16), the tops to 528.984 and 549.288 µm, and the bump
       array, centred on the die, starts at (14.5, 15.0) and (24.6,
       15.0) µm.
     - The outline follows the slice's cell area at 52% utilization, and
       the repairs add about 4.6% of it. A chip takes the new bump map.

Layers found outside the bench that still run below the rate method, and
the layouts' sign-off, are listed in the README (Status, Open items).

Release 1.2
-----------

Release 1.2 repairs faults of release 1.1 that a simulation of the top at
its ports found, in the 12-column product and in the 16-column derivative
alike, and both products take the repairs in new layouts of both levels.
Release 1.1's RTL and bench change is part of the sources, so ``make``
builds the 12-column levels from ``rtl/`` alone; ID and IDCODE read as in
release 1.1 (0x1C2C0101 and 0x20C2C001). Release 1.1's ECO stays in
``eco/``, outside the build, and runs at commit c3ded91.

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - The layer-start hold also ends when the row allocator waits for a
       free slot with nothing queued or being fetched.
     - A legal layer whose taps read rows but no column filled every slot
       without a read, and two slices never sent a vector.
   * - ``eng_last`` is gated with ``rst_n`` as ``eng_valid`` is.
     - ``eng_last`` stayed high in the first cycles of a core reset.
   * - The core answers a BIST start with a toggle that it holds, the TAP
       takes OUTCOME on its change outside the core's reset flag and for
       two ``tck`` cycles after it, an open run is one whose running flag
       the TAP has seen, and ``trst_n`` clears the TAP's synchronizers of
       running and of the reset flag.
     - A TAP reset during the start handshake lost the accepted start's
       OUTCOME, a core reset later in that run left OUTCOME at 0, and a
       power-up without a start could read OUTCOME 3.
   * - A window load takes a column at the head of its fill queue as it is
       written, and the layer-start hold lets the reads run K segments
       ahead.
     - 1x1 and strided one-slice layers ran below the rate method by up
       to 16%.
   * - A padded kernel row takes its turn of the row requester without a
       read.
     - At 16 columns slice 0's padded first row let its fetches run ahead
       into another slice's bank, and the padded workload and ``ctl_k3``
       lost rate.
   * - The flow's unconstrained-endpoint check judges register ends, and
       flat timing counts the registers behind clock gates.
     - The check passed every register end unjudged.
   * - The scan stitch keeps a flop fed from another domain through two
       levels of logic off a segment's end; the top's chain-end latches
       are clocked one root delay earlier at both products; a slice's
       clock chain takes a delay buffer only while it lies more than
       12 ps ahead of the farthest.
     - Layout of the repaired RTL: a chain ended on the BIST result's
       synchronizer, flat timing missed ``scan_out`` by 8.2 ps at 12
       columns, and a slice's registers lay 42.6 ps from the top's mean.
   * - While the row allocator waits for a free slot with no fetch
       queued, the requester fetches the kernel rows already placed.
     - At 16 columns ``k5_s3_d2_s0`` took 879 cycles against the rate
       method's 872, because a new group's last rows were read only in the
       previous output row's last block.
   * - The bump array fills the die (11 columns and 5 rows, 28 VDD and 27
       VSS bumps, centred), and M8 and M9 pairs stand every 10 µm at both
       widths, one pair centred under each row and column of bumps.
     - The repaired slices widen the top to 520 µm, past the last of the
       ten bump columns from 25 µm, and the east slice dropped 2.6% on VDD
       against the top's 2.1%. The chip's bump pattern changes with it
       (Integration notes, section Power, IR drop and bumps).
   * - The top repairs slew 10% under the limit on global routes, its
       tree's root delay comes within 4 ps of its target, and an ECO step
       sizes the clock buffers of the chain-end latches on the routed
       wires.
     - Scan-enable pins at 0.3207 ns against 0.32, slices' registers up to
       44.7 ps from the top's mean against 40, and latches that missed
       ``scan_out``'s budget or the port skew limit after routing.
   * - The testbench holds ``k7_s3_d2_s0`` at 16 columns (7x7, stride 3,
       dilation 2, one slice), a layer whose row slots run short in every
       pass.
     - No case failed when a row slot was released late, and the
       derivative slice's bench caught 25 of its 30 drawn mutants against
       the 85% bar; it now catches 26.

Release 2.0
-----------

Release 2.0 adds a second product, the subsystem at the planned width of
16 window columns, beside the 12-column product. The derivative's levels are ``im2col_slice_16`` and
``im2col_top_16``. They have release 1.1's function with 256-bit engine
ports, 32 bytes a cycle a slice and 128 bytes a cycle in all. ``make
COLUMNS=16`` builds them from release 1.1's sources with
``derivative/columns_16.patch`` applied to a copy (Specification, section
The 16-column derivative).

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - ``WINDOW_COLUMNS`` = 16; ``ID`` reads 0x1C2C0200 and the IDCODE
       0x30C2C001 (version 3); the hardened modules are named
       ``im2col_slice_16`` and ``im2col_top_16``.
     - The planned width as a product of its own, which software, the
       tester and the integrator tell apart from release 1.1 (Interface,
       section Products).
   * - The row requester starts each row at its first used column.
     - At stride 2 and more it spent a cycle at column 0 of every row,
       which no tap reads (Design review X3).
   * - The top's M8 and M9 pairs every 10 um in place of 12.5 um.
     - The wider top dropped 2.21% on VDD against its 2.1% share (X1).
   * - The top's chain-end latches are clocked one root delay earlier,
       with a small trim buffer.
     - Flat timing missed ``scan_out`` in the 1 GHz modes by 9.7 ps.
   * - The rate method counts the moved loads on the busier line-buffer
       pair.
     - Found by tracing the bench's misses cycle by cycle; every
       12-column case is unchanged (X3).
   * - Power and IR drop in mbist mode are measured, for release 1.1 and
       the derivative (``runs/mbist-power.rst``).
     - No figure for the fourth mode had been taken.

With release 1.2's repairs, ``k5_s3_d2_s0`` (5x5 kernel, stride 3,
dilation 2, one slice) takes 879 cycles against the rate method's 872, so
the derivative's ``test=stride`` run, and with it its coverage, mutation
and gate-level checks, stand in ``signoff/pending`` and the derivative is
not signed off.

Release 1.1
-----------

Release 1.1 changes the top by a metal-only ECO of the routed 1.0 database,
so that system software can read the memory test's result without a JTAG
master. The slice is unchanged. The 1.0
RTL, scripts and databases are unchanged and keep their sign-off; the RTL
and bench change is ``eco/release_1_1.patch``, applied to a copy of the
sources, and the layout change is ``eco/release_1_1.tcl`` on the 1.0 top
(``runs/eco-1.1.rst``).

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - ``ID`` reads 0x1C2C0101, the TAP's IDCODE 0x20C2C001 (version 2).
     - Software and the tester tell a 1.1 part from a 1.0 part.
   * - ``STATUS`` bit 8 BIST_DONE and bit 9 BIST_FAIL: the core's done and
       the OR of its 24 fail flags, through two-flop ``pclk``
       synchronizers (``sync_2ff_clear``) that the APB reset clears.
     - The memory test's result is read over APB. The OR is registered a
       core cycle before the done is reported, and the reported done falls
       at the edge at which the flags clear, so a read with BIST_DONE 1
       returns the BIST_FAIL of that run (Interface, section APB registers;
       Design review E1 to E7).
   * - A new crossing, bounded to half a core period on both paths
       (``constraints/im2col_top_eco.sdc``).
     - The order of the two bits at the synchronizers rests on it (E1).
   * - 48 spares used: 7 flops, of which four moved to the APB clock, and
       41 gates; 110 nets routed again by the script (sign-off counts 120
       nets whose wires differ from 1.0); no cell added, removed or moved.
     - A metal-only change, with every layer below the metals as in 1.0.
   * - Each of seven top chains takes one new flop; chains of 400 top flops,
       every ``scan_out`` true.
     - The new flops are scanned without lockup latches, and the chains
       stay balanced.
   * - Views, chain map and SVF of 1.1 in ``views/im2col_top_eco/`` and
       ``handoff/test/im2col_top_eco/``.
     - The 1.0 files stay as they were released.

Besides the ECO, the testbench gained a third BIST run with a fault in
slice 0's line-buffer macro 0, and the rate method's allowance at a 7x7
refill is now the design's figure plus 2 cycles, which catch three of the
mutants that 1.0 left (``runs/mutants.rst``). Both are bench changes and
leave the 1.0 RTL as it was.

Release 1.0
-----------

Release 1.0 is the design at the commit that the README names in its
section Release, with the hand-off views in ``views/`` and the production
test files in ``handoff/test/``. It follows the RTL freeze at commit
0798ea9. The changes since the freeze are listed below with their reasons.

RTL
~~~

Each RTL change fixes a testbench case that failed once the testbench held
every case to the rate method's figure with no allowance (Specification,
section Rates of the testbench cases).

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - The layer-start hold ends six cycles after the first segment's
       answers instead of three (``row_fetch``).
     - A first window load that reads the segment's last columns completed
       after the hold, so ``k3_g4``'s slices started two cycles apart, and a
       1x1 layer reached its first change of output row two cycles short
       of data (``next_k1`` 744 against 750). Design review D9, D11.
   * - A slice whose first output row lies in padding holds its start until
       the segment of the first row that needs a fetch, and at most until
       its rows are placed (``row_fetch``).
     - The first fetched row stalled for its read latency (``tall_k1``
       slice 2 at 993, ``rand_11`` slice 0 at 977). Design review D9.
   * - In the last block of an output row each kernel row's slot is released
       after its last tap (``tap_sequence``, ``window_load``,
       ``slot_tags``, ``row_fetch``, ``im2col_slice``).
     - A 5x5 or 7x7 output row with more new rows than free slots waited for
       the whole previous row's release (``k7_g2_h13`` slice 2 at 979,
       ``k5_s2_g2`` 969 against 983, ``k5_s2_g4`` 893 against 912). Design
       review D6, D17.

The changes add about 11 flops and 50 gates to each slice. The slice's
outline, which the floorplan derives from the synthesized netlist, is now
114.372 x 115.020 um (13,155 um2), inside the goal of 13,000 to 13,260 um2.

Testbench and models
~~~~~~~~~~~~~~~~~~~~

* Every case with ready engines is held to its figure with no cycle allowed
  for a change of output row. The rate method counts the wait of a slice's
  first pass for the first blocks of its later kernel rows. ``k2_s2_g3``
  and ``rand_10``, whose slices' reads meet in a bank, print their rates
  and are not held, since the requirement holds only without bank
  conflicts; ``k2_s2_g3_s0`` holds the 2x2 stride-2 layer's figure with one
  slice.
* New cases ``k7_g2_h13`` (D6), ``k5_s2_g2``, ``k5_s2_g4``, ``k2_s2_g3``
  and ``k2_s2_g3_s0`` (D17); ``k3_g4`` is held to the aligned start (D11).
* The workload writes the next layer row by row into the banks that the
  slices read last, so that the peak window holds four bank grants in
  every cycle; ``make bench`` checks the grants (D10, R11).
* The line-buffer model of the RTL's last-use release runs to the end
  (D7).

Layout
~~~~~~

* The slice's M5 supply straps stand clear of the memories' pin edges. A
  strap over the east pair's pins put supply vias 39 nm from the pins'
  wires, 12 M4.S.2 markers at the top (D19).
* Spare cells in both levels: 22 clusters of 15 in the slice, 18 at the
  top, with inputs tied, for metal-only ECOs.
* A timing ECO stage between detailed route and the final stage repairs
  any end that misses in any mode; at the top it added one hold buffer in
  shift.
* The top's tree takes the clock mux's input once, which the spare cells'
  placement had made a second entry of.
* A chain-end latch clocked more than 40 ps ahead of the registers takes
  one more clock buffer, so that scan_out's port skew stays within 50 ps
  (a slice latch was 50.9 ps ahead in the first whole run of these
  layouts, and the top's latches 64.9 ps). With two such buffers the top's
  scan_out missed its output budget by 28 ps in flat timing, so the flow
  adds one at most.
* The top's ECO stage repairs hold to a margin of 4 ps, since the top's
  whole run at commit 1f6a70c read the repaired shift path at -0.4 ps at
  FF.

Hand-off and test
~~~~~~~~~~~~~~~~~

* ``views/``: LEF, Liberty at three corners, a flat SDC for each mode, the
  pin maps and the bump map, held to the built views by sign-off.
* ``handoff/test/``: the scan chain maps, the March C- procedure as SVF and
  the fail-bit map (Production test).
* Planted faults for the project's own checks in the sign-off
  configurations.
* The top chain map and the top's views are written from a build from
  empty of the committed flow. The ones committed before came from a top
  layout that an incremental build had kept and the committed files no
  longer rebuild (Design review, D21).
