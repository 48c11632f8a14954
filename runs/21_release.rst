Release 1.2 run with the link receiver mended
=============================================

Run 21 built release 1.2 (commit 0d95c32) in a checkout whose build
folder started empty, with the locked limits beside it: ``make tile-gds``
on eight CPUs, ``make handoff``, then sign-off once with ``--record`` and
once with ``--release`` at each level, the own checks of
``checks/signoff.sh`` one by one, and ``make crosstalk``. Against release
1.1 it changes the link receiver (commit 62944f7), takes in the top's
Metal5 setting of commit e2c4e49, and has an ECO that sizes up drivers
near their capacitance limit (commits ffe3963 and 0d95c32).

The receiver
------------

A link reset clears ``link_ready`` at once, at any time. In release 1.1
the transfer that ``link_ready`` gates fed a binary write pointer, its Gray
copy and the eight word clock gates, none of them cleared by that reset.
A reset inside the aperture of a transferring ``clk_link`` edge could
leave each of those flops resolved on its own, and ``write_gray`` could
take 1000 after 0111. The core, still running until its own synchronizer
of ``rst_link_n`` showed the reset, then popped slots that held the words
of eight transfers earlier. Now the pointer is held in Gray code alone,
each transfer toggles one bit of it through a kit AND2 and XOR2 cell (so
that synthesis cannot turn the step into a multiplexer), and a valid word
is written into the free slot at the pointer whether or not it is
transferred. ``tests/link_reset/run.sh`` runs the receiver behind the top's
reset synchronizers and gives every register that the reset's edge changes
a random mix of its old and new bits:

