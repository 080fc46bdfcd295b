Specification
=============

Nyanza-IM2COL turns INT8 activations held in a compute cluster's activation
tile into im2col patch vectors for four systolic engines. It is built in ASAP7
for a core clock of 1.0 GHz at the slow corner (SS, 0.63 V, 100 C). The top
level ``im2col_top`` holds the tile of eight SRAM banks, the bank arbiter and
read crossbar, the APB register file, the start control, the TAP and the
memory BIST controller. Four copies of one hardened partition, the window
slice ``im2col_slice``, fetch input rows from the tile, keep them in a line
buffer, and issue one 192-bit patch vector a cycle each to an engine.

What is seen at the ports and registers, the tile address map and the order
of the vectors are given in the Interface document. This specification
refers to it rather than repeating it.

Levels and sizes
----------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - placed cells (estimate)
     - planned cells for the size check
     - macros
   * - top
     - ``im2col_top``
     - one
     - 14,000 of its own
     - 28,000
     - 8 ``fakeram_256x128`` behind ``tile_bank``
   * - partition
     - ``im2col_slice``
     - ``u_slice0`` to ``u_slice3``, west to east
     - 23,000 each
     - 46,000
     - 4 ``fakeram_256x64`` behind ``sram_256x64``

The placed-cell figures are the estimates of the statement of work, about
106,000 placed cells in all, and the planned counts for the size check are
derived from them.

The slice has ``WINDOW_COLUMNS`` (W) window columns, set to 12 in
``im2col_pkg``. The statement of work allows 12 to 20 once trial synthesis
gives the area, and 12 is the allowed setting whose placed slice comes
nearest the planned 23,000 cells. The package value is the only setting,
because the hardened slice is instantiated without a parameter override. A
vector is 16·W = 192 bits wide, 24 bytes a slice and 96 bytes a cycle for
the four slices.

The measured sizes below come from the flow runs through placement of the
slice with ``WINDOW_COLUMNS`` = 16 and with ``WINDOW_COLUMNS`` = 12 (the
trial). The placed counts leave out the tap cells.

.. list-table::
   :header-rows: 1

   * - measured
     - ``WINDOW_COLUMNS`` = 16
     - ``WINDOW_COLUMNS`` = 12
   * - cells at synthesis
     - 27,783 at the first synthesis, 29,054 at the last before the trial
     - 26,286, of which 9,688 are registers
   * - placed cells
     - 30,198 and 731 taps
     - 27,290 and 693 taps
   * - placed cell area
     - 6,032 µm²
     - 5,410 µm²
   * - slice outline
     - 119.18 x 120.15 µm
     - 114.318 x 115.020 µm
   * - WNS after placement, slow corner
     - +16.0 ps
     - +15.8 ps

A window column costs about 730 placed cells. Reaching 23,000 would take
about six columns, which is outside the allowed range, so the placed slice
stays about 4,300 cells above its estimate. The top's own
logic measured 11,018 cells at its first synthesis, against the estimate of
14,000. In release 1.4 synthesis gives 31,224 cells, of which 10,212 are
registers, for the slice and 11,471 for the top's own logic.

The 16-column derivative
~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 adds a second product, the subsystem at the planned width of 16
window columns, beside release 1.1. Its levels are ``im2col_slice_16`` and
``im2col_top_16``. Their function is release 1.1's, with ``WINDOW_COLUMNS``
= 16 and the identifiers of the Interface document (section Products). A
vector is 256 bits wide, 32 bytes a slice and 128 bytes a cycle for the
four slices, so the workload's full rate is still 4000 vectors in 1000
cycles. Every target of this specification holds for both products.

The derivative has no sources of its own. ``make COLUMNS=16`` copies
``rtl/``, ``tb/``, ``sim/`` and ``model/`` into ``build/im2col_16/src``,
applies release 1.1's patch (``eco/release_1_1.patch``) and then
``derivative/columns_16.patch``, which sets the column count, renames the
two hardened modules and sets the identifiers, and points the testbench at
its own cases in ``tests/cases_16``. The model reads the column count from
the patched package. The top's constraints are ``constraints/im2col_top.sdc``
with ``constraints/im2col_top_16.sdc``, which bounds release 1.1's crossing
of the BIST result as ``constraints/im2col_top_eco.sdc`` does for the ECO,
but finds the synthesized flops by name.

