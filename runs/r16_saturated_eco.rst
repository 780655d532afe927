Release 1.1: the saturation flag as a functional ECO
====================================================

Release 1.1 adds ``STATUS.SATURATED`` to release 1.0.1's routed top without
a new layout. The RTL, model, testbench and case changes are the patches in
``eco/``; ``make`` applies them to a copy in ``build/eco/src``, synthesizes
the patched top with the top's script and constraints into
``build/margaret_mfnr_saturated/synth.v``, and runs the stage
``flow/top/saturated_patch.tcl`` on ``build/margaret_mfnr/eco.odb``, the
routed top after its own timing ECO and before fill. Fill and the final
reports are ``flow/top/saturated_finish.tcl``, and the GDS merges the
tile's GDS as the top's does. The tile does not change. The figures below
are from the build of commit 1e1eafa (run G) on 8 threads.

What the patch added
--------------------

``scripts/eco_cones.py`` walks back from the data pins of the changed
registers in the patched netlist to registers, macros and ports:

.. list-table::
   :header-rows: 1

   * - register
     - status
     - cone
   * - ``u_saturation.saturated_q``
     - new, ``clk_pix``
     - the rail compares on the output FIFO's ``out_data_q``, the handshake
       (``out_valid_q``, ``merged_tready``) and ``tuser[2]``
   * - ``u_sync_saturated.first_stage``, ``sync_out``
     - new, ``apb_clk``
     - the flag, and the register reset's synchronized level
   * - ``u_apb.prdata_q[2]``
     - changed
     - the read data multiplexer of bit 2, with ``STATUS``'s new input

The cones hold 271 gates. The stage finds 20 of them in place (a gate of
the same function on the same source nets, past the buffers that layout
added) and copies 251, with new names under ``sat_``. The registers are
added as ``SDFHx1`` scan flops. Once ``prdata_q[2]`` reads its new cone,
47 gates of the old one feed nothing and are swept. Start points on ports
are taken behind the port buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - target
   * - cells added
     - 255: 3 registers, 251 gates, one scan inverter
     - at most 255
   * - cells removed
     - 47
     - at most 47
   * - start cells moved or resized
     - 0
     - 0
   * - nets routed again by the stage
     - 461
     -
   * - nets rerouted, as sign-off counts them
     - 632 (sign-off ``frozen`` and ``goals``, run G)
     - at most 700

The targets are ``[[goal]]`` entries of ``signoff/margaret_mfnr_saturated.toml``.
Cells added and removed come from the patch's synthesis as above. The bound
on rerouted nets allows the 461 nets that the patch changes and up to half
as many again that the router moves aside.

New cells stand in free sites near their logic, with every start cell held
fixed: the stage's legalizing moved only new cells, 7 of them up to 4 um
from their first place, and sign-off ``frozen`` counts 0 start cells moved
and 0 resized.
The flag stands at x 410.7 um, y 145.5 um in the east band, its compares at
x 421 to 435 um, y 98 to 132 um. The synchronizer stands at x 371 to 373 um,
y 159 um, beside the settings handshake's synchronizers. The flag is
clocked from the ungated leaf ``clknet_leaf_80_clk_east``, the
synchronizer from ``clknet_leaf_27_apb_clk``, found by following each
leaf's drivers to the clock port through buffers alone. Scan chain 2 takes
the flag ahead of ``u_backend.ref_q[2][54]`` in its ``clk_pix`` part and both
synchronizer stages after ``u_apb.committed_noise_q[1264]``, ahead of the
lockup latch ``scan_top_end_2_lockup1``. An inverter after the flag keeps
the chain's polarity. The chain list is written to
``build/margaret_mfnr_saturated/scan_chains.txt``.

Wires
-----

The stage routed 461 nets again: the 255 new ones and the start nets that
gained loads (the output FIFO's registers, ``apb_paddr``, the APB staging
registers, two clock leaves, the scan nets at the new stages). The router
leaves no violation (0 after the stage and 0 after fill). Wire length by
layer, read from the final DEF (a probe outside the project):

.. list-table::
   :header-rows: 1

   * - layer
     - new nets (um)
     - all 461 nets (um)
   * - M2
     - 321.7
     - 689.6
   * - M3
     - 1,015.8
     - 2,097.1
   * - M4
     - 644.0
     - 1,293.3
   * - M5
     - 920.2
     - 1,465.1
   * - M6
     - 199.5
     - 547.6
   * - M7
     - 62.3
     - 234.3

Before and after
----------------

The stage's own reports, on its own extraction at each step:

