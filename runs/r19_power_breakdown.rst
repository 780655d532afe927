Release 1.2's top: where its power goes
========================================

This record breaks down the power of release 1.2's routed top
(``margaret_mfnr_valid_reset``) at the sign-off's corner and activity, before
any change for release 1.3. It is the input of release 1.3's measures
(``runs/r20_power_recovery.rst``).

How it was made
---------------

The sign-off run is release 1.2's whole run in run H (``make signoff`` in a
fresh clone of commit 8d44087, 8 threads): SIGNOFF PASS, ``power_mw``
226.888 and ``macro_power_mw`` 182.268. Release 1.3 is built in the same
build. The query is ``make power-valid`` (``scripts/power.mk``): it turns
the sign-off run's workload activity (``activity/activity.tcl``, every
annotated pin with its transition density and duty) into a table
(``scripts/power_activity.py``), has the router price every cell of
``build/margaret_mfnr_valid_reset/final.odb`` on the sign-off's typical
extraction (``parasitics/TT.spef``) at the typical corner
(``scripts/power_breakdown.tcl``), and writes the tables below
(``scripts/power_tables.py``). The tables in this record are its output,
pasted unchanged. All 249,272 pins of the activity were annotated. The
router's figure for the top's own cells, 44.621 mW, is the sign-off's
``power_mw - macro_power_mw`` (44.620 mW) within 1 uW.

A cell's group is, in this order: a tile or register file; the clock
network (a cell that drives a clock net, or a clock gate); a register; a
hold cell (``hold*``, ``port_hold*``); a buffer (``BUF*``, ``HB*``);
otherwise combinational. Its hierarchy is its module instance by name, and
the cells that layout added outside any module are split by their names:
the floorplan's repeaters (``long_drive``, ``channel_repeat``,
``long_repeat``, ``column_buffer``), the clock tree (``clk*``), repair
buffers (``load_slew``, ``rebuffer``, ``fanout``, ``max_length``) and hold
cells. ``output`` is the drain and output FIFO (``u_backend.u_drain``).
Switching power is counted at the driving cell, so a group's switching
power is that of the nets it drives.

The sign-off's figures, and what ``macro_power_mw`` holds
---------------------------------------------------------

The check in ``scripts/power_tables.py`` reads the sign-off run's own
``power/instances.tsv``: the 14 register files' Liberty power plus the
allowances (3 mW a 128x64, 2 mW the 64x64) and the 8 tiles at their own
run's 7.4963 mW (the tile's whole run in the same build) add up to
``macro_power_mw`` within 5 uW, every tile row there is priced at 0, and the
other rows add up to ``power_mw - macro_power_mw``. It printed PASS. Given
an allowance of 2 mW for the 128x64 files instead, it printed FAIL and
exited 1.

.. list-table:: sign-off figures and the macros' share
   :header-rows: 1

   * - figure
     - mW
   * - power_mw (sign-off)
     - 226.888
   * - macro_power_mw (sign-off)
     - 182.268
   * - power_mw - macro_power_mw
     - 44.620
   * - 14 register files, Liberty and allowance
     - 122.298
   * - 8 tiles at 7.4963 mW from their own run
     - 59.970
   * - tiles and register files
     - 182.268
   * - other cells of the power table
     - 44.620
   * - the top's own cells, this table
     - 44.621
   * - 0.85 x (power_mw - macro_power_mw)
     - 37.927

The goal of release 1.3 is therefore at most 37.927 mW of the top's own
power, 6.693 mW below release 1.2.

By group, switching, internal and leakage
-----------------------------------------

.. list-table:: margaret_mfnr_valid_reset, workload, by group
   :header-rows: 1

   * - 
     - cells
     - internal mW
     - switching mW
     - leakage mW
     - total mW
     - % of own
   * - clock network
     - 1056
     - 1.639
     - 4.031
     - 0.033
     - 5.703
     - 12.8
   * - registers
     - 15595
     - 15.670
     - 1.982
     - 0.004
     - 17.656
     - 39.6
   * - combinational
     - 32023
     - 1.983
     - 3.411
     - 0.061
     - 5.455
     - 12.2
   * - buffers and repeaters
     - 10368
     - 5.402
     - 9.698
     - 0.022
     - 15.121
     - 33.9
   * - hold cells
     - 11316
     - 0.364
     - 0.321
     - 0.001
     - 0.686
     - 1.5

