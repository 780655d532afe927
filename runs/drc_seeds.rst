Further draws of DRC windows
============================

The sign-off's DRC runs the kit's deck on a sample of each die's 10 um
windows: 36 of the tile's 70, and 194 of the top's 968. Each whole run draws
the same windows, so ``signoff run --only drc --seed N`` was run with other
seeds, each with its own ``--out``, on layouts equal to run F's (the same
final DEF, by its sha256). Every run passed: no marker in a judged rule.
The markers in rules that stock cells break too are counted, not judged.

.. list-table::
   :header-rows: 1

   * - level
     - seed
     - judged markers
     - stock markers
     - time
   * - ``merge_tile``
     - 11, 12, 13, 14, 15 (-j 4)
     - 0 each
     - 10,457, 10,898, 10,238, 10,333, 10,822
     - 298 to 321 s
   * - ``merge_tile``
     - 16, 17 (-j 3)
     - 0 each
     - 10,826, 10,133
     - 582 s, 468 s
   * - ``margaret_mfnr``
     - 21, 22 (-j 4)
     - 0 each
     - 111,381, 108,802
     - 1,749 s, 2,131 s
   * - ``margaret_mfnr``
     - 23, 41 (-j 4)
     - 0 each
     - 111,645, 109,955
     - 1,948 s, 1,709 s

Counted from the windows' shapes, with the runs of run F and of the release:

.. list-table::
   :header-rows: 1

   * - level
     - draws
     - windows drawn
     - least, most draws of a drawn window
   * - ``merge_tile``
     - 324
     - 67 of 70
     - 1, 8
   * - ``margaret_mfnr``
     - 1,164
     - 457 of 968
     - 1, 6

The tile's windows were drawn 4.6 times over in all, but three of them by
no run. The windows of a run were told apart by the middle of their shapes
(a probe outside the project), and the release run drew the same windows as
run F.

The draw is not even over the die. Twenty-five seeds between 23 and 53
were started only until their windows were cut out, and stopped before the
deck ran: together with the runs above they name 742 of the 968 windows. Most
windows that no seed draws lie over the tile array's north and south rows,
where the top has few shapes of its own, and over the register-file
columns. Seed 41 was then run whole because it named the most windows not
yet drawn (41), and seed 23 had been started before that was known. At
about half an hour a draw on 4 threads, drawing every window would take
many more seeds than this release could run, so 511 of the top's windows
are still undrawn on release 1.0's layout.

Release 1.0.1 changes the top only in 20 windows, the ones that hold its
112 delay cells at the output pins or their wires (a probe on the final
DEF). Of the 457 windows drawn on release 1.0's layout, 442 hold no
change, so their draws stand for release 1.0.1 by that reasoning, not by
a run. Release 1.0.1's and release 1.1's own whole sign-off runs each drew
the default sample of 194 windows on their layouts, with no judged marker
(107,198 and 107,322 stock markers, run G).

Seeds on release 1.0.1's layout
-------------------------------

The draws went on, on release 1.0.1's layout, the final DEF of run G's top
(sha256 3fa5eb3b18110554...), which differs from release 1.0's only by the
112 delay cells at the output pins and their wires. The delay cells
themselves stand in 13 of the 20 windows above (by their places in the
final DEF). Each run is ``signoff run
signoff/margaret_mfnr.toml --only drc --seed N -j 3`` (seeds 25 and 34 on
4 threads) with its own ``--out``, two to four side by side and never beside a
layout of the top or a whole sign-off of the top. One run's largest
process peaks at 4.8 GB (seed 25, from ``/usr/bin/time -v``), and each
deck thread adds about 0.45 GB.

To choose the seeds, seeds 22 to 100 were started only until their
windows were cut out, and stopped before the deck ran (a probe outside the
project); the windows of each whole run below matched its probe. Together
with the earlier whole runs they name 887 of the 968 windows. Each next
seed was the one that named the most windows not yet drawn.

