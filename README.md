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

![Top level of release 1.2 after the ECO (run 21): six tiles, four SRAMs, Metal5 across the near tiles](runs/21/serrana_htf_eco.png)

## Release 1.2

Release 1.2 is commit 0d95c32. It mends the link receiver so that a link
reset can no longer make the core take old words again, and it is the
first release with the top's routing change of commit e2c4e49. Ports,
power and area stay as in release 1.1, and so does function apart from
link resets. Against release 1.1:

* The receiver's write pointer is held in Gray code alone, and a transfer
  toggles one bit of it through a kit AND and XOR cell per bit, so a link
  reset inside the aperture of a `clk_link` edge is seen by that one flop
  only. The word clock gates no longer see the transfer: a valid word is
  written into the free slot at the pointer and counts once the pointer
  passes it (review row S6, `tests/link_reset/run.sh`).
* The sign-off configuration gives the reset-domain crossing that remains
  (from `link_ready` into the write pointer) with its reason, on the entry
  of the link domain's reset synchronizer.
* The top's global route gives Metal5 half of its capacity over tiles 1 to
  4 between y = 520 and 800 um ([runs/20_top_route.rst](runs/20_top_route.rst)).
* The ECO sizes up every driver loaded above 90% of its Liberty
  capacitance limit on the extracted wires before it repairs timing.

Run 21 built the release in a checkout with an empty build folder
([runs/21_release.rst](runs/21_release.rst)): `make tile-gds` and `make
handoff`, then sign-off once with `--record` and once with `--release` at
each level, flat timing, the own checks and the crosstalk bound. The
top's ECO stage ran three times on the same finished database, since its
capacitance step came in during the run.

    SIGNOFF PASS htf_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS serrana_htf: 31 passed; not applicable: frozen, rebuilt, faults

The tile is unchanged: its netlist, LEF, Liberty and SDC views are equal
to release 1.1's, and so are its sign-off figures. The lock check passed
at both levels, and `signoff/pending` is empty. `make signoff` in a clone
of 0d95c32 rebuilds the release: a fresh clone of d870038, which has the
same flow, built both levels once through to databases, netlists and
views equal to run 21's, apart from the write times in the GDS and SPEF.
Later commits change the records and documents and add an extra bench
run to the top's sign-off configuration.

| target | limit | run 21 |
|---|---|---|
| sign-off, `--release` | SIGNOFF PASS at both levels | tile 29 checks, top 31 checks |
| setup, tile sign-off | >= +0.15 ns, slow corner | +0.221 ns |
| setup, top sign-off | >= +0.15 ns | +0.243 ns (1.1: +0.199) |
| setup, flat timing (own check) | >= +0.15 ns | +0.221 ns, inside the tiles (1.1: +0.199) |
| hold, tile, top and flat | >= 0 at the fast corner, 50 ps uncertainty | +0.052, +0.054, +0.037 ns |
| correlation, tile | repaired global route to routed within 0.15 ns; ECO moves at most 0.15 ns | +0.309 to +0.220 ns (0.089); ECO +0.001 ns |
| correlation, top | the same | missed: +0.266 to +0.069 ns (0.197), ECO +0.174 ns, on one path in the peak merger (run 21 record) |
| flat timing, skew across tile pins (own check) | at most 0.5 ns | 0.361 ns (`u_tile_2`'s inputs; 1.1: 0.386) |
| outline goals | `die_area_um2` | tile 590,419 um2, top 5,572,320 um2: met |
| floorplan | 58% in the tiles, centre 46 +- 2%, channels at most 30 um | 0.58, 45.0%, 20.2 um (`checks/targets.sh`, all passed) |
| static IR drop, per rail | 1% | tile 0.079% and 0.053%, top 0.143% and 0.228% (VDD, VSS) |
| clock skew at the port registers | 300 ps (tile), 500 ps (top) | tile 0.142 ns, top 0.045 ns (`clk_core`) and 0.102 ns (`clk_link`) |
| bench | 16 cycles a slice, latency at most 40 | 16 and 37 |
| link reset at a transferring edge (own test) | no word taken twice or out of order, ready rises again | 800 of 800 cases pass; release 1.1's receiver fails 122 of 800 |
| coverage | 90% of lines and branches | tile 100% and 100%, top 99.3% and 98.3% |
| mutants | 85% of all, 70% of control | tile 93.3% and 70% (its own bench), top 96.7% and 95% |
| power, workload | at most 3% above 1.0 | tile 10.90 mW (+2.3% on 10.65), top 110.82 mW (+1.6% on 109.08) |
| cell area | stated | tile 363,528 um2, top 589,330 um2 (+0.9% on 1.0, +0.3% on 1.1) |
| crosstalk bound (own analysis) | a figure | tile -0.918 ns, flat -1.185 ns with every coupling counted twice (1.1: -1.430); the 0.15 ns margin does not cover it, and the wires to the end tiles keep +1.184 ns (`runs/21/crosstalk_summary.txt`) |

The insertion delays and the slack at the ports that the block leaves
for the chip are in the integration notes.

## Release 1.1

Release 1.1 is commit 8f77055. It is about setup margin: at least
+0.15 ns at the slow corner at both levels and flat, with the flow's
estimates brought into line with sign-off's slow corner. Against release
1.0 the flow changes as follows:

* Every stage estimates wires with per-layer resistance and capacitance
  and Steiner figures fitted to the kit's extraction of this design (run
  13's routed tile and top, `make fit-rc-BLOCK`,
  [runs/13_wire_fit.rst](runs/13_wire_fit.rst)), with the slow corner's
  capacitance factor of 1.12 as sign-off takes it.
