First whole sign-off runs
=========================

Runs: ``signoff run signoff/im2col_slice.toml -j 6 --record`` at commit
24d9623, and ``signoff run signoff/im2col_top.toml -j 8 --record`` at
commit 2f54c80, each on the databases that ``make route`` builds there. The
figures of both are in ``signoff.csv``. The slice took 30 minutes and the
top 65, most of the top's in DRC.

Slice
-----

The first whole run of the slice, at commit 39c3028, failed only its
gate-level runs of ``bist_fault``::

   fail final/test=bist_fault,ram_fault=u_slice1.u_line.u_pair_b_high: fails from seed1, seed2, seed3, ones
   ERROR 6330.6 ns run bist_fault: BIST passes slice 1 line-buffer macro 3, expected fail

Sign-off flattens the netlist and names the macro
``u_u_line.u_pair_b_high.u_ram``, so the fault name matched no memory and
the faulty macro passed. The memory models and the testbench now take ``*``
in ``+ram_fault`` for any text, the run names ``u_slice1.*u_pair_b_high``,
and the gate-level runs pass (24 of 24). The run at commit 24d9623 ended::

   SIGNOFF PASS im2col_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

with setup +45.0 ps and hold +3.9 ps in every mode (SS and FF), IR drop
0.18% at 32.1 mW against 0.3%, register skew 55 ps and latency 199 ps,
coverage 100% of lines and branches, mutants 27 of 30 and 19 of 20. Its DRC
ran on 36 of the die's 144 windows and found no violation there.

Top
---

The run at commit 24d9623 was stopped after its timing, grid, power and IR
checks, once it had shown one miss besides the stale rows of the pending
list::

   fail hold/shift/FF: -0.005795 ns (at least 0), u_regfile.layer_padding[15]$_SDFFE_PP0P_/QN
        to u_start_control.pad_right[3]$_DFF_P_/D; 42 of 8578 endpoints miss

Commit 2f54c80 hangs the clock mux's ``clk`` input on the core tree (Design
review, D18). The run there ended::

   FAIL  drc          3 of 4 items passed, 3687 s
         fail rule/M4.S.2: 12 of 'Min. horizontal spacing between M4 : 40nm' at (357.67, 59.33) in im2col_top,
         (357.63, 59.33) in im2col_top, (357.67, 61.64) in im2col_top and 9 more; stock blocks have none
   SIGNOFF FAIL im2col_top (not signed off): 28 passed; failed: drc

.. list-table::
   :header-rows: 1

   * - figure
     - slice (24d9623)
     - top (2f54c80)
   * - setup, worst mode at SS
     - +45.0 ps
     - +38.3 ps
   * - hold, worst mode at FF
     - +3.9 ps
     - +0.1 ps (shift)
   * - static IR drop
     - 0.18% at 32.1 mW
     - 1.96% at 200.2 mW
   * - register skew, latency
     - 55 ps, 199 ps
     - 48 ps, 345 ps
   * - router violations, DRC markers
     - 0, 0 on sampled windows
     - 0, 12
   * - cells (logic, placed)
     - 26,139, 32,831
     - 11,411, 26,643 (all levels 115,967)

The markers lie in slice 2, 0.4 um west of its east line-buffer macro
(slice coordinates x 97.0 to 97.1 um, y 55 to 57 um), where the router
reaches the macro's M4 pins. They belong to the slice's own routing, which
the router's checker with the technology LEF's rules passes; the slice's
own DRC sampled other windows, so every slice is likely to hold them. They
stay in ``signoff/pending`` until the slice's pin access is mended and its
DRC runs on every window. ``make ir-sum`` adds the two levels' drops to
2.14% (VDD) at the workload's power, 2.67% at 1.25 times, within 3%.
