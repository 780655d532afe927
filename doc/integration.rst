MARGARET-MFNR integration
=========================

MARGARET-MFNR is one hard block, ``margaret_mfnr``, 437.616 x 219.240 um on
ASAP7. It holds eight instances of one hardened tile, ``merge_tile``, in a
4 x 2 array, and fourteen register-file macros in the bands west and east of
the array. You connect it to the alignment engine on the west edge, to
demosaic on the east edge, to the coarse-level DMA on the south edge, and to
the APB fabric, clocks, resets and scan on the north edge. The ports, stream
orders and register map are in the interface document (*MARGARET-MFNR
interface*), and the floorplan and clocking in the specification
(*MARGARET-MFNR specification*).

Every measured figure here names its run. Run F is the whole ``make
signoff`` of both levels at commit 28c4a04, recorded in *Top closure:
repeater channels, the noise distribution and the tree's targets*, and the
tile run is the tile's own whole sign-off run in it. Figures marked
"layout" come from the layout flow's own reports on run F's layout, and
"flat timing" from the project's flat timing of the routed hierarchy in the
same run. Sign-off timing is on extracted wires at each corner with 5%
derates. The register files have a typical Liberty view only, so every path
through them is derated by 10% and is an estimate.

Clocks
------

``clk_pix`` runs at 952 ps and ``apb_clk`` at 4.0 ns. The two are
asynchronous. In scan shift both ports carry one 10 ns scan clock (see
Scan).

The block's tree is planned at 595 ps at SS from the ``clk_pix`` pin to
every register, the tiles' registers included. Balance the ISP tree to that
figure, so that the pin sees each edge 595 ps before the registers on your
side of the streams do. Skew inside the block is budgeted at 100 ps across
the hierarchy, flat, and at 80 ps within a tile (*MARGARET-MFNR
specification*, section Timing budgets). The constraints drive every input,
the clock ports included, from ``BUFx4_ASAP7_75t_R``, so drive each clock
port at least that strongly.

.. list-table::
   :header-rows: 1

   * - insertion delay
     - SS (ps)
     - FF (ps)
     - run
   * - ``clk_pix`` to the top's registers
     - 505.7 to 554.6, mean 528.9
     - 273.0 to 304.3, mean 286.0
     - layout
   * - ``clk_pix`` to the tiles' clock pins
     - 340.9 to 342.8
     - 187.8 to 189.5
     - layout
   * - inside each tile, at its registers
     - 207.7 to 244.4
     - 111.9 to 130.7
     - flat timing of the tile
   * - ``clk_pix`` to the register files
     - 510.5 to 565.5
     - 276.6 to 305.3
     - layout
   * - ``apb_clk`` to its registers
     - 519.3 to 543.9, mean 533.1
     - 258.6 to 284.4, mean 273.1
     - layout
   * - every register of the hierarchy and both clock pins of each register
       file
     - 505.7 to 579.1
     - 284.7 to 323.9
     - flat timing

Insertion delay and skew are read without the derates, at the late arrival
of the rising edge (*MARGARET-MFNR specification*, section Timing budgets).
The flat timing puts the hierarchy's skew at 73.4 ps at SS, against
the plan's 100 ps. The block's tree aims its latest pins 15 ps inside
595 ps, because routing adds up to 12 ps after the tree is built, so the
registers see the clock 44.9 ps before a tree balanced to 595 ps expects
on the mean (550.1 ps), and up to 89.3 ps before. The plan sets no
insertion target for ``apb_clk``; its tree is padded to the same latest pin
as the pixel registers', for scan shift.

The constraints count each port's outside delay from the block's own mean
clock arrival (see Ports and pins). The port timing run times every port
path against a tree balanced to 595 ps instead. Your registers are clocked
at that tree's latency, without derate, and the block's registers at their
extracted arrivals. The outside delays, the minimum delays of 0, the
uncertainty, drivers, loads and derates are those of ``func``. At FF your
tree is taken at 334.0 ps, which is 595 ps scaled by the block's own mean
insertion at FF and SS (308.8 and 550.1 ps), assuming that a tree of the
same kit's buffers and wires speeds up as the block's does. ``apb_clk`` is
taken at the same latency as ``clk_pix``. The table is ``make check-ports``
on the layout of release 1.0.1 (*Port paths against a tree balanced to
595 ps*).

