Release 1.1 metal-only ECO of the top
=====================================

Release 1.1 changes three things at the top (Interface, sections APB
registers and TAP and memory BIST): ID reads 0x1C2C0101, IDCODE reads
0x20C2C001, and STATUS gains BIST_DONE (bit 8) and BIST_FAIL (bit 9), the
core's BIST result through two-flop ``pclk`` synchronizers. The 1.0 RTL,
scripts and databases are unchanged. The RTL and bench change is
``eco/release_1_1.patch``, which ``make eco-sources`` applies to a copy of
the sources in ``build/im2col_top_eco/src``, and the layout change is
``eco/release_1_1.tcl``, run by ``make eco-layout`` on the routed 1.0 top
(``build/im2col_top/9_final.odb``). It uses spare cells only, keeps every
cell in its place and under its name, rewires the spares and the nets that
the change touches, routes those nets again and writes the database, the
netlist, the wires and the DEF, from which ``make eco`` streams the GDS.

Figures below are from the layout of commit 6b330c1, which the whole
sign-off run named further down also judged.

Logic
-----

.. list-table::
   :header-rows: 1

   * - function
     - implementation
   * - ID bit 0 reads 1
     - An AO22 ORs ID's existing read term (setup or reset, read, word 0)
       into bit 0's read-data input, which reads 0 for ID in 1.0.
   * - IDCODE bits 29:28 capture 2 instead of 1
     - Bit 28's capture term (Capture-DR with IDCODE) moves to a spare tie,
       and an AO22 ORs the same term into bit 29's input.
   * - the fail summary ``fail_report``
     - An OR of the 24 fail flags' inverted outputs, 23 two-input spares
       (NAND2 and OA22 on inverted inputs, NOR2 and AO22 on true ones, with
       inverters where a pair's polarities differ), into a spare flop on the
       core clock.
   * - the reported done ``done_report``
     - ``done_delay`` takes the true done, and a NOR2 of its inverted output
       and the inverted D input of the done flop (the done register's next
       value) feeds ``done_report``.
   * - the synchronizers
     - Two pairs of spare flops, each stage behind a NOR2 of the previous
       stage's inverted output and the inverted APB reset, all four moved
       from the core clock to the nearest leaf of the APB clock.
   * - STATUS bits 8 and 9
     - A NAND2 of the existing STATUS read term and the word decode gives
       the inverted read of STATUS; a NOR2 with each synchronizer's inverted
       output and an AO22 OR the bit into its read-data input.

The patched RTL names the new registers as the synthesis of the patched
sources does (``u_bist_report.done_delay``, ``done_report``, ``fail_report``
and ``u_regfile.u_bist_done_sync.stage1`` to ``u_bist_fail_sync.stage2``).
In the layout they are spares, named by their output nets
(``u_bist_report.done_report_n`` and so on), which the constraints of the new
crossing (``constraints/im2col_top_eco.sdc``) and the sign-off configuration
use.

Spares used
-----------

``build/im2col_top_eco/eco_changes.tsv`` lists each spare, what it became,
its master and place. The change uses 48 of the top's 270 spares and one
cluster's tie net, and 222 spares stay free for later changes.

.. list-table::
   :header-rows: 1

   * - kind
     - used
     - for
   * - SDFH (flop)
     - 7
     - ``done_delay``, ``done_report``, ``fail_report`` and the four
       synchronizer stages
   * - NAND2
     - 13
     - the flags' OR, the inverted read of STATUS
   * - NOR2
     - 10
     - the flags' OR, the reported done, the four synchronizer clears, the
       two STATUS terms
   * - AO22
     - 7
     - the flags' OR, the OR into the read-data inputs of ID bit 0 and
       STATUS bits 8 and 9, and into IDCODE bit 29
   * - OA22
     - 5
     - the flags' OR
   * - INV
     - 6
     - polarity inside the flags' OR, the done register's next value, the
       STATUS decode

By cluster (``spare_<cluster>_<n>``): 0 (beside the done flop and the TAP)
10, 15 (beside the APB registers) 11, 14 8, 11 6, 6 5, 5 4, 7 3 and 9 1.
The flags' OR takes the clusters that are left after the flops, the IDCODE
gate and the synchronizers' gates, because it has a sixth of a core cycle
to spare.

Scan
----

Each new flop joins a different chain, between two flops of its own domain
that are linked directly, so no lockup latch is needed. Chain 3, one flop
longer than the others in 1.0, takes none, and every chain now holds 400 of
the top's own flops (5,248 to 5,252 with the slices'). Each chain that took
a flop has one more inverting stage, so all eight ``scan_out`` pins now
carry true data (seven were inverted in 1.0); the 1.1 chain map is
``handoff/test/im2col_top_eco/im2col_top_chains.rst``.

