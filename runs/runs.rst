Runs
====

Each run that decided something has a record beside this table. Times are
at the slow corner with the functional SDC and ideal clocks. Hold is at the
fast corner, before any hold repair. Overflow is the global router's total
on the placed block. Runs 04, 06, 07, 08, 10, 11 and 12 are routed runs, timed
by sign-off with extracted parasitics and built clock trees after hold
repair. Their DRC counts are zero, zero, 22 (Metal3 spacing beside the
tiles' pins), zero, zero, zero and zero (runs 11 and 12). Run 12 rebuilt run 11's layout
from a clean checkout, and its figures are the top's. Runs 13 to 21 give
the setup after the ECO, or routed where no ECO ran; runs 14 and 17 to 21
are timed by sign-off, run 15 by the flow.

.. list-table::
   :header-rows: 1

   * - Run
     - Block
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - Cell area (um2)
   * - `01 <01_tile_first_placement.rst>`_
     - htf_tile
     - detailed placement
     - -0.242
     - -12.8
     - 0.088
     - not run
     - 531,527
   * - `02 <02_tile_placement.rst>`_
     - htf_tile
     - detailed placement
     - -0.057
     - -1.2
     - 0.088
     - 0
     - 335,856
   * - `03 <03_top_placement.rst>`_
     - serrana_htf
     - detailed placement
     - -0.075
     - -0.1
     - -0.614
     - 70,130
     - 484,900

   * - `04 <04_tile_signoff.rst>`_
     - htf_tile
     - routed, GDS, full sign-off
     - -0.221
     - -4.4
     - 0.015
     - 0
     - 357,985
   * - `05 <05_top_global_route.rst>`_
     - serrana_htf
     - global route of the placed top, abstract variants
     - 
     - 
     - 
     - 87,398 to 1
     - 
   * - `06 <06_tile_signoff.rst>`_
     - htf_tile
     - ECO, GDS, full sign-off (SIGNOFF PASS)
     - +0.026
     - 0.0
     - 0.051
     - 0
     - 357,974
   * - `07 <07_top_signoff.rst>`_
     - serrana_htf
     - ECO, GDS, full sign-off (7 checks fail)
     - +0.0005
     - 0.0
     - -0.004
     - 0
     - 550,300
   * - `08 <08_top_signoff.rst>`_
     - serrana_htf
     - ECO, GDS, full sign-off
     - -0.040
     - -0.04
     - pass
     - 0
     - 553,790
   * - `09 <09_top_route_ndr.rst>`_
     - serrana_htf
     - detailed route, stopped (12 Metal5 shorts)
     - +0.083 (global route)
     - 0.0
     - -0.010
     - 0
     - 
   * - `10 <10_top_signoff.rst>`_
     - serrana_htf
     - ECO, GDS, full sign-off
     - +0.032
     - 0.0
     - +0.054
     - 0
     - 582,440
   * - `11 <11_top_antenna.rst>`_
     - serrana_htf
     - ECO, GDS, full sign-off
     - +0.067
     - 0.0
     - +0.050
     - 0
     - 584,044
   * - `12 <12_release.rst>`_
     - both
     - release 1.0, clean checkout to hand-off, full and release sign-off
     - +0.067
     - 0.0
     - +0.050
     - 0
     - 584,044
   * - `13 <13_wire_fit.rst>`_
     - both
     - release 1.0's flow again, routed, for the fit of the wire estimates
     - -0.161 (tile, routed)
     - -1.5
     - +0.042
     - 0
     -
   * - `14 <14_tile_estimates.rst>`_
     - htf_tile
     - ECO, sign-off timing only
     - +0.243
     - 0.0
     - +0.051
     - 0
     -
   * - `15 <15_top_estimates.rst>`_
     - serrana_htf
     - ECO
     - +0.029 (flow)
     - 0.0
     - +0.044
     - 0
     -
   * - `17 <17_release_candidate.rst>`_
     - both
     - release 1.1 candidate, clean checkout to full sign-off
     - +0.221 (tile)
     - 0.0
     - +0.052
     - 0
     - 363,528 (tile)
   * - `18 <18_release.rst>`_
     - both
     - release 1.1 candidate, clean checkout to sign-off: SIGNOFF PASS at both levels with --release; flat timing fails its tile-pin skew (0.525 ns)
     - +0.221 (tile), +0.206 (top)
     - 0.0
     - +0.052 (tile), +0.051 (top)
     - 0
     - 363,528 (tile), 587,704 (top)
   * - `19 <19_release.rst>`_
     - both
     - release 1.1: clean checkout of 8f77055 to sign-off, SIGNOFF PASS at both levels with --release, every own check passing
     - +0.221 (tile), +0.199 (top)
     - 0.0
     - +0.052 (tile), +0.052 (top)
     - 0
     - 363,528 (tile), 587,780 (top)
   * - `20 <20_top_route.rst>`_
     - serrana_htf
     - run 19's build from the route stage with Metal5 spread over the inner tiles (commit e2c4e49): detailed route with no marker, SIGNOFF PASS with --release
     - +0.217
     - 0.0
     - +0.052
     - 0
     - 587,770
   * - `21 <21_release.rst>`_
     - both
     - release 1.2: the link receiver mended (commit 62944f7), built to sign-off from an empty build folder, ECO sizing drivers near their capacitance limit (0d95c32), SIGNOFF PASS at both levels with --release, every own check passing
     - +0.221 (tile), +0.243 (top)
     - 0.0
     - +0.052 (tile), +0.054 (top)
     - 0
     - 363,528 (tile), 589,330 (top)

The back-end stages of the tile have their own records: clock tree
(`tile-backend-1 <tile-backend-1.rst>`_), routing and GDS
(`tile-backend-2 <tile-backend-2.rst>`_) and the ECO
(`tile-backend-3 <tile-backend-3.rst>`_), which brought the sign-off slack
of the routed tile from -0.221 to -0.085 ns (setup) and from -0.108 to
-0.025 ns (recovery). The sign-off configuration still reads the database
before the ECO.

The placed tile of run 02 (``make tile-image``):

.. image:: htf_tile_placed.png
