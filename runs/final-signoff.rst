Whole sign-off runs of the final layouts
========================================

The runs below are whole runs of ``signoff run signoff/LEVEL.toml --record``
on the layouts that ``make route`` and ``make handoff`` build from the
committed files, slice first. Figures of the runs that decided the release
are in ``signoff.csv``.

Runs
----

.. list-table::
   :header-rows: 1

   * - commit
     - level
     - verdict
     - what failed, and the change that followed
   * - 899f3cc
     - slice
     - FAIL
     - port skew 50.9 ps against 50: the chain-end latch of chain 4 came
       ahead of the registers to give ``scan_out[4]`` its output budget
       (Design review, D20). Commit ab0346b gives a latch more than 40 ps
       ahead of the registers more clock buffers.
   * - 1f6a70c
     - slice
     - PASS
     - nothing
   * - 1f6a70c
     - top
     - FAIL
     - hold in shift at FF -0.4 ps on the path that the ECO stage had
       repaired to 0, and port skew 64.9 ps (chain-end latches ahead of the
       registers). Commit 0366c51 gives the top's ECO a hold margin of
       4 ps and its latches the extra buffers; with two buffers the top's
       ``scan_out`` missed its output budget by 28 ps in flat timing, so
       commit 805955e adds one at most, at both levels.
   * - a920ba0
     - slice
     - FAIL
     - faults: the planted fault ``swapped_scan_flops`` runs the chain-map
       check, which failed on the clean copy. The committed top chain map
       had been written from an earlier top layout: the top segments'
       first and last flops had moved (lengths unchanged). Commit d7ee18f
       writes the map again with ``make test-handoff``.
   * - a920ba0
     - top
     - FAIL
     - rebuilt: the committed Liberty and SDC views of the top came from a
       top layout that the committed files no longer rebuild (registers'
       mean clock arrival 334.1 ps at SS against 330.1 in the views);
       levels: the slice's run had failed. Every other check passed.
       Commit d870064 commits the views and the picture of the rebuilt top.
   * - d7ee18f
     - slice
     - PASS
     - nothing
   * - d870064
     - slice
     - PASS
     - nothing; every figure equals the run at a920ba0
   * - d870064
     - top
     - PASS
     - nothing; the figures it recorded equal those of the run at a920ba0,
       which commit 1eb92a9 had committed, byte for byte

The runs at a920ba0 began in a clean clone with an empty ``build/``
(``make -j8 signoff SIGNOFF_CORES=14 SIGNOFF_FLAGS=--record``). Their slice
layout equals the one of the runs at 1f6a70c: the slice's committed views
equal the rebuilt ones, and every sign-off figure of the slice is the same.
A second build of the top from its synthesis, in another clone, gave the
same routed netlist byte for byte. The runs at d7ee18f and d870064 read
a copy of that build.

Verdicts at d870064::

   SIGNOFF PASS im2col_slice: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS im2col_top: 31 passed; not applicable: frozen, antenna, record

The top's run took 88 minutes at 14 cores, beside the release run of the
slice; its DRC ran from 3,467 s to 4,366 s.

Figures
-------

From the runs at d870064 (SS for setup, FF for hold, extracted wires, 5%
OCV, the specification's 8 ps hold uncertainty):

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - top
   * - setup, worst mode
     - +16.8 ps
     - +16.6 ps
   * - hold, worst mode
     - +5.2 ps
     - +3.9 ps (func, capture, mbist), +5.2 ps (shift)
   * - static IR drop (VDD)
     - 0.24% at 35.9 mW
     - 2.09% at 222.9 mW (at most 2.1%)
   * - register skew, insertion delay at SS
     - 41.2 ps, 193 ps
     - 52.6 ps, 335 ps
   * - port skew
     - 23.9 ps
     - 36.1 ps
   * - mutants caught
     - 27 of 30, 19 of 20 in control logic
     - 29 of 30, 18 of 20 in control logic
   * - DRC markers
     - 0 on 36 of 144 windows
     - 0 on 250 of 1,248 windows
   * - cells (logic, placed)
     - 26,226, 34,208
     - 11,411, 25,681 (all levels 116,315)
   * - die
     - 114.372 x 115.020 um, 13,155 um2
     - 511.272 x 230.040 um, 117,613 um2

The top's power rose from 200.2 mW (commit 2f54c80) to 222.9 mW since the
workload's peak window now holds four bank grants in every cycle (runs,
Peak window); its IR drop rose with it to 2.09% against the limit of 2.1%.

Worst paths
-----------

Slice, every mode but shift (func, capture and mbist give the same paths):

