Survivors of the mutation check
===============================

The mutation check of commit 3a8c679 (``signoff run signoff/LEVEL.toml
--only lock,design,bench,mutants``) left five survivors in the slice's draw
and three in the top's. The slice was at 26 of 30, exactly its bar. Each
survivor was applied by hand to a copy of ``rtl/`` (the patches in
``formal/mutants/`` give the exact change) and either simulated with the
bench or compared with the RTL by a sequential proof. The design and the
draw were not changed. Release 1.0 left slice 3, 23 and 107 and top 108
and 110 open. Slice 3, slice 23 and top 108 are now caught by the bench.
Slice 107 and top 110 remain, the second with a difference at the slice's
ports that no figure of the specification bounds.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - verdict
     - answer
   * - slice 2
     - ``window_load``, the push of a tap's mask also writes the second
       pending entry when the first is written
     - no output can change
     - proof ``slice_2``
   * - slice 3
     - ``mbist_engine``, bit 0 of ``chunk_error`` stuck at 0, so a fault in
       bits 0 to 15 of line-buffer macro 0 goes unseen
     - caught with a faulty macro 0
     - third March C- of ``bist_fault`` (``+ram_fault_next``)
   * - slice 23
     - ``slot_tags``, slot 3's last use is written into slot 7's
     - changes timing only, 10 to 12 cycles at each 7x7 refill
     - refill cycles of 7x7 in the rate method, ``test=groups`` and
       ``test=dilation``
   * - slice 31
     - ``layer_setup``, bit 5 of ``residue_high`` of residue 3 inverted
     - caught
     - case ``k4_s4_w48`` in run stride
   * - slice 107
     - ``row_fetch``, a row's fetch-done slots also hold its tag hits
     - no difference seen at the slice's ports, not proved
     - open
   * - top 32
     - slice 0's ``slot_tags``, bit 7 of slot 0's row as the tap sequence
       sees it stuck at 0
     - no output can change while live rows of one group differ in their
       low seven bits
     - proof ``top_32``
   * - top 108
     - slice 1's ``slot_tags``, slot 2's last use is written every cycle
     - changes timing only, 10 to 12 cycles at each 7x7 refill
     - refill cycles of 7x7 in the rate method, ``test=groups`` and
       ``test=dilation``
   * - top 110
     - slice 2's ``row_fetch``, the fetch-done slots also take slot 0 while
       the allocator waits for a free slot
     - changes the timing of the slice's reads only, up to 5 cycles earlier
     - open

Sign-off runs
-------------

Both levels were run one after the other on the working tree over commit
93b6c96, with the RTL unchanged::

   signoff run signoff/im2col_slice.toml --only lock,design,bench,mutants -j 5 --out build/so_slice
   signoff run signoff/im2col_top.toml --only lock,design,bench,mutants -j 5 --out build/so_top

.. list-table::
   :header-rows: 1

   * - level
     - release 1.0 (1eb92a9)
     - this run
   * - slice, all mutants
     - 27 of 30, survivors 2, 3 and 23
     - 29 of 30, survivor 2
   * - slice, control mutants
     - 19 of 20, survivor 107
     - 19 of 20, survivor 107
   * - top, all mutants
     - 29 of 30, survivor 32
     - 29 of 30, survivor 32
   * - top, control mutants
     - 18 of 20, survivors 108 and 110
     - 19 of 20, survivor 110

The slice's run took 8 minutes (bench 176 s, mutants 503 s) and the top's
16 (bench 132 s, mutants 950 s). Both ended ``SIGNOFF PARTIAL`` with their
four checks passed::

   PASS  mutants      2 of 2 items passed, 503 s
           note: survivor 2 (all): rtl/window_load.sv:302: ...
           note: survivor 107 (control): rtl/row_fetch.sv:218: '!hit' stuck at 1 in 'in_range && !hit', in the logic of u_fetch.done_slots
   PASS  mutants      2 of 2 items passed, 950 s
           note: survivor 32 (all): rtl/slot_tags.sv:47: u_slice0.u_fetch.u_tags.live_row[7] stuck at 0 ...
           note: survivor 110 (control): rtl/row_fetch.sv:247: u_slice2.u_fetch.proceed stuck at 1 ...

