# Checks run on every landing: the test command that README gives is `make ci`

SIGNOFF_JOBS ?= 8
TILE_SIGNOFF_JOBS ?= 16
BACKGROUND = nice -n 10

.PHONY: ci ci-function ci-function-tile ci-function-top ci-model ci-early ci-targets ci-link-reset

# The five groups run side by side, each with its own output folder. The
# tile's group sets the time: its own testbench, built with and without
# coverage, is one C++ file that takes about 14.5 min in a single compiler
# process. Sign-off starts four builds at 16 cores, so the top's bench
# builds beside those two, and the other groups run at a lower priority so
# that the two long compiles keep a core each.
ci:
	$(MAKE) --no-print-directory --output-sync=target -j 5 ci-function-tile ci-function-top ci-model ci-targets ci-link-reset

# Lock, design rules, bench, mutants and coverage at both levels; the tile is tested
# where it stands, through the top's bench
ci-function: ci-function-tile ci-function-top

ci-function-tile:
	signoff run signoff/htf_tile.toml --only lock,design,bench,mutants,coverage -j $(TILE_SIGNOFF_JOBS) --out build/ci/htf_tile

ci-function-top:
	$(BACKGROUND) signoff run signoff/serrana_htf.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out build/ci/serrana_htf

# Model unit tests and the crossbar routing sweep at 24, 32 and 40 columns
ci-model:
	mkdir -p build/model/test build/model/sweep
	$(BACKGROUND) verilator --binary -j 4 -Wno-fatal --Mdir build/model/test --top-module htf_model_test model/htf_model_pkg.sv tests/model/htf_model_test.sv
	build/model/test/Vhtf_model_test
	$(BACKGROUND) verilator --binary -j 4 -Wno-fatal --Mdir build/model/sweep --top-module htf_routing_sweep model/htf_model_pkg.sv tests/model/htf_routing_sweep.sv
	build/model/sweep/Vhtf_routing_sweep

# Link reset in the aperture of a clk_link edge, on the receiver and on the
# receiver of commit 09aedd8, which must fail it
ci-link-reset:
	$(BACKGROUND) tests/link_reset/run.sh
	$(BACKGROUND) tests/cases/link_reset_replay.sh

# Constraints and taps of the placed tile, and of the top's synthesized
# netlist against views of the placed tile, so that CI stops short of the
# tile's back end
ci-early:
	$(BACKGROUND) $(MAKE) TILE_VIEWS_FROM=placed tile-place tile-views top-synth
	$(BACKGROUND) signoff run signoff/htf_tile.toml --early build/htf_tile/placed.odb -j $(SIGNOFF_JOBS) --out build/ci/htf_tile.early
	$(BACKGROUND) signoff run signoff/serrana_htf.toml --early build/serrana_htf/synth.v -j $(SIGNOFF_JOBS) --out build/ci/serrana_htf.early

# Floorplan and scan targets of the placed tile, and the bad-input cases
# that must make that check and the antenna check fail. It follows ci-early,
# whose make builds the placed tile, so that two makes never build it at once.
ci-targets: ci-early
	$(BACKGROUND) checks/targets.sh htf_tile
	$(BACKGROUND) tests/cases/tile_pin_east.sh
	$(BACKGROUND) tests/cases/antenna_long_wire.sh

# Every level from a clean checkout to GDS and its hand-off views, then
# sign-off and the project's own checks. It takes hours and stays out of CI.
.PHONY: signoff
signoff: handoff
	checks/signoff.sh

# The hand-off views in build/handoff read back with the kit alone, and the
# bad-input cases that must make that check fail. It runs after make handoff
# and stays out of CI.
.PHONY: handoff-check
handoff-check:
	checks/handoff/run.sh build/handoff
	tests/cases/handoff_lef_closed.sh build/handoff
	tests/cases/handoff_sdc_port.sh build/handoff