The slice's outline follows from the 16-column netlist of release 1.4
(34,847 cells at synthesis, and 11,465 for the top's own logic) by the rule
of section Floorplan: 6,624.1 µm² of standard cells with every flop at its
scan flop's size, at 52% of the free core, with 2,809.0 µm² of macros and
the 144 µm² keep-out, give a core of 15,691.7 µm². Made square on whole
rows and sites, with a row of margin at the north and south edges, the
slice is 125.280 x 125.820 µm (15,763 µm², aspect ratio 1.004). The top's
floorplan script places the four wider slices with the same channels, so
the top is 554.904 x 230.040 µm.

Two things differ from release 1.1 beyond the column count. The top's M8 and
M9 pairs stand every 10 µm in place of 12.5 µm, because the wider top with
the 1.x grid dropped 2.21% on VDD (X1). Its 554.9 µm die holds the same 11 x
5 bump array as the 12-column top, from (27.5, 15.0) µm. The top's chain-end
latches are fed one root delay earlier, through a small trim buffer, so that
``scan_out`` meets its budget in flat timing and the latches stay within the
port skew limit. Release 1.2 gives the 12-column top the same strap pitch
and chain-end latch timing. The rates of the layer classes at 16 columns
follow from the method of section Rates with W = 16; the classes that a read
a cycle or full window loads bound run slower than at 12 columns (X2). Both
products start each residue of a row at its first used column, so that at
strides of 2 and more no request cycle is spent on a residue that no tap
reads (Design review X3).

Data format and tile addressing
-------------------------------

A tile word is one pixel column: the 16 channels of one channel group at one
pixel, one byte each. The tile has 2048 words in eight banks of 256 words and
is row-interleaved, and all words of input row y lie in bank y mod 8. An
input row is at most 64 pixels wide. The word index within a bank is formed
from a base, a row pitch and a group pitch set in the registers. The address
map, the index formula and the byte order of a vector are given in the
Interface document, sections Tile and data format and Patch vectors.

The network writes the tile through ``net_wr_*`` while the slices read it.
Consecutive layers are placed in separate index ranges, so that the network
can write one layer while the slices read the other. The Integration notes
give the rule for software.

Loop order
----------

Output rows are dealt to the slices in runs of R consecutive rows, with R
odd from 1 to 7. Slice k takes runs k, k + 4, k + 8 and so on. Within a run
the loops are, outermost first: channel group, output row, output block of W
pixels, kernel row ky, kernel column kx, channel pair c. The order is defined
in the Interface document, section Patch vectors.

A pass is the K·K·8 vectors of one block, row and group, and ``eng_last``
marks its last vector. The engine accumulates the partial sums of one run
(at most 7 rows of 64 pixels) across the G groups. The group loop is
outermost within a run so that the line buffer holds the rows of one group
only. Because R is odd, at strides 1 to 3 the four slices start their runs in
four different banks, and in lockstep they do not read the same bank.

Row order
---------

Within a run the output rows are processed by row class, the value of
(y − rR) mod p with p = d / gcd(s, d), in ascending order of class and in
ascending order within each class. For dilation 1, and whenever d divides
s, p is 1 and the order is ascending.

Output row y reads the input rows

  iy = y·s − pad_top + ky·d,  ky = 0 … K − 1

which all lie in one residue class modulo d, the class of y·s − pad_top. Two
output rows y and y′ read rows of the same class only if (y′ − y)·s is a
multiple of d, that is, only if y′ − y is a multiple of p. Output rows of
different row classes therefore read disjoint sets of input rows. Within a
class, successive rows y and y + p lie p·s = lcm(s, d) input rows apart,
which is s / gcd(s, d) kernel rows, and they share the remaining
K − s / gcd(s, d) rows when that number is positive.

With this order the input rows read by one row class form a window that
moves in one direction. An input row that an earlier output row read and a
later one will read is therefore read by the current output row as well. At
most K rows are live, and the other 8 − K slots (at least one, since K ≤ 7)
take the rows that the next output rows add. In plain ascending order a row
read by both y and y + p would have to stay through the p − 1 rows between
them, each with K rows of its own, so p·K rows would be live. That is 10 for
a 5x5 kernel at dilation 2 and 12 for a 3x3 kernel at dilation 4, against
eight slots.

Top-level units
---------------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - activation tile
     - ``tile_bank`` x8
     - 256x128 banks, one access per bank a cycle, with a BIST select
   * - network write port
     - ``net_write_port``
     - two-entry write buffer behind ``net_wr_*``, with a registered ready
       and the bank of the head decoded ahead
   * - bank arbiter
     - ``bank_arbiter``, ``read_queue`` x4
     - a 24-entry request queue for each slice, a one-cycle grant of up to
       four reads and one write, and the bank address registers
   * - read crossbar
     - ``read_crossbar``
     - 4x8 crossbar of 128-bit read data, with an output register under the
       banks and an edge register above each slice
   * - register file
     - ``apb_regfile``
     - APB3 registers in the ``pclk`` domain, start request and status
   * - start control
     - ``start_control``
     - owner of the tile and the slices in the core domain, configuration
       check, shadow registers
   * - TAP
     - ``jtag_tap``
     - IEEE 1149.1 controller with IDCODE, BYPASS and the BIST registers
   * - BIST controller
     - ``mbist_controller``
     - drains the tile, starts the BIST engines and gathers 24 fail flags
   * - BIST engine
     - ``mbist_engine``
     - March C- over the eight banks
   * - reset synchronizers
     - ``reset_sync`` x2
     - ``rst_n`` into the core domain and ``presetn`` into the APB domain
   * - APB clock selection
     - ``clock_mux``
     - clocks the APB domain from ``clk`` during scan shift

In each bank the arbiter merges requests for the same word from several
slices into one read and grants different words round-robin over the slices.
A network write takes a bank that no queue head wants. A write that has
waited eight cycles takes its bank ahead of the reads, which wait one cycle.
Responses to each slice return in its request order. The outcome of each
case in which requests meet is given in the Interface document, section
Network write port.

Start control
~~~~~~~~~~~~~

``start_control`` keeps one owner state for the core domain: idle, check,
layer or BIST. Both start requests arrive through two-flop synchronizers,
and at most one start is decided a cycle, a layer start before a BIST start
seen in the same cycle. A start that finds the owner busy is answered as
refused. The codes and the timing of the answers are given in the Interface
document, section Layer start.

A layer start that finds the owner idle loads the shadow registers, which
drive the slices' ``cfg_*`` inputs, and moves the owner to check. The check
takes 13 cycles: one for the field ranges, the padded sizes and the kernel
reach, one for the numerators of the output size, nine for a serial division
of both numerators by the stride, one for the output size and the verdict,
and one to answer. A valid layer then pulses ``ctl_start`` to the four
slices together with the acknowledge, and the owner stays in layer until all
``ctl_busy`` outputs have fallen. An invalid one is answered with a
configuration error, and the owner returns to idle. The shadow registers are
loaded only from idle, so they do not change under a running layer.

An accepted BIST start moves the owner to BIST and holds ``net_wr_ready``
low. The BIST controller waits until the arbiter and the write buffer are
empty, so that all accepted network writes are in the tile, and then starts
the five engines together. The owner returns to idle when all have finished.

A core reset loads a six-bit counter with 63, which counts down after the
reset, and no start is decided until it reaches 0. An acknowledge cut short
by the reset can still be sampled by the ``pclk`` and ``tck`` domains during
that time, so the layer answer code is kept out of reset and does not change.
The counter's top bit is the core reset flag that the APB domain and the TAP
synchronize. The core busy flag is held high through the reset and the
count, so that the APB domain sees the reset flag rise before busy falls. A
request that is high in every cycle of the count is marked stale and
answered as aborted. The BIST answer code is kept through the reset in the
same way, and the BIST answer toggle, DONE and the fail flags are reset with
the core.

Slice units
-----------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - layer setup
     - ``layer_setup``
     - derives the layer's constants from ``cfg_*`` after ``ctl_start``: the
       slice's first run, row origins, column bounds, and the kernel columns
       that fall on each residue of the stride
   * - row-fetch address generator
     - ``row_fetch``, ``row_walk``, ``slot_tags``
     - walks the output rows in the row order, finds or allocates a slot for
       each kernel row by its tag, and issues reads in the order of need
       against the credits
   * - fill buffer
     - ``fill_buffer``
     - response input register, the slot and column of each read in
       flight, and a queue of 12 words for each line-buffer pair
   * - halo line buffer
     - ``line_buffer``
     - four ``sram_256x64`` as two 128-bit pairs holding eight row slots of
       64 pixel columns, with a fill position for each slot, pair and
       column class
   * - tap sequencer
     - ``tap_sequence``
     - walks block, kernel row and kernel column, and gives each tap its
       origin and the column masks of the window
   * - window loader
     - ``window_load``
     - loads the back bank for the next tap, moved or in full, and swaps
       the banks
   * - tap-select crossbar
     - ``tap_select``
     - steers line-buffer words into back-bank columns, and picks the
       channel pair of each front column
   * - window register array
     - ``window_array``
     - front and back banks of W pixel columns of 128 bits
   * - zero-padding formatter
     - ``pad_formatter``
     - zeroes padded taps and columns past the output width, and holds a
       three-entry output queue at ``eng_*``
   * - BIST engine
     - ``mbist_engine``
     - March C- over the four line-buffer macros

Read path
---------

A tile read takes six cycles from the slice's request register to its input
register, five at the ports. The registers on the path are:

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - place
   * - 0
     - slice request register, drives ``rd_req_*``
     - slice, north edge
   * - 1
     - queue entry and queue head copy
     - top, arbiter at the centre
   * - 2
     - bank address and enable registers (arbitration)
     - top, beside each bank
   * - 3
     - SRAM access, ``rd_out`` valid 0.24 ns after the edge with derate
     - bank
   * - 4
     - crossbar output register
     - top, under the banks
   * - 5
     - edge register, drives ``rd_rsp_*``
     - top, above the slice
   * - 6
     - slice input register
     - slice, north edge

SRAM read data is valid only in the cycle after a read with ``ce_in`` high,
and is registered at the crossbar output in that cycle. The SRAM Liberty
views have typical timing only (0.218 ns from clock to ``rd_out``). Timing
derates them by 10%, to 0.24 ns, and timing figures that rest on them are
estimates. The arbitration is fixed at one cycle because the address
generators run a fixed distance ahead.

Credits and the fill buffer
---------------------------

Each slice may have 24 reads outstanding, counted by credits in
``row_fetch``. A credit is taken when a request is issued and returned when
its word is written into the line buffer. The credits are kept in two pools
of 12, one for each line-buffer pair, and the fill buffer has a queue of 12
words for each pair. The arbiter queue of each slice holds 24 requests. A
request waiting in a queue or a word waiting in the fill buffer holds a
credit of its pair, so no queue can overflow.

The credit loop at one read a cycle is:

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - 0
     - request issued, credit taken
   * - 6
     - word in the slice input register
   * - 7
     - word in the fill buffer
   * - 8
     - word written into its line-buffer pair, credit returned
   * - 9
     - the returned credit can issue a new request

Nine credits therefore keep one read a cycle going. A full window load of
W = 12 columns reads up to eight of them from one pair (see Line buffer) and
holds that pair for up to eight cycles, during which arriving words wait in
the fill buffer and return no credit. To keep reading through a load the
slice needs 9 + 8 = 17 credits. The remaining seven cover grant delays. A
read that meets other words of its bank waits up to three cycles of round
robin, and an urgent network write delays it one more cycle.
Split by pair, 17 consecutive columns fall at most 9 on one pair, within its
pool of 12.

Eight consecutive columns fall four in each pair (see Line buffer), so the
words that arrive during a load of eight cycles are four for each pair.
Window loads take a pair before fills. Each pair's queue in the fill buffer
drains on its own, up to two words a cycle in all, so after a load the
backlog falls by one word a cycle while reads keep arriving at one a cycle.

Line buffer
-----------

The line buffer has eight row slots of 64 pixel columns, 512 words of 128
bits in the two pairs. A slot holds one input row of one channel group and is
tagged with the row and the group. Pixel column x of slot n is placed in
pair (x bit 1) xor (x bit 2), at word {n, x[5:3], x[2], x[0]} of the pair.
Any eight consecutive columns then fall four in each pair. The 12 columns
of a window fall six in each pair at strides 2 and 4, but at stride 1 up to
eight, and at stride 3 up to seven, can fall in one pair.

Each slot keeps a fill position in each pair for each column class (the
column modulo the stride), one past the last column of the class written.
Within a class and a pair the columns of a row are fetched in ascending
order, so a window load waits only until the fill position of its class
passes the columns it reads, and a load can start on a row that is still
being filled. The columns of one tap all lie in one class.

The address generator works one output row at a time, in the row order,
ahead of the window loads. For each kernel row of the output row it checks
the row's tag, one kernel row a cycle. A kernel row in padding needs no
slot. A hit marks the slot with the sequence number of the output row, and a
miss claims a free slot, tags it and marks it the same way, and its fill
positions are cleared a cycle later. When no slot is free the allocator
waits on that kernel row. At most eight output rows are allocated that the
window has not yet finished, and up to two output rows of fetch work wait
for the requester. The tap sequencer starts an output row
only when all of its kernel rows have slots, and finds each row by its tag.

A slot is released in the cycle after all of these hold: the window loader
has finished the last tap of the output row whose number the slot carries,
the fetch of its row is finished, and every word requested for it has been
written into the line buffer. Its tag then no longer matches. A row that a
later output row reads is found by its tag while the slot is live, and its
number moves on, so the slot stays. In the last block of an output row no
later tap reads a kernel row once its last tap is loaded, so that load also
marks the row's slot, under the same conditions. The rows that the next
output row does not read are therefore released kernel row by kernel row
during the last block, in kernel row order. At a layer start the slots of
the previous layer are marked for release, and their tags never match again.

The requester issues the reads of an output row once all of its kernel rows
have slots. When the allocator waits for a free slot while no fetch work is
queued or being fetched, the requester starts on the kernel rows already
placed, and at the end of them in the first block it waits until the next
kernel row is placed or the output row is complete. It goes block by block,
and in each block through the new kernel rows in order. Of each kernel row
it issues the columns that the block adds one a cycle, residue by residue of
x + pad_left modulo the stride, in the order in which the kernel columns
first read the residues, and in ascending order within a residue. Where
several residues are used and K is at most 4, a residue has at most two
kernel columns, and its columns come in two rounds: first, residue by
residue, those up to the last column that its first kernel column reads in
the block, and then, in the same order, the rest up to the last column that
its second kernel column reads. Its later columns are left to the next
block. The words of a block then arrive in the order in which its window
loads read them. A residue without a column in the block takes no cycle. The first block of
some output rows is fetched in two parts (section Window loads). A column
waits while the credit pool of its pair is empty, and the columns behind it
wait too. Rows in padding are not fetched, and of each
row only the columns that some tap of an output column inside the output
width reads. For each residue of x + pad_left modulo the stride that a
kernel column reaches, these are the columns from the first to the last that
such taps read, clipped to the row. Rows that successive output rows of a
run share, and the halo columns of each row, are fetched once.

Window loads
------------

The front bank of the window array feeds the formatter for the eight cycles
of one tap, one channel pair a cycle. Meanwhile the back bank is loaded for
the next tap, up to two pixel columns a cycle, one from each pair. The banks
swap at the end of the tap.

Window column i of tap (ky, kx) in block b holds input column
(bW + i)·s − pad_left + kx·d. When s divides d, the next tap in the same
kernel row is the current window moved by d / s columns. The back bank then
takes the front bank moved by d / s columns, and only the last d / s columns
are read from the line buffer. Otherwise, and at the first tap of each
kernel row, the tap is loaded in full. When all 12 columns are read this
takes six cycles if they fall six in each pair, and up to eight at strides 1
and 3, which still fits within the eight cycles of a tap.

A load never reads a column that lies left of the row, right of it, or past
the last column that any tap of an output column inside the output width
reads. When s divides d, a load also reads the columns past the output width
that lie within these bounds, because the shift carries them into output
columns at later taps of the kernel row. When s does not divide d, every tap
is loaded in full and columns past the output width are not read. The
formatter zeroes every window column whose tap lies in a padded row, whose
input column lies outside the row, or whose output column lies past the
output width, so the content of a column that was not read never reaches an
engine.

A load reads a column once the fill position of the column's slot, pair and
class has passed it, as registered in the previous cycle, and takes its pair
ahead of the fill buffer. A column that waits at the head of its pair's
queue in the fill buffer is taken from there as it is written: the fill and the load
share one access of the pair, and the word reaches the back bank through a
register in place of the macro's read data. Without this a load held its
pair while its own columns waited to be filled, and at 1x1 and strided
layers the pair that carries more of a row's columns ran out of cycles. A
column lands in the back bank two cycles after it is read. A full load may
therefore start up to two cycles before the swap that empties the back
bank, when the front bank has at most two channel pairs left and the output
queue has room for both. The load of the layer's second tap starts in the
cycle before the layer-start hold ends, when the first tap is complete. A
moved load starts after the swap.

Because the words of a block arrive in the order of its loads, a word that
is not yet written when its load comes is at the head of its queue, and the
block's loads can run on words that arrive during the block. Such a word
costs one access of its pair in place of two, but the reads supply only one
a cycle, while a full load reads up to two columns a cycle. Where several
residues are used and K is at most 4, the first block of an output row with
a short last block is therefore fetched in two parts, each in the order
above: first, for every new kernel row, the columns of each residue that lie
less than (W − 8)·s past its first column in the block, the columns that
window positions 0 to W − 9 of the residue's first kernel column read, and
then the rest. The first
part is fetched and written while the previous output row's short block
leaves the pairs free, and the last eight positions of each tap stream to
the loads at one word a cycle of the tap. Larger kernels leave too few free
slots to fetch the next row that early. The layer's first output row that
has a fetch has no previous row, and is fetched in one part.

The formatter's output queue of three vectors drives ``eng_*`` from its
head. The front bank moves on to its next channel pair only in a cycle that
begins with at most two vectors in the queue, so ``eng_valid`` does not
depend on ``eng_ready`` in the same cycle.

Layer start in the slice
~~~~~~~~~~~~~~~~~~~~~~~~

The slice registers ``ctl_start``, and ``layer_setup`` derives the layer's
constants in four further stages, so the row walk, the allocator and the tap
sequencer start six cycles after ``ctl_start``. The first swap into the
front bank, and with it the first vector, then waits for the layer-start
hold in ``row_fetch``. The hold ends K·n + 6 cycles after every answer to
the first fetched segment of n columns has arrived (the columns of the
first block in the first kernel row that needs a fetch, in the first output
row that has one).
Every slice thus waits for one segment of the same length, whether or not
its first kernel rows or output rows lie in padding, and the four slices
issue their first vectors in the same cycle when their reads are granted
alike. A slice whose first output rows lie wholly in padding would otherwise
reach the first row that needs a fetch with its vectors already flowing, and
stall for that row's read latency. The hold ends without a segment only when
the walk has placed all of the slice's output rows, or eight, the most that
are allocated ahead of the window, and none of them needed a fetch, or when
the allocator waits for a free slot while nothing is queued or being
fetched. That happens only when the slice's first rows read no column (all
of their taps lie in the left or right padding), and then only the window's
progress can free a slot.

