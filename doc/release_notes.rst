MARGARET-MFNR release 1.0
=========================

Release 1.0 hands off MARGARET-MFNR, the Laplacian-pyramid multi-frame merge
of the camera ISP, as one hard block on ASAP7. The top, ``margaret_mfnr``,
is 437.616 x 219.240 um and holds eight instances of the hardened tile
``merge_tile`` (67.392 x 92.880 um) and fourteen register-file macros. It
runs ``clk_pix`` at 952 ps and ``apb_clk`` at 4.0 ns. How you connect, clock,
reset, test and power it is in the integration guide (*MARGARET-MFNR
integration*).

Hand-off commit: 53cc507. The layouts, views and figures of this release come
from run F, the ``make signoff`` of commit 28c4a04, whose record commit
53cc507 adds.

Contents
--------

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
--------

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
----------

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
