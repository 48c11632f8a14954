Serrana-HTF interface specification
===================================

Serrana-HTF takes the drift-chamber hits of one 30-degree sector on four
hit links and sends one packet of track candidates per 120 ns slice to the
serializer. This document gives what is seen at the ports and in the
configuration registers, fully enough to build a testbench and the
reference model from it. ``C`` stands for ``TILE_COLUMNS`` (``htf_pkg``),
the number of own phi columns of one tile. All counts below are exact
unless a range is given.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Description
   * - ``clk_core``
     - in
     -
     - 133.33 MHz core clock (7.5 ns), the serializer's word clock
   * - ``clk_link``
     - in
     -
     - 80 MHz hit-link clock (12.5 ns), asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - async
     - core reset, active low
   * - ``rst_link_n``
     - in
     - async
     - link reset, active low
   * - ``linkN_data[31:0]`` (N = 0..3)
     - in
     - clk_link
     - hit or configuration word
   * - ``linkN_valid``
     - in
     - clk_link
     - word on ``linkN_data`` is valid
   * - ``linkN_ready``
     - out
     - clk_link
     - registered; a word is transferred on a ``clk_link`` edge with valid and ready high
   * - ``cand_data[31:0]``
     - out
     - clk_core
     - packet word, registered
   * - ``cand_valid``
     - out
     - clk_core
     - registered; a word is transferred on a ``clk_core`` edge with valid and ready high
   * - ``cand_ready``
     - in
     - clk_core
     - serializer accepts a word
   * - ``scan_en``
     - in
     - both
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - static
     - 1 during scan test, 0 in functional mode
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in/out
     - both
     - scan chains, see `Test`_

``linkN_data`` is held while ``linkN_valid`` is high and ``linkN_ready`` is
low, and ``cand_data`` is held by the block in the same way. Neither side
may make valid depend on ready.

Link words
----------

A word with bit 31 clear is a hit.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31
     - 0
     - hit
   * - 30:26
     - layer
     - drift-chamber layer, 0 to 31
   * - 25:15
     - phi
     - wire phi in column units with three fraction bits (global column = phi / 8)
   * - 14:6
     - slice
     - slice number, 120 ns (64 ticks) each, modulo 512
   * - 5:0
     - tick
     - 1.875 ns tick within the slice, not used by the finder

A word with bit 31 set is a configuration write of ``data[23:0]`` to the
register at ``address = word[30:24]``.

Configuration registers
-----------------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits used
     - Reset
     - Effect at the next period boundary
   * - 0x00 to 0x1F
     - ``RADIUS[layer]``
     - 7:0
     - 0
     - geometry change (counters cleared, four expiries suppressed)
   * - 0x20
     - ``STEP``
     - 7:0
     - 0
     - geometry change
   * - 0x28 to 0x2F
     - ``THRESHOLD[row]``
     - 4:0
     - 4
     - a write judged in period ``T`` applies to the histogram of period ``T + 1``
   * - 0x30
     - ``DELAY``
     - 4:0
     - 4
     - restart; a value below 1 is taken as 1 and one above 27 as 27. The
       full rate of 32 hits a slice needs ``DELAY`` of at least 2
   * - 0x31
     - ``TIME_LOAD``
     - 8:0
     - (no storage)
     - restart; the period that begins gets this number

Writes to other addresses are ignored. Every write takes effect at the next
period boundary, even if it writes the value already held. When several
links write one register in the same core cycle, the highest link number
wins.

Time base
---------

The core clock is the time base. Sixteen core cycles (slots 0 to 15) make
one period of 120 ns. The period number ``T`` counts modulo 512 and
increments at every period boundary, unless a time load gives the new
period its number.

Counting from the first rising ``clk_core`` edge after ``rst_core_n`` rises
as edge 1, slot 0 of period 0 is the cycle that begins with edge 4. Slot
``s`` of period ``T`` therefore begins with edge ``4 + 16 T + s`` as long
as no time load is made. The release of ``rst_core_n`` must lie at least
0.5 ns away from a rising ``clk_core`` edge.

In period ``T`` the finder enters slice ``E = T - D`` and expires slice
``X = T - D - 4`` (modulo 512), where ``D`` is the ``DELAY`` in effect.

Hit acceptance
--------------

