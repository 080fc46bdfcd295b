Release 1.1 sign-off
====================

Release 1.1 is commit 62c2d87. It is signed off at three configurations:
the slice and the 1.0 top, unchanged since release 1.0, and the ECO top
(``signoff/im2col_top_eco.toml``).

Release run
-----------

In a clean clone of main at commit 62c2d87, with ``build/`` linked to an
empty folder, one command built every level from its sources to GDS, the
ECO included, and ran the release runs and the project's own checks::

   make -j8 signoff SIGNOFF_CORES=14 SIGNOFF_FLAGS=--release

It started at 03:16 and ended at 05:36 with exit status 0 (140 minutes;
the build from empty took 22 of them). The slice ran first at ``-j 14``,
then the 1.0 top and the ECO top side by side at ``-j 7`` each, with the
own checks beside them, and last the IR sums. A whole run of the ECO
configuration was started beside it in another clone and was stopped by
the kernel's out-of-memory killer after 56 minutes (below), so the release
run had the machine's memory to itself from then on.

The build's netlists and parasitics have the same sha256 as those of the
clone in which the ECO's whole runs were made (commit 6b330c1's build,
brought to 62c2d87 with every stage up to date). The GDS files of the
slice, the 1.0 top and the ECO top differ only in the streams' date
records: with the BGNLIB and BGNSTR dates set to zero, the sha256 of each
pair is equal.

Verdicts
--------

The last lines of the three sign-off logs::

   SIGNOFF PASS im2col_slice: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS im2col_top: 32 passed; not applicable: frozen, antenna
   SIGNOFF PASS im2col_top_eco: 33 passed; not applicable: antenna

The ECO top's release run, check by check (the ``record`` check holds 219
figures within 2% of ``runs/signoff.csv``)::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      10 of 10 items passed, 7 s
   PASS  size         2 of 2 items passed, 94 s
   PASS  structure    7 of 7 items passed, 100 s
   PASS  design       14 of 14 items passed, 152 s
   N/A   antenna      the kit has no antenna rules
   PASS  frozen       4 of 4 items passed, 546 s
   PASS  bench        17 of 17 items passed, 701 s
   PASS  equiv        6 of 6 items passed, 739 s
   PASS  rtl          6 of 6 items passed, 913 s
   PASS  coverage     5 of 5 items passed, 913 s
   PASS  crossings    17 of 17 items passed, 966 s
   PASS  placement    4 of 4 items passed, 973 s
   PASS  gatesim      24 of 24 items passed, 1020 s
   PASS  power        5 of 5 items passed, 1736 s
   PASS  lvs          7 of 7 items passed, 1771 s
   PASS  grid         7 of 7 items passed, 2307 s
   PASS  parasitics   3 of 3 items passed, 2762 s
   PASS  electrical   25 of 25 items passed, 2762 s
   PASS  corners      17 of 17 items passed, 2764 s
   PASS  slack        84 of 84 items passed, 2765 s
   PASS  mutants      2 of 2 items passed, 2960 s
   PASS  macros       11 of 11 items passed, 3137 s
   PASS  clocks       41 of 41 items passed, 3492 s
   PASS  constrained  33 of 33 items passed, 3492 s
   PASS  exceptions   3 of 3 items passed, 3492 s
   PASS  sdc          40 of 40 items passed, 3494 s
   PASS  ir           2 of 2 items passed, 3602 s
   PASS  routing      6 of 6 items passed, 4251 s
   PASS  drc          3 of 3 items passed, 5003 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
           note: nets_rerouted = 120, with no bound
   PASS  faults       6 of 6 items passed, 362 s
   PASS  record       219 of 219 items passed, 0 s

The 1.0 top's release run also held 219 figures within 2% of the record,
and the slice's 218 main figures.

