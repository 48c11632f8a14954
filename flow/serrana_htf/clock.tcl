# Top clock trees

# The tiles are taken off clk_core while the tree is built. With them on it,
# the tree builder put the tiles on a macro tree of long wires that it
# balanced with 152 delay buffers, and the top's registers came out at 3.1
# to 4.3 ns with a spread of 1.2 ns at the slow corner. Without them the
# top's own registers and the SRAMs get 1.5 to 2.0 ns. Buffers every 300 um
# of trunk, with buf_16 allowed, keep the centre's 1,900 um short.
set block_db [ord::get_db_block]
set tiles [lmap inst [$block_db getInsts] {
  if {[[$inst getMaster] getName] ne "htf_tile"} continue
  set inst
}]

# The top's registers on paths into and out of the tiles, found before the
# tree changes the netlist
set interface [dict create]
foreach tile $tiles {
  foreach term [$tile getITerms] {
    if {[$term getNet] eq "NULL" || [$term getSigType] in {POWER GROUND} || [[$term getMTerm] getName] eq "clk_core"} continue
    set pin [get_pins [$tile getName]/[[$term getMTerm] getName]]
    if {[sta::pin_direction $pin] eq "input"} {
      set ends [get_fanin -to $pin -startpoints_only -flat]
    } else {
      set ends [get_fanout -from $pin -endpoints_only -flat]
    }
    foreach end $ends {
      if {[$end is_top_level_port]} continue
      dict set interface [get_full_name [$end instance]] 1
    }
  }
}
if {![dict size $interface]} {
  utl::error FLW 63 "no register of the top found on a path to or from a tile"
}
utl::info FLW 64 "[dict size $interface] top registers on paths to and from the tiles"

foreach tile $tiles {
  [$tile findITerm clk_core] disconnect
}

# The tree's nets take no routing rule: with one, the timing repair that
# follows stops in its undo (ODB-0445).
clock_tree_synthesis \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_16 \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -distance_between_buffers 300 \
  -repair_clock_nets \
  -apply_ndr none

# The tree builder left the root of clk_link driving 16 buffers, against the
# library's fanout limit of 8, so any tree buffer above 8 loads is split in
# two with the same input.
set splits 0
set split 1
while {$split} {
  set split 0
  foreach buffer [$block_db getInsts] {
    if {![string match clkbuf* [$buffer getName]]} continue
    set output [[$buffer findITerm X] getNet]
    set loads [lmap pin [$output getITerms] {
      if {![$pin isInputSignal]} continue
      set pin
    }]
    if {[llength $loads] <= 8} continue
    incr splits
    set twin [odb::dbInst_create $block_db [$buffer getMaster] clkbuf_split_$splits]
    $twin setLocation {*}[$buffer getLocation]
    $twin setPlacementStatus PLACED
    set net [odb::dbNet_create $block_db clk_split_$splits]
    $net setSigType CLOCK
    [$twin findITerm A] connect [[$buffer findITerm A] getNet]
    [$twin findITerm X] connect $net
    foreach pin [lrange $loads [expr {[llength $loads] / 2}] end] {
      $pin disconnect
      $pin connect $net
    }
    incr split
  }
}

# A buf_16 beside the port drives everything, so that the port's own driver
# sees one load.
set buffer_16 [[ord::get_db] findMaster sg13g2_buf_16]
set buffer_8 [[ord::get_db] findMaster sg13g2_buf_8]
set port [$block_db findBTerm clk_core]
set port_net [$port getNet]
set root_net [odb::dbNet_create $block_db clk_core_root]
$root_net setSigType CLOCK
foreach pin [$port_net getITerms] {
  $pin disconnect
  $pin connect $root_net
}
set port_box [$port getBBox]
set port_buffer [odb::dbInst_create $block_db $buffer_16 clkbuf_port_clk_core]
$port_buffer setLocation [$port_box xMin] [expr {[$port_box yMin] - 20000}]
$port_buffer setPlacementStatus PLACED
[$port_buffer findITerm A] connect $port_net
[$port_buffer findITerm X] connect $root_net