.. list-table::
   :header-rows: 1

   * - edge
     - direction
     - corner
     - worst setup (ps)
     - worst hold (ps)
   * - west
     - input
     - SS
     - 18.9
     - 176.3
   * - west
     - output
     - SS
     - 308.3
     - 49.1
   * - east
     - input
     - SS
     - 22.1
     - 167.3
   * - east
     - output
     - SS
     - 303.5
     - 34.9
   * - south
     - input
     - SS
     - 17.8
     - 148.2
   * - south
     - output
     - SS
     - 227.3
     - 52.9
   * - north, APB
     - input
     - SS
     - 934.5
     - 133.0
   * - north, APB
     - output
     - SS
     - 1,584.3
     - 91.1
   * - north, scan
     - input
     - SS
     - 139.4
     - 225.9
   * - north, scan
     - output
     - SS
     - 308.4
     - 108.9
   * - west
     - input
     - FF
     - 263.3
     - 88.7
   * - west
     - output
     - FF
     - 438.4
     - 9.8
   * - east
     - input
     - FF
     - 239.4
     - 87.4
   * - east
     - output
     - FF
     - 408.2
     - 7.1
   * - south
     - input
     - FF
     - 242.2
     - 81.5
   * - south
     - output
     - FF
     - 336.5
     - 17.2
   * - north, APB
     - input
     - FF
     - 1,384.4
     - 88.5
   * - north, APB
     - output
     - FF
     - 1,765.1
     - 8.4
   * - north, scan
     - input
     - FF
     - 407.3
     - 104.9
   * - north, scan
     - output
     - FF
     - 511.3
     - 49.2

On release 1.0's layout three outputs missed hold at FF against this tree,
by up to 20.7 ps (``apb_prdata[25]``, ``alt2_tready`` and
``merged_tdata[42]``), since their registers are clocked early in the
block's tree and the paths to the pins are short. Release 1.0.1 puts a
delay cell ahead of the output buffer of each output whose hold at FF
against the tree was under 8 ps, 112 cells in all, and every port path now
meets setup and hold at both corners.

A later outside clock takes its delay one for one from the input setup and
output hold slacks and adds it to the other two. The port paths are
therefore all met for an outside latency from 462.0 to 612.8 ps at SS and
from 252.5 to 341.2 ps at FF. Note that the run gives your tree no on-chip
variation. With the block's 5% derate your tree would launch inputs and
capture outputs about 30 ps later at SS, more than the worst input setup
(17.8 ps) there.

Ports and pins
--------------

Every port is registered just inside its pin. The constraints give each
edge an outside delay, the time that your side may take, counted from the
clock's mean arrival at the block's registers. The same delay applies to
the inputs and the outputs of an edge, and every minimum delay is 0. Inputs
are driven from ``BUFx4_ASAP7_75t_R`` and outputs drive 4 fF. The registers
on port paths see the clock within 22.3 ps of the mean (run F).

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - clock
     - outside delay, ``func`` (ps)
   * - west
     - ``ref_*``, ``alt0_*`` to ``alt7_*``
     - ``clk_pix``
     - 380
   * - east
     - ``merged_*``
     - ``clk_pix``
     - 430
   * - south
     - ``coarse_*``
     - ``clk_pix``
     - 475
   * - north
     - ``apb_p*``
     - ``apb_clk``
     - 2,000
   * - north
     - ``scan_en``, ``scan_in``, ``scan_out`` (idle in use)
     - ``clk_pix``
     - 190
   * - north
     - ``rst_pix_n``, ``apb_rst_n``
     - none
     - no port delay (see Resets)

In ``shift`` every port but the two resets has an outside delay of
5,000 ps, half the scan period.

The pins stand as follows in the layout. Positions are from the die's
south-west corner, and each group is spread evenly over the tracks of its
span.

