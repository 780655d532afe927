MARGARET-MFNR release notes
===========================

MARGARET-MFNR, the Laplacian-pyramid multi-frame merge of the camera ISP, is
handed off as one hard block on ASAP7. Release 1.3 recovers power on the
top's own cells without a change of function; release 1.2 drops ``merged_tvalid``
at the first clock edge of a pixel reset; release 1.1 adds a read-only flag
for clamped output; release 1.0.1 closes the port paths against the ISP's
clock tree. All keep release 1.0's tile and outline.

Release 1.3
-----------

Hand-off commit: 2566c81, which holds run I's record (``make signoff`` in a
fresh clone of commit d002a14, ``runs/signoff_table.rst``). At that commit
the tile passes under the release bars (``runs/release_1.3.txt``); release
1.3's top was not run under them, since its open goal fails them by rule.
Release 1.2's top passes its whole sign-off again in run I's build.

Release 1.3 is release 1.2 with less power in the top's own cells, made as
an ECO on release 1.2's routed top after its patch and before fill
(``flow/top/low_power_*.tcl``, ``runs/r20_power_recovery.rst``). Its top is
``margaret_mfnr_low_power`` in ``build/handoff/`` and ``views/``; the cell is
still ``margaret_mfnr``. Function, ports, registers, pins, pin order,
outline, power grid and the tile are release 1.2's, and so are the RTL, the
synthesized netlist and the testbench.

Three stages change the routed top: 3,092 cells take other sizes where
their paths keep 40 ps of setup slack, 465 buffers that timing repair had
added are removed (505 taken out, 40 put back where a margin or limit
needed them), and 276 of the clock tree's leaf buffers go one size down.
No register, clock gate, hold cell or port hold cell changes.

The goal was a cut of 15% of the top's own power, ``power_mw -
macro_power_mw``, from release 1.2's 44.620 mW to at most 37.927 mW. The cut
reached is 0.553 mW (1.24%), to 44.067 mW, so release 1.3 is **not signed
off at that goal**: ``margaret_mfnr_low_power:goals:own_power_mw`` stands
in ``signoff/pending``, and the sign-off's verdict on release 1.3 is OPEN
with every other check passing. Most of the own power lies in the
registers' clock pins, the clock tree and the repeaters of the long nets
across the tile array; clock gates, which reach the first two, need RTL and
a new layout and were estimated at no more than 3.27 mW
(``runs/r19_power_breakdown.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2's top (run H)
     - release 1.3's top
   * - setup, worst corner
     - +57.7 ps
     - +36.1 ps
   * - hold, worst corner
     - +12.2 ps
     - +7.5 ps
   * - SS input setup against the ISP's tree, west, east (``make check-ports``)
     - +18.9 ps, +17.9 ps
     - +6.6 ps, +11.3 ps
   * - power, the top's own power
     - 226.89 mW, 44.620 mW
     - 226.31 mW, 44.067 mW
   * - static IR drop
     - 1.20%
     - 1.19%
   * - placed cells
     - 70,358
     - 69,893 (3,368 resized, 505 removed, 40 added, 132 moved)
   * - insertion at the registers, skew (flat timing, SS)
     - 505.7 to 579.1 ps, 73.4 ps
     - 505.9 to 582.1 ps, 76.2 ps

The power of the top's own cells in each mode, and what the figures leave
out, is given in *MARGARET-MFNR integration*, section *Power*.

Open at release 1.3: the power goal above; the SS timing model arc of
``apb_pready`` (row ``check_models``); DRC windows that no seed has drawn
(``runs/drc_seeds.rst``); and the mutation survivors listed in the README.

Release 1.2
-----------

Hand-off commit: 09ea483, which holds run H's record.

``merged_tvalid`` falls at the first ``clk_pix`` edge after ``rst_pix_n``
is asserted, the edge at which every ``tready`` falls, and stays low until
a quad follows the reset, as an AXI4-Stream source must (*AMBA AXI4-Stream
Protocol Specification*, section Reset). Releases 1.0 to 1.1 could offer a
quad for up to three edges of a pixel reset. The quads that the port did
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
tile and release 1.2's top (SIGNOFF PASS), and the release run at commit
09ea483 passes both (*Release verdicts of release 1.2*):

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
and the mutation survivors listed in the README.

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
     - 98.9% / 97.3%

Both columns are run G's. The views of ``margaret_mfnr_saturated`` under
``views/`` differ from release 1.0.1's top by the new registers' timing:
the ports, pins and outline are the same, and ``STATUS`` bit 2 reads the
flag (*MARGARET-MFNR integration*, section Release 1.1).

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

Hand-off commit: 96fa5a6, the same as release 1.1's. The tile is release 1.0's.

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
* Figures of the README corrected against the runs that they name, among
  them the top's SLVT share, 9.8% in run F.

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
     - 1.20% (limit 2.0%)
   * - line and branch coverage
     - 98.7% / 96.8%
     - 98.9% / 97.3%
   * - die area
     - 6,259 um2
     - 95,943 um2

The figures are run F's (*Sign-off table*). Against release 0, the first
full pass, this release fixes the top's repeaters in the column channels,
feeds the noise settings through one buffer per tile column, aims the clock
tree's latest pins inside 595 ps, and ties the n-wells of the rows beside
the register files (*Top closure: repeater channels, the noise distribution
and the tree's targets*).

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
