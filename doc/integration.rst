Integration notes
=================

Nyanza-IM2COL is handed to chip integration as one hardened block,
``im2col_top``, which contains four placed copies of the hardened window
slice ``im2col_slice``. The accelerator places one ``im2col_top`` in each of
its 16 compute clusters, with the four systolic engines of the cluster
abutting its south edge. The design, its budgets and its floorplan are
described in the Specification, the ports and registers in the Interface
document, and the scan chains and the BIST procedure for the tester in the
Production test document.

The figures below come from the routed layouts of release 1.4 (commit
562412c, and fafa002 for the 16-column top) and from the whole sign-off
runs of both levels on them. The views
of those layouts are the ones committed in ``views/``. Release 1.1 changed
the top of release 1.0 by a metal-only ECO (``runs/eco-1.1.rst``), whose
views stay in ``views/im2col_top_eco/`` under the same file names. Release
1.2 builds that change from its sources, and sections Memory BIST through
the TAP, Spare cells and Scan give what it changed. On these layouts
the 12-column slice is open on its die-area goal, and the 12-column top
passes every check but the one that asks for a signed-off slice. Both
16-column levels are signed off. The project's own checks
pass at both widths: flat timing, scan shift, BIST and reset on the routed
netlists, the floorplan and clock targets, the bump map and the chain maps.

Hand-off views
--------------

``make handoff`` builds these views of each level in ``build/handoff``.

.. list-table::
   :header-rows: 1

   * - view
     - ``im2col_top``
     - ``im2col_slice``
   * - GDS
     - the top with the four slices merged
     - the slice alone
   * - LEF
     - outline, pins and obstructions
     - outline, pins and obstructions
   * - Liberty
     - slow, typical and fast corners
     - slow, typical and fast corners
   * - netlist
     - gate level, slices as instances of ``im2col_slice``
     - gate level with the four SRAM macros
   * - SPEF
     - the top's own nets
     - the slice's nets
   * - SDC
     - one flat file a mode (func, shift, capture, mbist)
     - one flat file a mode
   * - pin map
     - ``im2col_top_pins.csv``
     - ``im2col_slice_pins.csv``
   * - bump map
     - ``im2col_top_bumps.csv``
     -

``make views`` copies every view but the GDS, the netlists and the SPEF into
``views/im2col_top`` and ``views/im2col_slice``, where they are committed.
The sign-off command's ``rebuilt`` check (``signoff/*.views.toml``) holds
each committed view equal to the one that ``make handoff`` built last. The
GDS, netlists and SPEF are not committed, and ``make handoff`` writes their
sha256 sums into ``build/handoff/CHECKSUMS`` with the commit it built. Each
generated view names its generator in its first line.

The SRAM macros (``fakeram_256x128`` and ``fakeram_256x64``) take their LEF,
Liberty and GDS from the ASAP7 platform. Their Liberty has typical timing
only, so timing through them is derated by 10% (Specification, section Read
path), and figures that depend on them are estimates.

The slice views are needed only to rebuild or time the top. Flat timing of
the chip reads the top's netlist and SPEF and, for each slice instance, the
slice's netlist and SPEF under that instance's path. The Liberty views were
written without driving cells on the inputs, so the integrator's timer adds
its own.

Constraints
~~~~~~~~~~~

Each SDC is plain SDC 2.1 with times in ps and capacitances in fF: clocks,
case analysis for its mode, derates, loads and drivers, input and output
delays, and the exceptions with their reasons as comments. It needs no
variable, procedure or file of this project's machines.
``scripts/flat_sdc.tcl`` writes it by reading ``constraints/LEVEL.sdc`` in
OpenSTA on the routed level at the three corners, as sign-off reads it after
the clock tree, and writing every constraint again with its values.

The port budgets count from the mean clock arrival of the level's registers
(Specification, section Port budgets). The flat SDC therefore gives each
input and output delay a ``-reference_pin``: the clock pin of the register
whose arrival lies nearest that mean at every corner, and a comment gives
the mean at each corner. The SDC is thus written for the routed netlist
that it was made from, and its clocks are propagated. A chip-level session
reads it with the top's instance as the current instance.

``make sdc-check`` reads the source and the flat SDC in two OpenSTA
sessions of the routed level and requires the same constraints as written
back by the timer, and the same endpoint slacks and port slacks at every
corner, in every mode. ``make sdc-check-faults`` shows that it refuses a
flat SDC that has lost the BIST case analysis, one with a changed engine
budget, and one that sources a file. ``make handoff`` ships no SDC that
fails the check.

Pin and bump maps
~~~~~~~~~~~~~~~~~

The pin map lists each signal pin of the routed DEF with its direction,
edge, layer and the centre of its shape in µm from the southwest corner,
along each edge from its west or south end (``scripts/pin_map.py``). The
supply pins are the M6 straps of the slice and the M9 straps of the top,
and are given in the LEF.

The bump map lists the 55 bumps that the top's grid is built for, with
their supply, centre, pad size and the M9 straps of their supply that each
pad covers (``scripts/bump_map.py``, on the grid of
``scripts/bump_sources.py``). Sign-off's IR-drop analysis feeds each bump
at five points along each of those straps within its pad
(``signoff/im2col_top.bumps.toml``).