* Setup is repaired to a 0.3 ns margin at placement, after the tree and on
  the global routes of both levels, and the ECO sizes to 0.2 ns.
* The tile's outputs are loaded with 0.3 pF, the Metal5 wires that the
  outer tiles drive to the centre.
* The top's placement repair runs the electrical repair again after the
  timing repair, for the buffers that went over the fanout limit in run 17.
* The top's clock stage balances its estimate to leave the tiles'
  registers 0.2 ns ahead of the top's registers on paths to and from the
  tiles (`tile_clock_lead`), since run 18's flat timing put the tiles
  about 0.2 ns later than the estimate and the skew across `u_tile_0`'s
  inputs at 0.525 ns.
* Each stage logs slow-corner setup with the scan enable held at 0 as in
  the functional mode; `flow/stage_table.sh build/BLOCK` lists them.
* `make crosstalk` bounds crosstalk with the coupling counted twice
  ([runs/crosstalk.rst](runs/crosstalk.rst)).

Run 19 built commit 8f77055 in a fresh clone with an empty build folder
and passed `signoff run --release` at both levels (tile 29 checks, top 31
checks) and every own check, with setup +0.221 ns (tile), +0.199 ns (top
and flat), hold +0.052 ns and 110.83 mW
([runs/19_release.rst](runs/19_release.rst)). Run 17 (commit 8b5ff24)
failed sign-off on two buffers over the fanout limit, and run 18 (commit
086f593) failed flat timing's 0.5 ns skew across `u_tile_0`'s inputs
(0.525 ns), which 8f77055 removes. `make signoff` in a clone of 8f77055
rebuilds release 1.1.

## Release 1.0

Release 1.0 is commit bb5176d. In a fresh clone of that commit with an
empty build folder, `make signoff` rebuilt both levels from the RTL to
their hand-off views in 2 h 22 min, read the views back with the kit
alone, and ran sign-off and every own check, all of which passed:

    SIGNOFF PASS htf_tile: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS serrana_htf: 30 passed; not applicable: lock, frozen, rebuilt, faults
    all sign-off steps passed

`signoff run --release` on the same build, whose bars count only each
design's own bench, then gave `SIGNOFF PASS htf_tile: 28 passed` and
`SIGNOFF PASS serrana_htf: 30 passed`, and `signoff/pending` is empty.
The limits hold the outline at RTL freeze as goals on `die_area_um2`
(tile 590,420 um2, top 5,572,320 um2), and both goals pass. The lock check
has nothing to compare in a clone that stands alone, so it reads N/A
there, and it passes in the working checkout. The databases of
both levels are equal, bit for bit, to those of run 11, so the release is
run 11's layout. The hand-off views and how the chip uses them are in the
integration notes. The run is recorded in
[runs/12_release.rst](runs/12_release.rst). Release 1.0 is rebuilt by
`make signoff` in a clone of bb5176d. Run 13 rebuilt its tile with the
flow of 90a5e5c, which builds the same, and repeated every stage figure of
the tile's release run.

## Targets and results of release 1.0

Every figure below comes from the release 1.0 run. Sign-off figures are at the
slow corner (1.08 V, 125 C) for setup and at the fast corner for hold, on
extracted parasitics, with 5% derating and built clock trees. The top's
sign-off times the tiles by their timing views, and flat timing times them
through their own netlists. Bench figures come from the workload run of
the testbench.

