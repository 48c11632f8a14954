# Common start of every OpenROAD stage: BLOCK and OUT come from make

set block $::env(BLOCK)
set out $::env(OUT)
source flow/lib/kit.tcl
source flow/$block/setup.tcl
set_thread_count 8

# Liberty of the cells and macros at both corners, after the design is read
proc read_libraries {} {
  global corner_names cell_lib macro_views
  define_corners {*}$corner_names
  foreach corner $corner_names {
    read_liberty -corner $corner $cell_lib($corner)
    foreach lib [dict get $macro_views $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# The libraries come first, because the tree builder finds no cell for its
# dummy loads when the database is read ahead of them (CTS-0118).
proc read_design_db {file} {
  read_libraries
  read_db $file
  set_wire_rc_kit
}

# The platform's wire figures, with the kit's cut resistances in place of
# its 2 ohm for Via1 to Via4, as sign-off's extraction takes them
proc set_wire_rc_kit {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  foreach {layer ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
  }
}

# Extraction by the kit's rules and cut resistances, which sign-off uses
# too. The rules are nominal only, so the slow and fast corners get their
# capacitance times 1.12 and 0.88, as sign-off takes them. The nominal file
# STAGE.spef serves the typical corner, and STAGE_slow.spef and
# STAGE_fast.spef the others.
proc extract_kit {stage} {
  global out
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $out/$stage.spef
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  write_spef $out/${stage}_slow.spef
  adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
  write_spef $out/${stage}_fast.spef
  read_corner_spefs $stage
}

proc read_corner_spefs {stage} {
  global out corner_names
  foreach corner $corner_names {
    read_spef -corner $corner $out/${stage}_$corner.spef
  }
}

# An SDC name that matches nothing is only a warning in OpenSTA, so the
# session's own output is searched for it. The scan enable is then freed
# from its case analysis, so that repair buffers it and sees the shift paths
# as well, with one core period (or the setup's free_port_bound) from the
# port to every load in either clock domain. test_mode stays fixed, because
# freeing it would time the reset bypass, which no mode uses with a
# switching reset.
proc read_constraints {sdc} {
  global free_ports clock_period free_port_bound
  utl::teeStringBegin
  read_sdc $sdc
  set text [utl::teeStringEnd]
  set missing [regexp -all -inline -line {^.*not found.*$} $text]
  if {[llength $missing]} {
    utl::error FLW 1 "$sdc names objects that do not exist:\n[join $missing \n]"
  }
  foreach port $free_ports {
    unset_case_analysis [get_ports $port]
    set_max_delay [expr {[info exists free_port_bound] ? $free_port_bound : $clock_period}] -from [get_ports $port]
  }
}

# check_setup lists unconstrained endpoints, unclocked registers, loops and
# the like, and prints nothing on a clean design.
proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose
  set text [string trim [utl::teeStringEnd]]
  if {$text ne ""} {
    utl::error FLW 2 "check_setup is not clean"
  }
}

proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
        utl::warn FLW 3 "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      }
    }
  }
  if {$open} {
    utl::error FLW 4 "$open supply pins are unconnected"
  }
}

# Macros must be placed, fixed, inside the core, on the manufacturing grid
# and clear of each other.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  set faults 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      utl::warn FLW 5 "$name is not fixed"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::warn FLW 6 "$name lies outside the core"
      incr faults
    }
    foreach edge $edges {
      if {$edge % $grid} {
        utl::warn FLW 7 "$name is off the manufacturing grid"
        incr faults
        break
      }
    }
    foreach {other other_edges} $boxes {
      lassign $other_edges x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        utl::warn FLW 8 "$name overlaps $other"
        incr faults
      }
    }
    lappend boxes $name $edges
  }
  if {$faults} {
    utl::error FLW 9 "$faults macro faults"
  }
}

# Setup at the slow corner and hold at the fast one, with the functional SDC
proc report_stage {stage} {
  global out
  set file $out/$stage.rpt
  report_checks -corner slow -path_delay max -group_path_count 10 -fields {slew cap input_pins fanout} -format full_clock_expanded > $file
  report_checks -corner fast -path_delay min -group_path_count 3 -format full_clock_expanded >> $file
  report_wns -digits 3 >> $file
  report_tns -digits 3 >> $file
  report_worst_slack -min -digits 3 >> $file
  report_design_area >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  utl::info FLW 10 [format "%s: wns %.3f tns %.1f hold %.3f ns" $stage $setup $total $hold]
}