Clocks and resets
-----------------

The integrator provides three clocks and three resets. No clock is divided
or forwarded at the boundary.

.. list-table::
   :header-rows: 1

   * - pin
     - what to provide
   * - ``clk``
     - core clock, 1.0 GHz in function, capture and memory BIST, 100 MHz
       during scan shift
   * - ``pclk``
     - APB clock, 200 MHz, asynchronous to ``clk``, and stopped during scan
       shift
   * - ``tck``
     - TAP clock, 50 MHz, asynchronous to ``clk`` and ``pclk``
   * - ``rst_n``
     - core reset, active low and asynchronous, held low across at least
       two rising edges of a running ``clk``
   * - ``presetn``
     - APB reset, active low and asynchronous, held low across at least two
       rising edges of a running ``pclk``
   * - ``trst_n``
     - TAP reset, active low and asynchronous, which acts at once
   * - ``test_mode``
     - 0 in function and memory BIST, 1 in scan shift and capture, and
       static within a mode
   * - ``scan_en``
     - 1 during scan shift only, and changed only while ``clk`` and
       ``pclk`` are stopped

Insertion delay
~~~~~~~~~~~~~~~

Each clock pin reaches its registers through the level's own tree. The
Liberty views give the earliest and latest register from the pin as
``min_clock_tree_path`` and ``max_clock_tree_path``, read here at an input
transition of 20 ps. The port budgets count from the registers' mean
arrival, which sign-off measured with a ``BUFx4`` driving the pin. The top's
``clk`` figures include the slices' registers, which lie up to 36 ps from
the top's mean (Specification, section Clock trees).

.. list-table::
   :header-rows: 1

   * - pin
     - corner
     - Liberty, earliest to latest (ps)
     - mean at sign-off (ps)
   * - slice ``clk``
     - slow
     - 129.3 to 203.9
     - 192.5
   * -
     - typical
     - 98.0 to 149.6
     - 143.1
   * -
     - fast
     - 79.6 to 121.4
     - 116.0
   * - top ``clk``
     - slow
     - 248.2 to 371.9
     - 335.0
   * -
     - typical
     - 191.5 to 276.9
     - 248.2
   * -
     - fast
     - 158.4 to 228.5
     - 199.5
   * - top ``pclk``
     - slow
     - 122.6 to 141.9
     - 134.2
   * -
     - typical
     - 91.1 to 105.6
     - 98.6
   * -
     - fast
     - 72.8 to 84.5
     - 78.4
   * - top ``tck``
     - slow
     - 135.9 to 143.6
     - 188.6
   * -
     - typical
     - 106.7 to 112.7
     - 142.9
   * -
     - fast
     - 89.9 to 94.9
     - 117.0

The Liberty column gives the rising clock. The means come from the whole
sign-off runs and are the same in func, capture and mbist. In shift, where
``pclk`` is stopped, the top's ``clk`` means are 0.1 ps lower and the others
are unchanged. The flow's clock report (``make target-check``) gives a mean
register insertion of 195.1 ps at the slow corner and 115.6 ps at the fast
corner for the slice's ``clk``, and 332.6 and 200.9 ps for the top's, and
puts the slices' registers at most 31.4 ps from the top's mean.

Power-up and resets
~~~~~~~~~~~~~~~~~~~

At power-up ``rst_n``, ``presetn`` and ``trst_n`` are held low while
``clk`` and ``pclk`` run, with ``test_mode`` and ``scan_en`` at 0. The resets
may then be released in any order. STATUS reads 0 once the core's first 64
cycles out of reset have passed, and a layer can be started from then on.
MBIST_STATUS reads 0 once the TAP has seen the core's reset flag, for which
``tck`` must run while the flag is high (Interface, section TAP and memory
BIST).

``rst_n`` and ``presetn`` are synchronized inside the top for assertion and
release. A domain enters reset on the second rising edge of its clock after
the pin falls, and leaves it on the second rising edge after the pin rises.
Its ports are held off for exactly that time, so transfers may still
complete in up to two cycles after the pin falls. The resets may be asserted
and released in any order, and each may be used alone. What each does alone
is given in the Interface document, section Clocks and resets. These
consequences matter to the system:

* A network write accepted shortly before the core enters reset may be
  discarded with the write buffer. After a core reset the network repeats
  the writes of the layer, and software starts the layer again, since the
  running layer was aborted.
* For 64 core cycles after a core reset no start is decided. A START written
  in that time is answered after it. A START written while the core is in
  reset, or still pending when the reset begins, is answered with OUTCOME 5
  and starts nothing, and software writes START again.
* A core reset clears the BIST result. MBIST_STATUS then reads 0, except
  OUTCOME, which reads 3 for a run that the reset aborted.
* A TAP reset leaves a BIST run and its result in place, and drops only a
  start that has not yet been requested. An answer that the core has
  already decided is still read after the TAP reset (Interface, section
  TAP and memory BIST).

Port budgets
------------

