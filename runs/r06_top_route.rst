Top clock tree and first routing
================================

The top's clock tree is built by hand from the plan: ``clk_pix`` enters at
the middle of the north edge, a trunk runs down the centre column channel
to the middle of the spine, and a balanced tree there feeds the eight tile
clock pins and a branch to each end of the spine, from which the bands'
trees hang. Each SRAM gets its own buffer one level above a leaf of the
register tree, so the SRAMs are not on a separate macro tree. The tile's
own tree is 229.8 ps at SS (``max_clock_tree_path`` of its routed Liberty
view), so the top brings 365 ps to the tile pins for the 595 ps total.

.. list-table::
   :header-rows: 1

   * - pins
     - SS min / mean / max (ps)
     - FF min / mean / max (ps)
   * - top registers (12,255)
     - 591 / 604 / 624
     - 319 / 328 / 339
   * - tile clock pins (tile tree adds 230 at SS)
     - 369 / 372 / 375
     - 206 / 208 / 209
   * - SRAM clock pins
     - 611 / 623 / 633
     - 331 / 339 / 347
   * - ``apb_clk`` registers
     - 586 / 595 / 606
     - 289 / 300 / 308

Flat skew across the hierarchy is 33.0 ps at SS and 20.4 ps at FF, within
100 ps. Hold took 9,915 buffers, most of them on input port paths, where
the 5% derates on a 595 ps tree cost about 70 ps of hold a bit.

The first routes failed with the planned 10 um spine: global route
overflowed by 62,139 (5,640 with per-layer adjustments), all of it
horizontal in the spine, where 2,511 nets met 1,863 tracks. The tiles'
pins stand on M3 along the spine edges, so every broadcast, return and
noise bus turns down into the spine to reach them. A trial with a 15 um
spine routed with no overflow against raw capacity, but it breaks the
requirement that channels between tiles are at most 10 um, so it is not
taken: the committed floorplan keeps 10 um.

.. list-table::
   :header-rows: 1

   * - stage (15 um trial spine)
     - SS setup WNS (ps)
     - SS hold (ps)
     - FF setup (ps)
     - FF hold (ps)
   * - clock tree, repaired
     - +16.4
     - +13.4
     - +244.5
     - +10.0
   * - global route, repaired
     - +19.1
     - +18.7
     - +224.2
     - +10.2
   * - final, extracted
     - +31.7
     - +19.3
     - +246.1
     - +5.7

Detailed routing of the trial stopped at 3,336 violations after fill: 2,688
at the register files' pin edge on M4, where the kit's LEF puts 24 nm pins
24 nm from 0.096 um supply bars, 610 in the spine, mostly on M6 and M7, and
38 elsewhere. Sign-off's slack check on the trial passed setup (+33.2 ps)
and functional hold, and failed shift hold by up to -55 ps on chain links
between the ``apb_clk`` and ``clk_pix`` trees. The electrical check found
80 slew misses, worst on the settings gate's scan-enable pins, which no
tree buffers, and 333 input ports that reach logic without a buffer. No GDS
was written: the stream-out script does not yet take macros.

Open, in order: tile pins on a layer and pitch that let the spine route at
10 um, the register files' pin access, hold in the shift mode, the scan
enable tree to the clock gates, input port buffers, and the GDS merge with
macros.