::

  patch start SS: setup wns 48.4 tns 0.0, hold wns 21.5 tns 0.0 ps
  patch start FF: setup wns 259.6 tns 0.0, hold wns 13.9 tns 0.0 ps
  patch routed SS: setup wns 48.4 tns 0.0, hold wns 21.6 tns 0.0 ps
  patch routed FF: setup wns 258.3 tns 0.0, hold wns 13.9 tns 0.0 ps
  patch routed SS: 0 pins over the slew or load limit
  patch: u_saturation.saturated_q$_DFFE_PP_ setup 167.1 ps, hold 22.6 ps, clock at 532.8 ps (SS)
  patch: u_sync_saturated.first_stage$_DFF_P_ setup 665.6 ps, hold 69.5 ps, clock at 540.5 ps (SS)
  patch: u_sync_saturated.sync_out$_DFF_P_ setup 3487.8 ps, hold 38.7 ps, clock at 540.5 ps (SS)
  patch: u_apb.prdata_q\[2\]$_SDFF_PP0_ setup 796.4 ps, hold 29.1 ps, clock at 532.4 ps (SS)

Whole sign-off runs of run G (commit 1e1eafa, signoff 1.6d, -j 8): before
is release 1.0.1's top ``margaret_mfnr``, the stage's start, and after is
``margaret_mfnr_saturated`` (``runs/signoff_margaret_mfnr.txt``,
``runs/signoff_margaret_mfnr_saturated.txt``).

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup slack, worst of corners and modes
     - +57.8 ps (SS)
     - +57.8 ps (SS)
   * - hold slack, worst
     - +12.2 ps (FF)
     - +12.2 ps (FF)
   * - setup slack at TT, FF (func)
     - +189.0 ps, +258.8 ps
     - +187.2 ps, +257.0 ps
   * - hold slack at SS, TT (func)
     - +19.9 ps, +15.1 ps
     - +20.7 ps, +14.2 ps
   * - setup slack of mode shift at SS
     - +3,979.2 ps
     - +3,830.2 ps
   * - worst slew, SS
     - 0.2786 ns at ``fanout122005/A`` (at most 0.32)
     - the same pin and value
   * - worst load, SS
     - 4.322 fF at ``u_backend.u_drain._11579_/Y`` (at most 23.04)
     - the same pin and value
   * - static IR drop, VDD and VSS
     - 1.1199%, 1.1970%
     - 1.1197%, 1.1969%
   * - power (leakage)
     - 226.96 mW (1.926 mW)
     - 226.89 mW (1.926 mW)
   * - clock skew, mean ``clk_pix`` arrival at SS
     - 88.2 ps, 520.0 ps
     - 88.1 ps, 520.0 ps
   * - placed cells, cell area
     - 70,152, 11,482.5 um2
     - 70,360, 11,501.3 um2
   * - wire, vias
     - 930,434 um, 732,844
     - 934,119 um, 736,101
   * - DRC (194 windows of the default draw)
     - 0 judged, 107,198 stock markers
     - 0 judged, 107,322 stock markers

The placed cells grow by 208 (255 added, 47 removed). The power falls by
0.07 mW since the workload's activity is read from a new simulation of the
patched RTL, which also runs 9.9 ns longer. Sign-off of the ECO's top
passes every check (SIGNOFF PASS, 31 passed), and again under the release
bars at commit 96fa5a6 (``runs/release_1.1.txt``).

Not run
-------

* No fault simulation or ATPG was run on the new scan flops; the scan check
  (``make check-scan-saturated``) shifts patterns through the changed
  chain only.
* DRC was judged on the default draw of 194 of the 968 windows, the same
  draw as release 1.0.1's run; the windows that hold the new cells were not
  drawn by a further seed on this layout (``runs/drc_seeds.rst``).
* The timing model check of the ECO's top fails its SS bound on the same
  arc as release 1.0.1's, ``apb_pready``'s early clock-to-output, by
  30.3 ps against 25 ps (``make check-models``); the cause was traced on
  release 1.0's top only (``runs/r15_model_arc.rst``).
* No layout of the patched RTL from synthesis on was made to compare the
  ECO's timing and area against a fresh implementation.
* The mutation run leaves survivors 1, 31 and 34 of the patched RTL and 93
  and 101 of its control set. Survivors 1 and 34 are proved equivalent by
  ``make equiv-mutant`` (``operand_select`` and ``slope_select``). Survivor
  31 inverts the valid bit of a reset value written into the back end's
  tag memory; it is argued like release 1.0's survivor 30
  (``runs/r10_mutant_survivors.rst``), and no test or proof shows it.
