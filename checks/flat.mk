# Flat timing of the routed top, each tile timed through its own netlist

.PHONY: flat-timing

flat-timing:
	checks/flat/run.sh