A padded kernel row takes a turn of the requester as long as its fetch would
take, stepping through the same columns without a read, so that a slice
whose first output row has a padded kernel row fetches in step with the
others and the four keep to different banks (section Loop order). Its
columns count as answered seven cycles after their turn, the read path's
length, in the hold above. A padded row that the previous output row of the
same run and group also reads would have hit its tag, and takes no turn.
Nor does any padded row of a layer whose output rows that read the input
all lie in one run (a layer of one run is such a layer), because no other
slice then reads a bank.

The six cycles cover a first window load that reads the last columns of the
segment, and give the reads that follow the segment that much more lead,
which a layer whose reads run at one a cycle from the start (a 1x1 kernel)
needs at its first change of output row. The K·n cycles let the reads run
K segments ahead: full window loads of a full block leave the line buffer
too few cycles to fill the first pass's later kernel rows as they are read.
The hold is not counted in the rates (section Refill at a group change). A slice that is given no output row lowers
``ctl_busy`` in the cycle after raising it.

Rates
-----

The rates below are for one slice. Each is the rate that every slice meets
on every layer without bank conflicts while its engine is ready, averaged
over a pass, because free slots and the fill buffer let fetches run ahead of
use. A layer runs without bank conflicts when every read is granted in its
first cycle at the head of its queue, so that no read waits for another
slice's read of another word in its bank or for a network write that has
waited eight cycles. The configuration gives this, provided that the network
writes none of the banks that the layer reads while it runs, for a layer of
one run (``out_height`` at most R), which only slice 0 reads, for a layer
whose slices read input rows in disjoint sets of banks (row iy lies in bank
iy mod 8), and for a layer at strides 1 to 3 with odd R whose slices all
have the same figure by this method. The slices of such a layer start their
runs in four different banks (section Loop order), the layer-start hold
starts them together, and at equal rates they stay in step. Slices whose
figures differ drift apart and can meet in a bank, as the reads of
``k2_s2_g3`` do. The rates are derived from three limits on a pass:

