MARGARET-MFNR specification
===========================

MARGARET-MFNR merges a burst of up to nine Bayer frames in the Laplacian
domain, one pyramid level at a time. Eight merge tiles (``merge_tile``, one
hardened master placed eight times) each compare one aligned alternate frame
with the reference, 16 x 16 pixels (8 x 8 quads) at a time, and return the
shrunk difference (1 - A)(reference - alternate). The top (``margaret_mfnr``)
sums the active tiles' results, scales the sum by 1/N, subtracts it from the
reference, adds the 2x-upsampled coarser level, and accumulates the windowed
tiles into overlap-added output quads. The clock is ``clk_pix`` at 1.05 GHz
(952 ps). Register access is APB4 on ``apb_clk`` at 250 MHz.

The ports, the stream orders and the register map are specified in the
interface document (*MARGARET-MFNR interface*). The reference model under
``model/`` follows this document bit for bit.

Number formats
--------------

Every value is an integer code. "Round half up" is ``floor(x + 1/2)``, done
as an add of half an LSB followed by an arithmetic shift right. "Saturate"
clamps to the range of the stated width. Signed values are two's complement.

.. list-table::
   :header-rows: 1

   * - value
     - width and format
     - rule
   * - band sample ``s``
     - signed 16, 2 fraction bits
     - channel ``c`` of a quad is bits ``16c+15:16c`` (c = 0 to 3)
   * - difference ``d``
     - signed 17
     - ``ref - alt``
   * - ``D2`` (a channel, a tile)
     - unsigned 38
     - sum of ``d*d`` over the 64 quads
   * - ``L`` (a channel, a tile)
     - signed 22
     - sum of ``ref`` over the 64 quads
   * - mean level ``Lm``
     - signed 16
     - ``L >>> 6``
   * - ``slope``
     - unsigned 16, 8 fraction bits
     - register, per level and channel
   * - ``offset``
     - signed 16
     - register, per level and channel
   * - noise variance ``v``
     - unsigned 16
     - ``clamp(((slope * Lm) >>> 8) + offset, 0, 65535)``
   * - ``c``
     - unsigned 16, 4 fraction bits
     - register, per level and channel
   * - ``cs``
     - unsigned 28
     - ``(c * v) >> 4``
   * - ``T``
     - unsigned 39
     - ``D2 + cs``
   * - ``A``
     - unsigned 0.10
     - ``0`` if ``T = 0``, else ``min(1023, (q + 1) >> 1)`` with ``q = floor(2048 * D2 / T)``
   * - merge output ``m``
     - signed 16
     - ``sat16((d * (1024 - A) + 512) >>> 10)``
   * - tile sum ``S``
     - signed 19
     - sum of ``m`` over the active tiles
   * - ``recip(N)``
     - unsigned 17, 16 fraction bits
     - ``round(65536 / N)``: 65536, 32768, 21845, 16384, 13107, 10923, 9362, 8192, 7282
   * - merged band ``y``
     - signed 16
     - ``sat16(ref - ((S * recip(N) + 32768) >>> 16))``
   * - collapsed ``g``
     - signed 16
     - ``y`` at the coarsest level, else ``sat16(y + coarse)``
   * - window coefficient ``W[k]``
     - unsigned 0.12
     - register, k = 0 to 7
   * - quad weight ``wq``
     - unsigned 1.12
     - ``(wx * wy + 2048) >> 12``
   * - contribution ``cg``
     - signed 18, 4 fraction bits
     - ``(g * wq + 512) >>> 10``
   * - weight contribution ``wc``
     - unsigned 1.11
     - ``(wq + 1) >> 1``
   * - accumulated sum ``acc``
     - signed 18
     - first contribution ``cg``, then ``sat18(acc + cg)``
   * - weight sum ``wsum``
     - unsigned 1.11, 12 bits
     - first contribution ``wc``, then ``min(4095, wsum + wc)``
   * - reciprocal ``rw``
     - unsigned 23
     - ``0`` if ``wsum = 0``, else ``floor(2^22 / wsum)``
   * - output sample
     - signed 16
     - ``sat16((acc * rw + 4096) >>> 13)``

