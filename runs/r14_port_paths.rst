Port paths against a tree balanced to 595 ps
============================================

Every port of ``margaret_mfnr`` is registered just inside its pin, and the
``func`` constraints count each edge's outside delay from the block's own
mean clock arrival (``at_mean_arrival``). The ISP balances its tree to
595 ps at SS from ``clk_pix``, while the block's registers see the clock
from 505.7 ps, 550.1 ps on the mean (flat timing, run F). This record
times every port path of the routed top against such a tree. It uses
release 1.0's layout, run F's final DEF as signed off at commit 53cc507,
with ``scripts/port_timing.tcl`` as committed with this record.

Method
------

``make check-ports THREADS=4`` runs ``scripts/port_timing.tcl`` in
``sta`` once at SS and once at FF. Each run loads the routed hierarchy as
the flat timing does: the sign-off's netlists of both levels
(``build/signoff/<level>/layout/final.v``), the top's ``final.spef``, the
tile's ``merge_tile_SS.spef`` or ``merge_tile_FF.spef`` at each of the
eight instances, and the kit's Liberty of the corner. These are the files
that the flat timing of run F read at both corners, and the top's
``final.def`` has the SHA-256 (``2bc7a3ca...``) that run F's sign-off
report records.

The script reads the ``func`` SDC itself and overrides only the port
delays' reference. It holds back every ``set_input_delay`` and
``set_output_delay`` while the SDC is read, creates a virtual twin of each
clock (``clk_pix_outside``, ``apb_clk_outside``) with the same period and
uncertainty, and sets the same delays again from the twin. The twins have
an ideal latency, the outside latency, which carries no derate. The
block's clocks stay propagated. Drivers, loads, derates, case analysis and
exceptions are those of the SDC as read. The delays set again are 380 ps
on the west edge, 430 ps east, 475 ps south, 2,000 ps on APB and 190.4 ps
on the scan ports, with minimum delays of 0.

At SS the outside latency is 595 ps. At FF it is 595 ps times the ratio of
the block's mean insertion at FF to that at SS, read as the flat timing
reads it (late rising arrival without derates, 39,363 clock pins). The
two runs give 550.1 and 308.8 ps, so the FF latency is 334.0 ps. This
assumes that the ISP's tree, built of the same kit's buffers and wires,
speeds up as the block's does. ``apb_clk`` takes the same latency, since
the plan gives it no target. Each run fails on a negative slack, a
missing file, an edge and direction without a path, or a slack it cannot
read, and prints the window of outside latency that meets every port path.
The window is exact because a later outside edge moves each slack one for
one.

Result
------

The "func" columns are the ``func`` constraints as written, on the same
loading (a probe session with the tree marked as built, not part of the
check). There the reference register's arrival carries the derates, late
for setup and early for hold, so the hold checks of the ``clk_pix``
outputs count from 495.0 ps at SS and 279.0 ps at FF. The "595 ps tree" columns are
``make check-ports``. All figures are worst slacks in ps.

