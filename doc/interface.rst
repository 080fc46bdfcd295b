Interface
=========

This document gives what is seen at the ports and registers of Nyanza-IM2COL
and of its window slice. It is written to be verified from: every rule that a
testbench needs is stated here once, and where two requests can meet on one
address or resource the outcome is given, or the order is stated to be free.

Times are in core clock cycles unless a clock is named. A transfer on a
valid/ready port takes place at a rising clock edge at which both are high.
Bit 0 is the least significant bit of every field.

Products
--------

The subsystem is built as two products from one set of sources. They
differ only in the slice's window column count ``WINDOW_COLUMNS``, which
sets the width of the systolic ports, and in their identifiers. Every
other rule in this document holds for both.

.. list-table::
   :header-rows: 1

   * - product
     - ``WINDOW_COLUMNS``
     - top cell
     - slice cell
     - ``engN_data``, ``eng_data``
     - ``ID``
     - IDCODE
   * - release 1.1
     - 12
     - ``im2col_top``
     - ``im2col_slice``
     - 192 bits, 24 bytes a cycle a slice
     - 0x1C2C0101
     - 0x20C2C001
   * - release 2.0, the 16-column derivative
     - 16
     - ``im2col_top_16``
     - ``im2col_slice_16``
     - 256 bits, 32 bytes a cycle a slice
     - 0x1C2C0200
     - 0x30C2C001

Software tells the products apart by ``ID`` (bits 15:8 give the product,
0x01 for 12 columns and 0x02 for 16) and the tester by IDCODE (version 2
and 3). The integrator tells their views apart by the cell names, which
are also the names of the hand-off files and of their folders
(``views/im2col_slice_16/``, ``views/im2col_top_16/``,
``handoff/test/im2col_top_16/``).

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - function
   * - ``clk``
     - 1
     - in
     - core
     - core clock, 1.0 GHz; 100 MHz during scan shift
   * - ``rst_n``
     - 1
     - in
     - async
     - core reset, active low
   * - ``pclk``
     - 1
     - in
     - APB
     - APB clock, 200 MHz
   * - ``presetn``
     - 1
     - in
     - async
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - 1
     - in
     - ``pclk``
     - APB3 control
   * - ``apb_paddr``
     - 12
     - in
     - ``pclk``
     - byte address; bits 1:0 are ignored
   * - ``apb_pwdata``
     - 32
     - in
     - ``pclk``
     - write data
   * - ``apb_prdata``
     - 32
     - out
     - ``pclk``
     - read data
   * - ``apb_pready``, ``apb_pslverr``
     - 1
     - out
     - ``pclk``
     - ready and error
   * - ``tck``
     - 1
     - in
     - TAP
     - test clock, 50 MHz
   * - ``trst_n``
     - 1
     - in
     - async
     - TAP reset, active low
   * - ``jtag_tms``, ``jtag_tdi``
     - 1
     - in
     - ``tck``
     - test mode select and data in, sampled on the rising edge
   * - ``jtag_tdo``, ``jtag_tdo_en``
     - 1
     - out
     - ``tck``
     - test data out and its enable, changed on the falling edge
   * - ``net_wr_valid``
     - 1
     - in
     - core
     - network write request
   * - ``net_wr_addr``
     - 11
     - in
     - core
     - tile word address
   * - ``net_wr_data``
     - 128
     - in
     - core
     - tile word
   * - ``net_wr_ready``
     - 1
     - out
     - core
     - network write accepted
   * - ``engN_valid``, ``engN_last``
     - 1
     - out
     - core
     - patch vector of slice N (N = 0 to 3) and last vector of a pass
   * - ``engN_data``
     - 192 (256)
     - out
     - core
     - patch vector, 16 bits a window column
   * - ``engN_ready``
     - 1
     - in
     - core
     - engine N accepts a vector
   * - ``test_mode``
     - 1
     - in
     - static
     - 1 in scan capture and scan shift
   * - ``scan_en``
     - 1
     - in
     - core
     - 1 during scan shift
   * - ``scan_in``
     - 8
     - in
     - core
     - scan chain inputs
   * - ``scan_out``
     - 8
     - out
     - core
     - scan chain outputs

``engN_data`` is 16 x ``WINDOW_COLUMNS`` bits wide: 192 bits in release
1.1 and 256 bits in the 16-column derivative.

Slice ports
-----------