* The formatter issues one vector a cycle, and a pass has V = 8K² vectors.
* The slice reads one word a cycle, and a pass fetches F words.
* Each pair serves one access a cycle, so the line buffer takes (L + F) / 2
  cycles for L window column loads and F fills, and at least
  (L − M + F) / 2 + M_p cycles when the M moved loads of L fall unevenly,
  M_p of them on the busier pair.

The rate is V / max(V, F, (L + F) / 2, (L − M + F) / 2 + M_p). With W_b
window columns of the block inside the output row (12 except in a last,
partial block):

  L = K·W_b + M,  M = K·(K − 1)·d / s   when s divides d

  L = K²·W_b,  M = 0                    otherwise

F is the number of words that one group of a run fetches, divided by its
R·B passes, where B = ceil(out_width / W). L and M_p are averaged over the
same B passes. Passes whose kernel rows all lie in the padding below the
input take V cycles and are left out of the averages of F and L, because
the reads of the rows before them cannot move into them. M_p counts the moved columns that the loads read (see Window
loads) on the pair that takes more of them. The moved columns lie at the same
window positions in every block. Where the window moves by a multiple of
eight input columns from block to block, as W·s does at W = 16 for every
stride, each kernel column's moved loads fall on one pair in every block. At
W = 12 the term changes no figure of this section. The figures in the table
are for 64-pixel input rows, padding of d·(K − 1) split evenly, which keeps
the output width at ceil(64 / s), and R = 5 unless a case names another R. A
64-pixel output row then has six blocks, the last of 4 columns.

.. list-table::
   :header-rows: 1

   * - layer class
     - window loads
     - vectors a cycle
     - limited by
   * - K ≥ 2, stride 1, any dilation
     - moved by d
     - 1.0 at any R
     - issue
   * - 5x5 and 7x7, stride 1, first pass of a group, run or row class
     - K new rows
     - 1.0 (refill hidden, see below)
     - issue
   * - 1x1, any stride
     - W a pass
     - 0.75 at strides 1 and 2, 0.73 at stride 3, 1.0 at stride 4
     - reads and line buffer
   * - stride 2, d = 1 or 3
     - W a tap
     - 0.75 (2x2), 1.0 (3x3, 5x5 and 7x7), 0.95 (3x3, d = 3)
     - line buffer
   * - stride 2, d = 2 or 4
     - moved by d / 2
     - 1.0 for K ≥ 3
     - issue
   * - stride 3 or 4, s not dividing d
     - W a tap
     - 0.5 to 1.0 by the formula (0.74 for 3x3 at s = 3, 1.0 for 3x3 at
       s = 4)
     - reads or line buffer
   * - stride 3 or 4, d = s
     - moved by 1
     - 1.0 for K ≥ 3
     - issue

None of these output widths fills its last block at 12 columns, and the
spare line-buffer cycles of the short last block raise the averages. A pass
of a full block alone is slower where the line buffer or the reads limit it,
for example about 0.67 for 1x1, 0.93 for 3x3 at stride 2 and 0.81 for 3x3 at
stride 4.

At 16 columns these widths fill whole blocks (four of 16 pixels for a
64-pixel row), so the short last block is gone, and a full window load
reads eight columns of each line-buffer pair, which takes all eight cycles
of a tap. The same method gives the derivative's figures below (Design
review X2). The classes not listed keep their 12-column figure.

.. list-table::
   :header-rows: 1

   * - layer class, 16 columns
     - vectors a cycle
     - limited by
   * - K ≥ 2, stride 1
     - 1.0, but 2x2 at d = 3 and 4: 0.95 and 0.86
     - issue; line-buffer pair A for the 2x2 kernels
   * - 1x1
     - 0.50 at strides 1, 2 and 4, 0.73 at stride 3
     - reads and line buffer
   * - stride 2, d = 1 or 3
     - 0.50 (2x2), 0.69 (3x3), 0.85 (5x5), 0.91 (7x7), 0.67 (3x3, d = 3)
     - line buffer
   * - stride 3 or 4, s not dividing d
     - by the formula (0.52 for 3x3 at s = 4)
     - reads or line buffer

The 3x3 stride-1 layer of the workload, with R = 1 and 64-pixel rows, has
F = 32 and L = 42 in a full block (38 on average) for a pass of V = 72
vectors, so it runs at one vector a cycle. In a full block a 1x1 kernel
needs 12 new words for every 8 vectors, 1.5 times what one read a cycle
supplies. At 8/12 = 0.67 its fills and loads also use both pairs in every
cycle, so any grant delay takes it lower.

Refill at a group change
~~~~~~~~~~~~~~~~~~~~~~~~

The first pass of each group, of each run and of each row class of a dilated
layer starts with up to K new rows, and a later output row of a row class
with up to s / gcd(s, d) new rows. While the previous output row is live,
8 − K slots are free. An output row whose new rows fit in them is allocated
and fetched while the previous one ends, and its first pass starts without a
stall. This holds for every output row of kernels up to 4x4.

An output row with more new rows than free slots, such as the first row of a
group for 5x5 and 7x7, claims the rest as the last block of the previous
output row releases its kernel rows, one after the last tap of each kernel
row (see Line buffer). Its first tap waits for all of its slots, but the
kernel rows placed in the free slots are fetched while the allocator waits
for the rest, and each later row once it is claimed. With K new rows and
8 − K free slots, the last claim follows the release of kernel row 2K − 9
(counted from 0) of the previous output row, so at least (8 − K)·8K vectors
of the previous pass remain: 56 cycles for 7x7 and 120 for 5x5. The fetch of
the new row's first kernel row and its read latency fit in that time, and
the first pass of the new row starts without a stall. At 16 columns the full
loads of a full block take every cycle of both pairs, so each word of the
new row that is not yet written when its first pass starts costs a cycle of
its pair. The early fetch of the rows in the free slots keeps that within
the refill cycles of section Rates of the testbench cases.
Where s / gcd(s, d) exceeds 8 − K, as for 7x7 when s does not divide d, the
rows that the next output row does not read are the previous row's first
kernel rows, so its claims are served the same way. At both widths
``k7_s3_d2_s0`` (7x7, s = 3, d = 2, R = 5, 64x25 pixels in, 18x5 out, on
slice 0 alone) is such a layer: each later output row of a row class claims
three new rows while the previous one holds seven, and the case is held to
its figure.

The first pass of a layer has no previous pass to overlap. Its first vector
waits for the layer-start hold (see Layer start in the slice), and this
latency is not counted in the rates.

Rates of the testbench cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench cases differ from the layers above in width, height, padding
and run length, so each case has its own figure, computed by the same method
for the output rows that each slice takes. A pass takes
max(V, F, (L + F) / 2, (L − M + F) / 2 + M_p) cycles, with F, L and M_p
averaged over the passes of one group of a run, less those that lie wholly
in the padding below the input, which take V cycles. F counts once every input row
inside the input that the run reads, with the columns fetched as under Line
buffer. An output row whose new rows inside the input outnumber the slots
that the previous output row leaves free adds refill cycles. For a 7x7 kernel these are 2 cycles, the design's figure of no cycle
with a margin of 2. Such a pass starts without a stall (Refill at a group
change): on the RTL of commit 93b6c96, with no refill cycles counted, every
7x7 case of ``test=groups`` and ``test=dilation`` held its figure, and
``k7_g3`` gave 1,176 vectors a slice in 1,176 cycles over two group changes.
For smaller kernels they are the estimate of 20 cycles, because the 5x5
layers at stride 2 still lose up to 5 cycles a slice at their group changes
(``k5_s2_g2`` and ``k5_s2_g4``, measured the same way).

