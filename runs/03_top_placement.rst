Top, first placement
====================

The top synthesizes to 18,767 cells and 4,443 flops (369,700 um2,
434,300 um2 with scan flops) around six tiles and four SRAMs. The centre
from 46% is 1936.32 um wide, so the die is 5925.12 x 940 um (6.3:1)
against the plan's 5,790 um. Tiles sit in one row with 20.16 um channels,
the west ones mirrored, and the SRAMs in two rows with a 250 um gap at the
centre. The top was placed on the abstract and slow and fast timing models
of the placed tile from run 02.

Three problems came up on the way and were fixed before this run.

* The first try timed ``test_mode`` because the flow freed it with the
  scan enable. It then drove the reset bypass into every flop, 2.4 ns
  late. We free only ``scan_en`` now, since no mode switches a reset
  through the bypass.
* The freed scan enable, with its input delay on ``clk_core``, reached the
  link FIFO's flops and clock gates as a 2.5 ns crossing (-2.83 ns). The
  flow now bounds it by one core period from the port instead.
* The core grid laid TopMetal1 straps over the tiles, between their own
  straps. The grid script removes them and their TopVia2 cuts, and
  ``check_power_grid`` passes on VDD and VSS.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
   * - first try, ``test_mode`` free
     - -2.828
     - -3081.8
     - -0.604
   * - global placement, scan stitched
     - -38.812
     - -154272.9
     - -0.615
   * - repair
     - -0.164
     - -0.4
     - -0.615
   * - detailed placement
     - -0.146
     - -3.0
     - -0.626

The remaining setup misses are the scan enable into the tiles' models
(``u_tile_0/scan_en``, -0.15 ns), a bound that exists only in the flow.
The worst register path is in the hit router's slope and target stage, at
+0.21 ns::

   Startpoint: u_hit_router.slope_high[25]_reg
   Endpoint: u_hit_router.target_highest[27]_reg
     3    0.01    0.12    0.35    0.35 ^ u_hit_router.slope_high[25]_reg/Q (sg13g2_sdfrbpq_1)
     4    0.02    0.49    0.54    3.28 ^ _16336_/Y (sg13g2_nor4_1)
     2    0.01    0.26    0.37    6.48 v _18518_/Y (sg13g2_nand4_1)
     1    0.00    0.11    0.23    6.71 v _26012_/Y (sg13g2_xnor2_1)
                                  0.21   slack (MET)

Hold is not repaired before the clock tree. Its worst is the SRAMs' data
inputs (``u_sram_1.u_macro/A_DIN[0]``, -0.25 ns at the fast corner).

The global route does not fit. It ends with 70,196 overflow, 68,700 of it
on Metal3, and every overflowed cell lies over a tile, none in the
centre::

   Metal3          348514        211867           60.79%             3 /  1 / 68700
   Metal5          345082         72179           20.92%             2 /  0 / 1423

Metal3 is covered over the tiles, and Metal5 above them is only 21% used,
so the nets to the far tiles are kept on the pins' layer instead of being
lifted to Metal5. Moving the tile's via pads from obstructions into its
supply pins, so that the router takes them one by one, did not change the
figure. This is open and is the first thing to settle before routing the
top.

Not checked: the clock tree, hold repair, routing, and all sign-off checks.
The tile models have ideal clocks, so the top's figures at the tile pins
are estimates.
