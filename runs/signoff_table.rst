Sign-off table at commit cd0473f with uncommitted changes
=========================================================

Written by ``scripts/signoff_table.py`` from the reports of ``make signoff``.

.. list-table::
   :header-rows: 1

   * - figure
     - merge_tile
     - margaret_mfnr_coarse_resync
   * - verdict
     - PASS
     - PASS
   * - die area (um2)
     - 6,259
     - 95,943
   * - cells placed
     - 25,572
     - 77,686
   * - utilization (%)
     - 61.1
     - 70.2
   * - setup, func SS (ps)
     - +16.9
     - +13.1
   * - hold, func FF (ps)
     - +7.7
     - +8.6
   * - setup, shift SS (ps)
     - +3169.2
     - +3812.0
   * - hold, shift FF (ps)
     - +7.7
     - +8.6
   * - router violations
     - 0
     - 0
   * - DRC violations
     - 0
     - 0
   * - power (mW)
     - 7.50
     - 227.14
   * - top's own power (mW)
     - no such goal
     - 44.920
   * - IR drop (%)
     - 0.19
     - 1.19
   * - line coverage (%)
     - 98.7
     - 98.9
   * - branch coverage (%)
     - 96.8
     - 97.4

Checks of the sign-off command
------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - merge_tile
     - margaret_mfnr_coarse_resync
   * - lock
     - pass
     - pass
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
     - pass
   * - faults
     - n/a
     - n/a
   * - record
     - n/a
     - n/a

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
   * - margaret_mfnr  build/margaret_mfnr_coarse_resync/synth.v: 1780 of 46887 cells SLVT, 3.8% (limit 25%)
     - PASS
   * - margaret_mfnr_coarse_resync build/margaret_mfnr_coarse_resync/final.def: 4436 of 77686 cells SLVT, 5.7% (limit 25%)
     - PASS
   * - starting utilization         57.4% of a 5878.7 um2 core in scan.def, target 58% within 1 point
     - PASS
   * - merge_tile aspect ratio: core 64.80 x 90.72 um, height over width 1.400, target 1.4
     - PASS
   * - utilization                  61.1% of the core without fill in final.def, band 52% to 64% around the 58% start
     - PASS
   * - margaret_mfnr_coarse_resync aspect ratio: die 437.62 x 219.24 um, width over height 1.996, target 2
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
   * - tile masters in build/margaret_mfnr_coarse_resync/synth.v: 8 of 8 instances, masters ['merge_tile']
     - PASS
   * - tile masters in build/margaret_mfnr_coarse_resync/final.def: 8 of 8 instances, masters ['merge_tile']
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
   * - hierarchy SS setup slack           WNS 12.7 ps, TNS 0.0 ps
     - PASS
   * - hierarchy SS hold slack            WNS 29.6 ps, TNS 0.0 ps
     - PASS
   * - hierarchy SS insertion delay       515.7 to 590.1 ps at the registers, mean 562.5 ps, limit 595 ps
     - PASS
   * - hierarchy SS clock skew            74.4 ps, limit 100 ps
     - PASS
   * - hierarchy FF setup slack           WNS 238.4 ps, TNS 0.0 ps
     - PASS
   * - hierarchy FF hold slack            WNS 10.0 ps, TNS 0.0 ps
     - PASS
   * - hierarchy FF clock skew            54.0 ps, limit 100 ps
     - PASS
   * - stage rule: merge_tile final, 0 of 14 stages under 524 ps
     - PASS
   * - models merge_tile SS: 100 constraints, 0 over 8 ps optimistic or 25 ps pessimistic, worst +3.25 ps at setup live_ref[63] rise
     - PASS
   * - models merge_tile TT: 100 constraints, 0 over 8 ps optimistic or 25 ps pessimistic, worst +3.08 ps at setup live_ref[63] fall
     - PASS
   * - models merge_tile FF: 100 constraints, 0 over 8 ps optimistic or 25 ps pessimistic, worst +2.86 ps at setup live_ref[63] fall
     - PASS
   * - models margaret_mfnr_coarse_resync SS: 148 constraints, 0 over 8 ps optimistic or 25 ps pessimistic, worst +13.15 ps at hold apb_paddr[2] rise
     - PASS
   * - models margaret_mfnr_coarse_resync TT: 148 constraints, 0 over 8 ps optimistic or 25 ps pessimistic, worst +9.34 ps at hold apb_paddr[2] rise
     - PASS
   * - models margaret_mfnr_coarse_resync FF: 148 constraints, 0 over 8 ps optimistic or 25 ps pessimistic, worst +7.14 ps at hold apb_paddr[2] rise
     - PASS
   * - SS west input setup           78.6 ps, alt2_tvalid to u_feed_alt2.skid_beat[50]$_DFFE_PP_/D
     - PASS
   * - SS west input hold           132.0 ps, ref_tdata[20] to u_feed_ref.skid_beat[20]$_DFFE_PP_/D
     - PASS
   * - SS west output setup         125.4 ps, u_feed_alt3.ready_q$_DFF_P_/QN to alt3_tready
     - PASS
   * - SS west output hold           77.7 ps, u_feed_alt6.port_reset_q$_DFF_P_/QN to alt6_tready
     - PASS
   * - SS east input setup           63.9 ps, merged_tready to u_backend.u_drain.u_fifo.read_pointer_q[0][1]$_DFF_P_/D
     - PASS
   * - SS east input hold           142.3 ps, merged_tready to u_backend.u_drain.reserved_q[3]$_DFF_P_/D
     - PASS
   * - SS east output setup         225.2 ps, u_backend.u_coarse.port_reset_q$_DFF_P_/QN to merged_tvalid
     - PASS
   * - SS east output hold           49.4 ps, u_backend.u_drain.u_fifo.out_data_q[31]$_DFF_P_/QN to merged_tdata[31]
     - PASS
   * - SS south input setup          45.1 ps, coarse_tvalid to u_backend.u_coarse.skid_valid_q[1]$_DFFE_PP_/D
     - PASS
   * - SS south input hold          143.9 ps, coarse_tvalid to u_backend.u_coarse.skid_current_q[0]$_DFFE_PP_/D
     - PASS
   * - SS south output setup        146.7 ps, u_backend.u_coarse.ready_q$_DFF_P_/QN to coarse_tready
     - PASS
   * - SS south output hold         147.5 ps, u_backend.u_coarse.port_reset_q$_DFF_P_/QN to coarse_tready
     - PASS
   * - SS north/APB input setup     770.9 ps, apb_paddr[2] to u_apb.prdata_q[9]$_SDFF_PP0_/D
     - PASS
   * - SS north/APB input hold      154.6 ps, apb_pwdata[0] to u_apb.staging_frames[0]$_SDFFE_PP1P_/D
     - PASS
   * - SS north/APB output setup   1581.5 ps, u_apb.port_reset_q$_DFF_P_/QN to apb_pready
     - PASS
   * - SS north/APB output hold      99.4 ps, u_apb.prdata_q[0]$_SDFF_PP0_/QN to apb_prdata[0]
     - PASS
   * - SS north/scan input setup    272.5 ps, scan_in[0] to u_feed_alt6.skid_beat[53]$_DFFE_PP_/SI
     - PASS
   * - SS north/scan input hold     170.5 ps, scan_in[9] to u_return_hop5.merge_data[28]$_DFF_P_/SI
     - PASS
   * - SS north/scan output setup   324.1 ps, u_tile3/replay_ref_q[56]$_DFF_P_/QN to scan_out[6]
     - PASS
   * - SS north/scan output hold    109.4 ps, u_tile1/replay_ref_q[56]$_DFF_P_/QN to scan_out[2]
     - PASS
   * - FF west input setup          292.1 ps, alt0_tvalid to u_feed_alt0.skid_beat[22]$_DFFE_PP_/D
     - PASS
   * - FF west input hold            67.5 ps, alt2_tdata[43] to u_feed_alt2.skid_beat[43]$_DFFE_PP_/D
     - PASS
   * - FF west output setup         360.4 ps, u_feed_alt3.ready_q$_DFF_P_/QN to alt3_tready
     - PASS
   * - FF west output hold           25.2 ps, u_feed_alt6.port_reset_q$_DFF_P_/QN to alt6_tready
     - PASS
   * - FF east input setup          265.3 ps, merged_tready to u_backend.u_drain.u_fifo.count_q[3]$_DFF_P_/D
     - PASS
   * - FF east input hold            69.4 ps, merged_tready to u_backend.u_drain.u_fifo.read_pointer_q[1][1]$_DFF_P_/D
     - PASS
   * - FF east output setup         361.2 ps, u_backend.u_coarse.port_reset_q$_DFF_P_/QN to merged_tvalid
     - PASS
   * - FF east output hold           17.4 ps, u_backend.u_drain.u_fifo.out_data_q[31]$_DFF_P_/QN to merged_tdata[31]
     - PASS
   * - FF south input setup         236.8 ps, coarse_tvalid to u_backend.u_coarse.skid_valid_q[1]$_DFFE_PP_/D
     - PASS
   * - FF south input hold           67.1 ps, coarse_tdata[40] to u_backend.u_coarse.g_skid[1].entry_q[40]$_DFF_P_/D
     - PASS
   * - FF south output setup        301.9 ps, u_backend.u_coarse.port_reset_q$_DFF_P_/QN to coarse_tready
     - PASS
   * - FF south output hold          67.5 ps, u_backend.u_coarse.ready_q$_DFF_P_/QN to coarse_tready
     - PASS
   * - FF north/APB input setup    1320.4 ps, apb_paddr[2] to u_apb.prdata_q[9]$_SDFF_PP0_/D
     - PASS
   * - FF north/APB input hold       97.6 ps, apb_pwdata[0] to u_apb.staging_window[4][0]$_SDFFE_PP0P_/D
     - PASS
   * - FF north/APB output setup   1754.1 ps, u_apb.port_reset_q$_DFF_P_/QN to apb_pready
     - PASS
   * - FF north/APB output hold       9.2 ps, u_apb.prdata_q[0]$_SDFF_PP0_/QN to apb_prdata[0]
     - PASS
   * - FF north/scan input setup    479.3 ps, scan_in[0] to u_feed_alt6.skid_beat[53]$_DFFE_PP_/SI
     - PASS
   * - FF north/scan input hold      75.1 ps, scan_in[9] to u_return_hop5.merge_data[28]$_DFF_P_/SI
     - PASS
   * - FF north/scan output setup   513.9 ps, u_tile7/u_merge.merge_data[50]$_SDFF_PP0_/QN to scan_out[15]
     - PASS
   * - FF north/scan output hold     47.7 ps, u_tile1/replay_ref_q[56]$_DFF_P_/QN to scan_out[2]
     - PASS
   * - valid cases: spare_netlist
     - PASS
   * - mend cases: mend_rtl
     - PASS
   * - mend cases: mend_netlist
     - PASS
   * - mend cases: valid_rtl fails at all 4 sequences, keeps BUSY set after 10 resets and drops the read at the APB reset
     - PASS
   * - mend cases: valid_netlist fails at all 4 sequences, keeps BUSY set after 10 resets and drops the read at the APB reset
     - PASS
   * - mend cases: spare_netlist
     - PASS
   * - resync cases: resync_rtl
     - PASS
   * - resync cases: resync_netlist
     - PASS
   * - resync cases: spare_netlist
     - PASS
   * - resync cases: mend_rtl fails all 28 trials with coarse data after the reset and the 4 runs with coarse data in burst 4 or 8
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
   * - tile masters in build/margaret_mfnr_coarse_resync/synth.v: 8 of 8 instances, masters ['merge_tile']
     - PASS
   * - tile masters in build/margaret_mfnr_coarse_resync/final.def: 8 of 8 instances, masters ['merge_tile']
     - PASS
   * - feeder ref buffer              2 flags, emptied by {{u_reset_pipe.both_stage3[0]$_DFF_P_}}, pixel reset {}
     - PASS
   * - feeder alt0 buffer             2 flags, emptied by {{u_reset_pipe.both_stage3[0]$_DFF_P_}}, pixel reset {}
     - PASS
   * - feeder alt1 buffer             2 flags, emptied by {{u_reset_pipe.both_stage3[0]$_DFF_P_}}, pixel reset {}
     - PASS
   * - feeder alt2 buffer             2 flags, emptied by {{u_reset_pipe.both_stage3[0]$_DFF_P_}}, pixel reset {}
     - PASS
   * - feeder alt3 buffer             2 flags, emptied by {{u_reset_pipe.both_stage3[0]$_DFF_P_}}, pixel reset {}
     - PASS
   * - feeder alt4 buffer             2 flags, emptied by {{u_reset_pipe.both_stage3[0]$_DFF_P_}}, pixel reset {}
     - PASS
   * - feeder alt5 buffer             2 flags, emptied by {{u_reset_pipe.both_stage3[0]$_DFF_P_}}, pixel reset {}
     - PASS
   * - feeder alt6 buffer             2 flags, emptied by {{u_reset_pipe.both_stage3[0]$_DFF_P_}}, pixel reset {}
     - PASS
   * - feeder alt7 buffer             2 flags, emptied by {{u_reset_pipe.both_stage3[0]$_DFF_P_}}, pixel reset {}
     - PASS
   * - coarse port buffer             4 flags, emptied by {{u_reset_pipe.both_stage3[1]$_DFF_P_}}, pixel reset {{u_reset_pipe.stage3[6]$_DFF_P_}}
     - PASS
   * - apb_pready from a register     starts {{u_apb.port_reset_q$_DFF_P_}}
     - PASS
   * - apb_pready register's data     starts {apb_rst_n test_mode {u_rst_apb_sync.second_stage$_DFF_PN0_}}
     - PASS
   * - register block reset           6 registers, starts 30, port register {{u_apb.port_reset_q$_DFF_P_}}, synchronizer {}
     - PASS
   * - request synchronizer           2 registers, starts {{u_apb.request$_SDFFE_PP0P_} {u_sync_request.first_stage$_DFF_P_}}
     - PASS
   * - reset structure fails all 14 items on release 1.2
     - PASS
   * - chain 0: 98 bits out after 2666 cycles, as sent
     - PASS
   * - chain 1: 96 bits out after 2668 cycles, as sent
     - PASS
   * - chain 2: 98 bits out after 2666 cycles, as sent
     - PASS
   * - chain 3: 96 bits out after 2668 cycles, as sent
     - PASS
   * - chain 4: 98 bits out after 2666 cycles, as sent
     - PASS
   * - chain 5: 96 bits out after 2668 cycles, as sent
     - PASS
   * - chain 6: 98 bits out after 2666 cycles, as sent
     - PASS
   * - chain 7: 96 bits out after 2668 cycles, as sent
     - PASS
   * - chain 8: 98 bits out after 2666 cycles, as sent
     - PASS
   * - chain 9: 96 bits out after 2668 cycles, as sent
     - PASS
   * - chain 10: 98 bits out after 2666 cycles, as sent
     - PASS
   * - chain 11: 96 bits out after 2668 cycles, as sent
     - PASS
   * - chain 12: 98 bits out after 2666 cycles, as sent
     - PASS
   * - chain 13: 96 bits out after 2668 cycles, as sent
     - PASS
   * - chain 14: 98 bits out after 2666 cycles, as sent
     - PASS
   * - chain 15: 96 bits out after 2668 cycles, as sent
     - PASS
   * - macro power: macro_power_mw is the 8 tiles and 14 register files within 0.005 mW, and the rest is the top's own cells
     - PASS
