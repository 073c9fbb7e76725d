# Layout flow settings for cherbourg_vo, by stage

set design_top cherbourg_vo

# Inputs
# The make include passes these in the environment. The defaults suit a run
# from the repository root.
proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set run_dir [setting_from_env FLOW_RUN_DIR build/pnr/main]
set netlist_file [setting_from_env FLOW_NETLIST build/syn/cherbourg_vo.v]
set sdc_func [setting_from_env FLOW_SDC constraints/cherbourg_vo_func.sdc]
set sram_dir [setting_from_env FLOW_SRAM_DIR build/kit/sram]
set platform_dir [setting_from_env PLATFORM_DIR $::env(FLOW_HOME)/platforms/ihp-sg13g2]
set thread_count [setting_from_env FLOW_THREADS 8]
# the mode that the clock variables stand for, named in each stage's figures
set flow_mode [setting_from_env FLOW_MODE ""]

# Libraries
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set sram_master RM_IHPSG13_1P_512x32_c2_bm_bist
set sram_lef $sram_dir/lef/$sram_master.lef

# The SRAM's fast view is characterized at -55 C, the cells' at -40 C.
set corner_names {slow fast}
set corner_libs(slow) [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib]
set corner_libs(fast) [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib]

set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Floorplan
set core_utilization 0.62
set core_aspect 1.5

# Outline of release 4.0, frozen before the layout work: the largest 3:2
# core in whole sites and rows whose die, with the margins below, stays
# within the locked goal on die_area_um2. 4,950 sites by 419 rows give a
# core of 2376.00 x 1583.82 um and a die of 2396.16 x 1606.50 um
# (3,849,431 um2); the floorplan notes give the derivation.
set frozen_core_width 2376.0
set frozen_core_height 1583.82
set core_margin 10.0
set die_area_goal 3850000
set site_name CoreSite

# Macros keep a 40 um halo on their pin edge, for the pin escape and the bank
# select. On the 3.0 layout the 40 um channels between the macros of a row
# carried at most two signal nets and one TopMetal1 strap, which also runs
# over the macros, so the channels and the halos on the macros' side edges
# are 21 sites wide, room for the clock's trunk in its channel (floorplan
# notes, section Macro rows). The residual memory's north edge keeps the 40 um halo in y,
# since 143 nets to the east pins crossed it on the 3.0 layout.
set macro_spacing 10.08
set macro_halo 40.0
set macro_side_halo 10.08
set row_min_width 14.0

# Each macro is found by the patterns on its instance name, all of which must
# match. The north row faces its pins south (R0), the south row north (MX).
set macro_north_row {track_b0_s0 track_b1_s0 track_b0_s1 track_b1_s1 point_s0}
set macro_south_row {track_b0_s2 track_b1_s2 track_b0_s3 track_b1_s3 point_s1}
foreach bank {0 1} {
  foreach slice {0 1 2 3} {
    set macro_pattern(track_b${bank}_s$slice) [list "bank\\D*${bank}(\\D|\$)" "slice\\D*${slice}(\\D|\$)"]
  }
}
set macro_pattern(point_s0) {{point\D*0(\D|$)}}
set macro_pattern(point_s1) {{point\D*1(\D|$)}}
set macro_pattern(residual) {resid}

# Spare cells
# A group takes two rows, listed from the lower one, west to east. The pitch
# is 309 sites by 38 rows, which puts 16 by 11 grid points on the 4.0 core
# with half a pitch to each edge. 3.0's pitch of 312 sites by 40 rows left
# the top 147 um of this core uncovered. A group that meets a halo moves by
# at most 75 um.
set spare_prefix spare_
set spare_rows {
  {sg13g2_sdfrbpq_1 sg13g2_mux2_1}
  {sg13g2_inv_1 sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_xor2_1 sg13g2_buf_2}
}
set spare_pitch_x 148.32
set spare_pitch_y 143.64
set spare_shift_limit 75.0
set spare_high_pins {RESET_B}

# Pins, by edge
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set pins_west {trk_*}
set pins_east {odo_* res_*}
set pins_north {reg_* hk_clk hk_rst_n}
set pins_south {rst_n scan_*}
# The core clock enters through the channel between the third and fourth
# macros of the south row, which lies at the middle of the die.
set clock_port clk
set hk_clock_port hk_clk

# Routing tracks
# The cells' pins lie on a grid of 0.48 by 0.42 um, which every layer up to
# Metal5 follows.
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42
set top_track(TopMetal1) {1.46 2.28}