The first output row of a slice adds the wait of its first pass for its
later kernel rows: the first vector follows the first fetched row's first
block, the first blocks of the next fetched rows follow at one read a cycle,
and kernel row ky is first read 8·K·ky vectors after the first vector. A
block's words are the row's fetched columns up to the last column that a tap
of the block's last output column reads. The
wait is the largest lag of a row's first block behind its first read, less
the cycles by which reads or loads already make the pass longer than V. It is
nonzero only where a first block holds more words than eight vectors a kernel
row cover, as for 2x2 at stride 2 (24 words against 16 vectors).

The testbench holds the rate of every slice, and of the four slices
together, to the figure of this method, with no allowance. A slice's stream
fails when it takes more cycles, from its first vector to its last, both
counted, than the method gives. The random layers of ``test=random`` are held
to figures computed the same way. Runs in which the engines stall
(``test=backpressure``) and ``bank0_k4``, whose reads meet network writes in
their bank, are not held to a rate, because the rates assume neither. Nor
are ``k2_s2_g3`` and ``rand_10``, in which a slice's reads wait behind
another slice's reads of the same bank (up to 45 and 26 cycles, seen in the
arbiter's grants): their rates are printed and their vectors checked. The
one-slice form ``k2_s2_g3_s0``, whose slice 0 meets no other slice's reads,
is held to the figure. ``model/make_cases.py`` computes the figures and
writes each slice's cycles into its case. A case that misses its figure is
an open item, listed with its measured rate in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - case
     - layer
     - vectors a cycle, all slices
     - slowest slice
   * - ``workload``
     - 3x3, s = 1, d = 1, R = 1, G = 2, 64x8 pixels in, 64x8 out
     - 1.000
     - 1.000
   * - ``next_k1``
     - 1x1, s = 1, d = 1, R = 1, G = 2, 64x8 pixels in, 64x8 out
     - 0.750
     - 0.750
   * - ``k7_g2``
     - 7x7, s = 1, d = 1, R = 3, G = 2, 12x4 pixels in, 12x4 out
     - 1.000
     - 1.000
   * - ``k3_g4``
     - 3x3, s = 1, d = 1, R = 5, G = 4, 10x12 pixels in, 10x12 out
     - 1.000
     - 1.000
   * - ``k7_g2_h13``
     - 7x7, s = 1, d = 1, R = 3, G = 2, 12x13 pixels in, 12x7 out
     - 0.998
     - 0.997
   * - ``k1_s2``
     - 1x1, s = 2, d = 1, R = 1, G = 2, 64x16 pixels in, 33x8 out
     - 0.738
     - 0.738
   * - ``s4_d4_p15``
     - 3x3, s = 4, d = 4, R = 1, G = 1, 20x20 pixels in, 11x11 out
     - 1.000
     - 1.000
   * - ``k6_s2``
     - 6x6, s = 2, d = 1, R = 1, G = 1, 20x7 pixels in, 10x4 out
     - 1.000
     - 1.000
   * - ``k2_s3_d2``
     - 2x2, s = 3, d = 2, R = 5, G = 2, 30x16 pixels in, 11x5 out
     - 0.800
     - 0.800
   * - ``k5_s2_g2``
     - 5x5, s = 2, d = 1, R = 1, G = 2, 29x11 pixels in, 15x6 out
     - 0.983
     - 0.975
   * - ``k5_s2_g4``
     - 5x5, s = 2, d = 1, R = 1, G = 4, 24x14 pixels in, 12x7 out
     - 0.912
     - 0.879
   * - ``k2_s2_g3``
     - 2x2, s = 2, d = 1, R = 3, G = 3, 29x15 pixels in, 14x7 out
     - 0.982
     - 0.960
   * - ``k5_d2``
     - 5x5, s = 1, d = 2, R = 3, G = 1, 16x8 pixels in, 16x8 out
     - 1.000
     - 1.000
   * - ``k3_d4``
     - 3x3, s = 1, d = 4, R = 7, G = 1, 16x14 pixels in, 16x14 out
     - 1.000
     - 1.000
   * - ``k3_s2_d3``
     - 3x3, s = 2, d = 3, R = 7, G = 1, 24x14 pixels in, 12x7 out
     - 0.923
     - 0.923
   * - ``k4_s3_d4``
     - 4x4, s = 3, d = 4, R = 7, G = 1, 40x20 pixels in, 14x7 out
     - 1.000
     - 1.000
   * - ``bp_k3``
     - 3x3, s = 1, d = 1, R = 1, G = 1, 40x6 pixels in, 40x6 out
     - 1.000
     - 1.000
   * - ``bp_k4_s2``
     - 4x4, s = 2, d = 1, R = 1, G = 2, 30x10 pixels in, 15x5 out
     - 1.000
     - 1.000
   * - ``bp_k2_s2_d3``
     - 2x2, s = 2, d = 3, R = 1, G = 3, 25x15 pixels in, 13x8 out
     - 0.984
     - 0.979
   * - ``ctl_k3``
     - 3x3, s = 1, d = 1, R = 1, G = 2, 32x8 pixels in, 32x8 out
     - 1.000
     - 1.000
   * - ``tall_k1``
     - 1x1, s = 1, d = 1, R = 7, G = 1, 1x255 pixels in, 1x285 out
     - 1.000
     - 1.000
   * - ``g16_k1``
     - 1x1, s = 1, d = 1, R = 3, G = 16, 4x4 pixels in, 4x4 out
     - 1.000
     - 1.000
   * - ``k1_h70``
     - 1x1, s = 1, d = 1, R = 7, G = 1, 1x70 pixels in, 1x70 out
     - 1.000
     - 1.000
   * - ``k7_d2_r3``
     - 7x7, s = 1, d = 2, R = 3, G = 1, 12x20 pixels in, 12x8 out
     - 0.998
     - 0.997
   * - ``k7_d2_r5``
     - 7x7, s = 1, d = 2, R = 5, G = 1, 12x22 pixels in, 12x10 out
     - 0.998
     - 0.998
   * - ``k5_d2_r3``
     - 5x5, s = 1, d = 2, R = 3, G = 1, 10x27 pixels in, 10x19 out
     - 0.954
     - 0.952
   * - ``k5_d2_r5``
     - 5x5, s = 1, d = 2, R = 5, G = 1, 12x18 pixels in, 12x10 out
     - 0.980
     - 0.980
   * - ``k5_d3``
     - 5x5, s = 1, d = 3, R = 7, G = 1, 12x20 pixels in, 12x8 out
     - 0.975
     - 0.972
   * - ``k3_w20``
     - 3x3, s = 1, d = 1, R = 1, G = 1, 20x10 pixels in, 20x10 out
     - 1.000
     - 1.000
   * - ``k3_s2_w20``
     - 3x3, s = 2, d = 1, R = 1, G = 1, 20x16 pixels in, 9x7 out
     - 1.000
     - 1.000
   * - ``k3_s3_w34``
     - 3x3, s = 3, d = 1, R = 1, G = 1, 34x12 pixels in, 11x4 out
     - 0.727
     - 0.727
   * - ``k3_s4_w24``
     - 3x3, s = 4, d = 1, R = 1, G = 1, 24x8 pixels in, 7x2 out
     - 1.000
     - 1.000
   * - ``k5_w10``
     - 5x5, s = 1, d = 1, R = 1, G = 1, 10x8 pixels in, 11x8 out
     - 1.000
     - 1.000
   * - ``k2_d2``
     - 2x2, s = 1, d = 2, R = 1, G = 1, 64x3 pixels in, 64x1 out
     - 1.000
     - 1.000
   * - ``k5_g4``
     - 5x5, s = 1, d = 1, R = 1, G = 4, 12x7 pixels in, 12x3 out
     - 0.930
     - 0.930
   * - ``k7_g3``
     - 7x7, s = 1, d = 1, R = 1, G = 3, 12x9 pixels in, 12x3 out
     - 0.996
     - 0.996
   * - ``k7_r3``
     - 7x7, s = 1, d = 1, R = 3, G = 1, 12x17 pixels in, 12x11 out
     - 1.000
     - 1.000
   * - ``bank0_k4``
     - 4x4, s = 1, d = 1, R = 1, G = 4, 21x1 pixels in, 21x4 out
     - 1.000
     - 1.000
   * - ``bank0_next``
     - 4x4, s = 1, d = 1, R = 1, G = 4, 21x1 pixels in, 21x4 out
     - 1.000
     - 1.000

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock port
     - domain
     - period
     - modes
   * - ``clk``
     - core
     - 1.0 ns, 10 ns in shift
     - all
   * - ``pclk``
     - APB
     - 5 ns
     - func, capture, mbist
   * - ``tck``
     - TAP
     - 20 ns
     - all

