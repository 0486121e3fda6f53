# Shared setup of the layout checks, for openroad and sta

set root [file normalize [file join [file dirname [info script]] ..]]
if {[info exists ::env(CHECK_LIMITS)]} {
  source $::env(CHECK_LIMITS)
} else {
  source $root/scripts/layout_limits.tcl
}
set threads [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 3}]

# Verdicts
set failures 0
set report_lines {}
proc say {line} {
  lappend ::report_lines $line
  puts $line
}
proc fail {message} {
  incr ::failures
  say "$::check_name: FAIL $message"
}
proc pass {message} {
  say "$::check_name: ok $message"
}
proc finish {} {
  if {[info exists ::env(CHECK_REPORT)]} {
    file mkdir [file dirname $::env(CHECK_REPORT)]
    set handle [open $::env(CHECK_REPORT) w]
    puts $handle [join $::report_lines \n]
    close $handle
  }
  if {$::failures} {
    error "$::check_name: $::failures rules failed"
  }
  puts "$::check_name: PASS"
}

# Inputs
# A missing input stops the check with its name, so that it can never pass unseen.
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$::check_name: cannot run, $name is not set"
  }
  return $::env($name)
}
proc input_file {name} {
  set path [setting $name]
  if {![file isfile $path] || [file size $path] == 0} {
    error "$::check_name: cannot run, $name ($path) does not exist yet"
  }
  return $path
}

proc design_of {level} {
  return [dict get {partition mirror_partition top mirror_top} $level]
}

# Views of one corner
# The partition's settings give the cell and macro libraries of both levels. The top
# also reads the hardened partition's Liberty, from the views that its database was
# built with.
proc read_views {level corner} {
  global root platform_dir macro_libraries
  uplevel #0 [list source $root/flow/partition_settings.tcl]
  # Plain sta lacks the platform's suppress_message, so there its Liberty warning
  # is silenced by number.
  if {[llength [info commands suppress_message]]} {
    uplevel #0 [list source $platform_dir/liberty_suppressions.tcl]
  } else {
    suppress_msg 1212
  }
  foreach library [concat [cell_libraries $corner] $macro_libraries] {
    read_liberty $library
  }
  if {$level eq "top"} {
    set views [setting CHECK_BLOCK_VIEWS]
    set found [glob -nocomplain $views/mirror_partition_$corner.lib $views/mirror_partition_[string tolower $corner].lib]
    if {![llength $found]} {
      error "$::check_name: cannot run, no $corner Liberty of mirror_partition in $views"
    }
    read_liberty [lindex $found 0]
  }
}

# Constraints of one mode
# Both SDC files pick their mode from SIGNOFF_MODE. With clock_tree_built set, the
# port budgets are measured from the propagated tree.
proc read_mode {level mode} {
  global root
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  read_sdc $root/constraints/[design_of $level].sdc
  set_propagated_clock [all_clocks]
}

# Fill, decap and taps, which are LEF class CORE SPACER and CORE WELLTAP in ASAP7
proc physical_only {master} {
  return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}}]
}

proc ps {value} {
  return [format %.1f $value]
}

# Driver pins without parasitics whose nets have loads. Unconnected scan ports and
# open outputs have none and are left out.
proc unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set missing {}
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pattern [string map {[ \\[ ] \\]} $name]
    set pin [get_pins -quiet $pattern]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set pin [get_ports -quiet $pattern]
      set net [get_nets -quiet $pattern]
    }
    if {$pin eq "" || $net eq "" || $net eq "NULL"} continue
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {$loads == 0} continue
    lappend missing $pin
  }
  return $missing
}
