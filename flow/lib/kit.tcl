# IHP SG13G2 views, as sign-off reads them

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef

set corner_names {slow fast}
set corner_suffix(slow) slow_1p08V_125C
set corner_suffix(fast) fast_1p32V_m40C
set sram_suffix(slow) slow_1p08V_125C
set sram_suffix(fast) fast_1p32V_m55C

# The typical corner is only for the tile's third timing view.
set corner_suffix(typical) typ_1p20V_25C
set sram_suffix(typical) typ_1p20V_25C

foreach corner [concat $corner_names typical] {
  set cell_lib($corner) $platform_dir/lib/sg13g2_stdcell_$corner_suffix($corner).lib
}

# cells kept out of mapping and repair
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set port_driver sg13g2_buf_4