# Each row of three tiles hangs on a buf_16 at the centre's edge, beside the
# tile pins, which drives the long Metal5 wires across the near tiles.
foreach side {west east} indices {{0 1 2} {3 4 5}} {
  set pins [lmap index $indices {[$block_db findInst u_tile_$index] findITerm clk_core}]
  set edges [lmap pin $pins {[$pin getBBox] xMin}]
  if {$side eq "west"} {
    set x [expr {[tcl::mathfunc::max {*}$edges] + 25000}]
  } else {
    set x [expr {[tcl::mathfunc::min {*}$edges] - 30000}]
  }
  set buffer [odb::dbInst_create $block_db $buffer_16 clkbuf_tiles_$side]
  $buffer setLocation $x [[[lindex $pins 0] getBBox] yMin]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block_db clk_core_tiles_$side]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm X] connect $net
  foreach pin $pins {
    $pin connect $net
  }
}
global_connect
detailed_placement

# The tiles' registers sit behind their own tree, whose insertion delay the
# tile's slow view gives as max_clock_tree_path on clk_core (most of a
# tile's registers lie within 0.03 ns of it in flat timing, run 08). The
# side that arrives early is delayed by buf_8 stages at its root until the
# mean arrival of the tiles' registers and that of the top's registers on
# paths to and from the tiles are within half a stage. Balanced against
# the mean of all the top's registers, as in run 08, the tiles came out
# 0.3 ns early against the registers beside them at the centre's edges,
# and launch to capture skew across the tile pins reached 0.84 ns.
set view [open build/htf_tile/htf_tile_slow.lib]
set text [read $view]
close $view
if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-\d.]+)"\)} $text -> tile_insertion]} {
  utl::error FLW 61 "no max_clock_tree_path in the tile's slow view"
}

# The tiles' clock pins are timed with Metal5's resistance for clock wires,
# since their wires cross the inner tiles on Metal5: with the platform's
# clock figure, five times Metal5's, the tiles' registers came out 0.5 to
# 0.65 ns earlier in flat timing of the routed top than this estimate had
# them (run 08), while the top's own registers, on short wires below
# Metal5, came within 0.1 ns of it. Each side is timed with its own figure.
proc arrivals {} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set found {}
  dict for {pin corners} [dict get [::clock_arrival::latencies {}] clk_core] {
    lappend found [get_full_name [get_cells -of_objects $pin]] [sta::time_sta_ui [dict get $corners slow]]
  }
  return $found
}

proc mean_arrivals {} {
  global tile_insertion interface
  set top {}
  set tiles {}
  set_wire_rc_kit
  foreach {cell time} [arrivals] {
    if {[dict exists $interface $cell]} {
      lappend top $time
    }
  }
  set_wire_rc -clock -layer Metal5
  foreach {cell time} [arrivals] {
    if {[string match u_tile_* $cell]} {
      lappend tiles [expr {$time + $tile_insertion}]
    }
  }
  set_wire_rc_kit
  if {![llength $top] || ![llength $tiles]} {
    utl::error FLW 65 "no clock arrival at the top's interface registers or at the tiles"
  }
  return [list [expr {[tcl::mathop::+ {*}$top] / [llength $top]}] [expr {[tcl::mathop::+ {*}$tiles] / [llength $tiles]}]]
}

# The estimate is balanced to leave the tiles' registers tile_clock_lead
# ahead of the top's (flow/serrana_htf/setup.tcl says why).
set stages 0
while 1 {
  lassign [mean_arrivals] top_mean tile_mean
  utl::info FLW 62 [format "top registers %.3f ns, tile registers %.3f ns, %d delay stages" $top_mean $tile_mean $stages]
  set difference [expr {$tile_mean - $top_mean + $tile_clock_lead}]
  if {abs($difference) < 0.06 || $stages >= 12} break

  # one buf_8 in front of every load of the early side
  set early [expr {$difference > 0 ? "top" : "tiles"}]
  set late_net [odb::dbNet_create $block_db clk_core_delay_$stages]
  $late_net setSigType CLOCK
  set moved 0
  foreach pin [$root_net getITerms] {
    set name [[$pin getInst] getName]
    if {$name eq "clkbuf_port_clk_core" || [string match clkbuf_delay_* $name]} continue
    if {[string match clkbuf_tiles_* $name] != ($early eq "tiles")} continue
    $pin disconnect
    $pin connect $late_net
    incr moved
  }
  if {!$moved} {
    odb::dbNet_destroy $late_net
    break
  }
  set stage [odb::dbInst_create $block_db $buffer_8 clkbuf_delay_$stages]
  $stage setLocation [$port_box xMin] [expr {[$port_box yMin] - 40000}]
  $stage setPlacementStatus PLACED
  [$stage findITerm A] connect $root_net
  [$stage findITerm X] connect $late_net
  set root_net $late_net
  incr stages
  global_connect
  detailed_placement
}
