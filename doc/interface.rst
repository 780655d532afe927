MARGARET-MFNR interface
=======================

This document gives everything that can be seen at the block's ports and
registers. Number formats and arithmetic are in the specification
(*MARGARET-MFNR specification*, section *Number formats*).

Ports
-----

Every port is registered just inside its pin. Each ``tready`` and, from
release 1.2 on, ``merged_tvalid`` are also gated by a register of the
synchronized pixel reset, so they fall at the first ``clk_pix`` edge after
``rst_pix_n`` is asserted. ``merged_tvalid`` stays low through the reset
and until a quad follows it. ``apb_pready`` is gated by a register of the
APB domain's synchronized reset beside the port, so it changes only at
``apb_clk`` edges. It falls at the first ``apb_clk`` edge after
``apb_rst_n`` is asserted, and an access that completes at that edge is
taken normally, because the register block enters reset only at the next
edge. It rises at the third ``apb_clk`` edge after ``apb_rst_n`` rises, or
the fourth where the release meets the first edge. ``apb_rst_n`` does not
touch the output stream.

The output register itself takes the pixel reset through the reset's
three-stage distribution pipeline, so it works on for the first three
``clk_pix`` edges after ``rst_pix_n`` falls and is cleared at the fourth.
A quad that is in the output register at the first reset edge, or is
loaded into it after that edge, is not offered and is dropped. In releases
1.0 and 1.1 ``merged_tvalid`` is not gated: a sink can take a quad at each
of the first four reset edges, and after the fourth the port is low.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_pix``
     - in
     - 1
     -
     - pixel clock, 952 ps
   * - ``apb_clk``
     - in
     - 1
     -
     - register clock, 4 ns
   * - ``rst_pix_n``
     - in
     - 1
     - async
     - pixel reset, active low
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``ref_tvalid``, ``ref_tready``
     - in, out
     - 1, 1
     - ``clk_pix``
     - reference stream handshake
   * - ``ref_tdata``
     - in
     - 64
     - ``clk_pix``
     - one quad: channel ``c`` in bits ``16c+15:16c``
   * - ``ref_tlast``
     - in
     - 1
     - ``clk_pix``
     - last quad (63) of a tile
   * - ``ref_tuser``
     - in
     - 8
     - ``clk_pix``
     - tile flags, on a tile's first quad (below)
   * - ``alt0_*`` to ``alt7_*``
     - as ``ref_*``
     -
     - ``clk_pix``
     - aligned alternates, same ports and meaning
   * - ``coarse_tvalid``, ``coarse_tready``
     - in, out
     - 1, 1
     - ``clk_pix``
     - coarser level handshake
   * - ``coarse_tdata``
     - in
     - 64
     - ``clk_pix``
     - one coarse quad
   * - ``coarse_tlast``
     - in
     - 1
     - ``clk_pix``
     - last quad of a tile row's delivery
   * - ``coarse_tuser``
     - in
     - 2
     - ``clk_pix``
     - bit 0 first quad of a strip, bit 1 first quad of a burst
   * - ``merged_tvalid``, ``merged_tready``
     - out, in
     - 1, 1
     - ``clk_pix``
     - merged output handshake
   * - ``merged_tdata``
     - out
     - 64
     - ``clk_pix``
     - one merged quad
   * - ``merged_tlast``
     - out
     - 1
     - ``clk_pix``
     - last quad of a block
   * - ``merged_tuser``
     - out
     - 3
     - ``clk_pix``
     - bit 0 first quad of a strip, bit 1 of a level, bit 2 of a burst
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``apb_clk``
     - APB4 control
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_clk``
     - byte address
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32, 32
     - ``apb_clk``
     - data
   * - ``apb_pstrb``
     - in
     - 4
     - ``apb_clk``
     - byte strobes
   * - ``apb_pprot``
     - in
     - 3
     - ``apb_clk``
     - ignored
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1, 1
     - ``apb_clk``
     - no wait states; error response
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - scan shift enable, scan test mode (0 in use)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - scan clock
     - scan chains

Input streams
-------------

