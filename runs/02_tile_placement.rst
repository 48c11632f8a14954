Tile, placement at 7.5 ns
=========================

With the current RTL the tile synthesizes to 21,965 cells and 2,212
flops (292,100 um2, 324,300 um2 once the flops are scan flops). The outline
from 58% is 641.28 x 920 um, which matches the plan's 650 x 920 um. This
run is ``make tile-place tile-congestion``, with the scan enable freed and
timed as in the flow (run 01).

Placement closes at the slow corner with ideal clocks, scan flops, clock
gates, derating and uncertainty in. The worst endpoint in the flow's report
is the scan enable, whose bound exists only in the flow. The worst path
that sign-off will see is in the peak search, from a row winner through
the best-of-eight key comparison and the clearing of the picked cell's mask
bit. It takes 29 cells and the whole cycle::

   Startpoint: u_peaks.row_column[1]_reg
   Endpoint: u_peaks.mask[57]_reg
       4    0.03    0.23    0.45    0.45 ^ u_peaks.row_column[1]_reg/Q (sg13g2_sdfrbpq_1)
       7    0.09    0.10    0.23    3.56 ^ place3504/X (sg13g2_buf_8)
       1    0.02    0.15    0.37    3.93 v _35095_/X (sg13g2_mux2_1)
       8    0.08    0.13    0.30    6.26 v place3443/X (sg13g2_buf_4)
       1    0.01    0.15    0.13    6.96 v _36038_/Y (sg13g2_a22oi_1)
                                  -0.06   slack (VIOLATED)

Clock skew and routed wires will take more than the 0.06 ns that is left,
so this path is the one to split in the RTL: registering the picked row
and column before the mask is cleared moves about half of it into the
following cycle of the two-cycle take.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
   * - floorplan, unrepaired
     - -18.128
     - -40251.7
     - 0.001
   * - global placement, scan stitched
     - -19.630
     - -37000.7
     - 0.050
   * - repair
     - 0.001
     - 0.0
     - 0.089
   * - detailed placement
     - -0.057
     - -1.2
     - 0.088
   * - worst path without the scan enable
     - -0.06
     -
     -

The global route of the placed tile (``congestion.rpt``) has no overflow,
with Metal2 at 60% and Metal3 at 41% of their capacity after a 30%
adjustment. Area is 335,856 um2 of cells in 590,000 um2 of die (60% of the core). The
two scan chains hold 1,106 flops each.

The abstract keeps 84% of the tile's height open on Metal5 for the top.
``signoff run signoff/htf_tile.toml --early build/htf_tile/placed.odb``
passes lock, sdc (20 items), constrained (19) and exceptions (3) in both
modes.

Not checked here: the clock tree, hold repair, routing and every sign-off
check. The timing models are written from the placed tile with ideal
clocks, so the top sees no insertion delay yet.
