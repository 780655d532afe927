Release 1.3: power recovery of the top
======================================

Release 1.3 (``margaret_mfnr_low_power``) is release 1.2's routed top with
three power-recovery stages run on it after its patch and before fill. The
RTL, the synthesized netlist, the testbench and the workload are release
1.2's; the tile is unchanged. The goal is the top's own power, the
sign-off's ``power_mw - macro_power_mw``, at most 85% of release 1.2's
44.620 mW, that is 37.927 mW (``runs/r19_power_breakdown.rst``). The goal is
missed: release 1.3's own power is 44.067 mW, 0.553 mW (1.24%) below
release 1.2. Every other target of release 1.2 holds. The goal stands open
in ``signoff/pending``.

Figures are from the build of run H (release 1.2's own sign-off run) and,
for release 1.3, from its whole sign-off runs in the same build (``make
signoff-low-power``, 8 threads): one alone, before its goals on cell counts
and its pending row were written (32 minutes; it failed only by the power
goal and the missing record), and one with ``--record`` and three DRC draws
beside it (48 minutes; SIGNOFF OPEN, 30 checks passed, the power goal open),
which gave the same figures, unless a row names another source.

The stages
----------

Each stage is a script of its own (``flow/top/low_power_resize.tcl``,
``low_power_unbuffer.tcl``, ``low_power_leaves.tcl``, with the shared
procedures in ``low_power.tcl``), a make target of its own, and saves its
database (``build/margaret_mfnr_low_power/STAGE.odb``) before the next
starts from it. Each opens the slow and fast corners, times the start on its
own extraction, changes cells, legalizes only the changed cells with every
other cell held, routes again only the nets whose pins changed (global
route incremental, then detailed route), extracts and times the result, and
writes its changed cells (``STAGE_changes.tsv``) and rerouted nets
(``STAGE_nets.txt``). No stage touches a register, a clock gate, a macro, a
``hold*`` or ``port_hold*`` cell (the latter stay dont_touch, DR-23), or,
but for the third stage, a cell on a clock net. Every stage ran with 0
router violations.

1. **Downsizing of cells with setup slack.** The router's power recovery
   (``repair_timing -recover_power 100``) with a setup margin of 40 ps on
   the stage's extraction (release 1.2's worst path read 48.3 ps there and
   57.7 ps at sign-off), no threshold swap, no moves, no buffering, no
   rebuilding of logic. The cells between the input ports and their first
   registers are held (4,722 cells), since those paths have less setup
   slack against the ISP's tree than the constraints show (DR-23). A first
   try with a 60 ps margin changed nothing, since 23 ends already stood
   under it. Result: 3,348 cells resized (2,851 one or more sizes down, 487
   up, 10 to a cell of the same drive), 136 of them moved by legalizing,
   6,238 nets routed again.
2. **Removal of the buffers that repair added and that no limit needs.**
   Candidates: ``load_slew``, ``rebuffer``, ``fanout`` and ``max_length``
   buffers with 80 ps of setup slack at their output, whose driver is a
   cell, whose merged net keeps at most 24 loads and spans at most 60 um;
   the cells between the registers and the output ports are held (304
   cells), so that no output path gets faster against the tree's hold
   (DR-23). Of 1,017 candidates the resizer removed 505 (it keeps a buffer
   on a net that the constraints name). On the routed extraction, 40 of them
   were put back where they stood with their masters: 37 for setup under
   the 40 ps margin, 3 for nets over a slew or load limit (with the nets
   under case analysis judged too, as the sign-off judges them). Hold was
   judged at every load, in function and in shift (``scan_en`` held high
   for that reading). A second round put back none.
3. **One size smaller for the clock tree's leaf buffers.** The 282
   ``clk_pix`` leaf buffers (of 295) whose registers stand at least 5 ps
   under 580 ps at SS went one size down (``BUFx8`` to ``BUFx6f``,
   ``BUFx6f`` to ``BUFx4``), and their nets were routed again. A leaf was
   put back if its registers passed 580 ps at SS, or missed 40 ps of setup
   as launch or 10 ps of hold as capture, at the data inputs or at the scan
   inputs in shift: 4 for setup, 2 for hold. 276 stay resized. No gate was
   added to the tree (DR-24).

