# Top layout settings

set design margaret_mfnr
# The level names the build folder. Releases 2.0, 2.1 and 2.2 run the same
# stages as margaret_mfnr_spare, margaret_mfnr_reset_mend and
# margaret_mfnr_coarse_resync, with islands of spare cells (islands.tcl).
set level [expr {[info exists ::env(TOP_LEVEL)] ? $::env(TOP_LEVEL) : "margaret_mfnr"}]
set spare_islands [expr {$level in {margaret_mfnr_spare margaret_mfnr_reset_mend margaret_mfnr_coarse_resync}}]
set tile_level merge_tile

# Outline
set aspect_ratio 2.0
set west_band 80.0
set east_band 76.0
set channel_width 4.0
set spine_height 10.0
set core_margin_x 1.296
set core_margin_y 1.08
set tap_distance 25

# Macros
set sram_halo 2.0
# Rows come to within half a micron of the tiles, so that the column channels
# hold rows for the top's repeaters
set row_halo_x 0.54
set row_halo_y 2.16
set replay_columns {24.0 R0 48.0 MY}
set replay_gap 6.0
set east_column 40.0
set east_gap 4.0
set east_order {u_coarse_line u_ola_acc0 u_ola_acc1 u_ola_acc2 u_ola_acc3}

# Power grid
# Rows of cuts in each stack from the M5 straps to the M8 mesh. The stack's M6
# piece runs across the layer's direction, where the kit allows 640 nm at
# most: seven rows at a 78 nm pitch span 500 nm, and 522 nm with the 11 nm
# enclosure that the grid adds at each end (twenty rows spanned 1.5 um).
set pdn_stack_rows 7
# M5 straps between the M1 and M2 rails and the mesh. At 10.8 um the cells
# beside the register files, where the memories' halos cut the straps, saw
# a static drop of 3.4%.
set strap_pitch 5.4
# The M8 and M9 mesh, which carries no signal. Straps of 1.6 um every 20 um
# dropped 8.5% of the supply at the west band, against a budget of 2%; the
# kit allows 2 um at most, and 1 um of space beside a wide strap.
set mesh_width 1.6
set mesh_spacing 1.0
set mesh_pitch 5.2
set mesh_offset 2.0

# Layers
set min_routing_layer M2
set max_routing_layer M7
set expected_max_layer M7
set side_pin_layer M4
set end_pin_layer M5

# Pins
set pin_corner_gap 4.0
set clock_port clk_pix
set west_pins {ref_* alt0_* alt1_* alt2_* alt3_* alt4_* alt5_* alt6_* alt7_*}
set east_pins {merged_*}
set south_pins {coarse_*}
set north_west_pins {rst_pix_n test_mode scan_en scan_in* scan_out*}
set north_east_pins {apb_clk apb_rst_n apb_p*}

# Scan
set scan_chain_count 16
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_max_fanout 24
# the tiles' clock pin, whose clock the top's chains meet at their ends
set ::block_clock_pin clk_pix
set scan_exclude {*rst*_sync* *reset_sync*}
set sync_first_stage *first_stage*

# Placement
set long_net_span 50.0
set long_net_fanout 8
set long_net_driver BUFx12f_ASAP7_75t_R
# Loads beyond the reach from a long net's driver, with a channel between,
# get a repeater in the farthest channel within a step towards them, or else
# a step away outside the tiles. In run D, stages over 100 um read up to
# 300 ps of slew at SS. Nets within a band keep the longer reach and step.
set long_net_reach 70.0
set long_net_step 100.0
set band_reach 160.0
set band_step 150.0
set channel_repeater BUFx8_ASAP7_75t_R
set long_net_repeater BUFx6f_ASAP7_75t_R
set column_buffer BUFx8_ASAP7_75t_R
set place_density 0.60
# Repair slew and load a fifth inside Liberty's limits, which sign-off reads
# at SS, because extraction after routing reads long nets slower than the estimate
set repair_slew_margin 20
set repair_cap_margin 20
set broadcast_reach 30.0
set hop_share 0.78
set apb_south 150.0
set output_reach 28.0

# Spare-cell islands of release 2.0 (islands.tcl)
# Grid pitch by region: 10 um over the east band, where both functional fixes
# so far lay, and 20 um over the west band, the spine and the strips north and
# south of the tile array. The column channels get no islands.
set spare_pitch {east 10.0 west 20.0 spine 20.0 north 20.0 south 20.0}
# Cells of an island by kind, in the order they stand in its rows
set spare_kinds {
  INVx2 3 BUFx2 1 BUFx4f 1 HB1xp67 2 NAND2xp5 2 NOR2xp33 2 NAND3xp33 1 NOR3xp33 1
  AOI21xp5 2 OAI21xp5 2 AOI22xp5 1 OAI22xp5 1 AO22x1 1 XOR2xp5 1 XNOR2xp5 1 SDFHx1 2
}
set spare_tie TIELOx1
set spare_ties 5
set spare_tie_fanout 12
# Rows an island spans
set spare_rows 3
# The one list of spare cells, written by the floorplan and read by the scan
# swap and stitching, the floorplan check and the spare-cell check
set spare_list [file join $build_root $level spare_cells.txt]
