Release 2.0: a new base of the top with spare cells
===================================================

Release 2.0 (``margaret_mfnr_spare``) is release 1.2's logic laid out again
through every stage of the top's flow, with 247 islands of spare cells, so
that a later functional fix can be made in the metal layers alone. The
netlist is release 1.2's synthesized netlist (release 1.0's RTL with the
patches of releases 1.1 and 1.2). Release 1.0.1's output hold stage and
release 1.3's three power recovery stages run as stages of the new layout.
Every target of release 1.2 holds, but the own-power goal is missed by
0.18 mW: 45.276 mW against 45.1 mW. The goal stands open in
``signoff/pending``.

Figures are from the working build. Release 2.0's whole sign-off ran there
with ``--record`` (run S2, 8 threads, 40 minutes, a DRC probe and the local
CI partly beside it). Release 1.2's figures are run H's, unless a row names
another source. Run J, ``make signoff`` in a fresh clone, is recorded in
``runs/signoff_table.rst``.

Islands as built
----------------

The floorplan (``flow/top/islands.tcl``) spreads grid points evenly over
each region, at most a pitch apart, and places each island at the nearest
free legal place within half a pitch of its point. An island is three rows,
about 3.8 x 0.8 um, with 29 cells. The five ties hold 11, 10, 12, 12 and 10
inputs.

.. list-table::
   :header-rows: 1

   * - region
     - pitch
     - grid points
     - islands
     - moved
     - dropped
     - farthest cell of the top (reach)
   * - east band
     - 10 um
     - 8 x 22
     - 158
     - 32
     - 18
     - 7.56 um
   * - west band
     - 20 um
     - 4 x 11
     - 44
     - 14
     - 0
     - 17.50 um
   * - spine
     - 20 um
     - 15 x 1
     - 15
     - 14
     - 0
     - 10.53 um
   * - north strip
     - 20 um
     - 15 x 1
     - 15
     - 2
     - 0
     - 12.20 um
   * - south strip
     - 20 um
     - 15 x 1
     - 15
     - 1
     - 0
     - 7.53 um

The 18 dropped points are the east band's fifth column, which falls on the
east register-file column and its keep-out, more than 5 um from a free
place. The largest move is 6.48 um, in a 20 um region. By kind there are
1,235 ``TIELOx1``, 741 ``INVx2``, 494 each of ``HB1xp67``, ``NAND2xp5``,
``NOR2xp33``, ``AOI21xp5``, ``OAI21xp5`` and ``SDFHx1``, and 247 each of
the other eight kinds: 7,163 cells, 9.1% of the 79,131 placed cells. Their
area is 659 um2, 5.4% of the top's 12,093 um2 of cells and 0.7% of the core.
The plan's estimate was about 220 islands, 6,400 cells and under 2% of the
cell area: the grid points spread evenly at most a pitch apart give 247.

The column channels hold 3,762 cells, none of them spare; the farthest lies
48.1 um from an island. The spine's 15 islands stand in the spine's rows
as planned cells, and the channel count (``make count-channel-cells``)
finds no spare.

The spare-cell check
--------------------

``make check-spares`` passes on release 2.0's final layout, with every item
above. ``make check-spares-fails`` writes three bad inputs from that layout
(``scripts/spare_bad_inputs.py``), and the check fails each with exactly the
named items:

.. list-table::
   :header-rows: 1

   * - bad input
     - failed items
   * - ``spare_east_0_0_SDFHx1_0`` D moved from its tie to a functional net
     - spare inputs, used spare flip-flops (and, in the floorplan check,
       scan chains complete and scan enable tree)
   * - islands ``spare_east_9..11_1..3`` taken out of the list
     - spare list, reach east
   * - ``spare_west_0_0_INVx2_0`` Y on a net of its own
     - spare outputs

Layout runs
-----------