Leakage is 0.12 mW of the top's own 44.62 (0.3%), so a threshold swap has
almost nothing to take (DR-22). Registers are 40% of the own power, and
most of it is their clock pins: with the clocks running and the data still
(below), the same registers draw 11.7 of their 17.7 mW.

By hierarchy
------------

.. list-table:: margaret_mfnr_valid_reset, workload, by hierarchy
   :header-rows: 1

   * - 
     - cells
     - internal mW
     - switching mW
     - leakage mW
     - total mW
     - % of own
   * - top level: floorplan repeaters
     - 6591
     - 4.694
     - 8.320
     - 0.010
     - 13.024
     - 29.2
   * - back end
     - 15518
     - 7.551
     - 2.392
     - 0.024
     - 9.967
     - 22.3
   * - top level: clock tree
     - 840
     - 1.611
     - 4.027
     - 0.033
     - 5.672
     - 12.7
   * - column hops
     - 3120
     - 2.729
     - 1.319
     - 0.001
     - 4.048
     - 9.1
   * - output
     - 9508
     - 2.794
     - 0.541
     - 0.033
     - 3.368
     - 7.5
   * - feeders
     - 3673
     - 2.008
     - 0.261
     - 0.003
     - 2.272
     - 5.1
   * - top level: repair buffers
     - 3055
     - 0.483
     - 1.124
     - 0.012
     - 1.619
     - 3.6
   * - replay read and broadcast
     - 1759
     - 1.305
     - 0.170
     - 0.000
     - 1.475
     - 3.3
   * - return hops
     - 512
     - 0.865
     - 0.141
     - 0.000
     - 1.006
     - 2.3
   * - top level: other cells
     - 2324
     - 0.143
     - 0.566
     - 0.003
     - 0.711
     - 1.6
   * - top level: hold cells
     - 11204
     - 0.363
     - 0.321
     - 0.001
     - 0.685
     - 1.5
   * - port buffers and port hold cells
     - 689
     - 0.221
     - 0.243
     - 0.000
     - 0.464
     - 1.0
   * - replay write and schedule
     - 450
     - 0.171
     - 0.011
     - 0.000
     - 0.182
     - 0.4
   * - APB block
     - 6670
     - 0.065
     - 0.002
     - 0.001
     - 0.069
     - 0.2
   * - spine registers: reset pipeline
     - 66
     - 0.042
     - 0.000
     - 0.000
     - 0.042
     - 0.1
   * - settings copies
     - 3282
     - 0.005
     - 0.000
     - 0.001
     - 0.006
     - 0.0
   * - settings handshake synchronizers
     - 17
     - 0.004
     - 0.000
     - 0.000
     - 0.004
     - 0.0
   * - register file wrappers: write enables and ties
     - 1070
     - 0.000
     - 0.003
     - 0.000
     - 0.003
     - 0.0
   * - reset synchronizers
     - 10
     - 0.003
     - 0.000
     - 0.000
     - 0.003
     - 0.0

The floorplan's repeaters (6,591 buffers that carry the broadcast and the
tile results across the tile array and its channels) take 29% of the own
power, most of it switching on their long wires; the back end takes 22%,
the clock tree 13%.

The 20 nets with the most switching power
-----------------------------------------

