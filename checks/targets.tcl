# Floorplan and scan targets of one level (BLOCK is htf_tile or serrana_htf, OUT its build folder)

set level $::env(BLOCK)
set failures 0

proc check {name passed figure limit} {
  global failures
  puts [format "%s  %-44s %s (limit %s)" [expr {$passed ? "PASS" : "FAIL"}] $name $figure $limit]
  if {!$passed} {
    incr failures
  }
}

proc give_up {reason} {
  puts "FAIL  $reason"
  exit 1
}

proc read_block {file} {
  if {![file exists $file]} {
    give_up "$file does not exist"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  return [[$db getChip] getBlock]
}

# Both setup files use the same names, so each is read in an interpreter of
# its own.
proc read_settings {name} {
  set settings [interp create]
  $settings eval source flow/lib/kit.tcl
  $settings eval [list source flow/$name/setup.tcl]
  return $settings
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc cell_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set area [expr {$area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
  }
  return $area
}

proc side {box die} {
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return inside
}

# Signal and clock layer ranges of the settings, and the range stored in the
# database by the last stage, against the highest layer allowed.
proc check_layers {settings block highest} {
  set tech [[$block getDataBase] getTech]
  set limit [[$tech findLayer $highest] getRoutingLevel]
  foreach name {signal_layers clock_layers} {
    set range [$settings eval set $name]
    lassign [split $range -] low high
    set passed [expr {[$tech findLayer $low] ne "NULL" && [$tech findLayer $high] ne "NULL"}]
    if {$passed} {
      set passed [expr {[[$tech findLayer $high] getRoutingLevel] <= $limit}]
    }
    check "setting $name" $passed $range "Metal1-$highest"
  }
  set low [$block getMinRoutingLayer]
  set high [$block getMaxRoutingLayer]
  check "routing layers in the database" [expr {$low >= 1 && $high >= $low && $high <= $limit}] "levels $low to $high" "1 to $limit"
}

proc check_flops {block} {
  set flops 0
  set plain {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_*df* [$master getName]]} continue
    incr flops
    if {[$master findMTerm SCD] eq "NULL"} {
      lappend plain [$inst getName]
    }
  }
  check "flops without scan" [expr {$flops > 0 && [llength $plain] == 0}] [string trim "[llength $plain] of $flops [lrange $plain 0 2]"] 0
  return $flops
}

# A chain is followed from its scan-in port through buffers, inverters, scan
# flops and tiles to its scan-out port. Every net on the way must lead to
# exactly one next stage, because a chain that forks or ends early would
# still leave every flop a scan flop.
proc walk_chain {block in_name out_name} {
  global chained
  set port [$block findBTerm $in_name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    return "no net on $in_name"
  }
  set net [$port getNet]
  set flops 0
  set tiles {}
  while 1 {
    set stages {}
    set ended 0
    set pending [list $net]
    while {[llength $pending]} {
      set pending [lassign $pending current]
      foreach bterm [$current getBTerms] {
        if {[$bterm getName] eq $out_name} {
          set ended 1
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD" || ([$master isBlock] && [string match scan_in* $pin])} {
          lappend stages $iterm
        } elseif {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend pending [$output getNet]
            }
          }
        }
      }
    }
    if {$ended && ![llength $stages]} {
      return [string trim "$flops flops [expr {[llength $tiles] ? "through $tiles" : ""}]"]
    }
    if {$ended || [llength $stages] != 1} {
      return "[llength $stages] next stages after $flops flops"
    }
    set stage [lindex $stages 0]
    set inst [$stage getInst]
    if {[info exists chained($stage)]} {
      return "loop at [$inst getName]"
    }
    set chained($stage) 1
    if {[[$inst getMaster] isBlock]} {
      lappend tiles [$inst getName]
      set pin [[$stage getMTerm] getName]
      set output [$inst findITerm [string map {scan_in scan_out} $pin]]
    } else {
      incr flops
      set output [$inst findITerm Q]
    }
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      return "open output at [$inst getName]"
    }
    set net [$output getNet]
  }
}