Estimated and measured savings
------------------------------

The estimates are those of the breakdown, made before any change. The
measured figures of each stage are the router's power of the stage's
database on its own extraction and release 1.2's workload activity (``make
power-stages``); they start from 45.332 mW for release 1.2's patched top on
the same extraction, 1.6% above the sign-off's, since the layout's
extraction is not the sign-off's. The 40 buffers put back have no activity
there. The last row is the sign-off's.

.. list-table::
   :header-rows: 1

   * - measure
     - estimate
     - measured
     - cells changed, and where
   * - 1, downsizing
     - about 0.5 mW
     - -0.307 mW (45.332 to 45.025)
     - 3,348 resized: 1,278 repair buffers, 682 floorplan repeaters, 468 in
       the back end, 443 in the output drain and FIFO, 332 other top-level
       cells, 77 in the broadcast source, 68 elsewhere
   * - 2, buffer removal
     - at most 0.48 mW
     - -0.073 mW (45.025 to 44.952)
     - 505 repair buffers removed, 40 put back, all top-level; 256 of the
       removed ones had been resized by stage 1
   * - 3, leaf buffers
     - about 0.2 mW
     - -0.171 mW (44.952 to 44.781)
     - 276 leaf buffers of the clock tree
   * - all, sign-off
     - 
     - -0.553 mW (44.620 to 44.067)
     - 3,368 resized, 505 removed, 40 added, 132 moved (sign-off ``frozen``)

The changes over the routed top (``make picture-low-power``; blue: resized
cells, green: resized leaf buffers, red: the places of removed buffers,
orange: buffers put back; grey: the tiles and register files):

.. image:: margaret_mfnr_low_power_changes.png
   :width: 700
   :alt: release 1.3's changed cells over the west band, the spine and the east band

The changes lie in the west band (feeders and broadcast), along the spine
and in the east band (back end and output); the tile array and the channels
between its columns hold none, since the floorplan's repeaters there are
``BUFx8`` cells on long nets that the 40 ps margin or the held input paths
keep.

Before and after, by group and by hierarchy
-------------------------------------------

