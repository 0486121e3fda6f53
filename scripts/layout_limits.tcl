# Limits of the layout checks

# Cells
# The partition is floorplanned at 52%. The tree, timing repair and hold buffers add
# cells after placement, so a later database is allowed up to 60%.
set utilization_pct(partition) {49 60}
# The top's own cells and taps over the rows beside the partitions
set utilization_pct(top) {0 60}
set slvt_limit_pct 32

# Scan phases
# Partition p shifts on phase [lindex $partition_phases p]. The top's registers below
# the clock mux of partition p share its phase, and those below the core and
# register-port muxes are on phase 0.
set partition_phases {0 1 2 3 2 3 0 1}
set scan_clocks {scan_clk0 scan_clk1 scan_clk2 scan_clk3}
set top_phase_default 0
# An even split is 25%. All of the top's registers on phase 0 would give about 33%,
# which the staggering must rule out.
set phase_share_limit_pct 30

# Clock tree
# Port budgets count from the mean arrival, so every register, and every partition's
# registers as seen from the top, must lie within this window of it.
set arrival_window_ps 300
set clock_slew_limit_ps 60
set clock_slew_corner TT
# A clock net with more loads than this has not been through the tree builder
set clock_fanout_limit 200

# Flat timing
set flat_setup_corner SS
set flat_hold_corner FF
set flat_slack_limit_ps 0

# Shift IR drop
set shift_period_ns 5.0
set shift_flop_activity 1.0
set shift_power_factor 1.25
set ir_corner TT
set supply_volts 0.7
set ir_limit_pct(partition) 1.0
set ir_limit_pct(top) 2.0
set ir_total_limit_pct 3.0

# Hold between scan phases
set shift_hold_limit_ps 0
