# mirror_partition clock for its timing models

# No driving cell on clk, because write_timing_model would add its delay to every arc.
# No case analysis either, so the scan arcs stay in the models for the test modes.
create_clock -name clk -period 1000 [get_ports clk]
