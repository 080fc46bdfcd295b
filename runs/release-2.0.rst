Release 2.0
===========

Release 2.0 is release 1.1 and the 16-column derivative built and judged
from one checkout. ``make signoff`` runs both products, one after the other,
and ``PRODUCTS`` picks one. The release runs below were made in clean clones
of main, whose ``build/`` began empty, with ``SIGNOFF_FLAGS=--release``, so
that nothing may stay open.

Release 1.1's levels
--------------------

In a clean clone of commit 2ec98c9::

   make -j8 signoff PRODUCTS=12 SIGNOFF_CORES=14 SIGNOFF_FLAGS=--release

It took 72 minutes, the build from empty about 11 of them. The netlists and
parasitics of the slice, the 1.0 top and the ECO top have the same sha256 as
release 1.1's build (commit ea3fbe9)::

   67d549b41b5c6e5ebaef6d54cd5ab7b9d271149f2adee097660d20263908b915  im2col_slice/9_final.v
   81fe6581a3ad5491d538c9dbc4c3936b443b61680dffa0f1de03e71aaa8b83ab  im2col_slice/9_final.spef
   f86064c8392e365d24eb2b8be5502d3237a449117ca12c28fc43fe1b02d0cf02  im2col_top/9_final.v
   5953ddb1514d336d49a9c01fd282681595bdcd9113a2a440bf379580ba92d77e  im2col_top/9_final.spef
   68e11b9ffdddaa055398572774cbf07ec454c0ad61fe03113047893fe01bf449  im2col_top_eco/9_final.v
   9ed00b233eae189f09912f8d2382d27378aade426620ee073cf570df47092d24  im2col_top_eco/9_final.spef

The slice and the 1.0 top passed, and so did every own check of both tops::

   SIGNOFF PASS im2col_slice: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS im2col_top: 32 passed; not applicable: frozen, antenna

The ECO top's run was stopped by the kernel's out-of-memory killer, with a
whole run of the derivative's slice and the 1.0 top's run beside it on the
machine's 47 GB, so its verdict and the ECO's IR sum failed for want of a
report. It was run again in the same clone once the other runs had ended (43 minutes at ``-j 8``), and the ECO's IR sum
with it (``make eco-ir-sum``, passing)::

   SIGNOFF PASS im2col_top_eco: 33 passed; not applicable: antenna

The commits after 2ec98c9 change the flow's clock-tree script and the
Makefile only for the derivative's top (``LATCH_CLOCK_TRIM``), the
derivative's views and documents; release 1.1's netlists and parasitics
rebuilt from them are the same, byte for byte.

The 16-column derivative
------------------------

In a clean clone of commit 199025c, whose build inputs equal those of the
commits after it::

   make -j8 signoff PRODUCTS=16 SIGNOFF_CORES=10 SIGNOFF_FLAGS=--release

The build from empty took about 9 minutes. At a release run nothing may be
open, so the items that stand in ``signoff/pending`` fail::

   SIGNOFF FAIL im2col_slice_16 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, levels, goals

The failed items are those of the whole run: ``test=stride`` holds
``k1_s2`` to 130 cycles and each slice takes 131, and the coverage, mutation
and gate-level checks need that run to pass. Every other check passed,
``record`` among them. The top's release run failed on the same items and
on ``levels``, because the slice's release report says FAIL::

   SIGNOFF FAIL im2col_top_16 (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim, levels; not applicable: frozen, antenna

Every own check of the derivative passed in the same run: target,
bumps, flat timing, scan shift, chain map, BIST SVF, reset and the IR sum.
The run took 60 minutes.

The derivative is therefore not signed off, and no commit is named as its
release.