The budgets are given in the Specification, section Port budgets. The
table gives the worst slack of the paths from each input group and to each
output group, setup at the slow corner and hold at the fast corner, over
func, capture and mbist, and over shift for the scan ports. It comes from
the flat SDC's session of ``make sdc-check`` on the routed build
(``build/handoff_work/LEVEL/check_MODE.ports``), which reads the
flow's SPEF. Sign-off extracts the wires again, so its figures differ
slightly.

.. list-table::
   :header-rows: 1

   * - ports
     - level
     - budget
     - setup slack (ps)
     - hold slack (ps)
   * - ``net_wr_valid``, ``net_wr_addr``, ``net_wr_data``
     - top
     - 450 ps input delay
     - +137.2
     - +11.2
   * - ``net_wr_ready``
     - top
     - 450 ps output delay
     - +161.0
     - +61.6
   * - ``eng0_ready`` to ``eng3_ready``
     - top
     - 350 ps input delay
     - +82.0
     - +42.3
   * - ``engN_valid``, ``engN_last``, ``engN_data``
     - top
     - 350 ps output delay
     - +148.6
     - +76.4
   * - ``apb_*`` inputs
     - top
     - 2.5 ns on ``pclk``
     - +1975.2
     - +9.8
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - top
     - 2.5 ns on ``pclk``
     - +2246.2
     - +49.0
   * - ``jtag_tms``, ``jtag_tdi``
     - top
     - 8 ns on ``tck``
     - +11496.1
     - +81.6
   * - ``jtag_tdo``, ``jtag_tdo_en``
     - top
     - 8 ns from the falling edge of ``tck``
     - +1882.7
     - +10035.1
   * - ``scan_in``
     - top
     - 4 ns in shift (40% of the period)
     - +5733.6
     - +13.7
   * - ``scan_out``
     - top
     - 4 ns in shift (40% of the period)
     - +946.7
     - +4999.9
   * - ``rd_rsp_*``, ``cfg_*``, ``ctl_start``, ``rst_n``
     - slice
     - 300 ps input delay
     - +56.8
     - +7.2
   * - ``rd_req_*``, ``ctl_busy``
     - slice
     - 550 ps output delay
     - +56.8
     - +23.2
   * - ``eng_ready``
     - slice
     - 380 ps input delay
     - +98.9
     - +19.5
   * - ``eng_valid``, ``eng_last``, ``eng_data``
     - slice
     - 380 ps output delay
     - +121.6
     - +48.1
   * - ``mbist_start``
     - slice
     - 500 ps input delay
     - +326.5
     - +18.5
   * - ``mbist_done``, ``mbist_fail``
     - slice
     - 500 ps output delay
     - +218.2
     - +66.5
   * - ``scan_in``
     - slice
     - 4 ns in shift
     - +5823.7
     - -0.2
   * - ``scan_out``
     - slice
     - 4 ns in shift
     - +911.0
     - +5003.8

The slice's worst paths from ``rst_n``, ``rd_rsp_*`` and ``cfg_*`` and to
``rd_req_*`` are one path: ``rst_n`` gates ``rd_req_valid`` directly, so it
has 300 ps in and 550 ps out of the cycle.
The ``eng*`` budget of 350 ps assumes that each engine's input registers lie
against the top's south edge. The scan ports also hold 40% of the 1 ns
period in func, capture and mbist, where ``scan_out`` has +50.8 ps at the
top and +14.0 ps at the slice. The reset inputs are bounded to one period of
their domain's clock and have no hold check (``rst_n`` +148.6 ps,
``presetn`` +2364.7 ps, ``trst_n`` +19565.4 ps).

The slice's ``scan_in`` misses hold by 0.2 ps at the fast corner against
its own budget alone. Flat timing of the top, which times the real paths in
place of the budget, gives the path from ``scan_in[0]`` into ``u_slice0``
+14.7 ps in shift and finds no hold miss.

Floorplan and pins
------------------

The top is 519.912 x 230.040 µm. Its width follows from
the slice outline (Specification, section Floorplan), and the flow computes
it again from the slice outline of each build. Signals route on M1 to M7.
M8 and M9 carry power only, and the chip routes no signal over the top on
them. The pins are on M3 on the north and south edges and on M4 on the west
edge. The pin map gives each one.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - count
   * - north
     - ``clk``, ``rst_n``, ``pclk``, ``presetn``, ``apb_*``, ``net_wr_*``
     - 226
   * - west
     - ``tck``, ``trst_n``, ``jtag_*``, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - 24
   * - south
     - ``eng0_*`` to ``eng3_*``, each under its slice, west to east
     - 780
   * - east
     - none
     - 0

Power, IR drop and bumps
------------------------

Sign-off measures power at the typical corner over the peak window of the
testbench's workload, in which every slice issues a vector, four bank reads
are granted and the network writes in every cycle. In the runs of both
levels that window runs from 1,282 to 1,537 ns (256 cycles).
The table gives func at 12 columns, and shift and capture follow in their
own section below. SRAM power is the estimate of the Specification (3 mW
per ``fakeram_256x64`` and 5 mW per ``fakeram_256x128``), so every figure
below is an estimate.

