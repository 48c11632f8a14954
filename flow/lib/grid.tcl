# Grid stage
source flow/lib/session.tcl

read_design_db $out/floorplan.odb
read_constraints $sdc_func

source flow/$block/grid.tcl

check_supplies
write_db $out/grid.odb
report_stage grid