``pclk`` and ``tck`` are asynchronous to ``clk`` and to each other. Core
uncertainty is 30 ps for setup and 8 ps for hold. Timing closes in all modes
at the SS and FF corners, with 5% on-chip variation. SLVT cells are at most
25% of the cells, and LVT is unrestricted.

The crossings are the layer start (``pclk`` to ``clk``), the layer answer and
status (``clk`` to ``pclk``), the BIST start and status (``tck`` to ``clk``
and back), the BIST result for STATUS (``clk`` to ``pclk``, release 1.1), and
the three reset inputs. Single bits cross through ``sync_2ff``, the BIST
result through ``sync_2ff_clear``, whose stages the APB reset clears, and
the TAP's copies of the BIST running flag, the core reset flag and the BIST
answer toggle through ``sync_async_clear``, whose stages ``trst_n`` clears.
Multi-bit values (the layer registers, the answer codes, the BIST fail flags)
are held stable while a synchronized request, acknowledge, answer toggle or
DONE bit qualifies them. Each crossing path is bounded to one period of the
destination clock, with clock latency ignored, and has no hold check. The
BIST result's two paths are bounded to half a core period, because a read
must see the fail summary settle no later than the done.

Clock trees
-----------

Each level builds its own tree for ``clk`` from its clock pin. The line
buffer's and the tile's memories take a buffer of their own on the tree
level that clocks them nearest the registers' mean arrival. A slice's
registers lie its own insertion delay behind its clock pin, so the top
clocks each slice pin through a chain of repeaters from a buffer at its
clock port, delays the chains of the nearer slices to the farthest one's
arrival, and delays its own tree at the root until the slices' registers
lag the top's by 15 to 30 ps. The engine ports pass straight from the slice
pins to the top's, so their setup needs that lag to stay within the 30 ps
between the two levels' budgets (380 and 350 ps), and their hold needs it
to be positive.

.. list-table::
   :header-rows: 1

   * - figure, at the slow and fast corners
     - slice
     - top
   * - register skew, the spread of the registers' mean clock arrivals
     - 80 ps
     - 80 ps
   * - mean insertion delay of the registers
     - 250 ps
     - 500 ps
   * - each slice's registers from the top's registers' mean
     -
     - 40 ps

The skew limit is about twice what the first routed slice gave (36 ps at
SS), and 8% of the period. The slice's insertion limit allows 25% over its
first routed tree (197 ps at SS), and the top's adds 250 ps for its own
tree from the north edge. The two levels' registers then stay within the
skew limit of each other. ``scripts/check_targets.py`` checks these figures
from the flow's clock reports.

Resets
------

Each domain has a reset of its own: ``rst_n`` for the core, ``presetn`` for
APB and ``trst_n`` for the TAP. ``rst_n`` and ``presetn`` pass through
``reset_sync``, a two-flop synchronizer (``sync_2ff``) for assertion as well
as for release. ``test_mode`` bypasses it so that the tester controls the
resets directly. ``trst_n`` resets the TAP at once through asynchronous
resets, which the TAP's result flops (OUTCOME, DONE and the fail flags) do
not have.

The domain is therefore in reset from the second rising edge of its clock
after the pin falls until the second rising edge after the pin rises. The
synchronized core reset is one buffered net from the centre of the top to
the top's core logic and to ``rst_n`` of the four slices. It is a timed path
at 1 GHz in all modes, for assertion and for release, so all units of the
core domain enter and leave reset on the same edge. All flip-flops other
than the TAP's use synchronous reset, because no ASAP7 scan flip-flop has an
asynchronous one. Inside the slice, ``rst_n`` drives the port gating, the
start register and ``ctl_busy`` directly, and the rest of the slice is reset
from a copy registered one cycle later. Nothing leaves the slice in that
cycle, because its ports are already held off.

Ports that accept transfers (``net_wr_ready``, ``eng*_valid``, the slice's
``rd_req_valid`` and ``apb_pready``) are gated directly by the synchronized
reset of their domain. A port is thus held off in the same cycles in which
the logic behind it is in reset. In the cycles between the pin falling and
the domain entering reset, up to two, the ports still transfer, and these
transfers belong to the work that the reset then discards. A network write
accepted then may be lost with the write buffer, and a vector taken by an
engine then is valid. Checks of the hold-off count from the domain's entry
into reset, not from the pin. A reset must stay low across at least two
rising edges of its clock to be seen.

What a reset of one domain alone does is given in the Interface document,
section Clocks and resets.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
     - notes
   * - func
     - 0
     - 0
     - ``clk`` 1.0 GHz, ``pclk`` 200 MHz, ``tck`` 50 MHz
     - normal operation
   * - shift
     - 1
     - 1
     - ``clk`` 100 MHz, ``tck``
     - the APB domain is clocked from ``clk`` through ``clock_mux``, and
       ``pclk`` is stopped
   * - capture
     - 0
     - 1
     - ``clk`` 1.0 GHz, ``pclk``, ``tck``
     - at-speed capture, resets bypassed
   * - mbist
     - 0
     - 0
     - ``clk`` 1.0 GHz, ``pclk``, ``tck``
     - the BIST select of each SRAM wrapper is held at BIST

``clock_mux`` selects ``clk`` for the APB domain while ``scan_en`` is high.
It has no glitch protection, so ``scan_en`` changes only while ``clk`` and
``pclk`` are both stopped. Shift is constrained with ``clk`` alone.

Test
----

Scan
~~~~

Both levels have full scan with ``SDFHx*`` flip-flops, which have only a QN
output, so the chains invert. Clock gates are ``ICGx*`` cells behind
``clock_gate``, with the test enable on ``scan_en``. The TAP flops and the
synchronizer flops are not on the chains.

Each slice has eight chains from ``scan_in`` to ``scan_out`` on its west
edge, balanced to within one flop and ordered by placement. Top chain k runs
from ``scan_in[k]`` through chain k of slices 0, 1, 2 and 3, then through
top segment k back towards the west edge, to ``scan_out[k]``. The segment
starts with the APB-domain flops, which are clocked through ``clock_mux``,
and continues with the core flops. The top segments are balanced to within
one flop. A lockup latch (``DLLx1``) ends each slice chain, the APB part of
each top segment and each top segment, so that one sits at each crossing of
the partition boundary and of the clock branches. The last latch is placed
next to its ``scan_out`` pin, because at 1 GHz in capture mode its path to
the pin starts on the falling edge. Putting the top segment last keeps that
path short, where the opposite order ran from slice 3 across the die. The chain lengths follow from the
stitched netlists.

Memory BIST
~~~~~~~~~~~

March C- runs on all 24 macros in parallel at 1.0 GHz, with one
``mbist_engine`` in the top for the eight banks and one in each slice for
its four line-buffer macros. The march (⇕w0, ⇑r0w1, ⇑r1w0, ⇓r0w1, ⇓r1w0,
⇕r0) has ten operations per address, 2,560 per macro, one a cycle. The
engine's ``active`` output drives the BIST select of the wrappers it tests,
so functional traffic and BIST do not share a macro.

A run is started and read through the TAP (instructions MBIST_START and
MBIST_STATUS, see the Interface document, section TAP and memory BIST). Its
cost in core cycles, with 20 core cycles a ``tck`` cycle, is:

.. list-table::
   :header-rows: 1

   * - step
     - ``tck`` cycles
     - core cycles
   * - Test-Logic-Reset to Run-Test/Idle, IR scan of MBIST_START
     - 11
     - 220
   * - DR scan of a 1 (the start request)
     - 6
     - 120
   * - wait in Run-Test/Idle for the run (start crossing, drain of up to
       two writes, 2,560 operations, engine pipeline, DONE crossing)
     - 135
     - 2,700
   * - IR scan of MBIST_STATUS
     - 10
     - 200
   * - DR scan of the 28 status bits
     - 33
     - 660
   * - total
     - 195
     - 3,900

