Runs
====

Each record below covers a run that decided something. Timing is at SS
(0.63 V, 100 C) with 5% derate and the clock uncertainty, with ideal clocks
and placement parasitics up to the clock tree, so every figure here is an
estimate until routing.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area (um2)
   * - r01 first synthesis
     - both
     - synthesis
     - 
     - 
     - not run
     - 
     - 
     - tile 3,055, top 10,975
   * - r02 tile, two units
     - tile
     - placement
     - -38.3
     - -929
     - not run
     - not routed
     - not routed
     - 2,251 (cells)
   * - r02 tile, four units
     - tile
     - placement
     - -35.0
     - -2,188
     - not run
     - not routed
     - not routed
     - 3,378 (placed)
   * - r02 tile, synthesis derate
     - tile
     - placement
     - -18.0
     - -189
     - not run
     - not routed
     - not routed
     - 3,414 (placed)
   * - r03 top, first
     - top
     - placement
     - -1,302
     - -780,000
     - not run
     - not routed
     - not routed
     - 64,591 (placed, with macros)
   * - r03 top, regions
     - top
     - placement
     - -403
     - -41,500
     - not run
     - not routed
     - not routed
     - 
   * - r03 top, run 9
     - top
     - placement
     - -11.1
     - -52
     - not run
     - not routed
     - not routed
     - 64,659 (placed, with macros)
   * - r04 function checks
     - both
     - RTL
     - 
     - 
     - 
     - 
     - 
     - 
   * - r05 tile, routed
     - tile
     - GDS, sign-off PASS
     - +25.0 (SS)
     - 0
     - +7.4 (FF)
     - 0
     - 0
     - 3,565 (cells)
   * - r06 top, 15 um trial spine
     - top
     - detailed route (not taken)
     - +31.7 (SS)
     - 0
     - +5.7 (FF)
     - 0 (raw capacity)
     - 3,336
     - 
   * - r06 top, 10 um spine
     - top
     - global route
     - 
     - 
     - 
     - 62,139
     - not routed
     - 
   * - r08 run C (commit a81614a)
     - top
     - sign-off (whole run)
     - +23.5 (SS)
     - 0
     - -1.6 (FF)
     - 0 (router)
     - 0
     - 11,424 (cells)
   * - r09 long-net reach 90 um
     - top
     - global route (stopped)
     - -592.7 (placement)
     - -353,988 (placement)
     - not run
     - 651 (global route, 1.72 M um)
     - not routed
     - 
   * - r09 slow nets buffered in the ECO
     - top
     - ECO detailed route (stopped)
     - 
     - 
     - 
     - 66,211 nets routed again
     - 47,236 after 3 passes
     - 
   * - r09 repeaters put back after placement
     - top
     - ECO (stopped)
     - -815.7 (SS, routed)
     - -182,776
     - -15.2 (FF)
     - 362,260 (incremental)
     - 5,355
     - 
   * - r09 run D (commit 6652893)
     - top
     - sign-off (whole run)
     - +9.9 (SS)
     - 0
     - +7.8 (FF)
     - 132 (global route)
     - 0
     - 11,179 (cells)
   * - r10 hand-off views
     - both
     - views of the run D layout
     - 
     - 
     - 
     - 
     - 
     - 
   * - r21 S1, release 2.0 without recovery
     - top
     - sign-off (whole run, trial)
     - +33.4 (SS)
     - 0
     - +8.0 (FF)
     - 0 (global route)
     - 0
     - 12,326 (cells)
   * - r21 S3, downsizing to 25 ps
     - top
     - routed, power recovery
     - +15.2 (SS, layout's extraction)
     - 0
     - +2.2 (FF, layout's extraction)
     - 0 (global route)
     - 0
     - 
   * - r21 run J, release 2.0 (commit 9b57c95)
     - top
     - sign-off (whole run, make signoff)
     - +16.4 (SS)
     - 0
     - +0.2 (FF)
     - 0 (global route)
     - 0
     - 12,093 (cells)
   * - r21 S2, release 2.0 (working build)
     - top
     - sign-off (whole run)
     - +16.4 (SS)
     - 0
     - +0.2 (FF)
     - 0 (global route)
     - 0
     - 12,093 (cells)
   * - r22 K, release 2.1 (working build)
     - top
     - sign-off (whole run, --record)
     - +38.4 (SS)
     - 0
     - +5.9 (FF), +0.2 (FF, shift)
     - 0 (global route)
     - 0
     - 12,010 (cells)
   * - r23 L, release 2.2 (working build)
     - top
     - sign-off (whole run, --record)
     - +13.1 (SS)
     - 0
     - +8.6 (FF, function and shift)
     - 0 (global route)
     - 0
     - 11,923 (cells)

The pictures ``merge_tile_placed.png`` and ``margaret_mfnr_placed.png`` are
written by ``scripts/picture.tcl`` from the placed layouts of r02 and r03.
``signoff_merge_tile.txt`` is an excerpt of the tile's whole sign-off run
of r05.

``signoff.csv`` holds the main figures of each level's last whole sign-off
run. The sign-off command writes it when run with ``--record``, and its
``record`` check holds later runs to it within 2%.

Records after r07: ``r08_top_signoff.rst`` holds the first whole sign-off
runs of the routed top (runs A and C, at commits b157b55 and a81614a), the
fixes between them and the check-only run at commit 941b4b1;
``r09_top_spine_repair.rst`` the repairs that keep cells in the spine, three
trials that were stopped, and run D (commit 6652893), the top's run within
``make signoff``. ``signoff_margaret_mfnr.txt`` and ``signoff_merge_tile.txt``
are excerpts of the last whole run of each level (both from that
``make signoff``) at the time; they are now run F's. ``r10_mutant_survivors.rst`` gives the reason that each
survivor of the top's mutation check changes no output, and the level sweep
case that uses every level's noise registers. ``r11_clock_readings.rst`` compares the readings of
the clock's insertion delay and skew by the flat timing, the layout's
report and the sign-off, and records the fix of the flat timing.
``r12_handoff_views.rst`` holds the first ``make handoff``
on run D's layouts and the timing model check of both levels.
``r13_top_closure.rst`` records the repeater channels, the noise
distribution, the tree's new targets and the wells beside the register
files, and runs E and F.

Run F, the ``make signoff`` from an empty ``build/`` at commit 28c4a04,
gives the release's figures: ``signoff_merge_tile.txt`` and
``signoff_margaret_mfnr.txt`` are excerpts of its two sign-off runs,
``signoff_table.rst`` is the table that it wrote, ``signoff.csv`` its
record, and ``margaret_mfnr_routed.png`` a picture of its routed top
(``merge_tile_routed.png``: the tile, whose layout has not changed since
commit a81614a). ``release_1.0.txt`` holds the verdicts of both levels under
``signoff run --release`` at commit 53cc507, ``handoff_reports.txt`` the
verdicts of the reports that ``make handoff`` wrote in run F, and
``drc_seeds.rst`` the further draws of DRC windows.

Later records: ``r14_port_paths.rst`` times the port paths against the
ISP's 595 ps tree and mends their hold at FF (release 1.0.1);
``r15_model_arc.rst`` traces the SS timing model's ``apb_pready`` arc;
``r16_saturated_eco.rst`` is release 1.1's functional ECO and run G, the
build of commit 1e1eafa from an empty ``build/`` whose whole runs sign off
the tile and the tops of releases 1.0.1 and 1.1; ``r17_valid_reset_eco.rst``
is release 1.2's functional ECO; ``r18_survivors.rst`` gives the test or
proof of each mutation survivor.

Run H is ``make signoff`` in a fresh clone of commit 8d44087, from an empty
``build/`` on 8 threads. ``signoff_merge_tile.txt`` and
``signoff_margaret_mfnr_valid_reset.txt`` are excerpts of its two whole
runs, ``signoff_margaret_mfnr_saturated.txt`` of release 1.1's top signed
off again in the same build, ``signoff_table.rst`` the table that it wrote,
and ``signoff.csv`` its record. ``release_1.2.txt`` holds the verdicts of
the tile and release 1.2's top under ``signoff run --release`` at the
release commit. The excerpts of runs F and G are in the history of these
files.

Run I is ``make signoff`` in a fresh clone of commit d002a14; its record is
``r20_power_recovery.rst`` with ``r19_power_breakdown.rst``, and
``release_1.3.txt`` holds the tile's verdict under ``signoff run
--release``. ``r21_spare_base.rst`` is release 2.0, the new layout of the
top with islands of spare cells, and run J, ``make signoff`` in a fresh
clone of commit 9b57c95, whose excerpts are ``signoff_merge_tile.txt`` and
``signoff_margaret_mfnr_spare.txt`` and whose table is ``signoff_table.rst``;
``release_2.0.txt`` holds the tile's verdict under ``signoff run --release``.
``margaret_mfnr_spare_routed.png`` is a picture of
release 2.0's routed top (``scripts/picture.tcl``), and
``margaret_mfnr_spare_islands.png`` marks its islands by region over the
top's cells (``scripts/spare_picture.py``, ``make picture-spare``).

``r22_reset_mend.rst`` is release 2.1, the mend of the resets at the ports
laid out again with release 2.0's islands, and run K, its whole sign-off
with ``--record`` and the project's checks in the working build at commit
6d605f4. Its excerpts are ``signoff_merge_tile.txt`` and
``signoff_margaret_mfnr_reset_mend.txt``, its table ``signoff_table.rst``,
and ``margaret_mfnr_reset_mend_routed.png`` a picture of its routed top
(``scripts/picture.tcl``, ``make picture-spare``). ``release_2.1.txt``
holds both levels' verdicts under ``signoff run --release``. The excerpts
and table of run J are in the history of these files.

``r23_coarse_resync.rst`` is release 2.2, the mend of the coarse port's
resynchronization after a reset laid out again with release 2.0's islands,
and run L, its whole sign-off with ``--record`` and the project's checks in
the working build at commit 6d0574e. Its excerpts are
``signoff_merge_tile.txt`` and ``signoff_margaret_mfnr_coarse_resync.txt``,
its table ``signoff_table.rst``, and ``margaret_mfnr_coarse_resync_routed.png``
a picture of its routed top (``scripts/picture.tcl``, ``make
picture-spare``). The excerpts and table of run K are in the history of
these files.
