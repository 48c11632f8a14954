Top routing with Metal5 spread over the inner tiles
===================================================

Detailed routing of the top converged slowly in every release run. Run 19
ended its three detailed routes (the first and two antenna rounds) with 20 Metal5 shorts over ``u_tile_2`` and
``u_tile_3``, and its route stage took 2 h 29 min; only the ECO's
incremental route cleared the shorts. ``runs/19_metal5_use.py`` read run
19's layout (``runs/19/metal5_use.txt``). All 20 shorts lie between
y = 561 and 669 um, 19 of them between two outputs of the outer tiles on
the double-spaced rule (``tile_far``), and none next to the tiles' Metal5
supply pads. The track use there is below 60%, but the double-spaced wires
all crowd into the band from 520 to 800 um, where the outer tiles' output
pins and the peak merger lie.

Two trials were run on the route stage from run 19's clock-tree database,
side by side on six threads each:

* A: every net taken off its non-default rule. Detailed routing ended with
  0 markers, but the routed, extracted setup fell to
  +0.017 ns (run 19: +0.150), so the rule stays.
* B: the rule kept, and Metal5 at half of its global-route capacity over
  tiles 1 to 4 from y = 520 to 800 um
  (``set_global_routing_region_adjustment``). The global router then spreads
  the double-spaced wires from 440 to 880 um, at most 39% of the tracks in
  any 40 um band (``runs/20/metal5_use.txt``). Detailed routing ended with
  0 markers, and routed setup was +0.147 ns.

B went into ``flow/lib/route.tcl`` (commit e2c4e49), inside the branch
that only the top takes.

Run 20
------

Run 20 took a copy of run 19's build folder into a clone of e2c4e49 and ran
``make tile-gds`` and ``make handoff`` on eight CPUs. The changed script
made both routing stages run again. The tile's routed and ECO databases,
GDS and views came out equal to run 19's by SHA-256, since the tile never
takes the changed branch, so run 19's tile sign-off stands for it. The top
repeated trial B bit for bit (same ``routed.odb``) and went on through the
ECO to its hand-off views. The top's route stage took 42 min and the whole
top flow from routing to hand-off 65 min, against 2 h 49 min in run 19.

.. list-table:: Top stage figures, slow-corner setup and fast-corner hold, ns (``flow/stage_table.sh``); the stages before routing are run 19's
   :header-rows: 1

   * - Stage
     - Run 19 setup
     - Run 19 hold
     - Run 20 setup
     - Run 20 hold
   * - global route, before repair
     - -0.023
     - +0.027
     - -0.013
     - +0.030
   * - global route, repaired
     - +0.234
     - +0.027
     - +0.226
     - +0.030
   * - detailed route
     - 20 shorts, 2 antenna rounds
     -
     - 0 markers, 1 antenna round
     -
   * - routed and extracted
     - +0.150
     - +0.009
     - +0.147
     - -0.004
   * - after the ECO
     - +0.199
     - +0.051
     - +0.217
     - +0.052

Correlation, as release 1.1 measures it: global route against routed is
0.079 ns (run 19: 0.084), and the ECO moved setup by 0.070 ns (run 19:
0.049). The ECO touched 30 nets and its own route ended with 0 markers.

Flat timing (``checks/flat/run.sh``) passed: setup +0.217 ns and hold
+0.035 ns in the functional mode (run 19: +0.199 and +0.038), tile-pin skew
0.399 ns at ``u_tile_3``'s inputs (run 19: 0.386 ns) and port skew
0.266 ns. The hand-off read-back and its two bad-input cases, the top's
scan shift (16 of 16 chains), the four-state reset check and the stricter
antenna deck on the top's GDS (2 gates marked, none above a ratio of 220)
passed as well.

The top's sign-off ran once with ``--record`` and once with ``--release``,
side by side::

   SIGNOFF PASS serrana_htf: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS serrana_htf: 31 passed; not applicable: frozen, rebuilt, faults

.. list-table:: Top sign-off figures
   :header-rows: 1

   * - Figure
     - Run 19
     - Run 20
   * - setup (slow corner)
     - +0.199 ns
     - +0.217 ns
   * - hold (fast corner)
     - +0.052 ns
     - +0.052 ns
   * - workload power
     - 110.83 mW
     - 110.86 mW
   * - cell area
     - 587,780 um2
     - 587,770 um2
   * - wire length
     - 2,947,300 um
     - 2,988,900 um

The first ``--record`` run was stopped after its LVS check reported that
nothing showed the tile clean, because run 19's tile sign-off folders had
not been copied into the build yet; both runs above came after the copy.
The ``--record`` run wrote its figures to the run's own clone, and
``runs/signoff.csv`` keeps run 19's, which are the release's.

What was not run
----------------

Run 20 is not a clean clone: it started from a copy of run 19's build, so
the stages before routing are run 19's, and ``make signoff`` was not run as
one command. The tile's sign-off, the tile's scan and antenna checks and
the floorplan target check were not run again, because every tile file and
every input of those checks came out equal to run 19's; run 19's tile sign-off folders
were copied into the build for the top's sign-off, which reads the tile's
verdict from them. The crosstalk bound was not run on run 20. Run 19's
route stage shared the machine with the tile's sign-off and other runs,
and run 20's ran mostly alone, so part of the time saved may be load. Release 1.1 stays commit
8f77055 with run 19's figures.