.. list-table::
   :header-rows: 1

   * - check
     - slack
     - from, to
     - what holds it
   * - output setup, SS
     - +16.8 ps
     - ``scan_lockup_2_0/Q`` to ``scan_out[2]``
     - the output budget of 40% of the period counts from the registers'
       mean clock; the chain-end latch is clocked on the falling edge and
       may lead the mean by at most the port skew limit of 50 ps
   * - register setup, SS
     - +25.8 ps
     - ``eng_ready`` to ``u_format.entry_data[1][48]``
     - the input budget of 350 ps on ``eng_ready``, which enables every
       entry of the formatter's queue
   * - hold, FF
     - +5.2 ps
     - ``u_fill.g_entry[11].word_a[121]/QN`` to ``u_fill.g_entry[4].word_a[121]/SI``
     - a scan connection between neighbouring flops, repaired by the flow
       against the 8 ps uncertainty
   * - hold, SS
     - +9.6 ps
     - ``scan_in[2]`` to ``u_setup.step_d[3][1]/SI``
     - the input's minimum delay of 0 at the chain's first flop

Slice, shift at 100 MHz: setup +916.8 ps at ``scan_out[2]`` and +4.81 ns
inside; hold as above.

Top:

.. list-table::
   :header-rows: 1

   * - check
     - slack
     - from, to
     - what holds it
   * - register setup, SS
     - +16.6 ps
     - ``eng3_ready`` to ``u_slice3/eng_ready``
     - the engine's input budget of 350 ps and the slice's own setup at its
       pin, from the slice's slow Liberty view
   * - output setup, SS
     - +41.3 ps
     - ``scan_lockup_2_1/Q`` to ``scan_out[2]``
     - as in the slice, with the top's latch one buffer later than the
       flow first placed it
   * - hold, FF, func, capture and mbist
     - +3.9 ps
     - ``apb_pwdata[14]`` to ``u_regfile.layer_padding[14]/D``
     - the APB input's minimum delay of 0; the ECO stage repairs hold to
       4 ps by the layout tool's timer
   * - hold, FF, shift
     - +5.2 ps
     - ``u_bank_arbiter.gen_queue[0].u_queue.gen_entry[13].stored[7]/QN``
       to ``gen_entry[19].stored[7]/SI``
     - a scan connection in the arbiter's queues, repaired with the 4 ps
       margin

Top, shift: setup +4.50 ns inside and +939.8 ps at ``scan_out[2]``.

The project's own checks
------------------------

Run by ``make signoff`` in the same clean clone at a920ba0, whose layouts
equal those of d870064 (the slice's and the top's routed netlists are the
same; d7ee18f and d870064 change only the chain map, views and pictures):

* ``make target-check``: slice utilization 51.8%, aspect 1.006, keep-out
  free, chains of 1,212 and 1,213 flops; top channels at most 12 um, chains
  of 399 and 400 top flops; SLVT 0.8% (slice) and 6.8% (top); skew 30.0 ps
  and insertion 194.0 ps in the slice, 45.1 ps and 334.4 ps at the top;
  slice registers at most 30.2 ps from the top's mean.
* ``make flat-timing`` on the hand-off's flat SDC of each mode: every mode
  passes; worst setup +7.4 ps at SS (``eng3_ready`` into slice 3's
  formatter), worst hold +4.3 ps at FF (the arbiter's queue scan
  connection). Hold across the slice boundary is at least +25.1 ps at FF.
* ``make ir-sum``: VDD 2.086% (top) + 0.238% (slice) = 2.324% at the
  workload's power, 2.905% at 1.25 times (at most 3%); VSS 2.829% at 1.25
  times.
* ``make scan-shift-final scan-shift-final-top``: every chain shifts, 1,212
  to 1,213 flops in the slice, 5,247 to 5,251 through the top.
* ``make bump-check``: the committed bump points equal the grid's.
* ``make bist-svf``: the committed SVF file is the generator's; its
  replay through the TAP on the routed netlists runs March C- in 3,840 core
  cycles with all 24 macros passing, a faulty macro sets its own flag
  alone, and the bench refuses a faulty procedure (a wait cut short).
* ``make reset-gate``: no unknown control output in 4,310 samples after
  each reset; the planted cut reset is refused.
* ``make chain-map-check`` failed there on the stale top chain map. On the
  map of commit d7ee18f it passes (run in a second clone on the same
  netlists), and refuses its two faulty maps.

DRC draws
---------

