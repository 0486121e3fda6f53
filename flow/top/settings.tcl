# mirror_top flow settings

# Platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site_name asap7sc7p5t
set design_top mirror_top
set block_name mirror_partition
set thread_count 6
if {[info exists ::env(TOP_THREADS)]} {
  set thread_count $::env(TOP_THREADS)
}

# Threshold flavours, the first gives flops, ties and buffers
set threshold_flavours {L R SL}

proc cell_libraries {corner} {
  global platform_dir threshold_flavours
  set libraries {}
  foreach flavour $threshold_flavours {
    set vt ${flavour}VT
    # FF SIMPLE ships in two releases; the platform's own flow reads the older one.
    foreach group {AO INVBUF OA SIMPLE} {
      lappend libraries [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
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

# Memories inside the partition, known to the top's synthesis as black boxes only
set macro_masters {fakeram_256x128 fakeram7_256x34 fakeram7_64x28 fakeregfile_64x64}

# Views of the hardened partition, one Liberty file per corner
set corners {SS TT FF}
proc block_lef {} {
  return $::env(TOP_BUILD)/abstract/$::block_name.lef
}
proc block_library {corner} {
  return $::env(TOP_BUILD)/abstract/${::block_name}_$corner.lib
}

# The partition's released views replace the abstract once all four are in place.
# The abstract scripts keep writing to the paths above.
# TOP_PARTITION_VIEWS and TOP_PARTITION_GDS name another partition build, as a trial run on a new partition does.
set partition_views [expr {[info exists ::env(TOP_PARTITION_VIEWS)] ? $::env(TOP_PARTITION_VIEWS) : "build/views"}]
proc partition_views_ready {} {
  foreach name [list $::block_name.lef ${::block_name}_ss.lib ${::block_name}_tt.lib ${::block_name}_ff.lib] {
    if {![file exists $::partition_views/$name]} {
      return 0
    }
  }
  return 1
}
proc partition_lef {} {
  if {[partition_views_ready]} {
    return $::partition_views/$::block_name.lef
  }
  return [block_lef]
}
proc partition_library {corner} {
  if {[partition_views_ready]} {
    return $::partition_views/${::block_name}_[string tolower $corner].lib
  }
  return [block_library $corner]
}

# Synthesis
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set synthesis_period_ps 1000
set tie_high_cell {TIEHIx1_ASAP7_75t_L H}
set tie_low_cell {TIELOx1_ASAP7_75t_L L}
set buffer_cell BUFx2_ASAP7_75t_L

# Floorplan
# Partition p sits in column p mod 4 and row p div 4. Origins snap to 0.432 um in x,
# the common multiple of the site (0.054) and the M5 pitch (0.048), so both rows keep
# their M5 pins on the top's tracks.
set columns 4
set channel_width 10.0
set channel_limit 12.0
set edge_margin_x 10.0
# The north and south strips hold the buffer of each tap and verdict port beside its pin
# and the hold buffers on those inputs: 2 um left three rows outside the partitions'
# halo, and detailed placement after the tree failed on 57 of them (trial on the abstract).
set edge_margin_y 5.0
set origin_grid_x 0.432
set row_height 0.27
set upper_orientation R0
set lower_orientation MX

# Spine height from the wires that cross it west of the east column: six links
# plus configuration and scan of the two east partitions. M4 and M6 carry them,
# and we give them 45% of those tracks, the rest is left for the spine logic.
set crossing_links 6
set crossing_partitions 2
set horizontal_pitches {0.048 0.064}
set crossing_track_share 0.45

# Placement of the top's own logic, by instance prefix of the registers in the flat
# netlist. The core reset synchronizer goes with the merge logic, which holds most of
# the registers that it resets.
set merge_prefixes {u_merge_scheduler u_write_port u_write_counters u_address_pool u_reset_core}
# A register that drives a top-level net is named after that net in the flat netlist,
# so the merge logic's outputs are listed by net as well.
lappend merge_prefixes cells_written_0 cells_written_1 copies_written addresses_held credit_count \
  write_valid write_link write_address write_next write_head write_last write_queue sbuf_* pool_*
set register_port_prefixes {u_register_port}
set register_port_clock reg_clk
# The register port's clk side has a region of its own, east of the reg_clk side, so
# that its read multiplexer sees only local registers. The copies of the merge end's
# counters stay out of it: they are fixed halfway between the two ends in placement.
set register_core_clock clk
set region_exclude {u_register_port.top_registers*}
set region_density 0.45
set minimum_region_width 30.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Pins
set edge_pin_layer M5
set side_pin_layers {M4 M6}
set side_pin_length 0.4
set clock_ports {clk reg_clk scan_clk0 scan_clk1 scan_clk2 scan_clk3}

# Power grid
set rail_width 0.018
set rail_pitch 0.54
# The first M5 pair's VSS strap is centred 0.972 um from the west edge, clear of the
# 0.4 um side pins on M4 that the via stacks from M5 to the M2 rails would cross (at
# 0.300 in t15 the first VSS strap shorted 430 of them). At that offset the pattern also
# ends 5.2 um short of the east edge, where 0.732 put a VSS strap over the east pins.
# 0.972 is 0.300 plus fourteen M5 pitches, so the straps keep their place on the tracks.
set m5_strap {0.12 0.072 5.4 0.972}
set m6_strap {0.288 0.096 5.4 0.513}
set m7_strap {0.544 0.544 10.8 2.0}
set mesh_strap_width 1.6
set bump_pitch 50.0
set bump_size 16.0
set m6_m7_cut_pitch 0.078
set m7_m8_cut_pitch 0.078
set m8_m9_cut_pitch 0.114
# Ports keep this clearance from grid shapes on their layer, and no M3 or M4 port
# lies under an M5 strap, whose via stacks reach the M2 rails (check_pin_clearance).
set rail_layer M2
set rail_stack_layer M5
set pin_grid_clearance 0.1
# A rail may run at most this far without a via stack to the straps: one M5 strap pitch
# and a margin (check_rail_stacks).
set rail_stack_max_gap 6.0
# The platform leaves M8 and M9 without resistance, values from the extraction rules
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# Routing
set min_routing_layer M2
set max_routing_layer M7
# Clock nets stay on M5 and above, as the tree was estimated. Left to M2 and M3 they
# doubled the skew at global route.
set min_clock_layer M5

# Placement
# The spine is 7% full. At a density of 0.55 the placer packed the write ports' data
# multiplexers and about 2,000 link-slice registers into 100 by 40 um at x 700 to 800 um
# (t13), where the router left 4,072 of its 6,227 violations; 0.35 spreads them.
set place_density 0.35
# Without a length bound, repair_design left 500 um reset wires behind one BUFx16f (450 ps).
set max_wire_length 150

# Scan stitching
# The top's chains take the upper 40 scan ports. Flop counts force a few chains past
# the 280 we aim for, so balancing works to the limit of 300 and reports the longest.
set scan_enable_port scan_en
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_first_bit 320
set scan_chain_count 40
set scan_chain_target 280
set scan_chain_limit 300
set scan_port_buffer_cell BUFx4_ASAP7_75t_L
# Gate of each top chain's scan_out by scan_en
set scan_out_gate_cell AND2x2_ASAP7_75t_L
set synchronizer_first_stages {*sync.stage1* u_reset_*.stage1*}
# A fanout limit makes repair_design build a tree for scan_en rather than a string of buffers.
set max_fanout 24
# Scan flops may be resized from here on, ICG and the x4 flop stay barred.
set scan_dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*}

# Clock tree
set clock_buffer_cells {BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
# Clock nets are routed from M5 up. Their estimate has M5's capacitance and a resistance
# measured on a routed top, since M5's 19.3 ohm/um leaves out the via stack down to each
# pin: t16e's extraction gives 36.7 ohm per um of Manhattan distance from a clock driver
# to its 3,345 loads more than 10 um away (44.8 under 25 um, 19 to 20 over 50 um;
# scripts/clock_rc.py on check-layout's extraction and the final DEF). t16e's clock slew
# reached 173.0 ps at TT on a branch buffer where t16's tree stage, estimated as M5, read
# 104 ps at worst; at the measured figure it reads 147 ps on that buffer. In kohm and fF
# per um.
set clock_wire_resistance 0.0367
set clock_wire_capacitance 0.1716
# The tree builder chooses its sink clusters itself (size ""). With 16 sinks within 20 um,
# a tree trial on t15's placement left 286 clock pins over 60 ps at TT on the measured
# wire resistance (worst 182 ps, rows of cluster buffers on one net 69 um long in the
# core's east stretch) and 91.7 ps of skew at SS; with its own choice, 201 pins (worst
# 111 ps) and 50.1 ps (runs/top_clock_tree.rst).
set clock_sink_cluster_size ""
set clock_sink_cluster_diameter ""
# The tree builder sizes its segments for the buffers' Liberty limit (320 ps) unless it
# is given a slew: t15's tree reached 287 ps at TT at leaves 91 um from their driver,
# against 60 ps at every clock pin. The builder characterizes at the slow corner, about
# a fifth slower than TT, so it gets 50 ps, and a buffer at least every 50 um. The builder
# gave the same tree at 40 ps and 40 um on t18a's placement (1,809 buffers, 218 clock pins
# over 60 ps at TT on the measured wire), so neither figure bounds the H-tree nets that
# are slowest there (runs/top_clock_tree.rst).
set clock_max_slew_ps 50
set clock_buffer_distance 50
# A buffer at each branch point of the tree builder's H-tree longer than this. Without
# one, a small subtree's root buffer drove its 16 branch buffers over up to 75 by 23 um
# (t16e's slowest clock nets, 173.0 ps at TT; a tree trial on t15's placement without
# them left 428 clock pins over 60 ps at the measured wire resistance, with them 201).
set clock_branch_buffer_distance 10
# Delay buffer of balance.tcl's strings
set clock_balance_buffer BUFx4f_ASAP7_75t_L
# Trunk along the spine (clock_trunk.tcl): eight taps 120 um apart cover the spine's
# 914 um of registers from the centre, with a buffer every 60 um.
set clock_trunk_cell BUFx12f_ASAP7_75t_L
set clock_trunk_spacing 60.0
set clock_taps 8
set clock_tap_pitch 120.0

# Timing repair after the tree, setup at SS and hold at FF
set timing_corners {SS FF}
set setup_margin_ps 10
set hold_margin_ps 10
# The routed-database repair times the nets that it adds or splits with no wire, since
# the extraction holds only the routed ones (EST-0027). t16e's repair ended at -36.4 ps
# on that basis and its routed result read -58.5 ps, so its setup margin covers 25 ps
# of wire on top of the tree stage's margin.
set eco_setup_margin_ps 35
# The same for slew: t16g's routed slews ran up to 19% over the limit on nets that its
# repair had passed, so the routed-database repair aims 20% under it.
set eco_slew_margin_pct 20
# The ECO leaves the cells in channels narrower than this between a partition and the die's
# north or south edge as they are routed (eco_common.tcl edge_channel_cells).
set eco_channel_limit_um 10.0
# Clock nets with a pin over this slew at TT on the routed extraction are split in the
# ECO stage (eco_clock.tcl): sign-off's limit is 60 ps at every clock pin, and the reroute
# of the split nets differs from their estimate.
set eco_clock_slew_ps 50
# A split's copy stands this fraction of the way from the driver to its loads' centre. On
# t16's routed placement, with the placement estimate at 36.7 ohm/um, clock pins over 60 ps
# at TT fell from 481 to 311 at 0 (the copy's own net stays long), 221 at 0.5 and 218 at 1
# (the net above lengthens: 168 ps on a copy's input).
set eco_clock_copy_reach 0.5
# Hold repair may use the platform's delay cells, which the general list bars.
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set repair_passes 100
# The routed-database repair's hold mend (hold_mend.tcl): rounds of up to this many endpoints,
# one delay cell each per round. t17's repair left 686 endpoints under the margin in func
# before its hold repair, and the repair stopped at -27.7 ps (RSZ-0064). Three rounds took
# t17's second round in shift from -45.9 to -17.0 ps with 993 cells, so there are five.
set eco_hold_mend_rounds 5
set eco_hold_mend_count 1000

# Global route
# The spine is sparse, so the adjustments mainly keep M2 free around the dense merge
# region. Over the partitions the abstract leaves only M7.
set layer_adjustments {M2 0.3 M3 0.25 M4 0.25 M5 0.2 M6 0.2 M7 0.2}
set global_route_iterations 50
# Detailed route starts only when setup at global route is within this of closure. t17 read
# -109.3 ps there on rst_n into the partitions, on the placement's estimate, which the ECO's
# repair on the routed extraction closes (t17: +35.0 ps on its reading); t16 and t17 were
# routed with the floor lowered on make's command line.
set route_setup_floor_ps -120

# Detailed route
set detailed_route_iterations 64
# The ECO's routes (eco_route.py) stop after this many: t17's first marker pass sat at its last
# 2 violations from the 17th iteration to the 64th (20 minutes), and its second round's first
# route at 57 to 96 from the 16th, with iterations of 4 to 5 minutes from the 35th; what a route
# leaves goes to the next marker pass (eco_round.sh).
set eco_route_iterations 24

# Fill and stream-out
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set rcx_rules $platform_dir/rcx_patterns.rules
set klayout_tech $platform_dir/KLayout/asap7.lyt
set partition_gds [expr {[info exists ::env(TOP_PARTITION_GDS)] ? $::env(TOP_PARTITION_GDS) : "build/partition/final.gds"}]
proc cell_gds_files {} {
  global platform_dir threshold_flavours
  set files {}
  foreach flavour $threshold_flavours {
    lappend files $platform_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds
  }
  return $files
}
