# Top grid: TopMetal2 across the die, TopMetal1 and Metal1 rails in the
# centre, the tiles joined on their TopMetal1 pins and Metal5 over the SRAMs

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {u_sram_.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {u_sram_.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {u_sram_.*} -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# The TopMetal2 straps are the top's supply pins and run the length of the strip.
define_pdn_grid -name core -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 60.0 -offset 20.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# tiles
define_pdn_grid -macro -name tiles -cells htf_tile -obstructions {TopMetal1}
add_pdn_connect -grid tiles -layers {TopMetal1 TopMetal2}

# The SRAMs bring VDD!, VDDARRAY! and VSS! up on Metal4, so Metal5 straps
# cross them and reach the centre's TopMetal1.
define_pdn_grid -macro -name srams -cells RM_IHPSG13_2P_256x32_c2_bm_bist -halo {2 2 2 2}
add_pdn_stripe -grid srams -layer Metal5 -width 2.0 -pitch 10.0 -offset 4.0
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}

pdngen

# The centre's TopMetal1 straps also land between the tiles' own straps,
# where they serve nothing, so they and their TopVia2 cuts are taken out.
# The tiles span the core's height, so a strap is over a tile when its
# width lies within the tile's.
set tile_boxes [lmap inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "htf_tile"} continue
  $inst getBBox
}]
proc inside {box outer} {
  expr {[$box xMin] >= [$outer xMin] && [$box xMax] <= [$outer xMax] && [$box yMin] >= [$outer yMin] && [$box yMax] <= [$outer yMax]}
}
set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    set straps {}
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "TopMetal1"} continue
      foreach tile $tile_boxes {
        if {[$sbox xMin] >= [$tile xMin] && [$sbox xMax] <= [$tile xMax]} {
          lappend straps $sbox
          break
        }
      }
    }
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} continue
      foreach strap $straps {
        if {[inside $sbox $strap]} {
          odb::dbSBox_destroy $sbox
          break
        }
      }
    }
    foreach strap $straps {
      odb::dbSBox_destroy $strap
      incr removed
    }
  }
}
utl::info FLW 50 "removed $removed TopMetal1 straps over the tiles"