Sign-off's DRC runs the kit's deck on a sample of windows of 10 um: 36 of
the slice's 144 and 250 of the top's 1,248 in the default draw. Other
draws of the slice's final GDS ran with ``--seed`` and an ``--out`` of
their own (``signoff run signoff/im2col_slice.toml --only drc --seed N``).
``scripts/drc_windows.py`` places each draw's clipped windows on the
window grid and counts what the draws covered together:

.. list-table::
   :header-rows: 1

   * - slice draw
     - windows
     - new
     - covered so far
     - markers outside the stock classes
     - markers in the stock classes (not judged)
   * - default (whole run, d870064)
     - 36
     - 36
     - 36
     - 0
     - 24,421
   * - seed 2
     - 36
     - 25
     - 61
     - 0
     - 25,007
   * - seed 3
     - 36
     - 12
     - 73
     - 0
     - 23,875
   * - seed 4
     - 36
     - 12
     - 85
     - 0
     - 25,083
   * - seed 5
     - 36
     - 10
     - 95
     - 0
     - 24,778
   * - seed 6
     - 36
     - 7
     - 102
     - 0
     - 24,568
   * - seed 7
     - 36
     - 5
     - 107
     - 0
     - 24,070
   * - seed 8
     - 36
     - 2
     - 109
     - 0
     - 23,993
   * - seed 9
     - 36
     - 0
     - 109
     - 0
     - 24,901
   * - seed 10
     - 36
     - 1
     - 110
     - 0
     - 24,562
   * - seed 11
     - 36
     - 1
     - 111
     - 0
     - 24,925
   * - seed 12
     - 36
     - 1
     - 112
     - 0
     - 24,609
   * - seed 13
     - 36
     - 1
     - 113
     - 0
     - 23,513
   * - seed 14
     - 36
     - 1
     - 114
     - 0
     - 24,364
   * - seed 15
     - 36
     - 1
     - 115
     - 0
     - 24,633

Seeds 2 to 11 read the GDS of the whole run at d870064. Seeds 12 to 15
read the release build at 1eb92a9, whose slice GDS is the hand-off's
``im2col_slice.gds`` and differs from the earlier one only in the date
stamps of its library and cells. The four ran side by side on one core
each and took 50 minutes each. Seed 12 drew the one logic window that no
earlier draw had reached (column 9, row 2, at x 85.8 to 95.3 um and y 19.2
to 28.8 um, counted from the southwest corner), and no seed was started
after it. Seeds 13, 14 and 15 each added one window over the memories
(column 10 row 2, column 1 row 3 and column 1 row 7). Seed 12's report
reads::

   PASS  drc          3 of 3 items passed, 3017 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x64
           note: the deck ran on 36 of the die's 144 windows; --seed draws others
           note: 24609 markers lie in 11 rules that stock blocks break too, and are not judged

The default draw and the fourteen seeded draws covered 115 of the slice's
144 windows, all without a marker outside the stock classes
(``scripts/drc_windows.py`` on the fifteen output folders). The 29
windows that no draw reached lie over the four line-buffer memories (27,
in columns 0, 1, 10 and 11 of rows 1 to 9), which the deck takes as black
boxes with their LEF pins, and at the southeast corner over the keep-out
(2). By this count every window of the logic area has now been drawn at
least once. The draws favour some windows. The eight draws from seed 8 on
added only eight windows between them, and further seeds are unlikely
to reach the memory windows soon. Seeds 2 to 11 ran on idle cores beside
the release runs, 5 to 35 minutes each.

The top's default draw and three others (seeds 2, 3 and 4, ``signoff run
signoff/im2col_top.toml --only drc --seed N``) ran after the release, on
the GDS of the whole run at d870064:

.. list-table::
   :header-rows: 1

   * - top draw
     - windows
     - new
     - covered so far
     - markers outside the stock classes
   * - default (whole run, d870064)
     - 250
     - 250
     - 250
     - 0
   * - seed 2
     - 250
     - 144
     - 394
     - 0
   * - seed 3
     - 249
     - 106
     - 500
     - 0
   * - seed 4
     - 250
     - 81
     - 581
     - 0

Together they covered 581 of the top's 1,248 windows, all without a marker
outside the stock classes. By the same count they reached 29 of the 72
windows of the channels beside and between the slices (4 of 12 west, 5, 10
and 6 between the slices, 4 of 12 east), 89 of the 104 windows of the strip
above the slices, where 929 of the crossbar's 1,056 cells lie, 296 of the
520 windows of the bank area, and 188 of the 600 windows over the slices,
whose own layout the slice's draws checked. Seed 3 placed two clips in one
window by this count. Each top draw took 65 to 105 minutes on 7 or 8 cores,
three at a time.
