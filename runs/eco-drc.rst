DRC draws of the release 1.1 top
================================

Release 1.1 is a metal-only ECO of the routed 1.0 top. Its GDS is not the
one that the 1.0 draws checked (Whole sign-off runs of the final layouts,
DRC draws), so those draws do not count for it, and the count below starts
from zero. The draws below ran on the ECO's layout of commit 277dcfc. The
ECO changed twice after it (commits 7c6bea7 and 6b330c1, ``eco-1.1.rst``),
so they checked an earlier version of the release 1.1 GDS: the spares and
wires of the final ECO differ from it, and only sign-off's own draws of the
whole and release runs checked the final GDS. The aim is that the kit's deck checks every window of the
channels beside and between the slices and every window of the strip above
the slices, where most of the crossbar's cells lie, on the ECO's GDS.

Draws
-----

Each draw is one run of sign-off's DRC check on the ECO's configuration, in
a checkout of commit 277dcfc::

   signoff run signoff/im2col_top_eco.toml --only drc --seed N -j 3 --out DIR

Seed 1 is the default draw and runs without ``--seed``. Two draws ran at a
time at nice 10, held to six cores. The reports of seeds 1 and 2 list
these inputs:

.. list-table::
   :header-rows: 1

   * - file
     - sha256
   * - ``build/im2col_top_eco/9_final.gds``
     - ``eb245f7aa2da8e893d6477eea9faf043e6767e4d7ce2d869bc8023632b664fbf``
   * - ``build/im2col_top_eco/9_final.def``
     - ``ae976dc28d405709cb7b5b7c24312487d1d0e6e0eb3fcdab3a2799085ccdd0b0``
   * - ``build/im2col_slice/9_final.gds``
     - ``be9186020da6ece6194151c5aba564fe4b827fcd3f56538bdce51eb4025531eb``

A draw first holds the GDS to the database and then cuts its 250 clips.
On the top this took 15 to 18 minutes, so the windows of a draw could be
read from its folder only after that, and the deck then ran for about two
hours on three cores.

.. list-table::
   :header-rows: 1

   * - seed
     - result
     - clips cut by
     - drc time
     - windows
     - markers outside the stock classes
     - stock markers
   * - 1 (default)
     - PASS
     - 17 min
     - 8,166 s
     - 250
     - 0
     - 166,981
   * - 2
     - PASS
     - 18 min
     - 8,008 s
     - 250
     - 0
     - 172,775
   * - 3
     - stopped after 62 of 250 windows, not counted
     - 15 min
     - no report
     - 249 cut
     - not judged
     - not judged
   * - 4
     - stopped after 56 of 250 windows, not counted
     - 16 min
     - no report
     - 250 cut
     - not judged
     - not judged

The stock markers of seeds 1 and 2 lie in the 16 rules of the 1.0 draws,
and seed 2's report reads::

   PASS  drc          3 of 3 items passed, 8008 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: the deck ran on 250 of the die's 1248 windows; --seed draws others
           note: 172775 markers lie in 16 rules that stock blocks break too, and are not judged

Draws 3 and 4 were ended by a SIGTERM at 00:04 UTC that did not come from
the runs themselves (their deck logs end in ``SignalException: SIGTERM``),
and they left no report. A new draw would then have ended after 01:30 UTC,
when the machine was needed for sign-off runs, so no further seed was
started.

Coverage
--------

``scripts/drc_windows.py --die 511.272 230.04`` places each clip on the
grid of 52 columns of 9.832 um and 24 rows of 9.585 um that sign-off lays
over the die, and counts a region's windows by their centres. The boxes are
those of the 1.0 count. The slices' region spans the three channels between
them too.

