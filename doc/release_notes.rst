MARGARET-MFNR release notes
===========================

MARGARET-MFNR, the Laplacian-pyramid multi-frame merge of the camera ISP, is
handed off as one hard block on ASAP7. Release 2.2 mends the coarse port's
resumption after a reset and is the one release offered for integration;
release 2.1 mends the resets at the ports; release 2.0 lays
release 1.2's top out again with islands of spare cells for metal-only
fixes; release 1.3
recovers power on the top's own cells without a change of function; release 1.2 drops ``merged_tvalid``
at the first clock edge of a pixel reset; release 1.1 adds a read-only flag
for clamped output; release 1.0.1 closes the port paths against the ISP's
clock tree. Releases 1.0.1 to 1.3 all keep release 1.0's tile and outline.

Release 2.2
-----------

Release 2.2 is release 2.1's logic with the coarse port's resynchronization
after a reset mended, as a patch after release 2.1's
(``coarse_resync/rtl.patch``), laid out again through every stage of the
top's flow with release 2.0's islands of spare cells
(``runs/r23_coarse_resync.rst``). Its top is ``margaret_mfnr_coarse_resync``
in ``build/handoff/`` and ``views/``; the cell is still ``margaret_mfnr``.
Pins, pin order, outline, power grid and the tile are release 2.0's.

Release 2.2 mends two faults of release 2.1, each of which stops the block
for legal input:

* A pixel reset whose first edge takes a burst's first merged quad, with
  the DMA offering that burst's coarse data after the reset and the
  reference waiting for it: a coarse burst marker at the head of the coarse
  buffer waited for the reference's resynchronization, and the port took
  nothing more.
* A first burst with coarse data that is the fourth or the eighth after the
  burst at which the reference resumed: the marker was judged by a 2-bit
  count of bursts, which wraps, and dropped.

After a reset the coarse port now drops every beat until a burst marker
that it takes after the reference has resumed, and never waits for the
reference (*MARGARET-MFNR interface*, section After a reset). The
testbench offers a burst's coarse data only after the burst's first merged
quad has left, as the interface requires, and adds the run
``coarse_resync``, which fails on release 2.1's RTL and passes on release
2.2's RTL, synthesized and routed netlists (``make resync-cases``).

Run L is release 2.2's whole sign-off with ``--record`` in the working
build at commit 6d0574e, after the tile's: SIGNOFF PASS for both. Setup is
+13.1 ps and hold +8.6 ps at sign-off (release 2.1: +38.4 and +0.2 ps), IR
drop 1.19%, power 227.14 mW, and the top's own power 44.920 mW meets the
goal of at most 45.1 mW. All 153 of the project's checks pass on the tile and release 2.2 in the same build (``runs/signoff_table.rst``). The layout holds the
floorplan's repeaters at their sizes in placement's setup repair, downsizes
to a 20 ps setup margin, and adds two stages after the power recovery: one
brings the latest clock pins within the tree's 595 ps and mends input hold
against the flat hierarchy's mean arrival, the other mends hold in scan
shift. Setup at sign-off is thinner than release 2.1's, so there is less
room for a later metal-only fix. Release 2.2 was not run with
``--release``.

Release 2.1
-----------

Release 2.1 is built and signed off at its release commit, e48abb6.

Release 2.1 is release 1.2's logic with one mend of the resets at the
ports, as a patch after release 1.2's (``reset_mend/rtl.patch``), laid out
again through every stage of the top's flow with release 2.0's islands of
spare cells (``runs/r22_reset_mend.rst``). Its top is
``margaret_mfnr_reset_mend`` in ``build/handoff/`` and ``views/``; the
cell is still ``margaret_mfnr``. Pins, pin order, outline, power grid and
the tile are release 2.0's.

Release 2.1 mends four faults of the earlier releases:

* After a pixel reset, a stream that had taken the next burst's first quad
  into its input buffer while another stream was stalled lost it, so the
  streams resumed a burst apart and every merged quad after was wrong. A
  second reset during the drop after a first, and ports that saw the
  reset's fall at different edges, did the same. The input buffers now
  keep their beats through a pixel reset, and every stream resumes at the
  first burst that it had not passed on (*MARGARET-MFNR interface*,
  section After a reset). The buffers empty where a pixel reset meets an
  APB reset, as at power-up.
* ``STATUS.BUSY`` stayed set after a pixel reset that met a settings
  transfer, until the next burst, so the documented sequence of polling
  ``BUSY`` before a commit could hang. ``BUSY`` now clears within 20
  ``apb_clk`` cycles after ``rst_pix_n`` rises, wherever the reset meets
  the transfer.