.. list-table::
   :header-rows: 1

   * - seed, in order run
     - threads
     - judged markers
     - stock markers
     - time
   * - 25
     - 4
     - 0
     - 108,190
     - 2,254 s
   * - 34
     - 4
     - 0
     - 108,246
     - 2,217 s
   * - 39
     - 3
     - 0
     - 108,084
     - 2,688 s
   * - 67
     - 3
     - 0
     - 107,200
     - 2,513 s
   * - 80
     - 3
     - 0
     - 107,638
     - 2,550 s
   * - 91
     - 3
     - 0
     - 109,256
     - 2,569 s
   * - 61
     - 3
     - 0
     - 108,003
     - 2,440 s
   * - 33
     - 3
     - 0
     - 106,065
     - 2,347 s
   * - 38
     - 3
     - 0
     - 110,366
     - 2,458 s
   * - 93
     - 3
     - 0
     - 106,789
     - 2,510 s
   * - 49
     - 3
     - 0
     - 109,344
     - 2,553 s
   * - 82
     - 3
     - 0
     - 107,671
     - 2,589 s
   * - 29
     - 3
     - 0
     - 107,880
     - 2,482 s

Every run passed. Counted from the windows' shapes, over the 20 runs of the
top so far (run F, the release run of release 1.0 and seeds 21, 22, 23 and
41 on release 1.0's layout; run G's default draw and the 13 seeds above on
release 1.0.1's):

.. list-table::
   :header-rows: 1

   * - layout
     - runs
     - windows drawn
   * - release 1.0
     - 6
     - 457 of 968
   * - release 1.0.1
     - 14
     - 681 of 968, with all 13 windows that hold its delay cells
   * - either
     - 20 (3,880 draws)
     - 721 of 968; least and most draws of a drawn window 1 and 20

The 40 windows drawn on release 1.0's layout alone hold none of release
1.0.1's delay cells, so by the reasoning above their draws stand for
release 1.0.1. 247 of the top's windows are still undrawn. All but four
lie west of x = 358 um (window columns 1 to 35), over the west band and
the tile array, and 235 of them in window rows 0 to 6 and 15 to 21, the
south and north halves of the tile rows. Of the 247, 166 are named by
probed seeds that were not run, and 81 by none of the 79 seeds probed.
The last seeds run added 11 to 13 windows each, so drawing all of them
would take many more runs of about 40 minutes each. This item stays open.


Seeds on release 1.2's layout
-----------------------------

Release 1.2's ECO adds 17 cells. By their places in the final DEF (sha256
85e2326e9412055d...), they stand in 9 windows: 437, 481, 482, 483, 523, 526,
527, 569 and 570, counted from the south-west corner row by row, 44 to a
row. The default draw of the whole sign-off run takes 482, 483 and 527. The
probes of seeds 22 to 100 named the rest but window 437, so seeds from 101
on were probed until one drew it (102). The runs below, each ``signoff run
signoff/margaret_mfnr_valid_reset.toml --only drc --seed N -j 3`` with its
own ``--out``, draw every one of the 9 windows on this layout. Seeds 33, 77
and 70 ran side by side, seed 102 beside them from its start and alone at
its end. Each run's largest process peaked at 4.8 GB.

.. list-table::
   :header-rows: 1

   * - seed
     - windows with new cells
     - judged markers
     - stock markers
     - time
   * - default (whole run)
     - 482, 483, 527
     - 0
     - 107,317
     - 
   * - 33
     - 481, 482, 523, 526
     - 0
     - 106,145
     - 2,585 s
   * - 77
     - 482, 483, 523, 569
     - 0
     - 109,196
     - 2,587 s
   * - 70
     - 482, 483, 570
     - 0
     - 110,835
     - 2,601 s
   * - 102
     - 437, 482, 483, 523
     - 0
     - 110,441
     - 2,420 s

Every run passed. The five runs draw 459 windows of release 1.2's layout.
Over every layout, the 25 runs so far (those above and the 20 before) have
drawn 742 of the 968 windows; 226 are still undrawn, 224 of them west of
window column 36. The windows of a run are told apart by the middle of
their shapes, taken as the medians of each layer's extent (a probe outside
the project). Applied again to the 13 whole runs on release 1.0.1's
layout, it gives the same windows as before. For two probed seeds (70 and
77) it gives one window other than the earlier probe did, so the windows
that a probe names for a seed that was not run can be off by one. The
count of draws of each window was not kept for these runs. This item stays
open.

