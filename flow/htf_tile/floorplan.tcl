# Tile outline, tracks and west-edge pins

# outline from the cell area at the target utilisation
set block_db [ord::get_db_block]
set dbu [$block_db getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block_db getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

set core_height [expr {$die_height - 2 * $core_margin}]
set core_width [expr {$cell_area / $utilisation / $core_height}]
set die_width [expr {ceil(($core_width + 2 * $core_margin) / 0.48) * 0.48}]
utl::info FLW 20 [format "cell area %.0f um2, die %.2f x %.2f um" $cell_area $die_width $die_height]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

# The kit's cells sit on a 0.48 um grid in x and 0.42 um in y up to Metal5.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Pins on the west edge, inputs south of the clock and outputs north of it.
# The band from 200 to 720 um lies between the top's SRAM rows, so every
# tile net reaches the top's logic band without turning around an SRAM.
set pin_groups {
  scan_in* scan_en test_mode rst_n
  hit_valid* hit_phi* hit_slope*
  ctl_boundary ctl_clear ctl_threshold*
  clk_core
  peak_strobe peak_valid* peak_count* peak_column* peak_row*
  scan_out*
}
set pin_names {}
foreach pattern $pin_groups {
  set names [lmap bterm [$block_db getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name]} continue
    set name
  }]
  lappend pin_names {*}[lsort -dictionary $names]
}
if {[llength $pin_names] != [llength [$block_db getBTerms]]} {
  utl::error FLW 21 "pin groups cover [llength $pin_names] of [llength [$block_db getBTerms]] ports"
}

set band_bottom 200.0
set band_top 720.0
set track 0.42
set step [expr {($band_top - $band_bottom) / ([llength $pin_names] - 1)}]
set index 0
foreach name $pin_names {
  set track_index [expr {round(($band_bottom + $index * $step) / $track)}]
  set track_index [expr {max(ceil($band_bottom / $track), min(floor($band_top / $track), $track_index))}]
  set y [expr {$track_index * $track}]
  place_pin -pin_name $name -layer $pin_layer -location [list 0 $y] -pin_size {0.8 0.2} -force_to_die_boundary
  incr index
}
