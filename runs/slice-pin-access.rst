M4 spacing at the east memories' pins
=====================================

The top's whole run at commit 2f54c80 failed DRC on 12 markers of M4.S.2
(M4 horizontal spacing, 40 nm) in slice 2::

   fail rule/M4.S.2: 12 of 'Min. horizontal spacing between M4 : 40nm' at (357.67, 59.33) in im2col_top,
   (357.63, 59.33) in im2col_top, (357.67, 61.64) in im2col_top and 9 more; stock blocks have none

In slice coordinates the edges lie at x 97.460 and 97.499 um, y 55.008 to
61.944 um, on the west edge of the east line-buffer memory
``u_line.u_pair_b_high.u_ram`` (placed at x 97.436 um, orientation N).

Cause
-----

The memories' M4 supply stripes start 48 nm inside their pin edge. The
slice's M5 straps (pitch 2.7 um, offset 0.3 um) put a strap at x 97.44 to
97.56 um, right over the east pair's pin edge, and the macro grid joined it
to every supply stripe there with a VIA45 whose M4 enclosure begins at
x 97.499 um. The router's wire to a pin ends at the pin's far edge
(97.460 um), 39 nm from that enclosure, and where a supply stripe and a
signal pin share a track (``rd_out[0]``, ``[8]``, ``[16]`` and ``[24]`` of
each east memory) the two face each other across 39 nm. The router's own
check does not report them.

The west pair (orientation FN, pin edge at 16.72 um) had straps at 16.632
to 16.752 um, whose overlap with the supply stripes is too short for a via,
so none was placed there. Both pairs of the routed slice at commit 24d9623
were searched for VIA45 cuts 25 to 120 nm from a pin edge: 55 at each east
memory, none at the west ones.

The slice's sign-off DRC does not count these markers, because they lie on
the memories' pins, which it takes from their LEF. At the top, where the
slice's layout is merged, they count.

Fix
---

The M5 straps move to an offset of 1.5 um (``flow/im2col_slice/pdn.tcl``),
which keeps every strap at least 1.1 um from both pin edges while the
straps still cross each memory six times. No VIA45 is then within 300 nm of
a pin edge.

.. list-table::
   :header-rows: 1

   * - clip of the routed slice, x 95.5 to 99.5 um, y 53.5 to 63.0 um
     - before (24d9623)
     - after
   * - M4.S.2 markers, the kit's deck on the clip
     - 8
     - 0
   * - M4.S.3 markers
     - 8
     - 0
   * - VIA45 within 120 nm of a pin edge, whole slice
     - 110
     - 0
   * - slice setup at SS, flow's end report
     - +13.5 ps
     - +15.6 ps
   * - slice hold at FF, flow's end report
     - +4.2 ps
     - +3.7 ps
   * - router's DRC count
     - 0
     - 0

.. image:: slice-pin-access-before.png
   :alt: before, the VIA45 (red) 39 nm from the pin wire's end, markers in magenta

.. image:: slice-pin-access-after.png
   :alt: after, the pin wire's end with no supply via beside it

The pictures show M4 (blue), V4 (red), M5 (green), the memory's corner
(black) and the M4.S.2 markers (magenta). They and the clip's marker counts
come from ``scripts/spot_picture.py`` on the slice's GDS with the kit's
KLayout deck. The top's sign-off DRC on the new layouts is recorded in the
whole runs.