From ``make power-compare``: the router's power of both final databases on
the sign-off's own typical extraction and activity of each release's run
(release 1.3's activity is its own workload run on its final netlist).

.. list-table:: release 1.2 -> 1.3, workload, by group
   :header-rows: 1

   * - 
     - cells before
     - cells after
     - mW before
     - mW after
     - change mW
   * - registers
     - 15595
     - 15595
     - 17.656
     - 17.668
     - +0.012
   * - buffers and repeaters
     - 10368
     - 9903
     - 15.121
     - 14.673
     - -0.449
   * - clock network
     - 1056
     - 1056
     - 5.703
     - 5.549
     - -0.154
   * - combinational
     - 32023
     - 32023
     - 5.455
     - 5.462
     - +0.007
   * - hold cells
     - 11316
     - 11316
     - 0.686
     - 0.716
     - +0.030
   * - all own cells
     - 70358
     - 69893
     - 44.621
     - 44.067
     - -0.553

.. list-table:: release 1.2 -> 1.3, workload, by hierarchy
   :header-rows: 1

   * - 
     - cells before
     - cells after
     - mW before
     - mW after
     - change mW
   * - top level: floorplan repeaters
     - 6591
     - 6591
     - 13.024
     - 12.851
     - -0.173
   * - back end
     - 15518
     - 15518
     - 9.967
     - 9.980
     - +0.013
   * - top level: clock tree
     - 840
     - 840
     - 5.672
     - 5.518
     - -0.154
   * - column hops
     - 3120
     - 3120
     - 4.048
     - 4.052
     - +0.004
   * - output
     - 9508
     - 9508
     - 3.368
     - 3.370
     - +0.001
   * - feeders
     - 3673
     - 3673
     - 2.272
     - 2.278
     - +0.006
   * - top level: repair buffers
     - 3055
     - 2590
     - 1.619
     - 1.340
     - -0.279
   * - replay read and broadcast
     - 1759
     - 1759
     - 1.475
     - 1.479
     - +0.004
   * - return hops
     - 512
     - 512
     - 1.006
     - 1.007
     - +0.000
   * - top level: other cells
     - 2324
     - 2324
     - 0.711
     - 0.702
     - -0.009
   * - top level: hold cells
     - 11204
     - 11204
     - 0.685
     - 0.715
     - +0.030
   * - port buffers and port hold cells
     - 689
     - 689
     - 0.464
     - 0.468
     - +0.004
   * - replay write and schedule
     - 450
     - 450
     - 0.182
     - 0.182
     - -0.000
   * - APB block
     - 6670
     - 6670
     - 0.069
     - 0.069
     - +0.000
   * - spine registers: reset pipeline
     - 66
     - 66
     - 0.042
     - 0.042
     - -0.000
   * - settings copies
     - 3282
     - 3282
     - 0.006
     - 0.006
     - -0.000
   * - settings handshake synchronizers
     - 17
     - 17
     - 0.004
     - 0.004
     - -0.000
   * - register file wrappers: write enables and ties
     - 1070
     - 1070
     - 0.003
     - 0.003
     - -0.000
   * - reset synchronizers
     - 10
     - 10
     - 0.003
     - 0.003
     - -0.000
   * - all own cells
     - 70358
     - 69893
     - 44.621
     - 44.067
     - -0.553

The pasted tables are the output of ``make power-compare`` (``scripts/power_tables.py``).

Why 15% was not reached
-----------------------

The three measures that an ECO on the routed top can take reached 0.553 mW
of the 6.693 mW that the goal asks. The breakdown puts 11.7 mW in the
registers' clock pins (their power with the clocks running and the data
still), 5.7 mW in the clock tree and 13.0 mW in the floorplan's repeaters,
whose switching follows the workload's data on wires that span the tile
array. Downsizing changed 3,348 of the 42,391 combinational cells and buffers (one
in thirteen): the rest stand on paths within 40 ps of the clock, between
the input ports and their registers, or are already the smallest size that
meets their slew and load limits. Removing repair's buffers moves their wires'
switching to their drivers, so it takes only the buffers' own internal
power, and half of the candidates stand on nets that the constraints name.
A smaller leaf buffer saves its own internal power, but each leaf drives
about 45 registers within 40 um, and its registers' hold at FF leaves
little room.

Clock gates are the only measure that reaches the clock pins. On the
routed tree a gate may only take the place of a leaf buffer whose
registers all hold still together (DR-24): 14 leaves drive only registers
that change in under 2% of the workload's cycles, with 0.64 mW in all, but
their registers belong to several modules with different enables. A gate
on every register that holds still would take at most 3.27 mW (1,959
registers), and needs RTL gates, a proof at every port and a new clock
tree, that is a new layout of the top. Even with it, the measures add up to
about 3.8 mW, under the goal's 6.69 mW, so no new layout was made for
release 1.3. The rest of the own power rests on registers and repeaters
whose data change with the workload: only fewer toggles (holding pipeline
registers while their data is not valid, which changes what they hold and
needs a proof at the ports rather than register by register) or shorter
wires (another floorplan) would reach it.

Three attempts were made, each judged on its routed database before the
next, and release 1.3 is released from the best one, the last, which holds
every other target. ``margaret_mfnr_low_power:goals:own_power_mw`` stands
in ``signoff/pending`` with the figure.

