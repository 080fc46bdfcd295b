Design review
=============

This table records the faults found in the plan of Nyanza-IM2COL before
design work, by working concrete cases through it step by step: area and pin
counts against the floorplan, timing budgets across boundaries and corners,
the clock and power plans, and the design's own hazards. It also records the
faults that the models, the RTL, the testbench and the routed layouts showed
during design. Each row gives the failing case, its severity, the fix now in
the Specification (or the reason for none) and the test or run that covers
it.

R1 to R11 come from the first review of the plan. S1 to S6 come from a
second review of the corrected plan, and their fixes override the plan where
the two differ. D1 to D21 were found while the protocol models, the RTL, the
testbench and the layouts were made and checked. E1 to E7 come from the
review of release 1.1's change (ID, IDCODE and STATUS BIST_DONE and
BIST_FAIL, made as a metal-only ECO), by a reviewer who had no part in it
and had the requirements and the changed plan. X1 to X6 come from the
review of the 16-column derivative of release 2.0 (Specification, section
The 16-column derivative), by a reviewer who had no part in it, with the
requirements, the plan read at 16 columns and the first layouts of the
derivative. No requirement was changed.

R1 to S6 were worked at the plan's 16 window columns. The slice is built with
12 (Specification, section Levels and sizes), and the rows whose figures
depend on the column count give the effect at 12 where it differs.