# Power grid
set rail_width 0.44
set m5_strap_width 2.0
set m5_strap_pitch 52.92
set m5_strap_offset 13.23
set tm1_strap_width 4.0
set tm1_strap_pitch 75.6
set sram_m5_strap_width 2.0
set sram_m5_strap_pitch 20.16

# Scan
set scan_chain_count 16
set scan_hk_chain 15
set scan_flop_map {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set clock_gate_cells {sg13g2_slgcp_1}
# Root gates are the top's own (u_*_gate, and one a lane); leaf gates in the
# units' wrappers and those that synthesis infers do not match.
set root_clock_gate_pattern {^(u_[a-z_]+_gate|g_lane_gate\[[0-9]+\]\.u_gate)\.u_gate$}
set sync_first_stage_pattern {(sync|reset)_stage1}

# Placement
set place_density 0.70
set max_utilization 80

# Shared tie cells
# Loads are clustered to three quarters of the limits on distance and net
# length, which leaves room for the moves of timing-driven placement.
set tie_cells {low {sg13g2_tielo L_LO} high {sg13g2_tiehi L_HI}}
set tie_max_loads 8
set tie_max_distance 40.0
set tie_max_length 80.0
set tie_cluster_share 0.75

# Clock tree
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_cluster_diameter 160
# Long trunks are repeated no closer than this. At 100 um the tree repeated
# them every 150 um and doubled its depth. At 800 um more of their delay is
# wire, which scales less between corners.
set cts_buffer_distance 800
# Lead of each SRAM's clock pin over its capture registers at slow, built on
# purpose, and the least that the tree stage accepts. In trials of the tree
# stage a lead of 0.6 ns left the reads 0.04 to 0.12 ns of slack, and one
# of 0.8 ns made the whole tree 0.2 ns later.
set macro_clock_lead 0.7
set macro_clock_lead_min 0.45
# Slew that the leaves aim at, at the slow corner, where the layout tool
# takes such an aim. Sign-off allows 150 ps at the registers at typical,
# and 120 ps here gave at most 81 ps there on the routed block.
set cts_max_slew 0.12

# Timing repair
# The routed stages read hold at fast within about 6 ps of sign-off, so the
# hold margin is only room for an ECO. On the routed block the repair also
# pads the ends that meet the margin narrowly, to 0.03 to 0.045 ns past it.
# With 0.08 ns it lifted all 526 ends under 0.125 ns to 0.125 ns with 1,441
# buffers. On the 4.0 outline the tree's branches spread more, and 0.06 ns
# took 2,326 buffers, over the goal of 2,282; 0.045 ns took 1,867 and 0.03 ns
# 1,133 (run record "Release 4.0", section Hold buffers).
set setup_margin 0.0
set hold_margin 0.045
# A buffer_1 that setup repair left on a reset branch read 2.568 ns of slew
# at sign-off against the 2.507 ns limit, 2.4% over, so slew and load are
# repaired to 15% under their limits after the timing repair.
set drv_margin 15
set sram_hold_margin 0.1

# Sizing after route
# Power recovery gives the setup slack beyond its margin to smaller cells.
# Release 2.0 kept 0.1 ns at slow because its nominal extraction read 50 to
# 70 ps more than sign-off. The routed stages now time on sign-off's own
# extraction, and on sign-off's 200 worst setup endpoints at slow the flow
# read from 2.7 ps less to 0.5 ps more than sign-off (run record "Flow to
# sign-off correlation"). The floor is the 20 ps that the correlation report
# allows. The new wires of the resized cells took 26 to 74 ps in trials, so
# recovery stops 60 ps above the floor.
set size_setup_floor 0.02
set size_recover_margin 0.08
# The timing views part from the routed block where a path to an output
# carries a slow edge: trk_ready's last buf_2 drove 0.19 pF with a 0.60 ns
# edge, and its view was 4.9 ps later than the block with an ideal clock
# edge, against 1.4 ps with a buf_8 there. Drivers in the outputs' cones are
# sized up until no edge at their loads is slower than this at slow.
set port_output_max_slew 0.3

# Routing
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set top_routing_layer TopMetal1
set layer_adjustment(Metal2) 0.65
set layer_adjustment(Metal3) 0.5
set layer_adjustment(Metal4) 0.15
set layer_adjustment(Metal5) 0.15
set antenna_cell sg13g2_antennanp
set route_setup_limit -0.39

# Extraction after route
# Sign-off's extractor, run on each routed stage's DEF
set signoff_extractor [setting_from_env FLOW_EXTRACTOR "openroad -no_splash -no_init -exit"]
set signoff_extraction_script [file join [file dirname [info script]] .. scripts views_parasitics.tcl]

# Finish
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
