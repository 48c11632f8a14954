# serrana_htf settings

set top serrana_htf
set clock_period 7.5
set sdc_func constraints/serrana_htf_func.sdc
set free_ports {scan_en}

# The scan enable crosses the whole strip to six tiles and 4,400 flops. It
# only switches in shift, where 16 ns of the 40 ns period are left inside
# the block, so the flow bounds it by that plus its 3 ns functional input
# delay, rather than by one core period.
set free_port_bound 19.0

# synthesis, with the tile hardened on its own and read as its netlist's ports
set sram RM_IHPSG13_2P_256x32_c2_bm_bist
set synth_black_boxes {build/htf_tile/synth.v}
set synth_libs [list $sram_dir/lib/${sram}_$sram_suffix(slow).lib]

# hard macros, by corner
set macro_views [dict create \
  slow [list $sram_dir/lib/${sram}_$sram_suffix(slow).lib build/htf_tile/htf_tile_slow.lib] \
  fast [list $sram_dir/lib/${sram}_$sram_suffix(fast).lib build/htf_tile/htf_tile_fast.lib] \
  typical [list $sram_dir/lib/${sram}_$sram_suffix(typical).lib build/htf_tile/htf_tile_typical.lib]]
set macro_lefs [list $sram_dir/lef/$sram.lef build/htf_tile/htf_tile_top.lef]

# floorplan
set utilisation 0.46
set die_height 940.0
set channel 20.0
set sram_gap 250.0
set sram_halo 10.0

# routing layers, Metal5 crossing the tiles
set signal_layers Metal2-Metal5
set clock_layers Metal3-Metal5
set pin_layer Metal4

# Setup is repaired to this margin at placement, after the tree and on the
# global routes. The estimates carry the slow corner's capacitance, so it
# covers what detailed routing adds and the 0.15 ns that sign-off must keep.
set setup_margin 0.3

# placement
set place_density 0.60

# The clock estimate that balances the tiles against the top's registers on
# paths to and from them (flow/serrana_htf/clock.tcl) reads the tiles about
# 0.2 ns early. In flat timing of the routed top of run 18, the tiles'
# registers on those paths came out at a mean of 2.24 to 2.46 ns and the
# top's at 2.07 to 2.21 ns, where the estimate had 2.221 and 2.232 ns: the
# wires to the far tiles end in 0.31 to 0.37 ns of slew (0.15 ns at the
# near tiles), which slows the tiles' own trees, and the top's tree routed
# faster than its estimate. Launch to capture skew across u_tile_0's inputs
# reached 0.525 ns. The estimate is balanced to leave the tiles this much
# ahead, which puts two more delay stages on the top's side and, on run 18's
# arrivals, the skew across every tile's pins within 0.35 ns.
set tile_clock_lead 0.2

# The wires to the far tiles run up to 1.4 mm from the centre's edge, and
# extraction at the slow corner reads them 12% heavier than placement
# estimates, which left a flop driving 378 fF against its 300 fF limit.
# Wires longer than 600 um are buffered: in run 08 the hit router's cells
# drove up to 280 fF across the 1.9 mm centre with single-strength gates
# (1.9 ns of slew), and those nets lost the most from placement to routing.
set repair_margins {-slew_margin 20 -cap_margin 20 -max_wire_length 600}

# tiles whose input pins face the centre get a diode on the top's side
set tile_input_diodes {u_tile_2 u_tile_3}

# scan chains by clock domain, each from its scan-in port to its scan-out port
set scan_enable scan_en
set scan_chains {
  clk_core {
    {scan_in[12] scan_out[12]}
    {scan_in[13] scan_out[13]}
    {scan_in[14] scan_out[14]}
  }
  clk_link {
    {scan_in[15] scan_out[15]}
  }
}
set scan_band 37.8
