Integration notes
=================

Serrana-HTF is delivered as one hard block, ``serrana_htf``, which holds
six copies of the hard tile ``htf_tile`` and four SRAMs. This note lists
what the chip's top level must provide and what it receives.

Placement and pins
------------------

The block is a strip of 5,928 x 940 um, placed between the TDC channel
array (south) and the serializer (north). Every signal pin is a 0.2 x
0.8 um Metal4 pin on the block's edge, within x = 2,849 to 3,080 um of the
west edge. The hit-link pins, ``clk_link`` and ``rst_link_n`` are on the
south edge, and the candidate port, ``clk_core``, ``rst_core_n`` and the
test pins on the north edge, so the links from the TDC array and the port
to the serializer stay short.

The block owns Metal1 to Metal5 over its whole area, and the chip must
route nothing of its own there. TopMetal1 is the block's too, apart from
the 20 channels given under Power, which are kept for the chip's supply
straps. On TopMetal2 the block has only its supply straps, and the chip
may run its own wires over the block between them. The LEF gives exactly
these obstructions.

Power
-----

The block runs from one supply pair, ``VDD`` at 1.2 V and ``VSS``. Its
supply pins are the TopMetal2 straps of its grid, 4.0 um wide and 60 um
apart for each net, which run the full length of the strip. Measured from
the block's south edge, the 16 ``VSS`` straps lie at y = 31.34 + 60 k um and
the 15 ``VDD`` straps at y = 61.34 + 60 k um (k from 0).

The chip's grid must land on every one of these straps every 302.4 um
along the strip, with a ``VDD`` and a ``VSS`` strap of its own crossing the
block side by side on TopMetal1 and joined to the block's straps through
TopVia2. The pitch is four times the 75.6 um TopMetal1 pitch of the kit's
grid, which the chip is expected to run through the TDC channel array to
the south and the serializer to the north. The strip cannot be fed from
its two ends alone: at the block's 0.11 W its straps would then drop
about 14 mV (1.2%) in the middle.

The pairs cross in the channels of the table, where the block leaves
TopMetal1 open for the full height. With straps 2.2 um wide and 2.0 um
apart, the centres below keep at least 3.88 um from the block's own
straps in every channel, which is more than the 3.28 um (twice the kit's
spacing) that pdngen keeps from an obstruction. The chip may place its
pair elsewhere in a channel, but a pair laid by pdngen closer than that
to a channel's edge loses the strap there.

.. list-table:: Channels for the chip's straps, x from the block's west edge (um)
   :header-rows: 1

   * - Channel
     - Open on TopMetal1
     - ``VDD`` strap centre
     - ``VSS`` strap centre
   * - 1
     - 137.86 to 173.46
     - 145.8
     - 150.0
   * - 2
     - 440.26 to 475.86
     - 448.2
     - 452.4
   * - 3
     - 724.18 to 759.78
     - 750.6
     - 754.8
   * - 4
     - 1026.58 to 1062.18
     - 1053.0
     - 1057.2
   * - 5
     - 1348.30 to 1383.90
     - 1355.4
     - 1359.6
   * - 6
     - 1650.70 to 1686.30
     - 1657.8
     - 1662.0
   * - 7
     - 1953.10 to 1988.18
     - 1960.2
     - 1964.4
   * - 8
     - 2254.98 to 2290.58
     - 2262.6
     - 2266.8
   * - 9
     - 2557.38 to 2592.98
     - 2565.0
     - 2569.2
   * - 10
     - 2859.78 to 2895.38
     - 2867.4
     - 2871.6
   * - 11
     - 3162.18 to 3197.78
     - 3169.8
     - 3174.0
   * - 12
     - 3464.58 to 3500.18
     - 3472.2
     - 3476.4
   * - 13
     - 3766.98 to 3802.58
     - 3774.6
     - 3778.8
   * - 14
     - 4052.70 to 4088.30
     - 4077.0
     - 4081.2
   * - 15
     - 4355.10 to 4390.70
     - 4379.4
     - 4383.6
   * - 16
     - 4676.82 to 4712.42
     - 4681.8
     - 4686.0
   * - 17
     - 4979.22 to 5014.82
     - 4984.2
     - 4988.4
   * - 18
     - 5243.82 to 5298.74
     - 5286.6
     - 5290.8
   * - 19
     - 5565.54 to 5601.14
     - 5589.0
     - 5593.2
   * - 20
     - 5867.94 to 5903.54
     - 5891.4
     - 5895.6

