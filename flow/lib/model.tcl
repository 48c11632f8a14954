# Timing model of the placed tile for the top, one corner (CORNER) a session
source flow/lib/session.tcl

set corner $::env(CORNER)
read_db $out/placed.odb
read_liberty $cell_lib($corner)
source $platform_dir/setRC.tcl

set writing_views 1
read_constraints $sdc_func
estimate_parasitics -placement
write_timing_model -library_name ${top}_$corner $out/${top}_$corner.lib