* ``apb_pready`` fell between ``apb_clk`` edges when ``apb_rst_n`` was
  asserted. It now comes from a register and falls at the first
  ``apb_clk`` edge; an access that completes at that edge is taken, and
  ``apb_pready`` rises at the third edge after ``apb_rst_n`` rises.
* Releases 1.0.1 and 1.1 offer merged quads during a pixel reset. Releases
  1.0.1 to 2.0 are no longer offered for integration, and ``make signoff``
  builds the tile and release 2.1 alone (*MARGARET-MFNR integration*,
  section Hand-off files).

The testbench adds the reset sequences of each fault, which fail on
release 1.2's RTL and synthesized netlist and pass on release 2.1's RTL,
synthesized and routed netlists (``make mend-cases``), and the reset
structure at the ports is checked in the routed netlist (``make
check-reset-structure``).

Run K is release 2.1's whole sign-off with ``--record`` in the working
build at commit 6d605f4, after the tile's: SIGNOFF PASS for both, and
both pass ``signoff run --release`` at the release commit e48abb6
(``runs/release_2.1.txt``).
Setup is +38.4 ps and hold +0.2 ps at sign-off (release 2.0: +16.4 and
+0.2 ps), IR drop 1.19%, power 227.15 mW, and the top's own power 44.885 mW
meets release 2.0's goal of at most 45.1 mW, which release 2.0 missed at
45.276 mW. All 152 of the project's checks pass on
the tile and release 2.1 in the same build, the timing models of release
2.1's top at every corner among them (``runs/signoff_table.rst``). Hold at
sign-off is thinnest in scan shift, on the path from the APB reset
synchronizer to the pixel side's new synchronizer of it; in function it
is +5.9 ps.

Release 2.0
-----------

Run J built commit 9b57c95.

Release 2.0 is the next base of the top: release 1.2's logic laid out again
through every stage of the top's flow, with 247 islands of spare cells, so
that a later functional fix can be made in the metal layers alone
(``flow/top/islands.tcl``, ``runs/r21_spare_base.rst``). Its top is
``margaret_mfnr_spare`` in ``build/handoff/`` and ``views/``; the cell is
still ``margaret_mfnr``. Function, ports, registers, pins, pin order,
outline and power grid are release 1.2's, and so are the RTL, the
synthesized netlist, the testbench and the workload. The tile is release
1.0's and holds no spares.

Each island holds 24 logic cells and two scan flip-flops, every input tied
low by one of its five tie cells, on a 10 um grid over the east band and a
20 um grid over the west band, the spine and the strips north and south of
the tile array (*MARGARET-MFNR integration*, section Spare cells and
metal-only changes). The spare-cell table
(``views/margaret_mfnr_spare/spare_cells.txt``) lists every island and its
cells. The spare flip-flops are sinks of the pixel clock tree. Release
1.3's three power recovery stages run as stages of the new layout.

Every target of release 1.2 holds, with less margin at some places: setup
+16.4 ps and hold +0.2 ps at sign-off (release 1.2: +57.7 and +12.2 ps), and
the west inputs' setup against the ISP's tree +6.3 ps (release 1.2: +18.9
ps). The goal on the top's own power, at most 45.1 mW, is missed: release
2.0 takes 45.276 mW, so it is **not signed off at that goal**, and
``margaret_mfnr_spare:goals:own_power_mw`` stands in ``signoff/pending``.
The spare flip-flops' clock takes 0.97 mW, about twice the 0.5 mW that the
goal allows for it; without it the top's own cells take about 0.31 mW less
than release 1.2's.

Run J is ``make signoff`` in a fresh clone of commit 9b57c95, from an empty
``build/`` on 8 threads. It rebuilt every release and ran the sign-off
command on the tile (SIGNOFF PASS, 28 checks) and on release 2.0's top
(SIGNOFF OPEN, 30 checks pass and the power goal is open) within 69 minutes
(4,139 s), with two DRC draws of 3 threads beside it. The disk then filled
with other builds on the machine, and the older releases' function checks
and the project's checks stopped for want of space. They were run again in
the same build with the commands of ``make signoff``'s last steps (92
minutes): 144 of the 152 project checks pass, and the 8 misses are the
known timing model arc of the tops of releases 1.0.1 to 1.3. Every check of
release 2.0 passes, its timing models among them, and so does the
spare-cell check on its good and bad inputs. Run J's table is ``runs/signoff_table.rst``, and
the excerpts of its two sign-off runs are ``runs/signoff_merge_tile.txt``
and ``runs/signoff_margaret_mfnr_spare.txt``. The whole sign-off of release
2.0's top in the working build (S2, ``runs/r21_spare_base.rst``) gave the
same figures. The tile passes ``signoff run --release`` at commit 5f5cc1d
(``runs/release_2.0.txt``). Release 2.0's configuration was not run with
``--release``, since its goal is open. Releases 1.0.1, 1.1 and 1.2 were not
signed off again in run J's build; their final DEFs rebuild byte for byte.