Inside the block, each tile is fed only through the TopVia2 cuts where the
top's TopMetal2 straps cross the tile's TopMetal1 straps, 120 cuts on
``VDD`` and 144 on ``VSS`` in every copy. The sign-off IR check feeds the
top at the chip's landings (the strap centres above, on every TopMetal2
strap) and the tile at its cuts. It allows 1% of the supply at each
level, so the drop from a landing to any cell stays within 2%. The drop in
the chip's own grid up to the landings is the chip's to budget.

Clocks and time base
--------------------

``clk_core`` must be the word clock of the 2.133 Gb/s serializer
(133.33 MHz), and the TDC's 1.875 ns tick must come from the same reference,
four ticks per core cycle. The block cannot follow a frequency offset
between the two: a slice is exactly 16 core cycles. ``clk_link`` is
asynchronous to ``clk_core``. It may run at any rate up to 80 MHz and may
stop between words while both resets are high.

Each clock has its own tree inside the block, from its pin to every
register, the tiles' included. The chip balances its own tree against the
insertion delays below, which are the clock arrivals at the registers'
clock pins with the pin driven by a ``sg13g2_buf_4``, in the functional
mode of release 1.2 (run 21, commit 0d95c32). The range and mean
over every register come from flat timing with each tile through its own
netlist (``make flat-timing``). The last column is the mean over the port
registers, the block's own registers on paths from and to its ports (47 on
``clk_core``, 1,044 on ``clk_link``), as sign-off measures it.

.. list-table:: Clock insertion delay (ns), release 1.2 (run 21)
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Minimum
     - Mean
     - Maximum
     - Mean at the port registers
   * - ``clk_core``
     - slow
     - 16,631
     - 1.857
     - 2.223
     - 2.465
     - 2.284
   * - ``clk_core``
     - fast
     - 16,631
     - 0.784
     - 0.962
     - 1.090
     - 0.982
   * - ``clk_link``
     - slow
     - 1,082
     - 0.993
     - 1.095
     - 1.146
     - 1.095
   * - ``clk_link``
     - fast
     - 1,082
     - 0.429
     - 0.464
     - 0.488
     - 0.471

Release 1.1 had ``clk_core`` at 1.992 to 2.578 ns (mean 2.322, 2.354 at
the port registers) and ``clk_link`` at 1.009 to 1.158 ns at the slow
corner, and release 1.0 had ``clk_core`` at 1.837 to 2.377 ns (mean 2.142,
2.094 at the port registers).

After reset the block's period counter starts at 0. The chip's control
logic must align it with the TDC's slice count by a ``TIME_LOAD`` write on
any link before hits are sent. Period ``T`` is aligned when it begins with
the TDC's slice ``T``. A ``TIME_LOAD`` judged in slots 5 to 10 of a period
gives the next period its number. Until then hits are judged against a
period number that has nothing to do with their timestamps.

Resets
------

Both resets are asynchronous and active low, and both must be asserted
together at power-up for at least 100 ns with both clocks running. Either
may be asserted alone later, with the effects given in the interface
specification.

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
registers (the last column of the insertion delay table), not from the
clock pin. The hand-off SDC writes each port delay with a
``-reference_pin`` on the clock pin of one register near the mean arrival
of its clock (``u_peak_merger.g_word[3].held[2]_reg/CLK`` for
``clk_core`` and ``g_link[2].u_link_rx.g_word[7].held[3]_reg/CLK`` for
``clk_link``). Every input is assumed to be driven by a ``sg13g2_buf_4``
and every output to see 10 fF.

Within these budgets the block leaves the following slack at its ports,
the worst path from the inputs and to the outputs of each clock, timed on
the top's hand-off views of release 1.2 (run 21) in the functional mode
with ``scan_en`` and ``test_mode`` at 0 (``runs/port_slack.tcl``): setup
at the slow corner, hold at the fast corner, both with the SDC's
uncertainty.

.. list-table:: Slack at the ports (ns), release 1.2 (run 21)
   :header-rows: 1

   * - Clock
     - Check
     - From the inputs
     - To the outputs
   * - ``clk_core``
     - setup
     - +0.306
     - +2.500
   * - ``clk_core``
     - hold
     - +0.148
     - +0.161
   * - ``clk_link``
     - setup
     - +3.724
     - +5.926
   * - ``clk_link``
     - hold
     - +0.080
     - +0.169