.. list-table::
   :header-rows: 1

   * - figure, func at the workload
     - slice
     - top
   * - total power
     - 36.8 mW
     - 227.1 mW, 1.9 W/mm² over the die
   * - clock tree
     - 2.8 mW
     - 2.8 mW
   * - registers
     - 7.2 mW
     - 3.9 mW
   * - other logic
     - 3.5 mW
     - 9.4 mW
   * - macros
     - 23.3 mW (four line-buffer SRAMs)
     - 211.0 mW (four slices at 36.8 mW each, eight banks)
   * - static IR drop, VDD and VSS
     - 0.208% and 0.208% (1.46 mV), within 0.3%
     - 1.337% and 1.362% (9.36 and 9.53 mV), within 2.1%

The drops of the two levels add to 1.570% on VSS at the workload's power
(``make ir-sum``: 1.362% at the top and 0.208% in the slice), 1.962% at
1.25 times that power, within the specification's 3%. On VDD they add to
1.545%, 1.932% at 1.25 times. The top's worst drops lie at its third slice
(322.6, 79.5 µm on VDD) and at a clock buffer above it (319.6, 135.8 µm on
VSS).

The top's grid and its IR-drop analysis assume 55 bumps, 28 VDD and 27 VSS,
on a 50 µm array that fills the die: as many columns and rows as hold a
whole pad of 16 µm, centred on the die. On the 12-column top that is 11
columns and 5 rows from (14.492, 15.020) µm, VDD where column plus row is
even. The chip places each top so that its bumps fall there, with the same
supply pattern. The bump map gives each bump. M8 (horizontal) and M9
(vertical) carry 2 µm VDD and VSS straps 1 µm apart, a pair every 10 µm,
with one pair centred under each row and column of bumps, so that each pad
covers an M9 strap of its own supply. The slice takes its
supply from the top's M7 straps through its M6 pins.

Scan shift and capture
~~~~~~~~~~~~~~~~~~~~~~

The tester's supply also carries scan shift and capture. Sign-off's power
and ir checks measured both at each level on the layouts of release 1.1,
with two testbench runs on the routed netlists, and the figures of this
section, func included, are from those layouts. Both hold ``test_mode`` high and
``pclk`` stopped low, and shift a random pattern of 5,251 bits, the length
of the longest chain, into every chain at 100 MHz. ``+test=scan_shift_power``
is measured over the whole shift, 52.5 µs. ``+test=capture_power`` then
lowers ``scan_en``, gives two ``clk`` pulses 1 ns apart (launch and
capture) and shifts the result out, and is measured over the two pulses.
Each run prints its window in ``FIGURE`` lines. The sign-off
configurations take the mode, the run and the window from their variables,
whose defaults give the func figures above, and at the top each slice
counts with its own run of the same mode. These commands, run from the
project's root with LEVEL ``im2col_slice`` and then ``im2col_top``, each
with its own ``--out`` folder, made the figures::

   signoff run signoff/LEVEL.toml --only power,ir -D power_mode=shift \
     -D power_workload=+test=scan_shift_power \
     -D power_from=shift_start_ns -D power_to=shift_end_ns

   signoff run signoff/LEVEL.toml --only power,ir -D power_mode=capture \
     -D "power_workload=+test=capture_power +shift_ns=1" \
     -D power_from=capture_start_ns -D power_to=capture_end_ns

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - power
     - static drop, VDD
     - static drop, VSS
     - made by
   * - slice
     - func
     - 35.9 mW
     - 0.238% (1.66 mV)
     - 0.225% (1.57 mV)
     - whole sign-off run
   * - slice
     - shift
     - 17.6 mW
     - 0.122% (0.852 mV)
     - 0.122% (0.851 mV)
     - shift command
   * - slice
     - capture
     - 35.0 mW
     - 0.218% (1.52 mV)
     - 0.213% (1.49 mV)
     - capture command
   * - top
     - func
     - 222.9 mW
     - 2.086% (14.6 mV)
     - 2.039% (14.3 mV)
     - whole sign-off run
   * - top
     - shift
     - 114.6 mW
     - 1.001% (7.01 mV)
     - 1.000% (7.00 mV)
     - shift command
   * - top
     - capture
     - 212.1 mW
     - 1.953% (13.7 mV)
     - 1.907% (13.4 mV)
     - capture command

The top's figures include its four slices (17.6 mW each in shift, 35.0 mW
in capture). The two levels' drops add to 1.123% on VDD in shift and
2.171% in capture (``make ir-sum`` on each pair of runs), against 2.324%
in func, so neither test mode exceeds the func limits. The worst VDD drop
in both lies over ``u_slice3`` (435.2, 74.6 µm), not at the north edge as
in func.

