Tile back end 3: ECO on sign-off's parasitics
=============================================

The ECO stage (``make tile-eco tile-eco-gds``, ``flow/htf_tile/eco.tcl``)
reads the final database of run 2 with the SPEF files of its sign-off run,
repairs timing, and routes the touched nets again. Its first version ran
``repair_design`` and then ``repair_timing`` with full moves. Sign-off then
read -0.062 ns of setup and -0.027 ns of recovery, but the flow's own
timing after the ECO fell to -0.652 ns::

   0.82    7.31 ^ fanout5105/X (sg13g2_buf_1)
               -0.65   slack (VIOLATED)

``repair_design`` had counted the antenna diodes as loads and split two
nets of the scan enable with a new ``sg13g2_buf_1``, sized without wire
parasitics. Once routed it drives 0.16 pF with a 1.0 ns slew. Sign-off
holds the scan enable constant in both modes and counts a diode as
capacitance only, so it saw none of that, but the tile would have carried a
1 ns edge on its shift enable. The ECO now runs ``repair_timing`` alone.

With a setup margin of 0.05 ns the repair then stopped twice. Rebuffering
built its tree from global routes that a fresh session has only for some
nets::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_22819_/Y' and net '_17228_' at grid (241200, 176400): found route to 1 pins, expected 7

With rebuffering off, buffer removal crashed in the same tree builder
(signal 11 in ``Resizer::stitchTrees``). Placement estimates under the SPEF
stopped with ``EST-0104 inconsistent parasitics state``. Setup is now
repaired by sizing and pin swaps only (``-skip_buffering
-skip_buffer_removal``), and hold by buffers as before. The repair resized
38 cells, swapped pins on 8, added 12 hold buffers and touched 133 nets.
The stage took 10 minutes, and its routing left no marker after one
antenna round.

.. list-table::
   :header-rows: 1

   * - Sign-off, slow corner
     - Before the ECO
     - After the ECO
   * - setup slack
     - -0.221 ns, 55 endpoints
     - -0.085 ns, 6 endpoints
   * - setup TNS
     - -4.375 ns
     - -0.307 ns
   * - recovery slack
     - -0.109 ns, 19 endpoints
     - -0.025 ns, 8 endpoints
   * - hold slack (fast corner)
     - 0.015 ns
     - 0.052 ns
   * - cell area
     - 357,985 um2
     - 358,313 um2
   * - router markers
     - 0
     - 0

The flow's own figures after the ECO are ``eco: wns 0.006 tns 0.0 hold
0.048 ns`` on nominal extraction. Placement, antenna, grid, electrical,
clocks and routing pass on the ECO database as before. What is left::

   fail recovery/func/slow_1p08V_125C: -0.025145 ns (at least 0), rst_n to count[186]_reg/RESET_B; 8 of 2212 endpoints miss, by 0.1829 ns in all
   fail setup/func/slow_1p08V_125C: -0.085072 ns (at least 0), u_peaks.row_column[15]_reg/Q to u_peaks.mask[57]_reg/D; 6 of 4437 endpoints miss, by 0.3074 ns in all

The setup miss is now on the peak search (the row column compare into the
mask) and on the enable of the clock gate of histogram row 3, which
``rst_n`` reaches through a ``nand2_2`` loaded with 99 fF. That gate's
clock pin sits near the root of the tree, 1.2 ns ahead of the registers
that the port budget counts from. A second ECO round and the reset register at the tile edge were
not tried. The sign-off configuration for this run was a run-time copy of
the tile's with ``eco.odb`` and ``eco.gds`` as its files. DRC and LVS were
not run on ``eco.gds``.
