Mutant proofs, sequential equivalence of three survivors
========================================================

Three control mutants survive every bench run and were thought to change
no output. ``checks/equiv/mutants.sh`` now proves it. For each mutant it
copies the RTL twice under its output folder, applies the mutation to one
copy by a text edit that must match exactly once, builds a sequential miter
of the two copies with Yosys and ``read_slang``, and hands the AIGER to
ABC. ABC's signal correspondence (``scorr``) is run first. When it leaves no
flop, a combinational check closes the proof; otherwise BMC and then
``pdr`` decide. An undecided or timed-out proof fails the script, and so
does a control mutant that is not found different.

The model
---------

Each copy is flattened with ``sg13g2_slgcp_1`` replaced by its Liberty
function (a latch open while ``CLK`` is low, ``GCLK = CLK & latch``), in
``checks/equiv/clock_gate_model.v``. Yosys's ``clk2fflogic`` then samples
every flop, latch, clock and asynchronous reset on one global step. Every
input (``clk_core``, ``rst_n``, ``scan_en`` and ``test_mode`` included) is
free in every step, so clock edges, gated edges and reset pulses between
edges all occur in any order. Every flop, latch and sample starts at zero,
with the clock taken as high before the first step. The register that the
mutant leaves without reset starts at any value in the mutated copy.

For the tile the all-zero start is the reset state, since every reset value
in the tile is zero. A proof from it with the reset free therefore covers
every sequence after any reset, later resets included, and the free start of
the unreset register covers power-up with an unknown value in it. It does
not cover a power-up value in a clock-gate latch or in the model's record of
the last clock level, which only matters for a reset that rises and falls
with no clock low phase in between. The router's held thresholds reset to 4,
so its zero start is not its reset state. Every router register has a reset,
though, and the reset is free, so every state after a reset is reached from
the zero start as well.

Results
-------

The three survivors are equal to the original. Both controls are found
different, each with a counterexample.

.. list-table::
   :header-rows: 1

   * - Case
     - Mutant
     - Module compared
     - Verdict
     - Time (s)
   * - ``tile_92``
     - tile 92, ``clear_in`` without reset
     - ``htf_tile``
     - equal
     - 150
   * - ``tile_103``
     - tile 103, ``clear`` without reset
     - ``htf_tile``
     - equal
     - 190
   * - ``tile_copy``
     - control, ``copy`` reset to 1
     - ``htf_tile``
     - different, step 22
     - 188
   * - ``router_93``
     - top 93, tile 0 and link 1 compare ``target_highest`` with 0
     - ``htf_hit_router``
     - equal
     - 9
   * - ``router_first``
     - control, tile 1 and link 1 compare ``target_highest`` with 22
     - ``htf_hit_router``
     - different, step 5
     - 9
   * - ``tile_105``
     - tile 105, ``held_column`` written outside a take, ``scan_en`` at 0
     - ``htf_tile_peaks``
     - undecided (not in the default run)
     - 1,200

The verdict lines of the default run were::

   PASS  EQUAL  tile_92 (rtl/htf_tile.sv:62, clear_in without reset): htf_tile miter, 8873 flops in the model, no flop left after signal correspondence, outputs equal, 150 s
   PASS  EQUAL  tile_103 (rtl/htf_tile.sv:136, clear without reset): htf_tile miter, 8873 flops in the model, no flop left after signal correspondence, outputs equal, 190 s
   PASS  DIFFERENT  tile_copy (control, rtl/htf_tile.sv:138, copy reset to 1): htf_tile miter, 8872 flops in the model, counterexample, output asserted in frame 22, 188 s
   PASS  EQUAL  router_93 (rtl/htf_hit_router.sv:148, tile 0 link 1 compares target_highest with 0 instead of -1): htf_hit_router miter, 2964 flops in the model, no flop left after signal correspondence, outputs equal, 9 s
   PASS  DIFFERENT  router_first (control, rtl/htf_hit_router.sv:148, tile 1 link 1 compares target_highest with 22 instead of 23): htf_hit_router miter, 2964 flops in the model, counterexample, output asserted in frame 5, 9 s