.. list-table::
   :header-rows: 1

   * - pins
     - count
     - edge
     - layer
     - span (um)
   * - ``ref_*`` (north end), ``alt0_*`` to ``alt7_*`` (south end)
     - 675
     - west
     - M4
     - y 4.0 to 215.2, about 23 a stream
   * - ``merged_*``
     - 70
     - east
     - M4
     - y 89.6 to 129.6
   * - ``coarse_*``
     - 69
     - south
     - M5
     - x 365.6 to 433.6
   * - ``clk_pix``
     - 1
     - north
     - M5
     - x 218.8
   * - ``rst_pix_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 35
     - north
     - M5
     - x 178.8 to 216.8
   * - ``apb_clk``, ``apb_rst_n``, ``apb_p*``
     - 90
     - north
     - M5
     - x 365.6 to 433.6

Resets
------

Both resets are active low. Each asserts asynchronously and is released
through a two-stage synchronizer in its own clock domain. Every other
register takes its reset synchronously from a pipeline behind the
synchronizer, so keep the clock running while a reset is held, and hold
each reset for at least four cycles of its own clock.

At power-up:

1. Assert ``rst_pix_n`` and ``apb_rst_n`` with both clocks running.
2. Release them in either order.
3. Write and commit the settings (see Settings). A commit made while
   ``rst_pix_n`` is still low is held, with ``STATUS.BUSY`` set, and loaded
   once the pixel side leaves reset.
4. Every ``tready`` stays low until the pixel side holds the committed set.
   Each active stream is then taken from its next first quad of a burst.
   Because the input buffers are emptied, every active source must start
   its stream at the same burst's first quad.

Later, either can be asserted alone, or both together:

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_pix_n`` alone
     - Every ``tready`` and ``merged_tvalid`` fall at the first ``clk_pix``
       edge after assertion. A merged quad that was waiting at the port is
       dropped. After release the block asks for the committed set and
       takes the reference and each active alternate again from its next
       ``tuser[0]``, dropping the beats before it. Beats that a port took
       before the reset stay in its buffer and count as taken, so sources
       that continue through the reset resume at one burst. The coarse port
       drops every beat until a burst marker (``coarse_tuser[1]``) that it
       takes after the reference has resumed, so the coarse stream resumes
       with the reference. Coarse data of the burst that the reset broke is
       dropped if the DMA offers it after the reset, so the DMA can finish
       that burst, and the reference source can wait until it has.
       Accumulators and replay buffers are not cleared.
   * - ``apb_rst_n`` alone
     - ``apb_pready`` falls at the first ``apb_clk`` edge after assertion,
       and an access that completes at that edge is taken normally. The
       registers read their reset values and ``STATUS.VALID`` clears.
       Merging goes on with the settings that the pixel side holds, and a
       merged quad at the port stays offered.
   * - both together
     - As at power-up, and the input buffers are emptied as well, so each
       stream is taken again from the next first quad of a burst at its
       port. Because the input buffers are emptied, every active source
       must start its stream at the same burst's first quad after any reset
       in which ``rst_pix_n`` and ``apb_rst_n`` overlap. A pixel reset
       asserted before the second ``apb_clk`` edge after ``apb_rst_n``
       rises always counts as such a reset, and one asserted after
       ``apb_pready`` has risen again is a pixel reset alone. Do not assert
       ``rst_pix_n`` from that edge until ``apb_pready`` has risen, and
       where ``apb_rst_n`` is asserted while ``rst_pix_n`` is low, keep
       ``rst_pix_n`` low for at least three ``clk_pix`` cycles after it
       (*MARGARET-MFNR interface*, section After a reset).

After ``apb_rst_n`` you must write and commit a new set before the next
``rst_pix_n``. Otherwise every ``tready`` stays low after that pixel reset
until the next commit.

Neither reset has a port delay. Each is bounded to one period of its own
clock from the pin (952 ps and 4.0 ns) and has no hold check, because its
release is synchronized. In ``shift`` both are bounded to the 10 ns scan
period, ``test_mode`` routes them around their synchronizers, and you must
hold them steady while the chains shift.

