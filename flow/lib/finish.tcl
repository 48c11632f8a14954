# Final stage: fill, the final views, and timing on extracted parasitics
source flow/lib/session.tcl
set_thread_count 6

read_design_db $out/routed.odb
set ::clock_tree_built 1
read_constraints $sdc_func

# The kit's decap cells can break M1.b beside routed wires, so the gaps get
# plain fill only.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supplies

# The views are written ahead of extraction, which drops the router's
# patches from the database.
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells $fill_cells $out/final.v

extract_kit final

# antennas and clocks
set antenna_nets [check_antennas -report_file $out/final_antennas.rpt]
utl::info FLW 80 "final: $antenna_nets nets break the antenna rule"
report_clock_skew -setup -digits 3 > $out/final_clock.rpt
report_clock_skew -hold -digits 3 >> $out/final_clock.rpt
report_clock_latency -digits 3 >> $out/final_clock.rpt

report_stage final