Release 1.3
-----------

Hand-off commit: 2566c81, which holds run I's record.

Release 1.3 is release 1.2 with less power in the top's own cells, made as
an ECO on release 1.2's routed top after its patch and before fill
(``flow/top/low_power_*.tcl``, ``runs/r20_power_recovery.rst``). Its top is
``margaret_mfnr_low_power`` in ``build/handoff/`` and ``views/``; the cell is
still ``margaret_mfnr``. Function, ports, registers, pins, pin order,
outline, power grid and the tile are release 1.2's, and so are the RTL, the
synthesized netlist, the testbench and the workload.

Three stages change the routed top: 3,092 cells take other sizes where
their paths keep 40 ps of setup slack, 465 buffers that timing repair had
added are removed (505 taken out, 40 put back where a margin or limit
needed them), and 276 of the clock tree's leaf buffers go one size down.
No register, clock gate, hold cell or port hold cell changes.

The goal was a cut of 15% of the top's own power, ``power_mw -
macro_power_mw``, from release 1.2's 44.620 mW to at most 37.927 mW. The cut
reached is 0.553 mW (1.24%), to 44.067 mW, so release 1.3 is **not signed
off at that goal**: ``margaret_mfnr_low_power:goals:own_power_mw`` stands
in ``signoff/pending``, and the sign-off's verdict on release 1.3's top is
SIGNOFF OPEN, with its 30 other checks passing. Release 1.2 remains the
last release signed off in full. Earlier releases had no target on the
top's own power. Most of the own power lies in the
registers' clock pins, the clock tree and the repeaters of the long nets
across the tile array; clock gates, which reach the first two, need RTL and
a new layout and were estimated at no more than 3.27 mW
(``runs/r19_power_breakdown.rst``).

Run I is ``make signoff`` in a fresh clone of commit d002a14, started from
an empty ``build/`` on 8 threads with nothing else large running beside it.
It rebuilt every release in 2 h 2 min (7,331 s), and the tile passes every
check of its sign-off (SIGNOFF PASS). Of the project's own checks, 126 of
134 pass. The 8 that miss are the known timing model arc on the four tops,
and for these ``make signoff`` ends as failed, as it did in run H. The
project's own checks of release 1.3 pass apart from that arc. Run I's table
is ``runs/signoff_table.rst``, and the excerpts of its two sign-off runs are
``runs/signoff_merge_tile.txt`` and
``runs/signoff_margaret_mfnr_low_power.txt``. In run I's build, release
1.2's top passes its whole sign-off again with run H's figures (``make
signoff-valid``, SIGNOFF PASS on 31 checks,
``runs/signoff_margaret_mfnr_valid_reset.txt``).

At commit 2566c81 the tile passes under the release bars (``signoff run
--release``, ``runs/release_1.3.txt``). Release 1.3's top was not run under
them, since its open goal fails them by rule.

Release 1.3's column below holds run I's figures and the project's checks
that ``make signoff`` ran there. The power rows come from r19 and r20, and
release 1.2's column is run H's.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2's top (run H)
     - release 1.3's top (run I)
   * - setup, worst corner
     - +57.7 ps
     - +36.1 ps
   * - hold, worst corner
     - +12.2 ps
     - +7.5 ps
   * - pins over a slew or load limit
     - none
     - none
   * - SS input setup against the ISP's tree, west, east (``make check-ports``)
     - +18.9 ps, +17.9 ps
     - +6.6 ps, +11.3 ps
   * - FF output hold against the ISP's tree, APB, east, west
     - +8.4 ps, +11.2 ps, +9.8 ps
     - +8.9 ps, +12.5 ps, +10.6 ps
   * - flat timing of the hierarchy, setup at SS, hold at FF
     - +12.7 ps, +10.0 ps
     - +12.7 ps, +9.5 ps
   * - power, the top's own power
     - 226.89 mW, 44.620 mW
     - 226.31 mW, 44.067 mW
   * - static IR drop
     - 1.20%
     - 1.19%
   * - placed cells
     - 70,358
     - 69,893 (3,368 resized, 505 removed, 40 added, 132 moved)
   * - SLVT share of the routed top
     - 9.8% (6,869 of 70,358)
     - 9.8% (6,829 of 69,893)
   * - broadcast fanout of the top
     - 6
     - 6, after the buffer removal
   * - insertion at the registers, mean, skew (flat timing, SS)
     - 505.7 to 579.1 ps, 550.2 ps, 73.4 ps
     - 505.9 to 582.1 ps, 552.3 ps, 76.2 ps
   * - timing models of the top against the routed top, at TT and FF
     - within 15.4 ps
     - within 15.7 ps
   * - the SS model's early clock-to-output of ``apb_pready``, pessimistic
     - 30.3 ps
     - 30.9 ps
   * - line and branch coverage of the top
     - 98.9% / 97.3%
     - 98.9% / 97.3%, on release 1.2's bench and RTL
   * - scan
     - the 16 chains shift as sent (2,664 to 2,667 bits a chain)
     - the same 16 chains shift as sent