Settings
--------

Software writes the staging registers over APB and then ``COMMIT``. Every
APB access completes with no wait state and never waits on ``clk_pix``.

1. Write ``FRAMES``, ``WINDOW[0..7]`` and the noise registers of every level
   that the burst uses.
2. Poll ``STATUS.BUSY`` until it is clear, then write 1 to ``COMMIT``.
3. Start the burst. The set applies from the burst's first tile.
4. Write the next burst's set and commit it while the current burst runs.
   It waits, with ``BUSY`` set, until the next burst's first tile.

The commit copies the staging registers into the committed set and sends it
to the pixel side in one four-phase handshake through two-stage
synchronizers. The pixel side loads the whole set in one cycle, at once if
it holds no settings, otherwise when the next tile to be admitted is a
burst's first and no tile is in flight. ``BUSY`` clears when the set has
been taken. That drain at a burst boundary costs about 240 cycles a burst
(*MARGARET-MFNR specification*, section Settings). A set whose commit
completes close to a burst's first reference quad can apply to that burst
or to the next (*MARGARET-MFNR interface*, section Where requests meet). A
commit while ``BUSY`` is set is refused with ``apb_pslverr``.

Stream sources and output
-------------------------

* The alignment engine sends the reference and the ``N - 1`` active
  alternates with the same quad positions. Unused alternates see ``tready``
  low and are never read.
* Every burst starts with ``tuser[0]`` set on its first quad, on every
  active stream. The block uses this marker to resume after a pixel reset,
  so it must be present even when nothing was reset.
* The coarse DMA reads back the block's own output of the coarser level and
  sends it in the coarse order of the interface document. It must send no
  coarse data of a burst after the next burst's first reference quad.
* Merged quads leave in blocks, one block after each tile. Demosaic or the
  write DMA places each block from its position, which follows from the
  tile order and the flags on ``merged_tuser`` and ``merged_tlast``.
  Back-pressure on ``merged_tready`` stalls tile admission after at most
  five tiles and loses nothing.

Scan
----

The block has 16 scan chains, from ``scan_in[15:0]`` to ``scan_out[15:0]``.
Hold ``scan_en`` and ``test_mode`` low in use. Two modes are constrained and
signed off:

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``clk_pix`` 952 ps, ``apb_clk`` 4.0 ns
   * - ``shift``
     - 1
     - 1
     - one 10 ns scan clock on both clock ports

With ``scan_en`` high every scan flop takes its scan input, every clock gate
is open and the register files ignore writes. With ``test_mode`` high both
resets bypass their synchronizers, whose two stages are the only registers
outside the chains. No capture mode is timed.

Chain ``2t + h`` starts at ``scan_in[2t + h]``, passes the top's own flops of
one strip of the die, then chains ``4h`` to ``4h + 3`` of tile ``u_tile<t>``,
and ends at ``scan_out[2t + h]``. In the top's part the ``clk_pix`` flops come
first and the ``apb_clk`` flops last. Wherever the clock changes, from the
``clk_pix`` flops to the ``apb_clk`` flops and from those to the tile, a
lockup latch (``DLLx1``, open while its clock is low) follows the last flop
of the old clock. A chain therefore passes between the two clock trees only
through a latch, and shift hold does not rest on their skew. Chains 0, 1, 8
and 9 run through the west strips, which hold no ``apb_clk`` flop, and have
no latch. The other twelve have two each, 24 in all. The tile chains hold 423 flops each, except chain 7 of every tile
with 424.

