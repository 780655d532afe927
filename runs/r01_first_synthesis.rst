First synthesis of both levels
==============================

Both levels were synthesized at the slow corner (SS, 0.63 V, 100 C) with
mixed threshold voltages, kept registers and the RTL's clock gates. The
tile was tried at every weight-unit count, each with the count set for the
trial run only.

.. list-table::
   :header-rows: 1

   * - ``WEIGHT_UNITS``
     - cells
     - registers
     - area (um2)
     - weight latency (cycles)
     - SLVT
   * - 1
     - 13,103
     - 2,536
     - 1,879
     - 29 (over 26)
     - 17.0%
   * - 2
     - 16,047
     - 2,819
     - 2,251
     - 17
     - 16.7%
   * - 3
     - 19,261
     - 3,102
     - 2,646
     - 17
     - 16.5%
   * - 4
     - 22,630
     - 3,385
     - 3,055
     - 11
     - 14.0%

One unit misses the 26-cycle weight latency. Among two to four units,
four comes nearest the planned 28,000 cells, so the tile's RTL fixes
``WEIGHT_UNITS`` at 4. No count reaches 28,000, so the plan's tile
estimate is corrected to about 23,000 cells. The locked limit (56,000,
checked at 1.5 times) is unchanged and far from binding.

The top first came to 48,459 logic cells against the 48,000 that its size
check allows (32,000 planned, checked at 1.5 times), three times the plan's
estimate of 16,000 cells of its own::

  FAIL  size   1 of 2 items passed
          fail cells: 48459 cells (at most 48000), buffers and ties aside; 32000 planned
  figures: synth_cells=48469 logic_cells=48459 registers=15646

The cause is register count. The settings alone hold three copies of the
1,636-bit set (staging, committed and active), the feeders and hops about
5,600 flops, and the back end about 4,800. ASAP7's flops give only QN, so
every register costs a flop and an inverter (14,225 ``INVx1``), and a
register with a load enable costs a mux as well.

Fix: the replay macros' outputs are registers already and now drive the
column hops without a second stage, the level's noise goes to the tiles
without a column hop (it changes only between levels), and the committed
and active settings load through clock gates instead of enable muxes.

.. list-table::
   :header-rows: 1

   * - top
     - logic cells
     - registers
     - area (um2)
   * - before
     - 48,459
     - 15,646
     - 11,451
   * - after (commit 42b5b3f)
     - 45,567
     - 14,285
     - 10,975

The replay read moved from 25 to 26 cycles after a tile's last live quad,
so the tiles see the same schedule. All twelve bench runs pass after the
change. The plan's estimate of the top's own cells is corrected to about
46,000. Timing at synthesis rests on the synthesis tool's own estimate of
wires and is not a sign-off figure.
