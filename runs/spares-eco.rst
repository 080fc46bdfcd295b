Spare cells and the ECO stage
=============================

Spare cells
-----------

Each level holds clusters of 15 spare cells for metal-only ECOs: two
``SDFHx1`` and one ``SDFHx2`` scan flop, ``NAND2x1``, ``NAND2x2``,
``NOR2x1``, ``NOR2x2``, ``INVx1``, ``INVx2``, ``INVx4``, ``BUFx2``,
``BUFx4``, ``AO22x1`` and ``OA22x2``, all LVT, with one ``TIELOx1`` holding
every input low, the flops' D, SI and SE included. Instances are named
``spare_<cluster>_<n>``, the tie ``spare_<cluster>_tie`` and its net
``spare_<cluster>_low``; outputs are left open. The slice has 22 clusters
(330 cells, 49.7 um2), the top 18 (270 cells, 40.7 um2), about 1% of each
level's cells (``flow/common/spares.tcl``).

A cluster needs a 14 x 7.2 um box clear of macros, slices and hard
blockages, which keeps it out of the memories' halos, the slice's keep-out,
the top's channels and the engine-port strip; the centres are spread evenly
over what is left. The clusters are made after global placement and scan
stitching, held while an incremental global placement makes room, and then
legalised with the rest. The spare flops sit on the core clock with their
inputs tied, since a tied clock would leave them unclocked, which sign-off
rejects. Every spare is held against repair; the flops are released only
while the tree is built, because a held sink stops the tree builder. In a
first run without that hold, placement repair shrank all 22 ``SDFHx2``
spares to ``SDFHx1``; ``check_spares``, called at every stage, now stops a
run whose spares changed, lost a tie or lost their clock.

Runs on the layouts of commit b3f3fbd, before and after the spares (the
router's DRC count is its own check):

.. list-table::
   :header-rows: 1

   * - figure
     - slice before
     - slice after
     - top before
     - top after
   * - placed cells
     - 32,831
     - 33,845
     - 26,643
     - 26,753
   * - cell area (um2)
     - 5,918.0
     - 6,007.7
     - 3,394.6
     - 3,411.0
   * - sign-off setup, hold (ps)
     - +45.0, +3.9
     - +43.7, +3.8
     - +38.3, +0.1
     - +47.4, +2.7
   * - router violations
     - 0
     - 0
     - 0
     - 0

With the spares the top's tree stopped with "invalid command name NULL":
the clock mux's input stood twice in the list of pins to hang, since its
net lies in two levels of the tree, and the chain-end latches' source net
was read after the mux had been hung. Both were fixed in
``flow/common/cts.tcl`` (commit df590c4).

ECO stage
---------

``8_eco`` runs between detailed route and the final stage. It extracts the
routed layout and checks every mode (func, shift, capture, mbist) for setup
at the slow corner and hold at the fast corner, one corner a session, as
sign-off times them. A mode with an end that misses is repaired in one
session with both corners loaded, with hold repair held to the ends that
miss; only new and resized cells move, their nets are routed again, and
every mode is checked again. With no miss the routed database goes on
unchanged. Its report is ``build/LEVEL/8_eco.rpt``.

In the layouts of commit 7a6b463 the slice had no hold miss and five setup
misses of up to 10.7 ps at the ``scan_out`` ports in the flow's own timing,
which repair could not change (0 cells); sign-off times those outputs at
+16.9 ps. The top had one hold miss in shift at FF::

   before shift hold fast: 1 ends miss, worst -2.2 ps
   repair shift: 1 cells new or resized, 2 nets routed again

A scratch copy of the routed slice with the hold uncertainty raised from 8
to 15 ps showed the repair at work: 35 func ends missing hold (worst
-2.0 ps) went to none (worst +0.1 ps) with 39 buffers and one resize, 80
nets routed again without a routing violation, and setup from 19.7 to
17.7 ps. That copy was not committed.