Figures of the release runs (``report.json`` of each):

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - 1.0 top
     - ECO top
   * - setup slack (SS)
     - +16.8 ps
     - +16.6 ps
     - +17.4 ps
   * - hold slack (FF)
     - +5.2 ps
     - +3.9 ps
     - +3.9 ps
   * - power on sign-off's workload
     - 35.9 mW
     - 222.88 mW
     - 222.88 mW
   * - static IR drop
     - 0.238%
     - 2.086%
     - 2.087%
   * - cells added, removed, moved, resized
     - not applicable
     - not applicable
     - 0, 0, 0, 0
   * - nets routed again
     - not applicable
     - not applicable
     - 120

Own checks
----------

Lines of the same command's output, in its order::

   floorplan: pass
   bumps: pass
   flat_timing: pass
   scan_shift: pass
   chain_map: pass
   bist: pass
   reset: pass
   eco_floorplan: pass
   eco_flat_timing: pass
   eco_scan_shift: pass
   eco_chain_map: pass
   eco_bist: pass
   eco_reset: pass
   ir_sum: pass
   eco_ir_sum: pass

The IR sums with the slice, from the release runs' reports::

   1.0 top: PASS ir_sum/VDD: 2.905% at 1.25 times the workload's power (at most 3%), 2.324% at its power (at most 2.4%)
            PASS ir_sum/VSS: 2.829% at 1.25 times the workload's power (at most 3%), 2.263% at its power (at most 2.4%)
   ECO top: PASS ir_sum/VDD: 2.906% at 1.25 times the workload's power (at most 3%), 2.325% at its power (at most 2.4%)
            PASS ir_sum/VSS: 2.830% at 1.25 times the workload's power (at most 3%), 2.264% at its power (at most 2.4%)

Whole runs of the ECO with ``--record``
---------------------------------------

Four whole runs of the ECO configuration with ``--record`` were made in
the clone of the whole runs, whose build began empty at commit 277dcfc
and holds the ECO of each later commit:

* Commit 7c6bea7: FAIL, ``electrical`` alone (slew 0.342 ns on IDCODE's
  capture term at SS against 0.32); commit 6b330c1 fixes it
  (``runs/eco-1.1.rst``).
* Commit 6b330c1: 31 checks passed and ``faults`` failed, since the
  planted faults could not copy the project when the machine's disk
  filled; the faults check alone then passed, 6 of 6, after two faults had
  been brought to the final ECO (commit 9741474). Its record is in
  ``runs/signoff.csv``.
* Commit 62c2d87, beside the release run at ``-j 5``: killed by the
  kernel's out-of-memory killer after 56 minutes (exit status 137), with
  18 checks passed up to then (``crossings`` the last). It decided nothing
  and wrote no record.

The fourth ran at commit 62c2d87 after the release run, in the same
clone brought to 62c2d87 with every stage up to date (``make -j4 route
handoff eco eco-handoff`` rebuilt nothing), beside DRC draws at a lower
priority and, in its last 16 minutes, the test command in another clone::

   signoff run signoff/im2col_top_eco.toml -j 11 --record

It took 78 minutes and passed, with the figures of the release run above
(setup +17.4 ps, hold +3.9 ps, 222.88 mW, IR drop 2.087%, 120 nets routed
again, no cell added, removed, moved or resized). The record it wrote,
217 figures, is byte for byte the ``runs/signoff.csv`` of commit 62c2d87::

   PASS  drc          3 of 3 items passed, 3694 s
   PASS  routing      6 of 6 items passed, 3819 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       6 of 6 items passed, 856 s
   N/A   record       217 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS im2col_top_eco: 32 passed; not applicable: antenna, record

Earlier runs of the 1.0 levels
------------------------------

Before the release commit, the slice's whole run with ``--record`` at
commit 7c6bea7 and the release runs of the slice and the 1.0 top at
commit fef34d8 (clean clones whose build began empty at commit 277dcfc)
gave SIGNOFF PASS with the figures above, and the 1.0 own checks passed
at fef34d8. The commits between fef34d8 and 62c2d87 change the ECO's
script, views and documents and add the ECO's record, and no input of the
slice's or the 1.0 top's runs.
