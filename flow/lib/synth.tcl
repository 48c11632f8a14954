# Yosys synthesis of one block: yosys -c flow/lib/synth.tcl, with BLOCK, RTL and OUT set
yosys -import

set block $::env(BLOCK)
set out $::env(OUT)
source flow/lib/kit.tcl
source flow/$block/setup.tcl
set slow_lib $cell_lib(slow)

# cells, macros and hardened blocks as black boxes
read_liberty -lib $slow_lib
foreach lib $synth_libs {
  read_liberty -lib $lib
}

# elaboration
foreach netlist $synth_black_boxes {
  read_verilog -lib $netlist
}
read_slang --threads 1 --top $top {*}$::env(RTL)
hierarchy -check -top $top

# The RTL's assertions serve simulation only.
chformal -remove

# generic synthesis
synth -top $top -flatten -noabc
opt_clean -purge

# Registers are named after the signal they hold, so that the netlist, the
# equivalence proof and the timing reports share one name for each bit.
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# flops
dfflibmap -liberty $slow_lib {*}[concat {*}[lmap cell $dont_use_cells {list -dont_use $cell}]]
opt -purge

# logic for delay at the slow corner
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $port_driver"
puts $constraints "set_load 10.0"
close $constraints
set target_ps [expr {round($clock_period * 1000)}]
abc -D $target_ps -liberty $slow_lib -constr $out/abc.constr {*}[concat {*}[lmap cell $dont_use_cells {list -dont_use $cell}]]
opt_clean -purge

# ties and feedthroughs
setundef -zero
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge
check -assert

# reports and netlist
tee -q -o $out/synth_stat.txt stat -liberty $slow_lib
select -set flops t:sg13g2_*df*
tee -q -a $out/synth_stat.txt select -count @flops
select -set gates t:sg13g2_slgcp_1
tee -q -a $out/synth_stat.txt select -count @gates
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
