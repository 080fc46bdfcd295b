Production test
===============

``im2col_top`` is tested with full scan and memory BIST. Eight scan chains
run through the top and its four slices, and a March C- run started and read
through the IEEE 1149.1 TAP tests all 24 SRAM macros at 1.0 GHz. The test
team receives the following files in ``handoff/test``. Each is generated,
says so in its first line, and is written again by ``make test-handoff``
from the routed netlists and DEFs (the ``GATE_*`` variables of
``tests/gate.mk`` name another build).

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - generator
   * - ``im2col_top_chains.csv``, ``im2col_top_chains.rst``
     - the top's chains: pins, length, segments, lockup latches, polarity
     - ``scripts/chain_map.py``
   * - ``im2col_slice_chains.csv``, ``im2col_slice_chains.rst``
     - the slice's chains, for diagnosis inside a slice
     - ``scripts/chain_map.py``
   * - ``mbist_march_c.svf``
     - the March C- procedure in Serial Vector Format
     - ``scripts/bist_svf.py``
   * - ``mbist_fail_map.csv``, ``mbist_fail_map.rst``
     - each MBIST_STATUS fail flag with its macro and its place in the layout
     - ``scripts/mbist_map.py``

The files in the repository were written from the routed netlists and DEFs
of release 1.4 (commit 562412c), the build whose figures the README gives.

Release 1.1 parts take the files in ``handoff/test/im2col_top_eco``, written
by ``make eco-test-handoff`` from the ECO's netlist and chains: the top's
chain map, in which chains 0 to 2 hold 5,252 flops, chains 3 to 7 hold
5,248 and every ``scan_out`` carries true data, and the SVF, which compares
IDCODE 0x20C2C001. The slice's chain map and the fail-bit map are the same
in both releases. After the SVF's run, STATUS.BIST_DONE and BIST_FAIL can
also be read over APB where the tester drives it.

Parts of the 16-column derivative (release 2.0, ``im2col_top_16``) take
the files in ``handoff/test/im2col_top_16``, written by ``make COLUMNS=16
test-handoff`` from its routed netlists and DEFs: both levels' chain maps
under the cells' names, the fail-bit map and the SVF, which compares IDCODE
0x30C2C001. Its top chains hold 6,121 to 6,124 flops (1,430 or 1,431 in
each slice chain and 400 or 401 in each top segment), so a load takes 6,124
shift cycles, 61.2 us at 100 MHz. At the top chain 7 carries inverted
data at ``scan_out`` and the others true data, and in the slice chain 7
carries true data and the others inverted data. The BIST procedure and its cycle count are the
same as for release 1.1.

Scan
----

Chains
~~~~~~

Both levels have full scan with ``SDFHx*`` flops, which have only an
inverting output, so every flop inverts the chain's data. Chain k of the top
runs from ``scan_in[k]`` through chain k of ``u_slice0``, ``u_slice1``,
``u_slice2`` and ``u_slice3``, then through the top's own segment, to
``scan_out[k]``. The top segment starts with the APB register flops, which
are clocked through the clock multiplexer, and ends with core flops. The TAP
flops and the reset synchronizer flops are not on the chains.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - flops in a chain
     - lockup latches in a chain
     - data at ``scan_out``
   * - ``im2col_top``
     - 8
     - 5,508 in chains 0 to 3, 5,505 in chain 4, 5,504 in chains 5 to 7
       (4 x 1,277 or 1,276 in the slices, and 400 or 401 flops in the top
       segment)
     - 6
     - true, but inverted in chain 4
   * - ``im2col_slice``
     - 8
     - 1,277 in chains 0 to 3, 1,276 in chains 4 to 7
     - 1
     - inverted in chains 0 to 3, true in chains 4 to 7

A lockup latch (``DLLx1``, open while its clock is low) ends each slice chain,
the APB part of each top segment and each top segment. It holds the chain's
data for half a cycle and adds no shift cycle.

.. list-table::
   :header-rows: 1

   * - latch in chain k
     - clock
     - guards
   * - ``u_sliceN/scan_lockup_k_0``, N = 0 to 2
     - ``clk``
     - the partition boundary from slice N to slice N + 1
   * - ``u_slice3/scan_lockup_k_0``
     - ``clk``
     - the partition boundary from slice 3 to the top, and the change to
       the APB clock branch
   * - ``scan_lockup_k_0``
     - APB branch (``clk+pclk`` in the maps)
     - the change from the APB clock branch to the core clock
   * - ``scan_lockup_k_1``
     - ``clk``
     - ``scan_out[k]``, next to which it is placed

The maps list every segment with its first and last flop, and every latch
with its clock and the crossing it guards. ``make chain-map-check`` traces
each chain through the routed netlists, from the scan input through the
``SI`` pin and ``QN`` output of each scan flop, through buffers, inverters
and latches and across the slice instances' scan ports, and fails where the
committed map disagrees with the netlist. It also fails on two faulty maps
kept in ``tests/cases/chain_map``: the top's map with slices 1 and 2 swapped
in chain 3, and the slice's map with chain 5 one flop short.

