# mirror_partition flow settings

# Platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site_name asap7sc7p5t
set design_top mirror_partition
set thread_count 8

# Threshold flavours, the first gives flops, ties and buffers
set threshold_flavours {L R SL}
set slvt_limit_pct 32

proc cell_libraries {corner} {
  global platform_dir threshold_flavours
  set libraries {}
  foreach flavour $threshold_flavours {
    set vt ${flavour}VT
    foreach group {AO INVBUF OA SIMPLE} {
      lappend libraries {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]
    }
    lappend libraries {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
  }
  return $libraries
}

proc cell_lefs {} {
  global platform_dir threshold_flavours
  set lefs {}
  foreach flavour $threshold_flavours {
    lappend lefs $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  return $lefs
}

# The fakeram views are typical only and serve every corner
set macro_masters {fakeram_256x128 fakeram7_256x34 fakeram7_64x28 fakeregfile_64x64}
set macro_libraries {}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_libraries $platform_dir/lib/NLDM/$master.lib
  lappend macro_lefs $platform_dir/lef/$master.lef
}

# Synthesis
# DFFHQx4 is the only flop with Q and has no scan twin, so yosys must not pick it.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set synthesis_period_ps 1000
set tie_high_cell {TIEHIx1_ASAP7_75t_L H}
set tie_low_cell {TIELOx1_ASAP7_75t_L L}

# Scan
set scan_enable_port scan_en
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# Floorplan
set core_utilization_pct 52
# The outline stays the one sized at 52% on p17's netlist (the frozen netlist with its one change
# after the freeze), 13,879 um2 of cells and macros, which gives p17's core of 230.958 x 115.560 um.
# Later netlists fill the 2% that the outline keeps for late fixes: the copy tracker's two order
# queues take the netlist to 14,201 um2 (53.2%), and sized on it the die would be 28,072 um2,
# over the 28,000 allowed, and the top over its 360,000.
set frozen_netlist_area_um2 13879
set core_aspect 0.5
set core_margin 1.08
# The staging macros are 84 um tall and need the tap and link bands above and below them.
set minimum_core_height 100.44
set macro_halo 2.0
set lane_width 28.0
set staging_orientations {MY R0 MY R0}
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Macro instances by role, as the flat netlist names them
set staging_paths {u_stage0.* u_stage1.* u_stage2.* u_stage3.*}
set link_path u_link.*
set session_paths {*u_slot0.u_descriptor_ram.* *u_slot1.u_descriptor_ram.*}
set sampler_paths {*u_slot0.u_sampler_ram.* *u_slot1.u_sampler_ram.*}

# Pins
set pin_layer M5
set pin_side(tap) top
set pin_side(spine) bottom

# Power grid
set rail_width 0.018
set rail_pitch 0.54
# The M5 offset is the first choice only: the macro placement resets it for the flush staging macros.
set m5_strap {0.12 0.072 2.7 0.300}
set m6_strap {0.288 0.096 5.4 0.513}
# Straps of the small macros' own grid (partition_pdn.tcl)
set small_macro_masters {fakeregfile_64x64 fakeram7_64x28}
set small_macro_m5_strap {0.12 0.072 0.9 0.300}

# Routing
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4

# A third of the M6 tracks stays free for the chip's egress buses, in three bands over the staging macros.
# Band centres are fractions of the staging macro height, and the band height follows the die.
set m6_reserved_share [expr {1.0 / 3}]
set m6_band_positions {0.1667 0.5 0.8333}
set m6_track_pitch 0.064

proc reserved_bands {block} {
  global m6_reserved_share m6_band_positions m6_track_pitch
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set stage_bottom [$die yMax]
  set stage_height 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
      set stage_bottom [expr {min($stage_bottom, [[$inst getBBox] yMin])}]
      set stage_height [[$inst getBBox] getDY]
    }
  }
  set tracks [expr {round([$die dy] * $m6_reserved_share / [llength $m6_band_positions] / ($m6_track_pitch * $dbu))}]
  set height [expr {round($tracks * $m6_track_pitch * $dbu)}]
  set bands {}
  foreach position $m6_band_positions {
    set low [expr {$stage_bottom + round($position * $stage_height) - $height / 2}]
    lappend bands [list $low [expr {$low + $height}]]
  }
  return $bands
}

# Placement
set place_density 0.60
# A fanout limit makes repair_design build trees for scan_en and the reset, where slew repair alone strings buffers in a chain.
set max_fanout 24

# Scan stitching
set scan_chain_count 40
set scan_chain_limit 280
set port_buffer_cell BUFx2_ASAP7_75t_L
# Gate of each scan_out by scan_en
set scan_out_gate_cell AND2x2_ASAP7_75t_L
# A chain may pass through a synchronizer's first stage only straight into its second stage.
set synchronizer_first_stages {*sync*.stage1*}

# Clock tree
set clock_buffer_cells {BUFx12f_ASAP7_75t_L}
set clock_wire_layer M5
set clock_sink_cluster_size 20
set clock_sink_cluster_diameter 40
# A clock buffer whose slowest load switches slower than this at placement goes to its loads
set clock_driver_slew_ps 45

# Timing repair after the tree, at SS for setup and FF for hold
set timing_corners {SS FF}
# Flat timing reads hold inside the partition 4 to 6 ps worse than the block alone.
set hold_margin_ps 8
set setup_margin_ps 5
set hold_buffer_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Global and detailed routing
set layer_adjustments {M2 0.35 M3 0.25 M4 0.25 M5 0.2 M6 0.2}
set global_route_iterations 50
set route_setup_floor_ps -20
# Routed hold came out up to 15 ps below the global-route estimate, so the repair there keeps more margin.
set route_hold_margin_ps 15
set detailed_route_iterations 64

# Fill and stream-out
# Each threshold flavour has its own implant layer, so each needs fillers of its own flavour.
set filler_cells {}
foreach flavour $threshold_flavours {
  lappend filler_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
set rcx_rules $platform_dir/rcx_patterns.rules
set klayout_tech $platform_dir/KLayout/asap7.lyt
proc cell_gds_files {} {
  global platform_dir threshold_flavours
  set files {}
  foreach flavour $threshold_flavours {
    lappend files $platform_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds
  }
  return $files
}

# Hand-off views
set view_corners {SS TT FF}