proc check_chains {block chains flops} {
  global chained
  array unset chained
  set total 0
  foreach chain $chains {
    lassign $chain in_name out_name through
    set result [walk_chain $block $in_name $out_name]
    set passed [expr {[regexp {^(\d+) flops} $result -> length] && [lrange $result 2 end] eq $through}]
    if {$passed} {
      incr total $length
    }
    check "chain $in_name to $out_name" $passed $result [string trim "one path $through"]
  }
  check "flops on the chains" [expr {$total == $flops}] $total $flops
}

proc chain_list {settings} {
  return [concat {*}[dict values [$settings eval set scan_chains]]]
}

# databases: the floorplan and the newer of the placed ones
set folder build/$level
if {[info exists ::env(OUT)]} {
  set folder $::env(OUT)
}
set database ""
foreach stage {global placed} {
  set file $folder/$stage.odb
  if {[file exists $file] && ($database eq "" || [file mtime $file] >= [file mtime $database])} {
    set database $file
  }
}
if {$database eq ""} {
  give_up "$level has no placed database in $folder"
}
set block [read_block $database]
set floorplan [read_block $folder/floorplan.odb]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set tile_settings [read_settings htf_tile]
puts "$level: $database"

if {$level eq "htf_tile"} {

  # utilisation
  set utilisation [$tile_settings eval set utilisation]
  check "utilisation setting" [expr {$utilisation == 0.58}] $utilisation 0.58

  # The netlist of the floorplan stage already has its scan flops, and its
  # area is the one the outline was sized from.
  set core_area [expr {[um [[$floorplan getCoreArea] dx]] * [um [[$floorplan getCoreArea] dy]]}]
  set netlist_area [cell_area $floorplan]
  set deviation [expr {100.0 * ($core_area * 0.58 / $netlist_area - 1.0)}]
  check "core area x 0.58 against the netlist" [expr {abs($deviation) <= 2.0}] \
    [format "%.0f against %.0f um2, %+.2f%%" [expr {$core_area * 0.58}] $netlist_area $deviation] "2%"
  puts [format "INFO  placed utilisation %.1f%%" [expr {100.0 * [cell_area $block] / $core_area}]]

  # pins
  set text ""
  foreach file {flow/htf_tile/setup.tcl flow/htf_tile/floorplan.tcl} {
    set handle [open $file]
    append text [read $handle]
    close $handle
  }
  if {![regexp -line {^\s*set band_bottom\s+([\d.]+)} $text -> band_bottom] || ![regexp -line {^\s*set band_top\s+([\d.]+)} $text -> band_top]} {
    give_up "the pin band is not set in the tile's flow scripts"
  }
  set signals 0
  set off_west {}
  set off_layer {}
  set bottom inf
  set top -inf
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signals
    set box [$bterm getBBox]
    if {![llength [$bterm getBPins]] || [side $box $die] ne "west"} {
      lappend off_west [$bterm getName]
    }
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        if {[[$shape getTechLayer] getName] ne "Metal3"} {
          lappend off_layer [$bterm getName]
        }
      }
    }
    set bottom [expr {min($bottom, [um [$box yMin]])}]
    set top [expr {max($top, [um [$box yMax]])}]
  }
  check "signal pins off the west edge" [expr {$signals > 0 && ![llength $off_west]}] [string trim "[llength $off_west] of $signals [lrange $off_west 0 2]"] 0
  check "signal pins off Metal3" [expr {$signals > 0 && ![llength $off_layer]}] "[llength [lsort -unique $off_layer]] of $signals" 0
  check "signal pin band" [expr {$bottom >= $band_bottom && $top <= $band_top}] \
    [format "%.2f to %.2f um" $bottom $top] "$band_bottom to $band_top um"

  set supplies 0
  set off_layer {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    incr supplies
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        if {[[$shape getTechLayer] getName] ne "TopMetal1"} {
          lappend off_layer [$bterm getName]
        }
      }
    }
  }
  check "supply pins off TopMetal1" [expr {$supplies >= 2 && ![llength $off_layer]}] "[llength [lsort -unique $off_layer]] of $supplies" 0

  # routing layers
  check_layers $tile_settings $block Metal4

  # scan
  set flops [check_flops $block]
  set chains [chain_list $tile_settings]
  check "chains in the setting" [expr {[llength $chains] == 2}] [llength $chains] 2
  check_chains $block $chains $flops

  # cells in the core
  set outside 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      incr outside
    }
  }
  check "cells outside the core" [expr {$outside == 0}] $outside 0

} elseif {$level eq "serrana_htf"} {
  set settings [read_settings serrana_htf]
  set width [um [$die dx]]
  set height [um [$die dy]]
  set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]

  # outline
  set ratio [expr {$width / $height}]
  check "die aspect ratio" [expr {$ratio >= 5.5 && $ratio <= 6.8}] [format "%.2f (%.0f x %.0f um)" $ratio $width $height] "5.5 to 6.8"

  # tiles
  set tiles {}
  foreach index {0 1 2 3 4 5} {
    set inst [$block findInst u_tile_$index]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "htf_tile"} {
      give_up "u_tile_$index is not an htf_tile instance"
    }
    lappend tiles $inst
  }
  set rows [lsort -unique [lmap inst $tiles {[$inst getBBox] yMin}]]
  check "tile rows" [expr {[llength $rows] == 1}] [llength $rows] 1
  set faults {}
  set previous ""
  foreach inst $tiles {
    set box [$inst getBBox]
    set east [expr {([$box xMin] + [$box xMax]) / 2.0 > $middle}]
    set expected [expr {[lsearch $tiles $inst] >= 3 ? "east R0" : "west MY"}]
    set found "[expr {$east ? "east" : "west"}] [$inst getOrient]"
    if {$found ne $expected || ($previous ne "" && [$box xMin] <= [[$previous getBBox] xMax])} {
      lappend faults "[$inst getName] $found"
    }
    set previous $inst
  }
  check "tile order, side and orientation" [expr {![llength $faults]}] \
    [expr {[llength $faults] ? [join $faults ", "] : "u_tile_0 to u_tile_5 west to east"}] "0 to 2 west MY, 3 to 5 east R0"

  # Channels between neighbouring tiles are measured. The centre region is
  # the span between u_tile_2 and u_tile_3 less the channel setting at each
  # end, so that setting is the tile to centre channel.
  set channel [$settings eval set channel]
  set gaps {}
  set strips {}
  foreach {west east} {0 1 1 2 3 4 4 5} {
    set west_edge [[[lindex $tiles $west] getBBox] xMax]
    set east_edge [[[lindex $tiles $east] getBBox] xMin]
    lappend gaps [um [expr {$east_edge - $west_edge}]]
    lappend strips [list $west_edge $east_edge]
  }
  set centre_west [expr {[[[lindex $tiles 2] getBBox] xMax] + round($channel * $dbu)}]
  set centre_east [expr {[[[lindex $tiles 3] getBBox] xMin] - round($channel * $dbu)}]
  lappend strips [list [[[lindex $tiles 2] getBBox] xMax] $centre_west] [list $centre_east [[[lindex $tiles 3] getBBox] xMin]]
  check "channels between tiles" [expr {[tcl::mathfunc::max {*}$gaps] <= 30.0}] [format "%.1f um at most" [tcl::mathfunc::max {*}$gaps]] "30 um"
  check "channels between tiles and centre" [expr {$channel <= 30.0}] "$channel um" "30 um"

  # keep-out
  set intruders {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach strip $strips {
      lassign $strip west east
      if {[$box xMax] > $west && [$box xMin] < $east} {
        lappend intruders [$inst getName]
        break
      }
    }
  }
  check "standard cells in a channel" [expr {![llength $intruders]}] [string trim "[llength $intruders] [lrange $intruders 0 2]"] 0

  # SRAMs
  set srams [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_256x32_c2_bm_bist"} continue
    set inst
  }]
  set north {}
  set south {}
  foreach inst $srams {
    set box [$inst getBBox]
    if {([$box yMin] + [$box yMax]) / 2.0 > ([$die yMin] + [$die yMax]) / 2.0} {
      lappend north $inst
    } else {
      lappend south $inst
    }
  }
  if {[llength $north] != 2 || [llength $south] != 2} {
    give_up "SRAMs north and south [llength $north] and [llength $south], limit 2 and 2"
  }
  foreach row {north south} orient {R0 MX} {
    set faults {}
    set distance 0.0
    foreach inst [set $row] {
      set box [$inst getBBox]
      set gap [um [expr {$row eq "north" ? [$die yMax] - [$box yMax] : [$box yMin] - [$die yMin]}]]
      set distance [expr {max($distance, $gap)}]
      if {[$inst getOrient] ne $orient || $gap > 30.0 || [$box xMin] < $centre_west || [$box xMax] > $centre_east} {
        lappend faults "[$inst getName] [$inst getOrient]"
      }
    }
    check "$row SRAMs" [expr {![llength $faults]}] \
      [format "%s%.1f um from the edge" [expr {[llength $faults] ? "[join $faults ", "], " : "$orient, "}] $distance] "$orient, in the centre, 30 um"
  }

  # The tile pins, as placed, must lie between the SRAM rows.
  set band_bottom [tcl::mathfunc::max {*}[lmap inst $south {[$inst getBBox] yMax}]]
  set band_top [tcl::mathfunc::min {*}[lmap inst $north {[$inst getBBox] yMin}]]
  set bottom inf
  set top -inf
  foreach inst $tiles {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set box [$iterm getBBox]
      set bottom [expr {min($bottom, [$box yMin])}]
      set top [expr {max($top, [$box yMax])}]
    }
  }
  check "tile pins within the logic band" [expr {$bottom >= $band_bottom && $top <= $band_top}] \
    [format "%.2f to %.2f um" [um $bottom] [um $top]] [format "%.2f to %.2f um" [um $band_bottom] [um $band_top]]

  # pins
  set third_west [expr {[$die xMin] + [$die dx] / 3.0}]
  set third_east [expr {[$die xMin] + 2.0 * [$die dx] / 3.0}]
  foreach {pattern wanted} {link* south cand* north clk_core north clk_link south} {
    set count 0
    set faults {}
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]]} continue
      incr count
      set box [$bterm getBBox]
      if {![llength [$bterm getBPins]] || [side $box $die] ne $wanted || [$box xMin] < $third_west || [$box xMax] > $third_east} {
        lappend faults [$bterm getName]
      }
    }
    check "$pattern pins off the $wanted centre third" [expr {$count > 0 && ![llength $faults]}] [string trim "[llength $faults] of $count [lrange $faults 0 2]"] 0
  }

  # Utilisation of the centre region at the floorplan, over the full die
  # height, with the SRAMs counted as cells.
  set sram_area [expr {4 * [um [[[lindex $srams 0] getMaster] getWidth]] * [um [[[lindex $srams 0] getMaster] getHeight]]}]
  set centre_area [expr {[um [expr {$centre_east - $centre_west}]] * $height}]
  set share [expr {100.0 * ([cell_area $floorplan] + $sram_area) / $centre_area}]
  check "centre utilisation at the floorplan" [expr {abs($share - 46.0) <= 2.0}] [format "%.1f%%" $share] "46 +- 2%"
  puts [format "INFO  placed centre utilisation %.1f%%" [expr {100.0 * ([cell_area $block] + $sram_area) / $centre_area}]]

  # routing layers
  check_layers $settings $block Metal5

  # scan, with chain 2t+c through tile t
  set flops [check_flops $block]
  set chains {}
  foreach index {0 1 2 3 4 5} {
    foreach chain [chain_list $tile_settings] {
      regexp {\[(\d+)\]} [lindex $chain 0] -> bit
      set number [expr {2 * $index + $bit}]
      lappend chains [list "scan_in\[$number\]" "scan_out\[$number\]" "through u_tile_$index"]
    }
  }
  lappend chains {*}[chain_list $settings]
  check "chains in the settings" [expr {[llength $chains] == 16}] [llength $chains] 16
  check_chains $block $chains $flops

} else {
  give_up "BLOCK is $level, not htf_tile or serrana_htf"
}

if {$failures} {
  puts "$level: $failures failed"
  exit 1
}
puts "$level: all passed"
