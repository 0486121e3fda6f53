# Static IR drop of one level in scan shift with an alternating pattern
# Usage: CHECK_LEVEL=partition|top CHECK_DB=final.odb CHECK_SPEF=level.spef CHECK_REPORT=report.txt
#        [CHECK_BLOCK_VIEWS=dir CHECK_SOURCES=power_sources.toml CHECK_PARTITION_IR=partition report] openroad -no_init -exit scripts/shift_ir.tcl

set check_name shift_ir
source [file join [file dirname [info script]] layout_common.tcl]
set level [setting CHECK_LEVEL]
set database [input_file CHECK_DB]
set spef [input_file CHECK_SPEF]
set reports [file dirname [setting CHECK_REPORT]]
file mkdir $reports
set_thread_count $threads
set start [clock seconds]

read_views $level $ir_corner
read_db $database
set block [ord::get_db_block]
if {[$block getName] ne [design_of $level]} {
  error "$check_name: cannot run, $database holds [$block getName], not [design_of $level]"
}
read_spef $spef
read_mode $level shift
say "$check_name: [design_of $level] in shift at $ir_corner, $database with $spef"
foreach clock [all_clocks] {
  if {abs([get_property $clock period] - 1000 * $shift_period_ns) > 0.5} {
    error "$check_name: cannot run, [get_name $clock] has a period of [get_property $clock period] ps in shift"
  }
}

# Partition power
# At the top each partition draws what its own run found, since its abstract carries
# no power.
if {$level eq "top"} {
  set partition_report [input_file CHECK_PARTITION_IR]
  set handle [open $partition_report]
  set partition_text [read $handle]
  close $handle
  if {![regexp -line {^shift_power_mw (\S+)$} $partition_text -> partition_mw]} {
    error "$check_name: cannot run, $partition_report gives no shift power"
  }
}

# Activity
# Every scan flop toggles in every shift cycle, and so does each scan input. SRAM
# outputs are counted as toggling too, although their enables are off in shift. The
# four phases only move the edges apart, so the mean current, and with it the static
# drop, is the same as on one phase.
set_power_activity -input -activity 0
set_power_activity -input_ports [get_ports scan_in*] -activity $shift_flop_activity
set_power_activity -pins [all_registers -output_pins] -activity $shift_flop_activity

# Instance power
set scene [sta::cmd_scene]
set total_w 0.0
set scaled {}
set loose {}
foreach inst [sta::network_leaf_instances] {
  set watts [lindex [sta::instance_power $inst $scene] 3]
  if {[get_property $inst ref_name] eq "mirror_partition"} {
    set watts [expr {$partition_mw * 1e-3}]
  }
  set total_w [expr {$total_w + $watts}]
  set db_inst [sta::sta_to_db_inst $inst]
  lappend scaled $db_inst [expr {$shift_power_factor * $watts}]
  if {$watts <= 0} continue
  foreach iterm [$db_inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend loose [$db_inst getName]
      break
    }
  }
}
if {$total_w <= 0} {
  error "$check_name: cannot run, the shift power of [design_of $level] came out as $total_w W"
}

# The solver leaves out an instance whose supply pins are open, so its current would
# simply vanish.
if {[llength $loose]} {
  error "$check_name: cannot run, [llength $loose] instances with power have an open supply pin (global_connect missing?): [lrange $loose 0 4]"
}
foreach {inst watts} $scaled {
  psm::set_inst_power $inst $scene $watts
}
say [format "shift_power_mw %.3f" [expr {1e3 * $total_w}]]
say [format "analysed at %.2f times that, %.3f mW" $shift_power_factor [expr {1e3 * $shift_power_factor * $total_w}]]

# Resistance
# The platform's technology LEF has no resistance, so the layers take the flow's
# values. M8 and M9 have none at all in the platform, and the top's settings give them.
source $platform_dir/setRC.tcl
if {$level eq "top"} {
  uplevel #0 [list source $root/flow/top/settings.tcl]
  set_layer_rc -layer M8 -resistance $m8_resistance
  set_layer_rc -layer M9 -resistance $m9_resistance
}

