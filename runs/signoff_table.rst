Sign-off table at commit 9b57c95
================================

Written by ``scripts/signoff_table.py`` from the reports of ``make signoff``.

.. list-table::
   :header-rows: 1

   * - figure
     - merge_tile
     - margaret_mfnr_spare
   * - verdict
     - PASS
     - OPEN
   * - die area (um2)
     - 6,259
     - 95,943
   * - cells placed
     - 25,572
     - 79,131
   * - utilization (%)
     - 61.1
     - 70.3
   * - setup, func SS (ps)
     - +16.9
     - +16.4
   * - hold, func FF (ps)
     - +7.7
     - +0.2
   * - setup, shift SS (ps)
     - +3169.2
     - +3825.4
   * - hold, shift FF (ps)
     - +7.7
     - +0.2
   * - router violations
     - 0
     - 0
   * - DRC violations
     - 0
     - 0
   * - power (mW)
     - 7.50
     - 227.53
   * - top's own power (mW)
     - no such goal
     - 45.276
   * - IR drop (%)
     - 0.19
     - 1.19
   * - line coverage (%)
     - 98.7
     - 98.9
   * - branch coverage (%)
     - 96.8
     - 97.3

Checks of the sign-off command
------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - merge_tile
     - margaret_mfnr_spare
   * - lock
     - n/a
     - n/a
   * - design
     - pass
     - pass
   * - bench
     - pass
     - pass
   * - coverage
     - pass
     - pass
   * - mutants
     - pass
     - pass
   * - gatesim
     - pass
     - pass
   * - size
     - pass
     - pass
   * - equiv
     - pass
     - pass
   * - rtl
     - pass
     - pass
   * - structure
     - pass
     - pass
   * - crossings
     - pass
     - pass
   * - frozen
     - n/a
     - pass
   * - placement
     - pass
     - pass
   * - macros
     - n/a
     - pass
   * - grid
     - pass
     - pass
   * - routing
     - pass
     - pass
   * - antenna
     - n/a
     - n/a
   * - power
     - pass
     - pass
   * - ir
     - pass
     - pass
   * - drc
     - pass
     - pass
   * - lvs
     - pass
     - pass
   * - corners
     - pass
     - pass
   * - parasitics
     - pass
     - pass
   * - slack
     - pass
     - pass
   * - clocks
     - pass
     - pass
   * - electrical
     - pass
     - pass
   * - sdc
     - pass
     - pass
   * - constrained
     - pass
     - pass
   * - exceptions
     - pass
     - pass
   * - rebuilt
     - pass
     - pass
   * - levels
     - n/a
     - pass
   * - goals
     - pass
     - open
   * - faults
     - n/a
     - n/a
   * - record
     - pass
     - pass

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - merge_tile     build/merge_tile/synth.v: 3972 of 23173 cells SLVT, 17.1% (limit 25%)
     - PASS
   * - merge_tile     build/merge_tile/final.def: 4076 of 25572 cells SLVT, 15.9% (limit 25%)
     - PASS
   * - margaret_mfnr  build/margaret_mfnr/synth.v: 1501 of 46247 cells SLVT, 3.2% (limit 25%)
     - PASS
   * - margaret_mfnr  build/margaret_mfnr/final.def: 6867 of 70152 cells SLVT, 9.8% (limit 25%)
     - PASS
   * - margaret_mfnr_saturated build/margaret_mfnr_saturated/final.def: 6869 of 70360 cells SLVT, 9.8% (limit 25%)
     - PASS
   * - margaret_mfnr_valid_reset build/margaret_mfnr_valid_reset/final.def: 6869 of 70358 cells SLVT, 9.8% (limit 25%)
     - PASS
   * - margaret_mfnr_low_power build/margaret_mfnr_low_power/final.def: 6829 of 69893 cells SLVT, 9.8% (limit 25%)
     - PASS
   * - margaret_mfnr_spare build/margaret_mfnr_spare/final.def: 5302 of 79131 cells SLVT, 6.7% (limit 25%)
     - PASS
   * - starting utilization         57.4% of a 5878.7 um2 core in scan.def, target 58% within 1 point
     - PASS
   * - merge_tile aspect ratio: core 64.80 x 90.72 um, height over width 1.400, target 1.4
     - PASS
   * - utilization                  61.1% of the core without fill in final.def, band 52% to 64% around the 58% start
     - PASS
   * - margaret_mfnr aspect ratio: die 437.62 x 219.24 um, width over height 1.996, target 2
     - PASS
   * - column channels              2 rows, gaps 3.996 3.996 3.996 3.996 3.996 3.996 um, widest 3.996 (limit 10)
     - PASS
   * - spine channel                10.000 um between the rows (limit 10)
     - PASS
   * - live valid: 1 registers, worst 6 loads at live_valid_q$_SDFF_PP0_ (limit 24)
     - PASS
   * - live reference: 64 registers, worst 8 loads at live_ref_q[5]$_DFF_P_ (limit 24)
     - PASS
   * - replay valid: 1 registers, worst 10 loads at replay_valid_q$_SDFF_PP0_ (limit 24)
     - PASS
   * - replay reference: 64 registers, worst 4 loads at replay_ref_q[3]$_DFF_P_ (limit 24)
     - PASS
   * - weight: 80 registers, worst 3 loads at g_unit[3].u_weight_unit.g_channel[3].g_owned.weight_odd_q[0]$_SDFF_PP0_ (limit 24)
     - PASS
   * - source live valid: 1 registers, worst 5 loads at u_broadcast_source.live_valid$_DFF_P_ (limit 24)
     - PASS
   * - source live reference: 64 registers, worst 6 loads at u_broadcast_source.live_ref[9]$_DFF_P_ (limit 24)
     - PASS
   * - hop live valid: 4 registers, worst 3 loads at u_column_hop3.live_valid$_DFF_P_ (limit 24)
     - PASS
   * - hop live reference: 256 registers, worst 3 loads at u_column_hop3.live_ref[9]$_DFF_P_ (limit 24)
     - PASS
   * - hop replay valid: 4 registers, worst 3 loads at u_column_hop3.replay_valid$_DFF_P_ (limit 24)
     - PASS
   * - hop replay reference: 256 registers, worst 4 loads at u_column_hop3.replay_ref[9]$_DFF_P_ (limit 24)
     - PASS
   * - merge latency 5 cycles from the input register (6 from pin to pin), limit 7
     - PASS
   * - smallest replay offset with a right merge 11 cycles, so the weight latency is at most 11, limit 26
     - PASS
   * - tile masters in build/margaret_mfnr/synth.v: 8 of 8 instances, masters ['merge_tile']
     - PASS
   * - tile masters in build/margaret_mfnr/final.def: 8 of 8 instances, masters ['merge_tile']
     - PASS
   * - alt7_tready known in all 437 clk_pix cycles after reset
     - PASS
   * - alt6_tready known in all 437 clk_pix cycles after reset
     - PASS
   * - alt5_tready known in all 437 clk_pix cycles after reset
     - PASS
   * - alt4_tready known in all 437 clk_pix cycles after reset
     - PASS
   * - alt3_tready known in all 437 clk_pix cycles after reset
     - PASS
   * - alt2_tready known in all 437 clk_pix cycles after reset
     - PASS
   * - alt1_tready known in all 437 clk_pix cycles after reset
     - PASS
   * - alt0_tready known in all 437 clk_pix cycles after reset
     - PASS
   * - ref_tready known in all 437 clk_pix cycles after reset
     - PASS
   * - coarse_tready known in all 437 clk_pix cycles after reset
     - PASS
   * - merged_tvalid known in all 437 clk_pix cycles after reset
     - PASS
   * - merged_tlast known in all 437 clk_pix cycles after reset
     - PASS
   * - merged_tuser[2] known in all 437 clk_pix cycles after reset
     - PASS
   * - merged_tuser[1] known in all 437 clk_pix cycles after reset
     - PASS
   * - merged_tuser[0] known in all 437 clk_pix cycles after reset
     - PASS
   * - apb_pready known in all 104 apb_clk cycles after reset
     - PASS
   * - apb_pslverr known in all 104 apb_clk cycles after reset
     - PASS
   * - apb_prdata known in a read of STATUS after reset
     - PASS
   * - chain 0: 98 bits out after 2664 cycles, as sent
     - PASS
   * - chain 1: 96 bits out after 2666 cycles, as sent
     - PASS
   * - chain 2: 97 bits out after 2665 cycles, as sent
     - PASS
   * - chain 3: 96 bits out after 2666 cycles, as sent
     - PASS
   * - chain 4: 97 bits out after 2665 cycles, as sent
     - PASS
   * - chain 5: 96 bits out after 2666 cycles, as sent
     - PASS
   * - chain 6: 97 bits out after 2665 cycles, as sent
     - PASS
   * - chain 7: 96 bits out after 2666 cycles, as sent
     - PASS
   * - chain 8: 97 bits out after 2665 cycles, as sent
     - PASS
   * - chain 9: 96 bits out after 2666 cycles, as sent
     - PASS
   * - chain 10: 97 bits out after 2665 cycles, as sent
     - PASS
   * - chain 11: 96 bits out after 2666 cycles, as sent
     - PASS
   * - chain 12: 97 bits out after 2665 cycles, as sent
     - PASS
   * - chain 13: 96 bits out after 2666 cycles, as sent
     - PASS
   * - chain 14: 97 bits out after 2665 cycles, as sent
     - PASS
   * - chain 15: 96 bits out after 2666 cycles, as sent
     - PASS
   * - hierarchy SS setup slack           WNS 12.7 ps, TNS 0.0 ps
     - PASS
   * - hierarchy SS hold slack            WNS 14.0 ps, TNS 0.0 ps
     - PASS
   * - hierarchy SS insertion delay       508.0 to 583.4 ps at the registers, mean 557.9 ps, limit 595 ps
     - PASS
   * - hierarchy SS clock skew            75.4 ps, limit 100 ps
     - PASS
   * - hierarchy FF setup slack           WNS 248.7 ps, TNS 0.0 ps
     - PASS
   * - hierarchy FF hold slack            WNS 1.6 ps, TNS 0.0 ps
     - PASS
   * - hierarchy FF clock skew            50.4 ps, limit 100 ps
     - PASS
   * - stage rule: merge_tile final, 0 of 14 stages under 524 ps
     - PASS
   * - models merge_tile SS: 100 constraints, 0 over 8 ps optimistic or 25 ps pessimistic, worst +3.25 ps at setup live_ref[63] rise
     - PASS
   * - models merge_tile TT: 100 constraints, 0 over 8 ps optimistic or 25 ps pessimistic, worst +3.08 ps at setup live_ref[63] fall
     - PASS
   * - models merge_tile FF: 100 constraints, 0 over 8 ps optimistic or 25 ps pessimistic, worst +2.86 ps at setup live_ref[63] fall
     - PASS
   * - models margaret_mfnr SS: output_early apb_pready fall differs by -26.33 ps (pessimistic)
     - FAIL
   * - models margaret_mfnr SS: 148 constraints, 1 over 8 ps optimistic or 25 ps pessimistic, worst -26.33 ps at output_early apb_pready fall
     - FAIL
   * - models margaret_mfnr TT: 148 constraints, 0 over 8 ps optimistic or 25 ps pessimistic, worst -12.62 ps at output_early apb_pready fall
     - PASS
   * - models margaret_mfnr FF: 148 constraints, 0 over 8 ps optimistic or 25 ps pessimistic, worst -13.10 ps at output_early apb_pready fall
     - PASS
   * - models margaret_mfnr_saturated SS: output_early apb_pready fall differs by -30.33 ps (pessimistic)
     - FAIL
   * - models margaret_mfnr_saturated SS: 148 constraints, 1 over 8 ps optimistic or 25 ps pessimistic, worst -30.33 ps at output_early apb_pready fall
     - FAIL
   * - models margaret_mfnr_saturated TT: 148 constraints, 0 over 8 ps optimistic or 25 ps pessimistic, worst -14.41 ps at output_early apb_pready fall
     - PASS
   * - models margaret_mfnr_saturated FF: 148 constraints, 0 over 8 ps optimistic or 25 ps pessimistic, worst -15.36 ps at output_early apb_pready fall
     - PASS
   * - models margaret_mfnr_valid_reset SS: output_early apb_pready fall differs by -30.33 ps (pessimistic)
     - FAIL
   * - models margaret_mfnr_valid_reset SS: 148 constraints, 1 over 8 ps optimistic or 25 ps pessimistic, worst -30.33 ps at output_early apb_pready fall
     - FAIL
   * - models margaret_mfnr_valid_reset TT: 148 constraints, 0 over 8 ps optimistic or 25 ps pessimistic, worst -14.41 ps at output_early apb_pready fall
     - PASS
   * - models margaret_mfnr_valid_reset FF: 148 constraints, 0 over 8 ps optimistic or 25 ps pessimistic, worst -15.36 ps at output_early apb_pready fall
     - PASS
   * - models margaret_mfnr_low_power SS: output_early apb_pready fall differs by -30.88 ps (pessimistic)
     - FAIL
   * - models margaret_mfnr_low_power SS: 148 constraints, 1 over 8 ps optimistic or 25 ps pessimistic, worst -30.88 ps at output_early apb_pready fall
     - FAIL
   * - models margaret_mfnr_low_power TT: 148 constraints, 0 over 8 ps optimistic or 25 ps pessimistic, worst -14.40 ps at output_early apb_pready fall
     - PASS
   * - models margaret_mfnr_low_power FF: 148 constraints, 0 over 8 ps optimistic or 25 ps pessimistic, worst -15.72 ps at output_early apb_pready fall
     - PASS
   * - models margaret_mfnr_spare SS: 148 constraints, 0 over 8 ps optimistic or 25 ps pessimistic, worst +14.96 ps at hold alt0_tdata[0] fall
     - PASS
   * - models margaret_mfnr_spare TT: 148 constraints, 0 over 8 ps optimistic or 25 ps pessimistic, worst -10.69 ps at output_early apb_pready fall
     - PASS
   * - models margaret_mfnr_spare FF: 148 constraints, 0 over 8 ps optimistic or 25 ps pessimistic, worst -8.03 ps at output_early apb_pready fall
     - PASS
   * - SS west input setup            6.3 ps, alt4_tvalid to u_feed_alt4.skid_beat[39]$_DFFE_PP_/D
     - PASS
   * - SS west input hold           182.5 ps, alt7_tuser[0] to u_feed_alt7.skid_beat[38]$_DFFE_PP_/D
     - PASS
   * - SS west output setup         304.1 ps, u_feed_alt7.ready_q$_DFF_P_/QN to alt7_tready
     - PASS
   * - SS west output hold           41.1 ps, u_feed_alt2.port_reset_q$_DFF_P_/QN to alt2_tready
     - PASS
   * - SS east input setup           32.0 ps, merged_tready to u_backend.u_drain.u_fifo.count_q[2]$_DFF_P_/D
     - PASS
   * - SS east input hold           134.3 ps, merged_tready to u_backend.u_drain.reserved_q[2]$_DFF_P_/D
     - PASS
   * - SS east output setup         241.3 ps, u_backend.u_coarse.port_reset_q$_DFF_P_/QN to merged_tvalid
     - PASS
   * - SS east output hold           47.0 ps, u_backend.u_drain.u_fifo.out_data_q[38]$_DFF_P_/QN to merged_tdata[38]
     - PASS
   * - SS south input setup          14.6 ps, coarse_tdata[40] to u_backend.u_coarse.g_skid[1].entry_q[40]$_DFF_P_/D
     - PASS
   * - SS south input hold          157.5 ps, coarse_tvalid to u_backend.u_coarse.skid_write_q$_DFFE_PP_/D
     - PASS
   * - SS south output setup        188.5 ps, u_backend.u_coarse.ready_q$_DFF_P_/QN to coarse_tready
     - PASS
   * - SS south output hold         100.0 ps, u_backend.u_coarse.port_reset_q$_DFF_P_/QN to coarse_tready
     - PASS
   * - SS north/APB input setup     773.7 ps, apb_paddr[2] to u_apb.prdata_q[3]$_SDFF_PP0_/D
     - PASS
   * - SS north/APB input hold      143.6 ps, apb_pwdata[2] to u_apb.staging_window[1][2]$_DFFE_PP_/D
     - PASS
   * - SS north/APB output setup   1548.0 ps, u_rst_apb_sync.second_stage$_DFF_PN0_/QN to apb_pready
     - PASS
   * - SS north/APB output hold      82.6 ps, u_apb.prdata_q[6]$_SDFF_PP0_/QN to apb_prdata[6]
     - PASS
   * - SS north/scan input setup    221.1 ps, scan_in[1] to u_feed_alt7.skid_beat[58]$_DFFE_PP_/SI
     - PASS
   * - SS north/scan input hold     195.3 ps, scan_in[8] to u_return_hop4.merge_data[0]$_DFF_P_/SI
     - PASS
   * - SS north/scan output setup   289.6 ps, u_tile3/u_merge.merge_data[50]$_SDFF_PP0_/QN to scan_out[7]
     - PASS
   * - SS north/scan output hold    130.0 ps, u_tile1/replay_ref_q[56]$_DFF_P_/QN to scan_out[2]
     - PASS
   * - FF west input setup          257.1 ps, alt4_tvalid to u_feed_alt4.skid_beat[3]$_DFFE_PP_/D
     - PASS
   * - FF west input hold            82.5 ps, alt4_tdata[53] to u_feed_alt4.skid_beat[53]$_DFFE_PP_/D
     - PASS
   * - FF west output setup         432.7 ps, u_feed_alt7.ready_q$_DFF_P_/QN to alt7_tready
     - PASS
   * - FF west output hold            9.6 ps, u_feed_alt2.port_reset_q$_DFF_P_/QN to alt2_tready
     - PASS
   * - FF east input setup          243.2 ps, merged_tready to u_backend.u_drain.u_fifo.count_q[2]$_DFF_P_/D
     - PASS
   * - FF east input hold            73.8 ps, merged_tready to u_backend.u_drain.reserved_q[2]$_DFF_P_/D
     - PASS
   * - FF east output setup         377.6 ps, u_backend.u_coarse.port_reset_q$_DFF_P_/QN to merged_tvalid
     - PASS
   * - FF east output hold           10.6 ps, u_backend.u_drain.u_fifo.out_data_q[38]$_DFF_P_/QN to merged_tdata[38]
     - PASS
   * - FF south input setup         248.4 ps, coarse_tvalid to u_backend.u_coarse.skid_write_q$_DFFE_PP_/D
     - PASS
   * - FF south input hold           82.6 ps, coarse_tvalid to u_backend.u_coarse.skid_write_q$_DFFE_PP_/D
     - PASS
   * - FF south output setup        323.6 ps, u_backend.u_coarse.ready_q$_DFF_P_/QN to coarse_tready
     - PASS
   * - FF south output hold          37.8 ps, u_backend.u_coarse.port_reset_q$_DFF_P_/QN to coarse_tready
     - PASS
   * - FF north/APB input setup    1324.5 ps, apb_paddr[7] to u_apb.prdata_q[8]$_SDFF_PP0_/D
     - PASS
   * - FF north/APB input hold       91.1 ps, apb_pwdata[2] to u_apb.staging_window[1][2]$_DFFE_PP_/D
     - PASS
   * - FF north/APB output setup   1750.8 ps, u_rst_apb_sync.second_stage$_DFF_PN0_/QN to apb_pready
     - PASS
   * - FF north/APB output hold      10.6 ps, u_apb.prdata_q[0]$_SDFF_PP0_/QN to apb_prdata[0]
     - PASS
   * - FF north/scan input setup    462.4 ps, scan_in[5] to u_backend.u_coarse.g_skid[0].entry_q[21]$_DFF_P_/SI
     - PASS
   * - FF north/scan input hold     104.7 ps, scan_in[8] to u_return_hop4.merge_data[0]$_DFF_P_/SI
     - PASS
   * - FF north/scan output setup   502.6 ps, u_tile3/u_merge.merge_data[50]$_SDFF_PP0_/QN to scan_out[7]
     - PASS
   * - FF north/scan output hold     60.2 ps, u_tile1/replay_ref_q[56]$_DFF_P_/QN to scan_out[2]
     - PASS
   * - valid cases: spare_netlist
     - PASS
   * - valid cases: valid_netlist
     - PASS
   * - valid cases: saturated_rtl fails at all 7 pixel resets and at the read during the reset
     - PASS
   * - valid cases: saturated_netlist fails at all 7 pixel resets and at the read during the reset
     - PASS
   * - spare check fails on used_flop: spare inputs,used spare flip-flops
     - PASS
   * - spare check fails on dropped_island: reach east,spare list
     - PASS
   * - spare check fails on driven_output: spare outputs
     - PASS
   * - floorplan check fails on used_flop: scan chains complete,scan enable tree
     - PASS
   * - column channels              2 rows, gaps 3.996 3.996 3.996 3.996 3.996 3.996 um, widest 3.996 (limit 10)
     - PASS
   * - spine channel                10.000 um between the rows (limit 10)
     - PASS
   * - source live valid: 1 registers, worst 5 loads at u_broadcast_source.live_valid$_DFF_P_ (limit 24)
     - PASS
   * - source live reference: 64 registers, worst 6 loads at u_broadcast_source.live_ref[9]$_DFF_P_ (limit 24)
     - PASS
   * - hop live valid: 4 registers, worst 3 loads at u_column_hop3.live_valid$_DFF_P_ (limit 24)
     - PASS
   * - hop live reference: 256 registers, worst 3 loads at u_column_hop3.live_ref[9]$_DFF_P_ (limit 24)
     - PASS
   * - hop replay valid: 4 registers, worst 3 loads at u_column_hop3.replay_valid$_DFF_P_ (limit 24)
     - PASS
   * - hop replay reference: 256 registers, worst 4 loads at u_column_hop3.replay_ref[9]$_DFF_P_ (limit 24)
     - PASS
   * - tile masters in build/margaret_mfnr_spare/synth.v: 8 of 8 instances, masters ['merge_tile']
     - PASS
   * - tile masters in build/margaret_mfnr_spare/final.def: 8 of 8 instances, masters ['merge_tile']
     - PASS
   * - macro power: macro_power_mw is the 8 tiles and 14 register files within 0.005 mW, and the rest is the top's own cells
     - PASS