**S1, the new layout alone.** Placement read +19.3 ps at SS (release 1.0's
placement +26.2 ps), the clock tree -39.3 ps before repair, and the routed
top +24.4 ps setup and +9.6 ps hold at FF on its own extraction, with 0
router violations. Its whole sign-off (a trial, before the views and the
record row were committed) failed only ``rebuilt``, ``record`` and the goal:
setup +33.4 ps, hold +8.0 ps, IR 1.19%, own power 45.974 mW. Against
release 1.2, the spare cells took 0.629 mW, the clock network 0.768 mW more
(149 more clock cells) and the hold cells 0.250 mW more (2,214 more). The
494 spare flip-flops take 1.27 uW each in their clock pins, since nothing
gates them, against the 0.75 uW a register clock pin that the plan's 0.5 mW
assumed, which is the mean of registers most of which stand behind clock
gates. Their share of the leaf buffers was 0.376 mW, and 34 leaves drive
spare flip-flops alone, in the strips and bands where no other register
stands.

**S2, release 1.3's stages on release 2.0.** The three stages ran on the
routed top after the output hold stage (``LP_START="margaret_mfnr_spare
eco"``): 2,229 cells resized, 1,684 repair buffers removed and 70 put back,
291 leaf buffers one size smaller. The leaf stage stopped at first, since
leaf buffers were still put back after its three rounds (14, 12, 9): each
put-back moves its neighbours' hold under the 10 ps margin, and the top's
hold at FF starts at 9.8 ps. With 8 rounds it still put back 4. With 16 it
settled after 14 rounds (14, 12, 9, 5, 6, 3, 4, 4, 7, 5, 3, 3, 2, 0), and
release 1.3's stages give release 1.3's DEF as before. On the layout's own
extraction the three stages took 0.692 mW (46.686 to 45.994 mW), the first
two 0.353 mW. S2's whole sign-off: 30 checks pass, setup +16.4 ps (the
settings' copied clock gate ``u_take_gate.u_icg_west``), hold +0.2 ps at FF
(write data into ``u_replay_alt5``, whose view is typical only), own power
45.276 mW.

**S3, downsizing to 25 ps.** The downsizing stage with a 25 ps setup margin
instead of 40 ps resized 2,219 cells and took 0.685 mW with the two later
stages, no more than S2, and left +15.2 ps of setup at SS on the layout's
extraction against +25.6 ps. It was not kept.

Three further runs failed on the flow or the checks, not the layout. The
early run on ``placed.odb`` stopped, since the sign-off's timer cannot read
the router's database revision; ``make early-spare`` reads ``placed.def``.
The floorplan check failed its memory keep-outs and all 16 chains on
release 2.0 and on release 1.0.1's routed top alike: it wanted one blockage
round each memory, where the floorplan draws soft strips beside the pins,
and stopped at the lockup latches and at the gates that hold the tiles'
scan inputs low outside shift. It now judges the cells within the rows'
halo of each memory and passes through both. The layout stages first ran
on 4 threads in part; rebuilt on 8 from the floorplan, the final DEF was the
same byte for byte. Releases 1.0.1 to 1.3 rebuilt in a copy of the working
tree to the DEFs of run I (sha256 equal), the tile too.

Release 2.0 against release 1.2
--------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (run H)
     - release 2.0 (S2)
     - source
   * - setup, func, SS / TT / FF
     - +57.7 / +185.9 / +256.5 ps
     - +16.4 / +182.9 / +253.0 ps
     - sign-off ``slack``
   * - hold, func, SS / TT / FF
     - +20.7 / +14.2 / +12.2 ps
     - +13.6 / +13.8 / +0.2 ps
     - sign-off ``slack``
   * - setup, shift, SS; hold, shift, FF
     - +3,830.2 ps; +12.2 ps
     - +3,825.4 ps; +0.2 ps
     - sign-off ``slack``
   * - west input setup against the 595 ps tree (SS)
     - +18.9 ps (``alt1_tvalid``)
     - +6.3 ps (``alt4_tvalid``)
     - ``make check-ports-valid``, ``make check-ports-spare``
   * - east input setup, ``merged_tready`` (SS)
     - +17.9 ps
     - +32.0 ps
     - the same
   * - south input setup, ``coarse_tdata`` (SS)
     - +17.8 ps
     - +14.6 ps
     - the same
   * - output hold at FF, APB, east, west
     - +8.4, +11.2, +9.8 ps
     - +10.6, +10.6, +9.6 ps
     - the same
   * - outside latency at which every port path meets, SS; FF
     - 462.1 to 612.8 ps; not recorded
     - 460.7 to 601.3 ps; 259.5 to 342.9 ps
     - the same
   * - insertion at the registers, skew (flat, SS)
     - 505.7 to 579.1 ps, 73.4 ps
     - 508.0 to 583.4 ps, 75.4 ps
     - ``make check-flat-timing-valid``, ``-spare``
   * - flat setup at SS, hold at FF; skew at FF
     - +12.7 ps, +10.0 ps; 39.3 ps
     - +12.7 ps, +1.6 ps; 50.4 ps
     - the same
   * - static IR drop
     - 1.20%
     - 1.19%
     - sign-off ``ir``
   * - power; the top's own power
     - 226.89 mW; 44.620 mW
     - 227.53 mW; 45.276 mW (goal 45.1)
     - sign-off ``power``, goal ``own_power_mw``
   * - own power by group: registers, buffers and repeaters, clock
       network, combinational, hold cells, spare cells
     - 17.656, 15.121, 5.703, 5.455, 0.686, 0 mW
     - 17.630, 14.560, 6.155, 5.324, 0.981, 0.627 mW
     - ``make power-valid``, ``make power-spare``
   * - cells by group, the same order
     - 15,595, 10,368, 1,056, 32,023, 11,316, 0
     - 15,595, 9,604, 1,205, 32,034, 13,530, 7,163
     - the same
   * - of them, the floorplan's repeaters; hold cells
     - 6,591; 11,316
     - 6,645; 13,530
     - the same
   * - cell area; utilization
     - 11,501 um2; 69.7%
     - 12,093 um2 (659 um2 spare); 70.3%
     - sign-off ``placement``
   * - placed cells
     - 70,358
     - 79,131 (7,163 spare)
     - sign-off ``placement``

The west inputs lose 12.6 ps against the tree in the new layout itself: the
port check on the timing ECO stage's own extraction, before any recovery
stage, already read +3.9 ps. The worst west path (``alt4_tvalid`` to a
feeder's skid register) carries 183 ps of hold cells, where release 1.2's
worst west path carries 89 ps, so its data arrives 38.5 ps later, while its
register's clock arrives 15.3 ps later. The new tree's spread at FF, 50.4
ps against 39.3 ps, brought more hold cells (2,214 more in all). The
recovery stages did not take margin at the inputs: the downsizing stage
holds the input cones.

Of the 0.656 mW that release 2.0 adds to release 1.2's own power, the spare
flip-flops' clock takes 0.971 mW: 0.627 mW in their clock pins and 0.344 mW
of leaf buffers by their share of each leaf's sinks. Without them the top's
own cells take about 44.31 mW, 0.31 mW below release 1.2. The goal's 0.5 mW
for the spare flip-flops is half of what they take.

Other checks of release 2.0 (S2's layout): broadcast fanout 6 loads, SLVT
share 6.7% (5,302 of 79,131 cells, release 1.2 9.8%), the floorplan check passes with 494 unused spare
flip-flops off the chains, the early run on the placed top passes, and
every one of the 39,858 ``clk_pix`` pins of the hierarchy is clocked
(flat timing). In run J's ``make signoff`` every project check of
release 2.0 passes: scan shift through all 16 chains, release 1.2's reset
cases on release 2.0's routed netlist, the four-state reset check, the
timing models at SS, TT and FF (worst +14.96 ps at SS, where the older tops
keep the known ``apb_pready`` arc), latency and tile masters, flat timing,
ports, fanout, channels, the floorplan check and the spare-cell check on its
good and bad inputs (``runs/signoff_table.rst``).

What was not run
----------------

* A hold mend after the leaf stage: hold at FF is +0.2 ps at sign-off, on
  register-file write paths whose view is typical only, so the figure is an
  estimate. Release 2.0 was not laid out again to win it back.
* Attempts at the power goal that change the plan: fewer or gated spare
  flip-flops, or spare flip-flops hung on the tree after it is built.
* The port check after each recovery stage of release 2.0 (only before and
  after all three).
* ``signoff run --release`` on release 2.0's configuration, which cannot
  pass with its goal open; the tile passes it at commit 5f5cc1d.
* The whole sign-off of releases 1.0.1, 1.1 and 1.2 in run J's build.
* A clean ``make signoff`` in one piece: in run J the disk filled after
  release 2.0's sign-off, with other builds and two DRC draws on the
  machine, and the last steps were run again in the same build.