Sign-off takes the period of ``clk`` over the whole run, and a capture
pattern spends nearly every cycle shifting at 10 ns. It therefore refuses
the pattern as the tester runs it ("the workload's window, 52606 to 52608
ns, holds no whole cycle"), and the item stands in ``signoff/pending``.
The capture figures come from the same pattern shifting at 1 GHz
(``+shift_ns=1``). Without cell delays the state that the two pulses start
from does not depend on the shift rate, and a simulation of both routed
netlists unloaded the same captured bits at both rates.

Three points qualify these figures:

* The SRAM estimates count at their 1 GHz value in every mode. In shift
  they are 52 mW of the top's 114.6 mW at a tenth of the clock rate, so
  the shift figures are upper bounds. Without them a slice draws 5.6 mW
  and the top 26.6 mW.
* At the top, sign-off simulates the slices as their RTL, which has no
  chains, so the top's own chain segments, which follow the slices, hold
  a fixed pattern. With the slice's activity, the top's own logic would
  draw 1.39 mW instead of 1.02 mW in shift and 14.3 mW instead of
  9.0 mW in capture. The top would then draw 115.0 mW and 217.4 mW, and
  its capture drop would be about 2.00%, still within 2.1%.
* ``pclk`` stays stopped, so the APB register flops do not capture.

Memory BIST
~~~~~~~~~~~

Memory BIST was measured the same way with ``+test=mbist_power``, which
runs March C- on all 24 macros through the TAP with ``clk`` at 1 ns and
checks that every macro passes. Its window, 420 to 2,973 ns (2,553
cycles), is the part of the run in which every engine accesses its macros,
taken from the span in which ``net_wr_ready`` is low. Release 1.1's slice
draws 29.9 mW and its top 185.1 mW, each slice counting with its own run,
and the static drops are 0.212% and 0.208% (VDD and VSS) in the slice and
1.679% and 1.623% at the top. Together they are 1.891% on VDD, 2.364% at
1.25 times, so memory BIST draws less than the func workload and stays
within every share of the specification's limit, which is stated for that
workload (``runs/mbist-power.rst``). The command is the shift one above
with ``-D power_run=-mbist -D power_mode=mbist -D
power_workload=+test=mbist_power -D power_from=mbist_start_ns -D
power_to=mbist_end_ns``.

The slice placed four times
---------------------------

``u_slice0`` to ``u_slice3`` are placed in R0 at x = 11.988, 141.696,
271.404 and 401.112 µm and y = 4.320 µm, for the slice outline of
119.772 x 120.420 µm. The channels between them are
9.936 µm wide, and those west of ``u_slice0`` and east of ``u_slice3``
11.988 µm. The four instances share one GDS, LEF and Liberty view. Each is
told its place by ``cfg_slice_id``, tied to 0 to 3 in the top, and slice k
serves engine k. Slice k takes output-row runs k, k + 4, k + 8 and so on, so
the engines receive the rows of a layer in that interleave.

The engines abut the top's south edge. Each slice's ``eng_*`` pins lie on
its own south edge, and the top's ``engN_*`` pins lie at the same x on the
top's south edge, 4.32 µm below them, with a buffer of the top's on each in
the strip between. The pins of engine 0 span x = 40.149 to 100.773 µm, and
those of engines 1 to 3 lie 126.468 µm further east each.

The slice is hardened with ``WINDOW_COLUMNS`` at 12 and is instantiated
without a parameter override, so each ``engN_data`` is 192 bits wide, 24
bytes a cycle for each engine and 96 bytes a cycle in all. Window column i
is bits 16i + 15 to 16i (Interface, section Patch vectors). The plan's 16
columns would give 256 bits, 32 bytes a cycle for each engine, and the
engines' input width must follow the hardened value.

Each slice keeps a 12 x 12 µm area at its southeast corner free for a
thermal and process monitor. In top coordinates the four areas span x =
116.520 to 128.520, 242.988 to 254.988, 369.456 to 381.456 and 495.924 to
507.924 µm, at y = 4.320 to 16.320 µm. They hold no cell and no signal wire
of the slice. The slice's M5 and M6 supply straps cross them, and the top's
M7 to M9 straps pass above.

Spare cells
-----------

Each level holds spare cells for metal-only changes, about 1% of its
cells, in clusters of 15. A cluster holds two ``SDFHx1`` and one ``SDFHx2``
scan flop, ``NAND2x1``, ``NAND2x2``, ``NOR2x1``, ``NOR2x2``, ``INVx1``,
``INVx2``, ``INVx4``, ``BUFx2``, ``BUFx4``, ``AO22x1`` and ``OA22x2``, all
LVT, and a ``TIELOx1`` that holds every input of the others low.

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - cells
     - cell area
     - cluster spacing
   * - ``im2col_slice``
     - 22
     - 330
     - 49.7 µm²
     - about 19 µm
   * - ``im2col_top``, its own
     - 18
     - 270
     - 40.7 µm²
     - about 40 µm

The clusters are spread evenly over the core area that is clear of the
memories and their halos, the slices, the keep-out and the narrow strips
(the top's channels and engine-port strip), and they are placed after scan
stitching. The four slice instances share one layout, so a metal change in
the slice applies to all four, and the top holds 1,590 spare cells in
all.

A spare is named ``spare_<cluster>_<n>``, with n from 0 to 13 in the order
above, and the cluster's tie cell is ``spare_<cluster>_tie``, driving the
net ``spare_<cluster>_low``. Every input is on that net, the flops' D, SI
and SE included, and every output is open. The flops' clock pins are on
the level's core clock tree, so a flop taken into use is already clocked,
and the spare flops are on no scan chain. Seen from the top, the slices'
spares are ``u_sliceN/spare_*``.

An ECO finds the spares by name in the routed database or the netlist,
takes the cluster nearest the logic that it changes, moves the inputs that
it needs from the tie net to their new nets, connects the output, and
routes only the nets that it touched. Before each stage of the flow saves
its database, it checks that every cell named ``spare_*`` is still there
at its own size, with its inputs on its tie net, its output open and its
clock on a clock net, and that the count and masters are those placed
(``spare_cells`` and ``spare_masters`` in the database). That check belongs
to the stages of the flow. The ECO of release 1.1 runs on the final
database, after them, and keeps each spare's name, so that no cell is added
or removed; ``build/im2col_top_eco/eco_changes.tsv`` gives what each spare
became, and its new nets are named after the logic. It used 48 of the top's
270 spares, and 222 remain, with every cluster's tie (``runs/eco-1.1.rst``).

The flow's own ECO stage (``8_eco``) repairs timing misses with new cells
and leaves the spares alone. It repairs hold to a margin of 4 ps at the top
and of 0 ps in the slice. In this build it added one hold buffer at the top,
in shift, where one end had 3.9 ps at the fast corner, which left the top's
worst hold in the flow's own timing at 4.3 ps in every mode, and it changed
nothing in the slice.

Scan
----

The top has eight scan chains. Chain k runs from ``scan_in[k]`` through chain
k of slices 0, 1, 2 and 3, then through a segment of top-level flops, to
``scan_out[k]``. Lockup latches sit at the end of each slice chain and each
segment, and wherever a chain changes clock branch. Top chains
0 to 3 hold 5,508 flops, chain 4 holds 5,505 and chains 5 to 7 hold 5,504.
Slice chains 0 to 3 hold 1,277 flops and chains 4 to 7 hold 1,276.
The chain maps for the tester are described in the Production test
document.

In release 1.1 each top chain but chain 3 holds one more flop, a flop of
the ECO, so that chains 0 to 2 hold 5,252 flops and chains 3 to 7 hold
5,248, and every top chain's ``scan_out`` carries true data (seven chains
inverted it in 1.0). The 1.1 chain map is
``handoff/test/im2col_top_eco/im2col_top_chains.csv``.

.. list-table::
   :header-rows: 1

   * - phase
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - shift
     - 1
     - 1
     - ``clk`` at up to 100 MHz, ``pclk`` stopped
   * - capture
     - 1
     - 0
     - ``clk`` at 1.0 GHz, and ``pclk`` for the APB register flops

During shift the APB register flops are clocked from ``clk``, so every chain
shifts from ``clk`` alone. The scan flops have only an inverted output, so a
chain may invert its data. The length and the inversion of each chain follow
from the stitched netlists. The TAP and the synchronizer flops are not on the
chains. With ``test_mode`` high the three resets act directly from their
pins.

Memory BIST through the TAP
---------------------------

The TAP has a 4-bit instruction register, and data registers shift least
significant bit first. MBIST_START is 0x8 and MBIST_STATUS is 0x9. One run
tests all 24 macros, the eight tile banks and the four line-buffer macros of
each slice. The sequence below starts a run and reads its result. TMS is
listed one ``tck`` cycle at a time, and TDI is shown where it matters. It
assumes 20 core cycles a ``tck`` cycle, and a slower ``tck`` lengthens it in
proportion.

.. list-table::
   :header-rows: 1

   * - step
     - TMS
     - TDI
     - ``tck`` cycles
   * - reset the TAP (or pulse ``trst_n``)
     - 1 1 1 1 1
     - any
     - 5
   * - to Run-Test/Idle
     - 0
     - any
     - 1
   * - IR scan of MBIST_START
     - 1 1 0 0, then 0 0 0 1, then 1 0
     - 0 0 0 1 during the four shift cycles
     - 10
   * - DR scan of a 1, which requests the run at Update-DR
     - 1 0 0, then 1, then 1 0
     - 1 during the shift cycle
     - 6
   * - wait in Run-Test/Idle
     - 0 for 135 cycles
     - any
     - 135
   * - IR scan of MBIST_STATUS
     - 1 1 0 0, then 0 0 0 1, then 1 0
     - 1 0 0 1 during the four shift cycles
     - 10
   * - DR scan of the 28 status bits
     - 1 0 0, then 27 zeros and a 1, then 1 0
     - any
     - 33

During each IR scan TDO shows 1 0 0 0, the captured 0b0001. During the last
DR scan TDO shows the status register from bit 0 (DONE) upward. If DONE is
0, the last step is repeated, and the instruction stays MBIST_STATUS.

.. list-table::
   :header-rows: 1

   * - status
     - meaning and action
   * - DONE 1, RUNNING 0, OUTCOME 1, bits 27:4 all 0
     - the run passed on every macro
   * - DONE 1, OUTCOME 1, some of bits 27:4 set
     - the macros whose flags are set failed (bits 11:4 banks 0 to 7, then
       four bits for each slice, pair A low and high, pair B low and high)
   * - OUTCOME 2
     - refused because a layer or another start was in progress. Wait for
       the layer to finish and start again.
   * - OUTCOME 3
     - a core reset aborted the run, or the start request was held across a
       core reset and not run. Start again.
   * - DONE 0, RUNNING 0, OUTCOME 0
     - no start since the last core reset. Start the run.

With the wait shown, the sequence from Test-Logic-Reset takes 195 ``tck``
cycles, 3,900 core cycles, against the specification's limit of 40,000.
During a run ``net_wr_ready`` is low and layer starts are refused.
STATUS.CORE_BUSY does not show a BIST run. The run
leaves every tested macro holding zeros, so the tile must be written again
before the next layer.

From release 1.1 the result can also be read over APB: STATUS.BIST_DONE
(bit 8) and BIST_FAIL (bit 9) follow the core's done and the OR of its 24
fail flags, so software polls STATUS until BIST_DONE is 1 and then reads
BIST_FAIL for the whole run. Which macro failed is still read through the
TAP. An APB reset shows both bits as 0 for two ``pclk`` cycles, and a core
reset clears them with the result (Interface, section APB registers). ID
reads 0x1C2C0101 and IDCODE 0x20C2C001, which is what tells a 1.1 part from
a 1.0 part.

Starting a layer
----------------

Software programs a layer over APB and starts it as follows. The registers
and their fields are given in the Interface document, section APB
registers.

1. Make sure that the network has had every write of the layer accepted. A
   write is in the tile at most 19 core cycles after it is accepted (up to
   nine cycles at the head of the buffer for each of two writes, and one to
   the bank), which is shorter than the APB write, the start crossing and
   the configuration check that follow it.
2. Write SHAPE, KERNEL, PADDING and BASE, in any order.
3. Write CONTROL with START (0x1).
4. Read STATUS until PENDING is 0. OUTCOME then tells the answer: 1 running,
   2 already finished, 3 refused because a layer or a BIST run was in
   progress, 4 configuration error, 5 aborted by a core reset.
5. Read STATUS until OUTCOME is 2. The last vector of the layer has then
   been taken by its engine. After a start refused with 3, or a CLEAR
   while the layer runs, OUTCOME stays as it is, and the end of the layer
   is seen as CORE_BUSY reading 0.
6. Write CONTROL with CLEAR (0x2) where the software wants OUTCOME and
   CORE_RESET cleared before the next layer.

A write to a layer register or to START while PENDING is set completes with
``apb_pslverr`` and changes nothing. The layer registers may be written while
a layer runs, because the running layer uses the core's copy taken at its
start. The next layer can therefore be programmed during the current one and
started once OUTCOME reads 2.

For example, a 3x3 layer at stride 1 of 64 x 8 pixels in two channel groups,
with one-pixel padding and runs of one row, placed at word index 0 with the
groups 64 words apart:

.. list-table::
   :header-rows: 1

   * - register
     - value
     - fields
   * - SHAPE
     - 0x00020840
     - in_width 64, in_height 8, groups 2
   * - KERNEL
     - 0x00001113
     - kernel 3, stride 1, dilation 1, run_rows 1
   * - PADDING
     - 0x00001111
     - top, bottom, left and right 1
   * - BASE
     - 0x00408000
     - base 0, row_pitch 128, group_pitch 64

Layer placement in the tile
---------------------------

A layer of width X, height H and G groups uses, in every bank, the word
indices (base + (y div 8)·row_pitch + g·group_pitch + x) mod 256 for its
rows y, groups g and columns x. Consecutive layers must use different index
ranges, so that the network writes the next layer only into indices that the
running layer does not read. The order between a write and a read of the
same word is not guaranteed otherwise (Interface, section Network write
port). Overlapped writing is possible only when both layers fit in the 256
indices of a bank together, which limits each to 1,024 words when the tile is
split in halves. In the example above the layer uses indices 0 to 127, and
the next one can be written at base 128 while it runs.

The 16-column derivative
------------------------

The derivative of release 2.0 is integrated as ``im2col_top_16``, with
four ``im2col_slice_16`` inside, in place of ``im2col_top``. Its views are
in ``views/im2col_top_16/`` and ``views/im2col_slice_16/`` and its test
files in ``handoff/test/im2col_top_16/``, all named after the cells, and
``make COLUMNS=16 handoff`` builds its GDS, netlists and SPEF. Every rule
of these notes holds for it, with the figures below in place of the
12-column product's. The figures come from the whole sign-off runs of
release 1.4's layouts (``runs/repairs-1.4.rst``) and from the project's own
checks of the same layouts, but for the mbist row.

.. list-table::
   :header-rows: 1

   * - item
     - 12-column product
     - 16-column derivative
   * - outline of the top
     - 532.872 x 230.040 um, slices of 119.772 x 120.420 um at a pitch of
       129.708 um
     - 554.904 x 230.040 um, slices of 125.280 x 125.820 um at a pitch of
       135.216 um
   * - engine ports ``engN_data``
     - 192 bits, straight below each slice's pins on the south edge
     - 256 bits, placed the same way; 1,036 south pins in all
       (``views/im2col_top_16/im2col_top_16_pins.csv``)
   * - bumps
     - 28 VDD and 27 VSS on the 50 um array from (16.436, 15.020) um; M8
       and M9 pairs every 10 um
     - the same array and pattern from (27.452, 15.020) um, and the same
       straps (``im2col_top_16_bumps.csv``)
   * - power at the workload, typical corner
     - 228.2 mW (slices 37.1 mW each)
     - 233.4 mW (slices 38.2 mW each)
   * - static IR drop at the workload, worse rail
     - top 1.173% (VSS; 1.132% on VDD), slice 0.212%, 1.731% together
       at 1.25 times
     - top 1.339% (VSS; 1.195% on VDD), slice 0.226%, 1.935% together
       at 1.25 times
   * - power and IR drop in mbist, measured on the layouts before
       release 1.2
     - top 185.1 mW and 1.679%, slice 29.9 mW and 0.212%
     - top 185.5 mW and 1.507%, slice 30.1 mW and 0.208%
       (``runs/mbist-power.rst``)
   * - clock insertion at the top's ``clk`` pin, slow corner
     - 352.5 ps mean register insertion, slice registers at most 23.5 ps
       from the top's mean
     - 359.3 ps, slice registers at most 25.1 ps from the top's mean
   * - worst slack at the engine ports, slow corner (flat)
     - ``eng3_ready`` into ``u_slice3`` +63.3 ps
     - ``eng3_ready`` into ``u_slice3`` +30.0 ps
   * - worst setup and hold, flat, every mode
     - +6.1 ps (``scan_out[2]``, func) and +4.2 ps
     - +7.0 ps (``scan_out[5]``, func) and +4.4 ps
   * - scan chains
     - 5,504 to 5,508 flops a top chain, 55.1 us a load at 100 MHz
     - 6,121 to 6,124 flops a top chain, 61.2 us a load at 100 MHz
   * - rates
     - every class of the Specification's table
     - the Specification's method at 16 columns; 1x1 kernels and strides
       of 2 and more run slower than at 12 columns (Design review X2).
       Three one-run layers miss it by 6 to 46 cycles (4x4 stride 4 with
       two groups, 3x3 stride 3 with five groups and 7x7 stride 3 with six
       groups; README, Open items)

Known limitations
-----------------

.. list-table::
   :header-rows: 1

   * - limitation
     - figure and run
   * - Sign-off's DRC runs the deck on a sample of windows in each draw, so
       a marker outside the sample is not seen. Markers on the memories'
       pins count only at the top, where the slice's layout is merged.
     - The slice's sign-off DRC samples 36 of its 144 windows a draw, and
       the top's 250 of its 1,248 (at 16 columns 36 of 169 and 264 of
       1,320). Neither level's draw found a marker
       outside the classes that stock blocks also break.
   * - Hold margins are small at the fast corner.
     - At sign-off +4.0 ps in the slice and +4.1 ps at the top. Flat
       timing of both levels gives +4.2 ps in every mode, and its worst
       setup slack is +6.1 ps (``scan_out[2]``).
   * - Timing through the SRAMs rests on their typical-only Liberty with a
       10% derate, so it is an estimate.
     - Every figure of paths through ``fakeram_256x64`` and
       ``fakeram_256x128``.
   * - Power and IR drop rest on the estimated SRAM power. Capture is
       measured on its pattern shifting at 1 GHz.
     - The top 228.2 mW in func (release 1.4), and on release 1.1's
       layouts 212.1 mW in capture and 114.6 mW in shift, with 36.4, 35.0
       and 17.6 mW for each slice.
   * - The slice has 12 window columns, below the plan's 16.
     - 96 bytes a cycle for the four engines, against 128 at 16 columns.
   * - The rate tables hold only without bank conflicts. Where the reads
       of several slices meet in one bank, a slice waits and runs below its
       figure (Design review, D9 and D17).
     - A 2x2 stride-2 layer of three groups at 0.847 to 0.913 vectors a
       cycle with four slices, against 0.988 for its one-slice form.
   * - OpenSTA leaves the registers behind a clock gate whose enable is held
       at 1 untimed, so in shift it finds unconstrained ends that sign-off
       times. It also counts an end that only a ``set_max_delay`` bounds,
       such as a reset synchronizer's first stage, as unconstrained. The
       source and the flat SDC give the same counts. The layout tool times
       those registers in every mode, and flat timing fails if one of them
       ends no timed path.
     - Unconstrained ends in OpenSTA: slice 7,896 in shift and none in the
       other modes, top 3,845 in shift, 7 in capture and 2 in func and
       mbist.
   * - The flat SDC's reference pins are chosen by OpenSTA at the three
       corners together, with the memories' clock pins in the mean.
       Sign-off chooses at each corner alone and leaves the memories out.
     - Means of 194.0, 143.9 and 116.3 ps for the slice's ``clk`` in the
       flat SDC, against 192.5, 143.1 and 116.0 ps at the slice's
       sign-off.
   * - The monitor keep-out is a placement blockage. No routing track or
       pin is reserved for the monitor.
     - 12 x 12 µm at each slice's southeast corner.
   * - The Liberty views leave out the exceptions that name ``-to`` or
       ``-through``, which are the top's clock crossings. The views are
       stricter than the SDC on those paths.
     - Four ``set_max_delay`` and four ``set_false_path -hold`` between
       ``clk`` and ``pclk`` or ``tck``.