``A`` of exactly 1.0 is not representable in 0.10 and saturates to 1023.
``v`` is clamped at zero because ``L`` is a sum of signed band samples. The
weight sum is 1.11 so that 1.0 (2048) fits in its 12 bits. In the interior
of a strip the four weight contributions of a quad add up to 2048 within a
few LSB, so ``rw`` is close to 2048 and the output equals the collapsed
value within rounding.

Tile traversal and windows
--------------------------

A level is ``W`` quads wide and ``H`` quads high, with ``W`` a multiple of
32 and ``H = 4 * Rt + 4`` for ``Rt`` tile rows (``Rt`` at least 1). It is
cut into vertical strips 32 quads (64 pixels) wide, and each strip is merged
on its own, with no blending across strip boundaries. In a strip, tile
``(r, p)`` covers quad rows ``4r`` to ``4r + 7`` and strip columns ``4p`` to
``4p + 7``, with ``r`` from 0 to ``Rt - 1`` and ``p`` from 0 to 6. Tiles are
processed row by row, left to right, strips left to right, levels coarsest
first. A quad away from the strip's edges lies in four tiles.

The window is separable. For quad ``(j, i)`` of a tile (row ``j``, column
``i``, both 0 to 7), ``wx = W[i]`` and ``wy = W[j]``, except at an edge,
where the outer half of the window is held at full weight (4096):

* ``wx = 4096`` for ``i < 4`` in the strip's first tile column (``p = 0``),
  and for ``i >= 4`` in its last (``p = 6``);
* ``wy = 4096`` for ``j < 4`` in the strip's first tile row (``r = 0``), and
  for ``j >= 4`` in its last (``r = Rt - 1``).

With the raised-cosine coefficients (156, 1264, 2832, 3940, 3940, 2832,
1264, 156), ``W[k] + W[k + 4] = 4096``, so every quad's weights sum to one
at the edges and in the interior alike. A strip needs 7/8 of the tile
positions of a plan that blends across strips.

Tile processing
---------------

Statistics
~~~~~~~~~~

For each channel a tile accumulates ``D2`` and ``L`` over the 64 quads of
its live pass. The accumulators load (not add) on the tile's first quad, so
nothing carries over from one tile to the next. Input gaps simply hold them.

Weights
~~~~~~~

After the live pass's last quad, each channel's weight ``A`` is computed
from ``D2``, ``L`` and the level's ``slope``, ``offset`` and ``c``. The tile
holds ``WEIGHT_UNITS`` weight units (fixed in the tile's RTL). A unit works
on one channel at a time: its two 16 x 16 multiplies (``slope * Lm`` and
``c * v``) overlap one channel with the next, and its divider is iterative
and yields two quotient bits a cycle (six cycles for the 12-bit ``q``). The
four channels are shared out among the units in channel order.

Each channel has two ``A`` registers, one for even tiles and one for odd
tiles. The divider's last stage writes the register of its tile's parity,
and the merge multiplier's first stage selects the register by the
replayed tile's parity. ``A`` is never copied.

Merge
~~~~~

The top replays each tile from its replay buffers after the weights are
ready. For every replayed quad and sample, the tile computes ``m`` as in the
table, and returns the 64-bit result on ``merge_data`` with ``merge_valid``.

Tile schedule
~~~~~~~~~~~~~

Cycle 0 is the cycle in which a tile's last live quad sits in the tile's
input register.

.. list-table::
   :header-rows: 1

   * - event
     - cycle
   * - last live quad in the input register
     - 0
   * - ``A`` of every channel in its register (weight latency)
     - at most 26
   * - first replayed quad in the input register
     - exactly 26
   * - that quad's ``m`` in the output register (merge latency ``Lmerge``)
     - 26 + ``Lmerge``, ``Lmerge`` at most 7

The tile's ``Lmerge`` and weight latency are localparams of its RTL, and
assertions in the tile check them on every tile. Every tile is the same
master, and the top's paths to and from the tiles have equal register
depth, so ``Lmerge`` is the same in all eight.

The 26-cycle gap leaves the next tile's live pass free to start at cycle 1.
Tiles ``k`` and ``k - 2`` share a parity, and tile ``k - 2``'s replay ends
before tile ``k``'s weights are written, so one pair of ``A`` registers per
channel is enough.

Top processing
--------------

Feeders and admission
~~~~~~~~~~~~~~~~~~~~~

Each of the nine input streams has a two-entry skid buffer at the west
edge. The join takes a quad position when the reference and the ``N - 1``
active alternates (``alt0`` to ``alt(N-2)``) are all valid. The unused
alternates' ``tready`` stays low. A tile's live pass starts (the tile is
admitted) only when:

* the pixel side holds settings (see *Settings*);
* at most five earlier tiles have blocks that are not yet read out of the
  accumulators, which covers every entry that the tile will write first;
* at a level other than the coarsest, the coarse line buffer holds the
  coarse columns ``2p`` to ``2p + 3`` (``12`` to ``15`` for ``p = 6``) of
  the tile row.

Once admitted, a live pass takes its 64 quads as the streams deliver them,
and can pause on input gaps. Back-pressure on ``merged_tready`` stops
admission and nothing else.

Replay
~~~~~~

Each stream's live quads are written into its replay buffer (128 entries,
address ``{parity, quad}``). The top reads the buffer back on a fixed
schedule after the tile's last live quad, one quad a cycle, never stalled,
so that the first quad reaches the tiles' input registers 26 cycles after
the last live quad did. The next live pass of the same parity starts at
least 64 cycles after the previous tile's last quad, after that tile's
replay has been read.

