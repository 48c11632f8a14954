# Abstract of the finished top for the chip: every layer that it uses is covered
source flow/lib/session.tcl

read_db $out/eco.odb
write_abstract_lef -bloat_occupied_layers $out/$top.lef
