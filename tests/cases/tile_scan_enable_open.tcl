# Placed tile with the scan enable of peak_strobe_reg left open, written to OUT

read_db build/htf_tile/placed.odb
set flop [[ord::get_db_block] findInst peak_strobe_reg]
if {$flop eq "NULL"} {
  puts "peak_strobe_reg is not in the placed tile"
  exit 1
}
[$flop findITerm SCE] disconnect
write_db $::env(OUT)/htf_tile/placed.odb
