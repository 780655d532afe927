Tile placement
==============

The tile's outline comes from the synthesized cell area at 58% after a 10%
allowance for the scan swap, 1.4:1 tall. Every pin is on the spine edge
(south in the tile's own frame), with the clock in its middle. Scan flops
were swapped after the floorplan (9.1% of area) and the eight chains
stitched by location after global placement. Placement is timing driven,
followed by design repair and legalization. Timing is at SS with 5% derate
and the clock uncertainty, ideal clocks and placement parasitics.

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - core (um)
     - utilization
     - WNS (ps)
     - TNS (ps)
   * - two weight units
     - 16,047
     - 55.296 x 77.760
     - 58.6%
     - -38.3
     - -929
   * - four weight units (commit 42b5b3f)
     - 22,630
     - 64.368 x 90.180
     - 58%
     - -35.0
     - -2,188
   * - synthesis with a late derate of 1.10 (commit 81b232f)
     - 23,173
     - 64.800 x 90.720
     - 58%
     - -18.0
     - -189

All three runs are within the placement target of -48 ps (5% of the
period). The worst path is the divider's remainder recurrence. The
synthesis tool fills each stage up to the period by its own estimate of the
layout, and placement then lost 30 to 80 ps on wires, so twelve stages were
over the 810 ps ceiling::

  weight  ...u_divider remainder_q  total_stage3_q -> remainder_q   880.7  -35.0  long
  merge   u_merge stage3            digits_stage2_q -> sum_stage3_q  829.4   11.9  long
  14 stages: 2 within 524 to 810 ps, 0 short, 12 long

A late derate 5% over the layout's, in synthesis alone, leaves that room
and costs 2.4% of the cells::

  weight  ...u_divider remainder_q  remainder_q -> remainder_q      857.3  -18.0  long
  merge   u_merge stage3            negated_stage2_q -> sum_stage3_q 813.8   36.8  long
  14 stages: 7 within 524 to 810 ps, 0 short, 7 long

No stage is under the 524 ps floor. Seven are still over the 810 ps
ceiling before timing repair, which this stage does not run, and before the
clock tree. The SLVT share is 17.1%.

The sanity check of the placed tile found the two inverters that each odd
chain ends on without supply connections (16 pins). The stitch now
reconnects supplies, and the check passes::

  constraint matches     PASS  0 queries match nothing
  constrained endpoints  PASS  0 unconstrained endpoints
  supply pins            PASS  0 unconnected
  macros                 PASS  0 macros, 0 illegal

The same check was seen to fail on a constraint file with a misspelt port
(``constraint matches FAIL 1 queries match nothing {get_ports
scan_enable}``) and on one without output delays (``constrained endpoints
FAIL 73 unconstrained endpoints``). The placed, scan-stitched netlist is
proved equal to the RTL with ``scan_en`` held low.
