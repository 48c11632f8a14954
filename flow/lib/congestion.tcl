# Global route of the placed block, kept only for its congestion figures
source flow/lib/session.tcl

read_design_db $out/placed.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.3

utl::teeStringBegin
global_route -allow_congestion -congestion_report_file $out/congestion_markers.rpt -verbose
set text [utl::teeStringEnd]

set report [open $out/congestion.rpt w]
puts $report $text
close $report
