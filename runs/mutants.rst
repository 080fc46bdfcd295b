Survivors of the mutation check
===============================

The mutation check of commit 3a8c679 (``signoff run signoff/LEVEL.toml
--only lock,design,bench,mutants``) left five survivors in the slice's draw
and three in the top's. The slice was at 26 of 30, exactly its bar. Each
survivor was applied by hand to a copy of ``rtl/`` (the patches in
``formal/mutants/`` give the exact change) and either simulated with the
bench or compared with the RTL by a sequential proof. The design and the
draw were not changed.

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
     - caught only with a faulty macro 0
     - open, see Tests
   * - slice 23
     - ``slot_tags``, slot 3's last use is written into slot 7's
     - changes timing only
     - open
   * - slice 31
     - ``layer_setup``, bit 5 of ``residue_high`` of residue 3 inverted
     - caught
     - case ``k4_s4_w48`` in run stride
   * - slice 107
     - ``row_fetch``, a row's fetch-done slots also hold its tag hits
     - undecided
     - open
   * - top 32
     - slice 0's ``slot_tags``, bit 7 of slot 0's row as the tap sequence
       sees it stuck at 0
     - no output can change while live rows of one group differ in their
       low seven bits
     - proof ``top_32``
   * - top 108
     - slice 1's ``slot_tags``, slot 2's last use is written every cycle
     - changes timing only
     - open
   * - top 110
     - slice 2's ``row_fetch``, the fetch-done slots also take slot 0 while
       the allocator waits for a free slot
     - undecided
     - open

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

Mutant 3 needs a read fault in bits 0 to 15 of a slice's first macro. Run
bist_fault fails only slice 1's macro 3. The pattern
``+ram_fault=u_slice*_pair_``, which fails all sixteen line-buffer macros
and none of the banks, catches it: with the mutant the run fails with 9
errors (``BIST passes slice 0 line-buffer macro 0, expected fail``), without
it the run passes in 0.6 s, and the top's mutants 9, 23 and 90 still fail
it. With every line-buffer macro failing, though, the run could no longer
show a fail flag set for the wrong macro, so the pattern was not taken and
mutant 3 stays open.

All twelve runs passed on the RTL with the new case, in 9.7 s together.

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
bound into every ``slot_tags`` of a bench build. It found no clash in the
twelve runs (928,600 slot-tag cycles over the four slices) nor in eight
further draws of the random run (245,940 cycles). It was not seen to fail
on a bad input.

Open
----

Mutants 23 and 108 each hold one slot longer than the RTL does (23 until the
16th output row, 108 for the whole layer). No vector changes, but a slice
with seven usable slots cannot prefetch the next group's first row, which
costs about 12 cycles at each group change of a 7x7 layer. With the mutant
in the affected slice, k7_g3 runs at 980 and k7_g2_h13 at 995 vectors per
1000 cycles, against 1000 without it. The floor of the Rates section allows
20 cycles for such a refill, so no run fails. Only a check of the cycle
count that is tighter than the specification would catch them, and none
was added.

Mutants 107 and 110 add slots to a row's fetch-done set. That set only
clears ``fetching``, and an extra bit can matter only for a slot that a
later row claimed before this row's fetch ended, and that is then released
before its own fetch ends. The port trace of slice 0 with mutant 107 was
identical to the RTL's in seven of the runs and in 96 further random layers
(eight seeds of the random run). A proof over ``row_fetch`` with free
neighbours finds a difference for 107, but its inputs change the layer's
configuration every cycle and return words that were never requested, which
the slice never does; for 110 it gives no answer within 120 s. The proof
over the whole slice gave no answer within 300 s. The invariant that would
decide them ties the fetch order to slot releases across ``row_fetch`` and
``window_load``, and was not written.

Not run: the sign-off mutation check itself, after these changes.