Each link word is judged by the core in one core cycle, its judgement
cycle. The judgement cycle begins with the ``k``-th rising ``clk_core``
edge after the ``clk_link`` edge that transferred the word, with
``2 <= k <= 5``; which value applies depends on the phase of the two
clocks. ``k`` may differ between links for words of one ``clk_link`` edge,
so their writes to one register may land either way. A testbench that
cannot predict the phase keeps its stimulus at least six core cycles clear
of the windows given below, or accepts either outcome.

For a hit judged in slot ``s`` of period ``T`` with slice ``h``, let
``a = (T - h) mod 512``:

* if ``a >= 256`` the hit is early, dropped and counted as early;
* otherwise if ``a > D - 1`` (judged in slots 0 to 11) or ``a > D - 2``
  (judged in slots 12 to 15), the hit is late, dropped and counted as
  late;
* otherwise, if its link already holds 8 hits of slice ``h``, it is an
  overflow, dropped and counted as overflow;
* otherwise it is accepted and stored for its link and slice.

So slice ``E`` closes to writes in slot 12 of period ``E + D - 1``, four
cycles (the closing time ``L = 4``) before its first entry read in slot 0
of period ``E + D``. A hit accepted in slot 11 is entered in the next
period. Every link holds at most 8 hits of any one slice. The ``D`` used is
the one in effect in the period of judgement.

Entering and expiring
---------------------

In period ``T`` every hit accepted for slice ``T - D`` is entered, adding
one vote to each of the eight curvature rows, and every hit that was
entered in period ``T - 4`` is expired, removing the same eight votes,
unless the expiry is suppressed (see `Restarts`_). The order in which the
hits of one period are applied matters only through saturation. It is
fixed by the read schedule: in slots 0 to 7, entry ``s`` of links 0 and 1
is entered and entry ``s`` of links 2 and 3 is expired; in slots 8 to 15
entry ``s - 8`` of links 0 and 1 is expired and entry ``s - 8`` of links 2
and 3 is entered. The entries of one link and slice are numbered 0 to 7 in
the order of their judgement; two hits of one link are never judged in one
cycle. The four hits of one slot form one update group.

Votes
-----

The slope of layer ``l`` is, in units of 1/16 column,

``S = min((RADIUS[l] * STEP) >> 8, S_MAX)`` with ``S_MAX = floor(16 (C - 2) / 7)``,

using the geometry in effect in the period in which the hit is entered or
expired. With ``P = 4 phi`` (1/32 column), vote ``k`` (row ``k``, 0 to 7)
of the hit falls in global column

``v_k = floor((P + (2k - 7) S) / 32)``,

computed exactly in two's complement (an arithmetic right shift). For
example phi = 10 (1.25 columns) with S = 8 (0.5 column) gives
``v_0 = floor((40 - 56) / 32) = -1``. Tile ``t`` (0 to 5, west to east)
owns global columns ``t C`` to ``t C + C - 1`` and also counts votes in
its guard columns ``t C - 1`` and ``t C + C``. A vote outside every tile's
columns and guards is not counted. Because ``7 S <= 16 (C - 2)``, the
votes of one hit span at most ``C - 2`` columns and reach at most two
tiles.

Histogram
---------

Every tile holds ``(C + 2) x 8`` five-bit counters, one per column
(guards included) and row. In each update group every counter adds the
number of entering votes that land on it and subtracts the number of
expiring votes, and then clamps the result to 0 to 31 (net change, then
clamp). A guard counter of tile ``t`` counts the same votes as the own
counter of the neighbour tile. After a saturation a counter can stay below
the true number of votes. For example a cell with 34 votes added reads 31,
and once six are removed it reads 25, three below its 28 votes. It stays low
until it reaches 0.

At the end of period ``T`` the histogram is taken as it stands after the
last update group of ``T``, and the peak search runs on that copy.

Peaks and packets
-----------------

A cell of row ``r`` and own column ``c`` of a tile is a peak when its count
is at least ``THRESHOLD[r]``, greater than the count of column ``c - 1``
and not less than that of column ``c + 1`` (guards give the edge
neighbours). A peak's count is therefore never zero. Each tile keeps its
four best peaks, and the packet carries the eight best of those 24, by
count (higher first), then global column (lower first), then row (lower
first). These two steps give the same result as taking the eight best of
all peaks, except that at most four come from one tile.

After period ``T`` one packet is sent for slice ``T - D``: a header word
and then the candidates two per word, so ``1 + ceil(n / 2)`` words for
``n`` candidates. A candidate is 16 bits.

