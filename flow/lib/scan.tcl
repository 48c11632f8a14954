# Scan stitching by location, after global placement

set block_db [ord::get_db_block]
set dbu [$block_db getDbUnitsPerMicron]
set band [expr {round($scan_band * $dbu)}]

# The clock port of a flop, traced back through clock gates and buffers
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} break
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# The flops of each clock domain are walked in horizontal bands, west to
# east and back, and the walk is cut into chains of equal length.
set walks [dict create]
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  set clock [clock_port [$inst findITerm CLK]]
  if {![dict exists $scan_chains $clock]} {
    utl::error FLW 30 "[$inst getName] is clocked from '$clock', which has no scan chain"
  }
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  dict lappend walks $clock [list $row [expr {$row % 2 ? -$x : $x}] $inst]
}

# scan enable on every flop
set enable_net [[$block_db findBTerm $scan_enable] getNet]

dict for {clock chains} $scan_chains {
  if {![dict exists $walks $clock]} {
    utl::error FLW 32 "no scan flops on $clock"
  }
  set walk [lsort -integer -index 1 [dict get $walks $clock]]
  set walk [lsort -integer -index 0 $walk]
  set flops [lmap step $walk {lindex $step 2}]
  foreach flop $flops {
    [$flop findITerm SCE] connect $enable_net
  }
  set chain_count [llength $chains]
  set length [expr {([llength $flops] + $chain_count - 1) / $chain_count}]
  set index 0
  foreach chain $chains {
    lassign $chain in_name out_name
    set members [lrange $flops [expr {$index * $length}] [expr {($index + 1) * $length - 1}]]
    incr index

    # A chain never ends on a synchronizer's first stage, whose output may
    # be metastable in functional mode.
    while {[string match *stage1_reg [[lindex $members end] getName]]} {
      set members [linsert [lrange $members 0 end-1] 0 [lindex $members end]]
    }

    set in_port [$block_db findBTerm $in_name]
    set previous [$in_port getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block_db $in_name]
      $in_port connect $previous
    }
    foreach flop $members {
      [$flop findITerm SCD] connect $previous
      set previous [[$flop findITerm Q] getNet]
    }

    # The chain replaces the tie that held the scan-out port low in the RTL,
    # and the tie and its buffer go once they drive nothing.
    set port [$block_db findBTerm $out_name]
    set old_net [$port getNet]
    $port disconnect
    $port connect $previous
    while {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0 && [llength [$old_net getITerms]] == 1} {
      set output [lindex [$old_net getITerms] 0]
      if {![$output isOutputSignal]} break
      set driver [$output getInst]
      set input [lindex [lmap iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} { $iterm getNet } else { continue }
      }] 0]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old_net
      set old_net [expr {$input eq "" ? "NULL" : $input}]
    }
    utl::info FLW 31 "chain $in_name to $out_name: [llength $members] flops"
  }
}
