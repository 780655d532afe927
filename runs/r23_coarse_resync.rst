Release 2.2: the coarse port after a reset
==========================================

Release 2.2 (``margaret_mfnr_coarse_resync``) is release 2.1's logic with
the coarse port's resynchronization after a reset mended
(``coarse_resync/rtl.patch``, applied after release 2.1's patches), laid out
again through every stage of the top's flow with release 2.0's islands of
spare cells. The ports, pins, pin order and outline are release 2.0's.

Figures are from the working build (8 threads). Run L is release 2.2's
whole sign-off with ``--record`` there, at commit 6d0574e, after the
tile's. Release 2.1's figures are run K's (``r22_reset_mend.rst``).

Faults and mend
---------------

.. list-table::
   :header-rows: 1

   * - fault
     - cause
     - mend
   * - A pixel reset whose first edge takes a burst's first merged quad,
       with the DMA offering that burst's coarse data after the reset and
       the reference waiting for it, stops the block: the coarse port takes
       two beats and holds ``coarse_tready`` low.
     - While dropping after a reset, a coarse burst marker at the head of
       the skid buffer waited until the reference had resynchronized, and
       with both entries full the port took nothing more.
     - While dropping, the port pops every beat at once. A marker counts
       only if the port took it after the reference had resynchronized:
       each skid entry carries that bit, which the reset clears. A burst's
       coarse data follows its first merged quad, so every beat taken
       before belongs to an earlier burst.
   * - When the first burst with coarse data after a reset is the fourth or
       the eighth after the one at which the reference resumed, its coarse
       data is dropped and its finer level waits for ever.
     - The port judged a marker by the reference's 2-bit count of bursts,
       which wraps.
     - No count is compared; the feeders' burst count is gone.

The testbench now offers a burst's coarse data only once the burst's first
merged quad has left, as the interface requires (*MARGARET-MFNR interface*,
section Coarse stream). Under release 2.1's testbench, which offered it as
soon as the burst's first reference quad was taken, release 2.2 drops the
first burst's coarse data after power-up, and ``workload`` stops at merged
quad 256; under the new testbench every run of the sign-off's list, and
``reset_mend``, ``valid_reset`` and ``coarse_marker``, passes on release
2.2 and on release 2.1 alike, with the same cycle counts except ``gaps``
(13,394 against 13,134 cycles). The throughput figure stays 1000.

Tests
-----

``make resync-cases`` plays the testbench run ``coarse_resync``:

a. Levels bursts W, X and Y back to back, with the coarse source keeping
   the interface's order and the reference waiting at a burst's first quad
   until the DMA has sent all coarse data of the burst before. A pixel
   reset whose first edge comes 0 to 6 cycles after the edge that takes
   X's first merged quad, held 4 to 7 cycles (28 trials), once with X's
   coarse data offered at once and once offered after the reset. Every
   stream must resume at Y, and Y's output must equal the model's.
b. The new model case ``resync``: seven one-level bursts and then a
   two-level burst, all under one committed set. Each run starts at burst
   ``8 - k``, so that its first coarse data comes in the ``k``-th burst,
   for ``k`` from 1 to 8, after both resets and after a pixel reset (16
   runs).

.. list-table::
   :header-rows: 1

   * - netlist
     - a, coarse data at once
     - a, coarse data after the reset
     - b
     - result
   * - release 2.2 RTL, synthesized, routed
     - 0 errors in 28 trials
     - 0 errors in 28 trials
     - 0 errors in 16 runs
     - BENCH PASS (``make resync-cases``, ``-on-netlist``, ``-on-spare-netlist``)
   * - release 2.1 RTL
     - 8 errors (the resets 0 and 1 cycles after the quad)
     - 28 errors, every trial stops
     - 4 errors, ``k`` = 4 and 8 after either reset
     - BENCH FAIL (``make resync-cases-on-mend``)

With the coarse data offered at once, release 2.1 passes from 2 cycles on:
its port then takes X's marker before the reset reaches the coarse unit.
The runs take 5 s on the RTL and 34 to 65 s on the netlists.

Layout
------

The top's synthesis gives 46,887 cells (release 2.1: 46,684). Four
layouts were made.

The first broke the slew limit at 15 pins at SS and 14 at FF after routing:
13 of the 16 gates that hold a tile's scan input low outside shift had
joined the west band's region, about 220 um from both the lockup latches
in the east band that drive them after stitching and their tile pins, so
the scan links and the ``scan_en`` tree to them were long. Placement now
moves each such gate beside its tile pin after stitching.

The second had no pin over a limit, and its whole sign-off gave SIGNOFF
FAIL on two items: hold in scan shift at FF, -16.3 ps from the APB reset
synchronizer's last stage into the pixel side's synchronizer of it (one
scan clock drives both clock ports there, which no stage of the flow
timed), and the own-power goal at 45.431 mW against at most 45.1. Against
release 2.1, the floorplan's repeaters took 0.47 mW more: placement's setup
repair, on ideal clocks and placement parasitics, resized 13,997 cells in
its first step (TNS from -190,919 to -228 ps), 482 long-net drivers to
BUFx24 and 878 to BUFx16f among them, where release 2.1's first step had
been taken back (82 and 509). The late paths into the feeders' buffers
through the join were 4 times worse before that repair than on release
2.1. The recovery stage's downsizing was taken back whole on both
releases, because the worst path stood under its 40 ps margin.

Two trials on the second layout's database, judged by the power of the
layout's own extraction on run L's first activity: downsizing with a
20 ps margin took 2,266 cells and 0.21 mW, and with 10 ps was taken back
again. A third layout with placement's repair limited to a few cells at a
time took 1.1 mW more in buffers and 0.5 mW more in hold cells, and was
dropped.

The fourth layout holds the floorplan's repeaters at their sizes in
placement's repair, downsizes with a 20 ps margin (2,227 cells), and adds
two stages after the leaf stage:

* Clock ends: its east clock branch ended 28 ps later than the second
  layout's, and the flat timing of the hierarchy failed on the register
  file ``u_ola_acc2``'s write clock (597.0 ps against 595) and on input
  hold at FF (-7.4 ps, alt7's data into its feeder), because the port
  budgets count from the mean arrival and the flat mean, with the tiles'
  registers, stood 30.8 ps before the top's. The stage fed the clock
  buffers of ``u_ola_acc2`` and ``u_ola_acc3`` from the net one level up,
  gave eight east leaf buffers the next size, and put 1,255 delay cells
  ahead of input ends.
* Shift hold: four delay cells on the synchronizer's path in scan shift.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1 (run K)
     - release 2.2, second layout
     - release 2.2 (run L)
   * - setup, func SS; hold, func FF
     - +38.4 ps; +5.9 ps
     - +28.3 ps; hold in shift -16.3 ps
     - +13.1 ps; +8.6 ps, the same in shift
   * - flat setup at SS, hold at FF; insertion at SS
     - +12.7, +4.9 ps; 512.0 to 578.4 ps
     - +12.7, +5.4 ps; 513.5 to 580.5 ps
     - +12.7, +10.0 ps; 515.7 to 590.1 ps
   * - power; the top's own power (goal at most 45.1 mW)
     - 227.15 mW; 44.885 mW
     - 227.68 mW; 45.431 mW
     - 227.14 mW; 44.920 mW
   * - long-net drivers BUFx24, BUFx16f, BUFx12f after routing
     - 82, 509, 1,320
     - 482, 878, 237
     - 40, 187, 1,283

Sign-off
--------

The tile's whole sign-off in the same build, on run K's tile, gives SIGNOFF
PASS (28 checks; ``runs/signoff_merge_tile.txt``). Release 2.2's whole run
with ``--record`` gives SIGNOFF PASS (31 checks, ``record`` not applicable
on the recording run; ``runs/signoff_margaret_mfnr_coarse_resync.txt``):
setup +13.1 ps at SS, hold +8.6 ps at FF in function and in scan shift, IR
drop 1.19%, 227.14 mW, and the own-power goal met at 44.920 mW. The
mutation run catches 90% of each draw. Its survivors are 1, 31 and 34, and
control 93 and 101: 1, 31, 93 and 101 are release 2.1's 1, 31, 94 and 102
(``runs/r18_survivors.rst``), and 34 (bit 8 of a constant inverted in the
slot select of the tile's weight unit, in ``slope``) is new to this draw,
of the same kind as 1, and was not analysed.
A whole run on the fourth layout before the clock-ends stage, stopped
after its power check, read 44.816 mW of own power and passed every check
that it reached.

The project's checks of ``make signoff`` (``SIGNOFF_CHECKS``) ran in the
same build: 153 of 153 pass, the scan check and the power tables run after the sign-off and the others beside it (``runs/signoff_table.rst``), the coarse
resynchronization cases on release 2.2's RTL and netlists and on release
2.1's RTL among them.

Not run or left open
--------------------

* ``make signoff`` was not run in a fresh clone or as one invocation; run
  L ran each of its steps in the working build, and the layouts were made
  four times on the way (above).
* ``signoff run --release`` was not run on release 2.2.
* DRC was drawn with the sign-off's default windows alone on release 2.2's
  layout; no further seed was drawn.
* The setup slack at sign-off fell from +38.4 ps (release 2.1) to +13.1 ps:
  the recovery stage now downsizes to a 20 ps margin on the layout's own
  extraction. It meets the clock with less room for a later metal-only fix.
* The clock-ends stage times the inputs' hold from a fixed offset of 31 ps
  before the top's mean arrival, which stands for the flat timing's mean
  on this layout; it put delay cells ahead of 1,255 input ends, most of
  which the flat timing alone would not have asked for.
* The leaf stage judges hold only at the registers of the leaves it
  resizes: on the first layout, a register of an untouched leaf ended at
  -4.4 ps of hold at FF after it. No later layout showed it.
* Mutation survivor 34 was neither analysed nor answered with a test.
* Power is compared with release 2.1 on each run's own activity; the gain
  of each change was judged on the layout's own extraction and run L's
  first activity, which did not annotate the renamed cells.
