Release 1.2: merged_tvalid gated from the first reset edge, as a functional ECO
==============================================================================

Release 1.2 makes ``merged_tvalid`` fall at the first ``clk_pix`` edge of a
pixel reset, as an AXI4-Stream source must (*AMBA AXI4-Stream Protocol
Specification*, section Reset), without a new layout. The RTL and testbench
changes are the patches in ``eco_valid_reset/``; ``make`` applies them to a
copy of release 1.1's patched sources in ``build/eco_valid_reset/src``,
synthesizes the patched top with the top's script and constraints into
``build/margaret_mfnr_valid_reset/synth.v``, and runs the stage
``flow/top/valid_reset_patch.tcl`` on ``build/margaret_mfnr_saturated/patch.odb``,
release 1.1's routed top after its patch and before fill. Fill, the final
reports and the GDS follow as for release 1.1. The tile does not change.
The figures below are from run H, ``make signoff`` in a fresh clone of
commit 8d44087 on 8 threads; the stage's reports are those of the same
build.

What the patch changed
----------------------

The gate is ``merged_tvalid = drain_tvalid & port_open`` in the back end,
where ``port_open`` is ``u_backend.u_coarse.port_reset_q``, the coarse
port's register of the synchronized pixel reset. It stands at x 390.7 um,
y 71.8 um on the east band and falls at the first reset edge, as the
synchronizer at the spine's west end, about 340 um away, would not without
a long wire (DR-19). The saturation flag's ``quad_taken`` term reads the
gated valid. The output FIFO and the drain keep the ungated handshake
(DR-20).

``scripts/eco_cones.py`` walks back from the flag's data pin and, new in
this release, from the ``merged_tvalid`` port (DR-21). The cones hold 55
gates. The stage finds 38 of them in place (a gate of the same function on
the same source nets, past the buffers that layout added) and copies 17,
with new names under ``valid_``. The port's cone is one ``NOR2x1`` of the
two registers' inverted outputs. Release 1.0.1's timing ECO left a hold
delay cell (``port_hold140939``, ``HB1xp67``) ahead of the port's pin buffer
(``output121840``), and the stage moves that chain, hold cell first, onto
the new gate's net, so that the port keeps its hold delay. Once the flag's
data pin reads its new cone, 19 gates of release 1.1's cone feed nothing
and are swept. Most of the compare gates are found in place, but the
patched synthesis regrouped some of the rail compares, and the cone's two
reset buffers (``BUFx16f``, ``BUFx4``) are always copied, because the
stage never takes a buffer as found in place.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - target
   * - cells added
     - 17 gates, no register
     - at most 17
   * - cells removed
     - 19
     - at most 19
   * - start cells moved or resized
     - 0
     - 0
   * - nets routed again by the stage
     - 53
     -
   * - nets rerouted, as sign-off counts them
     - 73 (sign-off ``frozen`` and ``goals``)
     - at most 80

The targets are ``[[goal]]`` entries of
``signoff/margaret_mfnr_valid_reset.toml``. Cells added and removed come
from the patch's synthesis as above, and the bound on rerouted nets allows
the 53 nets that the stage changes and half as many again that the router
moves aside.

Every new cell stands in a free site within 2 um of its first place, the
mean of the pins it connects, with every start cell held:

.. list-table::
   :header-rows: 1

   * - cells
     - place
     - from first place
   * - ``valid_10189_`` (``NOR2x1``), the port's gate
     - x 412.3 um, y 91.3 um
     - 0.1 um
   * - ``u_saturation.valid_046_`` (``AO21x1``), the quad-taken term
     - x 417.4 um, y 104.2 um
     - 0.1 um
   * - 13 compare and hold gates of the flag
     - x 410.7 to 433.4 um, y 100.4 to 127.4 um
     - 0.0 to 2.0 um
   * - ``valid_11175_``, ``valid_11176_``, the flag's reset buffers
     - x 393.4 to 394.8 um, y 113.7 to 115.0 um
     - 0.1 to 0.3 um

No register is added, so the clock tree and the scan chains are release
1.1's (``scan_chains.txt`` is copied).

Wires
-----

