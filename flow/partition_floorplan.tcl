# mirror_partition floorplan, scan swap and power grid

set flow_dir [file dirname [file normalize [info script]]]
source $::env(PARTITION_SETTINGS)
source $flow_dir/partition_checks.tcl
set build $::env(PARTITION_BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $thread_count

# Views
source $platform_dir/liberty_suppressions.tcl
read_lef $tech_lef
foreach lef [concat [cell_lefs] $macro_lefs] {
  read_lef $lef
}
foreach library [concat [cell_libraries SS] $macro_libraries] {
  read_liberty $library
}
read_verilog $build/synth.v
link_design $design_top

# Scan flops
source $flow_dir/partition_scan.tcl

# Core from the frozen netlist's area at the target utilization
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set netlist_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set netlist_area [expr {$netlist_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core_area [expr {$frozen_netlist_area_um2 * 100.0 / $core_utilization_pct}]
set row_height 0.27
set site_width 0.054
set core_height [expr {max(sqrt($core_area * $core_aspect), $minimum_core_height)}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set core_width [expr {round($core_area / $core_height / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: netlist %.0f um2 (%.1f%% of the core), core %.3f x %.3f um, die %.3f x %.3f um" \
  $netlist_area [expr {100.0 * $netlist_area / ($core_width * $core_height)}] $core_width $core_height $die_width $die_height]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Macros, rows and taps
source $flow_dir/partition_macros.tcl
check_macros
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
source $flow_dir/partition_pins.tcl

# Reserved bands, then the grid, which leaves them free
source $flow_dir/partition_bands.tcl
source $flow_dir/partition_pdn.tcl
check_supplies

# Constraints
set ::partition_flow 1
read_constraints $::env(PARTITION_SDC)
check_constraints

write_db $build/floorplan.odb
