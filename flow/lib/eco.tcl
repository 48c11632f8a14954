# ECO on the finished block: repair on extracted parasitics, then incremental routing
source flow/lib/session.tcl
set_thread_count 6

read_design_db $out/final.odb
set ::clock_tree_built 1
read_constraints $sdc_func
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# The finish stage's parasitics. Extracting here instead would drop the
# router's patches from the database.
read_corner_spefs final

# Every signal net's pins, with their cells' masters and places, so that
# the nets that the repair touches can be found afterwards
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set pins [$net getName] [lsort [lmap pin [$net getITerms] {
      set cell [$pin getInst]
      list [$cell getName] [[$pin getMTerm] getName] [[$cell getMaster] getName] [$cell getLocation] [$cell getOrient]
    }]]
  }
  return $pins
}

set block_db [ord::get_db_block]
set pins_before [net_pins]
set masters [dict create]
foreach cell [$block_db getInsts] {
  dict set masters [$cell getName] [[$cell getMaster] getName]
}

# Drivers loaded above 90% of their Liberty capacitance limit on the
# extracted wires are sized up in their own family, because the estimates
# before routing read the longest nets light and the incremental route below
# can lengthen a net by a few percent (run 21: four flops that drive the far
# tile, one of them pushed over its limit by the ECO's own route).
proc capacitance_near_limit {fraction} {
  utl::teeStringBegin
  report_check_types -max_capacitance -max_count 500
  set pins {}
  foreach line [split [utl::teeStringEnd] \n] {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+\s+\((MET|VIOLATED)\)} $line -> pin limit load]
        && $load > $fraction * $limit} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

set resized 0
foreach pin [capacitance_near_limit 0.9] {
  set cell [get_cells -of_objects [get_pins $pin]]
  set master [get_property $cell ref_name]
  if {![regexp {^(.*_)(\d+)$} $master -> stem size]} continue
  foreach larger {2 4 8 16} {
    set candidate $stem$larger
    if {$larger <= $size || $candidate in $dont_use_cells || [get_lib_cells -quiet */$candidate] eq ""} continue
    replace_cell [get_full_name $cell] $candidate
    incr resized
    break
  }
}
set left [capacitance_near_limit 0.9]
utl::info FLW 92 "ECO: $resized drivers sized up for capacitance, [llength $left] still above 90% of their limit: $left"

# Only timing is repaired. The antenna diodes count as loads for
# repair_design, which then splits nets that break no limit at sign-off
# with buffers that it sizes without wire parasitics. Setup is repaired by
# sizing alone, because rebuffering and buffer removal build their trees
# from global routes that a fresh session has only in part, and stop with
# RSZ-0074 or crash. The setup margin takes paths to 0.2 ns, since the
# top's crossings to the hit router routed up to 0.09 ns below their global
# routes' figure (run 15).
remove_fillers
global_route -start_incremental
repair_timing_unruled -setup_margin 0.2 -hold_margin 0.05 -skip_buffering -skip_buffer_removal

# Cells that are unchanged are locked while the new and resized ones are
# legalized.
set locked {}
foreach cell [$block_db getInsts] {
  set name [$cell getName]
  if {[$cell getPlacementStatus] ne "PLACED"} continue
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$cell getMaster] getName]} continue
  $cell setPlacementStatus LOCKED
  lappend locked $cell
}
detailed_placement
foreach cell $locked {
  $cell setPlacementStatus PLACED
}

# The detailed routes of the touched nets are removed, so that the router
# builds them again from the new guides.
set touched 0
dict for {name pins} [net_pins] {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
  set wire [[$block_db findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
global_route -end_incremental -congestion_report_file $out/eco_congestion.rpt
utl::info FLW 90 "ECO: $touched nets touched"

if {$touched} {
  set route_options [list -output_drc $out/eco_drc.rpt -verbose 1]
  detailed_route {*}$route_options
  set round 0
  while {[check_antennas -report_file $out/eco_antennas.rpt] && $round < 3} {
    repair_antennas sg13g2_antennanp -ratio_margin 20
    detailed_route {*}$route_options
    incr round
  }
  set report [open $out/eco_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
  utl::info FLW 91 "ECO detailed route: $markers markers, $round antenna rounds"
}

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supplies

write_db $out/eco.odb
write_def $out/eco.def
write_verilog -remove_cells $fill_cells $out/eco.v

# timing on a fresh extraction
extract_kit eco
report_stage eco