A chip that uses less than the budget outside the block gains the
difference here; one that uses more must stay within these figures.

Test
----

The block has 16 scan chains with ports ``scan_in[15:0]`` and
``scan_out[15:0]``, shift enable ``scan_en`` and ``test_mode``, for shift at
up to 25 MHz. ``scan_en`` and ``test_mode`` must be 0 in functional
operation. The SRAMs' built-in self-test pins are tied off inside the
block.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Registers
     - Where
   * - 0 to 11
     - ``clk_core``
     - 1,107 (even) and 1,106 (odd)
     - two in each tile, chains 2n and 2n + 1 in ``u_tile_n``
   * - 12, 13, 14
     - ``clk_core``
     - 1,117, 1,117 and 1,115
     - the block's own core logic
   * - 15
     - ``clk_link``
     - 1,082
     - every ``clk_link`` register

Antennas
--------

Each input pin has an antenna diode (``sg13g2_antennanp``) beside it
inside the block, and each output is driven by a cell inside the block.
The LEF gives every signal pin the gate area (``ANTENNAGATEAREA``) and
diffusion area (``ANTENNADIFFAREA``) that hang on it inside the block, so
the chip's router can check its own wires to the pins. The pins carry no
partial metal area (``ANTENNAPARTIALMETALAREA``), so the router counts only
the chip's own wire on each of these nets.

Views
-----

Release 1.2 is commit 0d95c32. Its views were built by ``make tile-gds``
and ``make handoff`` in a checkout with an empty build folder (run 21), and
both levels passed ``signoff run --release`` on them; their hashes are in
each level's ``SHA256SUMS``. Releases 1.1 (commit 8f77055) and 1.0
(commit bb5176d) are rebuilt by ``make signoff`` in a clean checkout of
their commits. Each view comes from the finished layout of each level. The
Liberty views were written one corner a session, and the SDC of each mode
holds plain values: clocks, port delays, drivers, loads, derates, case
analysis and exceptions, with no file sourced.

.. list-table::
   :header-rows: 1

   * - File (``serrana_htf`` and ``htf_tile`` alike)
     - Content
     - Corner or mode
   * - ``B.gds``
     - layout, with the tiles and SRAMs in place
     -
   * - ``B.lef``
     - abstract with antenna figures on the pins
     -
   * - ``B.v``
     - netlist after the ECO
     -
   * - ``B_slow.lib``, ``B_typical.lib``, ``B_fast.lib``
     - timing view
     - slow (1.08 V, 125 C), typical (1.2 V, 25 C), fast (1.32 V, -40 C)
   * - ``B_slow.spef``, ``B_typical.spef``, ``B_fast.spef``
     - parasitics, the kit's extraction rules with capacitance times 1.12,
       1.0 and 0.88
     - slow, typical, fast
   * - ``B_func.sdc``, ``B_shift.sdc``
     - constraints
     - functional, scan shift
   * - ``SHA256SUMS``
     - hashes of the files above
     -

.. list-table:: First 16 hex digits of the SHA-256 of release 1.2's views (run 21; full hashes in ``SHA256SUMS``)
   :header-rows: 1

   * - File
     - ``serrana_htf``
     - ``htf_tile``
   * - ``B.gds``
     - ``e0eef57674c42bcc``
     - ``c2aba03f0d82de2b``
   * - ``B.lef``
     - ``88a20ba3b352e993``
     - ``de18538defcb81c2``
   * - ``B.v``
     - ``b82668c7d8492527``
     - ``d27b4cef85acb533``
   * - ``B_slow.lib``
     - ``e3475cc3a1d64490``
     - ``ee8f2f847b73843f``
   * - ``B_fast.lib``
     - ``bca4e0d1e3bd1f5b``
     - ``b099451c7d67ea29``
   * - ``B_func.sdc``
     - ``20dc1e9839787427``
     - ``b8dc864cba31255b``

The GDS and the SPEF carry their write time, so a rebuild gives other
hashes for them. The tile is unchanged since release 1.1: its netlist, LEF,
Liberty and SDC views are equal to release 1.1's.

The top's netlist instantiates ``htf_tile`` and the SRAM
``RM_IHPSG13_2P_256x32_c2_bm_bist``, whose views are the tile's files and
the kit's. ``make handoff`` gathers the files in ``build/handoff``, and
``checks/handoff/run.sh`` reads them back as the chip would.
