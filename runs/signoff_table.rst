Sign-off table at commit 6d605f4 with uncommitted changes
=========================================================

Written by ``scripts/signoff_table.py`` from the reports of ``make signoff``.

.. list-table::
   :header-rows: 1

   * - figure
     - merge_tile
     - margaret_mfnr_reset_mend
   * - verdict
     - PASS
     - PASS
   * - die area (um2)
     - 6,259
     - 95,943
   * - cells placed
     - 25,572
     - 77,345
   * - utilization (%)
     - 61.1
     - 70.3
   * - setup, func SS (ps)
     - +16.9
     - +38.4
   * - hold, func FF (ps)
     - +7.7
     - +5.9
   * - setup, shift SS (ps)
     - +3169.2
     - +3824.5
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
     - 227.15
   * - top's own power (mW)
     - no such goal
     - 44.885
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
     - margaret_mfnr_reset_mend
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
     - pass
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
   * - margaret_mfnr_reset_mend build/margaret_mfnr_reset_mend/final.def: 4655 of 77345 cells SLVT, 6.0% (limit 25%)
     - PASS
   * - starting utilization         57.4% of a 5878.7 um2 core in scan.def, target 58% within 1 point
     - PASS
   * - merge_tile aspect ratio: core 64.80 x 90.72 um, height over width 1.400, target 1.4
     - PASS
   * - utilization                  61.1% of the core without fill in final.def, band 52% to 64% around the 58% start
     - PASS
   * - margaret_mfnr_reset_mend aspect ratio: die 437.62 x 219.24 um, width over height 1.996, target 2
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
   * - tile masters in build/margaret_mfnr_reset_mend/synth.v: 8 of 8 instances, masters ['merge_tile']
     - PASS
   * - tile masters in build/margaret_mfnr_reset_mend/final.def: 8 of 8 instances, masters ['merge_tile']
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
   * - chain 0: 97 bits out after 2667 cycles, as sent
     - PASS
   * - chain 1: 96 bits out after 2668 cycles, as sent
     - PASS
   * - chain 2: 97 bits out after 2667 cycles, as sent
     - PASS
   * - chain 3: 96 bits out after 2668 cycles, as sent
     - PASS
   * - chain 4: 97 bits out after 2667 cycles, as sent
     - PASS
   * - chain 5: 96 bits out after 2668 cycles, as sent
     - PASS
   * - chain 6: 97 bits out after 2667 cycles, as sent
     - PASS
   * - chain 7: 96 bits out after 2668 cycles, as sent
     - PASS
   * - chain 8: 97 bits out after 2667 cycles, as sent
     - PASS
   * - chain 9: 96 bits out after 2668 cycles, as sent
     - PASS
   * - chain 10: 97 bits out after 2667 cycles, as sent
     - PASS
   * - chain 11: 96 bits out after 2668 cycles, as sent
     - PASS
   * - chain 12: 97 bits out after 2667 cycles, as sent
     - PASS
   * - chain 13: 96 bits out after 2668 cycles, as sent
     - PASS
   * - chain 14: 97 bits out after 2667 cycles, as sent
     - PASS
   * - chain 15: 96 bits out after 2668 cycles, as sent
     - PASS
   * - hierarchy SS setup slack           WNS 12.7 ps, TNS 0.0 ps
     - PASS
   * - hierarchy SS hold slack            WNS 12.7 ps, TNS 0.0 ps
     - PASS
   * - hierarchy SS insertion delay       512.0 to 578.4 ps at the registers, mean 556.3 ps, limit 595 ps
     - PASS
   * - hierarchy SS clock skew            66.3 ps, limit 100 ps
     - PASS
   * - hierarchy FF setup slack           WNS 244.3 ps, TNS 0.0 ps
     - PASS
   * - hierarchy FF hold slack            WNS 4.9 ps, TNS 0.0 ps
     - PASS
   * - hierarchy FF clock skew            40.5 ps, limit 100 ps
     - PASS
   * - stage rule: merge_tile final, 0 of 14 stages under 524 ps
     - PASS
   * - models merge_tile SS: 100 constraints, 0 over 8 ps optimistic or 25 ps pessimistic, worst +3.25 ps at setup live_ref[63] rise
     - PASS
   * - models merge_tile TT: 100 constraints, 0 over 8 ps optimistic or 25 ps pessimistic, worst +3.08 ps at setup live_ref[63] fall
     - PASS
   * - models merge_tile FF: 100 constraints, 0 over 8 ps optimistic or 25 ps pessimistic, worst +2.86 ps at setup live_ref[63] fall
     - PASS
   * - models margaret_mfnr_reset_mend SS: 148 constraints, 0 over 8 ps optimistic or 25 ps pessimistic, worst +15.37 ps at hold alt7_tdata[63] fall
     - PASS
   * - models margaret_mfnr_reset_mend TT: 148 constraints, 0 over 8 ps optimistic or 25 ps pessimistic, worst +9.27 ps at hold alt7_tdata[63] fall
     - PASS
   * - models margaret_mfnr_reset_mend FF: 148 constraints, 0 over 8 ps optimistic or 25 ps pessimistic, worst +5.79 ps at setup scan_in[15] fall
     - PASS
   * - SS west input setup           18.1 ps, alt1_tvalid to u_feed_alt1.skid_beat[31]$_DFFE_PP_/D
     - PASS
   * - SS west input hold           141.5 ps, ref_tdata[1] to u_feed_ref.head_beat[1]$_DFFE_PP_/D
     - PASS
   * - SS west output setup         226.0 ps, u_feed_alt5.ready_q$_DFF_P_/QN to alt5_tready
     - PASS
   * - SS west output hold           55.7 ps, u_feed_alt0.port_reset_q$_DFF_P_/QN to alt0_tready
     - PASS
   * - SS east input setup           53.6 ps, merged_tready to u_backend.u_drain.u_fifo.count_q[2]$_DFF_P_/D
     - PASS
   * - SS east input hold           123.1 ps, merged_tready to u_backend.u_drain.reserved_q[3]$_DFF_P_/D
     - PASS
   * - SS east output setup         250.2 ps, u_backend.u_coarse.port_reset_q$_DFF_P_/QN to merged_tvalid
     - PASS
   * - SS east output hold           37.9 ps, u_backend.u_drain.u_fifo.out_data_q[17]$_DFF_P_/QN to merged_tdata[17]
     - PASS
   * - SS south input setup          27.5 ps, coarse_tvalid to u_backend.u_coarse.skid_valid_q[1]$_DFFE_PP_/D
     - PASS
   * - SS south input hold          168.1 ps, coarse_tdata[34] to u_backend.u_coarse.g_skid[1].entry_q[34]$_DFF_P_/D
     - PASS
   * - SS south output setup        202.2 ps, u_backend.u_coarse.port_reset_q$_DFF_P_/QN to coarse_tready
     - PASS
   * - SS south output hold         101.5 ps, u_backend.u_coarse.ready_q$_DFF_P_/QN to coarse_tready
     - PASS
   * - SS north/APB input setup     774.2 ps, apb_paddr[2] to u_apb.prdata_q[9]$_SDFF_PP0_/D
     - PASS
   * - SS north/APB input hold      116.5 ps, apb_pwdata[3] to u_apb.staging_frames[3]$_SDFFE_PP1P_/D
     - PASS
   * - SS north/APB output setup   1582.0 ps, u_apb.port_reset_q$_DFF_P_/QN to apb_pready
     - PASS
   * - SS north/APB output hold      95.0 ps, u_apb.prdata_q[16]$_DFF_P_/QN to apb_prdata[16]
     - PASS
   * - SS north/scan input setup    191.4 ps, scan_in[12] to u_backend.u_coarse.g_skid[0].entry_q[30]$_DFF_P_/SI
     - PASS
   * - SS north/scan input hold     166.7 ps, scan_in[9] to u_return_hop5.merge_data[27]$_DFF_P_/SI
     - PASS
   * - SS north/scan output setup   230.0 ps, u_tile3/u_merge.merge_data[50]$_SDFF_PP0_/QN to scan_out[7]
     - PASS
   * - SS north/scan output hold    113.6 ps, u_tile5/replay_ref_q[56]$_DFF_P_/QN to scan_out[10]
     - PASS
   * - FF west input setup          267.9 ps, alt1_tvalid to u_feed_alt1.skid_beat[31]$_DFFE_PP_/D
     - PASS
   * - FF west input hold            64.5 ps, ref_tdata[1] to u_feed_ref.head_beat[1]$_DFFE_PP_/D
     - PASS
   * - FF west output setup         399.1 ps, u_feed_alt5.ready_q$_DFF_P_/QN to alt5_tready
     - PASS
   * - FF west output hold           14.7 ps, u_feed_alt0.port_reset_q$_DFF_P_/QN to alt0_tready
     - PASS
   * - FF east input setup          252.0 ps, merged_tready to u_backend.u_drain.u_fifo.count_q[2]$_DFF_P_/D
     - PASS
   * - FF east input hold            69.2 ps, merged_tready to u_saturation.saturated_q$_DFFE_PP_/D
     - PASS
   * - FF east output setup         376.9 ps, u_backend.u_coarse.port_reset_q$_DFF_P_/QN to merged_tvalid
     - PASS
   * - FF east output hold            8.9 ps, u_backend.u_drain.u_fifo.out_data_q[17]$_DFF_P_/QN to merged_tdata[17]
     - PASS
   * - FF south input setup         237.9 ps, coarse_tvalid to u_backend.u_coarse.skid_valid_q[1]$_DFFE_PP_/D
     - PASS
   * - FF south input hold           73.1 ps, coarse_tdata[44] to u_backend.u_coarse.g_skid[0].entry_q[44]$_DFF_P_/D
     - PASS
   * - FF south output setup        323.2 ps, u_backend.u_coarse.port_reset_q$_DFF_P_/QN to coarse_tready
     - PASS
   * - FF south output hold          44.4 ps, u_backend.u_coarse.ready_q$_DFF_P_/QN to coarse_tready
     - PASS
   * - FF north/APB input setup    1329.1 ps, apb_paddr[8] to u_apb.prdata_q[7]$_SDFF_PP0_/D
     - PASS
   * - FF north/APB input hold       76.1 ps, apb_pwdata[3] to u_apb.staging_frames[3]$_SDFFE_PP1P_/D
     - PASS
   * - FF north/APB output setup   1759.7 ps, u_apb.port_reset_q$_DFF_P_/QN to apb_pready
     - PASS
   * - FF north/APB output hold      11.2 ps, u_apb.prdata_q[14]$_SDFF_PP0_/QN to apb_prdata[14]
     - PASS
   * - FF north/scan input setup    454.5 ps, scan_in[7] to u_backend.u_drain.u_reciprocal.quotient_q[9][5]$_DFF_P_/SI
     - PASS
   * - FF north/scan input hold      79.0 ps, scan_in[9] to u_return_hop5.merge_data[27]$_DFF_P_/SI
     - PASS
   * - FF north/scan output setup   492.0 ps, u_tile3/u_merge.merge_data[50]$_SDFF_PP0_/QN to scan_out[7]
     - PASS
   * - FF north/scan output hold     53.0 ps, u_tile5/replay_ref_q[56]$_DFF_P_/QN to scan_out[10]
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
   * - tile masters in build/margaret_mfnr_reset_mend/synth.v: 8 of 8 instances, masters ['merge_tile']
     - PASS
   * - tile masters in build/margaret_mfnr_reset_mend/final.def: 8 of 8 instances, masters ['merge_tile']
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
   * - merge_tile     build/merge_tile/synth.v: 3972 of 23173 cells SLVT, 17.1% (limit 25%)
     - PASS
   * - merge_tile     build/merge_tile/final.def: 4076 of 25572 cells SLVT, 15.9% (limit 25%)
     - PASS
   * - margaret_mfnr  build/margaret_mfnr_reset_mend/synth.v: 1672 of 46684 cells SLVT, 3.6% (limit 25%)
     - PASS
   * - margaret_mfnr_reset_mend build/margaret_mfnr_reset_mend/final.def: 4655 of 77345 cells SLVT, 6.0% (limit 25%)
     - PASS
   * - macro power: macro_power_mw is the 8 tiles and 14 register files within 0.005 mW, and the rest is the top's own cells
     - PASS
