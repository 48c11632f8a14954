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

![Placed top level: six tiles, four SRAMs](runs/serrana_htf_placed.png)

The design is **not signed off**. Both levels are synthesized at full size
and placed at 7.5 ns. The tile is routed, streamed to GDS and through a full
`signoff run`, which passes every check but slack (SIGNOFF FAIL, two slow
corner misses listed in `signoff/pending`). The top is placed only. The
status of each target is in the table below and in [runs/](runs/).

## Targets and results

Figures from placement are at the slow corner (1.08 V, 125 C) with the
functional SDC, 5% derating and ideal clocks; they are not sign-off
figures. Bench figures come from the workload run of the testbench on the
RTL of commit 4a5b6ed.

| target | limit | measured | source |
|---|---|---|---|
| clk_core setup, tile | 7.5 ns, WNS >= 0 at sign-off (>= -0.375 ns at placement) | WNS -0.057 ns after placement; -0.221 ns at sign-off after routing | runs 02, 04 |
| recovery, tile | >= 0 | -0.108 ns (reset tree from `rst_n`) | run 04, open |
| hold, tile | >= 0 at the fast corner | +0.015 ns | run 04 |
| tile DRC, LVS, antennas, routing | kit rules, no waiver | pass | run 04 |
| static IR drop, tile | 1% per rail | 0.06% | run 04 |
| clk_core setup, top | as above | WNS -0.075 ns, TNS -0.1 ns after detailed placement | run 03 |
| hold, top | >= 0 at the fast corner | -0.614 ns before hold repair (SRAM `A_DIN`) | run 03 |
| coverage | 90% of lines and branches | tile 100% and 100%, top 98.9% and 96.5% | run 04; bench on commit 4a5b6ed |
| throughput | one slice of 32 hits every 16 cycles | 16 cycles (`bench_slice_cycles`) | bench, workload |
| latency, first read to first packet word | 40 cycles | 37 cycles (`bench_latency_cycles`) | bench, workload |
| tile size | 16,500 cells (planned), TILE_COLUMNS 24 to 40 | 21,965 cells, 2,212 flops, 292,100 um2 at TILE_COLUMNS = 24 (26,973 at 32, 32,792 at 40) | first synthesis |
| top's own logic | 15,000 cells (planned) | 18,757 cells, 4,443 flops, 369,700 um2 | run 03 |
| tile utilisation | 58% | outline from 58% of the synthesized area (641 x 920 um); 60.3% placed | run 02 |
| centre utilisation | 46% | centre 1,936 um wide from 46%; die 5,925 x 940 um (6.3:1) | run 03 |
| channels | at most 30 um | 20.16 um | run 03 |
| global route overflow, top | 0 | 70,130, all on Metal3 over the tiles | run 03, open |
| top routing, DRC, LVS, IR drop, power | kit rules, 1% | not run yet | |

The tile's size is above the plan because the peak search needs a
comparator per neighbouring column pair and eight row trees, about 11,500
cells at 32 columns against the planned 4,000, and the counter update
takes 13,600 against 10,500. Following the rule that the column count is
the accepted value nearest 16,500 cells, TILE_COLUMNS is 24, so the six
tiles cover 144 columns.

Open items:

* The top's global route overflows on the placed design of run 03.
* The tile misses setup by 0.221 ns and recovery by 0.108 ns at the slow
  corner (run 04). The top has no clock tree, routing or GDS, and no
  hand-off views are written yet. Flat timing across the levels is not run.
* A tile-level bench (`tb/htf_tile_tb.sv`) catches the tile mutants that
  the top's bench leaves; one survivor (held candidates written on a take)
  is thought equivalent at the ports but is not proved. The top's two
  survivors are the reset bypass in `test_mode`, which no functional run
  reaches, and a window constant of the hit router whose change only
  routes a hit to a tile that then drops its votes.

## Building and testing

The tools the project needs are the `signoff` command (the project's
sign-off), OpenROAD and OpenSTA, Yosys with its built-in `read_slang`,
Verilator, Icarus Verilog, KLayout, GNU make and the IHP SG13G2 kit in
`$PDK_ROOT`. `build/` may be a link to a cache folder; everything in it is
rebuilt from the committed files.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design rules, bench and mutants at both levels, model tests, the tile through placement, early sign-off of both levels, and the floorplan and scan target check with its bad-input case |
| `make tile-place`, `make top-place` | one level through detailed placement |
| `make tile-gds` | the tile's clock tree, routing, fill and GDS |
| `signoff run signoff/htf_tile.toml` | the tile's full sign-off, after `make tile-gds` |
| `checks/xstate/run.sh` | four-state simulation of the synthesized netlists: no control output unknown after reset |
| `checks/scan/run.sh htf_tile` or `serrana_htf` | shift through every scan chain of the placed database |
| `checks/targets.sh` | floorplan, pin, layer and scan targets of the placed levels |

The bench runs under `signoff` (`signoff run signoff/serrana_htf.toml --only
bench`). It has ten runs, one of them the sustained workload that prints
`FIGURE slice_cycles` and `FIGURE latency_cycles`.