.. list-table::
   :header-rows: 1

   * - chain
     - new flop
     - between
   * - 0
     - ``u_regfile.u_bist_done_sync.stage1``
     - ``u_regfile.layer_shape[17]`` and ``layer_base[17]``
   * - 1
     - ``u_regfile.u_bist_done_sync.stage2``
     - ``u_regfile.apb_prdata[14]`` and ``layer_base[11]``
   * - 2
     - ``u_regfile.u_bist_fail_sync.stage1``
     - ``u_regfile.apb_prdata[4]`` and ``apb_prdata[22]``
   * - 4
     - ``u_bist_report.done_delay``
     - ``u_mbist_controller.u_engine.chunk_error[15]`` and ``[13]``
   * - 5
     - ``u_regfile.u_bist_fail_sync.stage2``
     - ``u_regfile.apb_prdata[18]`` and ``apb_prdata[2]``
   * - 6
     - ``u_bist_report.done_report``
     - ``u_mbist_controller.running`` and ``done``
   * - 7
     - ``u_bist_report.fail_report``
     - ``u_mbist_controller.fail[6]`` and ``fail[9]``

The versions of the script that led here (``runs/README.rst``): a first
version put the three core flops into chain 3 and the four APB flops
into chain 0, in two groups. The target check then failed (``FAIL chains:
8 chains, lengths 403 399 399 403 399 399 399 399 ... differ by more than
one flop``), and the core flops, side by side on one leaf, held 3.6 ps of
hold at FF on their links, under the top's ECO margin of 4 ps. Spreading
the flops over the chains fixed both. A second version took the spares in
the order of the script's sections, so that the flags' OR used up the
clusters beside the APB registers and the synchronizers' gates sat up to
120 um from their flops; taking the flops and synchronizers first put each
synchronizer in one cluster, and a third version that took the read terms
before the OR missed setup at ``fail_report`` by 54 ps, so the OR comes
before them.

Routing
-------

The script routes 110 nets again: the new nets, the 1.0 nets that gained or
lost a pin (the flags' outputs, the done flop's output and input, the read
terms, the scan links, the tie net, and the clock leaves that the spare
flops left or joined), incrementally with the router's ECO mode, which
keeps every other wire. The router ends with no violation
(``build/im2col_top_eco/eco.drc`` is empty). Their wires after the change
(``build/im2col_top_eco/nets_by_layer.txt``):

.. list-table::
   :header-rows: 1

   * - layer
     - length (um)
   * - M2
     - 242.5
   * - M3
     - 383.0
   * - M4
     - 412.4
   * - M5
     - 599.7
   * - M6
     - 2,502.2
   * - M7
     - 2,163.1
   * - vias
     - 2,264

Most of the length is on M6 and M7, on the clock leaves that were routed
again whole and on the flags' outputs, which also reach the TAP.

Timing
------

The flow's ECO check (``make eco-timing``, setup at SS and hold at FF, one
corner a session) before and after the change:

.. list-table::
   :header-rows: 1

   * - mode
     - setup 1.0 (ps)
     - setup 1.1 (ps)
     - hold 1.0 (ps)
     - hold 1.1 (ps)
   * - func
     - +7.7
     - +7.6
     - +4.3
     - +4.1
   * - shift
     - +908.8
     - +908.8
     - +4.3
     - +4.1
   * - capture
     - +7.7
     - +7.6
     - +4.3
     - +4.1
   * - mbist
     - +7.7
     - +7.6
     - +4.3
     - +4.1

The worst paths are 1.0's, and the small differences come from the
coupling of the wires that were routed again. The OR of the flags ends at
``fail_report`` with +166.0 ps at SS, ``done_report`` with +184.8 ps, and
the two crossing paths into the first synchronizer stages with +301.9 and
+329.1 ps of their 500 ps bound, so their delays differ by 27 ps.

The new flops' clocks and their worst paths at FF, func
(``build/im2col_top_eco/flops_func_fast.rpt``, ``make eco-report``):

.. list-table::
   :header-rows: 1

   * - register
     - spare
     - clock leaf
     - clock arrival (ps)
     - hold at D (ps)
     - hold at SI (ps)
   * - ``u_bist_report.done_delay``
     - ``spare_0_0``
     - ``clknet_leaf_49_clk``
     - 179.8
     - +34.6
     - +19.3
   * - ``u_bist_report.done_report``
     - ``spare_0_1``
     - ``clknet_leaf_31_clk``
     - 183.2
     - +17.0
     - +19.8
   * - ``u_bist_report.fail_report``
     - ``spare_0_2``
     - ``clknet_leaf_31_clk``
     - 183.1
     - +115.6
     - +41.5
   * - ``u_regfile.u_bist_done_sync.stage1``
     - ``spare_15_2``
     - ``clknet_leaf_0__04407_``
     - 64.9
     - +103.6
     - +21.7
   * - ``u_regfile.u_bist_done_sync.stage2``
     - ``spare_15_1``
     - ``clknet_leaf_0__04407_``
     - 64.9
     - +30.0
     - +25.6
   * - ``u_regfile.u_bist_fail_sync.stage1``
     - ``spare_14_0``
     - ``clknet_leaf_4__04407_``
     - 73.6
     - +102.3
     - +32.4
   * - ``u_regfile.u_bist_fail_sync.stage2``
     - ``spare_14_1``
     - ``clknet_leaf_4__04407_``
     - 73.6
     - +42.0
     - +29.5

