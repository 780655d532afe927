Integration notes
=================

MARGARET-MFNR is one hard block, ``margaret_mfnr``, with eight hardened
``merge_tile`` instances and fourteen register-file macros inside it. You
connect it to the alignment engine on the west edge, to demosaic on the
east edge, to the coarse-level DMA on the south edge, and to the APB
fabric, clocks, resets and scan on the north edge. Port lists, stream
orders and the register map are in the interface document
(*MARGARET-MFNR interface*).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - item
     - what you provide
   * - ``clk_pix``
     - 952 ps, balanced to the ISP tree. The block's insertion delay from
       the pin to every register is planned at 595 ps at SS.
   * - ``apb_clk``
     - 4.0 ns, asynchronous to ``clk_pix``
   * - ``rst_pix_n``, ``apb_rst_n``
     - active low, asynchronous assertion. Hold each for at least four
       cycles of its own clock.
   * - ``test_mode``, ``scan_en``
     - 0 in functional use. In scan test every clock port carries the
       100 MHz scan clock.

The two resets are independent. After ``rst_pix_n`` alone the block asks
for the committed settings and resumes each stream at its next first quad
of a burst. After ``apb_rst_n`` alone merging goes on with the settings
that the pixel side holds, and software must write and commit a new set
before the next pixel reset, or every ``tready`` stays low after it.

Stream sources
--------------

* The alignment engine sends the reference and the ``N - 1`` active
  alternates with the same quad positions. Unused alternates see ``tready``
  low and are never read.
* Every burst starts with ``tuser[0]`` set on its first quad, on every
  active stream. The block uses this marker to resume after a pixel reset,
  so it must be present even when nothing was reset.
* The coarse DMA reads back the block's own output of the coarser level and
  sends it in the coarse order of the interface document. It must send no
  coarse data of a burst after the next burst's first reference quad.

Output
------

Merged quads leave in blocks, one block after each tile. Demosaic or the
write DMA places each block from its position, which follows from the tile
order and the flags on ``merged_tuser`` and ``merged_tlast``. Back-pressure
on ``merged_tready`` stalls tile admission after at most five tiles and
loses nothing.

Software sequence
-----------------

1. Write ``FRAMES``, ``WINDOW[0..7]`` and the noise registers of every level
   that the burst uses.
2. Poll ``STATUS.BUSY`` until it is clear, then write 1 to ``COMMIT``.
3. Start the burst. The set applies from the burst's first tile.
4. Write the next burst's set and commit it while the current burst runs.
   It waits (``BUSY`` set) until the next burst's first tile.

Physical views
--------------

The hand-off views are built by ``make`` into ``build/``: GDS, LEF,
Liberty for each corner, netlist, SPEF and SDC of each level. The Liberty
of the register-file macros is a typical view only, so every timing figure
that rests on them carries the 10% derate and is an estimate.