.. list-table::
   :header-rows: 1

   * - edge
     - direction
     - corner
     - setup, func
     - hold, func
     - setup, 595 ps tree
     - hold, 595 ps tree
   * - west
     - input
     - SS
     - 37.3
     - 76.3
     - 18.9
     - 176.3
   * - west
     - output
     - SS
     - 297.4
     - 108.9
     - 315.9
     - 8.9
   * - east
     - input
     - SS
     - 40.8
     - 67.1
     - 22.3
     - 167.1
   * - east
     - output
     - SS
     - 291.8
     - 118.8
     - 310.2
     - 18.9
   * - south
     - input
     - SS
     - 36.2
     - 48.2
     - 17.8
     - 148.2
   * - south
     - output
     - SS
     - 208.9
     - 152.9
     - 227.3
     - 52.9
   * - north, APB
     - input
     - SS
     - 968.7
     - 22.7
     - 934.5
     - 133.0
   * - north, APB
     - output
     - SS
     - 1,550.1
     - 143.1
     - 1,584.3
     - 32.8
   * - north, scan
     - input
     - SS
     - 157.8
     - 126.0
     - 139.4
     - 225.9
   * - north, scan
     - output
     - SS
     - 290.0
     - 208.9
     - 308.4
     - 108.9
   * - west
     - input
     - FF
     - 272.9
     - 33.7
     - 263.3
     - 88.7
   * - west
     - output
     - FF
     - 428.8
     - 45.5
     - 438.4
     - -9.5
   * - east
     - input
     - FF
     - 249.2
     - 32.2
     - 239.6
     - 87.3
   * - east
     - output
     - FF
     - 401.2
     - 54.9
     - 410.8
     - -0.2
   * - south
     - input
     - FF
     - 251.7
     - 26.4
     - 242.2
     - 81.5
   * - south
     - output
     - FF
     - 326.9
     - 72.3
     - 336.5
     - 17.2
   * - north, APB
     - input
     - FF
     - 1,421.5
     - 14.3
     - 1,384.4
     - 88.5
   * - north, APB
     - output
     - FF
     - 1,728.0
     - 53.5
     - 1,765.1
     - -20.7
   * - north, scan
     - input
     - FF
     - 416.9
     - 49.9
     - 407.3
     - 104.9
   * - north, scan
     - output
     - FF
     - 501.7
     - 104.2
     - 511.3
     - 49.2

Every port path is met at SS. At FF three output hold paths fail, so the
check fails on the release layout::

  port timing: outside latency 334.0 ps at FF, 595.0 ps at SS times 308.8 / 550.1 ps of the block's own mean insertion
  FAIL  FF west output hold           -9.5 ps, u_feed_alt2.port_reset_q$_DFF_P_/QN to alt2_tready
  FAIL  FF east output hold           -0.2 ps, u_backend.u_drain.u_fifo.out_data_q[42]$_DFF_P_/QN to merged_tdata[42]
  FAIL  FF north/APB output hold     -20.7 ps, u_apb.prdata_q[25]$_DFF_P_/QN to apb_prdata[25]
  port timing: at FF every port path is met for an outside latency of 252.5 to 313.4 ps
  port timing: at FF, 3 failed

At SS the window is 462.0 to 603.9 ps, so 595 ps is met with 8.9 ps to
spare (``alt2_tready``'s hold).

Cause
-----

Each failing path starts at a port register of the top and ends at the
pin after one gate and the output buffer. The path is short at FF, and the
register is clocked early in the tree:

.. list-table::
   :header-rows: 1

   * - port
     - register
     - clock at the register (ps)
     - data at the pin (ps)
     - hold at FF (ps)
   * - ``apb_prdata[25]``
     - ``u_apb.prdata_q[25]``
     - 250.1
     - 321.4
     - -20.7
   * - ``alt2_tready``
     - ``u_feed_alt2.port_reset_q``
     - 261.2
     - 332.5
     - -9.5
   * - ``merged_tdata[42]``
     - ``u_backend.u_drain.u_fifo.out_data_q[42]``
     - 282.4
     - 341.9
     - -0.2

The clock times are the early arrivals with the 0.95 derate. The outside
register captures at 334.0 ps plus the 8.0 ps hold uncertainty, 342.0 ps.
Under the ``func`` constraints the same checks capture at the reference
register's early arrival (279.0 ps at FF on ``clk_pix``, at
``u_tile7/slope_hold_q[35]``), where these outputs meet hold with 45.5 to
54.9 ps. For the pixel ports
the 595 ps tree moves that edge 55.0 ps later at FF and 100.0 ps later at
SS, where the longer clock-to-output still covers it.

The failures rest on two assumptions. The ISP's tree is taken at 334.0 ps
at FF, and the window shows that it passes at 313.4 ps or less. The APB
outputs are held to the same outside latency as the pixel ports, while
the block's own ``apb_clk`` registers see the clock at 273.1 ps on the mean
at FF (layout). No layout or constraint was changed. Hold repair against
the outside tree, or an agreed limit on the ISP's tree at FF, would close
the three paths.

The run also gives the ISP's tree no derate. Derated by 5% as the
block's own tree is, it would launch inputs and capture outputs about
30 ps later at SS, past the worst input setup (17.8 ps, ``coarse_tdata[51]``)
and output hold (8.9 ps).

