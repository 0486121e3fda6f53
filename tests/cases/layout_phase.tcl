# Bad case for check_cells: the top with the scan clocks of partitions 1 and 2 crossed at their clock muxes
# Usage: CASE_DB=final.odb CASE_OUT=phase.odb openroad -no_init -exit tests/cases/layout_phase.tcl
#
# A partition's clock roots are the cells named u_clock_partitionN.*: its mux and the copies
# that the tree stage splits off it. Each mux input is followed back through the cells that
# check_cells.tcl follows through the tree (masters BUF, INV, HB, CKINV), however deep the
# tree is, and an input that reaches a scan_clk port is that mux's scan clock input. Every
# scan clock input of partition 1's muxes is moved to partition 2's scan clock net and the
# other way round, so each register below them shifts on the other partition's phase.

read_db $::env(CASE_DB)
set block [ord::get_db_block]

# The scan_clk port that drives this input through tree cells, or "" if none does
proc scan_port {iterm} {
  set net [$iterm getNet]
  set seen [dict create]
  while {![dict exists $seen [$net getName]]} {
    dict set seen [$net getName] 1
    foreach port [$net getBTerms] {
      if {[string match scan_clk* [$port getName]]} {
        return [$port getName]
      }
    }
    set driver ""
    foreach source [$net getITerms] {
      if {[$source isOutputSignal]} {
        set driver [$source getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB|CKINV)} [[$driver getMaster] getName]]} {
      return ""
    }
    set next ""
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        set next [$pin getNet]
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

# The scan clock inputs of a partition's clock roots, in the order of their cells' names,
# each as {iterm port}
proc scan_inputs {root} {
  set cells {}
  foreach inst [$::block getInsts] {
    if {[string match $root.* [$inst getName]]} {
      lappend cells [list [$inst getName] $inst]
    }
  }
  set found {}
  foreach cell [lsort -index 0 $cells] {
    foreach iterm [[lindex $cell 1] getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set port [scan_port $iterm]
      if {$port ne ""} {
        lappend found [list $iterm $port]
      }
    }
  }
  if {![llength $found]} {
    error "layout_phase: no scan clock input found in $root"
  }
  return $found
}

set first [scan_inputs u_clock_partition1]
set second [scan_inputs u_clock_partition2]
set first_net [[lindex $first 0 0] getNet]
set second_net [[lindex $second 0 0] getNet]
foreach {inputs net} [list $first $second_net $second $first_net] {
  foreach input $inputs {
    lassign $input iterm port
    $iterm disconnect
    $iterm connect $net
    puts "layout_phase: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] (from $port) now on [$net getName]"
  }
}
write_db $::env(CASE_OUT)
