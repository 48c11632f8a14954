# Floorplan stage: netlist, scan flops, outline, tracks, macros and pins
source flow/lib/session.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_libraries
read_verilog $out/synth.v
link_design $top
read_constraints $sdc_func

# Flops become scan flops before the outline is sized, and before the grid,
# which scan_replace does not survive on this kit.
set_dft_config -clock_mixing no_mix
scan_replace

source flow/$block/floorplan.tcl

write_db $out/floorplan.odb
report_stage floorplan