Protocol
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - phase
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - shift
     - 1
     - 1
     - ``clk`` at 100 MHz, ``pclk`` stopped low, ``tck`` stopped
   * - capture
     - 1
     - 0
     - ``clk`` at 1.0 GHz for the core flops, ``pclk`` for the APB register
       flops, ``tck`` stopped

During shift the clock multiplexer clocks the APB register flops from
``clk``, so every chain shifts on ``clk`` alone. A pattern is loaded and the
previous one unloaded in 5,508 shift cycles, 55.1 us at 100 MHz. The tester
may change ``scan_in`` up to 4 ns after a rising edge of ``clk``. Each
``scan_out`` pin is driven by its lockup latch, so it changes after a falling
edge of ``clk`` and is valid from 4 ns before the next rising edge, where the
tester strobes it.

In capture the scan flops take their functional data and the clock gates
follow their enables. ``clk`` is pulsed at 1.0 GHz for at-speed capture. The
APB register flops are clocked by ``pclk`` again. The paths between ``clk``
and ``pclk`` are asynchronous crossings, which are timed only as delays
bounded to one period, so a pattern pulses one of the two clocks in its
capture window, never both.

The clock multiplexer has no glitch protection, so ``scan_en`` changes only
while ``clk`` and ``pclk`` are both stopped, between the last shift cycle
and the capture pulses and again after them.

With ``test_mode`` high, ``rst_n`` and ``presetn`` bypass their
synchronizers and act directly from their pins. Every scan flop has a
synchronous reset, which enters through its data input, so the resets do not
disturb shifting and are ordinary inputs in capture. ``trst_n`` is held low
through shift and capture. The TAP and its synchronizers are not on the
chains, and in Test-Logic-Reset the TAP holds its BIST request low, so it
sends no unknown value into the core.

No ATPG run was made in the project, so pattern counts and fault coverage
are left to the test team's tool, which reads the chains from the routed
netlist. The shift simulation of the routed netlists (``make
scan-shift-final scan-shift-final-top``) shifts random data through every
chain and finds the lengths and polarities of the maps.

Memory BIST
-----------

TAP
~~~

The TAP has a 4-bit instruction register, which captures 0b0001. Data
registers shift least significant bit first. There is no boundary-scan
register.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
     - length
     - captured value
   * - IDCODE
     - 0x1, selected in Test-Logic-Reset
     - device identification
     - 32
     - 0x20C2C001 (0x10C2C001 in release 1.0)
   * - MBIST_START
     - 0x8
     - start request, taken at Update-DR when bit 0 is 1
     - 1
     - 0
   * - MBIST_STATUS
     - 0x9
     - BIST result
     - 28
     - the status below
   * - BYPASS
     - 0xF and every other code
     - bypass
     - 1
     - 0

.. list-table::
   :header-rows: 1

   * - MBIST_STATUS bits
     - field
   * - 0
     - DONE, the last accepted run has ended
   * - 1
     - RUNNING
   * - 3:2
     - OUTCOME of the last start: 0 none, 1 accepted, 2 refused busy, 3
       aborted by a core reset
   * - 27:4
     - fail flags, one for each macro (section Fail-bit map)

The fields are specified in the Interface document, section TAP and memory
BIST.

Procedure
~~~~~~~~~

The BIST runs in the mbist mode of the constraints: ``test_mode`` and
``scan_en`` low, ``clk`` at 1.0 GHz, ``pclk`` at 200 MHz, ``tck`` at 50 MHz,
``rst_n`` and ``presetn`` released after each was held low across two edges
of its running clock, and no layer started and no network write offered. ``mbist_march_c.svf`` then takes the TAP through
the following steps. The TCK cycles assume that Run-Test/Idle is left and
reached by the shortest path, as SVF players do.

.. list-table::
   :header-rows: 1

   * - step
     - SVF
     - TCK cycles
   * - pulse ``trst_n``, then Test-Logic-Reset and Run-Test/Idle
     - ``TRST ON``, ``TRST OFF``, ``STATE RESET``, ``STATE IDLE``
     - 8
   * - read IDCODE and compare it with 0x20C2C001 (0x10C2C001 in release
       1.0)
     - ``SDR 32``
     - 37
   * - select MBIST_START
     - ``SIR 4 TDI (8)``
     - 10
   * - request the run, which is taken at Update-DR
     - ``SDR 1 TDI (1)``
     - 6
   * - wait in Run-Test/Idle for the march
     - ``RUNTEST IDLE 150 TCK 3.00E-06 SEC``
     - 150
   * - select MBIST_STATUS
     - ``SIR 4 TDI (9)``
     - 10
   * - read the status and compare it with 0x0000005
     - ``SDR 28``
     - 33
   * - total
     -
     - 254

