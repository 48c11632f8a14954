Top, antenna cells at the inner tiles' inputs
=============================================

Run 10 passed sign-off, but the stricter antenna deck (``checks/antenna/run.sh``)
marked four gates of one mux inside ``u_tile_2`` at a ratio of 225. The top's
``test_mode`` net reached the tile pin along 436 um of Metal3, and the tile's
own diode on that pin joins the net only through Metal4, so the deck counts
the Metal3 wire against the gate alone. Run 11 places an antenna cell beside
every input pin of ``u_tile_2`` and ``u_tile_3`` on the top's side, before
global routing (``tile_input_diodes`` in the top's setup). Only
``u_tile_2`` was marked, and ``u_tile_3`` faces it across the centre, so it
gets the same cells. Nothing else changed.

It was built with ``make top-gds handoff`` from commit b115ae8. The tile's
route stage ran again, because the routing script changed, and wrote the
same database as before (equal SHA-256), so the tile's sign-off of run 06
stands. The top's stages up to the clock tree gave the same figures as
run 10.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold (ns)
   * - clock tree and repair
     - -0.146
     - +0.035
   * - global route, before repair
     - -0.595
     - -0.035
   * - global route, after repair (65 resized, 46 buffers)
     - +0.061
     - -0.035
   * - routed and extracted
     - -0.683
     - -0.084
   * - ECO (152 nets touched, no router marker)
     - +0.067
     - +0.047

The routing stage placed 958 antenna cells, against 696 in run 10. The log
line counts the 262 new cells at the tile pins with those at the gates that
tiles drive (``803 at gates driven by tiles``). Global routing had no
overflow, and detailed routing ended with no marker after one round of
antenna repair (13 diodes).

Sign-off (``signoff run signoff/serrana_htf.toml --record``)::

   SIGNOFF PASS serrana_htf: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Run 10
     - Run 11
   * - setup, slow corner
     - +0.032 ns
     - +0.067 ns
   * - hold, fast corner
     - +0.054 ns
     - +0.050 ns
   * - power, workload
     - 109.05 mW
     - 109.08 mW
   * - cell area
     - 582,440 um2
     - 584,044 um2
   * - wire length
     - 2,935,620 um
     - 2,939,680 um
   * - stricter antenna deck (own check)
     - 4 gates at 225
     - no gate marked

Own checks on this layout: the stricter antenna deck reads
``31 rules read, 0 gates marked, 0 above a ratio of 220``, and the flat
timing, scan shift, floorplan target and four-state checks pass as listed
in the README. ``signoff/pending`` is empty.

The same commit was also built by ``make signoff`` in a fresh clone with an
empty build folder. Every stage of both levels was rebuilt, the tile's ECO
database came out equal to this build's, and the top's stage figures
matched run 11 line for line. Both sign-off runs there ended in SIGNOFF
PASS (the lock check is not applicable outside the project's own
checkout).

The routed top of run 11 (``make build/serrana_htf/eco.png``):

.. image:: serrana_htf_routed.png