.. list-table::
   :header-rows: 1

   * - chain
     - tile chains
     - ``clk_pix`` flops
     - ``apb_clk`` flops
     - latches
     - length (flops)
   * - 0
     - ``u_tile0``, 0 to 3
     - 972
     - 0
     - 0
     - 2,664
   * - 1
     - ``u_tile0``, 4 to 7
     - 973
     - 0
     - 0
     - 2,666
   * - 2
     - ``u_tile1``, 0 to 3
     - 828
     - 144
     - 2
     - 2,664
   * - 3
     - ``u_tile1``, 4 to 7
     - 798
     - 175
     - 2
     - 2,666
   * - 4
     - ``u_tile2``, 0 to 3
     - 659
     - 313
     - 2
     - 2,664
   * - 5
     - ``u_tile2``, 4 to 7
     - 696
     - 277
     - 2
     - 2,666
   * - 6
     - ``u_tile3``, 0 to 3
     - 691
     - 281
     - 2
     - 2,664
   * - 7
     - ``u_tile3``, 4 to 7
     - 615
     - 358
     - 2
     - 2,666
   * - 8
     - ``u_tile4``, 0 to 3
     - 973
     - 0
     - 0
     - 2,665
   * - 9
     - ``u_tile4``, 4 to 7
     - 973
     - 0
     - 0
     - 2,666
   * - 10
     - ``u_tile5``, 0 to 3
     - 683
     - 290
     - 2
     - 2,665
   * - 11
     - ``u_tile5``, 4 to 7
     - 702
     - 271
     - 2
     - 2,666
   * - 12
     - ``u_tile6``, 0 to 3
     - 715
     - 258
     - 2
     - 2,665
   * - 13
     - ``u_tile6``, 4 to 7
     - 699
     - 274
     - 2
     - 2,666
   * - 14
     - ``u_tile7``, 0 to 3
     - 582
     - 391
     - 2
     - 2,665
   * - 15
     - ``u_tile7``, 4 to 7
     - 694
     - 279
     - 2
     - 2,666

The figures are counted from the scan lists that the layout wrote for the
top and the tile (run F's layout), 15,564 top flops and 3,385 in each tile,
42,644 in all. The project's scan-shift simulation of the routed top passes
every chain with these lengths (run F). A full load
takes 2,666 shift cycles, 26.7 us at 100 MHz.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. Its supply pins are the
straps of its M9 mesh, 1.6 um wide with 1 um between ``VDD`` and ``VSS``,
every 5.2 um across the core (83 ``VDD`` and 84 ``VSS`` straps in the
layout). The static drop is budgeted at 3% of the supply from the bumps to
the cells, 1.0% inside a tile and 2.0% in the top's grid (*MARGARET-MFNR
specification*, section Timing budgets). The analysis holds the bumps at the
ideal supply, so any drop in the package and the bumps comes on top.

.. list-table::
   :header-rows: 1

   * - level
     - power
     - static drop, limit
     - static drop
     - run
   * - ``merge_tile``
     - 7.496 mW
     - 1.0%
     - 0.19%
     - tile run
   * - ``margaret_mfnr``
     - 227.0 mW, with 7.496 mW at each tile
     - 2.0%
     - 1.20%
     - run F

The committed excerpts give one drop figure for each level. The figure of
each rail, ``VDD`` and ``VSS`` apart, is not recorded for run F or the tile
run. The tile's drop is computed with ideal supplies at its 12 M5 pin shapes
of each supply (tile run).

The top's drop is computed with ideal supplies at modelled bumps on M9. A
bump of each supply stands every 40 um along rows 50 um apart, the first
column 10 um from the west edge and the rows at y = 25, 75, 125 and 175 um.
Each bump's 16 um pad feeds every M9 strap of its supply beneath it at five
points, which makes 44 bumps and 680 feed points for each supply.
Your bump map must feed the mesh at least as densely, or the drop must be
computed again with it.

Both figures are estimates. The activity comes from a simulation without
cell delays, so glitch power is left out. The register files' power is
only what their typical Liberty states and what the specification assumes
for the drop analysis, 3 mW for each 128 x 64 and 2 mW for the 64 x 64.

Power by mode
~~~~~~~~~~~~~

Release 1.3's top, ``margaret_mfnr_low_power``, at the typical corner. The
workload figure is the sign-off's (release 1.3's whole run, its own
workload simulation on the final netlist). The idle and shift figures are
the router's, priced on the same layout, extraction and corner with an
activity set by rule (``make power-low-power``,
``runs/r19_power_breakdown.rst``): idle runs both clocks at their
functional rate with no stream valid and every data pin still; shift runs
both clocks at 100 MHz with every other pin toggling with probability 0.5
each cycle. They are not simulated.