The reference and the active alternates carry the same quad positions in
the same order, and the join pairs their quads one for one. A level's
tiles come in this order: strips left to right, tile rows top to bottom in
a strip, tiles ``p = 0`` to 6 in a row, and the 64 quads of a tile in
raster order (row ``j`` from 0 to 7, column ``i`` from 0 to 7 in a row).
Quad ``(j, i)`` of tile ``(r, p)`` of strip ``s`` is the level's quad at
row ``4r + j``, column ``32s + 4p + i``. Levels come coarsest first.

``tuser`` is nonzero only on a tile's first quad:

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - set on the first quad of
   * - 0
     - burst first
     - the burst's first tile
   * - 1
     - level first
     - a level's first tile
   * - 2
     - coarsest
     - a level's first tile, when the level is the burst's coarsest
   * - 5:3
     - level
     - a level's first tile: the level's index (0 to 7), which selects its
       noise registers
   * - 6
     - strip first
     - a strip's first tile
   * - 7
     - last row
     - every tile of a strip's last tile row

``tlast`` marks quad 63 of every tile. The top reads ``tuser`` and ``tlast``
from the reference. Each alternate's own ``tuser[0]`` is read only while
that stream is resynchronizing after a reset (below).

A burst's first tile is also a level's and a strip's first tile, and its
level is the coarsest. An alternate that is not active for the current
``N`` keeps ``tready`` low and is never read.

Coarse stream
-------------

At every level but the coarsest, the coarse stream delivers the coarser
level's collapsed output, which is half as wide and half as high. For strip
``s`` and tile row ``r``, it delivers the rows ``2r + 2`` and ``2r + 3``
(rows 0, 1, 2 and 3 when ``r = 0``), column by column: for ``xc`` from 0 to
15, the quad at each of those rows, in increasing row order, at coarse
column ``16s + xc``. ``coarse_tlast`` marks the last quad of each tile
row's delivery. ``coarse_tuser[0]`` marks a strip's first quad and
``coarse_tuser[1]`` the first coarse quad of a burst. The coarsest level
has no coarse data.

The coarse stream may run ahead of the tiles by up to one tile row, and
``coarse_tready`` stays low while the next entry is still in use. A
burst's first coarse beat is offered only after the burst's first merged
quad has left the block. This holds by itself in use, because the coarse
data of a burst is the block's own output of that burst's coarser level.

Output stream
-------------