.. list-table:: margaret_mfnr_valid_reset, workload, the 20 nets with the most switching power
   :header-rows: 1

   * - net
     - driver
     - cell
     - group
     - switching mW
   * - clk_u_replay_alt6_u_macro
     - clk_u_replay_alt6_u_macro_buffer
     - BUFx12f_ASAP7_75t_R
     - clock network
     - 0.0259
   * - clk_u_replay_ref_u_macro
     - clk_u_replay_ref_u_macro_buffer
     - BUFx12f_ASAP7_75t_R
     - clock network
     - 0.0259
   * - clk_u_replay_alt5_u_macro
     - clk_u_replay_alt5_u_macro_buffer
     - BUFx12f_ASAP7_75t_R
     - clock network
     - 0.0258
   * - clk_u_replay_alt2_u_macro
     - clk_u_replay_alt2_u_macro_buffer
     - BUFx12f_ASAP7_75t_R
     - clock network
     - 0.0258
   * - clk_u_ola_acc1_u_macro
     - clk_u_ola_acc1_u_macro_buffer
     - BUFx12f_ASAP7_75t_R
     - clock network
     - 0.0258
   * - clk_u_replay_alt1_u_macro
     - clk_u_replay_alt1_u_macro_buffer
     - BUFx12f_ASAP7_75t_R
     - clock network
     - 0.0258
   * - clk_u_ola_acc0_u_macro
     - clk_u_ola_acc0_u_macro_buffer
     - BUFx12f_ASAP7_75t_R
     - clock network
     - 0.0258
   * - clk_u_replay_alt7_u_macro
     - clk_u_replay_alt7_u_macro_buffer
     - BUFx12f_ASAP7_75t_R
     - clock network
     - 0.0258
   * - clk_u_ola_acc2_u_macro
     - clk_u_ola_acc2_u_macro_buffer
     - BUFx12f_ASAP7_75t_R
     - clock network
     - 0.0258
   * - clk_u_replay_alt3_u_macro
     - clk_u_replay_alt3_u_macro_buffer
     - BUFx12f_ASAP7_75t_R
     - clock network
     - 0.0258
   * - clk_u_coarse_line_u_macro
     - clk_u_coarse_line_u_macro_buffer
     - BUFx12f_ASAP7_75t_R
     - clock network
     - 0.0258
   * - clk_u_replay_alt0_u_macro
     - clk_u_replay_alt0_u_macro_buffer
     - BUFx12f_ASAP7_75t_R
     - clock network
     - 0.0258
   * - clk_u_ola_acc3_u_macro
     - clk_u_ola_acc3_u_macro_buffer
     - BUFx12f_ASAP7_75t_R
     - clock network
     - 0.0258
   * - clk_u_replay_alt4_u_macro
     - clk_u_replay_alt4_u_macro_buffer
     - BUFx12f_ASAP7_75t_R
     - clock network
     - 0.0258
   * - clknet_0_clk_east
     - clkbuf_0_clk_east
     - BUFx12f_ASAP7_75t_R
     - clock network
     - 0.0238
   * - clk_spine
     - clk_spine_delay121862
     - BUFx16f_ASAP7_75t_R
     - clock network
     - 0.0198
   * - clknet_4_5__f_clk_east
     - clkbuf_4_5__f_clk_east
     - BUFx12f_ASAP7_75t_R
     - clock network
     - 0.0193
   * - clknet_1_0_0_clk_west
     - clkbuf_1_0_0_clk_west
     - BUFx12f_ASAP7_75t_R
     - clock network
     - 0.0167
   * - clknet_4_11__f_clk_east
     - clkbuf_4_11__f_clk_east
     - BUFx12f_ASAP7_75t_R
     - clock network
     - 0.0166
   * - clknet_4_0__f_clk_east
     - clkbuf_4_0__f_clk_east
     - BUFx12f_ASAP7_75t_R
     - clock network
     - 0.0153

They are all clock nets: the fourteen register files' clock buffers first,
then the trunk. No data net comes near them; data switching is spread over
thousands of repeater nets of about 1 uW each.

Idle and scan shift
-------------------