.. list-table::
   :header-rows: 1

   * - mode
     - the top's own cells
     - tiles
     - register files
     - block
   * - workload, ``clk_pix`` at 1.05 GHz
     - 44.067 mW
     - 8 x 7.496 mW = 59.97 mW (the tile's own workload run)
     - 122.27 mW: 81.27 mW of Liberty power and 41 mW of allowance
     - 226.31 mW
   * - idle: clocks running, no stream valid
     - 17.224 mW
     - not priced
     - not priced
     - not given
   * - scan shift at 100 MHz
     - 8.852 mW
     - not priced
     - not priced
     - not given

The composition of the top's own power in the workload (release 1.3's
sign-off run, ``runs/r20_power_recovery.rst``): registers 17.67 mW, buffers
and repeaters 14.67 mW (12.85 mW of them the repeaters of the long nets
across the tile array), the clock network 5.55 mW, combinational cells 5.46
mW and hold cells 0.72 mW; by kind, 24.50 mW internal, 19.45 mW switching and
0.11 mW leakage. With the data still, the registers' clock pins alone draw
11.7 mW and the clock network 5.5 mW, which is why idle stays near 17 mW.

The tiles and register files are priced only at their workload figure: the
sign-off adds each tile's 7.496 mW from its own run and each register
file's Liberty power and allowance in any mode, so an idle or shift figure
for the block would carry about 101 mW of full-load figures (DR-25). The
tiles hold 27,080 of the block's 41,365 registers; in shift at 100 MHz their
power is not given by any run, and it scales with their clock as the top's
own does. Budget idle and shift for the tiles and register files from your
own figures. The register files' power rests on the kit's placeholder
Liberty. Release 1.2's top, at the same workload, draws 44.620 mW in its
own cells, 17.395 mW idle and 8.971 mW in shift (``runs/r19_power_breakdown.rst``).

Layers
------

.. list-table::
   :header-rows: 1

   * - level
     - signal routing
     - signal pins
     - supply
   * - ``merge_tile``
     - M2 to M5
     - M3, along the spine edge
     - M1 and M2 rails, M5 straps of 0.12 um every 5.4 um, which are its
       supply pins
   * - ``margaret_mfnr``
     - M2 to M7, over the tiles on M6 and M7
     - M4 on the west and east edges, M5 on the north and south edges
     - M1 and M2 rails, M5 straps every 5.4 um, the M8 and M9 mesh, pins on
       M9
   * - register files
     - blocked, M1 to M4
     - M4, along one edge
     - M4 bars

Each tile keeps its own wires off M5 within 15 um of its spine edge, its
supply straps aside, and the top uses that band to reach M6 and M7 from the
spine. M8 and M9 carry no signal, but the mesh covers the core, so no layer
up to M9 is free over the block for your wiring.

Register-file abstract
----------------------

The top is laid out against a derived abstract of ``fakeregfile_128x64``,
written from the kit's abstract at build time. One thing changes. Each of
its 88 M4 supply bars, ``VDD`` and ``VSS``, starts 96 nm from the macro's
pin edge instead of 48 nm. The signal pins are 24 nm long, so the clear gap
between a pin's inner end and the bar beside it grows from 24 nm to 72 nm.
The pins, the size and the obstructions are those of the kit. The kit's
``fakeregfile_64x64`` abstract already starts its bars 96 nm from the edge
and is used as it is.

The change gives the router access to the pins. M4 needs 72 nm of space
beside a bar 96 nm wide, and the end-of-line keep-out of a wire on a pin
reaches the bar, so with the kit's abstract no wire can land on a pin
within the rules. With the kit's abstract, detailed routing of the top's
15 um trial spine stopped at 3,336 violations, 2,688 of them on M4 at the
register files' pin edges (*Top clock tree and first routing*).