The specification's limit is 40,000 core cycles in simulation of the final
routed netlists. Each further status read while polling adds 43 ``tck``
cycles (860 core cycles).

The kit's SRAM simulation model ORs a write into the old word, so it would
fail March C-. The project keeps behavioural models of both SRAMs for
simulation.

Floorplan
---------

The sizes below follow from the planned estimates. The flow computes the
slice outline again from each synthesized netlist with the same utilization,
macro area and keep-out, and places the top around the slice outline that
results.

Slice
~~~~~

.. list-table::
   :header-rows: 1

   * - quantity
     - symbol
     - value
   * - placed cells (estimate)
     - N
     - 23,000
   * - mean cell area (estimate: a third of the cells are ``SDFHx1`` at
       0.36 µm², the rest about 0.06 µm²)
     - a
     - 0.16 µm²
   * - standard-cell area
     - A_cells = N·a
     - 3,680 µm²
   * - macro area, four 16.72 x 42.00 µm macros
     - A_macro
     - 2,809 µm²
   * - keep-out at the southeast corner
     - A_keep
     - 144 µm²
   * - utilization
     - u
     - 52% of the core less macros and keep-out

The height is set by the line-buffer columns. Each pair is two macros stacked
to 84.0 µm, and pair B stands above the 12 µm keep-out with a 2 µm halo,
with a 2 µm halo below the north edge:

  H = 12 + 2 + 84.0 + 2 = 100 µm

The width follows from the utilization:

  A_core = A_cells / u + A_macro + A_keep = 7,077 + 2,809 + 144 = 10,030 µm²

  W = A_core / H = 100.3 µm, taken as 100 µm (u = 52.2%)

The aspect ratio is 1.0, within the limit of 1.2. With H fixed, W may range
from 83 to 120 µm, which holds cell areas from 2,800 to 4,700 µm² at 52%
(17,500 to 29,400 cells at the estimated mean). Above that range the height
grows as well. Below it the stacked pairs still need a height of at least
96 µm without halos, the width stops at the aspect limit (H / 1.2), and the
utilization falls below 52%.

The flow counts each flop at the size of the scan flop that replaces it,
and it makes the core square unless the macro columns need more height. The
slice of release 1.4 has 5,928.1 µm² of standard cells counted this way and
an outline of 119.772 x 120.420 µm (aspect 1.005), which is used below. A
new synthesis gives a new outline, and the flow computes it again.

.. list-table::
   :header-rows: 1

   * - object
     - place (origin at the southwest corner)
     - orientation
   * - pair A, macros 0 (low 64 bits) and 1 (high)
     - x 0 to 16.72, y 14 to 56 and 56 to 98
     - mirrored about the y axis, pins facing east
   * - pair B, macros 2 and 3
     - x W − 16.72 to W, y 14 to 56 and 56 to 98
     - R0, pins facing west
   * - keep-out (thermal and process monitor)
     - x W − 12 to W, y 0 to 12
     - placement and routing blockage
   * - macro halo
     - 2 µm on every side of each pair
     - placement blockage

The macros carry their pins on M4 along one long side, so both pairs face
the logic between them, a band W − 37.4 µm wide (79.1 µm in release
1.2). Fetch and tags lie to the north, the window array and tap select
in the south half, and the formatter along the south edge, in the 14 µm band
below the macros. Pair A is placed
level with pair B so that both pairs are equally far from the window array.
The band below pair A then holds the west pins. The slice routes on M1 to
M6.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - count
     - span and layer
   * - north
     - ``clk``, ``rst_n``, ``rd_req_*``, ``rd_rsp_*``, ``cfg_*``,
       ``ctl_start``, ``ctl_busy``
     - 227
     - between the macro columns, M5 at 0.192 µm (43.6 µm)
   * - south
     - ``eng_valid``, ``eng_last``, ``eng_data``, ``eng_ready``
     - 195
     - west of the keep-out, M5 at 0.240 µm (46.8 µm)
   * - west
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, ``mbist_*``
     - 24
     - below pair A (y 1 to 13), M4 at 0.384 µm (9.2 µm)

Top
~~~

The four slices sit in a row along the south edge of the top in R0, so that
their ``eng_*`` pins are the top's south pins and the engines abut. The
eight banks sit in a row in the band above, in mirrored pairs whose pin
edges face a common channel that holds the bank registers and the arbiter's
bank logic.

  W_top = c_west + 4·W + 3·c_slice + c_east = 12.0 + 479.1 + 29.8 + 12.0 = 532.9 µm

with W = 119.8 µm from the slice outline, c_west = 12 µm, the channel that
reaches the west pins of slice 0, c_slice = 10 µm between slices, and
c_east = 12 µm for the top's rows and straps along the east edge (all
within the 12 µm limit). The channels are rounded down to the placement
grid (11.988 and 9.936 µm), and slice k lies at x = 11.988 + 129.708k µm.
The flow computes the width again from the slice outline of each build.

  H_top = H + h_edge + h_crossbar + h_bank + h_north
  = 100 + 20 + 14 + 84 + 12 = 230 µm

The bands below are planned for the 100 µm slice. The flow holds the die at
230 µm, so with the 120.42 µm slices of release 1.4, placed 4.32 µm above
the south edge, the three bands above the slice row share 105.3 µm, and the
banks are centred in it, about 12 µm from the slices and from the north
edge.

.. list-table::
   :header-rows: 1

   * - band
     - height
     - contents
   * - slices
     - 100 µm (120.42 µm in release 1.4)
     - ``u_slice0`` to ``u_slice3``
   * - edge band
     - 20 µm
     - each slice's edge registers above it, and the horizontal runs of
       read data, requests and configuration between the centre and the
       slices
   * - crossbar band
     - 14 µm
     - crossbar output registers under the banks
   * - banks
     - 84 µm
     - eight 16.72 x 84.0 µm banks in four pairs, each pair centred above a
       slice with a 24 µm channel between its two banks
   * - north band
     - 12 µm
     - network write buffer, APB register file, clock and reset entry

The top's own logic, 11,018 cells at its first synthesis, takes about
2,200 µm² at the slice's measured mean cell area of 0.20 µm². That is only
about 4% of the 53,500 µm² left beside the slices and banks on a
532.9 x 230 µm die. The size of the top follows from the slice row and the
bank row, not from its logic.

The network write port, APB, ``clk`` and ``rst_n`` are on the north edge.
JTAG and the top-level test pins are on the west edge. The ``eng*`` pins are
on the south edge, under the slices. The top routes signals on M1 to M7.

Power grid and IR drop
----------------------

M1 and M2 carry the rails at both levels. The slice adds straps on M5 and M6
and has its supply pins on M6. M5 straps cross its macros, whose supply pins
are on M4. The top adds straps on M7 over the whole die, which join the
slices' M6 pins, and on M8 and M9, which carry power only. VDD and VSS bumps
alternate on a 50 µm array over the top and feed the M9 straps under each
pad. The array fills the die: it has as many columns and rows as hold a
whole 16 µm pad, is centred on the die, and has a VDD bump at its
southwest corner. On the 532.9 x 230.0 µm die of the 12-column top the
array has 11 columns and 5 rows from (16.4, 15.0) µm, 28 VDD and 27 VSS
bumps, and the nearest bumps of one rail are 50·√2 = 71 µm apart. M8 and
M9 carry a VDD and VSS pair every 10 µm, and a pair is centred under each
row and column.

The limit is a static drop of 3% of the supply per rail at 1.25 times the
power of the peak workload. Static drop is proportional to current, so at the
workload's power, which is what sign-off simulates, the two levels together
may drop 3% / 1.25 = 2.4%. The drops of the levels add, and the share is:

.. list-table::
   :header-rows: 1

   * - level
     - share at the workload's power
     - at 0.70 V (typical corner)
   * - top
     - 2.1%
     - 14.7 mV
   * - slice
     - 0.3%
     - 2.1 mV
   * - total
     - 2.4%
     - 16.8 mV