Priced the same way on the same layout, with the activity changed by
``POWER_MODE``: idle keeps every clock pin at its clock's full rate (pins
behind a clock gate that the workload had slowed stop) and stops every
other pin; shift runs both clocks at 100 MHz (the shift constraints) with
every other pin toggling with probability 0.5 each cycle, ``scan_en`` and
``test_mode`` held. These activities are set by rule, not simulated, and
both figures are for the top's own cells only. The sign-off prices the
tiles and register files only at their workload figure and allowance, in
any mode, so they are left out here (DR-25): the tiles hold 27,080 of the
block's 41,365 registers, and their shift power at 100 MHz is not priced by
any run.

.. list-table:: margaret_mfnr_valid_reset, idle, by group
   :header-rows: 1

   * - 
     - cells
     - internal mW
     - switching mW
     - leakage mW
     - total mW
     - % of own
   * - clock network
     - 1056
     - 1.580
     - 3.992
     - 0.033
     - 5.605
     - 32.2
   * - registers
     - 15595
     - 11.702
     - 0.000
     - 0.004
     - 11.706
     - 67.3
   * - combinational
     - 32023
     - 0.000
     - 0.000
     - 0.061
     - 0.061
     - 0.4
   * - buffers and repeaters
     - 10368
     - 0.000
     - 0.000
     - 0.022
     - 0.022
     - 0.1
   * - hold cells
     - 11316
     - 0.000
     - 0.000
     - 0.001
     - 0.001
     - 0.0

.. list-table:: margaret_mfnr_valid_reset, shift, by group
   :header-rows: 1

   * - 
     - cells
     - internal mW
     - switching mW
     - leakage mW
     - total mW
     - % of own
   * - clock network
     - 1056
     - 0.514
     - 0.672
     - 0.017
     - 1.203
     - 13.4
   * - registers
     - 15595
     - 2.785
     - 0.470
     - 0.004
     - 3.260
     - 36.3
   * - combinational
     - 32023
     - 0.575
     - 0.937
     - 0.038
     - 1.550
     - 17.3
   * - buffers and repeaters
     - 10368
     - 0.898
     - 1.801
     - 0.015
     - 2.713
     - 30.2
   * - hold cells
     - 11316
     - 0.145
     - 0.100
     - 0.000
     - 0.245
     - 2.7

Measures, largest first
-----------------------

Each estimate is made from the tables above before any change, and is an
upper bound of what the measure can take on this workload.

.. list-table::
   :header-rows: 1

   * - measure
     - estimate
     - basis
     - choice
   * - clock gates on the registers that hold still
     - at most 3.27 mW
     - 1,959 ``clk_pix`` registers change in under 2% of the workload's
       cycles; their clock pins draw 2.44 mW (idle figure) and their share of
       their leaf buffers 0.83 mW
     - not in release 1.3: it needs RTL gates and a new clock tree (DR-24),
       and alone it cannot reach the goal
   * - downsizing of cells with setup slack
     - about 0.5 mW
     - the combinational cells and buffers outside the held sets draw 7.39 mW
       of internal power; one size down takes a fifth to a third of a
       cell's, on the share with spare slack
     - stage 1
   * - gates in place of leaf buffers whose registers all hold still
     - at most 0.64 mW
     - 14 leaves drive only such registers, but of several modules with
       different enables, so each gate needs its own RTL enable
     - not in release 1.3
   * - removal of repair's buffers that no limit needs
     - at most 0.48 mW
     - the internal power of the 3,055 repair buffers; their wires stay
     - stage 2
   * - one size smaller for the clock tree's leaf buffers
     - about 0.2 mW
     - the 295 ``clk_pix`` leaf buffers draw 1.07 mW of internal power
     - stage 3
   * - threshold swap
     - 0.12 mW
     - the top's own leakage at TT
     - no measure (DR-22)
   * - register files' clock pins
     - not counted
     - placeholder Liberty
     - no measure (DR-22)

Even all of them together, about 5.2 mW, stay under the 6.69 mW that the
goal asks. The rest of the own power follows the workload's data: the
registers' data pins, the floorplan's repeaters and the back end's logic.

Not run
-------

- No simulation of the idle or shift modes: their activity is set by rule.
- Glitch power: the sign-off's activity comes from a simulation without
  cell delays.