Top mutants 9, 23 and 90, which the first March C- of ``bist_fault``
caught before, are still caught by that run.

Slice 2 and top 32 still count as survivors in these runs: the check's own
proof does not decide them, and the project's proofs below do.

Tests
-----

Residue 3 is used only at stride 4 with a kernel column on it, and the
mutant only matters where its fetch bound lies above column 31. No case had
both: ``k3_s4_w24`` steps over residue 3. The new case ``k4_s4_w48`` (48
pixels wide, 4x4 kernel, stride 4) fetches every residue up to column 47.
The mutant stops residue 3 at column 15, so the slices wait for words that
are never requested::

    ERROR 42229.0 ns run stride: case k4_s4_w48 timed out: received 24 24 0 0 of 128 128 0 0 vectors

Run stride then ends with 7 errors. It passes without the mutant in 1.6 s,
and the case runs at 731 vectors per 1000 cycles against its floor.

Mutant 3 needs a read fault in bits 0 to 15 of a slice's first macro, and
the first March C- of run ``bist_fault`` fails only slice 1's macro 3.
Failing all sixteen line-buffer macros at once would catch it, but the run
could then no longer show a fail flag set for the wrong macro. The bench
already has its twelve runs, so the second fault goes into the same run: the
memory models take ``+ram_fault_next=TEXT`` in place of ``+ram_fault`` from
``+ram_fault_next_ns`` on, and the bench runs a third March C- at that time
and expects the flags of the new text alone. The run's arguments are now::

   +test=bist_fault +ram_fault=u_slice1.*u_pair_b_high +ram_fault_next=u_slice0.*u_pair_a_low +ram_fault_next_ns=20000

which fails slice 0's line-buffer macro 0 (read bit 0, in the first 16-bit
chunk that the slice's engine compares) and expects bit 12 of MBIST_STATUS
alone. On the RTL the run passes, 24,239 cycles long (12,589 before). With
``slice_3.patch`` on a copy of ``rtl/`` it fails with one error, and
without the new arguments the same build passes::

   ERROR 24190.6 ns run bist_fault: BIST passes slice 0 line-buffer macro 0, expected fail

The sign-off check caught mutant 3 the same way. The patch also holds the
top engine's bit for bank 0 at 0, which no run fails.

Mutants 23 and 108 each hold one slot longer than the RTL does, so a slice
with seven usable slots cannot claim the last slot for the next row of a
7x7 layer until one more kernel row of the pass is released. That costs 12
cycles at each 7x7 change of group and 10 at a change of row class. The rate
method used to add 20 cycles for every such refill, which hid them. After
the early release of Design review, D6, the design starts these passes
without a stall. This was measured with ``model/make_cases.py`` counting no
refill cycles (cases written to a scratch folder and the bench run there):
every 7x7 case of ``test=groups`` and ``test=dilation`` held its figure,
for example ``k7_g3`` with 1,176 vectors a slice in 1,176 cycles. Only the
5x5 layers at stride 2 went over, by 5 cycles in slices 1 to 3 of
``k5_s2_g2`` and by 3 in slice 2 of ``k5_s2_g4``. The method now counts 2 cycles for a 7x7 refill, the design's
figure of none with a margin of 2, and keeps 20 for smaller kernels
(Specification, section Rates of the testbench cases). Four cases changed
their limits: ``k7_g2_h13``, ``k7_g3``, ``k7_d2_r3`` and ``k7_d2_r5``.

All twelve runs pass on the RTL with the new limits. With the patches in
every slice and every register starting at one, as the mutation check
starts them, both mutants fail ``test=groups`` with 8 errors and
``test=dilation`` with 7:

.. list-table::
   :header-rows: 1

   * - case, slice
     - limit
     - RTL
     - ``slice_23.patch`` or ``top_108.patch``
   * - ``k7_g3``, slices 0 to 2
     - 1,180
     - 1,176
     - 1,200
   * - ``k7_g2_h13``, slices 0 and 1
     - 2,354
     - 2,352
     - 2,364
   * - ``k7_g2_h13``, slice 2
     - 786
     - 784
     - 796
   * - ``k7_d2_r3``, slices 0 and 1
     - 1,178
     - 1,176
     - 1,186
   * - ``k7_d2_r5``, slices 0 and 1
     - 1,962
     - 1,960
     - 1,970