.. list-table::
   :header-rows: 1

   * - region
     - box (um)
     - windows
   * - channel west of slice 0
     - x 0 to 11.988, y 4.32 to 119.34
     - 12 (column 0)
   * - channel between slices 0 and 1
     - x 126.36 to 136.296, y 4.32 to 119.34
     - 12 (column 13)
   * - channel between slices 1 and 2
     - x 250.668 to 260.604, y 4.32 to 119.34
     - 24 (columns 25 and 26)
   * - channel between slices 2 and 3
     - x 374.976 to 384.912, y 4.32 to 119.34
     - 12 (column 38)
   * - channel east of slice 3
     - x 499.284 to 511.272, y 4.32 to 119.34
     - 12 (column 51)
   * - strip above the slices
     - x 0 to 511.272, y 119.34 to 131.76
     - 104 (rows 12 and 13)
   * - bank area
     - x 0 to 511.272, y 131.76 to 230.04
     - 520 (rows 14 to 23)
   * - slices
     - x 11.988 to 499.284, y 4.32 to 119.34
     - 600 (columns 1 to 50, rows 0 to 11)

New windows of each counted draw, with the channels in the order west, 0
and 1, 1 and 2, 2 and 3, east:

.. list-table::
   :header-rows: 1

   * - seed
     - channels
     - strip
     - bank area
     - slices
     - channels so far
     - strip so far
     - all so far
   * - 1 (default)
     - 2, 1, 4, 1, 1
     - 56
     - 139
     - 52
     - 9 of 72
     - 56 of 104
     - 250 of 1,248
   * - 2
     - 0, 1, 4, 0, 1
     - 11
     - 74
     - 57
     - 15 of 72
     - 67 of 104
     - 393 of 1,248

The count over both draws::

   covered 393 of 1248 windows (52 x 24)
   region channel_west: 2 of 12 windows checked
   region channel_0_1: 2 of 12 windows checked
   region channel_1_2: 8 of 24 windows checked
   region channel_2_3: 1 of 12 windows checked
   region channel_east: 2 of 12 windows checked
   region strip_above_slices: 67 of 104 windows checked
   region bank_area: 213 of 520 windows checked
   region slices: 109 of 600 windows checked

The ECO's GDS therefore has 15 of the 72 channel windows and 67 of the 104
strip windows checked, all without a marker outside the stock classes. The
aim is not met. These windows have not been checked on it:

.. list-table::
   :header-rows: 1

   * - region
     - windows not checked
   * - channel west of slice 0
     - column 0, rows 0 to 6, 8, 9 and 11
   * - channel between slices 0 and 1
     - column 13, rows 0, 2, 3 and 5 to 11
   * - channel between slices 1 and 2
     - column 25, rows 0 to 4, 7 and 9; column 26, rows 0 to 2, 4, 5 and 7
       to 10
   * - channel between slices 2 and 3
     - column 38, every row but 3
   * - channel east of slice 3
     - column 51, every row but 7 and 8
   * - strip above the slices
     - row 12, columns 0 to 2, 7, 8, 10, 12, 14, 30, 38, 45 and 48; row 13,
       columns 0 to 4, 6, 9 to 13, 16, 18, 36 to 39, 41, 43, 45, 46 and 48
       to 51

Column c spans x from 9.832c to 9.832(c + 1) um and row r spans y from
9.585r to 9.585(r + 1) um.

Draws and seeds
---------------

The default draw placed its clips in the same 250 windows as the default
draw of 1.0's release run, and seed 2 in 248 of the 250 of 1.0's seed 2
(the other two of each lie in the bank area). The clips that seeds 3 and 4
cut before they were stopped fall, with those of seeds 1 and 2, in 29
channel windows and 89 strip windows, exactly the windows that 1.0's four
draws reached. A draw of a given seed thus lands in nearly the same windows
on both GDS files, and only seeds from 5 on can reach the 43 channel
windows and 15 strip windows that seeds 1 to 4 miss. Seeds 1 to 4 must
still run to completion on the ECO's GDS, since nothing of 1.0's count
carries over.

Each draw placed 6 to 11 clips in the channels. If draws chose the channel
windows evenly, all 72 would be reached after about 35 draws, some 40 hours
at two draws on six cores. The slice's draws favoured some windows, so it
may take longer.