| target | limit | measured |
|---|---|---|
| sign-off | SIGNOFF PASS at both levels | tile 28 checks, top 30 checks |
| clk_core setup, tile | 7.5 ns, WNS >= 0 | +0.026 ns |
| hold, tile | >= 0 at the fast corner | +0.051 ns |
| clk_core and clk_link setup, top | WNS >= 0 | +0.067 ns |
| hold, top | >= 0 at the fast corner | +0.050 ns |
| flat timing (own check) | slack >= 0, skew across tile pins 0.5 ns | setup +0.019 ns, hold +0.044 ns, skew across tile pins up to 0.335 ns |
| clock skew at the port registers | within 300 ps (tile) and 500 ps (top) of the mean | tile 0.176 ns, top 0.087 ns (clk_core) and 0.081 ns (clk_link) |
| DRC, LVS, antennas, routing | kit rules, no waiver | pass at both levels (862 rules, 0 markers) |
| electrical | Liberty and SDC limits, fanout 8 | pass at both levels |
| crossings, top | every crossing listed | pass |
| gate-level simulation | every run, from three random starts and all ones | pass at both levels (22 of 22 each) |
| static IR drop, tile | 1% per rail, fed at its TopVia2 cuts | VDD 0.077% (0.92 mV), VSS 0.053% (0.63 mV) |
| static IR drop, top | 1% per rail, fed at the chip's landings | VDD 0.138% (1.65 mV), VSS 0.221% (2.65 mV) |
| antennas, stricter deck (own check) | ratio 200, up to 220 standing | no gate marked at either level |
| scan shift (own check) | every chain | tile 2 of 2, top 16 of 16, on the ECO databases with ideal clocks |
| four-state reset (own check) | no control output unknown after reset | pass at both levels |
| hand-off read-back (own check) | every strap lands, every object and net is found | 40 of 40 chip straps and 620 of 620 crossings at the top, 31 and 264 at the tile; 12 OpenSTA runs clean |
| power, workload (typical corner) | | tile 10.65 mW; top 109.08 mW |
| coverage | 90% of lines and branches | tile 100% and 100%, top 99.3% and 98.3% |
| mutants | 85% of all, 70% of control | tile 100% and 85% (17 of 20), top 100% and 95% (19 of 20) |
| throughput | one slice of 32 hits every 16 cycles | 16 cycles (`bench_slice_cycles`) |
| latency, first read to first packet word | 40 cycles | 37 cycles (`bench_latency_cycles`) |
| tile size | 16,500 cells (planned), TILE_COLUMNS 24 to 40 | 22,027 cells at TILE_COLUMNS = 24, cell area 357,974 um2 |
| top's own logic | 15,000 cells (planned) | 18,757 cells synthesized; cell area 584,044 um2 as sign-off reports it |
| outline, tile | 590,420 um2 (goal) | 641.76 x 920 um, 590,419 um2; core x 0.58 within 0.47% of the netlist's area |
| outline, top | 5,572,320 um2 (goal) | 5,928 x 940 um (6.3:1); centre 45.0% used at the floorplan (46 +- 2%) |
| channels | at most 30 um, no top cells | 20.2 um, no cell in a channel |
| global route overflow, top | 0 | 0 |

The top's 109.08 mW includes the tiles and the SRAMs: sign-off counts each
tile at the 10.65 mW of its own workload run (63.9 mW for six) and the four
SRAMs at 8.7 mW, which leaves 36.4 mW for the top's own cells. The top's IR
check draws the same tile currents through the tiles' TopVia2 cuts.

## RTL freeze