This is an assumption that the macro's owner must confirm. Sign-off takes
the register files as black boxes by their LEF pins alone (DRC and LVS, run
D), and the block's GDS holds them as empty cells, so no check compares the
derived abstract with the real macro.

If the real macro keeps its bars 24 nm from the pins, every wire that the
top lands on a 128 x 64 pin breaks M4 spacing against a bar. The layout
connects all 210 signal pins of each of the thirteen instances, 2,730 in
all, and chip DRC will find these only once the macro's layout is merged.
The macro's owner would then have to move the bars at least 72 nm clear of
the pins, as the 64 x 64 macro has them, which needs no change to the
block. Otherwise the top's routes at the thirteen pin edges must be redone
against the real abstract, which the one route made with the kit's abstract
did not achieve (the 2,688 violations above).

Hand-off files
--------------

Release 2.2 is the release offered for integration. ``make handoff``
builds the files of each level into ``build/handoff/<level>/``,
``<level>`` being ``merge_tile`` or ``margaret_mfnr_coarse_resync``
(release 2.2's top, with the spare-cell table), from the routed layouts as
they stand. The LEF and Liberty views are also committed under
``views/<level>/``. The top is the cell ``margaret_mfnr``.

Releases 1.0.1 to 2.1 are no longer offered for integration. Releases 1.0.1
and 1.1 offer merged quads during a pixel reset, against the AXI4-Stream
rule that ``TVALID`` is low while the reset is asserted (*AMBA AXI4-Stream
Protocol Specification*, section Reset), releases 1.0.1 to 2.0 hold the
reset faults that release 2.1 mends, and release 2.1's coarse port can stop
the block after a pixel reset (*MARGARET-MFNR release notes*). The README
names the commits at which their files are built.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``<level>.gds``
     - Layout. The top's holds the tiles' layout and the register files as
       empty cells, which you replace with the macro owner's layout.
   * - ``<level>.lef``
     - Abstract.
   * - ``<level>_SS.lib``, ``<level>_TT.lib``, ``<level>_FF.lib``
     - Timing views, one for each corner.
   * - ``<level>.v``
     - Netlist without power pins.
   * - ``<level>.pg.v``
     - Netlist with power pins.
   * - ``<level>_SS.spef``, ``<level>_TT.spef``, ``<level>_FF.spef``
     - Parasitics, one file for each corner. ASAP7 has one set of
       extraction rules, so the three come from the same extraction.
   * - ``<level>.func.sdc``, ``<level>.shift.sdc``
     - Constraints, one file for each mode.
   * - ``latency_report.txt``
     - Merge and weight latency of the tile, and the one tile master of the
       top's eight instances.
   * - ``stage_report.txt``
     - The stage rule on the routed tile's merge and weight paths (tile
       only).
   * - ``fanout_report.txt``
     - Loads of every broadcast register.

Spare cells and metal-only changes
----------------------------------

Release 2.2's top (``margaret_mfnr_coarse_resync``), like release 2.0's,
holds 247 islands of spare cells for later functional fixes made in the metal layers alone. Each
island has the same 29 cells: 15 multi-input gates (``NAND2xp5`` and
``NOR2xp33`` twice, ``NAND3xp33``, ``NOR3xp33``, ``AOI21xp5`` and
``OAI21xp5`` twice, ``AOI22xp5``, ``OAI22xp5``, ``AO22x1``, ``XOR2xp5``,
``XNOR2xp5``), three ``INVx2``, a ``BUFx2``, a ``BUFx4f``, two ``HB1xp67``
hold buffers, two ``SDFHx1`` scan flip-flops and five ``TIELOx1`` ties that
hold every input low. The spare flip-flops are clocked from the nearest
ungated ``clk_pix`` leaf, so they count in the tree's insertion and skew.
Their outputs are open.