Fix in release 1.0.1
--------------------

The cause is the hold margin of short output paths whose registers the
block's tree clocks early, so the fix is at their drive. The top's timing
ECO stage (``flow/top/eco.tcl``) now ends with a round on its own routed
extraction that sets the outputs' minimum delays again from virtual clocks
at 334.0 ps (``hold_outputs_from_outside`` in ``flow/top/backend.tcl``),
for that session alone, and puts an ``HB1xp67`` ahead of the buffer at the
pin of each output whose hold at FF is under 8 ps, until none is. The
constraints that later stages and sign-off read are unchanged. The stage
log::

  eco ports round 1: 68 output ports given a delay cell against a tree of 334.0 ps at FF
  eco ports round 2: 28 output ports given a delay cell against a tree of 334.0 ps at FF
  eco ports round 3: 16 output ports given a delay cell against a tree of 334.0 ps at FF
  eco ports round 4: 0 output ports given a delay cell against a tree of 334.0 ps at FF
  eco ports: 112 delay cells, 180 nets routed again
  eco ports drc violations: 0

The stage's own reading is wider than the check's, since it counts every
APB output (``apb_prdata[16]`` to ``[31]`` at -17.7 to -20.6 ps, for
example) where the check prints the worst of each edge. The tree, the
placement and routing up to the ECO stage are as in release 1.0: the
stage's second round reads the same slacks as before (setup +48.4 ps at
SS, hold +13.9 ps at FF). ``make check-ports`` on the new layout:

.. list-table::
   :header-rows: 1

   * - output hold at FF
     - release 1.0
     - release 1.0.1
   * - west
     - -9.5
     - 9.8
   * - east
     - -0.2
     - 7.1
   * - south
     - 17.2
     - 17.2
   * - north, APB
     - -20.7
     - 8.4
   * - north, scan
     - 49.2
     - 49.2

Every port path now passes at both corners, for an outside latency of
462.0 to 612.8 ps at SS and 252.5 to 341.2 ps at FF. The worst SS figures
are unchanged but for the outputs' hold, which the delay cells raise
(west 49.1, east 34.9 and APB 91.1 ps). Setup of the outputs at SS lost at
most 7.6 ps and keeps over 220 ps.

Failing on a bad input
----------------------

Without the tile's SPEF (``BUILD_ROOT`` pointed at a folder holding only
the top's ``final.spef``), both runs stop::

  FAIL  merge_tile parasitics      none of: build/ports/no_tile_spef/merge_tile/merge_tile_SS.spef ...
  port timing: at SS, 1 failed
  ports: failed, tables in build/checks/ports

With a wrong outside latency, ``PORT_LATENCY=700``, seven SS checks and
five FF checks fail, for example::

  FAIL  SS west input setup          -86.1 ps, alt1_tvalid to u_feed_alt1.skid_beat[38]$_DFFE_PP_/D
  FAIL  SS west output hold          -96.1 ps, u_feed_alt2.port_reset_q$_DFF_P_/QN to alt2_tready
  port timing: at SS, 7 failed

Each slack moved by exactly the 105 ps added (18.9 to -86.1 ps), as the
window assumes. Run alone at FF without the SS run's mean, the script
says::

  FAIL  outside latency            PORT_SS_INSERTION is '', not the SS run's mean insertion in ps
  port timing: at FF, 1 failed

What was run
------------

* ``make check-ports THREADS=4`` on run F's build, three times with the
  same result (about 4 minutes each), and with the bad inputs above.
* The probe session for the "func" columns, at SS and FF, on the same
  loading.
* ``make eco-top`` and ``make gds-top`` with the new round, then
  ``make check-ports THREADS=4`` on release 1.0.1's layout, once.

Not run: the TT corner, the ``shift`` mode, and the two resets, whose
``set_max_delay`` bound does not depend on the outside tree. The sign-off's
own extraction and its tile timing models were not used. The flat
hierarchy with ``final.spef`` was timed instead, as in the flat timing.
No whole ``make checks`` or sign-off run was made.