The stage routed 53 nets again: the 17 new ones and the start nets that
gained or lost loads (the output FIFO's data and valid registers,
``port_reset_q``, ``merged_tready``'s port net, the back end's reset net
and release 1.1's flag nets). The router leaves no violation after the
stage and none after fill. Wire length by layer from the final DEF
(``make wires-valid``):

.. list-table::
   :header-rows: 1

   * - layer
     - new nets (um)
     - changed nets (um)
   * - M2
     - 42.5
     - 56.7
   * - M3
     - 121.8
     - 168.7
   * - M4
     - 53.8
     - 171.4
   * - M5
     - 20.8
     - 68.5
   * - M6
     - 20.0
     - 64.6
   * - M7
     - 0.1
     - 27.2

The new wire from ``port_reset_q`` to the gate is about 40 um long. The
stage's slew and load report (SS, on its own extraction) gives 133.3 ps and
8.49 fF on ``port_reset_q``'s output net and 107.5 ps and 5.91 fF on the
gate's, against the 320 ps slew limit, so no repeater was added. The
electrical report of the stage lists no violator.

Before and after
----------------

The stage's own reports, on its own extraction at each step:

::

  patch start SS: setup wns 48.4 tns 0.0, hold wns 21.6 tns 0.0 ps
  patch start FF: setup wns 258.3 tns 0.0, hold wns 13.9 tns 0.0 ps
  patch routed SS: setup wns 48.3 tns 0.0, hold wns 21.6 tns 0.0 ps
  patch routed FF: setup wns 257.5 tns 0.0, hold wns 12.3 tns 0.0 ps
  patch routed SS: 0 pins over the slew or load limit
  patch: u_saturation.saturated_q$_DFFE_PP_ setup 191.2 ps, hold 12.3 ps, clock at 532.8 ps (SS)

Sign-off figures: before is release 1.1's top (run G), after is release
1.2's top ``margaret_mfnr_valid_reset`` (run H).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run G)
     - release 1.2 (run H)
   * - setup slack, worst of corners and modes
     - +57.8 ps (SS)
     - +57.7 ps (SS)
   * - hold slack, worst
     - +12.2 ps (FF)
     - +12.2 ps (FF)
   * - setup slack at TT, FF (func)
     - +187.2 ps, +257.0 ps
     - +185.9 ps, +256.5 ps
   * - hold slack at SS, TT (func)
     - +20.7 ps, +14.2 ps
     - +20.7 ps, +14.2 ps
   * - static IR drop, worst rail
     - 1.1969%
     - 1.1969%
   * - power (leakage)
     - 226.89 mW (1.926 mW)
     - 226.89 mW (1.926 mW)
   * - line and branch coverage
     - 98.9%, 97.3%
     - 98.9%, 97.3%
   * - placed cells, cell area
     - 70,360, 11,501.3 um2
     - 70,358, 11,501.3 um2
   * - wire, vias
     - 934,119 um, 736,101
     - 934,213 um, 736,105
   * - DRC (194 windows of the default draw)
     - 0 judged, 107,322 stock markers
     - 0 judged, 107,317 stock markers

The project's port check against the ISP's 595 ps tree (``make
check-ports-saturated`` and ``make check-ports-valid``):

.. list-table::
   :header-rows: 1

   * - path
     - release 1.1
     - release 1.2
   * - SS east input setup, ``merged_tready`` to the drain's ``reserved_q[2]``
     - +19.9 ps
     - +17.9 ps
   * - SS east output setup, worst
     - +277.7 ps (``merged_tuser[2]``)
     - +200.3 ps (``port_reset_q`` to ``merged_tvalid``)
   * - FF east output hold, worst
     - +11.3 ps (``merged_tdata[52]``)
     - +11.2 ps (``merged_tdata[52]``)
   * - FF east input hold, worst
     - +88.1 ps
     - +77.8 ps (``merged_tready`` to the flag)

The drain's cells on the ``merged_tready`` paths keep their places and
sizes, but the port's net gained the new quad-taken gate as a load and was
routed again, which costs those paths 2.0 ps at SS. ``merged_tvalid`` now
passes the gate ahead of its hold cell, so its own hold grows and it is no
longer the east band's worst output.

Reset cases
-----------

The saturated run of release 1.2's testbench plays the new cases after its
own part (sign-off allows twelve runs). Run on release 1.1 with release
1.2's testbench, they fail at all seven pixel resets on the RTL (the
simulator, and the sign-off command's own bench run) and on the
synthesized netlist (``make valid-cases-on-saturated``,
``valid-cases-on-saturated-netlist``, ``valid-bench-on-saturated``), with
the same 18 lines, among them::

  ERROR cycle 1228: merged_tvalid high after edge 1 of rst_pix_n, quad taken: got tuser 0 tlast 1 tdata 12982459350324f6, expected none before quad 256
  ERROR cycle 3251: STATUS.SATURATED read 1, the model's flag is 0
  ERROR cycle 3285: STATUS.SATURATED set during rst_pix_n by a quad held at the port when the reset came
  ERROR cycle 4276: merged_tvalid high after edge 3 of rst_pix_n, quad taken: got tuser 0 tlast 1 tdata 1601159d12f41cce, expected none before quad 1024

On release 1.2 they pass on the RTL, on the synthesized netlist and, in
the sign-off's ``gatesim``, on the final netlist. The ``STATUS`` read
during the rail quad's reset returns 0x7 on release 1.1 and 0x3 on
release 1.2.

Not run or not shown
--------------------

* The ``apb_rst_n`` case, the ``STATUS`` read after the reset and the count
  of quads that had left when each reset came behave alike in both
  releases, so they cannot fail on release 1.1.
* The testbench cannot see inside the block, so that the dropped quads
  were queued at the port at edges 1 to 3 rests on the count check and on
  release 1.1 taking exactly those quads.
* The read during the rail quad's reset catches release 1.1's flag pulse
  only because the reset is placed against ``apb_clk`` with half a pixel
  period of margin; it caught the pulse at periods of 0.8 to 1.2 ns.
* Release 1.1's netlist was simulated with the four-state simulator only,
  not in the sign-off's gate-level run.
* No fresh layout of the patched RTL from synthesis on was made to compare
  against the ECO.
