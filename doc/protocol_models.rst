Protocol models
===============

Two protocols of Nyanza-IM2COL are checked with explicit-state Murphi models
before their RTL is written. The tile read protocol (``formal/tile_read.m``)
covers the arbiter queues, bank grants, the read crossbar and the network
write port. The line-buffer tag pipeline (``formal/line_buffer_tags.m``)
covers one slice's address generator, row tags, fill buffer, fill counts,
window loads and slot release, cycle by cycle. Both are checked at the
smallest size at which their requests collide. The rules that had to be
decided while writing them are listed below. The RTL keeps them except where
it is listed under Differences from the RTL, and each difference there is
open until the models follow the RTL or the RTL follows the rule.

The line-buffer RTL allocates and releases slots by output row, not by the
tag model's rule. A third model (``formal/line_buffer_last_use.m``) follows
the RTL's allocation and release cycle by cycle and is run to the end at a
smaller size than the RTL (section Last-use release model).

The models are run by ``make model`` (``formal/model.mk``), which is not part
of CI. It needs the Debian package ``rumur``. Each run generates the verifier
with ``rumur --threads 2``, compiles it with ``gcc -std=c11 -O2 -mcx16`` and
runs it with a limit of 300 seconds. ``formal/run_model.py`` makes each
variant by changing named constants of a model in a copy under
``build/model``. A run without an expected error fails on any error or on a
``cover`` that the search never reached. A run that names an expected error
fails unless the verifier reports exactly that error, so each counterexample
below is reproduced by every ``make model``. A run that is cut short is
undecided and fails whether or not it names an error: one that reaches the
time limit, one whose verifier was generated with a depth bound, and one
whose verifier stops without its summary (for example out of memory).
``line_buffer_last_use`` given a limit of 1 second, for example, fails as
``undecided, time-out after 1 s``.

