# mirror_top clocks for its timing models

# No driving cell on any clock port, because write_timing_model would add its delay to every arc.
# No case analysis either, so the models keep the functional and the scan arcs.
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

# Scan phases a quarter period apart
foreach phase {0 1 2 3} {
  set rise [expr {$phase * 1250}]
  create_clock -name scan_clk$phase -period 5000 -waveform [list $rise [expr {$rise + 2500}]] [get_ports scan_clk$phase]
}