The tile and its figures, the throughput of 1000 quads per 1,000 cycles,
the latencies, the size in synthesis (46,525 cells), the outlines (sign-off
``frozen``) and the stage rule are release 1.2's.

The power of the top's own cells in each mode, and what the figures leave
out, is given in *MARGARET-MFNR integration*, section *Power*.

Open at release 1.3 are the power goal above, the SS timing model arc of
``apb_pready`` (row ``check_models``), the DRC windows that no seed has
drawn (``runs/drc_seeds.rst``) and the mutation survivors listed in
*MARGARET-MFNR*, section Open items.

Release 1.2
-----------

Hand-off commit: 09ea483, which holds run H's record.

``merged_tvalid`` falls at the first ``clk_pix`` edge after ``rst_pix_n``
is asserted, the edge at which every ``tready`` falls, and stays low until
a quad follows the reset, as an AXI4-Stream source must (*AMBA AXI4-Stream
Protocol Specification*, section Reset). In releases 1.0 to 1.1 a sink
can take a quad at each of the first four edges of a pixel reset. The quads that the port did
not offer are dropped, and ``STATUS.SATURATED`` counts only the quads that
the port offered and the sink took (*MARGARET-MFNR interface*, sections
Ports and Where requests meet). Nothing else changes at the ports or
registers.

It was made as a functional ECO on release 1.1's routed top: the RTL and
testbench changes are patches in ``eco_valid_reset/``, and
``flow/top/valid_reset_patch.tcl`` gates the port with the coarse port's
reset register on the east band, moves the port's hold cell and pin buffer
onto the gate, copies the saturation flag's changed cone, places the 17
new cells in free sites with every other cell held, sweeps 19 gates of the
old cone and routes 53 nets again (``runs/r17_valid_reset_eco.rst``). Its
top is ``margaret_mfnr_valid_reset`` in ``build/handoff/`` and ``views/``;
the cell is still ``margaret_mfnr``, and its abstract is release 1.1's.

The new testbench cases put a quad at the port at each of a pixel reset's
first three edges, streaming and held, and a quad at a rail in the output
register at the second edge with ``STATUS`` read during and after the
reset. They fail on release 1.1's RTL and netlist and pass on release
1.2's.

Run H, ``make signoff`` in a fresh clone of commit 8d44087, signs off the
tile and release 1.2's top (SIGNOFF PASS). It took 2 h 47 min with other
runs beside it. The release run at commit 09ea483 passes both under the
release bars (*Release verdicts of release 1.2*, ``runs/release_1.2.txt``).
Run H's figures against every target are given in *MARGARET-MFNR*, section
Targets and results. The table compares release 1.2's top with release
1.1's.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1's top (run G)
     - release 1.2's top (run H)
   * - setup, worst corner
     - +57.8 ps
     - +57.7 ps
   * - hold, worst corner
     - +12.2 ps
     - +12.2 ps
   * - SS setup of ``merged_tready`` into the drain (``make check-ports``)
     - +19.9 ps
     - +17.9 ps
   * - power
     - 226.89 mW
     - 226.89 mW
   * - static IR drop
     - 1.20%
     - 1.20%
   * - placed cells
     - 70,360
     - 70,358 (17 added, 19 removed, none moved or resized)
   * - nets rerouted (sign-off ``frozen``)
     - 632 (goal: at most 700)
     - 73 (goal: at most 80)
   * - line and branch coverage
     - 98.9% / 97.3%
     - 98.9% / 97.3%

