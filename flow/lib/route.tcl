# Routing stage: antenna cells at the inputs, global route, antenna repair and detailed route
source flow/lib/session.tcl
set_thread_count 6

read_design_db $out/cts.odb
set ::clock_tree_built 1
read_constraints $sdc_func
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set top_layer [lindex [split $signal_layers -] end]

# A hardened block's abstract carries no antenna figures, so at the level
# above, the wires into its inputs could break the rule unseen. Each input
# gets a diode of its own beside its pin. For the same reason, every gate
# that a tile output drives gets one beside it at the top.
set block_db [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set core [$block_db getCoreArea]
set count 0
proc add_diode {net x y} {
  global block_db diode core count
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$diode getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$diode getHeight])}]
  set cell [odb::dbInst_create $block_db $diode antenna_$count]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  incr count
}

foreach port [$block_db getBTerms] {
  if {[$port getIoType] ne "INPUT"} continue
  set box [$port getBBox]
  add_diode [$port getNet] [$box xMin] [$box yMin]
}
set inputs $count

foreach macro [$block_db getInsts] {
  if {[[$macro getMaster] getName] ne "htf_tile"} continue
  foreach output [$macro getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach sink [[$output getNet] getITerms] {
      if {![$sink isInputSignal] || [[[$sink getInst] getMaster] isBlock]} continue
      set box [[$sink getInst] getBBox]
      add_diode [$output getNet] [$box xMax] [$box yMin]
    }
  }
}
# A diode beside each input pin of the named tiles, on the top's side: the
# top's wire can reach such a pin along Metal3 while the tile's own diode
# joins the net only through Metal4.
if {[info exists tile_input_diodes]} {
  foreach name $tile_input_diodes {
    set macro [$block_db findInst $name]
    foreach input [$macro getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL" || [[$input getMTerm] getName] eq "clk_core"} continue
      set box [$input getBBox]
      add_diode [$input getNet] [$box xMin] [$box yMin]
    }
  }
}
global_connect
detailed_placement
check_placement -verbose
utl::info FLW 70 "$count antenna cells, $inputs at the input pins and [expr {$count - $inputs}] at gates driven by tiles"

# Metal2 holds most of the pin access, and crowding it slows detailed
# routing more than anything else, so global routing leaves it two thirds
# free. Metal3 is kept as sparse only where Metal5 can take its load.
set_global_routing_layer_adjustment Metal2 0.65
if {$top_layer eq "Metal5"} {
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-Metal5 0.15

  # The outer tiles' outputs cross tiles 1 to 4 on Metal5 on the
  # double-spaced rule, between y = 520 and 800 um. At the capacity above,
  # detailed routing of the top still left shorts between them after three
  # rounds (run 19). At half of it there, the global router spreads them and
  # detailed routing ends clean in its first round (run 20).
  set_global_routing_region_adjustment {672 520 1976 800} -layer Metal5 -adjustment 0.5
  set_global_routing_region_adjustment {3952 520 5256 800} -layer Metal5 -adjustment 0.5
  utl::info FLW 74 "Metal5 at half capacity over tiles 1 to 4 from y = 520 to 800 um"
} else {
  set_global_routing_layer_adjustment Metal3-$top_layer 0.15
}

# global route, which stops the stage if it overflows
utl::teeStringBegin
global_route -congestion_report_file $out/route_congestion.rpt -verbose
set text [utl::teeStringEnd]
set summary [lindex [regexp -all -inline -line {^Total\s.*$} $text] end]
if {![regexp {(\d+)\s*$} $summary -> overflow]} {
  utl::error FLW 71 "no overflow total in the global route report"
}
utl::info FLW 72 "global route: overflow $overflow"

# Repair on the global routes. Timing alone is repaired: repair_design on
# the top's global routes had not finished its first pass over 28,704 nets
# after 20 minutes (run 09).
estimate_parasitics -global_routing
report_stage global_route_unrepaired
repair_timing_unruled -setup -setup_margin $setup_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/route_congestion_repaired.rpt

# antennas on the global route
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement -verbose
estimate_parasitics -global_routing
report_stage global_route

# detailed route, then up to three rounds of antenna repair
set route_options [list -output_drc $out/route_drc.rpt -verbose 1]
detailed_route {*}$route_options
set round 0
while {[check_antennas -report_file $out/route_antennas.rpt] && $round < 3} {
  repair_antennas sg13g2_antennanp -ratio_margin 20
  detailed_route {*}$route_options
  incr round
}

# The router's report lists one violation for each marker left.
set report [open $out/route_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $report]]
close $report
utl::info FLW 73 "detailed route: $markers markers, $round antenna rounds"

write_db $out/routed.odb
