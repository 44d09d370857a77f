# Lane power grid
source flow/open.tcl
open_design $::env(INPUT) 0

# Supplies
# Memories bring VDD!, VDDARRAY! and VSS! on upright Metal4 pins.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and stripes
set half_pitch [expr {$pdn(stripe_pitch) / 2}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $pdn(stripe_width) \
  -pitch $pdn(stripe_pitch) -offset $pdn(stripe_offset) \
  -spacing [expr {$half_pitch - $pdn(stripe_width)}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $pdn(stack_columns)

# Memory straps
# Metal5 crosses every Metal4 supply pin of a memory and climbs to the
# TopMetal1 stripes above it.
define_pdn_grid -name memory -macro -cells $floorplan(sram) -voltage_domains CORE -halo 1.0
add_pdn_stripe -grid memory -layer Metal5 -width $pdn(macro_strap_width) -starts_with POWER \
  -pitch $pdn(macro_strap_pitch) -offset $pdn(macro_strap_offset) \
  -spacing [expr {$pdn(macro_strap_pitch) / 2 - $pdn(macro_strap_width)}]
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}

pdngen

# Checks
foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_stage 3_pdn
