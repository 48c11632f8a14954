Release 1.1 run
===============

Run 18 built commit 086f593 (flow as in 5447266, which runs the
electrical repair again after the timing repair at placement) in a fresh
clone with an empty build folder and the locked limits beside it. The
flow ran by ``make tile-gds`` and ``make handoff`` on eight CPUs; sign-off
and the project's own checks ran on seven others. ``signoff`` refuses
``--release`` and ``--record`` in one run, so each level was signed off
twice: first ``signoff run ... --record`` (which renews
``runs/signoff.csv``), then ``signoff run ... --release`` with its own
``--out``. The own checks are those of ``checks/signoff.sh``, run one by
one in the same order. ``make signoff`` itself, which runs sign-off
without ``--record``, was not run as one command.

Stage figures
-------------

.. list-table:: Stage figures of run 18, slow-corner setup (functional) and fast-corner hold, ns (``flow/stage_table.sh``)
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
     - +0.143
     - +0.008
   * - ECO
     - +0.221
     - +0.055
     - +0.206
     - +0.050

The tile repeated run 17's figures line for line. Correlation (target 3):
the routed setup lies 0.089 ns (tile) and 0.091 ns (top) below the
repaired global route, and the ECO moved setup by 0.001 ns (tile) and
0.063 ns (top), all within 0.15 ns. The top's placement repair found 2
fanout violations in its second electrical repair and fixed them; no
stage report of the top lists a fanout violation at sign-off's count.

Tile sign-off
-------------

::

   SIGNOFF PASS htf_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record   (--record)
   SIGNOFF PASS htf_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults           (--release)

Figures of the release run: setup +0.221 ns (``u_peaks.row_column[26]_reg``
to ``u_peaks.mask[45]_reg``), hold +0.052 ns, recovery +1.584 ns, power
10.90 mW on the workload (release 1.0: 10.65 mW, +2.3%), cell area
363,528 um2 (1.0: 357,974 um2, +1.6%), IR drop 0.079% (VDD) and 0.053%
(VSS), port skew 0.142 ns (at most 0.3), coverage 100% of lines and
branches, mutants 93.3% of all and 70% of the control ones with the
tile's own bench (the bars are 85% and 70%), outline goal met
(590,419 um2). The record run wrote 14 figures to ``runs/signoff.csv``,
and the release run's record check then passed 16 of 16 items.

Top sign-off
------------

The top's two sign-off runs were stopped unfinished with the session that
started them, and were run again to the end on the same build folder
(``signoff run ... --record`` with eight jobs, then ``--release`` with
seven, beside the flow of run 19):

::

   SIGNOFF PASS serrana_htf: 30 passed; not applicable: frozen, rebuilt, faults, record   (--record)
   SIGNOFF PASS serrana_htf: 31 passed; not applicable: frozen, rebuilt, faults           (--release)

Figures of the release run: setup +0.206 ns, hold +0.051 ns (the flow's
own figures after the ECO were +0.206 and +0.050 ns), power 110.81 mW on
the workload (release 1.0: 109.08 mW, +1.6%), cell area 587,704 um2 (1.0:
584,044 um2, +0.6%), port skew 0.090 ns, coverage 99.3% of lines and
98.3% of branches, mutants 100% of all and 95% of the control ones, DRC
0, outline goal met (5,572,320 um2). The ``--record`` run renewed the
top's rows of ``runs/signoff.csv``, and the ``--release`` run's record
check then passed.

Own checks
----------

All passed except flat timing:

* hand-off read-back: pass; both bad-input cases caught;
* floorplan, pin, layer and scan targets: all passed at both levels;
* four-state reset simulation: all passed at both levels;
* scan shift on the ECO databases: tile 2 of 2 chains, top 16 of 16;
* stricter antenna deck: 2 gates marked at ratio 200 in each GDS, none
  above 220;
* flat timing (``checks/flat/run.sh``): FAIL on one line in each slow
  mode. Setup +0.206 ns (``g_link[2].u_link_rx.word[6]_reg`` to
  ``discarded[11]_reg``), hold +0.040 ns at the fast corner, recovery
  +2.787 ns, port-register skew 0.150 ns (slow) and 0.085 ns (fast), all
  passing. The launch/capture skew across ``u_tile_0``'s inputs is
  0.525 ns against the check's 0.5 ns (``u_tile_0/ctl_threshold[27]``):
  the top's launching registers arrive from 2.002 ns and the tile's
  capturing registers up to 2.527 ns. ``u_tile_1`` reads 0.473 ns. Run 17
  had the same miss (0.530 ns), which its record did not list. It is an
  open item.

Flat clock arrivals (``build/flat/func_*/clocks.rpt``):

=========  ======  =========  =====  =====  =====  =========================
Clock      Corner  Registers  Min    Mean   Max    Mean at port registers
=========  ======  =========  =====  =====  =====  =========================
clk_core   slow    16,631     1.986  2.267  2.527  2.223 (74 registers)
clk_core   fast    16,631     0.841  1.000  1.136  0.970
clk_link   slow    1,094      1.009  1.100  1.158  1.102 (1,060 registers)
clk_link   fast    1,094      0.435  0.461  0.484  0.462
=========  ======  =========  =====  =====  =====  =========================

Port slack (``runs/port_slack.tcl`` on ``build/handoff``, functional
mode, ``scan_en`` and ``test_mode`` at 0), ns:

=========  =====  ===========  ==========
Clock      Check  From inputs  To outputs
=========  =====  ===========  ==========
clk_core   setup  +0.603       +2.141
clk_core   hold   +0.126       +0.174
clk_link   setup  +3.664       +5.848
clk_link   hold   +0.082       +0.202
=========  =====  ===========  ==========

Crosstalk bound
---------------

``make crosstalk`` on run 18's build (every coupling capacitor counted
once and twice, slow corner; ``runs/18/crosstalk_summary.txt``): setup WNS
at factor 1 and 2 is +0.221 and -0.918 ns for the tile (as in run 17, the
same layout) and +0.206 and -1.425 ns flat (run 17: -1.333 ns), with 2,726
violating endpoints flat at factor 2, most of them in the peak merger and
the link receivers. The 0.15 ns margin does not cover the bound. The 372
switching wires between the centre and the end tiles lose 0.185 ns on
average and keep at least +0.560 ns at factor 2 (``peak_strobe[5]``, which
loses 0.848 ns). The bad-input case (a SPEF without coupling) was caught.

Layout of the top after the ECO: ``runs/18/serrana_htf_eco.png``.
