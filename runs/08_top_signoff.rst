Top, second full sign-off
=========================

This run carries the fixes that run 07 called for: a Metal3 blockage over
each tile from the end of its pins inward, the tile's own Metal3 shapes in
the pin strip blocked one by one (86 a tile), a split of any clock buffer
above eight loads (one, the root of ``clk_link``), 20% slew and
capacitance margins in the top's repair, the link receivers' crossings
listed, and the sign-off configuration naming the abstract that the top
is built on.

The flow's own figures (slow corner setup, fast corner hold):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold (ns)
   * - detailed placement
     - +0.062
     - -0.611 (before the tree)
   * - clock tree and repair
     - +0.042
     - +0.051
   * - global route
     - -0.557
     - -0.209
   * - routed and extracted
     - -0.970
     - -0.057
   * - ECO (369 nets touched, no router marker)
     - -0.040
     - +0.037

The routed setup fell from -0.302 to -0.970 ns, on the hit router's swap
register into the far tiles' phi registers, whose wires now reach the pins
only along Metal3 from the channel. The ECO recovered all but 40 ps.

Sign-off (``signoff run signoff/serrana_htf.toml``) against run 07:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 07
     - Run 08
   * - setup, slow corner
     - +0.0005 ns
     - -0.040 ns, 1 endpoint (swap register to ``tile_hit_phi[93]``)
   * - hold, fast corner
     - -0.004 ns
     - pass
   * - electrical
     - capacitance, slew and fanout misses
     - one slew miss (2.58 ns of 2.507 at ``place11564/A``)
   * - LVS at the tile edges
     - one touching wire
     - pass
   * - crossings, macros
     - fail
     - pass
   * - gate-level simulation
     - pass
     - 1 of 20 runs fails (below)

The failing gate-level run is ``test=core_reset,seed=7``. The tile's own
assertion fired in ``u_tile_3``: the top sent an input in the cycle in
which the tile's reset register still held it in reset. The RTL bench
passes the same run, and run 07's netlist passed all 20 runs. The cause is
not found. A race between the top's reset register and the tile's, whose
clocks now arrive through different numbers of buffers, is suspected but
not shown.

Own checks on this layout:

* Flat timing (``make flat-timing``): setup -0.040 ns (the same endpoint),
  hold +0.015 ns, port skew within the bar, and launch to capture clock
  skew across tile pins up to 0.838 ns against the check's 0.5 ns. The
  timing itself includes that skew.
* Scan shift on the ECO database (``STAGE=eco checks/scan/run.sh
  serrana_htf``): the tiles' chains and chain 15 pass, and the top's three
  ``clk_core`` chains (12 to 14) lose about 600 bits each. On the placed
  database without a clock tree all chains pass. The kit's cell models in
  Icarus are known to lose bits behind a clock tree until Q has a delay,
  which the check does not add yet, so this is a fault of the check as
  much as a possible hold problem, and it is open.
* Floorplan targets (``checks/targets.sh serrana_htf``): all pass except
  451 top cells, mostly repair buffers, in the 20 um strips between the
  outer tiles and the centre. The floorplan cuts rows only half a channel
  beside each tile, so those strips still have rows there.

A repeat with ``--record`` wrote the top's figures to ``runs/signoff.csv``
and ended::

   SIGNOFF FAIL serrana_htf (not signed off): 27 passed; failed: record; open: gatesim, slack, electrical

The one failure is the pending row for the record itself, which no longer
matched and was removed.