The request crosses to the core through a two-flop synchronizer. The core
accepts it, waits until the network writes it has accepted are in the tile,
and starts the engine of the top and the engines of the four slices
together. Each engine runs March C- (⇕w0, ⇑r0w1, ⇑r1w0, ⇓r0w1, ⇓r1w0, ⇕r0)
on its macros in parallel, one operation a cycle, 2,560 operations in all,
and sets a macro's fail flag on any read that differs from the expected word.
DONE crosses back to the TAP, which copies the fail flags and reads DONE as 1
three TCK cycles later.

The wait is given in TCK cycles and as a least time, so that a tester
running TCK faster than 50 MHz still waits 3 us of core time. In the
gate-level replay DONE read 1 with a wait of 122 TCK cycles or more, 2,720
core cycles from Update-DR of the request to Capture-DR of the status read.
The 150 cycles of the file leave about a fifth more. From Update-DR of the
request to the last status bit the replay of the file takes 3,840 core
cycles, against the limit of 40,000. Those figures come from ``make
bist-gate`` on the routed netlists of commit 2f54c80. With those netlists,
a bench that polled MBIST_STATUS until DONE read 1 (the bench before the SVF
replay) read it at its fifth read, 3,480 core cycles after the request.

Result
~~~~~~

The last compare of the file passes only when DONE is 1, RUNNING 0, OUTCOME
1 and every fail flag 0. A tester that logs the failing TDO bits of that
compare finds the failing macros directly: a failing bit from 4 to 27 is
the fail flag of the macro in the fail-bit map. A failing bit from 0 to 3
means that the run did not end as it should, and is no memory fault.

.. list-table::
   :header-rows: 1

   * - status read
     - meaning
   * - 0x0000005
     - every macro passed
   * - DONE 1, OUTCOME 1, some of bits 27:4 set
     - the macros of the set flags failed
   * - DONE 0, RUNNING 1
     - the march had not ended within the wait, for example because ``clk``
       ran slower than 1.0 GHz against ``tck``
   * - OUTCOME 2
     - the start was refused, because a layer or another run was in progress
   * - OUTCOME 3 or 0
     - a core reset aborted the run, or no start reached the core

The run leaves every macro holding zeros.

Fail-bit map
~~~~~~~~~~~~

The fail flag of macro m is MBIST_STATUS bit 4 + m. The banks take flags 0
to 7, and slice s takes flags 8 + 4s to 11 + 4s for pair A low and high and
pair B low and high. The places are the lower-left corner of each macro in
the routed DEF of its level, and for a slice macro also its box at the top,
from the slice's placement there (slices at x = 11.988, 136.080, 260.172 and
384.264 um, y = 4.320 um, all in R0).

.. include:: ../handoff/test/mbist_fail_map.rst

``make bist-fail-map`` checks the whole map on the routed netlists. For
each row it replays the SVF with a fault in that macro alone (read bit 0
inverted in the simulation model) and requires the file's last compare to
fail on that macro's flag and on nothing else. All 24 rows passed. ``make
bist-fail-map-fault`` runs a map with the macros of flags 8 and 9 swapped,
kept in ``tests/cases/bist_svf``, and both of its rows must fail.

Simulation of the SVF
~~~~~~~~~~~~~~~~~~~~~

The gate-level BIST bench (``tb/bist_gate_tb.sv``) replays an SVF file named
by ``+svf=FILE`` on the routed netlists of the top and the slice. It reads
the SVF statements ``TRST``, ``STATE``, ``SIR``, ``SDR``, ``RUNTEST``,
``ENDIR``, ``ENDDR``, ``FREQUENCY`` and zero-length headers and trailers,
stops on any other, compares TDO under the mask and reports each differing
bit with its MBIST_STATUS field. With ``+ram_fault=PATH``, the
memory models of the named macro invert read bit 0, and
``+expect_fail=MASK`` names the fail flags that the status read may then
show against the file. Every other difference fails the run.

.. list-table::
   :header-rows: 1

   * - run of ``make bist-gate``
     - outcome
   * - ``clean``
     - passes, 3,840 core cycles
   * - ``slice_fault``, a fault in slice 2 pair B low
     - passes with status 0x0400005, the compare failing on bit 22 alone
   * - ``bank_fault``, a fault in bank 5
     - passes with status 0x0000205, the compare failing on bit 9 alone
   * - ``unexpected_fault``, the slice fault without ``+expect_fail``
     - fails as it must, on bit 22 (slice 2 pair_b_low fail flag)
   * - ``hand_written``, the same procedure laid out otherwise (lower case,
       statements across lines, ``//`` comments, ``RUNTEST`` by time)
     - passes
   * - ``short_wait``, a copy of the SVF with a wait of 60 TCK cycles
     - fails as it must, on DONE

``make bist-svf`` first checks that the committed SVF is what
``scripts/bist_svf.py`` writes, then runs ``make bist-gate``. Each run takes
3 to 5 s of simulation. OpenOCD's SVF player, with its dummy adapter, also
read all 17 statements of the file and made its five TDO compares, which
fail there because the dummy adapter has no device behind it.