Sum, scale and collapse
~~~~~~~~~~~~~~~~~~~~~~~

A registered adder tree sums the eight tiles' ``merge_data``, with tiles
``N - 1`` to 7 entering as zero. The sum is scaled by ``recip(N)`` and
subtracted from the replayed reference, which the top delays to match.
At levels other than the coarsest, the coarse sample of the same channel at
coarse column ``x >> 1`` and coarse row ``y >> 1`` is added (``x`` the
quad's strip column, ``y`` its row in the level).

Window and overlap-add
~~~~~~~~~~~~~~~~~~~~~~

The accumulators hold the strip's current tile row: 8 quad rows of 32
quads. Quad ``(y, x)`` is held in bank ``x[0]`` at address
``{y[2:0], x[4:1]}``. Each bank is two 128 x 64 macros: the first holds
channels 0 to 2 (bits 53:0), the second channel 3 and the weight sum (bits
29:0). A quad's first contribution is written, not added, so no entry is
ever cleared: contribution ``(j, i)`` of tile ``(r, p)`` is the first when
``(r = 0 or j >= 4) and (p = 0 or i >= 4)``.

The read-modify-write follows the replay's order, which alternates between
even and odd quad columns, so each bank is read for it every other cycle.
A quad is never read and written in the same cycle. The same quad is next
touched by the following tile, 57 or more cycles later.

Output
~~~~~~

When tile ``(r, p)`` has been accumulated, its block is complete: strip
columns ``4p`` to ``4p + 3`` (``24`` to ``31`` for ``p = 6``) of quad rows
``4r`` to ``4r + 3`` (``4r`` to ``4r + 7`` in the last tile row). Blocks are
read out in tile order, in raster order within a block, during the banks'
free read cycles, normalized by ``rw`` and queued in a small output FIFO.
The drain reads only when the FIFO has room for every quad that is on its
way. The block order at the port is given in the interface document.

Coarse line buffer
~~~~~~~~~~~~~~~~~~

The 64 x 64 coarse line buffer holds 16 coarse columns of 4 coarse rows:
coarse row ``yc``, column ``xc`` of the strip sits at address
``{yc[1:0], xc[3:0]}``. Tile row ``r`` reads coarse rows ``2r`` to
``2r + 3``. The coarse stream delivers, for each tile row, the two new rows
(``2r + 2`` and ``2r + 3``, or rows 0 to 3 in a strip's first tile row)
column by column. An entry is written only after its previous occupant's
last reader, the tile ``min(6, xc >> 1)`` of the previous tile row, has
collapsed. ``coarse_tready`` is low while the next entry is still in use.

After a pixel reset the coarse port drops every beat, first those in its
buffer and then those at its port, until a burst marker
(``coarse_tuser[1]``) that it takes after the reference has resumed, that
is, after the first quad of the burst at which the reference resumes has
reached the head of the reference's buffer. Each buffer entry records
whether its beat was taken after that point, and the reset clears the
record of the beats kept through it. Beats taken before that point are
dropped whatever they carry. They belong to earlier bursts, because a
burst's first coarse beat is offered only after the burst's first merged
quad has left, and the DMA sends no coarse data of a burst after the next
burst's first reference quad. The port keeps taking beats while it drops
them and does not wait for the reference, which may itself wait for the
DMA to finish an earlier burst's coarse data.

Settings
--------

Software writes the staging registers over APB and then ``COMMIT``. The
commit copies the staging registers into the committed set, held in
``apb_clk`` registers without reset that only a commit writes, sets the
committed-valid flag (cleared by ``apb_rst_n``) and raises a request to the
pixel side. The whole set crosses to ``clk_pix`` in one four-phase
handshake, and the pixel side loads it into its active set in one cycle.

The pixel side takes a request only when it may apply the set:

* when it holds no settings (after power-up or ``rst_pix_n``), at once;
* otherwise when the next tile to be admitted is the first of a burst and
  no tile is in flight. Admission of that tile waits for this.

A set therefore applies from a burst's first tile to its last, ``N``
included, and a tile never mixes two sets. ``STATUS.BUSY`` stays set until
the pixel side has taken the set. A commit while busy is refused with
``apb_pslverr``. A tile is in flight until its block has been read out of
the accumulators, so a reference stream offered at full rate pauses 235
``clk_pix`` cycles where a set loads. The pipeline drain at a burst
boundary costs about 240 cycles a burst, under 4 ppm of a 50-MP burst.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup / hold uncertainty
     - domain
   * - ``clk_pix``
     - 952 ps
     - 29 / 8 ps
     - pixel pipeline, tiles, SRAMs
   * - ``apb_clk``
     - 4.0 ns
     - 120 / 8 ps
     - APB register file
   * - scan clock (mode ``shift``, on every clock port)
     - 10 ns
     - 120 / 8 ps
     - every register

The two functional clocks are asynchronous. The only crossings are the
settings handshake (request, acknowledge and fetch, each through a
two-stage synchronizer), the committed set, which the pixel side loads
only while the synchronized request is held, the saturation flag, and the
synchronized APB reset, which the pixel side samples through two flops to
tell where the two resets meet.

.. list-table::
   :header-rows: 1

   * - reset
     - what it does alone
     - minimum length
   * - ``rst_pix_n``
     - Clears the pixel pipeline, the tiles (through the tile reset pipeline),
       the feeders' control and the output FIFO. The accumulators, the replay
       buffers and the beats in the input buffers are not cleared. The
       pixel side then asks the APB side for the committed set, keeps every
       ``tready`` low until it holds it, and afterwards drops beats on the
       reference and each active alternate, those in its input buffer
       first, until that stream's next first quad of a burst. The coarse
       port drops beats until a burst marker taken after the reference has
       resumed (see *Coarse line buffer*). Where it meets ``apb_rst_n``, as
       at power-up, the input buffers are emptied too.
     - 4 ``clk_pix`` cycles
   * - ``apb_rst_n``
     - Clears the staging registers to their reset values, the
       committed-valid flag and the APB side of the handshake. The
       committed set and the pixel side keep their values, and merging goes
       on with the current settings until the next commit.
     - 4 ``apb_clk`` cycles
   * - tile ``rst_n``
     - Synchronous. Driven from the last register of the top's reset
       pipeline, at equal depth to every tile. Opens the tile's clock gates
       so that every statistic register is cleared.
     - follows ``rst_pix_n``

Both external resets assert asynchronously and are released through a
two-stage synchronizer. Every other register takes its reset synchronously,
from a copy of the synchronized reset in a three-stage pipeline that gives
each unit its own register. Each ``tready`` is gated by a register of the
synchronized reset beside its port, so it falls at the first ``clk_pix``
edge after ``rst_pix_n`` is asserted, before the logic behind the port
enters reset, and it rises only after that logic has left reset. A stream
source therefore never sees a ready that changes between clock edges.
``apb_pready`` is gated the same way by a register of the APB domain's
synchronized reset, which also resets the register block, so the block
enters reset one ``apb_clk`` edge after the port has closed. An APB access
never waits on ``clk_pix``.

After ``rst_pix_n`` alone the pixel side holds no settings. If the
committed-valid flag is clear (after ``apb_rst_n`` or power-up), no set is
sent and every ``tready`` stays low until the next commit, so a burst is
never merged with cleared settings.

Modes are ``func`` and ``shift``. In ``shift`` every clock port carries the
100 MHz scan clock. Every register except the reset synchronizers' two
stages is a scan flop, and every clock gate is a kit ICG behind the
``clock_gate`` wrapper with its test enable on ``scan_en``. ``test_mode``
bypasses the reset synchronizers. SRAM writes are blocked while ``scan_en``
is high. The tile has 8 scan chains and the top 16, each top chain passing
through four tile chains. In a top chain the ``clk_pix`` flops come first
and the ``apb_clk`` flops last, and a lockup latch (``DLLx1``, open while
its clock is low) follows the last flop of each clock, so that a chain
crosses between the two clock trees only through a latch and shift hold does
not depend on their skew.

Memories
--------

All fourteen memories are ``fakeregfile`` macros of the ASAP7 platform: two
clocks, one read and one write port, a 64-bit write mask, synchronous read.
The project's own simulation models follow the LEF's pins, because the
kit's Verilog model has other ports. Only a typical Liberty view exists, so
the 10% derate applies and every figure that rests on it is an estimate.
The kit's ``fakeregfile_128x64`` abstract starts its M4 supply bars 24 nm
from the signal pins, closer than M4 allows beside a bar that wide, so no
wire can land on a pin cleanly. The layout uses a copy written at build time
in which the bars start 96 nm from the pin edge, as they do in the kit's
``fakeregfile_64x64`` abstract. Nothing else in the abstract changes.

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - wrapper
     - use
   * - ``u_replay_ref``, ``u_replay_alt0`` to ``u_replay_alt7``
     - ``fakeregfile_128x64``
     - ``sram_1r1w_128x64``
     - replay of each stream, two tiles each
   * - ``u_ola_acc0`` to ``u_ola_acc3``
     - ``fakeregfile_128x64``
     - ``sram_1r1w_128x64``
     - overlap-add, bank 0 (``acc0``, ``acc1``) and bank 1 (``acc2``, ``acc3``)
   * - ``u_coarse_line``
     - ``fakeregfile_64x64``
     - ``sram_1r1w_64x64``
     - coarser level, 16 x 4 coarse quads

A read and a write of the same address in one cycle never happen by
construction. Assertions where the addresses are made (the scheduler for
the replay memories, the overlap-add for the accumulators, the coarse
writer for the line buffer) check it in every simulation.

Throughput
----------

The requirement is 66.8 M quad positions, plus 10% for bubbles, in the
70 ms between shots. At one quad position a cycle and 1.05 GHz, 910 quads
per 1,000 cycles take 73.4 M cycles, 69.9 ms. The workload run prints
``FIGURE quads_per_kcycle N``, the reference quads taken per 1,000
``clk_pix`` cycles from the first to the last, and must reach 910.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - item
     - tile
     - top
   * - insertion delay, SS
     - 350 ps from the tile's clock pin
     - 595 ps from ``clk_pix`` to every register, so 245 ps to the tile pins
   * - skew
     - 80 ps
     - 100 ps across the hierarchy, flat
   * - static IR drop
     - 1.0% a rail
     - 2.0% a rail
   * - SLVT share
     - at most 25% of cells
     - at most 25% of cells
   * - SRAM power for the drop analysis
     - none
     - 3 mW a 128x64, 2 mW for the 64x64

Insertion delay and skew are read without the 5% derates of the
constraints, at the late arrival of the clock's rising edge at each
register and register-file clock pin. The derates are a margin for the
setup and hold checks between pairs of registers. On a latency they would
add 5% to the latest pin and about 60 ps of spread that no tree has, and
the budgets above are nominal figures of the tree itself. The early arrival
is not used, because it takes the low end of each pin's capacitance range in
the kit's Liberty. The flat timing of the hierarchy and the top layout's
reports read the tree this way at SS.

The two levels' drops add, so the 3% static drop is shared as 1.0% inside
a tile and 2.0% in the top's grid. The top's drop analysis applies each
tile's power, taken from the tile's own sign-off run on the workload, at
that tile's instance, and the analysis fails if that figure is missing. The
eight tiles hold most of the block's cells, so the top's figure means
nothing without them.

The tile's SDC starts from 0.65 of the period (619 ps) of outside delay on
its inputs and outputs. Every tile port is registered just inside its pin,
so the top's side of each path is one register-to-pin hop.

Stage rule
~~~~~~~~~~

After routing, every register-to-register stage of the merge path and the
weight path takes at least 55% of the period at the slow corner (524 ps)
and at most what closes with the uncertainty and derate (about 810 ps).
Cuts are placed by delay, not by operator. Aim at 620 to 760 ps a stage at
placement.

Broadcast fanout
~~~~~~~~~~~~~~~~

No register on the reference, valid or weight broadcasts drives more than
24 loads. Valid drives clock-gate enables, not register enables. Where a
broadcast needs more loads, the RTL holds explicit clones.

Size
----

.. list-table::
   :header-rows: 1

   * - level
     - cells at synthesis
     - registers
     - planned before synthesis
   * - tile, four weight units
     - 22,630
     - 3,385
     - 28,000
   * - top, own cells
     - 45,567
     - 14,285
     - 16,000

``WEIGHT_UNITS`` is 4. Two to four units meet the 26-cycle weight latency
(17, 17 and 11 cycles) and one does not (29), and four comes nearest the
planned tile size. No count reaches 28,000 cells, so the tile's estimate
is corrected to about 23,000. The top's own cells are mostly registers: the
three copies of the 1,636-bit settings, the feeders and broadcast hops, and
the back end's pipelines. Its estimate is corrected to about 46,000, within
the 48,000 that its size check allows.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - item
     - plan
   * - tile
     - core 64.368 x 90.180 um from the synthesized area at 58% with 10%
       for the scan swap, 1.4:1 tall, M1 to M5
   * - tile array
     - 4 columns x 2 rows, 4 um channels between columns, a 10 um spine
       between the rows
   * - top
     - about 440 x 220 um, 2:1 wide, signals to M7, power on M8 and M9
   * - west band
     - about 80 um: feeders along the west edge, the nine replay SRAMs in two
       columns, the replay read and broadcast registers at the spine's west end
   * - east band
     - about 76 um: adder tree, scale, collapse, window and overlap-add, the
       five other SRAMs in one column, APB at its north end, output stage at
       the east edge

The north row of tiles is placed R0 and the south row MX, so every tile's
pins face the spine. The spine holds only repeaters and the broadcast and
reset registers. The column channels carry a placement blockage and are
routed only. Top nets cross the tiles on M6 and M7. The coarse stream
enters the south edge under the east band, next to ``u_coarse_line``. SRAM
pin edges face the logic that they serve.

The spine's registers leave room for few other cells, and the 10 um spine
alone cannot carry its wires. Two rules keep it clear:

* Each tile keeps its own wires off M5 within 15 um of its spine edge, its
  supply straps aside, and its abstract leaves that band open on M5. The top
  uses the band to bring wires from the spine up to M6 and M7 over the tiles.
* A top net that spans more than 50 um with at most eight loads gets one
  ``BUFx12f`` at its driver, and a ``BUFx6f`` repeater for the loads beyond
  160 um, at most 150 um on towards them, in the spine region nearest to
  it; no other buffer comes until global routing. Repeaters every 60 um
  would fill the spine's rows and force the router into long detours, and
  one buffer alone left 300 to 400 um nets with up to 1 ns of slew.

The supply mesh is M8 and M9 alone, which carry no signal: straps of 1.6 um
with 1 um between VDD and VSS, every 5.2 um. M5 straps join it through
stacks of seven rows of cuts, since a stack's M6 piece may span no more than
640 nm across the layer. The drop analysis feeds it at modelled bumps every
40 um along rows 50 um apart, each over a 16 um pad.

The clock enters at the middle of the north edge, runs down the centre
column channel to the middle of the spine, and a balanced tree in the spine
feeds the eight tile clock pins at the middle of each tile's spine edge.
The bands branch from the spine's ends.

After the clock tree, registers stay where they stand through every repair
and legalizing, and a cell that repair adds or moves over the tile array
goes back into the spine at the same x; legalizing then moves a cell at
most 4 um across the spine and 80 um along it. Left free, repair and
legalizing put spine registers and buffers in the rows north and south of
the array, 100 um from their nets.

Release 1.1 patch
-----------------

Release 1.1 adds ``STATUS.SATURATED`` as a functional ECO on release 1.0's
routed top, after its timing ECO and before fill. The tile and every start
cell keep their places. The flag is taken at the output port, from the
quads that the handshake takes, so that it follows the bursts as the DMA
sees them and needs only compares on the output FIFO's registers.

.. list-table::
   :header-rows: 1

   * - registers
     - clock
     - place
   * - ``u_saturation.saturated_q``
     - ungated ``clk_pix`` leaf of the east band
     - east band beside the output stage, x 410.7 um, y 145.5 um, with its
       rail compares at x 421 to 435 um, y 98 to 132 um, next to the
       output FIFO's data registers
   * - ``u_sync_saturated.first_stage``, ``u_sync_saturated.sync_out``
     - ungated ``apb_clk`` leaf of the register block
     - beside the settings handshake's synchronizers at the register
       block's south end, x 371 to 373 um, y 159 um

The flag reaches the synchronizer through one pixel period at most, as
every crossing from ``clk_pix`` to ``apb_clk`` does in the constraints, over
about 50 um. The read data bit of ``STATUS`` gets its new cone in the
register block. Scan chain 2 takes the flag in its ``clk_pix`` part and the
two synchronizer stages at the end of its ``apb_clk`` part, ahead of the
chain's lockup latch, with an inverter after the flag to keep the chain's
polarity: 975 top flops in place of 972. The place figures are those of
the patched layout in ``runs/r16_saturated_eco.rst``.

Release 1.2 patch
-----------------

Release 1.2 gates ``merged_tvalid`` at the port as a functional ECO on
release 1.1's routed top, after its patch and before fill. An AXI4-Stream
source must hold TVALID low while its reset is asserted (*AMBA AXI4-Stream
Protocol Specification*, section Reset), and the output register follows
the pixel reset only at the fourth edge. The gate is a NOR of the output
register's inverted valid and the inverted output of
``u_backend.u_coarse.port_reset_q``, the coarse port's register of the
synchronized reset, which already stands on the east band and falls at the
first edge as every ``tready`` does. The reset synchronizer itself stands
at the spine's west end, about 340 um away, so it is not tapped. The output
FIFO and the drain keep the ungated handshake, which the reset clears at
the fourth edge. The saturation flag's quad-taken term reads the gated
valid, so its cone is copied again from the patched synthesis.

.. list-table::
   :header-rows: 1

   * - cell
     - place
   * - the gate (``valid_10189_``, ``NOR2x1``)
     - east band, x 412.3 um, y 91.3 um, between ``port_reset_q`` at
       x 390.7 um, y 71.8 um and the port's hold cell and pin buffer at
       x 435.7 um, y 89.6 um
   * - the flag's new compare and hold gates (14)
     - east band, x 410 to 434 um, y 100 to 128 um, with the output FIFO's
       data registers
   * - two reset buffers of the flag (``BUFx16f``, ``BUFx4``)
     - x 393 to 395 um, y 114 to 115 um

The gate drives the port through the chain that release 1.0.1's timing
ECO left at the pin, a hold delay cell and the pin buffer, so the port's
hold delay stays. The new wire from ``port_reset_q`` is about 40 um long
and needs no repeater (133 ps slew at SS against 320 ps). No register is
added, so the scan chains are release 1.1's. The place figures are those
of the patched layout in ``runs/r17_valid_reset_eco.rst``.

Release 1.3 power recovery
--------------------------

Release 1.3 recovers power in the top's own cells as an ECO on release
1.2's routed top, after its patch and before fill, in three stages, each
judged on its routed database before the next. The RTL, netlist, bench and
workload stay release 1.2's, so the activity that prices the cells is the
one release 1.2 was signed off with.

.. list-table::
   :header-rows: 1

   * - stage
     - what it may change
     - what it holds
   * - 1, downsizing
     - the size of a combinational cell or buffer on a path that keeps 40
       ps of setup slack on the stage's extraction
     - the registers, clock network, macros, hold and port hold cells, and
       the cells between the input ports and their registers
   * - 2, buffer removal
     - the repair buffers (``load_slew``, ``rebuffer``, ``fanout``,
       ``max_length``) with 80 ps of slack at their output, whose merged net
       keeps at most 24 loads within 60 um; one put back where a margin or
       limit needs it
     - the floorplan's repeaters, port buffers, the cells between the
       registers and the output ports, and all that stage 1 holds
   * - 3, leaf buffers
     - one size smaller for a ``clk_pix`` leaf buffer whose registers stay
       under 580 ps at SS and keep 40 ps of setup and 10 ps of hold, in
       function and in shift
     - the trunk, the gated branches and the macros' and tiles' clock
       buffers; no gate is added to the tree

The port check against the ISP's tree runs after each stage. Clock gates,
which alone reach the registers' clock pins, need RTL gates and a tree built
around them, so they wait for a new layout of the top
(``runs/r19_power_breakdown.rst``, ``runs/r20_power_recovery.rst``).

Release 2.0 spare cells
-----------------------

Release 2.0 is the next base of the top: release 1.2's logic laid out again
through every stage of the top's flow, with islands of spare cells, so that
a later functional fix can be made in the metal layers alone. Its source is
release 1.0's RTL with the patches of releases 1.1 and 1.2 applied to a copy
in ``build/``, through the top's own synthesis. The constraints, bench,
cases, workload and design file are release 1.2's. The tile, its layout and
its views stay as released and hold no spares, because a fix in the tile's
datapath changes all eight instances and re-closes the tile's 16.9 ps, which
is a re-spin of the tile and not a metal change of the top.

An island is a fixed group of regular-threshold cells whose inputs are tied
low by tie cells of the island, at most 12 inputs a tie:

.. list-table::
   :header-rows: 1

   * - kind
     - cells
   * - ``INVx2``, ``BUFx2``, ``BUFx4f``
     - 3, 1, 1
   * - ``HB1xp67`` (hold)
     - 2
   * - ``NAND2xp5``, ``NOR2xp33``
     - 2, 2
   * - ``NAND3xp33``, ``NOR3xp33``
     - 1, 1
   * - ``AOI21xp5``, ``OAI21xp5``
     - 2, 2
   * - ``AOI22xp5``, ``OAI22xp5``, ``AO22x1``
     - 1, 1, 1
   * - ``XOR2xp5``, ``XNOR2xp5``
     - 1, 1
   * - ``SDFHx1``
     - 2
   * - ``TIELOx1``
     - 5

That is 24 logic cells with 55 inputs and 29 cells an island, in three rows
about 3.8 um wide. The flip-flops' D, SI and SE are tied low, and their clock
pins join ``clk_pix`` before the tree is built, so the tree gives each a
leaf and every register of the top is clocked and timed.

The islands stand on a grid over each standard-cell region outside the
column channels, with a pitch of 10 um over the east band, where both
functional fixes so far lay, and 20 um over the west band, the spine and the
strips north and south of the tile array. The grid points are spread evenly
over each region, at most a pitch apart. The floorplan places the islands
after the macros, the tiles, the taps and the pins, at the nearest free
legal place within half a pitch of each point, or drops the point. Each cell
is named ``spare_<region>_<row>_<column>_<kind>``, fixed and kept from
repair and buffer removal, the flip-flops from the tree's end on, since the
tree builder stops on a ``dont_touch`` sink. The floorplan writes the list
of spare cells, which the scan swap, the chain stitching, the floorplan
check and the spare-cell check read. The column channels hold only the
planned repeaters, and a spare in the spine counts as a planned cell there.

The flow then runs every stage of release 1.0.1, its output hold stage
included, and release 1.3's three power recovery stages before fill.
Every target of release 1.2 holds on release 2.0, with release 1.2's ports,
pins, pin order and outline. The top's own power is at most 45.1 mW, release
1.2's 44.620 mW and 0.5 mW for the spare flip-flops' clock.

RTL freeze
----------

The RTL is frozen from commit a81614a on. A later RTL change needs a reason
from a report, a review or a failing test, and its commit names that
reason. Coverage of lines and branches at both levels (90% each) is checked
in ``make check`` from the freeze on. The outlines at the freeze, from the
routed layouts, which the whole sign-off run at commit 6652893 gives again:

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - die area (um2)
     - core (um)
     - core area (um2)
   * - ``merge_tile``
     - 67.392 x 92.880
     - 6,259.4
     - 64.800 x 90.720
     - 5,878.7
   * - ``margaret_mfnr``
     - 437.616 x 219.240
     - 95,943
     - 435.024 x 217.080
     - 94,435