Open at release 1.2: the SS timing model of its top reads
``apb_pready``'s early clock-to-output 30.3 ps earlier than the routed top,
the same arc and cause as release 1.1's (row ``check_models`` of
``signoff/pending``); DRC windows that no seed has drawn (the windows that
hold the new cells were all drawn on this layout, ``runs/drc_seeds.rst``);
and the mutation survivors listed in *MARGARET-MFNR*, section Open items.

Release 1.1
-----------

Hand-off commit: 96fa5a6, which holds run G's record.

``STATUS`` bit 2, ``SATURATED``, reads 1 when a merged quad of the current
burst left the block with a sample at either rail (0x7FFF or 0x8000), a
sample that lands on a rail exactly included (*MARGARET-MFNR interface*,
section Registers). It was made as a functional ECO on release 1.0.1's
routed top: the RTL, model and testbench changes are patches in ``eco/``,
and ``flow/top/saturated_patch.tcl`` copies the changed registers' cones
into the routed database, places the 255 new cells in free sites with
every other cell held, sweeps the 47 gates of the old read cone and routes
461 nets again (``runs/r16_saturated_eco.rst``). Its top is
``margaret_mfnr_saturated`` in ``build/handoff/`` and ``views/``; the cell
is still ``margaret_mfnr``, and its abstract is release 1.0.1's.

Run G's whole sign-off of ``margaret_mfnr_saturated`` (commit 1e1eafa,
from an empty ``build/``) passes every check, and so does the release run
at commit 96fa5a6 (*Release verdicts of release 1.1*):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0.1's top
     - release 1.1's top
   * - setup, worst corner
     - +57.8 ps
     - +57.8 ps
   * - hold, worst corner
     - +12.2 ps
     - +12.2 ps
   * - power
     - 226.96 mW
     - 226.89 mW
   * - static IR drop
     - 1.20%
     - 1.20%
   * - placed cells
     - 70,152
     - 70,360 (255 added, 47 removed, none moved or resized)
   * - nets rerouted (sign-off ``frozen``)
     - 
     - 632 (goal: at most 700)
   * - line and branch coverage
     - 98.9% / 97.3%
     - 98.9% / 97.3%, with the patched bench

Both columns are run G's. The views of ``margaret_mfnr_saturated`` under
``views/`` differ from release 1.0.1's top by the new registers' timing:
the ports, pins and outline are the same, and ``STATUS`` bit 2 reads the
flag (*MARGARET-MFNR integration*, section Release 1.1).

Run G gives release 1.1's top the further figures below, with the project's
checks that it ran. The tile and its figures, the latencies, the outlines
(sign-off ``frozen``) and the stage rule are release 1.0's. The ECO adds no
broadcast, and the fanout is release 1.0's as well.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1's top (run G)
   * - pins over a slew or load limit
     - none
   * - port paths against the ISP's 595 ps tree
     - every path met, worst FF output hold +8.4 ps (APB) and +11.3 ps (east)
   * - throughput
     - 1000 quads per 1,000 cycles
   * - size in synthesis of the patched top
     - 46,838 cells
   * - SLVT share of the routed top
     - 9.8% (6,869 of 70,360)
   * - insertion at the registers, mean, skew (flat timing, SS)
     - 505.7 to 579.1 ps, 550.2 ps, 73.4 ps
   * - flat timing of the hierarchy, setup at SS, hold at FF
     - +12.7 ps, +10.0 ps
   * - timing models of the top against the routed top, at TT and FF
     - within 15.4 ps
   * - scan
     - the 16 chains shift as sent, chain 2 with the three new flops (975
       top flops, 2,667 in all)

Open at release 1.1, besides release 1.0.1's items below: the SS timing
model of the ECO's top reads ``apb_pready``'s early clock-to-output 30.3 ps
earlier than the routed top (the same arc and cause as release 1.0.1's,
row ``check_models`` of ``signoff/pending``); survivor 31 of the patched
RTL's mutation run is argued and not shown by a test; the testbench checks
``merged_tvalid`` low from the second clock edge of a pixel reset, where
the RTL's output register keeps it for three edges, and no case of the
bench reaches that check (*MARGARET-MFNR interface*, section Ports).

Release 1.0.1
-------------

Hand-off commit: 96fa5a6, the same as release 1.1's. The tile is release
1.0's, and the top differs from release 1.0's only by the port hold
described below.

* Port paths against the ISP's tree. ``make check-ports`` times every port
  path with the outside registers clocked at 595 ps at SS and 334.0 ps at
  FF. On release 1.0's layout three outputs missed hold at FF by up to
  20.7 ps. The top's timing ECO stage now puts a delay cell ahead of the
  pin buffer of each output under 8 ps against that tree (112 cells), and
  every port path passes at both corners (``runs/r14_port_paths.rst``).
  The integration guide's table replaces its estimate.