.. list-table:: Candidate (16 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 15:11
     - count, 1 to 31
   * - 10:3
     - global phi column, ``t C + c``
   * - 2:0
     - curvature row

The first candidate of a word is in bits 31:16 and the second in bits 15:0.
With an odd ``n`` bits 15:0 of the last word are zero.

.. list-table:: Header
   :header-rows: 1

   * - Bits
     - Field
   * - 31:27
     - zero, so that a header is never taken for a candidate word
   * - 26:18
     - slice number ``T - D``, modulo 512
   * - 17:14
     - number of candidates ``n``, 0 to 8
   * - 13:10
     - late hits, saturating at 15
   * - 9:6
     - early hits, saturating at 15
   * - 5:2
     - overflow hits, saturating at 15
   * - 1:0
     - dropped packets, saturating at 3

Packets go through an output FIFO of 16 words, the word presented on
``cand_data`` included. A word leaves the FIFO on a ``clk_core`` edge with
``cand_valid`` and ``cand_ready`` high. The words of a packet are written on
consecutive cycles, the header first. When the header of a packet is due,
the packet is dropped whole if the FIFO has fewer free words than the
packet's length, counting a word that leaves on the edge ending that cycle
as still present, and it is counted as a dropped packet. A word written into
an empty FIFO is presented on ``cand_data`` from the next cycle, and
``cand_valid`` is high in every cycle in which the FIFO holds a word. Each of the four drop
counts holds what happened since the last header that was written into the
FIFO. A count restarts only when the header carrying it is written; a
header whose packet is dropped restarts nothing, so no drop is ever lost
from the report except by saturation.

The header for slice ``T - D`` is written in slot 4 of period ``T + 2``
(``HEADER_SLOT`` in ``htf_pkg``), and it carries the hit drops judged up to
the cycle before. When the FIFO is empty, the first word of the packet is
on ``cand_data`` (``cand_valid`` high) 37 cycles after slot 0 of period
``T``, within the limit of 40.

Restarts
--------

Writes to ``RADIUS`` or ``STEP`` judged in period ``T`` change the
geometry from period ``T + 1`` on. At that boundary every counter is
cleared (the histogram of period ``T`` has been taken already), and the
expiries of periods ``T + 1`` to ``T + 4`` are suppressed, so that no hit
is removed with a geometry other than the one that added it. Hits not yet
entered keep their places.

A write to ``DELAY`` or ``TIME_LOAD`` judged in period ``T`` does the same
and also discards every stored hit at that boundary. Hits that were
accepted but not yet entered are counted as late in the next header. The
period that follows has number ``T + 1``, or the loaded number, and uses
the new ``DELAY``.

Writes judged within five cycles of a period boundary may land either
way, that is act as if judged on the other side of that boundary. Writes
to one register from different links within four cycles of each other may
also land in either order.

Resets
------

Both resets are asynchronous and active low, and both must be asserted
together at power-up with both clocks running. Each must be held low for
at least 100 ns at any ``clk_link`` rate; this covers the two-stage
synchronizers in both domains and the acknowledgement from the core side
of each link FIFO back to its link side. While either reset is low every
``linkN_ready`` is low, and while ``rst_core_n`` is low ``cand_valid`` is
low.

* ``rst_core_n`` alone clears the whole core: configuration back to its
  reset values, stored hits, histogram, packets and drop counts, and the
  time base, which starts again as after power-up. The link FIFOs are
  emptied as a whole. The links take words again once their FIFOs' core
  side is out of reset: ``linkN_ready`` rises with the 4th to 8th rising
  ``clk_link`` edge after ``rst_core_n`` rises.
* ``rst_link_n`` alone empties the four link FIFOs and loses only the
  words still in them. The core keeps its time base, configuration, stored
  hits and histogram, and packets go on. On the core side the link reset
  is synchronized for assertion as well as release: the core first stops
  taking words, then sets the FIFO's read pointer to its write pointer. Each
  receiver has a synchronizer of its own in the RTL, which synthesis may
  merge, so the links may stop taking words in different cycles. The write
  pointer and storage are held, not cleared, so no old word is ever taken
  again. When ``rst_link_n`` falls at a ``clk_link`` edge that offers a
  word, the receiver and the link's own register may each take that edge
  either way, so the word is lost, or taken twice if the link sends it
  again. ``linkN_ready`` rises only after the core side has acknowledged,
  with the 4th to 8th rising ``clk_link`` edge after ``rst_link_n`` rises.
* When both resets have been low, ``linkN_ready`` rises with the 4th to 8th
  rising ``clk_link`` edge after the later release.

Test
----

``scan_en`` high shifts all chains and enables every clock gate.
``test_mode`` high makes every internal reset (the outputs of the three
reset synchronizers and the tile resets) follow the reset ports directly.
In shift, ``scan_en`` and ``test_mode`` are high, both resets are held high
and both clocks run at up to 25 MHz (40 ns). ``test_mode`` changes only
while both resets are low. Chain 15 shifts on ``clk_link`` and the others
on ``clk_core``. The length of each chain
follows from the netlist. In functional mode the scan ports have 3.0 ns of
the 7.5 ns period outside the block, and in shift 24 ns of the 40 ns
period. Chain ``2 t + c`` (``t`` = 0 to
5, ``c`` = 0 or 1) runs through tile ``t``, chains 12 to 14 through the
top's ``clk_core`` flops and chain 15 through its ``clk_link`` flops. In
the RTL the scan outputs are tied low and the chains are inserted by the
flow.

Tile interface
--------------

The tile ``htf_tile`` is hardened once and placed six times. Every data
input and output is registered at the tile edge, and so is the reset.
``rst_n`` clears the tile's reset register at once, and with it every tile
register. The tile leaves reset one ``clk_core`` cycle after ``rst_n``
rises, so its own reset tree has a whole period. The top holds ``ctl_*``
and ``hit_valid`` low for at least that cycle. In test mode
(``test_mode`` high) ``rst_n`` drives the tile's registers directly.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk_core``
     - in
     - core clock
   * - ``rst_n``
     - in
     - asynchronous reset, active low, driven by a register of the top
   * - ``hit_valid[3:0]``
     - in
     - slots 0 and 1 enter, slots 2 and 3 expire
   * - ``hit_phi[47:0]``
     - in
     - per slot, 12-bit two's complement phi relative to the tile (``phi - 8 t C``), 1/8 column
   * - ``hit_slope[31:0]``
     - in
     - per slot, 8-bit slope ``S``, 1/16 column
   * - ``ctl_boundary``
     - in
     - high with the first update group of a period
   * - ``ctl_clear``
     - in
     - with ``ctl_boundary``: clear the counters before that group
   * - ``ctl_threshold[39:0]``
     - in
     - with ``ctl_boundary``: five-bit threshold per row for the histogram just completed
   * - ``peak_valid[3:0]``
     - out
     - candidates present, always the lowest indexes first
   * - ``peak_count[19:0]``
     - out
     - per candidate, count
   * - ``peak_column[4*COLUMN_BITS-1:0]``
     - out
     - per candidate, own column 0 to ``C - 1``
   * - ``peak_row[11:0]``
     - out
     - per candidate, row
   * - ``peak_strobe``
     - out
     - one cycle high when a new set of candidates is presented
   * - ``scan_en``, ``test_mode``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - in/out
     - scan

Slot ``j`` (bits ``12 j + 11 : 12 j`` of ``hit_phi`` and ``8 j + 7 : 8 j``
of ``hit_slope``) votes in local columns
``floor((4 phi + (2k - 7) S) / 32)``, counted when between -1 and ``C``.
The group of hits presented with ``ctl_boundary`` belongs to the new
period. The tile copies its counters as they stand before that group and
searches the copy with the thresholds given with ``ctl_boundary``. If
``ctl_clear`` is high, the counters then restart from zero with that
group's net change. ``ctl_clear`` and ``ctl_threshold`` are ignored without
``ctl_boundary``. ``hit_slope`` is unsigned (0 to 255) and is used as
given, since the router has already clamped it. Candidate 0 is the best, by count
(higher first), then column (lower first), then row (lower first). The count, column and row of a candidate whose
``peak_valid`` bit is low read zero. The outputs hold until the next
``peak_strobe``. While ``rst_n`` is low every counter is cleared and a
search under way is abandoned, and ``peak_strobe``, ``peak_valid`` and the
candidate fields are low. They stay so until the first strobe after the
release, which comes ``PEAK_LATENCY`` edges after the first ``ctl_boundary``
captured. ``ctl_boundary`` must come at least 16 cycles apart, and with a
longer gap the outputs hold.

``peak_strobe`` and the candidates it presents are updated at the 12th
rising edge (``PEAK_LATENCY`` in ``htf_pkg``) after the edge at which the
input registers capture ``ctl_boundary``.
