# Power grid

source [file join [file dirname [info script]] common.tcl]

stage_note "power: reading $::env(IN_DB)"
open_stage

# Connect the cells' and SRAMs' supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay the core grid
# Metal1 rails feed upright TopMetal1 stripes, which cross TopMetal2 stripes. The TopMetal2
# stripes run out to the die's edges and are the block's supply pins. The via stack from
# each rail up to a TopMetal1 stripe is as wide as the stripe on Metal2 to Metal5, and a
# stack at every row closes the upright tracks under the stripe, so the TopMetal1
# stripes are kept narrow (PDN_STRIPE_WIDTH_TM1); the TopMetal2 stripes take no track.
set pitch $::env(PDN_STRIPE_PITCH)
set offset $::env(PDN_STRIPE_OFFSET)
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(PDN_STRIPE_WIDTH_TM1) -pitch $pitch -offset $offset
add_pdn_stripe -grid core -layer TopMetal2 -width $::env(PDN_STRIPE_WIDTH_TM2) -pitch $pitch -offset $offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Strap the SRAMs
# Their supply pins run upright on Metal4, under the signal layers' only free level over
# them, so the Metal5 straps are kept narrow.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width $::env(PDN_MACRO_STRAP_WIDTH) \
  -pitch $::env(PDN_MACRO_STRAP_PITCH) -offset $::env(PDN_MACRO_STRAP_OFFSET)
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

stage_note "power: building the grid"
pdngen -failed_via_report [report_file power_failed_vias.rpt]
check_supplies -floorplanning

save_stage
