# Detailed placement, then the checks that a placed block must pass
source flow/lib/session.tcl

read_design_db $out/repair.odb
read_constraints $sdc_func
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
check_constraints
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS
check_macros
write_db $out/placed.odb
report_stage placed