The RTL was frozen at commit 7659cf9 (the tile's edge reset register, made
for the tile's recovery miss in run 04). The only RTL change since is the
link receiver's write pointer of release 1.2 (commit 62944f7), which
leaves the tile as it was and the outline as below. The measured outline
that 58% in the tiles and 46% in the centre region give is:

| level | cell area | outline |
|---|---|---|
| tile | 357,974 um2 placed and routed (292,361 um2 synthesized) | 641.76 x 920 um, 0.590 mm2 |
| top | 584,044 um2 as sign-off reports the cell area (434,277 um2 synthesized with scan flops, without the SRAMs) | 5,928 x 940 um, 5.572 mm2 |

## Open items

* Mutant survivors. `signoff` lists three control survivors as not
  caught: the tile's `clear_in` and `clear` without reset (92, 103) and
  the hit router's window constant (93). `checks/equiv/mutants.sh`
  proves each equal to the original RTL by a sequential miter, and finds
  its two control mutants different
  ([runs/mutant_proofs.rst](runs/mutant_proofs.rst)). The model samples
  clocks, clock-gate latches and asynchronous resets on one global step
  with every input free, and starts from zeros with the unreset register
  at any value. The router's proof covers the hit router alone. The tile's
  held candidate written again outside a take (105) survives as well. Its
  miter with `scan_en` held low did not finish in 1,200 s, but
  `checks/equiv/held_column.sh` proves a lemma on the original RTL from
  which it follows: each extra write stores the value already held. That
  proof has the clock change on every step of the model, where the miters
  leave it free. With `scan_en` high during a peak search the mutant does
  differ. At a release the tile's own bench catches 28 of 30 of all
  mutants and 14 of 20 control mutants, which is exactly the bar of 70%.
  Since the receiver's change the top's draw holds a new survivor of the
  design's own bench: one bit of the odd-column flags of `u_tile_3`'s peak
  search (`shadow_odd`) stuck at 0 (27, `htf_tile_peaks.sv` line 98). The
  bench's closing test at seed 20 puts a peak on that column (75, row 1)
  and catches it, so the top's configuration runs it as an extra bench
  since commit 1018f90, and CI's mutant check then leaves only 93.
  At a release only the design's own bench counts, which leaves 27 a
  survivor there (96.7% of all mutants).
* Detailed routing of the top still ends with a marker now and then:
  run 21's route stage left one Metal5 short at (1506, 503) um after one
  antenna round, which the ECO's incremental route cleared, where run 19
  left 20 ([runs/20_top_route.rst](runs/20_top_route.rst)).
* Correlation at the top missed its 0.15 ns in run 21: routed setup fell
  0.197 ns below the repaired global route and the ECO moved it 0.174 ns,
  all on one path in the peak merger (`u_peak_merger.g_list[4].position[0]_reg`
  to `u_peak_merger.pair[0]_reg`) whose long nets and clock skew the
  estimate read light. The ECO's sizing brought it to +0.243 ns. Runs 19
  and 20 met it (0.084 and 0.079 ns).
* The link reset test (`tests/link_reset/run.sh`) mixes old and new bits
  only at the falling edge of the reset, with ideal clocks at 80 MHz, a
  150 ns reset and one receiver. It does not model a flop that stays
  metastable until a later flop samples it, clock-gate latches (kit
  primitives, seen only through the registers they clock), the release
  edge, or `rst_core_n`. Sign-off itself does not search for reset-domain
  crossings, and its crossings check fails an entry that matches no
  clock-domain crossing, so the receiver's remaining reset crossing is
  written on the entry of the link reset's synchronizer rather than on one
  of its own.
* The top's clock stage leaves the tiles 0.2 ns ahead in its estimate, an
  offset read from run 18's flat timing rather than a model of why the
  estimate misses (the far tiles' clock slew and the top tree's routed
  wires). Run 19's flat timing put the tile-pin skew at 0.386 ns against
  the 0.35 ns that run 18's arrivals predicted.
* CI: the five groups of `make ci` run side by side. The tile's group sets
  the time, because its own testbench compiles to one C++ function of about
  93,000 lines (the testbench's initial block with its tasks), which takes
  14.5 min in one compiler process, and 16 min with coverage. Since commit
  5ae434d sign-off builds the four benches of that group at once and the
  other groups run at a lower priority. A clean clone with an empty HOME
  then passed in 18 min 5 s on an otherwise idle machine, against 20 min
  39 s before (with other runs beside it) and 20 min 34 s in CI. The
  testbench is locked, so the compile can't be shortened here.
* The flow's stage reports count antenna diodes as loads in their fanout
  list (OpenROAD's `report_check_types`), and sign-off does not, so a
  net of 8 gates and a diode shows in the flow's report only.
* The estimates still read the longest nets light. On the worst paths of
  run 17 the global-route estimate carries 0.72 to 0.91 of the extracted
  capacitance of nets over 150 um, and both levels lose about 0.09 ns
  from the repaired global route to routing.
* Sign-off cannot see antennas across the tile's edge. The tile's abstract
  that the top's flow and sign-off read has no antenna figures, so a top
  wire into a tile pin is judged without the gates behind it. The stricter
  deck, run on the top's whole GDS, stands in for that check and marks no
  gate. The tile's hand-off LEF does carry the figures.
* The hand-off read-back counts drivers without a load apart from the
  unannotated nets it fails on (393 at the top: 201 dummy loads of the
  clock trees and 192 unused SRAM outputs; 104 in the tile). It checks the
  GDS by its hash only.
* Sign-off leaves out, by its own notes: density and the kit's extra DRC
  rules (not run at a release of over 10,000 cells), crosstalk, glitch
  power, and a full equivalence proof of the top (4 of 15,614 compare
  points rest on 20,000 random cycles). Flat timing leaves out the typical
  corner. `make crosstalk` bounds crosstalk with every coupling capacitor
  counted twice ([runs/crosstalk.rst](runs/crosstalk.rst)).
* The routing log's antenna count puts the cells at the tiles' input pins
  in with those at the gates that tiles drive (262 of the 803).

## Building and testing

The tools the project needs are the `signoff` command (the project's
sign-off), OpenROAD and OpenSTA, Yosys with its built-in `read_slang`,
Verilator, Icarus Verilog with `iverilog-vpi` and gcc, KLayout, GNU make,
patch and the IHP SG13G2 kit in `$PDK_ROOT`. `build/` may be a link to a cache folder; everything in it is
rebuilt from the committed files.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design rules, bench, mutants and coverage at both levels, model tests, the tile through placement, early sign-off of both levels, the floorplan and scan target check with its bad-input case, and the link reset test with its bad-input case |
| `make tile-place`, `make top-place` | one level through detailed placement |
| `make tile-gds`, `make top-gds` | one level's clock tree, routing, fill, ECO and GDS (the top builds the tile first) |
| `make handoff` | hand-off views of both levels in `build/handoff`: GDS, LEF with the pins' antenna figures, Liberty at slow, typical and fast, netlist, SPEF at each corner, and each mode's SDC as plain values |
| `make handoff-check` | reads `build/handoff` back with the kit alone: the chip's supply straps laid over each level's LEF and landed on its supply pins, and each level's netlist, SPEF and SDC in OpenSTA at every corner and mode (`tests/cases/handoff_lef_closed.sh` and `handoff_sdc_port.sh` are its bad-input cases) |
| `make signoff` | every level from a clean checkout to its hand-off views, then the hand-off read-back with its two bad-input cases, `signoff run` at both levels and the project's own checks (`checks/signoff.sh`) |
| `signoff run signoff/htf_tile.toml` | the tile's full sign-off, after `make tile-gds` |
| `make flat-timing` | flat timing of the routed top with each tile through its own netlist and SPEF, both modes, slow and fast, with clock arrival at port registers and across tile pins |
| `make crosstalk` | crosstalk bound: the routed tile alone and the routed top flat with its tiles at the slow corner, every coupling capacitor counted once and twice (Miller factor 2), with WNS and TNS at both, the ten worst paths, the nets on them and the wires to the end tiles with their coupling and slack change, in `build/crosstalk/summary.txt`; figures, not a bar (`tests/cases/crosstalk_no_coupling.sh` is its bad-input case) |
| `tests/link_reset/run.sh` | the link receiver with a link reset at a transferring `clk_link` edge: every register that the reset's edge changes takes a random mix of its old and new bits, over 50 clock phases and reset delays to the core side of 0 to 7.5 ns; no word may be taken twice or out of order, and ready must rise again (Icarus with a small VPI module; `tests/cases/link_reset_replay.sh`, the receiver of commit 09aedd8, is its bad-input case) |
| `checks/xstate/run.sh` | four-state simulation of the synthesized netlists: no control output unknown after reset |
| `checks/scan/run.sh htf_tile` or `serrana_htf` | shift through every scan chain of the placed database (`STAGE=eco` for the finished one), with ideal clocks |
| `checks/power/sources.tcl` | writes the IR feed points of both levels from the top's grid |
| `checks/targets.sh` | floorplan, pin, layer and scan targets of the placed levels |
| `checks/antenna/run.sh GDS TOP` | antennas with a stricter copy of the kit's deck, made at run time, which counts only diodes of more than 0.16 um2 (`tests/cases/antenna_long_wire.sh` is its bad-input case) |
| `checks/equiv/mutants.sh` | sequential equivalence of the surviving mutants with the original RTL, with two control mutants that must be found different (about 10 minutes, outside CI) |
| `checks/equiv/held_column.sh` | the lemma on `htf_tile_peaks` behind tile mutant 105, by BMC and induction, with a control lemma that must fail (about 2 minutes, outside CI) |

The bench runs under `signoff` (`signoff run signoff/serrana_htf.toml --only
bench`). It has ten runs, one of them the sustained workload that prints
`FIGURE slice_cycles` and `FIGURE latency_cycles`.
