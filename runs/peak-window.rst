Peak window with four bank grants
=================================

The workload's peak window must hold, in every one of at least 128 cycles,
a vector from every slice, four bank reads granted and a network write
(Specification, section Verification figures). The testbench saw only the
first and the last through the top's ports, so the grants were argued (D10,
R11). ``tb/peak_grants.sv``, built by ``make bench`` alone since the
sign-off bench may not reach into the design, now counts the arbiter's
``bank_read`` grants in every cycle of the window.

On the RTL of commit b3f3fbd it failed::

   ERROR peak window: 674 of 674 cycles without 4 bank reads granted

The window ran from 2293 to 2966 ns, and the layer's last read was granted
at 2291 ns. The longest run of cycles with all four conditions was 5, and
with every engine and four grants, 12.

Cause
-----

The bench wrote the next layer at index times 8 plus bank, so each write
went to the next bank. A write takes a bank only when no slice's read at the
head of its queue wants it, or after waiting eight cycles, when the cycle
has three reads. A slice stays in one bank for a whole row segment, so the
writes stalled within eight writes, the two-entry write buffer filled and
the port stopped taking writes. The peak window could then only begin once
the reads had ended. Cycle trace (``e`` engines issuing, ``g`` banks read,
``w`` write taken)::

   T 1242 e=1111 g=00111100 w=1 wbank=00000010 wgrant=1
   T 1243 e=1111 g=00111100 w=1 wbank=00000100 wgrant=0   (slice 0 reads bank 2)
   T 1244..1250 w=0, the write waits on bank 2
   T 1251 e=1111 g=00111000 wgrant=1 urgent=1             (three reads)

Slots, credits and the eight-row lead limit did not limit it: without
network writes the slices read at one word a cycle while streaming for 360
cycles of the same layer. Seven other 3x3 layers of at most 1024 words (32
to 64 pixels wide, 12 to 28 rows, one group) gave 12 to 360 such cycles
without writes, none more than the workload's layer, because the slots hold
two passes of rows ahead, so the layer was kept.

Fix
---

The workload writes the next layer row by row, each row's 128 words into
one bank, rows 6 and 7 first; the slices' first output rows read input rows
0 to 5 alone, so those writes never wait (commit 8dc1eff). The window is the
longest run in which every engine transfers and the port takes a write into
bank 6 or 7, and ``tb/peak_grants.sv`` requires four grants in each of its
cycles and at least 128 cycles.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - peak window
     - 2293 to 2966 ns (674 cycles)
     - 1243 to 1498 ns (256 cycles)
   * - cycles of the window with four grants
     - 0
     - 256
   * - ``vectors_per_kcycle``
     - 4000
     - 4000
   * - network writes per 1000 cycles
     - 998
     - 998

The check fails on the earlier write order ("longest 5"). A network that
writes across the banks in turn cannot meet the window on this RTL; an
out-of-order write buffer would, at about 1,100 to 2,200 more flops, and
was not built. Sign-off power and IR are taken over the new window in the
whole runs.