The window slice ``im2col_slice`` is instantiated four times as ``u_slice0``
to ``u_slice3``. Its ports are timed to the budgets in the specification.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - edge
     - function
   * - ``clk``
     - 1
     - in
     - north
     - core clock
   * - ``rst_n``
     - 1
     - in
     - north
     - synchronized core reset, active low, synchronous inside the slice
   * - ``rd_req_valid``
     - 1
     - out
     - north
     - tile read request, one word a cycle at most
   * - ``rd_req_addr``
     - 11
     - out
     - north
     - tile word address
   * - ``rd_rsp_valid``
     - 1
     - in
     - north
     - read response, in request order
   * - ``rd_rsp_data``
     - 128
     - in
     - north
     - tile word
   * - ``cfg_in_width``
     - 7
     - in
     - north
     - input row width in pixels, 1 to 64
   * - ``cfg_in_height``
     - 8
     - in
     - north
     - input rows, 1 to 255
   * - ``cfg_groups``
     - 5
     - in
     - north
     - channel groups G, 1 to 16
   * - ``cfg_kernel``
     - 3
     - in
     - north
     - kernel size K, 1 to 7
   * - ``cfg_stride``
     - 3
     - in
     - north
     - stride s, 1 to 4
   * - ``cfg_dilation``
     - 3
     - in
     - north
     - dilation d, 1 to 4
   * - ``cfg_pad_top``, ``cfg_pad_left``
     - 4
     - in
     - north
     - padding above and to the left, 0 to 15
   * - ``cfg_out_width``
     - 7
     - in
     - north
     - output row width, computed by the top
   * - ``cfg_out_height``
     - 9
     - in
     - north
     - output rows, computed by the top
   * - ``cfg_run_rows``
     - 3
     - in
     - north
     - run length R, 1, 3, 5 or 7
   * - ``cfg_base``, ``cfg_row_pitch``, ``cfg_group_pitch``
     - 8
     - in
     - north
     - word index base and pitches
   * - ``cfg_slice_id``
     - 2
     - in
     - north
     - position of the slice, tied at the top
   * - ``ctl_start``
     - 1
     - in
     - north
     - one-cycle pulse that starts a layer
   * - ``ctl_busy``
     - 1
     - out
     - north
     - the slice has work of the current layer left
   * - ``eng_valid``, ``eng_last``
     - 1
     - out
     - south
     - patch vector and last vector of a pass
   * - ``eng_data``
     - 192 (256)
     - out
     - south
     - patch vector
   * - ``eng_ready``
     - 1
     - in
     - south
     - the engine accepts a vector
   * - ``test_mode``, ``scan_en``
     - 1
     - in
     - west
     - test controls
   * - ``scan_in``
     - 8
     - in
     - west
     - scan chain inputs
   * - ``scan_out``
     - 8
     - out
     - west
     - scan chain outputs
   * - ``mbist_start``
     - 1
     - in
     - west
     - one-cycle pulse that starts the slice's March C- run
   * - ``mbist_done``
     - 1
     - out
     - west
     - the run has ended; held until the next start or reset
   * - ``mbist_fail``
     - 4
     - out
     - west
     - one bit a line-buffer macro, valid with ``mbist_done``

The ``cfg_*`` inputs are held stable by the top from one cycle before
``ctl_start`` until ``ctl_busy`` has fallen. ``ctl_busy`` rises in the cycle
after ``ctl_start`` and falls in the cycle after the slice's last vector is
transferred. The ``ctl_busy`` of a slice that is given no output row is high
for one cycle.
``ctl_start`` is given only while ``ctl_busy`` is low.

