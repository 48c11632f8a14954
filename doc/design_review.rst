Design review
=============

The plan was read against the statement of work by readers who had no part
in it, and then by a second round that worked cases through the plan alone.
Each finding below was shown with a concrete failing case. The table gives
the fix that the specification (doc/interface.rst) now carries and the test
or run that covers it. Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A hit for the entering slice judged in the last cycle before its
       entry read is written to port A on the same edge that port B reads
       the word, so a stale word is entered and the real one is later
       expired without having been added.
     - serious
     - A slice closes to writes four cycles before its first entry read;
       the late test uses the closing slot (12), so the last accepted write
       lands before the read. The SRAM wrapper asserts that the two ports
       never address one word in one cycle.
     - Bench run ``test=closing``; the wrapper assertion is live in every
       run.
   * - R2
     - The period counter is not tied to the hit timestamps, so with the
       TDC's slice count far from ``T`` every hit is dropped for ever.
     - serious
     - ``TIME_LOAD`` sets the period number at a boundary (a restart). The
       integration notes require the TDC tick to come from the reference of
       ``clk_core``.
     - Bench run ``test=time_load``.
   * - R3
     - Below 32 columns a hit can vote in a tile that neither end vote
       reaches, and from 28 to 31 columns it can reach three tiles.
     - serious
     - Seven slopes are clamped to ``C - 2`` columns and the crossbar
       routes on the overlap of the vote range with each tile's window.
     - Model routing sweep at 24, 32 and 40 columns; bench run
       ``test=slope``.
   * - R4
     - A radius or step write restarted the finder and discarded up to 864
       accepted hits without counting them.
     - serious
     - Geometry writes clear only the counters and suppress four expiries.
       ``DELAY`` and ``TIME_LOAD`` writes also discard stored hits and count
       the ones not yet entered as late.
     - Bench run ``test=configuration``.
   * - R5
     - A link reset alone, asserted just before a ``clk_core`` edge, moves
       the FIFO read side inside the read register's setup window.
     - moderate
     - The link reset reaches the core side through a synchronizer for
       assertion as well as release; the core side stops taking words and
       then moves its pointer.
     - Bench run ``test=link_reset`` (link reset at many phases).
   * - R6
     - Two links write one register on the same ``clk_link`` edge, or a
       write lands near a boundary, and the outcome depends on the phase of
       the two synchronizers.
     - moderate
     - The specification gives the judgement delay as 2 to 5 core cycles
       and states which outcomes are allowed.
     - The bench keeps ordinary stimulus clear of those windows; run
       ``test=either_way`` aims at them and accepts either outcome.
   * - R7
     - Equal counts in one tile and column but different rows had no order,
       and the unused half of the last packet word was not stated.
     - moderate
     - Order by count, then global column, then row, in the tile and the
       merger. An unused half word is zero.
     - Bench run ``test=ties``.
   * - R8
     - Saturation depends on how the votes are grouped.
     - moderate
     - Net change per update group, then clamp; the model uses the read
       schedule's groups, and the lasting under-count is stated.
     - Bench run ``test=ties`` (saturation with background traffic).
   * - R9
     - A tile abstract with covers on every layer closes Metal5 over the
       tiles, leaving about 90 tracks for some 360 nets.
     - moderate
     - The tile's abstract keeps Metal5 open apart from the grid's via
       pads. The global router also closes the layer above a macro's
       Metal4 cover, so the top is built on a view without that cover and
       puts a Metal4 routing blockage over each tile instead (run 05).
     - The abstract script checks the open share of Metal5; the top's
       route stage stops on any global-route overflow (run 05: none).
   * - R10
     - The top was sized at 21 um2 a cell although it is mostly flops.
     - moderate
     - The centre and die widths were derived again from the flop count,
       and the outline is set from measured area at RTL freeze.
     - First synthesis of each level, reported in the plan document.
   * - R11
     - "Truncated" could mean floor or toward zero, and the slope format was
       not stated.
     - low
     - Floor in two's complement, with ``S`` in 1/16 column and ``phi`` in
       1/8 column.
     - Model unit tests at negative and boundary values.
   * - S1
     - A link reset alone clears the write pointer at once; the cleared
       pointer can reach the core a cycle before the reset does, and the
       core replays an old word (an old time load included).
     - serious
     - The write pointer and storage are not cleared by ``rst_link_n``. The
       core side sets its read pointer to the synchronized write pointer
       and acknowledges, and ready waits for the acknowledgement.
     - Bench run ``test=link_reset``.
   * - S2
     - After a core reset in mid-packet a receiver takes the next headers
       as candidates, because a header could not be told from a candidate
       word.
     - moderate
     - Header bits 31:27 are zero; a candidate's count is never zero.
     - Bench run ``test=core_reset`` (the receiver resynchronizes on the
       header pattern).
   * - S3
     - Hit-drop counts were restarted by a header whose packet was then
       dropped, so they were never reported.
     - moderate
     - A count restarts only when its header is written into the FIFO.
     - Bench run ``test=backpressure``.
   * - S4
     - Clock-gated registers with a reset value kept their start value when
       the reset was low from power-up, because an asynchronous reset with
       no falling edge never reached them while their gate was closed. The
       thresholds then read 0 instead of 4.
     - moderate
     - Every clock gate is held open while the reset of its registers is
       asserted, so those registers also take their reset value on a clock
       edge.
     - Bench run ``test=time_load`` (relies on the reset thresholds); the
       gate-level runs start from random states.
   * - S5
     - The plan gave the tile's peak search 2,600 cells. The neighbour
       comparisons alone need one comparator per column pair and row, and
       the search eight row trees, so the tile came out at 27,000 cells at
       32 columns.
     - moderate
     - The column count was set to 24, the accepted value nearest the
       planned 16,500 cells, and the floorplan was derived from the
       measured area.
     - First synthesis at 24, 32 and 40 columns (plan document).
   * - S6
     - A link reset that falls in the aperture of a ``clk_link`` edge at
       which a word is transferred clears ``link_ready`` at once. The
       transfer that it gates fed a binary write pointer, its Gray copy
       and the word clock gates, which that reset does not clear, so each
       flop could resolve on its own and the Gray pointer take a code that
       no count gives (1000 after 0111). The core, still running until its
       own synchronizer sees the reset, then took the words written eight
       transfers earlier again.
     - serious
     - The write pointer is held in Gray code alone, and a transfer
       toggles one bit of it through a kit AND and XOR cell, so a single
       flop sees the transfer. A valid word is written into the free slot
       at the pointer whether or not it is transferred.
     - Directed simulation ``tests/link_reset`` (reset at a transfer edge,
       a random mix of old and new bits in every register whose input the
       reset changes, reset delay to the core side from 0 to 7.5 ns) and
       its bad-input case ``tests/cases/link_reset_replay.sh``.

