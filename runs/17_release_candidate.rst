Release 1.1 candidate
=====================

Run 17 built commit 8b5ff24 in a fresh clone with an empty build folder
and the locked limits beside it: ``make signoff``, with the front and back
ends on seven CPUs of their own. Run 16, a clone of 35feb3b (the ECO
margin still 0.05 ns), ran beside it and was stopped in its top's sign-off
once it had shown the same fanout misses. Its top ended the ECO at
+0.128 ns.

.. list-table:: Stage figures of run 17, slow-corner setup (functional) and fast-corner hold, ns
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
     - -0.021
     - +0.029
   * - global route, repaired
     - +0.309
     - +0.015
     - +0.218
     - +0.029
   * - routed and extracted
     - +0.220
     - +0.033
     - +0.127
     - -0.006
   * - ECO
     - +0.221
     - +0.055
     - +0.251
     - +0.050

At both levels the routed setup lies within 0.15 ns of the repaired global
route (tile 0.089, top 0.091 ns below it), and the ECO moved setup by
0.001 ns at the tile and 0.124 ns at the top.

Sign-off
--------

::

   SIGNOFF FAIL htf_tile (not signed off): 28 passed; failed: record; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF FAIL serrana_htf (not signed off): 28 passed; failed: electrical, levels, record; not applicable: frozen, rebuilt, faults

The top's ``levels`` check was not read further here. It most likely
follows from the tile's own failed verdict.

The tile's ``record`` check compares the run's main figures with
``runs/signoff.csv``, which holds release 1.0's. Power (10.90 against
10.65 mW) and cell area (363,528 against 357,974 um2) moved by more than
its 2%, so it fails until the record is renewed. Everything else of the
tile passed: setup +0.221 ns, hold +0.052 ns, IR drop 0.079% on VDD,
mutants 100% and 85% of the control ones, coverage 100% and 100%.

The top's ``electrical`` check fails on fanout. Two buffers drive more
than the library's limit of 8: ``wire13822`` (56 loads) and ``wire13757``
(31), long-wire buffers of ``repair_design``. The stage reports list both
from the repair at placement on, after ``repair_design`` and then the
timing repair ran there, so the timing repair's buffer removal most
likely merged their fanout trees. The flow runs no electrical repair after
that stage. Commit 5447266 runs ``repair_design`` again after the timing
repair at placement. Its repair stage alone, run again on run 17's
``global.odb``, found 2 fanout violations in the second electrical repair
and fixed them: its report lists no fanout violation, and setup stays at
+0.284 ns. The stages after it were not run with the change.

The flow's own stage report after the global route lists a third buffer,
``fanout14041``, with 9 loads on ``net14037``. Read from run 17's ECO
database, that net has 8 gates and the diode ``ANTENNA_5`` that the
antenna repair on the global routes added. Sign-off's electrical check
does not list it: its note says that antenna diodes count as capacitance
and not as fanout, while OpenROAD's ``report_check_types`` in the flow
counts the diode as a load. It is no sign-off violation.

How far the fit is off on the worst paths
-----------------------------------------

``flow/fit/rc_fit.py --apply`` judged the committed estimates on run 17's
routed blocks, with a fresh global route of each (``make fit-check-BLOCK``
does the same). On the nets of the three worst paths before the ECO, the
global-route estimate carries 0.90 of the extracted capacitance at the tile
(40 nets) and 0.84 at the top (20 nets), and the Steiner estimate 0.94 and
0.93. The long nets are the light ones. At the tile the four over 150 um
read 0.85 to 0.91 at global route; at the top ``net9312`` (592 um) and
``net9313`` (486 um) on the path from ``g_link[0].u_link_rx.word[6]_reg``
to the slice merger's SRAM write data read 0.72 and 0.71. That is the
0.09 ns that both levels lost from global route to routing. Over all nets
the medians stay within 0.94 and 1.07.

Layout of the top after the ECO: ``runs/17/serrana_htf_eco.png``.

Not run
-------

``signoff run --release`` and ``--record`` were not run on this build,
since the top fails sign-off. The crosstalk bound ran on this build
(runs/crosstalk.rst), and its flat session at factor 1 gave setup +0.221
ns, the tile's own path. The project's own checks that follow sign-off in
``make signoff`` had not finished when this record was written.
