Release 1.0 sign-off
====================

The release runs were made in a clean clone of commit 1eb92a9, which holds
the sign-off record of the final layouts. Its ``build/`` began empty at
commit d870064: ``make -j8 route handoff`` built both levels there, and
after the clone was moved to 1eb92a9, whose only change is
``runs/signoff.csv``, the content stamps left every stage as built. The
release itself is one command::

   make -j8 signoff SIGNOFF_CORES=14 SIGNOFF_FLAGS=--release

which runs ``signoff run signoff/LEVEL.toml --release`` at the slice and
then at the top, and the project's own checks after them.

Verdicts
--------

::

   SIGNOFF PASS im2col_slice: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS im2col_top: 32 passed; not applicable: frozen, antenna

The release bars add the record check, which held every main figure
within 2% of ``runs/signoff.csv`` (a slack within 2% of the period), and
the planted faults marked for a release. Nothing was open:
``signoff/pending`` is empty.

Excerpts
--------

Slice (36 minutes, beside the top's whole run at d870064)::

   PASS  rebuilt      9 of 9 items passed, 5 s
   PASS  slack        72 of 72 items passed, 483 s
   PASS  drc          3 of 3 items passed, 1712 s
   PASS  mutants      2 of 2 items passed, 1945 s
   PASS  clocks       20 of 20 items passed, 2010 s
   PASS  ir           2 of 2 items passed, 2199 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       3 of 3 items passed, 209 s
   PASS  record       218 of 218 items passed, 0 s

Top (70 minutes)::

   PASS  rebuilt      10 of 10 items passed, 7 s
   PASS  mutants      2 of 2 items passed, 926 s
   PASS  slack        84 of 84 items passed, 2366 s
   PASS  drc          3 of 3 items passed, 3027 s
   PASS  clocks       41 of 41 items passed, 3190 s
   PASS  ir           2 of 2 items passed, 3646 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  faults       6 of 6 items passed, 357 s
   PASS  record       219 of 219 items passed, 0 s

The top's six faults include ``slice_clock_via``, planted only at a
release: a 5 kOhm via on one of the slice's clock leaf nets, which flat
timing must fail on hold. The figures equal those of the whole runs at
d870064: setup +16.8 ps and +16.6 ps, hold +5.2 ps and +3.9 ps, IR drop
0.24% and 2.09%, power 35.9 mW and 222.9 mW, port skew 23.9 ps and
36.1 ps (slice and top). DRC ran on the default draws, 36 of the slice's
144 windows and 250 of the top's 1,248.

The project's own checks
------------------------

``make signoff`` ran them after the two release runs, each passing::

   floorplan: pass
   bumps: pass
   flat_timing: pass
   ir_sum: pass
   scan_shift: pass
   chain_map: pass
   bist: pass
   reset: pass

Flat timing passes every mode at SS and FF, and the summed IR drop is
2.324% (VDD) at the workload's power and 2.905% at 1.25 times. The chain
maps of ``handoff/test`` agree with the routed netlists, the SVF procedure
passes with good macros and names the faulty one, and the shift and reset
simulations pass (``runs/final-signoff.rst``, The project's own checks).
