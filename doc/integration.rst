Integration notes
=================

Serrana-HTF is delivered as one hard block, ``serrana_htf``, which holds
six copies of the hard tile ``htf_tile`` and four SRAMs. This note lists
what the chip's top level must provide and what it receives.

Placement
---------

The block is a strip of about 6:1, placed between the TDC channel array
(south) and the serializer (north). The hit-link pins are on the south edge
and the candidate pins on the north edge, both within the centre third of
the block's width, so the links from the TDC array and the port to the
serializer stay short. ``clk_core`` enters at the north centre and
``clk_link`` at the south centre.

Signals route inside the block on Metal1 to Metal5. The chip may route over
the block on TopMetal1 and TopMetal2 only where the block's grid leaves
room. The block's supplies (``VDD``, ``VSS``) are pins on TopMetal2.

Power
-----

The block runs from one supply pair, ``VDD`` at 1.2 V and ``VSS``. Its
supply pins are the TopMetal2 straps of its grid, 4.0 um wide and 60 um
apart for each net, which run the full length of the strip. Measured from
the block's south edge, the 16 ``VSS`` straps lie at y = 31.34 + 60 k um and
the 15 ``VDD`` straps at y = 61.34 + 60 k um (k from 0).

The chip's grid must land on every one of these straps at least every
302.4 um along the strip, with a ``VDD`` and a ``VSS`` strap of its own
crossing the block side by side (TopMetal1 through TopVia2, in the room
between the block's own TopMetal1 straps). This pitch is four times the
75.6 um TopMetal1 pitch of the kit's grid, which the chip is expected to
run through the TDC channel array to the south and the serializer to the
north. One strap pair in four crosses the block, and the other tracks stay
free for the chip's wires over it. The strip cannot be fed from its two
ends alone, because at the block's estimated 0.11 W its straps would then
drop about 14 mV (1.2%) in the middle.

Inside the block, each tile is fed only through the TopVia2 cuts where the
top's TopMetal2 straps cross the tile's TopMetal1 straps, 120 cuts on
``VDD`` and 144 on ``VSS`` in every copy. The sign-off IR check feeds each
level at these points, the top at the chip's landings every 302.4 um and
the tile at its cuts. It allows 1% of the supply at each level, so the
drop from a landing to any cell stays within 2%. The drop in the chip's own
grid up to the landings is the chip's to budget.

Clocks and time base
--------------------

``clk_core`` must be the word clock of the 2.133 Gb/s serializer
(133.33 MHz), and the TDC's 1.875 ns tick must come from the same reference,
four ticks per core cycle. The block cannot follow a frequency offset
between the two: a slice is exactly 16 core cycles. ``clk_link`` is
asynchronous to ``clk_core`` and may run at up to 80 MHz.

After reset the block's period counter starts at 0. The chip's control
logic must align it with the TDC's slice count by a ``TIME_LOAD`` write on
any link before hits are sent; until then hits are judged against a period
number that has nothing to do with their timestamps.

Resets
------

Both resets are asynchronous and active low, and both must be asserted
together at power-up for at least 100 ns with both clocks running. Either
may be asserted alone later, with the effects given in the interface
specification.

Test
----

The block has 16 scan chains with ports ``scan_in[15:0]`` and
``scan_out[15:0]``, shift enable ``scan_en`` and ``test_mode``, for shift at
up to 25 MHz. Chain 15 shifts on ``clk_link`` and the others on
``clk_core``. ``scan_en`` and ``test_mode`` must be 0 in functional
operation. The SRAMs' built-in self-test pins are tied off inside the
block.

Timing budgets at the ports
---------------------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block
   * - ``linkN_data``, ``linkN_valid``
     - ``clk_link``
     - 5.5 ns of 12.5 ns before the edge
   * - ``linkN_ready``
     - ``clk_link``
     - 5.5 ns of 12.5 ns after the block's clock-to-output
   * - ``cand_ready``
     - ``clk_core``
     - 3.4 ns of 7.5 ns
   * - ``cand_data``, ``cand_valid``
     - ``clk_core``
     - 3.0 ns of 7.5 ns

The budgets count from the mean clock arrival at the block's port
registers. Every input is assumed to be driven by a ``sg13g2_buf_4`` and
every output to see 10 fF.

Views
-----

The hand-off views of both levels are GDS, LEF, Liberty at the slow,
typical and fast corners (each written in a session of its own), the
netlist, SPEF and the SDC of each mode. The README gives which of them the
flow builds so far.
