Tile clock tree, routing and sign-off
=====================================

The tile went from its placed database to a routed, filled layout, a GDS
and its LEF and Liberty views (SS, TT and FF, each written in a session of
its own from the SDC without port drivers). Then the sign-off command ran
on it in both modes.

.. list-table::
   :header-rows: 1

   * - stage
     - SS setup WNS (ps)
     - SS hold WNS (ps)
     - FF setup WNS (ps)
     - FF hold WNS (ps)
   * - after the clock tree and repair
     - +29.2
     - +23.4
     - +204.0
     - +7.6
   * - global route, repaired
     - +12.6
     - +20.9
     - +199.4
     - +9.9
   * - detailed route, extracted
     - +16.9
     - +9.7
     - +202.4
     - +3.4
   * - final, hold repaired on the extracted routes
     - +16.9
     - +20.4
     - +200.2
     - +9.9
   * - sign-off, func and shift
     - +24.95
     - +16.1
     - +204.6
     - +7.4

The clock tree has 148 buffers in six levels. Sign-off reads a latency of
212.6 ps at the registers, 31.7 ps of skew (limit 80), 15.1 ps of port skew
and 37.8 ps of clock slew (limit 60). The insertion delay is 137 ps under
the plan's 350 ps split, and no delay was added to reach it. The figure that
the ISP tree is balanced to is the 595 ps from the top's clock port, so the
top's tree must bring about 380 ps to the tile pins instead of 245.

Hold took 1,840 buffers. The first complete run left FF hold at +1.1 ps on
the input port paths (``live_alt[43]`` into ``live_alt_q[43]``), short of
the 4 to 6 ps that flat timing takes off inside a block, and the
electrical check failed ``port_buffers`` because ``live_valid`` and
``replay_valid`` went straight into AND gates. A buffer behind every input
that reaches logic before its register and a second hold repair on the
extracted routes, with a 6 ps margin, raised FF hold to +7.4 ps for 4.9 ps
of SS setup. With ``scan_en`` left free for hold repair, its paths into
the scan-enable and clock-gate test pins showed false setup misses of up
to -448 ps; they are set false in that session only, since both modes hold
``scan_en`` constant.

Global route ended with no overflow at 24% use, after one extra iteration
cleared 101 tracks of overflow on 78 edges. Detailed route went from 1,170
violations to none in nine iterations. The final tile has 25,575 placed
cells at 61.1% utilization, 90,520 um of wire, 15% SLVT cells, 0 router
violations, 0 DRC markers, 0.21% static IR drop and 7.49 mW.

Sign-off ended SIGNOFF FAIL on three checks:

* ``gatesim``: every run stops at 0 ns, on the synthesized and the routed
  netlist alike, because the top's RTL assertions (``one_tile_waiting``,
  ``ready_low_in_reset``) fire from a random or all-ones start before any
  reset. The tile itself is never exercised. It stands in
  ``signoff/pending``.
* ``rtl``: 357 registers of ``u_merge`` differ from the RTL, because
  synthesis moved them across the merge pipeline's digit and sum logic. The
  equivalence check proves the routed netlist equal to the synthesized one
  at all 3,385 registers, so ``u_merge`` is listed as retimed.
* ``record``: ``runs/signoff.csv`` had no row for the tile.

A timing run of the tile alone in OpenSTA, made by the flat-timing script
while the first routed database stood, read FF hold -8.9 ps where the
flow's own report read +4.1 ps. The cause was not found, and the script has
not been run on the final database.
