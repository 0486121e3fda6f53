# Bad case for check_cells: the top with the scan clocks of partitions 1 and 2 crossed at their clock muxes
# Usage: CASE_DB=final.odb CASE_OUT=phase.odb openroad -no_init -exit tests/cases/layout_phase.tcl

read_db $::env(CASE_DB)
set block [ord::get_db_block]

# The mux input whose net comes from a scan_clk port, through buffers only
proc scan_input {root} {
  foreach inst [$::block getInsts] {
    if {![string match $root.* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      for {set depth 0} {$depth < 8} {incr depth} {
        if {[lsearch -glob [lmap port [$net getBTerms] {$port getName}] scan_clk*] >= 0} {
          return $iterm
        }
        set driver ""
        foreach source [$net getITerms] {
          if {[$source isOutputSignal]} {
            set driver [$source getInst]
          }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
        foreach pin [$driver getITerms] {
          if {[$pin isInputSignal]} {
            set net [$pin getNet]
          }
        }
      }
    }
  }
  error "layout_phase: no scan clock input found in $root"
}

set first [scan_input u_clock_partition1]
set second [scan_input u_clock_partition2]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "layout_phase: [[$first getInst] getName] now on [$second_net getName], [[$second getInst] getName] on [$first_net getName]"
write_db $::env(CASE_OUT)