.. list-table::
   :header-rows: 1

   * - region
     - pitch
     - islands
     - islands within 20 um of an island (min, median)
     - within 20 um at the median
   * - east band (adder tree, back end, output stage, APB block)
     - 10 um
     - 158
     - 6, 10
     - 150 multi-input gates, 70 inverters and buffers, 20 flip-flops
   * - west band
     - 20 um
     - 44
     - 2, 3
     - 45 multi-input gates, 21 inverters and buffers, 6 flip-flops
   * - spine
     - 20 um
     - 15
     - 3, 3
     - as the west band
   * - north and south of the tile array
     - 20 um
     - 15 each
     - 2, 3
     - as the west band

The column channels hold only the planned repeaters and no island. The
spare-cell table (``views/margaret_mfnr_coarse_resync/spare_cells.txt``) gives each
island's place and its cells with their names and places, the grid points
that were dropped, and each column-channel cell with its distance to the
nearest island. Every placed cell of the top's own outside the channels
lies within its region's pitch of an island (``make check-spares``). A fix
larger than what fits within 20 um, such as release 1.1's 251 gates, uses
islands farther out with a buffered connection, or changes the base layers.

To make a fix with spares, you take the chosen spares' inputs off their tie
nets, connect their pins to the fix's nets, and route the changed nets in
the metal layers. The sign-off configuration of the fix keeps
``base_layers`` in ``[frozen]``, so that no cell, place or fill changes. A
used spare flip-flop must join a scan chain: you stitch it in metal into
the nearest chain, between two of the chain's flip-flops, and keep the
chain's polarity with a spare ``INVx2`` of the same island between its QN
and the next flip-flop's SI, because ``SDFHx1`` has only QN and inverts the
shifted bit. The chain is then one flip-flop longer. SE goes to the nearest
net of the scan-enable tree. Take the used cells out of the list of spare
cells, since the spare-cell check fails on a listed spare whose inputs are
off their tie, and on a spare flip-flop whose D is off its tie while it is
on no chain.

Release 1.1
-----------

Release 1.1 adds ``STATUS`` bit 2, ``SATURATED``, read-only, which tells
your software that a burst's merged output reached a rail
(*MARGARET-MFNR interface*, section Registers). Read it once the DMA has
taken a burst's last quad and before the next burst's output starts. The
bit was added as a functional ECO on release 1.0.1's routed top, so the
pins, their order and the outline are release 1.0.1's, and so is every
cell's place, but for the 47 gates of the old ``STATUS`` read cone that the
ECO removed (``runs/r16_saturated_eco.rst``).

In the views, ``margaret_mfnr_saturated.lef`` is the same abstract as
``margaret_mfnr.lef``. The Liberty models differ in the arcs of the ports
whose nets the ECO touched, such as ``apb_paddr``, ``apb_rst_n`` and the
merged stream, by the new loads and reroutes; check them with your own
timing rather than reusing release 1.0.1's numbers. The tile's views are
unchanged.


Release 1.2
-----------

In release 1.2 ``merged_tvalid`` falls at the first ``clk_pix`` edge after
``rst_pix_n`` is asserted, the edge at which every ``tready`` falls, and
stays low through the reset and until a quad follows it. Your sink
therefore sees no quad from the second reset edge on, and a quad that was
waiting at the port when the reset came is dropped, as is every quad that
the block had queued. In releases 1.0 and 1.1 a sink can take a quad at
each of the first four edges of a pixel reset, and a quad taken there is a
stale one (*MARGARET-MFNR interface*, section Ports).
``STATUS.SATURATED`` counts only the quads that the port offered and your
sink took. ``apb_rst_n`` alone does not touch the merged stream.

The change is a functional ECO on release 1.1's routed top, so the pins,
their order, the outline and the place of every cell are release 1.1's, but
for the 19 gates of the saturation flag's old cone that the ECO removed
(``runs/r17_valid_reset_eco.rst``). ``merged_tvalid`` now leaves through a
gate ahead of its hold cell and pin buffer, so its clock-to-output grows
at every corner. The abstract ``margaret_mfnr_valid_reset.lef`` is the
same as release 1.1's. Take the arcs of the merged stream from
``margaret_mfnr_valid_reset_<corner>.lib`` rather than from an earlier
release's model.
