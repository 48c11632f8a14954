Runs
====

Each run that decided something has a record beside this table. Times are
at the slow corner with the functional SDC and ideal clocks. Hold is at the
fast corner, before any hold repair. Overflow is the global router's total
on the placed block. Run 04 is the first routed run, timed by sign-off with extracted
parasitics and a built clock tree after hold repair; its DRC count is zero.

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

The placed tile of run 02 (``make tile-image``):

.. image:: htf_tile_placed.png
