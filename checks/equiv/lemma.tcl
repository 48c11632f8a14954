# The lemma's model as AIGER, with the assertion as its one property
set run $::env(LEMMA_RUN)
set here [file dirname [info script]]

yosys read_verilog $here/clock_gate_model.v
yosys read_slang --top htf_tile_peaks {*}[lmap file {htf_pkg htf_clock_gate htf_tile_row_max htf_tile_peaks} {string cat $run/rtl/$file.sv}]
yosys read_rtlil $here/lemma_clock.il
yosys read_verilog $here/lemma_top.v
yosys hierarchy -check -top htf_lemma
yosys proc
yosys flatten
yosys opt_clean
yosys select -assert-count 1 t:\$check
yosys chformal -lower

# every flop, latch and sample starts at zero
yosys clk2fflogic
yosys setundef -zero -init
yosys techmap
yosys opt -fast
yosys abc -g AND
yosys opt_clean
yosys stat
yosys write_aiger -zinit $run/lemma.aig
