First routing of the top
========================

Runs: the top's stages 6_cts to 9_final and its GDS, on the routed slice's
views, followed by ``signoff run signoff/im2col_top.toml`` without drc,
bench, coverage and mutants, the flat timing of ``make flat-timing`` and the
gate-level simulations of ``tests/gate.mk``. The commits are named with each
step below.

Clock tree
----------

With the slices' clock pins left to the tree builder's nearest nets, the
tree stage gave a core-clock mean of 349 ps at SS and hung the slices'
pins between 2.7 and 159 ps ahead of it, so the slices' registers, 197 ps
behind their pins, came 38 to 194 ps after the top's. Setup of the engine
ports and hold of the slices' outputs into the top both failed::

   wns_slow_ps -69.9, hold_wns_slow_ps -147.5, hold_wns_fast_ps -73.6
   Inserted 2314 hold buffers. Unable to repair all hold checks within margin.

From commit 1567cd3 a buffer at the clock port drives a repeater chain to
each slice pin, the nearer slices wait behind delay buffers, and the top's
own tree hangs behind delay buffers at its root until its registers lead
the slices' by 15 to 30 ps (Specification, section Clock trees). The engine
ports pass straight from the slice pins, so their hold needs that lag, and
their setup allows at most the 30 ps between the levels' budgets.

The gate-level BIST of the routed netlists then failed with bank 0 and
bank 1 reading unknown fail flags. The tree stage had hung both memories on
the nearest tree net, which was the TAP's (``clknet_1_0_0_tck``). From
commit 0798ea9 memories are hung on core-clock nets only, and the stage
stops if a candidate is clocked otherwise.

Sign-off on the first routed top
--------------------------------

At commit 0798ea9 the routed top passed equiv, structure, crossings,
placement, grid, macros, lvs, ir (VDD 1.79%, VSS 1.66% with the bumps as
feed points), power, sdc, constrained and exceptions, and failed::

   fail SS: 780 of 25861 loaded nets have no or partial parasitics: eng0_data[0], ...
   fail port_buffers: 780 ports meet logic with no buffer or pad between: eng0_data[0], ...
   fail hold/shift/FF: -0.004968 ns, apb_pwdata[20] to u_regfile.layer_shape[20]$_SDFFE_PP0P_/D
   fail port_skew/func/SS/clk: 0.13296 ns (at most 0.05), scan_lockup_0_1/CLK at 0.2055, mean 0.3385

The engine ports lay on the slice pins, so their nets had no wire and no
room for a buffer. The slices now stand 16 rows above the south edge, and
each engine port gets a buffer in that strip between the die edge and the
slice pin. In shift the APB flops take ``clk`` through the clock mux, which
the flow, repairing hold in func alone, does not time; the APB inputs now
keep 20 ps more hold in the other modes. The chain-end latches had a chain
of their own from the port buffer and led the mean by 133 ps; they now
branch from the end of the tree's root delay.

.. list-table::
   :header-rows: 1

   * - run
     - setup, SS (ps)
     - hold, FF (ps)
     - notes
   * - stock tree, slices on nearest nets
     - -69.9
     - -73.6
     - 6_cts, estimated wires
   * - chains to the slices, root delay (1567cd3)
     - +72.7
     - -4.3
     - 9_final; ``eng0_ready`` into slice 0
   * - eng_ready hold margin in the slice (0798ea9)
     - +75.8
     - +6.9
     - 9_final
   * - strip of port buffers, latches on the tree's root
     - +3.8
     - +6.1
     - 9_final; ``scan_out`` from the falling-edge latches

The flat timing of that run (both netlists, each level's SPEF, 5% OCV)
missed ``scan_out`` by 3.6 ps at SS in func, capture and mbist, with the
latches' clock 59 ps ahead of the mean, and hold by 3.2 ps at FF in shift
(``u_regfile.layer_padding[15]`` to ``u_start_control.pad_right[3]``).
The whole sign-off run of commit 24d9623 passed ``scan_out`` and the port
registers' skew, and confirmed the hold miss in shift (-5.8 ps on 42
paths), which commit 2f54c80 mended by hanging the clock mux's ``clk``
input on the core tree (Design review, D18). Flat timing then passes every
mode, worst setup +2.3 ps at SS and hold +1.5 ps in shift at FF, and the
whole runs are in ``whole-signoff.rst``.
