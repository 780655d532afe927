Top placement
=============

The top is 399.6 x 199.8 um (2.00:1). The 4 x 2 tile array sits between a
west band with the feeders and the nine replay memories and an east band
with the accumulator and line-buffer memories, the back end and the
register file. Placement is timing driven at SS with 5% derate,
uncertainty, ideal clocks and placement parasitics, followed by design and
timing repair and legalization.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS (ps)
     - TNS (ns)
   * - first
     - no regions, no timing repair
     - -1302
     - -780
   * - 1
     - regions for the feeders, the broadcast registers, each hop and the
       east band; timing repair after placement
     - -958
     - -146
   * - 2
     - east band split into settings, output FIFO and back end; the noise
       select placed with the settings
     - -605
     - -385
   * - 3
     - loose cells assigned to a neighbour's region
     - -727
     - -341
   * - 4
     - reset copies placed with their users
     - -440
     - -33
   * - 5
     - one synchronizer moved west (reverted)
     - -555
     - -51
   * - final (commit aec0f53)
     - run 4 on the current RTL
     - -403
     - -41.5
   * - 6 (commit 3312f61 to 0a6cef1)
     - RTL: reciprocal one radix-4 step a stage, narrower products, coarse
       port skid buffer, east-band signals registered in the scheduler,
       reset copies per unit
     - -99.8
     - -2.0
   * - 7 (commit 81b232f)
     - synthesis with a late derate of 1.10
     - -86.4
     - -2.0
   * - 8 (commit b304ed8)
     - stream readies gated by a registered reset copy; drain product in
       three pieces
     - -76.7
     - -0.25
   * - 9 (commit 3d7a1be)
     - repeaters every 60 um; the reset pipeline's first stage in the middle
       of the spine
     - -11.1
     - -0.05

The first run spread the back end over the whole die (``u_tile_sum`` from
x = 65 to 370 um, ``u_scale_collapse`` from 122 to 380 um), because most
synthesized cells had lost their unit's name and nothing held them to the
east band. Its worst path was a product in the scale stage, with full
adders at 250 to 440 ps driving long wires::

  Startpoint: u_backend.u_scale_collapse.recip_q[2][9]
  Endpoint:   u_backend.u_scale_collapse.product_high_q[2][10]
   437.34 2002.20 v _065186_/SN (FAx1_ASAP7_75t_L)
         -1301.58   slack (VIOLATED)

Synthesis now keeps the top's units in the cell names, and the layout
places each unit in a region drawn by query from the tile and memory
positions. In run 2 the placer kept every cell outside a group out of all
regions, so buffers and glue landed in the strips above and below the tile
array. Giving each loose cell its neighbour's group cured that (run 3).

After run 5 the remaining misses needed RTL changes, listed with their
cause. Runs 6 to 9 took them in turn:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - path
     - cause
   * - -403
     - reset copy to ``coarse_tready``
     - the port's ready is an AND with two resets through buffer trees
   * - -370
     - ``u_drain.u_reciprocal`` remainder recurrence
     - two radix-4 steps in one stage, 1.25 ns of cells
   * - -363
     - coarse delivery counts to the scheduler
     - a same-cycle path across the die
   * - -324
     - ``coarse_tlast`` to the coarse writer's ready
     - an unregistered port with 475 ps of input delay into deep logic
   * - -290
     - ``rst_pix_n`` to an east reset copy
     - the reset pipeline's stages reset from the synchronizer directly
   * - -184 to -60
     - tile sum, window and scale products
     - too much logic in one stage

Run-to-run spread was about 100 ps for small changes of the regions.
Hold, congestion and global routing were not checked. The placement
parasitics use the platform's single signal RC, which is pessimistic for
the long nets that will route on M6 and M7.

In run 9 the worst paths are the drain's normalization products (-11 ps)
and the replay memory's output to the farthest column hop (-8 ps). The top
synthesizes to 46,387 cells, 3.4% of them SLVT. The floorplan and scan
check passes (16 chains of 973 top flops, each through four tile chains;
the scan enable tree's widest net drives 24 pins).
