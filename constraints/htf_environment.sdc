# Drive, load and on-chip variation, the same in every mode and at both levels

# 5% on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Every data input is driven by a buf_4, and every output sees 10 fF. The
# clock ports get their driver in the mode files.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]
