# Abstracts of the tile: the hand-off view, and the top's own copy
source flow/lib/session.tcl

read_db $out/$::env(SOURCE).odb
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

write_abstract_lef -bloat_factor 0 $out/${top}_shapes.lef

set source [open $out/${top}_shapes.lef]
set lines [split [read $source] \n]
close $source

# the supply straps and the grid's Metal5 via pads under them
set straps {}
set pads {}
set pin ""
set section ""
set layer ""
foreach line $lines {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    set section pin
  } elseif {[regexp {^\s*OBS\s*$} $line]} {
    set section obstructions
  } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
  } elseif {[regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
    if {$section eq "pin" && $pin in {VDD VSS} && $layer eq "TopMetal1"} {
      lappend straps [list $pin $x0 $x1]
    } elseif {$section eq "obstructions" && $layer eq "Metal5"} {
      lappend pads [list $x0 $y0 $x1 $y1]
    }
  }
}

# Each pad joins the supply pin whose strap lies over it. The global router
# merges all obstructions of a macro on one layer into a single box, which
# would close Metal5 over the whole tile, but it takes pin shapes one by one.
set pad_shapes [dict create VDD {} VSS {}]
foreach pad $pads {
  lassign $pad x0 y0 x1 y1
  set middle [expr {($x0 + $x1) / 2}]
  set owner ""
  foreach strap $straps {
    lassign $strap net left right
    if {$left <= $middle && $middle <= $right} {
      set owner $net
      break
    }
  }
  if {$owner eq ""} {
    utl::error FLW 42 "Metal5 pad at $x0 $y0 lies under no supply strap"
  }
  dict lappend pad_shapes $owner $pad
}

# Metal1 to Metal4 belong to the tile, so each becomes one cover. Metal3
# leaves the pins' first 1.5 um free for the top's wires to land on.
set covers [dict create \
  Metal1 [list 0 0 $width $height] \
  Metal2 [list 0 0 $width $height] \
  Metal3 [list 1.5 0 $width $height] \
  Metal4 [list 0 0 $width $height]]

# The global router closes the layer above a macro's Metal4 cover as well,
# which leaves the top no Metal5 over the tiles (70,130 overflow on Metal3
# with it, none without). The top is therefore built on a copy without that
# cover, and its floorplan puts a Metal4 routing blockage over every tile.
foreach {file skipped} [list $out/$top.lef {} $out/${top}_top.lef Metal4] {
  set abstract [open $file w]
  set section ""
  set layer ""
  foreach line $lines {
    if {[regexp {^\s*END\s+(VDD|VSS)\s*$} $line -> net]} {
      puts $abstract "    PORT"
      puts $abstract "      LAYER Metal5 ;"
      foreach pad [dict get $pad_shapes $net] {
        puts $abstract "        RECT  [join $pad { }] ;"
      }
      puts $abstract "    END"
    }
    if {[regexp {^\s*OBS\s*$} $line]} {
      set section obstructions
      puts $abstract $line
      dict for {name box} $covers {
        if {$name eq $skipped} continue
        puts $abstract "    LAYER $name ;"
        puts $abstract "      RECT [join $box { }] ;"
      }
      continue
    }
    if {$section eq "obstructions" && [regexp {^\s*END\s*$} $line]} {
      set section ""
    }
    if {$section eq "obstructions"} {
      regexp {^\s*LAYER\s+(\S+)} $line -> layer
      if {[dict exists $covers $layer] || $layer eq "Metal5"} continue
    }
    puts $abstract $line
  }
  close $abstract
}

# A horizontal Metal5 track is open across the whole tile unless some pad
# crosses its height. At least half of the height must stay open.
set blocked 0.0
set reach 0.0
foreach pad [lsort -real -index 1 $pads] {
  lassign $pad x0 y0 x1 y1
  set y0 [expr {max($y0, $reach)}]
  if {$y1 > $y0} {
    set blocked [expr {$blocked + $y1 - $y0}]
    set reach $y1
  }
}
set open_share [expr {1.0 - $blocked / $height}]
utl::info FLW 40 [format "Metal5 over the tile: %d pads, %.0f%% of the height open" [llength $pads] [expr {100 * $open_share}]]
if {$open_share < 0.5} {
  utl::error FLW 41 "the tile abstract leaves too little of Metal5 open for the top"
}
