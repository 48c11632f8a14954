# Tile grid: Metal1 rails under TopMetal1 straps, which are the supply pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# The top lands its TopMetal2 straps on these TopMetal1 straps, so they run
# the full height of the tile.
define_pdn_grid -name core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

pdngen
