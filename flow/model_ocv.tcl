# Timing model with the level's on-chip variation on its input checks

# write_timing_model leaves set_timing_derate out of every arc, so a model read at the next level
# would time each input's setup and hold without the level's own variation. We measure what the
# derates cost each input in this session instead: its setup and hold slack at input delay 0,
# first without and then with the derates of the level's SDC, and model_ocv.py adds the difference
# to that pin's setup and hold tables. The clock-to-output arcs stay as written, since the next
# level derates them as cell delays.
set model_ocv_script [file join [file dirname [file normalize [info script]]] model_ocv.py]

proc write_model_with_ocv {library cell output sdc} {
  write_timing_model -library_name $library -cell_name $cell $output.raw

  set inputs [all_inputs -no_clocks]
  foreach clock [all_clocks] {
    set_input_delay 0 -clock $clock -add_delay $inputs
  }
  set properties {slack_max_rise slack_max_fall slack_min_rise slack_min_fall}
  foreach port $inputs {
    set nominal([get_full_name $port]) [lmap property $properties {get_property $port $property}]
  }

  # Derates of the level's own SDC
  set derates 0
  set stream [open $sdc]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*set_timing_derate\s} $line]} {
      eval $line
      incr derates
    }
  }
  close $stream
  if {$derates == 0} {
    error "model OCV: no set_timing_derate in $sdc"
  }

  set table [open $output.ocv w]
  puts $table "port,setup_rise,setup_fall,hold_rise,hold_fall"
  foreach port $inputs {
    set name [get_full_name $port]
    set costs {}
    foreach property $properties before $nominal($name) {
      set after [get_property $port $property]
      if {abs($before) > 1e20 || abs($after) > 1e20} {
        lappend costs ""
      } else {
        lappend costs [format %.4f [expr {$before - $after}]]
      }
    }
    puts $table "$name,[join $costs ,]"
  }
  close $table

  set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
  puts [exec $python $::model_ocv_script $output.raw $output.ocv $output 2>@1]
  file delete $output.raw
}