A slice never has more than 24 read requests without a response. The top
answers every request, in order, and the earliest response comes five cycles
after the request at the ports (six cycles to the slice's input register).

Clocks and resets
-----------------

``clk``, ``pclk`` and ``tck`` are asynchronous to each other. During scan
shift (``scan_en`` high) the APB registers are clocked from ``clk`` through a
clock multiplexer, so a tester shifts every chain from ``clk`` alone and
leaves ``pclk`` stopped. ``scan_en`` may change only while ``clk`` and
``pclk`` are both stopped.

Each reset input is synchronized into its own domain, for assertion as well
as for release, except ``trst_n``, which resets the TAP at once. The domain is
in reset from the second rising edge of its clock after the pin falls, until
the second rising edge after the pin rises. With ``test_mode`` high the
synchronizers are bypassed and the resets act directly.

.. list-table::
   :header-rows: 1

   * - reset alone
     - what it does
     - what keeps running
   * - ``rst_n``
     - Aborts the running layer, a start being checked and a BIST run.
       Clears the arbiter queues, the network write buffer, every slice and
       the BIST result. MBIST_STATUS then reads 0, except OUTCOME, which
       reads 3 for a run that the reset aborted (section TAP and memory
       BIST), and STATUS.BIST_DONE and BIST_FAIL read 0.
       ``net_wr_ready`` and ``engN_valid`` are low while the core is in
       reset, and no start is decided for 64 cycles after it (section Layer
       start). The tile keeps the words written to its banks, but a network
       write that has not yet been written to its bank may be lost. A BIST
       run that the reset aborts leaves the words of every bank undefined.
     - The APB registers keep their values, and STATUS shows the reset
       (section APB registers). The TAP keeps its state and instruction.
   * - ``presetn``
     - Returns the APB registers to their reset values and drops the start
       request. ``apb_pready`` is low while the APB domain is in reset.
       BIST_DONE and BIST_FAIL read 0 until the third cycle after it.
     - A running layer finishes, and so does a start that the core has
       already seen. Their outcome is lost to STATUS, whose OUTCOME reads 0
       after the reset while CORE_BUSY still follows the layer.
   * - ``trst_n``
     - Returns the TAP to Test-Logic-Reset with IDCODE selected. Drops a
       BIST start that has been recorded but not yet requested, and clears
       the request level. Clears the TAP's synchronizer of the running
       flag and its record of an open run.
     - A BIST run continues, and so does a start that the core has already
       seen. OUTCOME, DONE and the fail flags have no reset and stay
       readable through the TAP.

An access in the first cycle after a domain leaves reset is served normally:
a network write offered in the first core cycle after release is accepted,
an APB access in the first ``pclk`` cycle after release completes, and the
TAP leaves Test-Logic-Reset on the first ``tck`` rising edge with
``jtag_tms`` low. An APB transfer that waits through an APB reset completes
in the first cycle after the release, as section APB registers describes.

The APB domain and the TAP see a core reset only through the core's reset
flag, which each passes through synchronizers of its own. The flag rises at
the third rising edge of ``clk`` after ``rst_n`` falls, at which the
synchronous resets first act, and falls 32 core cycles after the core leaves
reset. It is therefore high for n + 31 core cycles when ``rst_n`` is held
low across n rising edges of ``clk``. Every rule of this document holds for
the following clocks:

* ``pclk`` at up to 200 MHz, with a period of at most 32 core cycles. A
  slower ``pclk`` can miss the flag, or take the code of an acknowledge
  that a core reset cut short after the core's next decision has already
  changed the code.
* ``tck`` at up to 50 MHz, with a period shorter than the flag's high time,
  so that the TAP sees every core reset (at 50 MHz any core reset). A
  ``tck`` that misses the flag can take the answer toggle's return to 0 as
  an answer (section TAP and memory BIST), and OUTCOME then reads the code
  of the last answer before the reset instead of 3 or 0.

The upper limits are the frequencies at which the top is timed, so a
``tck`` above 50 MHz for the BIST procedure (Production test document,
section Procedure) is outside the timed range.

Tile and data format
--------------------

The activation tile holds 2048 words of 128 bits in eight banks of 256 words.
A word holds the 16 channels of one channel group at one pixel, channel j in
bits 8j + 7 to 8j. The tile address has 11 bits:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 2:0
     - bank
   * - 10:3
     - word index within the bank

Input pixel (y, x) of channel group g lies in bank y mod 8 at word index

  index = (base + (y div 8) x row_pitch + g x group_pitch + x) mod 256

so every word of an input row lies in one bank.

Layer configuration
-------------------

The output size is

  out_width = (in_width + pad_left + pad_right - d (K - 1) - 1) div s + 1

  out_height = (in_height + pad_top + pad_bottom - d (K - 1) - 1) div s + 1

A start is refused with a configuration error when any field lies outside
its range (``in_width`` 1 to 64, ``in_height`` 1 to 255, ``groups`` 1 to 16,
``kernel`` 1 to 7, ``stride`` and ``dilation`` 1 to 4, ``run_rows`` 1, 3, 5
or 7), or when the padded input is smaller than the dilated kernel in either
direction, or when ``out_width`` exceeds 64.

Patch vectors
-------------

Output rows are dealt to the slices in runs of R consecutive rows. Run r
holds output rows rR to min(rR + R, out_height) - 1, and slice k takes the
runs k, k + 4, k + 8 and so on. Each slice sends its vectors in the order of
these loops, outermost first:

1. its runs, in ascending order;
2. channel group g, 0 to G - 1;
3. output row y of the run, in the row order below;
4. output block b, 0 to ceil(out_width / W) - 1;
5. kernel row ky, 0 to K - 1;
6. kernel column kx, 0 to K - 1;
7. channel pair c, 0 to 7.

Row order: with p = d / gcd(s, d), the rows of a run are sorted by
(y - rR) mod p, and then by y. For d = 1, and whenever d divides s, this is
ascending order. The order keeps at most K input rows live for any kernel,
so that eight row slots always suffice (see the specification).

Window column i of the vector, for i = 0 to W - 1, carries bits 16i + 15 to
16i of ``eng_data``. With ox = bW + i, iy = ys - pad_top + ky d and
ix = ox s - pad_left + kx d, the column is

* zero if ox is at least out_width, or iy or ix lies outside the input
  (below 0, or at least in_height or in_width);
* otherwise bits 16c + 15 to 16c of the word of pixel (iy, ix) in group g,
  that is channel 2c in the low byte and channel 2c + 1 in the high byte.

``eng_last`` is high on the last vector of each pass, where a pass is the
K x K x 8 vectors of one output block, row and group. It is low whenever
``eng_valid`` is low, from reset on. ``eng_data`` is undefined while
``eng_valid`` is low.

``eng_valid`` does not depend on ``eng_ready`` in the same cycle, and once
high, ``eng_valid`` and the vector are held until transferred, unless the core
enters reset.

Network write port
------------------

A write is offered with ``net_wr_valid``, ``net_wr_addr`` and
``net_wr_data`` and is accepted at an edge where ``net_wr_ready`` is high.
The port buffers two writes, and ``net_wr_ready`` is a register output,
gated only by the synchronized core reset. It is high in a cycle when the
buffer holds fewer than two writes after the previous edge, unless the
core is in reset or a BIST start has been accepted and its run has not yet
ended. For a BIST run, ``net_wr_ready`` is low from the cycle after the
acceptance and high again from the second cycle after DONE rises in the
core.

A write accepted at the edge at which a BIST start is accepted is buffered
like any other. The BIST run takes the banks only once the buffer is empty,
no read is queued and no bank access is in flight, so every accepted write
is in the tile before March C- begins.

The write at the head of the buffer is offered to the arbiter from the cycle
after its acceptance. It is granted in a cycle in which no queue head reads
its bank, or in its ninth cycle at the head after eight refusals. The bank
is written at the second edge after the grant. With one write a cycle
offered and each granted in its first cycle at the head, ``net_wr_ready``
stays high.

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - reads of one word from several slices in one cycle
     - one bank read, whose data goes to every requesting slice
   * - reads of different words of one bank in one cycle
     - one is granted a cycle, round-robin over the slices
   * - a write and a read of one bank waiting in the same cycle
     - the read is granted; a read of the written word returns the old word
   * - a write that has waited 8 cycles for its bank
     - the write is granted ahead of the reads, which wait one cycle
   * - reads of one slice
     - responses return in request order

A read waits at most four cycles at its queue head (one for each other
slice that reads another word of its bank, and one for a write after eight
refusals). The order between a write and a read of the same word
that is not settled by the rules above is free, and software keeps layers in
separate index ranges to avoid depending on it.

APB registers
-------------

APB3 with no wait states: ``apb_pready`` is high in every access phase, and
low only while the APB domain is in reset. An access to an unmapped address,
a write to a read-only register and a write to a layer register while a
start is pending complete with ``apb_pslverr`` high and change nothing. Reads
of unmapped addresses return 0.

``apb_prdata`` and ``apb_pslverr`` are registered at the rising edge that
ends the setup phase, from the register values and PENDING as they are
before that edge, and are held through the access phase. A read therefore
returns the state at the end of its setup phase, and a write is refused or
allowed by PENDING at that time. A write takes effect at the edge that ends
its access phase. ``apb_prdata`` is 0 during writes.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x1C2C0101
     - block identifier and version (0x1C2C0100 in release 1.0,
       0x1C2C0200 in the 16-column derivative)
   * - 0x004
     - ``CONTROL``
     - WO
     - 0
     - bit 0 START: a 1 requests a layer start; bit 1 CLEAR: a 1 clears
       STATUS.OUTCOME and STATUS.CORE_RESET
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - bits 2:0 OUTCOME; bit 4 PENDING; bit 5 CORE_BUSY; bit 6 CORE_RESET;
       bit 8 BIST_DONE; bit 9 BIST_FAIL (release 1.1)
   * - 0x010
     - ``SHAPE``
     - RW
     - 0
     - bits 6:0 in_width; bits 15:8 in_height; bits 20:16 groups
   * - 0x014
     - ``KERNEL``
     - RW
     - 0
     - bits 2:0 kernel; bits 6:4 stride; bits 10:8 dilation; bits 14:12
       run_rows
   * - 0x018
     - ``PADDING``
     - RW
     - 0
     - bits 3:0 top; bits 7:4 bottom; bits 11:8 left; bits 15:12 right
   * - 0x01C
     - ``BASE``
     - RW
     - 0
     - bits 7:0 base; bits 15:8 row_pitch; bits 23:16 group_pitch

An access phase that waits through an APB reset completes in the first
cycle after the release and is decoded as if its setup phase had been the
last cycle of the reset, with every register and PENDING at its reset value.
A read returns the reset value of the register (ID reads 0x1C2C0101, or
0x1C2C0200 in the 16-column derivative). STATUS then shows CORE_BUSY as the
core's synchronized busy flag, which the APB reset does not clear, and every
other field as 0. An unmapped address or a write to a read-only register
completes with ``apb_pslverr`` high, and a write takes effect only if it is
allowed then.

Reserved bits read 0 and ignore writes. CONTROL reads 0 without an error.
A write of START while PENDING is set is refused with ``apb_pslverr`` and
changes nothing, even with CLEAR set in the same write. A write of CLEAR
alone is allowed while PENDING is set. A write of START and CLEAR together
while PENDING is clear clears first and then requests the start.

STATUS.OUTCOME:

.. list-table::
   :header-rows: 1

   * - code
     - meaning
   * - 0
     - no answer since the last APB reset or CLEAR
   * - 1
     - layer running
   * - 2
     - layer finished
   * - 3
     - refused: a layer or a BIST run was running
   * - 4
     - refused: configuration error
   * - 5
     - aborted: a core reset while OUTCOME read 1, or a start request held
       across a core reset

The STATUS fields change as follows. The core's acknowledge, busy flag and
reset flag reach the APB domain through two-flop synchronizers clocked by
``pclk``, and the answer code is taken while the synchronized acknowledge is
high.

.. list-table::
   :header-rows: 1

   * - field
     - set
     - cleared or changed
   * - OUTCOME
     - To the answer code when the acknowledge arrives.
     - To 0 by CLEAR, unless an answer arrives in the same cycle. From 1 to
       2 when CORE_BUSY falls, and from 1 to 5 while the core's reset flag
       is seen.
   * - PENDING
     - By a write of START.
     - When the acknowledge arrives, in the cycle in which OUTCOME takes the
       answer.
   * - CORE_BUSY
     - While the core is in reset and for 64 core cycles after it leaves
       reset. From the second core cycle after a layer start is taken for
       checking, through the check and the layer, until every slice's
       ``ctl_busy`` has fallen and the acknowledge of an accepted start has
       fallen.
     - Otherwise. A BIST run never sets it.
   * - CORE_RESET
     - When the synchronized reset flag of the core (section Clocks and
       resets) rises while the APB domain is out of reset.
     - By CLEAR, unless the flag rises in the same cycle.
   * - BIST_DONE
     - When the core reports the end of an accepted BIST run (below).
     - By an accepted BIST start and a core reset. It reads 0 during an APB
       reset and in the first two cycles after it, and then again as the
       core reports it. CLEAR leaves it unchanged.
   * - BIST_FAIL
     - With BIST_DONE, when any of the 24 fail flags of that run is set.
     - As BIST_DONE.

CORE_BUSY falls only after OUTCOME has taken the answer of an accepted
start, so OUTCOME always reads 1 before it reads 2. A start refused while a
layer runs replaces OUTCOME 1 with 3, and the end of that layer leaves 3 in
place. Its end is then seen as CORE_BUSY falling. A CLEAR while a layer runs
leaves OUTCOME at 0 when the layer ends, and a core reset changes OUTCOME
only when it reads 1. A core reset whose flag rises while the flag of an
earlier core reset is still high, or more than two ``pclk`` cycles before
the APB domain leaves reset, does not set CORE_RESET, so a power-up with
both resets asserted reads STATUS as 0 once the core's first 64 cycles out
of reset have passed. Because the flag is judged after its synchronizer, a
flag that rises in the last ``pclk`` cycle before the APB domain leaves
reset sets CORE_RESET, and one that rises in the cycle before that may set
it.

Counted from the core edge at which the core changes a signal, STATUS
shows the change as follows.

.. list-table::
   :header-rows: 1

   * - event in the core (at core edge T)
     - STATUS
   * - the busy flag rises or falls
     - CORE_BUSY shows it in every read whose setup phase begins at the
       third ``pclk`` rising edge after edge T or later, and may show it
       from the second.
   * - the acknowledge rises with a layer answer
     - OUTCOME reads the code and PENDING reads 0 from the fourth edge, and
       may from the third.
   * - the busy flag falls while OUTCOME reads 1
     - OUTCOME reads 2 from the fourth edge, and may from the third.
   * - the reset flag rises
     - CORE_RESET reads 1, and OUTCOME 5 where it read 1, from the fourth
       edge, and may from the third.

BIST_DONE and BIST_FAIL give system software the result of the last BIST
run started through the TAP, so that the memory test run by the tester or
the board at power-on can be read without a JTAG master. They were added in
release 1.1 by a metal-only change. BIST_DONE follows the core's done and
BIST_FAIL the OR of the core's 24 fail flags, which MBIST_STATUS reads
through the TAP's own copies. The core registers the OR of
the flags one cycle after the run ends and raises the reported done a cycle
later, and the reported done falls at the edge at which an accepted start or
a core reset clears the flags, one cycle before the OR falls. Both cross to
``pclk`` through two-flop synchronizers (``sync_2ff_clear``). The two
crossing paths are each bounded to half a core cycle, and the two report
flops and the two first stages each share a clock leaf, so the paths differ
by less than a core cycle less the flops' sampling window. A read in which
BIST_DONE is 1 therefore returns the BIST_FAIL of the same run.
Edges below are counted at the synchronizers' flops.

.. list-table::
   :header-rows: 1

   * - event in the core
     - BIST_DONE and BIST_FAIL
   * - a run ends (DONE and the flags set at core edge T)
     - The OR of the flags is registered at edge T+1 and the reported done
       rises at edge T+2. BIST_DONE reads 1 in every read whose setup phase
       begins at the third ``pclk`` rising edge after edge T+2 or later, and
       may read 1 from the second.
   * - an accepted BIST start or a core reset (DONE and the flags clear at
       core edge T)
     - The reported done falls at edge T and the OR at edge T+1. Both bits
       read 0 in every read whose setup phase begins at the third ``pclk``
       rising edge after edge T+1 or later.
   * - an APB reset
     - Both synchronizers are cleared while the APB domain is in reset. Both
       bits read 0 during the reset and in reads whose setup phase is one of
       the first two ``pclk`` cycles after the release. A result that the
       core still holds reads again from the third cycle.

BIST_FAIL is defined only in reads in which BIST_DONE is 1. In the few
``pclk`` cycles around a change of the reported done it can read the value
of the next or the last run while BIST_DONE reads 0. A done that the core
holds for three core cycles only (a run that ends two cycles before a core
reset) is reported for one cycle, and STATUS may or may not show it, with
the BIST_FAIL of that run, while MBIST_STATUS never does. A done held for
two cycles or less is never reported.

A core reset or an APB reset alone does not disturb the other domain's
logic: in a core reset the synchronizers keep sampling, and in an APB reset
the core keeps its result, which MBIST_STATUS still reads.

Layer start
-----------

START raises a request level in the APB domain, which crosses to the core
through a two-flop synchronizer and is answered by a four-phase handshake. A
new request is raised only after the acknowledge of the previous one has
fallen. The core decides on a request once, in the first cycle in which it
sees the synchronized level high outside the quiet time after a core reset
(below), and answers with a code and an acknowledge. The APB domain copies
the code into OUTCOME when the synchronized acknowledge arrives.

.. list-table::
   :header-rows: 1

   * - state of the core when it decides
     - answer
     - acknowledge
   * - layer start, idle, configuration valid
     - accepted: shadow registers loaded, every slice started, code 1
     - in the 14th cycle after the decision, in which ``ctl_start``
       pulses
   * - layer start, idle, configuration invalid
     - code 4, nothing started
     - in the 14th cycle after the decision
   * - layer start, a layer or a BIST run is running
     - code 3, and the running work is not disturbed
     - in the cycle after the decision
   * - layer start whose request has been high in every cycle since the
       core left reset
     - code 5, and no layer is started
     - in the cycle after the decision, which is the 64th cycle after the
       core left reset
   * - BIST start, idle
     - accepted: network writes held off and the run begun, code 1
     - in the cycle after the decision
   * - BIST start, a layer is checked or runs, or a BIST run is in
       progress
     - code 2, and the running work is not disturbed
     - in the cycle after the decision
   * - BIST start whose request has been high in every cycle since the
       core left reset
     - code 3, and no run is started
     - in the cycle after the decision, which is the 64th cycle after the
       core left reset
   * - a layer start and a BIST start seen in the same cycle
     - the layer start is decided first, and the BIST start is refused
       with code 2 unless the layer start is answered with code 5 or the
       BIST start is itself answered with code 3
     - as above

An accepted layer start is decided in one cycle but answered only after the
13 cycles of the configuration check, and the core counts as busy from the
decision. A BIST start that the core sees during the check is refused as
busy. With the acknowledge of every BIST answer the core also changes its
answer toggle (section TAP and memory BIST).

No start is decided in the first 63 cycles after the core leaves reset, so
the earliest decision is at the 64th rising edge of ``clk`` after the
release. A request that is high in every one of these cycles, as seen
through its synchronizer, was cut short by the reset or written while the
core was in reset, and it is answered as aborted. A request that rises
during these cycles is decided at their end like any other. The layer answer
code is not reset, so an acknowledge cut short by a core reset still carries
the code it was sent with when the APB domain samples it late.

TAP and memory BIST
-------------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which
captures 0b0001. No boundary-scan register is implemented. Data registers
are shifted least significant bit first.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - IDCODE
     - 0x1
     - 32 bits, 0x20C2C001 (version 2, release 1.1; 0x10C2C001 in
       release 1.0, 0x30C2C001 in the 16-column derivative); selected by
       Test-Logic-Reset
   * - MBIST_START
     - 0x8
     - 1 bit; Update-DR with a 1 requests a BIST run
   * - MBIST_STATUS
     - 0x9
     - 28 bits, captured in Capture-DR
   * - BYPASS
     - 0xF and every other code
     - 1 bit, captures 0

MBIST_STATUS:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 0
     - DONE: the last accepted run has ended
   * - 1
     - RUNNING: from the acceptance of a start, through the drain of the
       tile and the march, until DONE rises
   * - 3:2
     - OUTCOME, the answer to the last BIST start or the last core reset:
       0 none, 1 accepted, 2 refused busy, 3 aborted by a core reset (a run
       was open, or the request was held across the reset)
   * - 11:4
     - fail flag of banks 0 to 7
   * - 15:12
     - fail flags of slice 0, line-buffer macros 0 to 3
   * - 19:16, 23:20, 27:24
     - fail flags of slices 1, 2 and 3

Line-buffer macro 0 and 1 are pair A (low and high 64 bits), 2 and 3 are
pair B. The order of the fail flags is checked with one failing macro,
line-buffer macro 3 of slice 1, which must set bit 19 alone.

Update-DR of MBIST_START with a 1 records a start. The TAP raises its
request at the end of the following ``tck`` cycle, or later once the
synchronized acknowledge of the previous request has fallen, and the request
crosses to the core by the same four-phase handshake as a layer start. The
core refuses it while a layer is checked or runs and while a BIST run is in
progress. Otherwise it accepts it, waits for the accepted network writes to
be written, then runs March C- on all 24 macros in parallel. A run takes
about 2,600 core cycles, and the TAP accesses around it take 20 core cycles
a ``tck`` cycle.

At each decision the core changes its answer toggle, which then stays, and
sets the answer code, which it holds until its next decision (section Layer
start). A core reset returns the toggle to 0 and keeps the code. The TAP
passes the toggle through three ``tck`` flops, one more than the two of the
core's reset flag, so that the toggle's return to 0 at a core reset is never
seen before the flag. In a ``tck`` cycle in which its copy of the toggle
differs from the one it saw in the cycle before, the TAP takes the code into
OUTCOME and drops its request, unless it sees the reset flag or saw it in
one of the two cycles before. In those cycles it follows the toggle without
taking a code, which covers the cycle that either synchronizer may take
longer to resolve, so a request whose answer a core reset hides stays high
and is answered with code 3 after the reset.

An Update-DR with a 1 while a recorded start waits for its answer is merged
with it, and the two get one answer. An Update-DR with a 1 in or after the
``tck`` cycle in which the TAP takes the answer is a new request, and the
core refuses it with code 2 while the run of the previous start is in
progress.

The result lives in the core domain, and MBIST_STATUS is captured from
``tck`` flops only. DONE and RUNNING reach the TAP through two-flop
synchronizers clocked by ``tck``. The TAP copies the fail flags when the
synchronized done rises, and it reads DONE as 1 only once it has seen done
high at the three following edges as well. A done that the core drops
sooner, because a new start was accepted or the core was reset, never reads
as DONE. The fail flags read 0 while DONE reads 0. Edges below are counted
at the synchronizers' flops.

.. list-table::
   :header-rows: 1

   * - event in the core (at core edge T)
     - MBIST_STATUS
   * - a start is accepted (running rises)
     - RUNNING reads 1 in every capture whose Capture-DR state begins at
       the third ``tck`` rising edge after edge T or later, and may read 1
       from the second.
   * - a run ends (DONE and the fail flags are set and running falls)
     - RUNNING reads 0 from the third edge, and may from the second. DONE
       reads 1, and the fail flags show the run's flags, from the sixth
       edge, and may from the fifth, while the core still holds DONE.
   * - an accepted start or a core reset (DONE and the fail flags clear)
     - DONE and the fail flags read 0 from the third edge, and may from the
       second. A core reset clears RUNNING in the same way.
   * - an answer (the toggle changes)
     - OUTCOME reads the code from the fifth edge, and may from the fourth,
       unless the TAP sees the reset flag then or saw it in the two cycles
       before.
   * - a core reset (the reset flag rises)
     - OUTCOME reads 3 or 0 from the fourth edge, and may from the third.

An accepted start clears DONE and the fail flags. A refused start changes
only OUTCOME, so the result of the last accepted run stays readable. A core
reset clears DONE, RUNNING and the fail flags, and the TAP sees it through
the core's reset flag (section Clocks and resets). A run is open from the
``tck`` cycle in which the TAP sees its synchronized running flag rise until
the TAP sees the synchronized done rise or sees the reset flag. At the rise
of the synchronized reset flag OUTCOME becomes 3 for an open run and 0
otherwise. A core reset that clears DONE before the second ``tck`` rising
edge after DONE rose can therefore leave OUTCOME at 3 or 0, because the TAP
may not yet have seen DONE when it sees the flag. A core reset that clears
DONE later leaves OUTCOME at 0.

A run accepted before a TAP reset is open again once the TAP sees its
running flag rise after the reset. The toggle's synchronizer and the TAP's
copy of it have no reset, so an answer that the core decided before or
during a TAP reset is taken after it without its acknowledge, and OUTCOME
reads it (1 for an accepted start).

The reset flag's synchronizer has no reset, so the TAP sees a core reset
whatever ``trst_n`` does. While ``trst_n`` is low the TAP has no open run
and takes every cycle in which it sees the flag as the flag's rise, so a
core reset that the TAP sees during a TAP reset, or a TAP reset while the
flag is high, leaves OUTCOME at 0, also where a run was open.

After power-up DONE, RUNNING and the fail flags read 0 until the first run.
OUTCOME reads 0 once the TAP has seen the core's reset flag, for which
``tck`` must run while the flag is high. Otherwise OUTCOME is undefined
until the TAP takes its first answer or sees a core reset.

March C- is, for each macro and every address: write 0 ascending; read 0,
write 1 ascending; read 1, write 0 ascending; read 0, write 1 descending;
read 1, write 0 descending; read 0 ascending. A macro fails if any read
differs from the expected word.