Merged quads leave in blocks, one block after each tile, in tile order. The
block of tile ``(r, p)`` is strip columns ``4p`` to ``4p + 3`` (``24`` to
``31`` for ``p = 6``) of quad rows ``4r`` to ``4r + 3`` (``4r`` to ``4r +
7`` when ``r`` is the strip's last tile row), in raster order. So every
quad of the level leaves exactly once, and the DMA places it from the
block's position. ``merged_tlast`` marks a block's last quad.
``merged_tuser`` bit 0 marks the first quad of a strip, bit 1 of a level
and bit 2 of a burst.

Registers
---------

All registers are 32 bits wide and little endian. Reserved bits read as
zero. Writes honour ``apb_pstrb``. Every access completes with
``apb_pready`` high in its access phase and no wait state.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - fields
     - reset
     - access
   * - 0x000
     - ``FRAMES``
     - ``N``, bits 3:0: frames in the burst, 1 to 9
     - 9
     - read-write; a write of 0 or 10 to 15 is refused
   * - 0x004
     - ``COMMIT``
     - bit 0: write 1 to commit the staging registers
     - 0
     - write; reads as 0
   * - 0x008
     - ``STATUS``
     - bit 0 ``BUSY``: set after a commit, or while the pixel side fetches
       the committed set after ``rst_pix_n``;
       bit 1 ``VALID``: a committed set exists;
       bit 2 ``SATURATED`` (release 1.1): a merged quad of the current
       burst has left with a sample at a rail
     - 0
     - read-only
   * - 0x040 + 4k, k = 0 to 7
     - ``WINDOW[k]``
     - bits 11:0: window coefficient ``W[k]``, 0.12
     - 156, 1264, 2832, 3940, 3940, 2832, 1264, 156
     - read-write
   * - 0x100 + 0x40 l + 0x10 c
     - ``SLOPE[l][c]``
     - bits 15:0, unsigned 8.8, level ``l`` (0 to 7), channel ``c`` (0 to 3)
     - 0
     - read-write
   * - 0x104 + 0x40 l + 0x10 c
     - ``OFFSET[l][c]``
     - bits 15:0, signed
     - 0
     - read-write
   * - 0x108 + 0x40 l + 0x10 c
     - ``SHRINK[l][c]``
     - bits 15:0, the constant ``c``, unsigned 12.4
     - 0
     - read-write

An access to any other address, a read of ``COMMIT`` aside, or a write of
``STATUS`` ends with ``apb_pslverr`` and changes nothing, and a read then
returns 0. The registers above are the staging copy. Nothing reaches the
pixel side before a commit.

Saturation flag
~~~~~~~~~~~~~~~

``STATUS.SATURATED`` is new in release 1.1, the top built by the ECO of
release 1.0's layout. Release 1.0 reads the bit as 0, like every reserved
bit.

The flag reads 1 when a merged quad of the current burst has left the
block with a sample at either rail, 0x7FFF or 0x8000, and 0 otherwise. The
current burst is the one whose first quad (``merged_tuser[2]``) left last.
A quad leaves in the cycle in which ``merged_tvalid`` and ``merged_tready``
are both high, and a quad that waits with ``merged_tready`` low does not
count yet. The first quad of a burst clears the flag and sets it by its own
samples in the same cycle. Between bursts the flag holds the result of the
burst that left last. Read it once the DMA has taken a burst's last quad
and before the next burst's output starts.

The band difference, the collapse and the normalization all saturate to
the rails, and the flag counts a sample at a rail as a clamp. A sample that
lands on a rail exactly also sets it, as a flat area at 32767 in every
frame does.

The flag is one ``clk_pix`` register on the output side, and it
reaches ``STATUS`` through a two-stage synchronizer on ``apb_clk`` beside
the register block. Counted from the ``clk_pix`` edge that takes a quad:

.. list-table::
   :header-rows: 1

   * - stage
     - takes the new value at
   * - flag register
     - the ``clk_pix`` edge that takes the quad
   * - first synchronizer stage
     - the first ``apb_clk`` edge after it
   * - second synchronizer stage
     - the second ``apb_clk`` edge
   * - read data register
     - the edge that ends a read's setup phase, from the third edge on

A read whose setup phase starts at the second ``apb_clk`` edge after the
quad's edge or later returns the new value. It completes at the fourth
edge or later, 12 to 16 ns after the quad has left. When the first stage
samples the flag as it changes, it can resolve one cycle late. A read that
starts 20 ns (five ``apb_clk`` cycles) after a burst's last quad has left
therefore returns that burst's result. Commits and the pixel side's loads
of a set never change the flag.

Commit
~~~~~~

A write of 1 to ``COMMIT`` while ``STATUS.BUSY`` is clear copies every
staging register into the committed set, sets ``VALID`` and ``BUSY``, and
sends the set to the pixel side. ``BUSY`` clears once the pixel side has
taken the set. The set applies from the next first tile of a burst, or at
once when the pixel side holds no settings. A write of 1 to ``COMMIT``
while ``BUSY`` is set is refused with ``apb_pslverr``. The pixel side's
fetch of the committed set after ``rst_pix_n`` sets ``BUSY``, so a commit
during it is refused in the same way. A write of 0 does nothing.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - SRAM read and write of one address in one cycle
     - Never happens by construction. Assertions where the addresses are
       made check it at every macro in every simulation.
   * - a commit and the admission of a burst's first tile
     - If the pixel side has seen the request when the tile is next to be
       admitted, the tile waits until no tile is in flight and then runs
       with the new set. Otherwise the set waits for the next burst. A set
       whose ``COMMIT`` completes at least 8 ``clk_pix`` cycles before the
       burst's first reference quad is taken applies to that burst, and one
       whose ``COMMIT`` completes after the burst's third reference quad has
       been taken applies to the next burst. In between, either can happen.
   * - a commit while ``BUSY``
     - refused with ``apb_pslverr``
   * - a write of ``N`` during a burst
     - changes the staging register only; ``N`` applies with the next
       committed set at a burst's first tile
   * - APB access during ``rst_pix_n``
     - completes normally. The pixel side asks for the committed set only
       once its reset has ended, so a commit during the reset is taken, held
       (``BUSY``) until the pixel side is out of reset, and loaded then.
   * - ``clk_pix`` access (admission, replay) during ``apb_rst_n``
     - unaffected; the pixel side keeps its settings
   * - ``apb_rst_n`` during a settings transfer
     - the committed set has no reset and stays stable, so the pixel side
       takes either the whole set or nothing
   * - ``rst_pix_n`` during a settings transfer
     - the APB side keeps ``BUSY`` and repeats the request; the pixel side
       takes the whole set after its reset. ``BUSY`` clears within 20
       ``apb_clk`` cycles after ``rst_pix_n`` rises, wherever the reset
       meets the transfer
   * - ``rst_pix_n`` while one input stream has taken the next burst's first
       quad and another has not
     - every stream resumes at that burst (*After a reset*)
   * - ``apb_rst_n`` in an access phase
     - an access that completes at the first ``apb_clk`` edge after
       ``apb_rst_n`` falls is taken normally, with its write done or its
       read data returned. No access completes from the next edge until
       ``apb_pready`` rises again
   * - ``merged_tready`` low against admission
     - the output FIFO fills, the drain stops, and admission stops after at
       most five tiles, so at most six tiles, the one in its live pass
       included, finish their live pass after ``merged_tready`` falls and
       stays low; no quad is lost or repeated, and the block resumes where
       it stopped
   * - coarse stream late
     - the next tile that needs the missing columns waits for admission
   * - an input gap in a live pass
     - the live pass holds; replay and everything after it keep their
       fixed schedule
   * - an access in the first cycle after a reset ends
     - ``tready`` or ``apb_pready`` is already high only if the port can
       take the transfer, and the transfer is taken normally.
       ``STATUS.SATURATED`` reads as the two rows on resets below say.
   * - a burst's first quad has a sample at a rail
     - the quad clears the flag and sets it in the same cycle, so
       ``SATURATED`` reads 1 from that quad on
   * - a quad at a rail waits with ``merged_tready`` low
     - the flag changes only in the cycle in which the quad is taken
   * - a read of ``STATUS`` while the flag crosses to ``apb_clk``
     - returns the old or the new value of ``SATURATED``. Read again
       20 ns later for the settled value.
   * - a commit, or the pixel side's load of a set, during a burst
     - neither touches the flag. A set that loads before a clamped
       burst's last quads have left leaves ``SATURATED`` at 1 until the
       next burst's first quad.
   * - ``rst_pix_n`` alone
     - clears the flag within the reset's minimum length of four
       ``clk_pix`` cycles, and ``SATURATED`` follows with the latency of
       a quad. A read in the first ``apb_clk`` cycle after a reset of
       that length can still return the old value. The flag stays 0 until
       the first quad of the burst at which the pixel side resumes.
   * - ``rst_pix_n`` with a quad at the port, held by ``merged_tready``
       low or streaming
     - ``merged_tvalid`` falls at the first reset edge whatever
       ``merged_tready`` does, so no quad is taken from the second reset
       edge on. The quad at the port and every quad loaded after the
       first edge are dropped (release 1.2; in releases 1.0 and 1.1 a sink
       can take a quad at each of the first four reset edges, see
       *Ports*).
   * - ``rst_pix_n`` with a quad at a rail in the output register
     - the quad is not offered, so it does not set the flag (release
       1.2). ``SATURATED`` keeps the value of the quads taken before the
       reset until the reset clears the flag.
   * - ``apb_rst_n`` alone with a quad at the port
     - the quad stays offered and unchanged, and is taken when
       ``merged_tready`` rises
   * - ``apb_rst_n`` alone
     - leaves the flag as it is, but clears the synchronizer with the
       register block. A read that completes within two ``apb_clk``
       cycles of ``apb_pready`` rising returns ``SATURATED`` as 0, and a
       later one returns the flag.

After a reset
-------------

After ``rst_pix_n``, every ``tready`` is low until the pixel side holds a
committed set. Once a committed set exists, every active ``tready`` rises
within 40 ``clk_pix`` cycles after ``rst_pix_n`` rises, except that of a
port whose buffer kept two beats of the burst at which it resumes, which
rises once the other active streams have delivered that burst's first
quad. Each input port keeps the beats that it took before the reset in its
two-entry buffer. The reference and each active alternate then drop beats,
each stream on its own, first those in its buffer and then those at its
port, until a beat with ``tuser[0]`` set. That beat and those after it are
taken normally. So every stream resumes at the first burst whose first
quad it had not yet passed on when the reset came, whether its port took
that quad before or after the reset. Sources that continue through the
reset therefore resume at the same burst, also where one stream had taken
the next burst's first quad while another was still short of it, and
whichever ``clk_pix`` edge each port saw the reset at. The first merged
quad after the reset belongs to that burst, and no quad of the burst that
the reset broke leaves after the first reset edge. The burst runs with the
set that the pixel side fetches after the reset, which is the last one
committed.

The coarse port drops every beat after the reset, first those in its
buffer and then those at its port, until a burst marker
(``coarse_tuser[1]``) that it takes after the reference has resumed, that
is, after the first quad of the burst at which the reference resumes has
reached the head of the reference's buffer. Beats taken before that are
dropped whatever they carry. The port keeps taking beats while it drops
them and never waits for the reference, which may itself wait for the DMA
to finish an earlier burst's coarse data. The coarse stream thus resumes
with the reference. This rests on the order of the coarse data (*Coarse
stream*), and the DMA must also send no coarse data of a burst after the
next burst's first reference quad. Both hold in use, because a burst's
coarse data is the block's own output of its coarser level. Coarse data of
the burst that the reset broke is dropped if it is offered after the
reset, so the DMA can finish that burst, and the reference source can
wait until it has.

Where ``rst_pix_n`` and ``apb_rst_n`` are asserted together, as at
power-up, the input buffers are emptied as well, and each stream is taken
again from the next first quad of a burst at its port. The buffers empty
in every ``clk_pix`` cycle in which both synchronized resets are low, which
holds for any overlap of at least three ``clk_pix`` cycles. Because the
input buffers are emptied, every active source must start its stream at
the same burst's first quad after power-up and after any reset in which
``rst_pix_n`` and ``apb_rst_n`` overlap. A pixel reset asserted before the
second ``apb_clk`` edge after ``apb_rst_n`` rises always counts as such a
reset, and one asserted after ``apb_pready`` has risen again is a pixel
reset alone, which keeps the buffers. Do not assert ``rst_pix_n`` from that
edge until ``apb_pready`` has risen, and where ``apb_rst_n`` is asserted
while ``rst_pix_n`` is low, keep ``rst_pix_n`` low for at least three
``clk_pix`` cycles after it.

After ``apb_rst_n``, registers read their reset values, ``VALID`` is clear,
and the pixel side keeps merging with the set it holds. If ``rst_pix_n``
follows before a new commit, every ``tready`` stays low until the next
commit.

From release 1.1 on, reads during ``rst_pix_n`` complete normally and
return ``STATUS.SATURATED`` as 0 once the cleared flag has crossed. No read
completes during ``apb_rst_n`` after its first ``apb_clk`` edge, and after
it ``SATURATED`` reads 0 for two ``apb_clk`` cycles although the flag keeps
its value (*Where requests meet*). Before release 2.1, no read completes
during ``apb_rst_n`` and ``SATURATED`` reads 0 for three cycles after it.

Releases
--------

.. list-table::
   :header-rows: 1

   * - release
     - change at the ports and registers
   * - 1.0
     - the first release
   * - 1.0.1
     - none; the port paths' hold at the fast corner is mended
   * - 1.1
     - ``STATUS.SATURATED``
   * - 1.2
     - ``merged_tvalid`` falls at the first ``clk_pix`` edge of a pixel
       reset, and a quad that the port did not offer never sets
       ``STATUS.SATURATED``
   * - 2.0
     - none; a new layout with islands of spare cells
   * - 2.1
     - the input streams resume at one burst after a pixel reset whatever
       their buffers hold, ``BUSY`` clears after a pixel reset that meets a
       settings transfer, and ``apb_pready`` changes only at ``apb_clk``
       edges and falls one edge after ``apb_rst_n``
   * - 2.2
     - the coarse stream resumes with the reference after a pixel reset. In
       release 2.1 the coarse port can stop the block after a pixel reset
       in two cases: a reset as a burst's first merged quad leaves, with
       the DMA offering that burst's coarse data after the reset, and a
       first burst with coarse data after the reset that is the fourth,
       eighth, ... burst after the one at which the reference resumed