The figures are cycles from a slice's first vector to its last. With every
register starting at zero, mutant 23 corrupts data instead (``k7_g2``
slice 0 from vector 672), because slot 3's last use then stays 0 and
matches the first output row's number. The sign-off check caught mutant 23
in ``test=groups`` with the lines above, and mutant 108, which is in slice
1 alone, in the same run::

   ERROR 19305.4 ns run groups: case k7_g3 slice 1: 1176 vectors in 1200 cycles, 980 per 1000, against the specification's 996 in 1180 cycles

Proofs
------

``make mutant-proofs`` (``formal/mutants.mk``) applies each patch to a copy
of the sources, builds a miter of the two designs with Yosys from a start of
zeros with every input free, and asks ABC for signal correspondence and then
property directed reachability. A difference or no answer fails the target.
The equivalence checker had first been run on the same pairs
(``tools/mutant_equivalence.py``): both from the same reset it gave no answer
within 300 s, and with registers paired by name it found registers of the
slot tags without a partner. Yosys and ABC therefore stand in for this step.

.. list-table::
   :header-rows: 1

   * - proof
     - miter
     - result
   * - ``slice_2``, ``window_load``
     - 318 flops, 6,858 gates
     - proved in 1 s
   * - ``top_32``, ``slot_rows_harness``
     - 1,012 flops, 21,986 gates
     - proved in 4 s
   * - ``top_108`` (a mutant that does change behaviour)
     - 268 flops, 3,443 gates
     - difference in frame 5, so the target fails
   * - ``slice_107``, ``slice_port_harness``
     - 6,957 flops, 85,834 gates
     - no answer in 600 s (frame 4)
   * - ``top_110``, ``slice_port_harness``
     - 6,957 flops, 85,841 gates
     - no answer in 600 s (frame 9)

Mutant 2 needs no assumption. The pending count never reaches 3 from reset,
and the second entry is read only after a push at a count of one, which
writes it in both designs.

Mutant 32 is proved over ``formal/mutants/slot_rows_harness.sv``, the row
tags and the tap sequence with the rest of the slice as free inputs. The
harness holds two assumptions. The window load pops a tap only while one is
offered (``tap_pop`` is formed from ``tap_valid`` in ``window_load``). No two
live slots of one group hold rows that agree in their low seven bits, which
holds because the rows that are live together lie within 112 rows of each
other (eight output rows of one slice at stride 4 and run length 1). Without
the second assumption the same proof finds a difference in frame 6.
``formal/mutants/slot_rows_check.sv`` checks that assumption in simulation,
bound into every ``slot_tags`` of a bench build::

   make bench BENCH_BUILD=build/tb_rows BENCH_SOURCES="tb/im2col_tb.sv tb/peak_grants.sv formal/mutants/slot_rows_check.sv"

It found no clash in the twelve runs (955,160 slot-tag cycles over the four
slices; the runs then end with the check's cycle count after
``BENCH PASS``, which the target reads as a failure), nor in eight further
draws of the random run (245,940 cycles). ``make slot-rows-check-faults``
feeds it slot tags directly (``tests/slot_rows_faults.py`` and
``tests/slot_rows_feed.sv``). It passes three good inputs and refuses both
bad ones::

   passes as expected: eight live rows of one group
   passes as expected: rows 128 apart in two groups
   passes as expected: rows 128 apart, one slot not live
   refused as expected (rows 3 and 131): [1] %Error: slot_rows_check.sv:16: Assertion failed in
     slot_rows_feed.u_check.unnamedblk1.unnamedblk2: slot rows clash in slot_rows_feed.u_check.unnamedblk1.unnamedblk2:
     slots 0 and 5 rows 3 and 131
   refused as expected (first and last slot): [1] %Error: slot_rows_check.sv:16: Assertion failed in
     slot_rows_feed.u_check.unnamedblk1.unnamedblk2: slot rows clash in slot_rows_feed.u_check.unnamedblk1.unnamedblk2:
     slots 0 and 7 rows 0 and 128
   every fault case was refused as expected