The slice is fed along its whole M6 grid, so its drop is only the local path
from M6 down to the rails. The top carries the whole current from the bumps
through M9, M8 and M7 to the slice pins, across up to half the 71 µm
spacing of one rail's bumps. It takes the larger share, and its M8 and M9
straps are sized for it and fed along each bump pad. The peak workload is
estimated at about 2 W/mm² over the slice row. SRAM power for the analysis
is 3 mW per ``fakeram_256x64`` and 5 mW per ``fakeram_256x128`` at 1 GHz
(estimates, since the models carry none).

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - ports
     - level
     - budget
   * - ``net_wr_*``
     - top
     - 450 ps input and output delay on ``clk``
   * - ``eng0_*`` to ``eng3_*``
     - top
     - 350 ps output and input delay on ``clk``
   * - ``apb_*``
     - top
     - 2.5 ns on ``pclk``
   * - ``jtag_*``
     - top
     - 8 ns on ``tck``, ``jtag_tdo`` from the falling edge
   * - ``rd_rsp_*``, ``cfg_*``, ``ctl_start``, ``rst_n``
     - slice
     - 300 ps input delay
   * - ``rd_req_*``, ``ctl_busy``
     - slice
     - 550 ps output delay
   * - ``eng_*``
     - slice
     - 380 ps output and input delay
   * - ``mbist_*``
     - slice
     - 500 ps
   * - scan ports
     - both
     - 40% of the shift period (4 ns)

The slice budgets are the project's own and are checked by flat timing of
the top. ``rd_rsp_*`` comes from the edge register just north of the slice.
``rd_req_*`` runs to the queue entry at the centre, up to about 230 µm away,
and so gets the largest share outside the slice. ``eng_*`` at the slice is
the top's 350 ps plus 30 ps for the port buffer and wire between the slice
pin and the die pin.

Protocol models
---------------

The tile read protocol and the line-buffer tag pipeline are model-checked
in Murphi (``make model``). ``formal/tile_read.m`` holds the per-slice
queues, the merging of one word for several slices, credits, in-order
responses and network writes. ``formal/line_buffer_tags.m`` follows the tag
pipeline cycle by cycle through tag check, fetch, fill, window load and slot
release. Both check ownership, data, order and deadlock. The line-buffer
model releases slots by a rule other than the RTL's, and the differences are
listed in the Protocol models document, section Differences from the RTL.

Verification figures
--------------------

The top-level testbench checks each vector of each slice against the
reference model, and the slice is tested in place through the top. The rules
at the ports are in the Interface document. The figures that verification
needs are defined here or in the section named.

.. list-table::
   :header-rows: 1

   * - item
     - figure or condition
   * - workload (``test=workload``)
     - a 3x3, stride-1 layer of at most 1,024 words (64 pixels, 8 rows, two
       groups) on all four slices, 1,728 vectors a slice in six blocks a
       row, while the network writes the next layer into another index
       range row by row, rows 6 and 7 first
   * - ``FIGURE vectors_per_kcycle``
     - vectors of all four slices times 1000 over the cycles from the
       layer's first vector to its last, both counted, rounded (4000 at full
       rate, and at least 4000 is required)
   * - ``FIGURE peak_start_ns``, ``FIGURE peak_end_ns``
     - a window of at least 128 cycles in which, in each cycle, the four
       engine ports transfer a vector, four bank reads are granted and the
       network port accepts a write (power and IR drop are taken over it)
   * - other rates
     - printed by the runs and held to the limits under Rates of the
       testbench cases
   * - read latency and credits
     - Interface document, section Slice ports
   * - reset hold-off
     - under Resets
   * - memory BIST
     - DONE with OUTCOME accepted and no fail flag, within the cycle limit
       under Test, Memory BIST, counted from the first ``tck`` edge of the
       sequence to the last status bit read

The testbench has twelve runs, each chosen by a plusarg (``+test=workload``).

.. list-table::
   :header-rows: 1

   * - run
     - contents
   * - ``workload``
     - the workload, then ``next_k1``, which reads the words written during
       it
   * - ``groups``
     - ``k7_g2``, ``k3_g4``, ``k5_g4``, ``k7_g3``, ``k7_r3``
   * - ``stride``
     - ``k1_s2``, ``s4_d4_p15``, ``k6_s2``, ``k2_s3_d2``, ``k3_w20``,
       ``k3_s2_w20``, ``k3_s3_w34``, ``k3_s4_w24``, ``k5_w10``
   * - ``dilation``
     - ``k5_d2``, ``k3_d4``, ``k3_s2_d3``, ``k4_s3_d4``, ``k7_d2_r3``,
       ``k7_d2_r5``, ``k5_d2_r3``, ``k5_d2_r5``, ``k5_d3``, ``k2_d2``
   * - ``backpressure``
     - ``bp_k3``, ``bp_k4_s2``, ``k3_g4`` and ``bp_k2_s2_d3`` (2x2, stride 2,
       dilation 3, three groups), with the engines' ready drawn at random
   * - ``limits``
     - ``tall_k1``, ``g16_k1`` and ``k1_h70``, a start refused with a
       configuration error at each range limit, and a layer after them
   * - ``random``
     - twelve random layers, ``rand_00`` to ``rand_11``
   * - ``core_reset``
     - a core reset in mid-layer and at five delays after START, a core
       reset during a BIST run, and a TAP reset during a BIST run followed
       by a core reset, after which MBIST_STATUS must read OUTCOME 3
   * - ``other_resets``
     - APB and TAP resets in mid-traffic, an access in the first cycle after
       each release, and APB accesses inside an APB reset, which must
       complete after the release with the reset values
   * - ``arbitration``
     - starts that meet a running layer, a core reset or each other, and
       ``bank0_k4`` and ``bank0_next``, whose reads meet network writes in
       their bank
   * - ``registers``
     - the APB registers and STATUS, the TAP instructions, scans through
       Pause-IR and Pause-DR, scans ended from Capture and Exit2 without
       shifting, and March C- through the TAP while the network offers
       writes
   * - ``bist_fault``
     - March C- with slice 1's line-buffer macro 3 failing (``+ram_fault``).
       MBIST_STATUS must show bit 19 as its only fail flag and keep it
       through a TAP reset and a second run, a layer start meanwhile must be
       refused, and MBIST_STATUS must read 0 after a core reset. A third run
       follows at 20,000 ns, from which the memory models fail slice 0's
       line-buffer macro 0 alone (``+ram_fault_next``), in read bit 0 and so
       in the first 16-bit chunk that the slice's BIST engine compares.
       MBIST_STATUS must then show bit 12 as its only fail flag.

The workload run with ``WINDOW_COLUMNS`` = 12 gave 4000, with a peak window
of 673 cycles (``FIGURE peak_start_ns`` 2293, ``FIGURE peak_end_ns`` 2966),
and all twelve testbench runs passed.

A figure of 4000 needs each slice to issue a vector in each cycle from the
first vector of the layer to its last, so the four slices must start in the
same cycle and end in the same cycle. The workload's shape gives each slice
the same number of vectors, and the layer-start hold (see Layer start in the
slice) gives each the same start latency. The workload also has no top
padding, so that every slice fetches three rows before its first vector.

The peak of bank reads lies at the layer start. Each slice fetches the rows
of its first output row for both groups, six rows of 64 words, at one read a
cycle while it streams, and at stride 1 with odd R the four slices read four
different banks. Later output rows need one new row a pass, fetched in short
bursts, because the slots hold only the rows of two passes ahead.

A write takes a bank only when no slice's read head wants it, or after
waiting eight cycles, when it takes the bank from the reads. A write stream
that visits the banks in turn (index times 8 plus bank) thus meets a read
head within eight writes, and with four reads a cycle it is accepted in runs
of at most six cycles. The testbench therefore writes the next layer row by
row, each row's 128 words into one bank, and writes rows 6 and 7 first. The
slices' first output rows read input rows 0 to 5 only, so those 256 writes
never wait. The window is the longest run of cycles in which the four engine
ports transfer and the network port accepts a write into bank 6 or 7.

Whether four bank reads are granted in a cycle is not seen at the top's
ports. The RTL runs of ``make bench`` check four grants in every cycle of the
window and that the longest run with all four conditions is at least 128
cycles. The workload run gave a window of 256 cycles (``FIGURE
peak_start_ns`` 1240, ``FIGURE peak_end_ns`` 1495) and a longest run with all
four conditions of 279 cycles.
