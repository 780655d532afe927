Testbench and mutation runs
===========================

The sign-off command's function checks ran on both levels at commit
82c3b0f (``--only lock,design,bench,mutants``). The tile is tested where it
stands, as ``dut.u_tile0`` to ``dut.u_tile7`` of the top's bench.

.. list-table::
   :header-rows: 1

   * - level
     - design
     - bench
     - mutants
     - time
   * - ``margaret_mfnr``
     - 14 of 14
     - 16 of 16, 24 s
     - pass, 4 survivors
     - 387 s
   * - ``merge_tile``
     - 14 of 14
     - 15 of 15, 27 s
     - pass, 3 survivors
     - 157 s

All twelve runs pass bit-exactly on the RTL, and the workload prints
``FIGURE quads_per_kcycle 1000``. Before this, ``pixel_reset`` failed on a
commit written during a long pixel reset, which came back with
``apb_pslverr``: the pixel side's fetch request was high during its own
reset, so the APB side re-sent the committed set and was busy. The fetch
now rises once the reset has ended (commit 82c3b0f).

Survivors
---------

Each survivor still needs a better test, except where it changes no output
for any legal input, as noted.

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - why no run caught it
   * - top
     - ``weight_unit.sv:98``, bit 29 of a constant in the divider's operand
       select of ``u_tile6``'s second unit
     - ``D2`` bit 29 is set only in tiles whose differences are large; the
       directed case has such tiles but not on tile 6's second unit's
       channels. Needs a case with large differences on every alternate.
   * - top
     - ``settings_receiver.sv:66``, ``active_noise_q[1231]`` stuck at 1
     - bit 1231 is the sign of level 6's channel 1 offset. The cases use
       levels 0 and 1 only. Needs a case that uses every level index.
   * - top
     - ``weight_reciprocal.sv:82``, ``zero_q`` stuck at 0
     - the directed case's zero weight sums do not reach the drain of a run
       that compares them. To be traced.
   * - top
     - a constant bit of the back end's tag memory
     - to be traced
   * - tile
     - ``merge_pipeline.sv:217``, the positive saturation of ``m``
     - ``m`` cannot saturate for a replay equal to its live pass: a large
       difference drives ``A`` toward one. Changes no output for legal input.
   * - tile
     - ``merge_pipeline.sv:69``, reset of the replay quad counter
     - no run resets the pixel side during a replay and checks the next
       burst's first tile. Needs a pixel reset placed in a replay.
   * - tile
     - ``weight_unit.sv:200``, reset term of an ``A`` register's clock-gate
       enable
     - every ``A`` register is written before it is read after a reset, so
       opening its gate during reset changes no output.

A later draw
------------

The draw follows each expression's text, so the RTL changes for placed
timing drew other mutants. The CI run at commit fd6a80a passed both
levels' mutation checks again (416 s at the top) with these survivors:

.. list-table::
   :header-rows: 1

   * - mutant
     - why no run caught it
   * - ``weight_unit.sv:98``, bit 29 of the divider's operand select
       (``u_tile6``, second unit)
     - as above
   * - a constant bit of the back end's tag memory
     - to be traced
   * - ``weight_unit.sv:123``, bit 20 of the variance sum stuck at 0 in
       the clamp's overflow test (``u_tile0``, third unit)
     - the clamp sees bits 24 to 16 together, and no case gives a variance
       between 2^20 and 2^21 with the other bits clear
   * - ``merge_tile.sv:114``, reset term of the noise register's clock-gate
       enable
     - the noise registers are loaded at every tile's last quad before they
       are read, so opening their gate in reset changes no output
   * - ``weight_unit.sv:62``, the divider's last-phase decode stuck at 1
       (``u_tile3``, second unit)
     - to be traced