* The SS timing model's ``apb_pready`` arc: the model writer's timer takes
  the two inputs of the reset bypass gate that share one net as switching
  together, which OpenSTA does not, so the model reads 26.3 ps earlier than
  the routed top on that arc. The check's bounds stay, and its row stays
  open with this cause (``runs/r15_model_arc.rst``).
* DRC windows: further seeds on the layouts of releases 1.0 and 1.0.1
  drew 721 of the top's 968 windows with no judged marker
  (``runs/drc_seeds.rst``); 247 windows are still undrawn, and this item
  stays open.
* Figures of *MARGARET-MFNR* corrected against the runs that they name,
  among them the top's SLVT share, 9.8% in run F.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run F)
     - release 1.0.1 (run G)
   * - setup, hold, worst corner
     - +57.8 ps, +12.2 ps
     - +57.8 ps, +12.2 ps
   * - port paths against the 595 ps tree, worst FF output hold
     - -20.7 ps (three outputs)
     - +7.1 ps east, +8.4 ps APB, +9.8 ps west (``make check-ports``)
   * - placed cells, cell area
     - 70,040, 11,475.9 um2
     - 70,152, 11,482.5 um2
   * - wire
     - 930,361 um
     - 930,434 um
   * - power
     - 226.96 mW
     - 226.96 mW
   * - SLVT share of the routed top
     - 9.8% (6,867 of 70,040)
     - 9.8% (6,867 of 70,152)

Run G signs off release 1.0.1's top as a whole run (SIGNOFF PASS, 30
passed; *Sign-off table*).

Release 1.0
-----------

Release 1.0 hands off the block as one hard macro on ASAP7. The top, ``margaret_mfnr``,
is 437.616 x 219.240 um and holds eight instances of the hardened tile
``merge_tile`` (67.392 x 92.880 um) and fourteen register-file macros. It
runs ``clk_pix`` at 952 ps and ``apb_clk`` at 4.0 ns. How you connect, clock,
reset, test and power it is in the integration guide (*MARGARET-MFNR
integration*).

Hand-off commit: 53cc507. The layouts, views and figures of this release come
from run F, the ``make signoff`` of commit 28c4a04, whose record commit
53cc507 adds.

Contents
~~~~~~~~

Both levels are delivered with the same set of files, built by ``make
handoff`` into ``build/handoff/<level>/``. The LEF and Liberty views are
also committed under ``views/<level>/``.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``<level>.gds``
     - layout, with the register files as empty cells in the top's
   * - ``<level>.lef``
     - abstract
   * - ``<level>_SS.lib``, ``<level>_TT.lib``, ``<level>_FF.lib``
     - timing views
   * - ``<level>.v``, ``<level>.pg.v``
     - netlist without and with power pins
   * - ``<level>_SS.spef``, ``<level>_TT.spef``, ``<level>_FF.spef``
     - parasitics
   * - ``<level>.func.sdc``, ``<level>.shift.sdc``
     - constraints of use and of scan shift
   * - ``latency_report.txt``, ``stage_report.txt`` (tile only),
       ``fanout_report.txt``
     - reports of the project's checks on the routed levels

Sign-off
~~~~~~~~

Both levels pass their whole sign-off runs (SIGNOFF PASS) in run F, from an
empty ``build/``, and again under the release bars at commit 53cc507.

.. list-table::
   :header-rows: 1

   * - figure
     - ``merge_tile``
     - ``margaret_mfnr``
   * - setup, worst corner
     - +16.9 ps
     - +57.8 ps
   * - hold, worst corner
     - +7.7 ps
     - +12.2 ps
   * - power
     - 7.50 mW
     - 227.0 mW, with each tile's
   * - static IR drop
     - 0.19% (limit 1.0%)
     - 1.20% (limit 2.0%), with 7.5 mW at each tile
   * - line and branch coverage
     - 98.7% / 96.8%
     - 98.9% / 97.3%
   * - die area
     - 6,259 um2
     - 95,943 um2
   * - size in synthesis, buffers and ties aside
     - 23,164 cells
     - 46,235 cells
   * - SLVT share, routed
     - 15.9%
     - 9.8%
   * - outline
     - 57.4% utilization at the floorplan, 61.1% routed, core 1.40:1
     - 1.996:1, 4 um column channels, 10 um spine
   * - insertion delay, skew
     - 207.7 to 244.4 ps, 36.8 ps
     - 505.7 to 579.1 ps, 73.4 ps over the hierarchy (flat timing at SS)
   * - broadcast fanout
     - 10
     - 6
   * - scan chains that shift as sent
     - 8
     - 16
   * - timing models against the routed level
     - within 3.3 ps at every corner
     - within 13.1 ps at TT and FF (the SS arc is under Open items)