Timing, ports, electrical and IR, before and after
--------------------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (run H)
     - release 1.3
     - source
   * - setup, worst corner and mode
     - +57.7 ps
     - +36.1 ps
     - sign-off ``slack``
   * - hold, worst corner and mode
     - +12.2 ps
     - +7.5 ps
     - sign-off ``slack``
   * - pins over a slew or load limit
     - 0
     - 0
     - sign-off ``electrical``
   * - static IR drop
     - 1.20%
     - 1.19%
     - sign-off ``ir``
   * - power, own power
     - 226.89 mW, 44.620 mW
     - 226.31 mW, 44.067 mW
     - sign-off ``power``, goal ``own_power_mw``
   * - register files' Liberty power (not counted, DR-22)
     - 81.298 mW
     - 81.273 mW
     - sign-off ``power/instances.tsv``
   * - west input setup against the 595 ps tree (SS)
     - +18.9 ps
     - +6.6 ps (``alt0_tuser[0]`` to a feeder's skid register)
     - ``make check-ports-valid``, ``make check-ports-low-power``
   * - east input setup, ``merged_tready`` into the drain (SS)
     - +17.9 ps
     - +11.3 ps
     - the same
   * - south input setup, ``coarse_tdata`` (SS)
     - +17.8 ps
     - +18.5 ps
     - the same
   * - output hold at FF, APB, east, west
     - +8.4, +11.2, +9.8 ps
     - +8.9, +12.5, +10.6 ps
     - the same
   * - outside latency at which every port path meets, SS
     - 462.1 to 612.8 ps
     - 463.0 to 601.6 ps
     - the same
   * - insertion at the registers, skew (flat, SS)
     - 505.7 to 579.1 ps, 73.4 ps
     - 505.9 to 582.1 ps, 76.2 ps
     - ``make check-flat-timing-valid``, ``make check-flat-timing-low-power``
   * - flat setup at SS, hold at FF
     - +12.7 ps, +10.0 ps
     - +12.7 ps, +9.5 ps
     - the same
   * - skew at FF (flat)
     - 39.3 ps
     - 41.2 ps
     - the same
   * - broadcast fanout
     - 6 loads
     - 6 loads
     - ``build/handoff/margaret_mfnr_low_power/fanout_report.txt``
   * - SLVT share of the routed top
     - 9.8% (6,869 of 70,358)
     - 9.8% (6,829 of 69,893)
     - ``make check-slvt``

The port check passed after each stage (``make check-ports-low-power-stages``,
on each stage's own extraction): every port path met at SS for an outside
latency of 463.0 to 612.8 ps after stage 1, to 604.8 ps after stage 2 and to
601.6 ps after stage 3, and at FF for 256.3 to 343.1, 260.1 to 342.6 and
257.6 to 342.6 ps. Stage 1 held the input paths; stages 2 and 3 did not,
and the west and east input paths lost 12.3 and 6.6 ps against the tree
there. They still meet at 595 ps.

In run I (``make signoff`` in a fresh clone of commit d002a14, which rebuilt
release 1.3 with the same final DEF and sign-off figures), the scan shift of
release 1.3's top passes through all 16 chains (``make check-scan-low-power``),
release 1.2's reset cases pass on release 1.3's routed netlist (``make
valid-cases-on-low-power-netlist``), and the timing models of release 1.3's
top pass at TT and FF (worst -14.4 and -15.7 ps) and miss at SS only on
``apb_pready``'s early clock-to-output, -30.88 ps against the 25 ps bound,
the arc of release 1.2's model (-30.33 ps; row ``check_models`` of
``signoff/pending``).

What was not run
----------------

- No new layout with clock gates, and no RTL patch: no ``eco_low_power/``
  exists. The clock gate estimates above are upper bounds from the
  breakdown.
- The measured figures of each stage use the layout's own extraction, not
  the sign-off's; only the last row and the tables above are the sign-off's
  extraction.
- Glitch power: the sign-off's activity comes from a run without cell
  delays. Downsizing and buffer removal change delays, so their effect on
  glitches is not in any figure.
- ``signoff run --release`` on release 1.3's configuration: its open goal
  fails the release bars by rule. The tile's release run passed at commit
  2566c81 (``runs/release_1.3.txt``), and release 1.2's whole run passed
  again in run I's build.
- ``make signoff-top`` and ``make signoff-saturated`` (releases 1.0.1 and
  1.1) were not run again in run I's build, and ``make checks-older`` was
  not run there.
- A saving on a register file's clock pin: the 0.025 mW by which their
  Liberty power fell (sharper or softer clock edges at their pins) counts
  toward nothing.
