# Power grid

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# The TopMetal1 straps are the block's supply pins. The chip's TopMetal2
# straps cross them every 200 um and feed the block there, so the drop is
# judged with sources at those crossings. TopMetal2 stays empty here.
# Metal5 straps over the rows would run parallel to the Metal1 rails and
# join none of them, so the rails go straight up to TopMetal1. Two columns
# of vias keep most of the tracks under each strap free for signals.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -pitch 60.0 -offset 30.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2

# Build the SRAM grid
# The macros' VDD!, VDDARRAY! and VSS! pins run upright on Metal4, and
# VDD! covers only the lowest 39 um of each. A strap pair every 30.24 um on
# Metal5 crosses every pin band with at least one strap of its net. The
# straps stay over the pins and lie midway between two cell rows, so that
# their vias up to TopMetal1 never meet those of a rail beside the macro.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -grid_over_pg_pins
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 30.24 -offset 9.45
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