Seeds on release 1.3's layout
-----------------------------

Release 1.3's power recovery resizes 3,368 cells and puts back 40 buffers
(3,408 changed cells, by their places in the final DEF, sha256
ead50737fa00ba50...), in 272 of the 968 windows, and leaves the places of
505 removed buffers empty. The seeds were taken in the order that adds the
most changed cells not yet in a drawn window, from the windows that the
earlier probes gave for each seed on release 1.2's layout (the same die):
77, then 102, then 33. Each ran as ``signoff run
signoff/margaret_mfnr_low_power.toml --only drc --seed N -j 3`` with its own
``--out``; 77 and 102 ran beside release 1.3's whole sign-off run, and 33
started a few minutes later. The windows that each run drew were then told
apart by the medians of each layer's extent in its window files, as for
release 1.2 (which can be off by one window).

.. list-table::
   :header-rows: 1

   * - seed
     - changed cells in the windows drawn so far
     - windows with changes drawn so far
     - judged markers
     - stock markers
     - time, largest process
   * - default (whole run)
     - 1,688 of 3,408 (49.5%)
     - 123 of 272
     - 0
     - 109,123
     - 
   * - 77
     - 2,601 (76.3%)
     - 188
     - 0
     - 112,821
     - 2,713 s, 4.9 GB
   * - 102
     - 2,941 (86.3%)
     - 222
     - 0
     - 114,059
     - 2,691 s, 4.9 GB
   * - 33
     - 3,144 (92.3%)
     - 240
     - 0
     - 108,841
     - 2,715 s, 4.9 GB

Every run passed. 264 of the 3,408 changed cells (7.7%), in 32 windows, lie
in no window drawn on this layout, and 78 of the 505 removed buffers' places
lie outside them. Seed 70, the next by the probes, was not run: a further
45-minute run did not fit before the release build, which runs alone. Over
every layout, the windows drawn so far are still the 742 of release 1.2's
count; 226 are undrawn. This item stays open.

Release 2.0
-----------

Release 2.0's layout is new, so no window drawn on an earlier layout stands
for it. Its whole sign-off runs (S2 and run J) drew the default windows, and
seeds were chosen for the windows that hold islands of spare cells. A probe
outside the project mapped each window to its 10 um cell by the middle of
its small shapes; it agreed with release 1.2's list for 186 of the default
194 windows, so the counts below may be off by a few. Of the top's 968
windows, 354 hold part of an island, and 226 were drawn on no earlier
layout.

.. list-table::
   :header-rows: 1

   * - run
     - threads
     - judged markers
     - stock markers
     - time
   * - the whole run (S2; run J the same)
     - 8
     - 0
     - 110,465
     - in the run
   * - seed 5
     - 3
     - 0
     - 115,647
     - 2,483 s
   * - seed 102
     - 3
     - 0
     - 114,342
     - 2,430 s

Seed 5 drew the most island windows that the default draw leaves out (72
by the probe), and seed 102 the most after it. Together the three draws
cover about 377 of the 968 windows on release 2.0's layout, 233 of the 354
island windows, and 7 of the 226 windows that no earlier layout had drawn.
A third seed (33) was started beside run J and stopped when the disk
filled; it was not run again. About 121 island windows and 219 of the
never-drawn windows stay undrawn on release 2.0.

Release 2.1
-----------

Release 2.1's layout is new again. Its whole sign-off (run K) drew the
default windows, and seeds 5, 102 and 33 were run on it with ``signoff run
signoff/margaret_mfnr_reset_mend.toml --only drc --seed N -j 4``, three at
a time. A seed draws the same windows on every layout, so the default draw
and seeds 5 and 102 cover the about 377 windows counted on release 2.0's
layout, 233 of them with islands, and seed 33 adds windows that were not
counted.

.. list-table::
   :header-rows: 1

   * - run
     - threads
     - judged markers
     - stock markers
     - time
   * - the whole run (run K)
     - 8
     - 0
     - 110,063
     - in the run
   * - seed 5
     - 4
     - 0
     - 112,782
     - 2,062 s
   * - seed 102
     - 4
     - 0
     - 113,245
     - 2,043 s
   * - seed 33
     - 4
     - 0
     - 110,532
     - 2,089 s