Mutants 107 and 110 were tried over the whole slice,
``formal/mutants/slice_port_harness.sv``, which holds the inputs to the rules
at the slice's ports (Interface, section Slice ports). The ``cfg_*`` inputs
change only while the slice is idle and not in the cycle before a start, a
start comes only while the slice is idle, and a response comes only for a
request made five or more cycles before it. The scan, test and BIST inputs
are held at 0. ``formal/mutants/slice_cells.sv`` stands in for the
line-buffer macros, whose reads return their own address, and for the clock
gates, which pass the clock. Neither proof gave an answer within 600 s
after about six minutes of building the miter. A difference from ``top_110``
lies hundreds of cycles into a layer (below), deeper than reachability came
in that time.

At commit 62c2d87 the ``slice_107`` proof ran again with nine times the
time (``make mutant-proofs MUTANT_PROOFS=slice_107 MUTANT_SECONDS=5400``,
one core beside sign-off runs): no answer in 5,405 s, the same miter of 216
inputs, 6,957 flops and 85,834 gates. A bounded search on the same miter
after signal correspondence (ABC's ``bmc3 -T 5400``) found no difference
in 18 frames, the depth it reached in 5,400 s. The bound covers only the
first 18 cycles after reset and does not decide the mutant. Mutant 107
stays open.

Open
----

Mutants 107 and 110 add slots to a row's fetch-done set. That set only
clears ``fetching``, and an extra bit matters only for a slot that a later
row claimed before this row's fetch ended. Such a slot can then be released
once its last tap is loaded and its words are written, before the later
row's own fetch has ended.

For 110 this happens and shows at the slice's ports. The RTL with a check
added on a copy (not kept) reported an extra bit clearing a slot still
being fetched in runs groups (2 times), stride (6), dilation (4) and random
(2). In the top's bench with ``top_110.patch`` in every slice, run stride
issues slice 2's reads of ``k5_s2_g4`` up to 5 cycles earlier::

   RTL     req 16733 3a2, 16734 3aa, 16735 3b2, 16736 3ba
   mutant  req 16728 3a2, 16729 3aa, 16733 3b2, 16734 3ba

The reads keep their order and addresses, and every vector leaves at the
same cycle with the same data, so the bench cannot see it. A stand-alone
slice bench written for this comparison (not kept) drove one slice through
the bench's cases and 48 random layers, with responses 5 to 35 cycles after
their requests and with the engine ready always or at random. Of 3,504
runs, 52 differed, all in ``k5_s2_g4``, each by reads 1 to 5 cycles early
and none in a vector. The early release breaks the release rule of the
specification (section Line buffer), which waits for the fetch of the
claiming row to end, but that rule is inside the slice. At the ports the
specification fixes no read's cycle and bounds none from below, so only a
test that held the RTL's own read timing would catch 110, and no proof can
show it unobservable.

For 107 the extra bit did clear a slot still being fetched, in 60 of 3,564
stand-alone runs (5x5 to 7x7 layers at strides 3 and 4, 16 of them with
every response five cycles after its request), but no port ever differed.
Nothing differed in the twelve runs of the top's bench, in the 3,504
stand-alone runs above, or in 3,186 more over 318 layers of 5x5 to 7x7
kernels at strides 1 to 4, dilations 1 and 2, widths 12 to 48 and run
lengths 1 to 7, with responses 5 to 45 cycles after their requests. The
invariant that would decide it ties the release of such a slot to the fetch
of the rows after it across ``row_fetch`` and ``window_load``, and was not
written.

Not run
-------

The gate-level runs of the sign-off bench (gatesim), with the new
``bist_fault`` arguments on the netlists, coverage, and a run with
``--release`` were not made. ``make bench-poppy`` passes ``bist_fault``
(``BENCH PASS``), but its target reports a failure on every run because
Poppy prints a warning about ``tb/peak_grants.sv`` after that line.

Survivors after the requester's tail passes
-------------------------------------------

The slice's check at commit c40f877, after the requester's tail passes, the
unsplit first row and the slice setup's ``several_runs``, caught 24 of the 30
drawn over all modules (80%, against 85%). The numbers below are those of
that draw. Three survivors lay in the new logic.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - verdict
     - answer
   * - slice 21
     - ``layer_setup``, bit 4 of ``input_first + 1`` inverted, so at run
       length 1 the next run's first row lies 16 rows too far and
       ``several_runs`` is cleared in layers of 2 to 17 output rows
     - caught
     - case ``k2_s4_p10`` in run stride
   * - slice 32
     - ``row_fetch``, kernel column 2 left out of the reach of the third
       residue in fetch order
     - no output can change
     - argument below, proof undecided
   * - slice 107
     - ``row_fetch``, the tail pass of the fourth residue in fetch order is
       never live
     - no output can change
     - argument below, proof undecided

The check names the source expression, but the loops over residues and
kernel columns are unrolled before the draw, so each of 32 and 107 sits in
one iteration. The mutated netlist shows which: for 32 the term of
``2 < kernel`` compared with ``pass_residue[2]``, for 107 the term gated by
``3 <= pass_last``. A hand-made mutant of every iteration is a different
mutant. With no tail pass at all, ``k4_s3_d2_s0`` in run one_run streams
wrong data in columns 10 and 11, because the next block starts after the
tail columns.

Mutant 32 cannot change ``order_reach[2]`` while three or more residues are
used. Columns 0 and 1 give the first two residues in fetch order, so a
kernel column 2 on the third residue is that residue's first column, and
``order_offset[2]`` is already ``2 * dilation``, the value that the dropped
term writes. Later columns overwrite it alike in both designs. With fewer
residues ``pass_reach[2]`` can differ, but it reaches only ``tail_end[2]``,
``next_first[2]`` and ``pass_first[2]``, and every use of index 2 is gated
by ``2 <= pass_last``, or by ``pass``, which takes only 0 or the index of a
live pass.

Mutant 107 forces to 0 a term that is 0 in the RTL. ``tail_live[3]`` needs
four residues (``pass_last`` of 3) and tail order, which needs a kernel of
at most 4. Four residues from at most four kernel columns leave one column
on each, so ``pass_reach[3]`` equals ``pass_offset[3]``, ``tail_end[3]``
equals ``main_end[3]``, and ``tail_first[3]``, at least ``main_end[3]`` plus
the stride, lies above it. Both registers follow the same cycle's kernel,
stride and dilation. The stride is 4 with four residues, so ``main_end``
stays below 300 and nothing wraps.

Both were also put to the miter of ``make mutant-proofs`` over ``row_fetch``
alone with every input free (223 inputs, about 2,080 flops and 39,000
gates, read with the compatibility option because ``row_fetch`` uses
``follow`` ahead of its declaration, which ``prove.py`` does not pass).
Reachability gave no answer within 400 s for either.

Mutant 21 clears ``several_runs`` in layers of run length 1 where more than
one run reads the input, so a slice's padded kernel rows take no requester
turn and its reads leave step with the other slices. In ``k6_s2`` every
slice's first vector moved by the same 15 cycles, so no case caught it. The
new case ``k2_s4_p10`` (27 x 13 pixels, 2x2 kernel, stride 4, run length 1,
padding 10 above and 7 below) gives slices 0, 1 and 2 padded rows in their
first output row, and is held to an aligned start. It was found among 30
drawn layers of run length 1, of which 12 told the two designs apart.

.. list-table::
   :header-rows: 1

   * - design
     - first vectors of slices 0 to 3 (cycle)
   * - RTL, 12 and 16 columns
     - 9,681 (9,686 at 16 columns) in every slice
   * - mutant 21 in the check
     - 9,701, 9,709, 9,650, 9,704

The sign-off check caught 21 in run stride::

   ERROR 9774.0 ns run stride: case k2_s4_p10: slice 0 issued its first vector in cycle 9701, slice 1 in cycle 9709

and now passes 25 of 30 (83.3%, against 85%), with 2, 18, 24, 29, 32,
107 and 109 left (32 and 107 argued above). The check still fails.
``signoff run signoff/im2col_slice.toml --only mutants -j 4`` took 590 s.
Run stride passes in the simulator at 12 columns and, but for the three
known misses of ``k4_s4_g2_s0``, ``k3_s3_g5_s0`` and ``k7_s3_g6_s0``, at 16.
A search of 40 multi-run layers with dilations 2 to 4 found no case for
mutant 24.