The count takes a clip's place from the layers of at most 1.5 windows'
extent. Held against a tighter bound of 1.2 windows, it agreed on every clip
of seeds 1, 2 and 4 and on all but one of seed 3. That clip lies over a
bank (column 42, row 19), where a 13.6 um M2 wire moves it one column west,
and it is the clip that made seed 3 count 249 windows here and in 1.0's
count. No clip of a channel or the strip was affected.

Before and after the ECO
------------------------

The default draw checked the same 250 windows on both GDS files:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 GDS (release run, 1eb92a9)
     - 1.1 ECO GDS (seed 1)
   * - markers outside the stock classes
     - 0
     - 0
   * - stock markers
     - 166,877
     - 166,981
   * - V5.M6.AUX.2
     - 16,820
     - 16,918
   * - M4.S.5
     - 1,570
     - 1,574
   * - M5.S.5
     - 466
     - 468

The other 13 stock rules have the same count on both, so the 104 added
markers all fall in three stock rules of M4 to M6.

Draws on the final ECO GDS
--------------------------

The release commit's ECO GDS (commit 62c2d87; ``build/im2col_top_eco/9_final.gds``
with sha256 ``45982e4dcf44a9bfc841ada9be11a6b2e31727869e100fb096bfc6c08098f89a``
in the clone of the whole runs, equal but for the stream's dates to the
release clone's) was checked by the default draw of the whole run and of
the release run, which cut the same 250 windows, and by seed 3 in the same
clone::

   signoff run signoff/im2col_top_eco.toml --only drc --seed 3 -j 3 --out build/so_eco_drc_s3

Seed 3 ran at nice 10 beside the release run and the whole run and took
2 hours 34 minutes::

   PASS  drc          3 of 3 items passed, 9242 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: the deck ran on 250 of the die's 1248 windows; --seed draws others
           note: 167580 markers lie in 16 rules that stock blocks break too, and are not judged

Seeds 2, 4 and 5 were started beside it and stopped after 14 to 15 of
their 250 windows, since four draws slowed the whole run, which had to end
first; they left no report and are not counted. The count of the two
counted draws (``scripts/drc_windows.py`` with the boxes above, on the
release run's folder and seed 3's)::

   covered 394 of 1248 windows (52 x 24)
   region channel_west: 2 of 12 windows checked
   region channel_0_1: 2 of 12 windows checked
   region channel_1_2: 6 of 24 windows checked
   region channel_2_3: 4 of 12 windows checked
   region channel_east: 2 of 12 windows checked
   region strip_above_slices: 79 of 104 windows checked
   region bank_area: 208 of 520 windows checked
   region slices: 103 of 600 windows checked

The final ECO GDS therefore has 16 of the 72 channel windows and 79 of
the 104 strip windows checked, all without a marker outside the stock
classes. The aim is not met. Windows not checked on it:

.. list-table::
   :header-rows: 1

   * - region
     - windows not checked
   * - channel west of slice 0
     - column 0, rows 0 to 6, 8, 9 and 11
   * - channel between slices 0 and 1
     - column 13, rows 0, 2 to 9 and 11
   * - channel between slices 1 and 2
     - column 25, rows 0 to 4 and 6 to 9; column 26, rows 0 to 5, 7, 9
       and 11
   * - channel between slices 2 and 3
     - column 38, rows 0 to 2, 4, 5, 7, 8 and 10
   * - channel east of slice 3
     - column 51, rows 0 to 5, 7 and 9 to 11
   * - strip above the slices
     - row 12, columns 1, 2, 18, 28, 43, 45 and 48 to 50; row 13, columns
       0 to 3, 6, 9, 12, 13, 16, 36, 38, 45 and 48 to 51

The stopped draws had cut all their clips, and the same count with each
one's clips added (windows placed, not checked) shows what a full draw of
it would add: seed 2 to 22 channel and 84 strip windows, seed 4 to 25
and 87, seed 5 to 24 and 84. At about two and a half hours a draw on
three cores, the channels need many more draws than these.