Run F also gives these figures of the whole block:

.. list-table::
   :header-rows: 1

   * - figure
     - run F
   * - throughput (workload run on the RTL)
     - 1000 quads per 1,000 cycles
   * - weight latency
     - at most 11 cycles (four weight units)
   * - merge latency
     - 5 cycles in every tile
   * - stage rule after routing
     - none of the 14 tile stages under 524 ps
   * - flat timing of the hierarchy, setup at SS, hold at FF
     - +12.7 ps, +10.0 ps
   * - pins of the top over a slew or load limit
     - none

The figures are run F's (*Sign-off table*). Against release 0, the first
full pass, this release fixes the top's repeaters in the column channels,
feeds the noise settings through one buffer per tile column, aims the clock
tree's latest pins inside 595 ps, and ties the n-wells of the rows beside
the register files (*Top closure: repeater channels, the noise distribution
and the tree's targets*).

RTL freeze and outlines
~~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen from commit a81614a on. A later change to it needs a
reason from a report, a review or a failing test, and the commit that makes
the change names that reason. The last change before the freeze holds the
head of each tile chain low unless ``scan_en`` is high, so that the top's
scan flops ahead of it feed the tiles nothing in function
(``runs/r08_top_signoff.rst``). From the freeze on, ``make check`` covers
the lines and branches of both levels (the sign-off ``coverage`` check).

The routed layouts of commit a81614a have these outlines:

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

The outlines have not changed since. Run D (commit 6652893) and run F
(commit 28c4a04) give the same die areas at the close of the first full
pass from placement to sign-off.

Open items
~~~~~~~~~~

No sign-off item is open. These stay open outside the sign-off:

* The project's timing model check misses on one of the top's 148 SS
  constraints: the model gives ``apb_pready``'s early clock-to-output
  26.3 ps earlier than the routed top, on the safe side but 1.3 ps past the
  check's bound (row ``check_models`` of ``signoff/pending``).

* The register file's abstract is an assumption that the macro's owner must
  confirm. The top is laid out against a copy of the kit's
  ``fakeregfile_128x64`` abstract whose M4 supply bars start 96 nm from the
  pin edge instead of 48 nm, 72 nm clear of the pins instead of 24 nm, so
  that wires can land on the pins. Sign-off takes the register files as
  black boxes by their LEF pins, so no check judges the change. If the real
  macro keeps the kit's bars, the top's wires on the 2,730 pins of its
  thirteen 128 x 64 instances (run D's layout, and the same 2,730
  in run F's) break M4 spacing. The
  integration guide, section Register-file abstract, gives the reason and
  the remedies.
* DRC is judged on a sample of 10 um windows at each level, and the top's
  windows were not all drawn (365 of 968 drawn, the tile's 67 of 70, with no judged marker).
* Seven mutants survive the mutation runs (four at the top, three in the
  tile); none changes an output, one by proof and six by argument.

Open items at release 1.3
-------------------------

The items that stood open at release 1.3, with their history:

* Release 1.3's power goal (``margaret_mfnr_low_power:goals:own_power_mw``):
  the top's own power is 44.067 mW against at most 37.927 mW. The three
  ECO measures (downsizing, removal of repair buffers, smaller clock leaf
  buffers) took 0.553 mW. The rest lies in the registers' clock pins, the
  clock tree and the repeaters of the long nets across the tile array
  (``runs/r19_power_breakdown.rst``). Clock gates on the registers that
  hold still, estimated at no more than 3.27 mW, need RTL gates and a new
  layout of the top and were not made; even with them the goal would not be
  reached on this workload (``runs/r20_power_recovery.rst``). Release 1.3 is
  not signed off at that goal; every other check of its top passes.
* Release 1.3 thins the port paths' margin against the ISP's tree: the
  west inputs' SS setup from +18.9 to +6.6 ps and ``merged_tready`` into the
  drain from +17.9 to +11.3 ps (``make check-ports-low-power``); the hold at
  the worst corner falls from +12.2 to +7.5 ps at sign-off. All pass.

* The timing model check (``check_models``): the SS models of the tops
  give ``apb_pready``'s early clock-to-output on a falling edge earlier
  than the routed top, pessimistic and past the check's 25 ps bound:
  26.3 ps for release 1.0.1's top (run G), 30.3 ps for release 1.1's (run
  G), 30.3 ps for release 1.2's (run H) and 30.9 ps for release 1.3's (run
  I); the other 147 SS constraints of each top and every TT, FF and tile
  constraint pass (``make
  check-models``). The cause, traced on release 1.0's top,
  is in the model writer: its timer takes the two inputs of the APB reset
  bypass gate that share one net as switching together, and the routed
  top's timing does not (``runs/r15_model_arc.rst``). The bound stays.
* The register file's abstract is an assumption that the macro's owner must
  confirm. The top is laid out against a copy of the kit's
  ``fakeregfile_128x64`` abstract, written at build time, whose M4 supply
  bars start 96 nm from the pin edge instead of 48 nm. They then stand 72 nm
  clear of the 24 nm pins instead of 24 nm, so that wires can land on the
  pins. Sign-off takes the register files as black boxes by their LEF pins,
  so no check judges the change. If the real macro keeps the kit's bars, the
  top's wires on the 2,730 pins of its thirteen 128 x 64 instances (run D's
  layout, and the same 2,730 in run F's) break M4 spacing (*MARGARET-MFNR integration*, section
  Register-file abstract).
* DRC is judged on a sample of each die's 10 um windows, 194 of the
  top's 968 a run. Besides the whole sign-off runs, further seeds drew
  67 of the tile's 70 windows and, on the layouts of releases 1.0, 1.0.1
  and 1.2, 742 of the top's 968, all with no judged marker
  (``runs/drc_seeds.rst``). Every window that holds a cell of release
  1.2's ECO was drawn on its layout. On release 1.3's layout the whole run
  and seeds 77, 102 and 33 drew the windows of 3,144 of its 3,408 changed
  cells (92.3%); 264 cells in 32 windows stay undrawn there. 226 windows of the top are still
  undrawn, nearly all over the north and south rows of the tile array west
  of x = 358 um, which seeds draw rarely.
* Survivors of the mutation runs, none of which changes an output of the
  top for legal input by the proofs and arguments of
  ``runs/r18_survivors.rst``. Release 1.2's run
  leaves the survivors of release 1.1's: 1, 31, 34 and control survivors
  93 and 101, and release 1.3's run, on the same RTL and bench, the same
  five. Survivors 1 and 34 are proved equivalent at the tile (``make
  equiv-mutant``), and the tile's survivor 103 (the replay counter's reset)
  inside a harness of the top's scheduler with Yosys and ABC, where the
  equivalence checker gave no answer (``make prove-mutant``). The proofs of
  93, 101 and the tile's 111 were stopped undecided after about 20 minutes
  each; they and 31 and the tile's 3 stay argued, with no test or proof.
  No survivor got a killing test, because none of them can reach an output.
* The testbench's check of ``merged_tvalid`` during a pixel reset and the
  RTL of releases 1.0.1 and 1.1 disagree: their output register follows
  the reset through its three-stage pipeline, so a sink can take a quad at
  each of the first four reset edges, while the check expects ``merged_tvalid`` low from the
  second. Release 1.2 closes it: its cases put a quad at the port at each
  of the reset's first three edges, fail on release 1.1's RTL and netlist
  and pass on release 1.2's (``runs/r17_valid_reset_eco.rst``). For
  releases 1.0.1 and 1.1 it stays their known behaviour (*MARGARET-MFNR
  interface*, section Ports).
* The stage rule's ceiling at placement: seven tile stages over 810 ps
  before repair (r02); after routing none is under the floor.
* The repeater channels are meant for the planned repeaters and column
  buffers alone. On release 1.2's layout no other cell has its centre in a
  channel, and 12 overlap a channel's edge: 9 buffers of the router's
  repair, 2 hold cells and one long net's planned driver (``make
  count-channel-cells``; the same 12 on the layouts of releases 1.0.1 and
  1.1). Run E's count of 17 buffers in the channels (r13) was not taken by
  this query, so the two figures are not comparable; none of the 12 was
  moved.
* The tile's own report reads hold at FF 2.6 ps better than the flat
  timing of the tile; the gap was not traced path by path (r13).
* The scan checks of the tops build a Verilator model of the whole
  hierarchy. With ``THREADS=2``, beside DRC draws, the build of
  ``make check-scan-saturated`` ran past its 3,000 s time-out and the check
  failed; with ``THREADS=8``, alone, it built and passed, its compilers
  holding about 21 GB together. Run it with 8 threads and nothing large
  beside it.
* No fault simulation or ATPG was run at either level; the scan checks
  shift patterns through the chains in simulation only.
