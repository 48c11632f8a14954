# Serrana-HTF

Serrana-HTF is the Hough track finder of a drift-chamber readout chip, in
IHP SG13G2 at 133.33 MHz. It takes the hits of one 30-degree chamber sector
on four 32-bit links, sorts them by time into a ring of 120 ns slices held
in four two-port SRAMs, and plays every slice through a histogram of phi
column against curvature row that is spread over six hardened tiles. At
each slice boundary the eight best peaks go to the serializer as one packet.
The interface specification is [doc/interface.rst](doc/interface.rst), the
plan with its floorplan and clocking is [doc/plan.rst](doc/plan.rst), the
review table is [doc/design_review.rst](doc/design_review.rst) and the
notes for the chip's top level are in
[doc/integration.rst](doc/integration.rst).

![Routed top level: six tiles, four SRAMs, Metal5 across the near tiles](runs/serrana_htf_routed.png)

The design is **not signed off**. The tile is signed off: `signoff run
signoff/htf_tile.toml` on its ECO database gives SIGNOFF PASS (run 06).
The top has been routed to GDS and through full `signoff run`s (runs 07
and 08). The last one, with `--record`, passed 27 checks, left setup (40 ps
on one endpoint), one slew limit and one gate-level simulation run open
in `signoff/pending`, and failed only on that pending list's row for the
then missing record, which is now removed. The project's own open checks
are listed there too. The status of each target is in the
table and in [runs/](runs/).

## Targets and results

Sign-off figures are at the slow corner (1.08 V, 125 C) for setup and at
the fast corner for hold, on extracted parasitics, with 5% derating and
built clock trees. The top's sign-off times the tiles by their timing
views. Bench figures come from the workload run of the testbench on the RTL
of the freeze commit below.

