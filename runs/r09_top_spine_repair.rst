Repairs that kept to the spine, and three trials that did not converge
======================================================================

This record covers the layout changes after run C of ``r08_top_signoff.rst``
and the whole sign-off run that judged them (run D). Each layout was built
with 8 threads. Figures marked "layout" are the layout flow's own timing on
its extraction; "probe" marks a count read from a saved database with a
short script that is not part of the repository; the rest are the sign-off
command's.

Diagnosis
---------

The run C layout (commit 941b4b1, same as a81614a but the ECO margin) was
read stage by stage:

* Probe: after the tree, no hop register stood outside the spine; after
  the routing stage, 33 did, at the rows north and south of the tile array,
  about 100 um from their nets, and 455 cells in all stood there (122 after
  the tree). Repair on the global routes had moved registers and dropped
  buffers over the tiles, and legalizing had put them into the nearest free
  rows, outside the array.
* Those far cells explained the clock edges: the leaves of the return
  registers that failed ``clocks`` (up to 191 ps at SS in the probe) each
  reached one or two registers at the die's edge, with 315 um of wire.
* They also explained part of the slew misses: nets with a bounding box of
  20 x 100 um were routed with 105 to 143 um of wire from weak drivers.
* The rest of the slew misses were the long nets' own stages: a chain's
  repeaters, placed 150 um apart, had drifted together during the
  incremental placement, so one stage spanned up to 389 um (probe: 230 of
  1,395 repeaters over 170 um from their drivers at placement).

Changes kept (commits ba906d4, 63b1c80)
---------------------------------------

* Registers are held in place through repair and legalizing after the
  tree, in the tree, routing and ECO stages.
* A cell that repair adds or moves over the tile array goes back into the
  spine at the same x, and legalizing moves a cell at most 4 um across the
  spine and 80 um along it.
* The ECO stage has a second round on its own routed extraction, which
  puts the smallest delay cell ahead of every end under the hold margin
  (tried by probe on the run C layout: two delay cells took the worst hold
  at FF from +3.1 ps to +14.1 ps, the next end's, in the layout's timing).

Results of the kept layout (layout and probe): 32 cells outside the spine
(the tree stage's count), no hop register there, no clock leaf over 70 ps
at SS; setup +13.2 ps at SS and hold +10.0 ps at FF on the final
extraction, against +37.2 and +3.1 before. The second ECO round found no
end under the margin on this layout.

Trials stopped
--------------

* Long-net reach of 90 um and step of 80 um, in place of 160 and 150: 3,613
  repeaters in place of 1,395; worst setup at placement -592.7 ps against
  -11.4 ps, and 1.72 M um of global routes against 1.17 M. Stopped at
  global routing; the settings were put back.
* Buffering every routed net over 240 ps of slew in the ECO stage (a buffer
  beside a weak driver, or half way to a strong driver's far loads): 1,263
  nets and buffers, but legalizing around the new buffers moved cells by
  637,620 um in total (245.9 um at most), so 66,211 nets were routed again,
  and detailed routing began at 80,322 violations and stood at 47,236 after
  three passes. Stopped; the code was removed.
* Putting each long-net repeater back where it was planned after the
  incremental placement: repeaters over 170 um from their drivers fell from
  230 to 100, and setup at placement went from -11.4 to -2.6 ps; but repair
  on the global routes then added 2,766 buffers, the incremental route left
  an overflow of 362,260 on 12,701 nets, setup read -1,042.5 ps there, and
  detailed routing left 5,355 violations (setup -815.7 ps at the ECO's
  input). Stopped and put back; the cause, repair's buffers in the crowded
  spine, is not yet known in detail.

Run D (commit 6652893)
----------------------

The top's whole run within ``make signoff`` (signoff 1.6d, -j 8, with
``--record``), on the kept layout; ``runs/signoff_margaret_mfnr.txt`` holds
the excerpt. The tile's run in the same ``make signoff`` passed (SIGNOFF
PASS, ``runs/signoff_merge_tile.txt``).

.. list-table::
   :header-rows: 1

   * - check
     - run C (a81614a)
     - run D (6652893)
   * - slack
     - fail: hold -1.6 ps at FF, setup +23.5 ps
     - all 42 timing items pass: setup +9.9 ps at SS, hold +7.8 ps at FF,
       both modes; the check fails only on its stale ``signoff/pending``
       row, since removed
   * - clocks
     - fail: 152.1 ps edges at TT on 321 pins
     - all 16 items pass: edges at most 39.8 ps at TT, port skew at most
       18.4 ps; fails only on its stale pending row, since removed
   * - electrical
     - fail: 859 slew pins at SS, 1 capacitance pin
     - fail: 1,186 slew pins at SS (worst 0.910 ns), capacitance passes
   * - power
     - pass, 168.5 mW (the tiles at no power, their GDS had no run)
     - pass, 228.7 mW with the tiles' 7.5 mW each
   * - the other 24 checks (drc, lvs, routing, equiv, ir, coverage, ...)
     - pass, but levels
     - pass

Of the 1,186 slew pins at SS, 266 are long-net repeaters' inputs, whose
stages span up to 389 um where the repeaters drifted together in placement,
and 575 are the tiles' noise-setting inputs, each net reaching four tiles of
both rows from one repeater; the other 345 are mostly the hop registers' and
their gates' pins in the spine.

Still open
----------

* ``electrical``: the long nets need their repeaters kept apart through
  placement without the congestion that the third trial met, and the noise
  settings a repeater for each tile row.
* The flat timing of the hierarchy and the project's other checks are in
  ``runs/signoff_table.rst``.