``_04407_`` is the APB clock behind the clock multiplexer. Its registers
arrive at 64 to 74 ps at FF in func (the 1.0 registers of the read-data
register on the same leaves: 71.8 to 73.5 ps), so the four synchronizer
stages sit within 9 ps of each other and of their neighbours. In shift the
multiplexer passes ``clk`` and they arrive at 176.0 and 184.7 ps, within
9 ps of the core flops around them; the worst hold of the flops after them
in the chains is +8.8 ps. The crossing's hold is not checked, as for every
clk-to-pclk path.

Sign-off
--------

The whole run of the ECO's configuration at commit 7c6bea7 (``signoff run
signoff/im2col_top_eco.toml --record``, in a clean clone) was stopped by the
machine's memory limit while five other runs went on beside it; its second
start failed ``electrical`` alone::

   FAIL  electrical   21 of 25 items passed, 2961 s
           fail slew/func/SS: 9 pins over; worst spare_9_12/B1 0.3417 ns (at most 0.32)

which commit 6b330c1 fixes (section Spares used). Its frozen, equiv, rtl,
crossings, structure, bench, gatesim, coverage and slack checks had passed.

The whole run of commit 6b330c1 with ``--record`` (in the same clone, build
unchanged but for the ECO) passed 31 checks and failed one, ``faults``,
because the machine's disk filled while its six planted faults copied the
project::

   PASS  frozen       4 of 4 items passed, 537 s
   PASS  equiv        6 of 6 items passed, 508 s
   PASS  rtl          6 of 6 items passed, 890 s
   PASS  gatesim      24 of 24 items passed, 946 s
   PASS  crossings    17 of 17 items passed, 1126 s
   PASS  electrical   25 of 25 items passed, 2830 s
   PASS  slack        84 of 84 items passed, 2832 s
   PASS  clocks       41 of 41 items passed, 3592 s
   PASS  ir           2 of 2 items passed, 3757 s
   PASS  drc          3 of 3 items passed, 4727 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   ERROR faults       0 of 6 items passed, 53 s
           error eco_stale_chain_map: the project could not be copied: [Errno 28] No space left on device
   N/A   record       217 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL im2col_top_eco (not signed off): 31 passed; failed: faults

The record it wrote is committed in ``runs/signoff.csv``. After space was freed, the faults check alone (``signoff run
signoff/im2col_top_eco.toml --only faults``) passed with two faults brought
to the final ECO (the chain map check's message and the constraint patch's
context had followed an earlier version)::

   PASS  faults       6 of 6 items passed, 764 s

That run is therefore not a SIGNOFF PASS. At the release commit, 62c2d87,
with the ECO's netlist, parasitics and GDS unchanged, a further whole run
with ``--record`` gave ``SIGNOFF PASS im2col_top_eco: 32 passed`` and
wrote the same record, and the release run from a clean clone gave
``SIGNOFF PASS im2col_top_eco: 33 passed`` with the same figures
(``release-1.1.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 top (whole run, d870064)
     - ECO top (whole run, 6b330c1)
   * - setup slack
     - +16.6 ps
     - +17.4 ps
   * - hold slack
     - +3.9 ps
     - +3.9 ps
   * - power at the workload's peak
     - 222.9 mW
     - 222.9 mW
   * - IR drop (VDD)
     - 2.09%
     - 2.09%
   * - port skew
     - 36.1 ps
     - 36.3 ps
   * - logic cells of the top, all levels
     - 11,411, 116,315
     - 11,442, 116,346
   * - cells added, removed, moved, resized
     - none
     - 0, 0, 0, 0
   * - nets routed again
     - none
     - 120 (sign-off's count; the script routed 110, and sign-off also
       counts the nets whose wires the router's ECO mode touched)

Sign-off's count of the top's logic cells rises by 31 with no cell added,
which suggests that it counts spares once they drive logic; that was not
looked into further. The IR sum with the slice's whole run (``make eco-ir-sum``) gives
2.906% on VDD at 1.25 times the workload's power, against 3%.

Picture
-------

.. image:: ../doc/im2col_top_eco_changes.png

The changed area, x 110 to 370 um and y 90 to 230 um of the top
(``make doc/im2col_top_eco_changes.png``): cells in grey, the spares used in
red, the wires of the nets routed again by layer (M2 blue, M3 green, M4
orange, M5 purple, M6 cyan, M7 olive). The slices are the grey blocks at the
bottom, and the fail flags and the TAP lie in the column above the channel
between slices 1 and 2.
