# Power grid, M1 rails to M6 straps

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, with block pins on the M6 straps for the top to join
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
lassign $m5_strap width spacing pitch offset
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign $m6_strap width spacing pitch offset
add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macro rails on M4 join the M5 straps that cross them
set large_masters {}
foreach master $macro_masters {
  if {$master ni $small_macro_masters} {
    lappend large_masters $master
  }
}
set halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $large_masters -halo $halo
add_pdn_connect -grid macros -layers {M4 M5}

# The slots' register-file and small RAM macros get M5 straps of their own, closer than the
# core's: in p13 their supply nodes read 0.94% of static drop against 0.8%, with three core
# straps over an 8.4 um rail, while every standard cell read under 0.6%. At 0.9 um the sampler
# macro has 9 straps a net and 162 M4-to-M5 vias on VDD instead of 3 and 54 (floorplan trial).
define_pdn_grid -name small_macros -voltage_domains CORE -macro -cells $small_macro_masters -halo $halo
lassign $small_macro_m5_strap width spacing pitch offset
add_pdn_stripe -grid small_macros -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid small_macros -layers {M4 M5}
add_pdn_connect -grid small_macros -layers {M5 M6}

pdngen