| target | limit | measured | run, commit |
|---|---|---|---|
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | run 06, 699af5c |
| clk_core setup, tile | 7.5 ns, WNS >= 0 | +0.026 ns | run 06 |
| hold, tile | >= 0 at the fast corner | +0.051 ns | run 06 |
| recovery, tile | >= 0 | met (edge reset register) | run 06 |
| tile DRC, LVS, antennas, routing | kit rules, no waiver | pass | run 06 |
| static IR drop, tile | 1% per rail, fed at its TopVia2 cuts | 0.059% | run 06 |
| clk_core setup, top | 7.5 ns, WNS >= 0 | -0.040 ns, 1 endpoint (run 07: +0.0005 ns) | run 08, f5dee44, open |
| hold, top | >= 0 at the fast corner | pass (run 07: -0.004 ns) | run 08 |
| top DRC | kit rules, no waiver | pass, 0 (run 07: 22 Metal3 spacing faults beside tile pins) | run 08 |
| top LVS | clean | pass (run 07: one wire touching a tile's Metal3) | run 08 |
| electrical, top | Liberty and SDC limits, fanout 8 | one slew miss, 2.58 of 2.507 ns | run 08, open |
| crossings, top | every crossing listed | pass | run 08 |
| gate-level simulation, top | 20 runs | 19 pass; `core_reset` seed 7 trips the tile's reset assertion | run 08, open |
| flat timing (own check) | slack >= 0, skew across tile pins 0.5 ns | setup -0.040 ns, hold +0.015 ns; skew across tile pins up to 0.838 ns | run 08, open |
| scan shift (own check) | every chain | tile 2 of 2 on its ECO database; top 13 of 16 on its ECO database, 16 of 16 placed | runs 06, 08, open |
| four-state reset (own check) | no control output unknown after reset | pass at both levels | synthesized netlists |
| static IR drop, top | 1% per rail, fed at the chip's landings every 302.4 um | pass | runs 07, 08 |
| power, workload | | tile 10.65 mW, top 108.2 mW | runs 06, 08 |
| global route overflow, top | 0 | 0 | runs 05, 07, 08 |
| clock skew, top registers | ports within 500 ps of the mean | clocks check passes; port registers within 0.437 ns in flat timing | run 08 |
| coverage | 90% of lines and branches | tile 100% and 98.5%, top 99.3% and 97.0% | RTL freeze |
| throughput | one slice of 32 hits every 16 cycles | 16 cycles (`bench_slice_cycles`) | bench, workload |
| latency, first read to first packet word | 40 cycles | 37 cycles (`bench_latency_cycles`) | bench, workload |
| tile size | 16,500 cells (planned), TILE_COLUMNS 24 to 40 | 22,027 cells at TILE_COLUMNS = 24, 357,974 um2 placed and routed | run 06 |
| top's own logic | 15,000 cells (planned) | 18,757 cells, 4,443 flops; cell area 553,790 um2 as sign-off reports it | run 08 |
| tile utilisation | 58% | outline from 58% of the synthesized area, 641.76 x 920 um | run 06 |
| centre utilisation | 46% | centre 1,936 um wide from 46%; die 5,928 x 940 um (6.3:1) | run 07 |
| channels | at most 30 um, no top cells | 20.16 um; 451 top cells in the strips beside the centre | run 08, open |

## RTL freeze

The RTL is frozen at commit 7659cf9, the last RTL change (the tile's edge
reset register, made for the tile's recovery miss in run 04). The measured
outline that 58% in the tiles and 46% in the centre region give is:

| level | cell area | outline |
|---|---|---|
| tile | 357,974 um2 placed and routed, run 06 (292,361 um2 synthesized) | 641.76 x 920 um, 0.590 mm2 |
| top | 553,790 um2 as sign-off reports the cell area (run 08) (434,277 um2 synthesized with scan flops, without the SRAMs) | 5,928 x 940 um, 5.572 mm2 |

Open items:

* The top's last misses (run 08), each in `signoff/pending`: setup by
  40 ps on one endpoint into a far tile, one net's slew, and one gate-level
  run in which the tile's reset assertion fires, whose cause is not found.
* Own checks that fail on the routed top: clock skew across the tile pins
  (up to 0.838 ns against the flat check's 0.5 ns), the scan shift of the
  top's three `clk_core` chains behind the clock tree (the check adds no
  delay on Q, which the kit's models in Icarus need), and 451 top cells in
  the strips beside the centre, where the floorplan cuts rows only half a
  channel deep.
* `make signoff` and `make handoff` have not been run end to end, and the
  kit's stricter antenna deck has not been run on the top.
* Mutant survivors, thought equivalent but not proved: in the tile, held
  candidates written on a take, and three registers (`clear_in`, `copy`,
  `clear`) without reset, which load from registers still in reset at the
  first edge; at the top, the reset bypass in `test_mode`, which no
  functional run reaches, and a window constant of the hit router whose
  change only routes a hit to a tile that then drops its votes.

## Building and testing

The tools the project needs are the `signoff` command (the project's
sign-off), OpenROAD and OpenSTA, Yosys with its built-in `read_slang`,
Verilator, Icarus Verilog, KLayout, GNU make and the IHP SG13G2 kit in
`$PDK_ROOT`. `build/` may be a link to a cache folder; everything in it is
rebuilt from the committed files.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design rules, bench, mutants and coverage at both levels, model tests, the tile through placement, early sign-off of both levels, and the floorplan and scan target check with its bad-input case |
| `make tile-place`, `make top-place` | one level through detailed placement |
| `make tile-gds`, `make top-gds` | one level's clock tree, routing, fill, ECO and GDS (the top builds the tile first) |
| `make handoff` | hand-off views of both levels in `build/handoff`: GDS, LEF, Liberty at slow, typical and fast, netlist, SPEF at each corner, SDC |
| `make signoff` | every level from a clean checkout to its hand-off views, then `signoff run` at both levels and the project's own checks (`checks/signoff.sh`) |
| `signoff run signoff/htf_tile.toml` | the tile's full sign-off, after `make tile-gds` |
| `make flat-timing` | flat timing of the routed top with each tile through its own netlist and SPEF, both modes, slow and fast, with clock arrival at port registers and across tile pins |
| `checks/xstate/run.sh` | four-state simulation of the synthesized netlists: no control output unknown after reset |
| `checks/scan/run.sh htf_tile` or `serrana_htf` | shift through every scan chain of the placed database (`STAGE=eco` for the finished one) |
| `checks/power/sources.tcl` | writes the IR feed points of both levels from the top's grid |
| `checks/targets.sh` | floorplan, pin, layer and scan targets of the placed levels |

The bench runs under `signoff` (`signoff run signoff/serrana_htf.toml --only
bench`). It has ten runs, one of them the sustained workload that prints
`FIGURE slice_cycles` and `FIGURE latency_cycles`.
