# Global placement stage, with the scan chains stitched by location
source flow/lib/session.tcl

read_design_db $out/grid.odb
read_constraints $sdc_func
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

global_placement -density $place_density -timing_driven -routability_driven

source flow/lib/scan.tcl

estimate_parasitics -placement
check_constraints
write_db $out/global.odb
report_stage global