# Sources
# The partition is fed over its own supply pins on M6. The top is fed from its bumps,
# so its M9 pins give way to a source on each strap under a bump, as long as the pad.
proc bump_sources {net_name points} {
  global block bump_size
  set net [$block findNet $net_name]
  set dbu [$block getDbUnitsPerMicron]
  set half [expr {round($bump_size * $dbu / 2)}]
  set straps [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict lappend straps [[$box getTechLayer] getName] $box
      }
    }
  }
  set boxes {}
  foreach point $points {
    lassign $point layer_name x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set strap ""
    foreach box [expr {[dict exists $straps $layer_name] ? [dict get $straps $layer_name] : {}}] {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        set strap $box
        break
      }
    }
    if {$strap eq ""} {
      error "$::check_name: cannot run, no $layer_name strap of $net_name under the bump at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
    }
    lappend boxes [list [$strap getTechLayer] [$strap xMin] [expr {max([$strap yMin], $y - $half)}] [$strap xMax] [expr {min([$strap yMax], $y + $half)}]]
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $net $net_name]
  }
  set pin [odb::dbBPin_create $port]
  foreach box $boxes {
    odb::dbBox_create $pin {*}$box
  }
  $pin setPlacementStatus FIRM
  return [llength $boxes]
}

if {$level eq "top"} {
  set sources_file [input_file CHECK_SOURCES]
  set handle [open $sources_file]
  set sources_text [read $handle]
  close $handle
  foreach net_name {VDD VSS} {
    if {![regexp -line "^sources\\.$net_name = \\\[(.*)\\\]$" $sources_text -> list]} {
      error "$check_name: cannot run, $sources_file has no sources.$net_name"
    }
    set points [regexp -all -inline {\["(\w+)", ([0-9.]+), ([0-9.]+)\]} $list]
    set triples {}
    foreach {whole layer x y} $points {
      lappend triples [list $layer $x $y]
    }
    say "$net_name fed from [bump_sources $net_name $triples] bump sources in $sources_file"
  }
} else {
  foreach net_name {VDD VSS} {
    set pins 0
    foreach port [[$block findNet $net_name] getBTerms] {
      incr pins [llength [$port getBPins]]
    }
    if {$pins == 0} {
      error "$check_name: cannot run, $net_name of [design_of $level] has no pins to feed it"
    }
    say "$net_name fed from its $pins pins"
  }
}

say "set up in [expr {[clock seconds] - $start}] s"

# Analysis
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0
set worst_pct 0.0
foreach net_name {VDD VSS} {
  set voltages $reports/${level}_$net_name.voltage.csv
  file delete $voltages
  set solve_start [clock seconds]
  analyze_power_grid -net $net_name -voltage_file $voltages
  say "$net_name solved in [expr {[clock seconds] - $solve_start}] s"
  if {![file exists $voltages]} {
    error "$check_name: cannot run, analyze_power_grid wrote no voltages for $net_name"
  }
  set handle [open $voltages]
  gets $handle header
  set columns [split [string map {" " ""} $header] ,]
  set column_instance [lsearch $columns Instance]
  set column_voltage [lsearch $columns Voltage]
  set column_x [lsearch $columns Xlocation]
  set column_y [lsearch $columns Ylocation]
  set drop -1.0
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    set value [expr {abs([lindex $fields $column_voltage] - ($net_name eq "VDD" ? $supply_volts : 0))}]
    if {$value > $drop} {
      set drop $value
      set where "[string trim [lindex $fields $column_instance]] ([string trim [lindex $fields $column_x]], [string trim [lindex $fields $column_y]])"
    }
  }
  close $handle
  if {$drop < 0} {
    error "$check_name: cannot run, $voltages holds no instance"
  }
  set pct [expr {100.0 * $drop / $supply_volts}]
  set worst_pct [expr {max($worst_pct, $pct)}]
  say [format "worst_drop_pct %s %.3f" $net_name $pct]
  set line [format "%s drops %.2f mV, %.3f%%, at %s" $net_name [expr {1e3 * $drop}] $pct $where]
  if {$pct > $ir_limit_pct($level)} {
    fail "$line, limit $ir_limit_pct($level)%"
  } else {
    pass $line
  }
}

# Both levels together
if {$level eq "top"} {
  set partition_pct 0.0
  foreach {whole net_name value} [regexp -all -line -inline {^worst_drop_pct (\S+) (\S+)$} $partition_text] {
    set partition_pct [expr {max($partition_pct, $value)}]
  }
  if {![regexp -line {^worst_drop_pct } $partition_text]} {
    error "$check_name: cannot run, $partition_report gives no drop"
  }
  set sum [expr {$worst_pct + $partition_pct}]
  set line [format "top %.3f%% and partition %.3f%% add up to %.3f%%" $worst_pct $partition_pct $sum]
  if {$sum > $ir_total_limit_pct} {
    fail "$line, limit $ir_total_limit_pct%"
  } else {
    pass $line
  }
}
finish