::

   link_reset: receiver rtl/htf_link_rx.sv
   link_reset: registers mixed in 800 cases, word at the aperture edge judged twice in 102 and lost in 303
   link_reset: 800 cases, 0 failed
   link_reset: receiver build/link_reset/replay/htf_link_rx.sv          (release 1.1's receiver)
   link_reset: failed cases by delay: 1.0 ns 2, 1.5 ns 5, 2.0 ns 6, 2.5 ns 7, 3.0 ns 7, 3.5 ns 1, 4.0 ns 11, 4.5 ns 7, 5.0 ns 12, 5.5 ns 12, 6.0 ns 11, 6.5 ns 11, 7.0 ns 15, 7.5 ns 15
   link_reset: 800 cases, 122 failed

The word at the aperture edge itself is taken twice only when the
simulated link resends it, having seen ``ready`` low at that edge while the
receiver took it. That is the outcome the interface specification now
states for that one word. The top's bench passed its 15 items and the
top's mutant and coverage bars held on the new RTL. The mutant draw
changed with the netlist and holds one new survivor (27, in
``u_tile_3``'s peak search).

Stage figures
-------------

The tile's flow and RTL are unchanged, and its netlist, LEF, Liberty and
SDC views and its stage figures came out equal to release 1.1's. The
top's flow took 34 min from the floorplan to the hand-off views, of which
the route stage took 23 min (run 20: 42 min; run 19: 2 h 29 min).

.. list-table:: Top stage figures, slow-corner setup (functional) and fast-corner hold, ns (``flow/stage_table.sh``)
   :header-rows: 1

   * - Stage
     - Run 19 setup
     - Run 19 hold
     - Run 21 setup
     - Run 21 hold
   * - repair at placement
     - +0.284
     - -0.254
     - +0.301
     - -0.248
   * - detailed placement
     - +0.060
     - -0.249
     - +0.107
     - -0.250
   * - after the tree
     - +0.279
     - +0.029
     - +0.314
     - +0.042
   * - global route, before repair
     - -0.023
     - +0.027
     - -0.081
     - +0.043
   * - global route, repaired
     - +0.234
     - +0.027
     - +0.266
     - +0.043
   * - routed and extracted
     - +0.150
     - +0.009
     - +0.069
     - +0.041
   * - ECO
     - +0.199
     - +0.051
     - +0.243
     - +0.052

Detailed routing ended with one Metal5 short at (1506.3, 502.6) um after
one antenna round, and the ECO's incremental route left 0 markers.
Correlation missed its 0.15 ns at the top: routed setup lies 0.197 ns
below the repaired global route, and the ECO moved it by 0.174 ns. Both
come from one path, ``u_peak_merger.g_list[4].position[0]_reg`` to
``u_peak_merger.pair[0]_reg`` (+0.069 ns routed, the next path +0.175 ns),
with a 0.26 ns adverse clock skew and two long nets on weak cells
(``sg13g2_nand2b_1`` driving 97 fF at 0.91 ns slew, ``sg13g2_buf_1``
driving 107 fF). The ECO sized that path to +0.272 ns.

The ECO and the capacitance limit
---------------------------------

The first top sign-off (ECO of commit 62944f7) failed its electrical
check:

::

   FAIL  electrical   15 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 3 pins over; worst tile_hit_phi[259]_reg/Q 358.1 fF (at most 300), tile_hit_phi[285]_reg/Q 344.5 fF (at most 300)

The three flops feed ``u_tile_5`` from x = 3,915 um, 1.36 mm from the
tile's pins, and the ECO repaired timing only. Commit ffe3963 made the ECO
size up every driver over its Liberty limit on the finish stage's
extraction (``sg13g2_sdfrbpq_1`` to ``_2``, 600 fF). The second sign-off
then found ``tile_hit_phi[261]_reg/Q`` at 310.2 fF, a net that the ECO's
own incremental route had lengthened. Commit 0d95c32 sizes every driver
above 90% of its limit, which took 7 flops:

::

   [INFO FLW-0092] ECO: 7 drivers sized up for capacitance, 0 still above 90% of their limit:
   [INFO FLW-0090] ECO: 51 nets touched
   [INFO FLW-0091] ECO detailed route: 0 markers, 0 antenna rounds
   [INFO FLW-0010] eco: wns 0.243 tns 0.0 hold 0.052 ns, setup 0.243 with scan_en free

Each change of ``flow/lib/eco.tcl`` ran the tile's ECO again too, with
nothing to size, and the tile's netlist, views and GDS came out the same.
The first two top sign-off runs were stopped once they had failed.

Flat timing
-----------

``checks/flat/run.sh``: PASS.

==== ======  ======  =====  ========  =====  ========
Mode Corner  Setup   Hold   Recovery  Port   Tile pins
==== ======  ======  =====  ========  =====  ========
func slow    +0.221  0.172  2.367     0.236  0.361
func fast    +2.645  0.037  5.465     0.126  0.165
==== ======  ======  =====  ========  =====  ========

The worst setup paths now lie inside the tiles (the tile's own +0.221 ns),
and the top's own paths are above them. The skew across the tile pins is
at most 0.361 ns (``u_tile_2``'s inputs; run 19: 0.386 ns). The clock
insertion delays and the slack at the ports are in the integration notes.

Sign-off
--------

::

   SIGNOFF PASS htf_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record   (--record)
   SIGNOFF PASS htf_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults           (--release)
   SIGNOFF PASS serrana_htf: 30 passed; not applicable: frozen, rebuilt, faults, record               (--record)
   SIGNOFF PASS serrana_htf: 31 passed; not applicable: frozen, rebuilt, faults                       (--release)

The tile's ``--record`` run wrote the values its rows of
``runs/signoff.csv`` already had. The top's renewed its rows: setup
+0.243 ns, hold +0.054 ns, power 110.82 mW (release 1.1: 110.83), cell
area 589,330 um2 (1.1: 587,780), wire 3,013,939 um (1.1: 2,947,350, +2.3%).
IR drop 0.143% (VDD) and 0.228% (VSS), port skew 0.045 ns (``clk_core``,
47 registers) and 0.102 ns (``clk_link``, 1,044 registers), coverage 99.3%
of lines and 98.3% of branches, mutants 96.7% and 95%, DRC 0, 1,066
crossings all listed. The lock check passed in all four runs.

Own checks
----------

* hand-off read-back: pass; both bad-input cases caught;
* floorplan, pin, layer and scan targets: all passed at both levels;
* four-state reset simulation: all passed at both levels;
* scan shift on the ECO databases: tile 2 of 2 chains, top 16 of 16
  (chain 15 now has 1,082 flops);
* stricter antenna deck: tile 2 gates marked and top 6 at ratio 200, none
  above 220;
* flat timing: PASS (above).

Crosstalk bound
---------------

``make crosstalk`` on run 21's build (``runs/21/crosstalk_summary.txt``):
setup WNS at coupling factor 1 and 2 is +0.221 and -0.918 ns for the
tile, as in run 19, and +0.221 and -1.185 ns flat (run 19: -1.430 ns),
with 2,568 violating endpoints flat at factor 2. The worst flat path at
factor 2 is again in the peak merger
(``u_peak_merger.g_list[1].position[2]_reg`` to
``u_peak_merger.pair[0]_reg``), followed by the receivers' words into the
sequencer. The 0.15 ns margin does not cover the bound. The 372 switching
wires between the centre and the end tiles lose 0.255 ns on average and
keep at least +1.184 ns at factor 2.

Repeat from a fresh clone
-------------------------

Run 21 used the working checkout with a new, empty build folder, and its
top ECO ran three times on one finished database while the script
changed. So a fresh clone of commit d870038 (the flow of 0d95c32) ran
``make tile-gds`` and ``make handoff`` once through on eight CPUs (tile
15 min, top 34 min). Both levels' ECO databases, DEF, netlists, LEF,
Liberty and SDC came out equal to run 21's by SHA-256, with the same stage
figures. The SPEF files differ only in their date line and the GDS files
in their write times. Sign-off was not run again on that build.

Not run
-------

The typical corner of flat timing was not run, as before.

Layout of the top after the ECO: ``runs/21/serrana_htf_eco.png``.