The command was ``checks/equiv/mutants.sh``, on one core. A frame in these
lines is a step of the model, counted from 0, and a clock cycle takes at
least two steps. The four banner lines on scope were added after this run,
and the router cases ran again with the same verdicts. The whole run took 546 s and
exited with 0. The tools were Yosys 0.69 (git sha1 v0.69) with its built-in
``read_slang`` and the ABC 1.01 that it ships as ``yosys-abc``.

Each survivor collapses under signal correspondence alone, so no invariant
had to be searched for. The tile's miter holds 8,873 flops once
``clk2fflogic`` has added its samples, and the router's 2,964. An unreset
``clear_in`` can differ from the original only while ``boundary_in`` is low,
so ``clear`` never differs. An unreset ``clear`` can differ only after a
reset with no clock edge since, while every counter and vote flag is zero,
so the counters never differ. For the router, ``target_highest`` is a sum of
two non-negative terms, and its top bit is always zero, so comparing it
with 0 or with -1 gives the same answer.

Mutant 93 is drawn in ``u_hit_router.reach``. The mutated netlist of the
top's mutant run shows the changed compare on the second of the four
``target_highest`` registers, which is link 1, and with tile 0's constant,
which Yosys holds as a one-bit signed 1 (-1). The mutant therefore compares
with 0. The proof is of the hit router alone, which runs on ``clk_core``
only. Because every router input is free, equality of every router output
holds for whatever the top feeds it. ``clk_link`` and the rest of the top
are not part of the proof and need not be.

The controls
------------

The tile's control resets ``copy`` to 1. After every reset the tile then
starts a peak search and raises ``peak_strobe`` ten steps of the search
later. BMC found the difference at step 22 of the model. The router's
control compares tile 1's window with 22 instead of 23, and a hit whose
highest vote lands in column 22 reaches tile 1 only in the mutant. BMC
found it at step 5.

Mutant 105 by a lemma
---------------------

Tile mutant 105 writes ``held_column`` at the odd search steps as well, with
the pick of that step. Its miter with ``scan_en`` held at 0 (run as
``checks/equiv/mutants.sh tile_105``) did not finish. Signal correspondence
left 1,635 flops, and ``pdr`` was still at frame 8 with some 27,000 clauses
when the 1,200 s limit ran out. The invariant that it needs ties the row
registers of one step to the shadow and mask of the step before.

``checks/equiv/held_column.sh`` proves a lemma on the original
``htf_tile_peaks`` instead. At a step with no take and ``take_index`` below
3, which is exactly where the mutant adds a write, ``pick_column`` equals
the value that ``held_column[take_index]`` already holds. The reason is that
such a step (3, 5 or 7) follows a take step with no copy in between. The
row registers of both steps come from the same shadow and the same mask,
because the mask changes only at a copy or a take and the shadow only at a
copy. With the lemma, the mutant's extra writes store the value already
held, so from any start that the two share, they keep equal states and
outputs.

The assertion is inserted into a copy of the RTL. The model is built as for
the miters (``clk2fflogic``, the clock gate's Liberty function, zero start),
except that ``clk`` changes on every step of the model
(``checks/equiv/lemma_clock.il`` and ``lemma_top.v``). A free clock lets the
clock stay put for any number of steps, which no induction of fixed depth
can bridge. The flops and the gate's latch only act on the values at an edge
or in a low phase, so a clock held for several steps adds nothing but more
changes of ``rst_n`` within one phase, whose effect is the reset that one
step of it gives. ``rst_n``, ``copy``, ``count`` and ``threshold`` are free
in every step. ABC's ``bmc3`` finds no counterexample in 8 steps from the
zero start, and ``ind`` closes the induction within 8 steps. The control
asserts the same equality at the take steps, where it is false, and gets a
counterexample in frame 3::

   PASS  PROVED  lemma: no counterexample in 8 steps, and the induction closes, 101 s
   PASS  COUNTEREXAMPLE  control: assertion fails in frame 3, 12 s

The command was ``checks/equiv/held_column.sh`` (one core, 112 s in all),
with the same Yosys and ABC as above. The miter case ``tile_105`` stays in
``mutants.sh`` unchanged and was not run again. With ``scan_en`` high
the mutant does differ, because the shadow then reloads every cycle.

``signoff`` still lists these mutants as survivors, because its own proof
starts from zeros with the instances cut out and gives up after about a
minute.