Testbench runs are named by their plusargs (``test=groups``) with the layer
cases they contain. Every run checks each vector of each slice against the
reference model, and a layer that does not end fails it. The protocol
models are ``formal/tile_read.m`` (tile read protocol),
``formal/line_buffer_tags.m`` (line-buffer tag pipeline) and
``formal/line_buffer_last_use.m`` (the RTL's slot allocation and release),
and their runs are named as in the Protocol models document, section Runs.
Sign-off checks of the routed layouts are named with the commit or the whole
sign-off run that made them, and the whole runs' figures stand in
``runs/signoff.csv``. High severity means wrong or lost data, a hang, or a
missed acceptance criterion.
Medium means a missed target that a change of plan recovers.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A 7x7 stride-1 layer with two channel groups, or 3x3 with four. With
       the group inside the block (order g, ky, kx, c), one block reads
       K·G = 14 (or 12) input rows against eight row slots. The slots
       deadlock with rows pinned by later blocks, or thrash, with 896 reads for
       784 vectors, at most 0.875 vectors a cycle, each row fetched four
       times.
     - high
     - Output rows go to the slices in runs of R rows (R odd, 1 to 7), and
       the group is the outermost loop within a run. One group's K rows
       are live, and K + 1 ≤ 8 slots hold them.
     - ``test=groups``: ``k7_g2`` (7x7, two groups, R = 3) and ``k3_g4``
       (3x3, four groups, R = 5), each vector checked and the rate printed.
       ``line_buffer_tags`` for slot ownership and deadlock, under the
       model's release rule, which is not the RTL's (D7).
   * - R2
     - A 3x3 stride-1 layer with two groups. A 16-column window load holds
       both line-buffer pairs for eight cycles while read responses arrive
       at one a cycle, and ``rd_rsp_*`` has no ready. Words are lost, or
       the rate falls to 0.75 to 0.90. A 12-column load at stride 1 can
       read eight columns from one pair and hold it as long. A valid bit for
       a whole row also stalls the first load of a row that is still being
       filled.
     - high
     - A fill buffer ahead of the line buffer (24 words, see S4). A credit
       returns when its word is written into the line buffer. Each slot
       counts its filled columns, and a load waits only for the columns it
       reads.
     - ``test=workload`` (rate figure) and ``test=backpressure`` (``bp_k3``,
       ``bp_k4_s2``, ``k3_g4`` and ``bp_k2_s2_d3`` with the engines' ready
       drawn at random),
       in which a lost or overwritten word shows as a wrong vector or a
       hang. ``line_buffer_tags`` and ``line_buffer_tags_wide`` for fill
       before read.
   * - R3
     - A 1x1 stride-2 layer. Whole rows are fetched although only the even
       columns are used: four reads a vector, at most 0.25 vectors a cycle
       against the planned 0.5.
     - medium
     - The address generator skips rows and columns that no tap reads.
     - ``test=stride`` (``k1_s2``, 1x1 at stride 2, and ``s4_d4_p15``),
       data checked and the rate printed.
   * - R4
     - A 3x3 layer of 64 pixels, 16 rows and two groups fills all 2048
       words. No index range is left for the network to write the next
       layer, so the peak workload cannot overlap writes with reads.
     - medium
     - The workload layer is at most 1,024 words. Overlapped writing needs
       both layers to fit in the tile together (Integration notes, Layer
       placement in the tile).
     - ``test=workload``: the layer reads word indices 0 to 127 while the
       network writes 128 to 255, with a write accepted in each cycle of
       the peak window, and the next layer (``next_k1``) reads them.
   * - R5
     - A core reset arrives after the core has accepted a start but before
       the acknowledge has crossed to ``pclk``. After the reset the core
       sees the request high and no acknowledge, runs the aborted layer
       again and sends its first vectors twice. A BIST start from the TAP
       fails the same way.
     - high
     - A request that is already high when the core leaves reset is
       answered as aborted (OUTCOME 5) and starts nothing. The same holds
       for the BIST start. No start is decided for 64 cycles after a core
       reset, so that a cut-short acknowledge keeps its code.
     - ``test=core_reset``: a core reset in mid-layer, and core resets 0, 3,
       7, 12 and 25 ns after START, each answered with OUTCOME 5 and no
       vector until a new start. ``test=registers``: START written while the
       core is in reset, answered with 5. ``test=arbitration``: a BIST
       start requested during a core reset reads OUTCOME 3 alone in
       MBIST_STATUS after release and runs nothing.
   * - R6
     - Software writes a new layer and starts it while a layer runs. The
       shadow registers change under the running slices, whose row counters
       run past the new layer's last row and do not stop.
     - high
     - The core accepts a start only when idle and otherwise answers it as
       refused (OUTCOME 3). The shadow registers are loaded only from idle.
     - ``test=arbitration``: START with a changed KERNEL while ``k7_g2``
       runs is answered with 3, and every vector of the running layer is
       checked.
   * - R7
     - The engine holds ready high and the slice issues a vector every
       cycle when ``rst_n`` falls. With a registered reset distribution the
       slice's valid stays high one or two cycles after the domain is in
       reset, and the engine takes vectors from a domain in reset.
     - medium
     - The synchronized reset is one timed net to the core logic and every
       slice, and gates ``eng_valid``, ``rd_req_valid`` and
       ``net_wr_ready`` directly. With S3 the hold-off starts on the edge at
       which the logic enters reset.
     - ``test=core_reset`` and ``test=other_resets``. The testbench checks in
       every cycle of a reset that ``engN_valid`` and ``net_wr_ready``, or
       ``apb_pready``, are low, and serves a network write, an APB read and
       a TAP access in the first cycle after release. Timing of the reset
       net in every mode: the whole sign-off run of the slice
       (``runs/signoff.csv``), and at the top the whole sign-off run of the
       top (``runs/signoff.csv`` and ``runs/top-routing.rst``).
   * - R8
     - Scan shift at 100 MHz at the FF corner, from the last flop of a top
       segment to the first flop of slice 0's chain. The slice's flops can
       be clocked tens of picoseconds after the top's, so hold fails, and a
       partition crossing needs a lockup latch in any case.
     - medium
     - A ``DLLx1`` lockup latch at the end of each slice chain and each
       top segment, and wherever a chain changes clock branch. Each top
       chain passes through the four slices first and ends with its top
       segment, so the last latch lies next to ``scan_out``.
     - The scan shift simulation (``tools/scan_shift.py``) shifts every
       chain of the placed and stitched slice and top with ``clk`` alone,
       and of the routed netlists (``make scan-shift-final`` and
       ``scan-shift-final-top``, both passing). Flat timing (``make
       flat-timing``, ``scripts/flat_timing.tcl``) of every mode at SS and
       FF across both levels passed at commit 0798ea9 (worst hold +3.1 ps,
       shift at FF). At commit 6b5fec2 it missed ``scan_out`` setup by
       3.6 ps at SS in func, capture and mbist (D16), and hold by 3.2 ps at
       FF in shift (``u_regfile.layer_padding[15]`` to
       ``u_start_control.pad_right[3]``, D18). On the final layouts
       (commit d870064) it passes every mode (worst setup +7.4 ps at SS,
       worst hold +4.3 ps at FF). Hold at FF in shift: slack of the
       whole sign-off run of the slice (``runs/signoff.csv``) passes, and
       the top's is the whole sign-off run of the top (``runs/signoff.csv``
       and ``runs/top-routing.rst``).
   * - R9
     - A top 430 µm wide holds four 100 µm slices 10 µm apart, so slice 0's
       west test and BIST pins lie on the die edge, where no top-level
       routing reaches them.
     - medium
     - A 12 µm channel lies west of slice 0, and the top is widened to
       take it (450 µm in the plan, 511.3 µm with the 12-column slice).
     - The floorplan check (``scripts/check_floorplan.py``: pin sides,
       channels of at most 12 µm) on the placed slice and top, with
       ``make floorplan-faults`` showing that it refuses faulty layouts.
       Routing with no open on slice 0's test pins: the whole sign-off run
       of the top (``runs/signoff.csv`` and ``runs/top-routing.rst``).
   * - R10
     - The peak workload is about 2 W/mm² over the slice row, and one rail's
       bumps are 71 µm apart on the 50 µm alternating array. Scaled from
       measured drops, the top's planned share of 2.0% is too small and the
       slice's 0.4% twice what a block needs.
     - medium
     - At the workload's power the top gets 2.1% and the slice 0.3%,
       together 2.4%, which is 3% at 1.25 times the power. The top's M8 and
       M9 straps are sized for its share and fed along each bump pad.
     - Sign-off ir at both levels: the slice 0.19% against 0.3% in its
       whole sign-off run (``runs/signoff.csv``), the top VDD 1.79% and VSS
       1.66% against 2.1% with the bumps as feed points, at commit 0798ea9.
       The sum of the two levels' drops, ``make ir-sum``
       (``scripts/ir_sum.py``).
   * - R11
     - A 3x3 stride-1 workload never has 256 cycles in which four bank reads
       are granted each cycle, because each slice fetches in bursts. With
       two groups the loads at each kernel row and the fills collide,
       costing eight cycles in 24. The power window has nothing to measure.
     - high
     - Runs with the group outermost, the fill buffer of R2, and fetches as
       early as slots and credits allow. Each slice reads at one a cycle
       while it streams only at the layer start, for the rows of its first
       two passes (360 cycles in the workload). A write stream that visits
       the banks in turn waits for the read heads, so the network writes
       the next layer row by row, rows 6 and 7 first, into banks that
       those reads do not touch. The peak window is at least 128 cycles.
     - ``test=workload``, which prints the window and asserts in each cycle
       of it that all four engines and the network port transfer. The RTL
       runs of ``make bench`` also assert four bank grants in each cycle of
       it (D10). Sign-off power takes the workload between
       ``FIGURE peak_start_ns`` and ``FIGURE peak_end_ns`` (1240 to
       1495 ns). The power and IR figures that follow are from the earlier window
       of 2293 to 2966 ns and must be taken again. Slice power was
       32.2 mW at commit fc5afd9 and passes in the whole sign-off run of the
       slice (``runs/signoff.csv``). The top's is in the whole sign-off run
       of the top (``runs/signoff.csv`` and ``runs/top-routing.rst``). IR
       drop as for R10.
   * - S1
     - A 5x5 layer at dilation 2 and stride 1, R = 3. In ascending order
       output rows y and y + 2 share four input rows, but row y + 1 between
       them reads five others, so ten rows must stay live against eight
       slots. A 3x3 layer at dilation 4 with R = 7 needs twelve. The slots
       thrash, fetching rows again, or deadlock.
     - high
     - Within a run the rows are processed by class of (y − rR) mod p,
       p = d / gcd(s, d), ascending within each class. Rows of different
       classes read disjoint input rows, so at most K rows are live.
     - ``test=dilation`` (``k5_d2`` with R = 3, ``k3_d4`` with R = 7,
       ``k3_s2_d3`` and ``k4_s3_d4``), each vector checked and the rate
       printed. ``line_buffer_tags`` passes with the row order, and
       ``line_buffer_tags_natural_order`` reproduces the deadlock of
       ascending order, both under the model's release rule (D7).
   * - S2
     - A BIST start from the TAP reaches the core in the same cycle as a
       layer start, or while the network write buffer holds accepted
       writes. Each start was checked alone against idle slices, so both
       are accepted. The BIST engines take the SRAMs while the slices read
       them, and a write into a bank under test makes a good macro fail.
     - high
     - One core-domain owner (``start_control``) with states idle, check,
       layer and BIST decides at most one start a cycle, the layer first,
       and refuses the other as busy. Before BIST the accepted network
       writes drain, and ``net_wr_ready`` stays low until BIST ends.
     - ``test=arbitration``: a BIST start during a layer is refused with
       OUTCOME 2, and a layer start and a BIST start 20 and 60 ns apart in
       either order have exactly one accepted. ``test=registers`` and
       ``test=other_resets``: March C- through the TAP while the network
       offers writes, with no write accepted during the march.
   * - S3
     - ``rst_n`` falls at an arbitrary time while the engines take vectors.
       With assertion asynchronous, ``eng_valid``, ``rd_req_valid`` and
       ``net_wr_ready`` fall at an untimed moment in the cycle. The engines
       and the network, which are not in reset, sample them near their
       clock edge and can go metastable or take half a transfer. The
       synchronous resets of different units take effect in different
       cycles.
     - high
     - Assertion is synchronized as well as release, by ``reset_sync``
       (two flops, bypassed by ``test_mode``). Port gating and the
       synchronous resets are driven from that clocked signal, so the
       domain enters reset on one edge.
     - ``test=core_reset`` and ``test=other_resets``, as for R7. The
       sign-off crossings check (reset scheme) passes in the whole sign-off
       run of the slice (``runs/signoff.csv``) and at the top at commit
       0798ea9. Timing of the reset net as for R7.
   * - S4
     - The peak workload needs each slice to read a word in every cycle for
       at least 128 cycles. The credit loop is nine cycles, so eight credits
       give at most 8/9 of a read a cycle, and none return during the eight
       cycles of each 16-column window load (and at 12 columns, up to eight
       on a pair from which a load reads eight columns). The peak window
       cannot occur.
     - high
     - 24 credits per slice, a 24-entry arbiter queue per slice and a
       24-word fill buffer. The fill buffer writes the two pairs
       independently, so it catches up after a window load.
     - ``test=workload`` (rate figure and peak window) and
       ``test=backpressure``. ``tile_read`` for credits and queue bounds,
       and ``line_buffer_tags_wide`` for the fill buffer.
   * - S5
     - A 3x3 layer at dilation 2 and stride 1. The plan reloads all 16
       window columns at each tap when the dilation is 2, so loads take
       both pairs for the whole tap. A pass then needs (144 + F) / 2 line
       buffer cycles for 72 vectors, about 0.83 vectors a cycle with
       64-pixel rows, where a slice without bank conflicts must issue one.
       At 12 columns the 3x3 case would fit on average, and the moved loads
       are kept because they leave the line buffer free for fills.
     - medium
     - When the stride divides the dilation (stride 1 included), the window
       moves by d / s columns between taps of a kernel row, and only the
       new columns are read.
     - ``test=dilation`` (``k5_d2`` and ``k3_d4``, rate printed) and
       ``test=stride`` (``s4_d4_p15``, moved by one column at s = d = 4).
   * - S6
     - Scan shift runs at 100 MHz on the core clock pin. The APB register
       flops are clocked by ``pclk``, so with only ``clk`` toggling their
       part of the chains does not shift. Toggling ``pclk`` as well would
       need a tester clock related to ``clk``, which the statement of work
       does not provide.
     - high
     - During shift the APB domain is clocked from ``clk`` through
       ``clock_mux`` (select ``scan_en``). Shift mode is constrained with
       ``clk`` alone, and a lockup latch sits where a chain changes between
       the two clock branches.
     - The scan shift simulation through every chain of the placed and
       stitched top and of the routed netlists (``make
       scan-shift-final-top``, passing), with only ``clk`` running. The
       sign-off crossings check passes at both levels (as for S3). Timing
       in shift as for R8.
   * - D1
     - A 1x1 stride-1 layer in the line-buffer model. A load reads columns
       0 and 1 (both pair A) of a row still being filled, and its read of
       column 0 holds off the fill of column 1 while column 2 is written to
       pair B. One fill count for the slot reaches 2, and the load reads
       column 1 before it is written.
     - high
     - Each slot keeps a fill position for each pair, and a load compares
       the column with the position of its own pair. Since rows are fetched
       residue by residue, each pair keeps one position for each column
       class (``line_buffer_tags_one_class``).
     - ``line_buffer_tags_single_count`` (the counterexample) and
       ``line_buffer_tags_wide``. ``test=workload``, ``test=core_reset``
       (``ctl_k3``) and ``test=groups`` (``k3_g4``), two or more groups on
       all four slices.
   * - D2
     - A 3x3 layer at stride 2 and dilation 2, in the line-buffer model, with
       three output columns in a partial last block. The window column past
       the output width is not loaded at kx = 0, and the shift by d / s
       brings its zero into output column 2 at kx = 1, where input pixel 4
       belongs.
     - high
     - When s divides d, loads read the columns past the output width that
       lie inside the row, up to the last column that a tap reads. The
       formatter zeroes them.
     - ``line_buffer_tags_output_edge`` (the counterexample).
       ``test=stride`` (``s4_d4_p15``, 11 output columns), ``test=groups``
       (``k3_g4``, 10) and ``test=backpressure`` (``bp_k3``, 40).
   * - D3
     - Reads of one bank from two slices at their queue heads in every
       cycle, in the tile read model. A write to that bank that takes only a
       bank no head wants is never granted, and the network port stops.
     - high
     - The plan's takeover is kept: after eight refusals the write takes
       its bank, and the reads of that bank wait one cycle.
     - ``tile_read`` (the bound) and ``tile_read_no_takeover`` (the
       counterexample). No testbench case sees the bound, which lies inside
       the top.
   * - D4
     - The workload with top padding. The first kernel row of slice 0 lies
       in padding and needs no fetch, so slice 0 issues its first vector
       before the others. The four streams are offset, and the workload
       figure, counted from the first vector of any slice to the last of
       any, falls below 4000.
     - high
     - Each slice holds its first vector until the answers to its first
       fetched segment are in (Specification, section Layer start in the
       slice). The workload case has no top padding.
     - ``test=workload`` (``FIGURE vectors_per_kcycle``).
   * - D5
     - Timing of the synthesized top. The synthesized ``clock_mux`` kept a
       redundant term that passed ``clk`` to the APB flops whatever
       ``scan_en`` held, so case analysis could not separate the two clocks,
       and the APB inputs missed timing by 1.88 ns.
     - high
     - ``clock_mux`` and the bypass in ``reset_sync`` instantiate kit cells
       (an inverter and an AO22), which case analysis on ``scan_en`` and
       ``test_mode`` cuts.
     - The early sign-off runs on the synthesized netlists (sdc,
       constrained, exceptions). Timing of every mode on the routed top:
       flat timing (R8) and the whole sign-off run of the top
       (``runs/signoff.csv`` and ``runs/top-routing.rst``).
   * - D6
     - A 7x7 or 5x5 layer at a change of group, run or row class. The
       previous output row's rows are released together after its last
       window load, so the new output row claims its last 2K − 8 slots only
       then, and its fetch and first tap wait for them. The pass starts
       14 to 17 cycles late (``k5_g4`` at 0.950, ``k7_g3`` at 0.972).
     - medium
     - In the last block of an output row, the load of each kernel row's
       last tap also marks that row's slot for release. The new output row
       claims its slots during the last block, at least 56 cycles (7x7) or
       120 cycles (5x5) before the pass ends, and its first window is
       fetched in that time (Specification, sections Line buffer and
       Refill at a group change).
     - ``test=groups``: ``k7_g2_h13`` (7x7, two groups, every row inside
       the input) at 1.000 in every slice (was 0.979 in slice 2),
       ``k5_g4`` and ``k7_g3`` at 1.000. ``test=dilation``: the 7x7 and 5x5
       cases at 1.000 (were 0.973 to 0.992).
   * - D7
     - The line-buffer model checks release rule 9 (no tap of the current
       group pass still reads the row), while the RTL releases a slot after
       the last output row that mapped it and maps whole output rows up to
       eight ahead. Ownership and deadlock of the RTL's rule are not model
       checked.
     - high
     - The RTL's allocation and release at commit 0798ea9 are modelled in
       ``formal/line_buffer_last_use.m`` and run to the end at 4 slots,
       kernels up to 3x3 and four output rows mapped ahead (Protocol
       models, section Last-use release model). With the row order the
       rule keeps slot ownership and fill before read, fetches each shared
       row once in a pass and does not deadlock. With natural order it does
       not deadlock either, but fetches shared rows again. The model
       deadlocks when it is given fewer slots than kernel rows. The early
       load start before the swap and the layer-start hold are in no model.
     - ``line_buffer_last_use`` (72 layers, 489,103 states, no error) and
       ``line_buffer_last_use_natural_order`` (no deadlock). Counterexamples
       found as expected: ``line_buffer_last_use_refetch``,
       ``line_buffer_last_use_early_release`` and
       ``line_buffer_last_use_two_slots``. The testbench runs, which check
       every vector and that each layer ends, for the layers they contain
       (``test=groups``, ``test=dilation``, ``test=stride``,
       ``test=random``).
   * - D8
     - A power-up with both resets asserted. The APB domain leaves reset
       while the core's reset flag is high, counts that as a core reset, and
       STATUS reads CORE_RESET 1 although software saw no reset.
     - medium
     - CORE_RESET is set only by a rise of the flag seen while the APB
       domain is out of reset.
     - ``test=registers``, which reads STATUS as 0 after the power-up of
       the testbench.
   * - D9
     - Layers whose first vector leaves too little read lead. ``next_k1``
       runs at 0.744 against 0.750, ``rand_00`` up to 0.5% under, and
       ``tall_k1`` (slice 2) and ``rand_11`` (slice 0) at 0.993 and 0.977.
       The loss is not one cycle at each change of output row but a few
       cycles once. The layer-start hold ended three cycles after the first
       segment's answers, so a layer whose reads run at one a cycle (1x1)
       reached its first change of output row two cycles short of data.
       Where a slice's first output row lies in padding the hold ended at
       once, and the first row that needs a fetch stalled for its read
       latency (4 to 8 cycles).
     - low
     - The hold ends six cycles after the answers, and a slice whose first
       output rows lie in padding waits for the segment of the first row
       that needs a fetch (Specification, section Layer start in the
       slice).
     - The rate figures of every case run with ready engines, without
       allowance: ``next_k1`` at 0.753, ``tall_k1`` and ``rand_11`` at
       1.000, ``rand_00`` at its figures. ``rand_10`` (slice 0 at 0.988,
       0.996 in all) is not held to its figure: its reads meet slice 2's
       reads of other words in bank 3 and wait up to 26 cycles, and the
       requirement of full rate holds only without bank conflicts.
   * - D10
     - The bench sees only the top's ports. A mismatch bit of a BIST engine
       stuck at 0, or a fail flag never loaded, shows only when a macro
       fails March C-, which no port can cause; the workload's four bank
       grants a cycle in its peak window are not visible either.
     - low
     - The memory models fail the macros that ``+ram_fault`` names, so
       the testbench and the gate-level BIST can run March C- with a faulty
       macro. The workload writes the next layer row by row into the banks
       that the slices read last, and ``tb/peak_grants.sv``, built by
       ``make bench`` alone, counts the arbiter's grants in every cycle of
       the peak window (Specification, section Verification figures).
     - ``test=bist_fault``: March C- with slice 1's line-buffer macro 3
       failing (``+ram_fault``). MBIST_STATUS must show bit 19 as its only
       fail flag and keep it through a TAP reset and a second run, a layer
       start meanwhile is refused, and the status reads 0 after a core
       reset. A third run fails slice 0's line-buffer macro 0 alone
       (``+ram_fault_next``), whose read bit 0 lies in the first chunk that
       the slice's engine compares, and must show bit 12 alone.
       ``make bist-gate`` runs the routed netlists with a faulty slice macro
       and with a faulty bank. ``make bench``, ``test=workload``: four
       bank grants in each of the window's 256 cycles (``FIGURE
       peak_grant_cycles 256``); the check fails on the earlier write order
       (longest run 5 cycles). The sign-off bench cannot reach into the
       arbiter, so the grants are checked by ``make bench`` only.
   * - D11
     - ``k3_g4`` (3x3, 10-pixel rows, four groups). Slice 0, whose first
       taps are padding, issues its first vector two cycles before slices 1
       and 2 although their reads do not compete for a bank, against the
       rule that the start hold aligns the slices' first vectors. The first
       taps of slices 1 and 2 read the last columns of the first fetched
       segment, whose fills wait behind the load's own reads of their pair,
       and complete two cycles after the hold (up to three in other cases).
     - low
     - The hold ends six cycles after the segment's answers instead of
       three, which covers such a load (Specification, section Layer start
       in the slice).
     - ``test=groups``: ``k3_g4`` is marked for aligned starts, and its
       slices 0 to 2 issue their first vectors in the same cycle, as do the
       six cases marked before.
   * - D12
     - Clock tree of the routed top. The top's tree hung the slices' clock
       pins on its nearest nets, 3 to 159 ps ahead of its registers' mean,
       while the slices' registers lie 197 ps behind their pins. The
       slices' registers came up to 194 ps after the top's, and setup
       (−69.9 ps) and hold (−147.5 ps) failed after the tree.
     - high
     - Repeater chains from a clock-port buffer to each slice pin, delay
       buffers for the nearer slices, and the top's tree delayed at its
       root until the slices' registers lag the top's by 15 to 30 ps
       (Specification, section Clock trees).
     - ``make target-check`` (``block_clocks``, at most 40 ps, 30.2 ps
       measured on the final layouts) and flat timing (R8).
   * - D13
     - Gate-level BIST of the routed netlists. Banks 0 and 1 read unknown
       fail flags, because the tree stage had hung them on the nearest tree
       net, which belonged to ``tck``.
     - high
     - Memories hang on core-clock nets only, and the tree stage stops
       otherwise.
     - ``make bist-svf``: the SVF procedure replayed on the final routed
       netlists in 3,840 core cycles, all 24 macros pass, and a faulty
       macro sets exactly its fail flag.
   * - D14
     - Reset simulation of the routed netlists from X. ``engN_last`` was
       unknown after every reset, because the formatter's queue entries
       have no reset.
     - medium
     - ``eng_last`` is gated by the queue's valid, and the Interface
       document states that it is low whenever ``eng_valid`` is low.
     - ``make reset-gate``, which passes.
   * - D15
     - Sign-off of the routed top. The engine ports lay on the slice pins,
       so their nets had no wire, no parasitics and no buffer of the top's
       (sign-off parasitics and electrical, 780 ports).
     - medium
     - The slices stand 16 rows above the south edge, and each engine port
       gets a buffer in that strip.
     - The whole sign-off run of the top (``runs/signoff.csv`` and
       ``runs/top-routing.rst``).
   * - D16
     - ``scan_out`` leaves the falling-edge lockup latch at the end of each
       top chain against a budget of 40% of the 1 ns period in func,
       capture and mbist. That needs the latch clocked well ahead of the
       registers' mean, while sign-off holds port registers within 50 ps of
       it. With a chain of its own from the port buffer the latches led by
       133 ps (sign-off clocks failed); with delay buffers sized by the
       tree stage's estimate they lagged, and ``scan_out`` missed by 75 ps.
     - medium
     - The latches' chain starts at the end of the tree's root delay, so
       its lead is the difference between its own repeaters and the tree's
       depth, without estimated delay buffers.
     - The whole sign-off run of the top at commit d870064 (``scan_out``
       output setup +41.3 ps at SS, port skew 36.1 ps) and flat timing
       (``scan_out[2]`` +33.5 ps at FF, every mode passing).
   * - D17
     - Stride-2 layers of several groups, with every engine ready, run
       below the rate that the rate method computes (vectors per 1000
       cycles, measured against computed):

       * 29x11, 5x5, stride 2, two groups: 938 against 973
       * 24x14, 5x5, stride 2, four groups: 868 to 945 against 915 to 959
       * 29x15, 2x2, stride 2, three groups, runs of 3: 952 against 984

       The two 5x5 layers paid the refill wait of D6 at each change of
       group, longer than the method's estimate. The 2x2 layer runs at 0.847
       to 0.913. Its slice 0 alone (the same stream, from a layer of seven
       rows that deals run 0 only) runs at 0.988: with the other slices its
       reads meet theirs in the banks they share, wait up to 45 cycles and
       empty its credits, and the first pass also waits 7 cycles for the first
       block of its second kernel row, 24 words at stride 2 against 16
       vectors of the first.
     - low
     - The 5x5 layers: the RTL, fixed with D6. The 2x2 layer: the rate
       method, which assumes no bank conflicts and counted no wait in the
       first pass of a slice. The method now counts that wait, and the
       requirement of full rate holds only without bank conflicts, so the
       layer is held to the figure in its one-slice form. The RTL is left as
       it is.
     - ``test=stride``: ``k5_s2_g2`` (0.994 to 1.000) and ``k5_s2_g4``
       (0.955 to 0.994) reach their figures. The rate method now counts the
       first pass's wait (Specification, section Rates of the testbench
       cases), and ``k2_s2_g3_s0``, the one-slice form of the 2x2 layer,
       reaches its figure (0.988 against 0.986). ``k2_s2_g3`` itself, whose
       reads meet bank conflicts, has its vectors checked and its rate
       printed.
   * - D18
     - The whole sign-off run of the top at commit 24d9623 missed hold by
       5.8 ps at FF in shift on 42 paths from APB flops to the core
       (``u_regfile`` to ``u_start_control``). In shift the APB flops take
       ``clk`` through the clock mux, whose ``clk`` input the tree builder
       had hung on a leaf like a register, so they were clocked ahead of
       the core's flops by the mux and APB tree's delay. The flow repairs
       hold in func alone, where these paths are crossings.
     - medium
     - The mux's ``clk`` input hangs on the core tree net that leads the
       registers' mean by the mux and APB tree's delay (110 ps at SS).
     - The whole sign-off run of the top at commit d870064 (hold in shift
       +5.2 ps at FF), and flat timing in shift (+4.3 ps at FF).
   * - D19
     - The top's whole sign-off run at commit 2f54c80 found 12 M4.S.2
       markers (M4 spacing, 40 nm) at slice 2's east line-buffer memory.
       An M5 supply strap of the slice lay over the east pair's pin edge,
       and its vias to the memories' M4 supply stripes stood 39 nm from the
       pins' wires. The slice's own DRC takes the memories' pins from their
       LEF and does not count markers on them, so only the top saw it.
     - high
     - The slice's M5 straps move to an offset of 1.5 um, at least 1.1 um
       from both pin edges (runs, M4 spacing at the east memories' pins).
     - The kit's deck on a clip of the routed slice (8 markers before, none
       after), and the DRC of the top's whole sign-off run.
   * - D20
     - The slice's whole sign-off run of the layouts of commit 899f3cc
       failed port skew by 0.9 ps: the chain-end latch of chain 4, clocked
       from two levels above its leaf to give ``scan_out`` its output
       budget, came 50.9 ps ahead of the registers against 50 ps. One level
       lower it came 21 ps after them and ``scan_out[4]`` missed its budget
       by 3.7 ps.
     - medium
     - A chain-end latch that the flow puts more than 40 ps ahead of the
       registers takes one more clock buffer, at both levels; with two, the
       top's ``scan_out`` missed its output budget by 28 ps in flat timing
       (runs, Whole sign-off runs of the final layouts).
     - The slice's whole sign-off runs at commits 1f6a70c and d870064:
       port skew 23.9 ps, worst ``scan_out`` output slack +16.8 ps. The
       top's at d870064: port skew 36.1 ps, ``scan_out`` +41.3 ps.
   * - D21
     - The whole sign-off runs of a build from empty at commit a920ba0. The
       committed top chain map and the top's committed Liberty and SDC
       views had been written from a top layout that the committed files
       no longer rebuild: the top segments' first and last flops differed
       (lengths equal), and the registers' mean clock arrival was 334.1 ps
       at SS against 330.1 in the views. The layouts that an incremental
       build had kept were not those of the committed flow.
     - medium
     - The chain map and the top views are written again from a build from
       empty, and the release is built from empty in a clean clone. A
       second build of the top from its synthesis gave the same routed
       netlist byte for byte.
     - Sign-off's ``rebuilt`` check at both levels and its planted fault
       ``swapped_scan_flops``, which runs the chain-map check on a clean
       copy first; both pass at commit d870064.
   * - E1
     - A failing BIST run ends while STATUS is polled. With both crossing
       paths under the 5 ns bound that every clk-to-pclk path had, the fail
       summary's 1.6 ns and the reported done's 0.3 ns, the summary arrives
       at core edge T+2.6 and the done at T+2.3, and a pclk edge at T+2.45
       reads BIST_DONE 1 with BIST_FAIL 0. In a random simulation of the
       crossing with a skew above about 0.94 ns, 66 of 9,910 reads of a
       done were wrong.
     - high
     - Both paths, from the report flops into the first synchronizer
       stages, are bounded to half a core period
       (``constraints/im2col_top_eco.sdc``). The two report flops share a
       clock leaf, and each pair of first stages a leaf of the APB clock, so
       the skew of the launch and capture clocks stays within a few
       picoseconds.
     - Sign-off timing of the ECO top in every mode at SS and FF (the two
       paths at +301.9 and +329.1 ps of their 500 ps at SS in the flow's
       check, ``runs/eco-1.1.rst``); ``test=bist_status`` checks BIST_FAIL in every
       read in which BIST_DONE is 1, on the patched RTL and the ECO netlist.
   * - E2
     - The table's guarantee that BIST_DONE reads 1 from the third pclk edge
       assumed the path and the difference in clock insertion to be within
       a pclk period, which a 5 ns bound with clock latency ignored does not
       give: at 5.3 ns the first read came at the fourth edge.
     - medium
     - As E1, and the Interface document counts the edges at the
       synchronizers' flops.
     - As E1.
   * - E3
     - The change as reviewed edited the 1.0 RTL in place. A clean build would
       then have synthesized and placed the top again from the 1.1 RTL, so
       the 1.0 database would no longer rebuild, and nothing would show that
       only metal changed.
     - high
     - The RTL and bench change is ``eco/release_1_1.patch``, applied to a
       copy of the sources. The ECO is ``eco/release_1_1.tcl`` on the routed
       1.0 top, with spare cells only, and has its own sign-off
       configuration with a ``[frozen]`` table.
     - Sign-off's frozen (base layers, pins, pin order, outline), goals (no
       cell added, removed or moved), equiv and rtl checks of the ECO top;
       sign-off at the 1.0 top from the same checkout.
   * - E4
     - The benches, the SVF generator and the production test files expected
       ID 0x1C2C0100 and IDCODE 0x10C2C001, and no test read STATUS bits 8
       and 9.
     - medium
     - The patch moves the bench's values to 1.1. The release 1.1 SVF
       (``handoff/test/im2col_top_eco/``) compares IDCODE 0x20C2C001, and
       the gate-level March C- bench reads STATUS over APB after the run.
     - ``test=bist_status``, ``test=registers`` and the gate-level benches
       on the ECO netlist (``make eco-bist-svf``, ``make eco-reset-gate``);
       the planted fault ``eco_idcode_bit29_open``.
   * - E5
     - The plan did not say how the new flops are scanned or which clock the
       synchronizers take. Spares are on no chain and on the core clock.
     - medium
     - Each new flop joins a different chain between two directly linked
       flops of its own domain, so no lockup latch is needed and the chains
       stay balanced. The four synchronizer flops move to the nearest leaf
       of the APB clock.
     - ``make eco-scan-shift`` (every chain shifts), ``make
       eco-chain-map-check`` and ``make eco-target-check`` (chains of 400
       flops, within one of each other).
   * - E6
     - The specification text: the field table said that an APB reset
       clears BIST_DONE, against the reset row; BIST_DONE was called the
       DONE bit of MBIST_STATUS, although a done held for three core cycles
       only can read once in STATUS and never in MBIST_STATUS; the purpose
       named a power-on test that nothing starts; ``sync_2ff_clear`` and the
       reset table were not updated; the point at which edges are counted
       was not given.
     - low
     - The Interface document's field table, purpose, reset table and
       timing table are rewritten, and the Specification names
       ``sync_2ff_clear`` and the half-period bound.
     - ``test=bist_status``, written from the corrected text.
   * - E7
     - In shift the two new paths are clk-to-clk paths through the clock
       mux, where the 1.0 top had needed a hold buffer.
     - low
     - Checked in the flow's ECO check.
     - Hold +4.1 ps at FF in shift, as in every mode (``runs/eco-1.1.rst``);
       sign-off hold of the ECO top.
   * - X1
     - Static IR drop of the 16-column top with the 1.x grid: 2.207% on VDD
       at 229 mW (whole run of ``im2col_top_16`` at commit f6b421b), over
       the top's 2.1% share, and 3.04% at 1.25 times with the slice's
       0.225%. The die is 531.1 um wide but still holds ten bump columns,
       slice 3 reaches 519.2 um, and the drop was spread over the slices
       and banks (up to 2.17% in the bank band), not one spot.
     - high
     - The M8 and M9 pairs of the 16-column top stand every 10 um in place
       of 12.5 um, a quarter more metal from the bumps; the straps are
       already at the layers' widest. A sheet model predicted 1.80% to
       1.92% before the run.
     - Sign-off ir of ``im2col_top_16`` on the new grid, 1.996% at
       227.7 mW, and ``make COLUMNS=16 ir-sum``, 2.869% at 1.25 times
       (``runs/derivative-16.rst``).
   * - X2
     - Layer classes slow down at 16 columns by the Specification's own
       rate method, because the short last block that raised the
       12-column averages is gone: a 1x1 kernel at strides 1 and 2 from
       0.75 to 0.50 vectors a cycle, 3x3 at stride 2 from 1.0 to 0.69 and
       at stride 4 to 0.52. Several classes give fewer bytes a cycle than
       release 1.x.
     - medium
     - None in the design: the read-bound classes need a second read path.
       The integration notes give the derivative's classes below one
       vector a cycle. The statement's one vector a cycle holds for 3x3
       and larger kernels at stride 1, and for the workload (4000 vectors
       in 1000 cycles).
     - ``test=stride``, ``test=dilation`` and ``test=workload`` at 16
       columns, held to the figures of ``tests/cases_16``.
   * - X3
     - Three cases missed their rate figures at 16 columns. ``k2_d2``
       took 138 cycles against 136: a full window load of 16 columns reads
       eight columns of each line-buffer pair, and the two columns that a
       dilated tap moves in always fall on pair A, which the method's
       (L + F) / 2 did not see. ``ctl_k3`` took 610 and 640 cycles against
       576 on slices 1 and 2: it reads 0.67 words a vector, and the slices,
       out of step after slice 0's padded first row, queue for different
       words of bank 1. ``k1_s2`` took 135 cycles against 130: the row
       requester spent a cycle at column 0 of every row although no tap
       reads its residue.
     - medium
     - The rate method adds the moved loads on the busier pair (Rates).
       A padded kernel row takes its turn of the requester, so the slices
       stay in step and ``ctl_k3`` takes 576 cycles on every slice. The
       requester starts each residue at its first used column, and a
       window load takes a column from the head of its fill queue, which
       takes ``k1_s2`` to 123 cycles. ``k5_s3_d2_s0`` (879 cycles against
       872) is a listed miss.
     - ``test=dilation``, ``test=core_reset`` and ``test=stride`` at 16
       columns; the pending rows of ``im2col_slice_16`` and
       ``im2col_top_16``.
   * - X4
     - The gate-level benches kept 192-bit engine ports, so bits 192 to 255
       were left open in the reset and BIST simulations of the 16-column
       netlists.
     - low
     - The derivative's patch sets the benches' vector width to 256.
     - ``make COLUMNS=16 reset-gate bist-svf``.
   * - X5
     - The scan power runs shift 5,251 cycles, the longest 1.x top chain;
       the 16-column top chains hold 5,828 to 5,832 flops.
     - low
     - The shift count is a plusarg (``+scan_cycles``), given as 5,832 for
       a shift power run of the derivative. No such run is part of its
       sign-off.
     - Not run at 16 columns.
   * - X6
     - Figures of the plan are the 12-column build's: vector width, pin
       table, outline, top width, bands and the workload's vector count
       (1,152 a slice in four blocks a row at 16 columns).
     - low
     - The Specification's section The 16-column derivative and the
       Interface document's section Products give the derivative's figures.
     - ``make COLUMNS=16 target-check`` and sign-off's ``rebuilt`` check of
       the derivative's views.
