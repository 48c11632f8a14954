Release 1.1 run with the top's tree moved later
===============================================

Run 19 built commit 8f77055 in a fresh clone with an empty build folder and
the locked limits beside it, in the same way as run 18: ``make tile-gds``
and ``make handoff`` on eight CPUs, then the steps of ``make signoff``
(``checks/signoff.sh``) with sign-off run once with ``--record`` and once
with ``--release`` at each level, and the own checks on seven other CPUs.
Against run 18 (commit 086f593) it changes one thing: the top's clock stage
balances its estimate to leave the tiles' registers 0.2 ns ahead of the
top's registers on paths to and from the tiles (``tile_clock_lead`` in
``flow/serrana_htf/setup.tcl``), which gave 7 delay stages at the clock's
root against run 18's 5. The aim was flat timing's launch/capture skew
across the tile pins, 0.525 ns at ``u_tile_0``'s inputs in run 18 against
the check's 0.5 ns. The whole run took 5 h 8 min (tile flow 43 min, top
flow 3 h 6 min with the tile's sign-off beside it, top sign-off 64 min
with the own checks beside it), on a machine that was also running run
18's top sign-off, a CI trial and the crosstalk bounds.

Stage figures
-------------

The tile's flow is unchanged since run 18, and its netlist, DEF, LEF and
Liberty views came out equal to run 18's, and so did its stage figures.

.. list-table:: Stage figures of run 19, slow-corner setup (functional) and fast-corner hold, ns (``flow/stage_table.sh``); run 18's top differs only routed (+0.143, +0.008) and after the ECO (+0.206, +0.050)
   :header-rows: 1

   * - Stage
     - Tile setup
     - Tile hold
     - Top setup
     - Top hold
   * - repair at placement
     - +0.163
     - +0.088
     - +0.284
     - -0.254
   * - detailed placement
     - +0.071
     - +0.089
     - +0.060
     - -0.249
   * - after the tree
     - +0.302
     - +0.050
     - +0.279
     - +0.029
   * - global route, before repair
     - +0.119
     - +0.015
     - -0.023
     - +0.027
   * - global route, repaired
     - +0.309
     - +0.015
     - +0.234
     - +0.027
   * - routed and extracted
     - +0.220
     - +0.033
     - +0.150
     - +0.009
   * - ECO
     - +0.221
     - +0.055
     - +0.199
     - +0.051

The top's registers came out at 2.272 to 2.540 ns (mean 2.425 ns) in the
clock stage's estimate, 0.19 ns later than run 18's. Correlation (target
3): the routed setup lies 0.084 ns below the repaired global route, and
the ECO moved setup by 0.049 ns. Detailed routing needed three passes
(two antenna rounds) and ended with 20 Metal5 shorts between long wires
over ``u_tile_2`` and ``u_tile_3`` (run 18: 1 marker); the ECO's detailed
route left 0 markers.

Flat timing
-----------

``checks/flat/run.sh``: PASS, no failed line.

* Setup +0.199 ns (``u_peak_merger.g_list[3].position[0]_reg`` to
  ``u_peak_merger.pair[8]_reg``), hold +0.038 ns at the fast corner,
  recovery +2.779 ns.
* Launch/capture skew across the tile pins: at most 0.386 ns at the slow
  corner (``u_tile_0``'s inputs, from -0.083 to +0.386 ns; run 18: 0.525
  ns) and 0.210 ns at the fast corner. Every tile lies within -0.344 to
  +0.386 ns. On run 18's arrivals, 0.19 ns more on the top's side had
  given 0.35 ns.
* Skew at the port registers: 0.200 ns (slow) and 0.108 ns (fast).

Flat clock arrivals (``build/flat/func_*/clocks.rpt``), ns:

=========  ======  =========  =====  =====  =====
Clock      Corner  Registers  Min    Mean   Max
=========  ======  =========  =====  =====  =====
clk_core   slow    16,631     1.992  2.322  2.578
clk_core   fast    16,631     0.863  1.023  1.156
clk_link   slow    1,094      1.009  1.101  1.158
clk_link   fast    1,094      0.435  0.462  0.484
=========  ======  =========  =====  =====  =====

Port slack (``runs/port_slack.tcl`` on ``build/handoff``, functional
mode, ``scan_en`` and ``test_mode`` at 0), ns:

=========  =====  ===========  ==========
Clock      Check  From inputs  To outputs
=========  =====  ===========  ==========
clk_core   setup  +0.569       +2.312
clk_core   hold   +0.116       +0.175
clk_link   setup  +3.694       +5.852
clk_link   hold   +0.082       +0.202
=========  =====  ===========  ==========

Tile sign-off
-------------

::

   SIGNOFF PASS htf_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record   (--record)
   SIGNOFF PASS htf_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults           (--release)

The figures equal run 18's: setup +0.221 ns, hold +0.052 ns, power
10.90 mW, cell area 363,528 um2, mutants 93.3% and 70% with the tile's own
bench. The ``--record`` run rewrote the tile's rows of
``runs/signoff.csv`` to the values they already had.

Top sign-off
------------

::

   SIGNOFF PASS serrana_htf: 30 passed; not applicable: frozen, rebuilt, faults, record   (--record)
   SIGNOFF PASS serrana_htf: 31 passed; not applicable: frozen, rebuilt, faults           (--release)

Figures of the release run: setup +0.199 ns (the flow's figure after
the ECO, +0.199 ns), hold +0.052 ns, power 110.83 mW on the workload
(release 1.0: 109.08 mW, +1.6%; run 18: 110.81 mW), cell area
587,780 um2 (1.0: 584,044 um2, +0.6%), IR drop 0.142% (VDD)
and 0.242% (VSS), port skew 0.053 ns (``clk_core``, 47 registers,
mean 2.354 ns) and 0.092 ns (``clk_link``, 1,056 registers), coverage
99.3% of lines and 98.3% of branches, mutants 100% of all
and 95% of the control ones, DRC 0, outline goal met (5,572,320 um2).
The ``--record`` run renewed the top's rows of ``runs/signoff.csv``, and
the ``--release`` run's record check then passed. The lock check passed
in all four runs.

Own checks
----------

All passed (``checks/signoff.sh``'s steps, one by one, in the order
flat timing first):

* flat timing: PASS (figures above);
* hand-off read-back: pass; both bad-input cases caught;
* floorplan, pin, layer and scan targets: all passed at both levels
  (centre 45.0% at the floorplan, channels 20.2 um at most);
* four-state reset simulation: all passed at both levels;
* scan shift on the ECO databases: tile 2 of 2 chains, top 16 of 16;
* stricter antenna deck: 2 gates marked at ratio 200 in each GDS, none
  above 220.

Crosstalk bound
---------------

``make crosstalk`` on run 19's build (every coupling capacitor counted
once and twice, slow corner; ``runs/19/crosstalk_summary.txt``): setup WNS
at factor 1 and 2 is +0.221 and -0.918 ns for the tile and +0.199 and
-1.430 ns flat (run 18: -1.425 ns), with 2,714 violating endpoints flat at
factor 2, the worst in the peak merger (``u_peak_merger.g_list[3].position[0]_reg``
to ``u_peak_merger.pair[6]_reg``) and the link receivers. The 0.15 ns
margin does not cover the bound. The 372 switching wires between the
centre and the end tiles lose 0.175 ns on average and keep at least
+0.793 ns at factor 2 (``peak_strobe[5]``, which loses 0.827 ns). The
bad-input case (a SPEF without coupling) was caught.

Layout of the top after the ECO: ``runs/19/serrana_htf_eco.png``.