Every field that carries no meaning in a state (a queue entry past the count,
a free slot's tag, an idle stage) is undefined, so that idle values do not
multiply the states.

Tile read model
---------------

The model holds, for every slice, its arbiter queue, its credit counter and
its destination FIFO (the addresses it expects back, in request order). Every
bank has its address and enable register, which holds one read or one write,
and its round-robin pointer. The network write port holds its buffer and the
wait counter of the write at its head. One cycle of the model performs, in
order: the bank accesses granted in the previous cycle and their delivery
through the crossbar, the arbitration over the queue heads, the acceptance
of an offered network write, and the slices' new requests. Slice requests
and network writes are free inputs in every cycle, limited only by credits
and by ``net_wr_ready``.

A message that the receiving state does not expect is an error: a response
to a slice that has nothing outstanding, or whose address is not the oldest
outstanding one, a request to a full queue, a credit returned with none
outstanding, and a crossbar selection of a bank that is not reading the
granted word. The properties are checked as follows.

.. list-table::
   :header-rows: 1

   * - property
     - check
   * - ownership
     - every bank is granted one word a cycle, to reads or to a write, never
       both
   * - data
     - a read of the watched word returns the value written by the last
       write granted before the read's grant
   * - order
     - every response matches the oldest entry of its slice's destination
       FIFO
   * - deadlock
     - a read waits at most 2 cycles at its queue head (one grant to the
       other slice and one write that takes the bank), a write waits at most
       the wait limit at the buffer head, and every grant is answered one
       cycle later, so every request is answered

Size and what it leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - quantity
     - model
     - design
   * - slices
     - 2
     - 4
   * - banks
     - 2
     - 8
   * - words a bank
     - 2
     - 256
   * - credits and queue depth a slice
     - 2
     - 24
   * - network write buffer
     - 2
     - 2
   * - write wait limit
     - 2 cycles
     - 8 cycles

This is the smallest size at which every rule meets another one. Two slices
are needed for the merge and for round-robin. Two words in one bank are
needed for round-robin against the merge. Two banks are needed for a write
that takes a bank no read wants while the other bank is busy, and for a
queue head that blocks a request to a free bank. Two queue entries are
needed for responses from two banks to come back in order. Larger counts only
lengthen these cases. The queue cannot overflow at any depth equal to the
credit count, because an entry leaves the queue at its grant, before its
credit returns. The round-robin bound grows to one cycle for every other
slice, and the write limit only changes the bound that is checked. A run
with 3 credits and queues of 3 did not finish within the time limit and was
stopped.

Data is kept for one word only (address 0). No rule depends on the index of
a bank or a word, and every round-robin pointer starts at the same value, so
every address behaves as address 0 does.

The model leaves out the slice request register, the crossbar output
register, the edge register and the slice input register. They delay every
read of every slice by the same four cycles, which changes neither order nor
data. A credit returns in the cycle a response reaches the slice. In the
design it returns later, when the word leaves the fill buffer, which only
removes request patterns that the model allows. The line-buffer tag model
covers the fill buffer. Reset, BIST and the tile address formula are not
modelled.

Line-buffer tag model
---------------------

The model follows one slice (slice 0) through a whole layer and starts the
next layer when it ends. It holds the slot table (valid, row, group, the
group pass that last mapped the slot, the fill counts and, as a model-only
record, which columns have been written), the address generator (next need
to tag-check, the row being fetched and the next column to request), the
credits, the reads in flight, the fill buffer, the window loader (need and
``kx`` of the tap being loaded, columns already read), the pixel held by
each window column, and the back and front banks of the window array. A
need is one input row of one (run, group, output row, block, ``ky``), in
the order of the patch vector loops.

One cycle of the model performs, in order: the engine takes the front bank
(``eng_ready`` is a free input) and the back bank swaps into an empty front
bank. The window loader then reads up to one column of each pair, the fill
buffer writes each pair that no load reads, a response may arrive in request
order (a free input), the address generator issues one request or
tag-checks one need, and slots are released. Release takes effect in the
next cycle.

.. list-table::
   :header-rows: 1

   * - property
     - check
   * - ownership
     - no two slots hold one row and group; no slot is released while a
       mapped need that reads it is still to be loaded, or while a word for
       it is in flight or in the fill buffer; a word is written only into
       the slot that holds its row, and each column once
   * - data
     - a load reads only columns that have been written, from the slot that
       holds its row; after every tap, every window column inside the output
       holds the pixel of its tap
   * - order
     - the row order visits every row of a run once, and responses fill in
       request order; vectors leave in load order by construction
   * - deadlock
     - no reachable state is stuck (the checker's stuttering test), and
       every layer ends with all slots free and all credits returned

Configurations
~~~~~~~~~~~~~~

One run explores every combination of kernel 1 to 3, stride 1 or 2,
dilation 1 or 2, run length 1 or 3, and 1 or 2 channel groups (48 layers).
Horizontal padding is ``(K - 1) d / 2`` on the left and the rest on the
right. With runs of one row the output is 5 rows high, so slice 0 has runs 0
and 4, and vertical padding is as horizontal. Rows then meet across runs, for
example at 3x3 with dilation 2. With runs of three rows the output is 3 rows
high, without vertical padding, so that every row of the dilated case lies
inside the input.

.. list-table::
   :header-rows: 1

   * - quantity
     - model
     - wide run
     - design
   * - row slots
     - 4
     - 4
     - 8
   * - largest kernel
     - 3
     - 3
     - 7
   * - credits and fill buffer
     - 2
     - 3
     - 24
   * - window columns
     - 2
     - 4
     - 12
   * - input row width
     - 5
     - 4
     - up to 64

The design has K + 1 slots for its largest kernel (8 for 7x7), and the model
keeps that ratio with 4 slots for 3x3. The 3x3 kernel with dilation 2 is the
contended case: without the row-order rule it needs K + 2 = 5 slots. A row of
5 pixels exercises both terms of the pair formula (column 4 lies in pair B)
and leaves a partial last block at stride 1 and 2. The wide run has window
loads that read two columns of one pair in successive cycles and enough
credits for a word of the other pair to overtake. These are the conditions of
the fill-count counterexample, which 2 window columns and 2 credits cannot
reach.

Release rule
~~~~~~~~~~~~

The model checks one release rule, rule 9: a slot is released when no tap
still to be loaded in the current group pass reads its row. This is not the
RTL's rule. The RTL releases a slot by its last use, counted in output rows:
each slot carries the number of the last output row whose allocation mapped
it, and it is released after the window load of that output row's last
tap, once the fetch of its row has finished and no word for it is in flight
or in the fill buffer. Under rule 9 natural row order deadlocks, which is
the counterexample below.

The setting ``LAST_USE_RELEASE`` releases a slot once no need between the
window's current need and the address generator's last checked need reads
its row, and no word for it is on its way. It counts needs of one block and
kernel row, where the RTL counts whole output rows. Both row orders were run
with it, and both passed 5 minutes without an error (natural order at
2,050,000 states, grouped order at 1,240,000 states) and were stopped, so
the setting is not checked and not part of ``make model``. The RTL's own
rule is checked by the last-use release model below.

What it leaves out
~~~~~~~~~~~~~~~~~~

The front bank holds a tap for one cycle or more, at the engine's choice,
instead of eight channel-pair cycles. The tile is a FIFO of reads with a free
delay, and the tile read model covers it. Pixel values are not kept. The
model checks which row and column each read and each window column holds. A
row is fetched residue by residue over its whole width, and the address
generator finishes one row before it checks the next need, where the design
goes residue by residue within each block and may interleave rows by block. Strides and dilations of 3 and 4, kernels above 3, other
slices, reset and BIST are not modelled.

Last-use release model
----------------------

The model follows the line-buffer RTL at commit 0798ea9 (``row_fetch``,
``slot_tags``, ``tap_sequence`` and ``window_load``), with the fetch order
and fill positions of commit b23c72b, for slice 0 through a
whole layer, and starts the next layer when it ends. Output rows are numbered
in the order of the walk (run, group, row order of the run). The model holds
the slot table with the RTL's fields (valid, row, group, the number of the
last output row that mapped the slot, retired, fetching, and a fill position
for each pair and column class), the allocator, the requester with one credit pool and one
fill queue for each pair, the reads in flight, the tap sequencer's lookups
and the window loader with its back and front banks. As model-only records
each slot keeps the output row whose claim is being fetched and which columns
have been written.

The allocator checks one kernel row of the next output row a cycle. A row in
padding needs no slot. A hit marks the slot with the output row's number and
clears its retired flag, and a miss claims the lowest free slot and marks it.
The allocator waits on a kernel row while no slot is free. It starts an
output row only while fewer than ``MAP_AHEAD`` allocated output rows are
unfinished by the window, and fewer than two allocated output rows wait for
the requester. The requester takes allocated output rows in order and
fetches the rows that each one claimed block by block, the new kernel rows
of a block in order and the block's columns residue by residue, ascending
within each residue as under Line-buffer tag model, one a cycle while the
column's pair has a credit. The two-part fetch of a heavy first block
(specification, section Window loads) needs more than eight window columns
and is not modelled. When an output row's fetch ends, its
claimed slots stop fetching. The tap sequencer looks up the slot of each
need by its tag once the need's output row is allocated, up to one need
ahead of the window loader, and the loader reads that slot.

The cycle after the window loader finishes the last tap of an output row,
every slot that carries that row's number is marked retired, unless the
allocator hits it in that cycle. A retired slot is released in a cycle in
which it is not fetching, no word for it is in flight or in the fill buffer,
and the allocator does not hit it. The released slot can be claimed in the
following cycle.

One cycle of the model takes the allocator's decision and the retire and
release decisions from the state at the start of the cycle. It then
performs, in order: the engine takes the front bank (``eng_ready`` is a free
input) and the back bank swaps in, the window loader reads up to one column
of each pair, the fill buffer writes each pair that no load reads, a
response may arrive in request order (a free input), the requester issues
one column or takes the next output row, the tap sequencer makes one lookup,
and the slot table takes the cycle's touch, claim, retire and release.

.. list-table::
   :header-rows: 1

   * - property
     - check
   * - ownership
     - no two slots hold one row and group; no slot is released while a need
       still to be loaded of an output row that has mapped its kernel row
       reads it, while it is fetching, or while a word for it is in flight or
       in the fill buffer; every tap lookup finds its row; a load reads only
       from a slot that holds its row; a word is written only into the slot
       that holds its row, each column once and in ascending order within its
       pair and column class
   * - data
     - a load reads a column once the fill position of the column's pair and
       class has passed it, and the column must then have been written
   * - order
     - responses fill in request order; within a group pass no row is
       claimed twice, so the rows that the output rows of a pass share are
       fetched once
   * - deadlock
     - no reachable state is stuck (the checker's stuttering test), and
       every layer ends with all slots free and all credits returned

The run also fails unless the search reaches each of three cases: the
allocator waiting for a free slot, three output rows mapped ahead of the
window, and a hit that moves a slot to a later output row while two output
rows are mapped.

Size
~~~~

.. list-table::
   :header-rows: 1

   * - quantity
     - model
     - design
   * - row slots
     - 4
     - 8
   * - largest kernel
     - 3
     - 7
   * - output rows mapped ahead of the window (``MAP_AHEAD``)
     - 4
     - 8
   * - output rows waiting for the requester
     - 2
     - 2
   * - credits and fill queue, each pair
     - 2
     - 12
   * - window columns
     - 2
     - 12
   * - input row width
     - 5
     - up to 64
   * - rows in a run
     - 1, 3 or 5
     - 1 to 7

One run explores every combination of kernel 1 to 3, stride 1 or 2,
dilation 1 or 2, runs of 1, 3 or 5 rows, and 1 or 2 channel groups (72
layers). The layer shapes are those of the line-buffer tag model, and a run
of 5 rows has an output 5 rows high without vertical padding.

The model keeps the design's two ratios: K + 1 slots for the largest kernel,
and as many output rows mapped ahead as there are slots. At 3x3 one slot is
free beyond the current output row's rows, while four output rows can be
mapped, so the allocator runs into full slots and each release decides when
it goes on. Runs of 5 rows at dilation 2 give a row class of three output
rows, in which rows pass from one output row to the next twice. Loads and
fetches follow the RTL's column bounds (rule 17 as the RTL has it), so the
fill check also holds the RTL's fetched columns against the columns its loads
read.

Results
~~~~~~~

With the row order the RTL's rule holds ownership and fill before read,
fetches each shared row once in a pass, and does not deadlock
(``line_buffer_last_use``). Releasing a slot one output row before its last
mapping row ends is caught (``line_buffer_last_use_early_release``).

With natural order the RTL's rule does not deadlock, unlike rule 9
(``line_buffer_last_use_natural_order``, run with the fetch-once check off).
The allocator waits only for a slot, and only on the oldest output row that is
not yet allocated. Every earlier output row is fully allocated and finishes
its taps, after which every slot that an earlier row marked last is released.
Only the waiting row's own kernel rows stay, fewer than K, so a slot is
free whenever there are at least as many slots as kernel rows. With fewer slots than kernel
rows the model deadlocks (``line_buffer_last_use_two_slots``, 2 slots at
3x3). What the row order buys under the RTL's rule is that shared rows are
fetched once. At 3x3, stride 1, dilation 2 and runs of 3 rows in natural
order, output row 0 holds input rows 0, 2 and 4, and row 1 claims row 1 in
the fourth slot and waits. Row 0 ends and releases rows 0, 2 and 4, which no
mapped row reads, and row 2 then fetches rows 2 and 4 again
(``line_buffer_last_use_refetch``).

Two paths of the RTL's release are never taken at this size. A hit in the
cycle in which its slot would be released was not reached, and a variant in
which the hit does not hold the release, run once outside ``make model``,
passes as well. A retired slot that still waits for its fetch or its words
cannot occur, because every output row that reads a row reads every fetched
column of it, so the last one to read it ends after all of its words are
written.

What it leaves out
~~~~~~~~~~~~~~~~~~

The next layer starts only when every slot is free, so the stale mark that
the RTL gives the previous layer's slots at a layer start is not modelled,
and neither is the layer-start hold. A full load starts only after the swap,
where the RTL may start it up to two cycles earlier. The allocator starts an
output row in the cycle after the previous one, where the RTL takes two
more cycles, and the requester skips unused columns at once, where the RTL
steps through them. The tile is a FIFO of reads with a free delay and no
request register. Pixel values and the window's contents are not kept.
Strides and dilations of 3 and 4, kernels above 3, other slices, reset and
BIST are not modelled.

Rules for the specification
---------------------------

Each rule below was decided while writing the models, and the models pass
with it. A change to any of them must be checked again with ``make model``.

Tile read:

1. Only the head of a queue takes part in arbitration. A bank is wanted by a
   read when some queue head reads it; entries behind a head do not keep a
   write out.
2. A network write takes its bank in a cycle in which no queue head reads
   it. When the write at the buffer head has been refused for 8 cycles, it
   takes its bank in the next arbitration, and reads of that bank wait one
   cycle. The wait count starts again at 0 for the next write.
3. Each bank has its own round-robin pointer over the slices. It moves to
   the slice after the winner. Slices merged into the winner's read do not
   move it.
4. Every queue head that reads the granted word is granted in the same
   cycle and gets the same data. A slice has at most one grant, so at most
   one response, per cycle.
5. Reads and writes pass through the same bank address and enable register,
   so every access takes place one cycle after its grant. A read returns the
   word as written by every write granted before it.
6. A read waits at most 4 cycles at its queue head in the design (one cycle
   for each other slice and one for a write that takes the bank), and a
   write at the buffer head is written at most 9 cycles after it gets there.
7. The queue depth equals the credit count (24), and a credit returns only
   after its read has been granted, so no queue overflows.
8. The network write buffer is served from its head only. ``net_wr_ready``
   comes from the buffer count registered in the previous cycle.

Line buffer:

9. A slot is released in the cycle after the window load of the last tap of
   the current group pass (run and group) that reads its row. A slot that
   the address generator has mapped to a need of the next group pass is
   kept until that pass begins. A released slot's tag is cleared, so a tag
   check never hits a free slot.
10. The address generator checks needs in load order, one a cycle, and
    works at most one group pass ahead of the window loads. On a miss it
    takes a free slot and issues every used column of the row, one a cycle,
    before it checks the next need. It goes residue by residue of x +
    pad_left modulo the stride, in the order in which the kernel columns
    first read the residues, and in ascending order within a residue. On a hit it
    marks the slot with the pass of the need.
11. A window load uses a row only after the address generator has checked
    that need, so the load finds the row in its slot by tag.
12. The row-order rule (rows of a run grouped by (y - run start) mod p) is
    what keeps rule 9 free of deadlock. With natural order a 3x3 kernel at
    dilation 2 deadlocks in 4 slots, and a 7x7 or 5x5 kernel at dilation 2
    deadlocks in 8.
13. Each slot keeps one fill count for each pair and column class (the column
    modulo the stride). A load may read column x when the count of x's pair
    and class exceeds the index of x among the row's used columns of that
    pair and class. One count for the whole slot is wrong, because the fill
    buffer writes the pairs independently and a word of one pair can
    overtake a word of the other. One count for each pair is wrong, because
    a column of an earlier residue can follow a higher column of its pair.
14. In each cycle, the fill buffer writes each pair that no window load reads
    from the oldest word it holds for that pair. A load that waits for a
    column does not hold its pair. The credit returns when the word is
    written into the line buffer.
15. A window load reads at most one column of each pair a cycle and compares
    against the fill counts registered in the previous cycle (no bypass from
    a fill to a load).
16. The back bank is loaded only when it is empty at the start of a cycle, so
    a tap's load starts in the cycle after the swap.
17. Window loads read every window column whose pixel lies inside the input
    row, including columns past the output width. The formatter zeroes
    columns past the output width. The window shift brings these columns
    into output columns at later taps. The used columns that the address
    generator fetches are the columns that loads read. The RTL reads fewer
    (see Differences from the RTL).
18. At a tap with kx > 0 where s divides d, window column i takes column
    i + d/s of the previous tap, and only columns i ≥ W - d/s are read from
    the line buffer.
19. Every fetched column is read by some tap of its row, so no slot is
    released with a word still in flight or in the fill buffer. At the end
    of a layer every slot is free and every credit has returned.

Differences from the RTL
------------------------

The line-buffer RTL departs from the rules above as follows. The last-use
release model follows the RTL in the first four rows, at its smaller size.
The last two rows are in neither model. The testbench checks every vector of
every layer it runs and that each layer ends, which covers them only for the
layers it runs.

.. list-table::
   :header-rows: 1

   * - rule
     - what the RTL does
     - last-use model
   * - 9, release
     - Releases a slot after the window load of the last tap of the last
       output row that mapped it, when its fetch has finished and no word
       for it is in flight or in the fill buffer (Specification, section
       Line buffer).
     - as the RTL
   * - 10, address generator
     - Checks one kernel row a cycle and maps a whole output row before its
       fetch and its taps start. Up to eight output rows are mapped ahead of
       the window, rather than one group pass. The requester fetches the new
       rows of an output row block by block, interleaving the rows.
     - as the RTL, with four output rows ahead
   * - credits
     - Two pools of 12, one a line-buffer pair, where the model has one
       pool. A column waits while its pair's pool is empty.
     - two pools of 2
   * - 17, output edge
     - Reads columns past the output width only when s divides d, where the
       shift needs them, and never past the last column that a tap of an
       output column inside the output width reads. Rule 17 as written reads
       every column inside the row at every stride.
     - as the RTL
   * - 16, back bank
     - A full load may start up to two cycles before the swap, when its
       first column cannot land before the swap.
     - as rule 16
   * - layer start
     - The first swap of a layer waits for the layer-start hold
       (Specification, section Layer start in the slice), which the model
       does not have.
     - not modelled

The difference in rule 17 removes only loads of columns that no output
column shows. The release rule and the allocation change when slots are free
and when loads start, which is what the ownership and deadlock properties are
about, and the last-use model checks them as the RTL has them. The early
start of rule 16 moves a full load at most two cycles ahead of the swap. The
model's engine may take the front bank after one cycle, so its loads can
already follow one another more closely than the RTL's eight-cycle taps with
the early start. This is argued, not run.

Runs
----

All runs used 2 threads. The figures are the checker's own, and the time is
the verifier's wall time. They come from one ``make model``, which took 9
minutes 31 seconds in all, with the generation and compilation of each
verifier.

.. list-table::
   :header-rows: 1

   * - run
     - changed constants
     - result
     - states
     - rules fired
     - seconds
   * - ``tile_read``
     - none
     - no error
     - 201,120
     - 6,394,352
     - 54
   * - ``tile_read_no_takeover``
     - ``WRITE_TAKEOVER=false``
     - write starved (expected)
     - 95,664
     - 1,702,627
     - 15
   * - ``line_buffer_tags``
     - none
     - no error
     - 1,008,517
     - 2,787,888
     - 117
   * - ``line_buffer_tags_wide``
     - ``COLUMNS=4 CREDITS=3 ROW_WIDTH=4``
     - no error
     - 903,208
     - 2,803,380
     - 108
   * - ``line_buffer_tags_natural_order``
     - ``GROUPED_ROW_ORDER=false``
     - deadlock (expected)
     - 222,814
     - 603,036
     - 19
   * - ``line_buffer_tags_single_count``
     - wide, ``COUNT_PER_PAIR=false``
     - unfilled column read (expected)
     - 56,461
     - 156,845
     - 5
   * - ``line_buffer_tags_output_edge``
     - ``LOAD_PAST_OUTPUT_EDGE=false``
     - wrong window pixel (expected)
     - 25,734
     - 63,341
     - 2
   * - ``line_buffer_tags_one_class``
     - ``COUNT_PER_CLASS=false``
     - unfilled column read (expected)
     - 1,712
     - 2,645
     - under 1
   * - ``line_buffer_last_use``
     - none
     - no error
     - 487,447
     - 1,515,997
     - 24
   * - ``line_buffer_last_use_natural_order``
     - ``GROUPED_ROW_ORDER=false FETCH_ONCE=false``
     - no error
     - 465,220
     - 1,446,758
     - 18
   * - ``line_buffer_last_use_refetch``
     - ``GROUPED_ROW_ORDER=false``
     - row fetched twice in one group pass (expected)
     - 175,052
     - 540,526
     - 7
   * - ``line_buffer_last_use_early_release``
     - ``EARLY_RELEASE=true``
     - slot released while a mapped output row reads it (expected)
     - 6,793
     - 12,855
     - under 1
   * - ``line_buffer_last_use_two_slots``
     - ``SLOTS=2``
     - deadlock (expected)
     - 205
     - 134
     - under 1
   * - ``line_buffer_last_use_one_position``
     - ``POSITION_PER_CLASS=false``
     - column written out of order (expected)
     - 3,080
     - 4,452
     - under 1

The state counts of runs that stop at an error depend on the order in which
the two threads explore, and change from run to run.

Counterexamples
---------------

Each counterexample is kept as a run of ``make model``. The testbench sees
the top's ports only, so it cannot watch the arbiter, the fill buffer or the
line buffer, and it covers each case by the layers whose vectors it checks.

.. list-table::
   :header-rows: 1

   * - counterexample
     - what it showed
     - testbench case
   * - write starvation, ``tile_read_no_takeover``
     - A write to bank 0 waits while reads of bank 0 from both slices are at
       a queue head in every cycle. Without the takeover of rule 2 it never
       gets the bank.
     - ``test=arbitration`` (``bank0_k4``, then ``bank0_next``): the four
       slices read bank 0 while the network writes into it. The port never
       refuses an offered write for more than 8 cycles running, and the
       next layer reads every written word. The grant itself lies inside
       the top and is seen only through the port.
   * - natural-order deadlock, ``line_buffer_tags_natural_order``
     - At 3x3, stride 1, dilation 2, runs of 3 rows, output row 0 reads input
       rows 0, 2 and 4 and row 1 reads 1, 3 and 5. After row 0, rows 2 and 4
       stay for row 2 and rows 1 and 3 fill the other slots, so row 5 never
       gets a slot.
     - ``test=dilation``: 7x7 and 5x5 at dilation 2 with runs of 3 and 5
       rows (``k7_d2_r3``, ``k7_d2_r5``, ``k5_d2_r3``, ``k5_d2_r5``,
       ``k5_d2``), 5x5 at dilation 3 (``k5_d3``), 3x3 at dilation 4 with
       runs of 7 (``k3_d4``), and the strided cases ``k3_s2_d3`` and
       ``k4_s3_d4``. Every vector is checked
       in the row order of the interface, and each layer must end.
   * - fill count per slot, ``line_buffer_tags_single_count``
     - At 1x1, stride 1, a load reads columns 0 and 1 (both pair A) of a row
       still being filled. The load's read of column 0 blocks the fill of
       column 1, while column 2 is written to pair B, so a single count
       reaches 2 and the load reads column 1 before it is written.
     - 3x3 and 1x1 stride-1 layers of two groups on all four slices:
       ``test=workload`` (``workload`` and ``next_k1``), ``test=core_reset``
       (``ctl_k3``), and ``test=groups`` (``k3_g4``, four groups). A load
       that read an unfilled column would show as a wrong vector.
   * - fill count per pair, ``line_buffer_tags_one_class``
     - At 2x2, stride 2, pair B holds columns 2, 3 and 4 of a row 5 pixels
       wide. Fetched residue by residue, column 4 is written before column
       3, so one count for pair B reaches 2 and the load at kx = 1 reads
       column 3 before it is written.
     - The strided layers of ``test=stride``, ``test=dilation`` and
       ``test=one_run`` at both widths, whose rows are fetched residue by
       residue. A load that read an unfilled column would show as a wrong
       vector.
   * - output edge, ``line_buffer_tags_output_edge``
     - At 3x3, stride 2, dilation 2, a row 5 pixels wide has 3 output
       columns. In the last block, window column 1 lies past the output
       width. If it is not loaded at kx = 0, the shift of rule 18 brings a
       zero into output column 2 at kx = 1, where input pixel 4 belongs.
     - Layers whose window shifts and whose last block is partial:
       ``k3_w20`` (3x3, stride 1, 20 output columns) and ``s4_d4_p15`` (11
       output columns, s = d = 4) in ``test=stride``,
       ``k3_g4`` (10) in ``test=groups``, and ``bp_k3`` (40) in
       ``test=backpressure``. Every vector of the last block is checked.
   * - refetch under the RTL's release, ``line_buffer_last_use_refetch``
     - At 3x3, stride 1, dilation 2, runs of 3 rows, natural order, output
       row 1 claims the fourth slot for input row 1 and waits. Row 0 ends
       and releases input rows 2 and 4 with row 0, and row 2 fetches them
       again.
     - The ``test=dilation`` cases above, which run in the row order of the
       interface. The testbench cannot see how often a row is fetched.

``line_buffer_last_use_early_release``, ``line_buffer_last_use_two_slots``
and ``line_buffer_last_use_one_position`` are faults put into the model, not
into the design. They show that its ownership and deadlock checks fail on a
release one output row early (at 1x1, stride 2, the slot of output row 4 is
released when row 0 ends), on fewer slots than kernel rows, and on one fill
position for each pair of a row fetched residue by residue.
