Engine mutant survivors
=======================

The engine's mutants meet their bars with the twelve runs of the main bench,
but three mutants survive. We traced each one through the RTL and through the
netlist that signoff mutates (``mutants/mutated.v`` of the run), where the
mutant's select bit shows which operator instance was changed. Two of them
change no output in functional operation, and the third is reachable in principle but no case reaches
it yet. No bench file was changed. Run ``mut`` at ``be848a0`` (``signoff run
signoff/intra_engine.toml --only design,bench,mutants -j 3``, 684 s for the
mutants) catches 28 of 30 over all modules and 19 of 20 in control logic,
against bars of 26 and 14::

    PASS  mutants      2 of 2 items passed, 684 s
            note: all: set aside by rule, without proof, and redrawn: 18. ...

.. list-table::
   :header-rows: 1
   :widths: 8 12 40 40

   * - mutant
     - draw
     - change
     - verdict
   * - 3
     - all
     - bit 7 of ``8'(sum_offset_1 >> top_factor_log_1) + 8'(m)`` stuck at 1 in ``top_partial``
     - changes no output, shown by a SAT proof of the instance
   * - 25
     - all
     - address bit 0 of one write of ``forward_word`` inverted
     - reachable, not reached by any case
   * - 105
     - control
     - ``read_state != READ_CROSS`` stuck at 1 for ``gather_row_patch``
     - changes no output while ``test_mode`` is low

Mutant 3
--------

The loop over lane groups and lanes is unrolled, and Yosys keeps one adder for
each group and lane. The mutated adder is the one of group 1 and lane 3, and
its only load is the comparison with entry 1. Its result is used only when
``top_factor_log_1`` is 1, which selects group 1. The shifted offset is then
at most 127, so the sum lies between 3 and 130 and never equals 1, with bit 7
or without it. The comparison is false in the design and in the mutant for
every state, so no input can reach the difference.

We checked this with ``sat -prove`` in Yosys on a small module that holds the
gate, the adder and both comparisons. The proof succeeds. Without the gate on
the factor, the same proof fails with ``factor`` 0 and ``sum_offset_1`` 254,
which shows that the check can fail. The module was kept outside the
repository.

Mutant 25
---------

The mutated write is the one of pending slot 7 (the spill's entry by column,
near word, half 0). In the mutant a match on that slot loads the word into
the forwarding register of half 1, so half 0 returns a stale word. A read
reaches the slot only when a luma block reads the entry by column of a block
whose entries moved to the spill at the next block's last beat, and does so
before the spill is written (see Corner entries and Bypass and forwarding in
the specification).

We counted the forwarding matches of every slot in a copy of the RTL with a
print added. In the twelve runs, column entries are spilled 17 times (15 in
``workload``, once each in ``ring`` and ``reset``), and each spill is written
within about six cycles. Slots 4 to 7 never match a read. Slots 8 to 11,
which hold the same entries while they wait in the stage, match up to 258
times a run. We also ran 60 random cases drawn by ``random_plan`` (luma 4 to
8 or 4 to 16 samples, one CTU on row 1) and 13 cases of fixed partitions
(one or two CTUs) built to place the reader two blocks after the writer with
a 4x4 block between, three of them with an 8x4 reader on reference line 1 or
2 beside an 8x16 block, so that it reads the entry by column.
Neither kind produced a match on slots 4 to 7. The reader's corner read
normally comes before the middle block's last beat, so it finds the entries
still in the stage. No case in the bench reaches this mutant yet, so it is
listed as an open survivor.

A test for it needs the reader to issue after that last beat while the spill
still waits. The spill has the lowest priority of reconstruction's store
operations (after the copy, tile, save, depth and row line operations), and
every one of them waits for a cycle with no fetch in its halves, so the
reader's own reads hold the spill back once the reader has issued. The
reader must not be a 4x4 block, because a 4x4 reader two blocks on takes
the corner from reference fetch's copy and the entry is left out.

Mutant 105
----------

The mutated condition drives only the four bits of ``gather_row_patch``.
In the mutant, the register is loaded from ``fields`` in ``READ_CROSS`` too,
where the design holds it. ``fields`` is loaded only through its clock gate,
whose enable is ``issue_valid && issue_ready``, and ``issue_ready`` requires
``READ_IDLE``. ``READ_CROSS`` is entered only from ``READ_MAIN``, and every
path from ``READ_IDLE`` passes at least one cycle in ``READ_CORNER``, in which
the design loads ``gather_row_patch`` from the new ``fields``. So on entry to
``READ_CROSS`` the register already holds the value that the mutant loads
again, and ``fields`` stays constant until ``READ_IDLE``.

The argument fails only with ``test_mode`` high, which opens every clock gate
so that ``fields`` follows ``issue_fields`` in every cycle. That is scan
operation, in which the engine's function is not defined. signoff sets such
a mutant aside only for an input that the limits file holds at 0, and that
file holds ``scan_en`` but not ``test_mode``, so the mutant stays a survivor.
No formal run was made for this mutant.

Random cases that fail
----------------------

Four of the random and fixed-partition cases above fail the reconstruction
check on the unchanged RTL. Each first mismatch is a 4x4 luma block with
reference line 1 or 2 and a mode between 2 and 13:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - first mismatch
   * - ``random_plan(rng, 32, 24, luma_range=(4, 8))``, seed 2009
     - block 327, 4x4 at (72, 40), mode 10, line 1, samples 5 to 7
   * - ``random_plan(rng, 64, 24, luma_range=(4, 16))``, seed 2019
     - block 286, 4x4 at (112, 48), mode 2, line 2, samples 0 to 7
   * - ``random_plan(rng, 16, 24, luma_range=(4, 8))``, seed 2046
     - block 62, 4x4 at (40, 8), mode 11, line 1, samples 6 and 7
   * - fixed partitions with 4x4 pairs above an 8x4 block, seed 11
     - block 11, 4x4 at (8, 8), mode 12, line 2, samples 5 to 7

The random cases are built with ``engine_case(name, seed, 1, 1, plan_for)``
of tests/gen_cases.py and a chroma range of 4 to 8, the fixed one on two CTUs
with 8x8 chroma blocks. Each was run with ``+test=ring +case=engine/NAME``. It was not found whether the RTL or the model is wrong.
None of these cases went into the bench as it stands. The failure is reached
by a smaller case in run ``refline``, described below.

Failing case in the bench
-------------------------

All four first mismatches have the same shape. The block decoded just before
the 4x4 reader is an 8x4 or 16x4 block below it and to its left, and the
reader's mode takes its left line from there. The case ``engine/mrl_left``
rebuilds that shape on one CTU of row 1. Each 16x16 region of the first 32x32
holds two 8x8 blocks, two 4x4 blocks above an 8x4 block, the reader, and a
4x4 and an 8x4 block beside it. The four readers are:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20

   * - reader
     - mode
     - line
   * - 4x4 at (8, 8)
     - 12
     - 2
   * - 4x4 at (24, 8)
     - 10
     - 1
   * - 4x4 at (8, 24)
     - 2
     - 2
   * - 4x4 at (24, 24)
     - 13
     - 1

Every other 32x32 or 64x64 area is one block, and each unit has one 32x32
chroma block, so the case has 46 blocks. The generator writes it with seed 511
(``python3 tests/gen_cases.py engine/mrl_left``). Regenerating every case left
all other case files unchanged.

The bench has no room for a thirteenth run, so ``refline`` takes the case as
its second. It plays ``engine/mrl`` first and judges its issue intervals, then
resets the engine, loads ``engine/mrl_left`` and plays it. The interval check
at the end takes in both cases. A ``+case=`` argument still plays that one
case alone. The other eleven runs are unchanged.

On the RTL at ``b752fb5`` with this bench (``signoff run
signoff/intra_engine.toml --only design,bench,goals -j 2``), ``mrl`` still
passes its checks and the new case fails at its first reader::

    480 dependent 4x4 pairs, longest issue interval 8 cycles (block 1); ...
    case engine/mrl_left: width 1 CTUs, chroma format 1, 3118 command beats, 46 blocks, ...
    BENCH FAIL reconstruction stream: beat 24 of block 5 (comp 0, 4x4 at 8,8, mode 12, cclm 0,
      mip 0 mode 0 transpose 0, ref_idx 2) mismatches in samples 5 6 7

The twelve runs took 19.4 s of simulation together, against 40 s. While the
run fails, signoff judges neither coverage nor mutants, so both stand in the
pending list with the bench row. The three later readers are not judged on
this RTL. In a copy of the bench kept outside the repository, with the
sample comparison made to print and go on, most blocks after the first
mismatch differed too, the three readers among them, because the wrong
samples feed their neighbors. The issue intervals of the new case have not been measured for the
same reason.

The fault lies in reference fetch, which skipped the left depth words of such
a reader. It is fixed and recorded in Engine left depth words beside a
larger block, and with the fix run ``refline`` passes both cases, so the
three pending rows are removed.

With the fix, run ``final_eng`` (``f4d06c6``, ``--only
lock,design,bench,goals,coverage,mutants -j 6``) passes every item: mutants
28 of 30 and 19 of 20 in control, coverage 99.7% of lines and of branches.
The same three mutants survive. The lines of reference fetch moved, so
mutant 105 above is now drawn as 107 (``reference_fetch.sv`` line 1736), and
mutant 3 stands at line 1452 of the prediction array.

Mutant 25, a further search
---------------------------

We searched again for a case that reaches mutant 25, with the engine RTL
copied outside the repository and two prints added: one when the entries of
the stage move to the spill, and one when a read matches a spill slot (4 to
7). The first two kinds ran under the settings of ``modes``, of ``modes``
with 50% command gaps and its own seed, and of ``backpressure``, the third
under those of ``workload`` and of ``modes`` with 30% gaps. Every
reconstruction and above-line check passed. The ``workload`` settings end
with a failure on one CTU, because that run needs two CTUs of a row to
measure ``ctu_cycles``.

.. list-table::
   :header-rows: 1
   :widths: 46 12 12 14 16

   * - cases (one CTU of row 1 each)
     - cases
     - runs
     - spills
     - spill matches
   * - random trees of luma blocks 4 to 16, some with a vertical split first, lines 1 and 2 on 80% of the blocks below the top row
     - 96
     - 281
     - 1,123
     - 0
   * - 32x8 strips: a tall region, then a band that starts with a 4x4 writer over a band that starts with its reader
     - 7
     - 21
     - 1
     - 0
   * - dense trees of 4x4 blocks with some 8x4 and 4x8, defaults and 30% gaps
     - 24
     - 48
     - 88
     - 0

So the spill is used often, but no read ever met a spilled word. The
specification's rules explain part of it. A reader that depends on the
block between through the stores waits until that block counts as written,
and a block with entries still in the stage counts as written only once
the spill is empty. Where the block between is 4x4 and the reader is 4x4
too, the entry is left out. We did not show that the remaining orders are
unreachable, so the mutant stays an open survivor. No case was added, and
the engine's score is unchanged (28 of 30 and 19 of 20 in ``final_eng``).

Draw of 247d609
---------------

The clean-checkout CI run of ``247d609`` (``ci_247d609``) draws its mutants
differently from ``final_eng``. It catches 29 of 30 over all modules and 19
of 20 in control logic, against bars of 26 and 14, with three mutants proved
equivalent and one set aside::

    all: 96.667 % (at least 85), 29 of 30 caught (3 others proved equivalent, 1 set aside)
    control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

Two mutants survive. They make the same changes as mutants 3 and 105 above,
and neither can change an output in functional operation. No case was added
and no bench file was changed. The mutant run was not repeated. The write of
``forward_word`` (mutant 25 above) is not in this draw, so it remains open as
described in Mutant 25, a further search.

.. list-table::
   :header-rows: 1
   :widths: 8 12 40 40

   * - mutant
     - draw
     - change
     - verdict
   * - 23
     - all
     - bit 7 of ``8'(sum_offset_1 >> top_factor_log_1) + 8'(m)`` stuck at 1 in ``top_partial`` (``prediction_array.sv`` line 1551)
     - changes no output, shown by a SAT proof of the mutated gates
   * - 106
     - control
     - ``read_state != READ_CROSS`` stuck at 1 for ``gather_row_patch`` (``reference_fetch.sv`` line 1888)
     - changes no output while ``test_mode`` is low, by argument, and the reloaded value was compared in every bench run

Mutant 23
~~~~~~~~~

In ``mutants/mutated.v`` the mutant's select bit is ORed into bit 7 of an
adder that adds 3 to ``sum_offset_1 >> top_factor_log_1`` and whose sum is
compared with 1. That is group 1, lane 3 and entry 1 of the loop at lines
1548 to 1553, as for mutant 3. The comparison has one load, the multiplexer
that puts ``top_group[1][3]`` into the sum of entry 1, and the result of that
multiplexer is taken only when ``top_factor_log_1`` is 1 (the condition at
line 1550, with the factor set to ``log2w_1 - 2`` at line 1541). With a
factor of 1 the shifted 8-bit offset is at most 127, so the sum lies between
3 and 130. It never equals 1, and with bit 7 forced it is at least 128, so
the comparison is false in the design and in the mutant for every state.

We checked this on the netlist's own gates. The eight assignments from the
factor's subtraction to the gated multiplexer were copied from
``mutated.v`` into a small module, which was instantiated once with the
select bit at 0 and once at 1. ``sat -prove`` in Yosys shows that the two
outputs are equal for all inputs (513 variables, 1,343 clauses). With the
gate on the factor forced open, the same proof fails with ``log2w_1`` 2 (a
factor of 0) and ``sum_offset_1`` 254, which shows that the check can fail.
The module was kept outside the repository.

Mutant 106
~~~~~~~~~~

The mutated select drives only the multiplexer in front of the four bits of
``gather_row_patch``. The design loads the register at line 1899 in every
state except ``READ_CROSS`` and holds it there, because the ``cross_emit``
branch at lines 1900 to 1912 moves only the other geometry. The mutant also
loads it in ``READ_CROSS``, from the same expression of ``fields``. The two
can differ only if ``fields`` changes after the last load before
``READ_CROSS``, and that cannot happen while ``test_mode`` is low:

- ``fields`` is loaded at line 2486 on a gated clock whose enable is
  ``issue_valid && issue_ready`` (line 2480), and ``issue_ready`` requires
  ``READ_IDLE`` (line 2509).
- ``READ_IDLE`` leads only to ``READ_CORNER`` (line 2398), which leads to
  ``READ_ENTRY`` or ``READ_MAIN`` (line 2406). ``READ_CROSS`` is entered only
  from ``READ_MAIN`` (line 2424).
- The edge that leaves ``READ_CORNER`` loads ``gather_row_patch`` from the
  new ``fields``, and the loads in ``READ_ENTRY`` and ``READ_MAIN`` use the
  same value.
- ``READ_CROSS`` leads only to ``READ_DONE`` or ``READ_IDLE`` (lines 2430 to
  2436), so ``fields`` holds until the block has finished.

On entry to ``READ_CROSS`` the register therefore already holds the value
that the mutant loads again, and its two readers (lines 1925 and 1970) see
no difference. To confirm the argument, we added counters to a copy of the
engine RTL kept outside the repository and ran the twelve runs on a
Verilator build. Every run passed.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - count over the twelve runs
     - cycles
   * - cycles in ``READ_CROSS``
     - 28,221
   * - of these, ``gather_row_patch`` differs from the value reloaded from ``fields``
     - 0
   * - of these, it differs from the value computed from ``issue_fields``
     - 8,113
   * - edges outside ``READ_IDLE`` at which ``fields`` changed
     - 0

The ``pdpc`` and ``errors`` runs do not reach ``READ_CROSS``. With the
comparison made against ``fields[13:9] >> 1`` instead, the counter reported
a difference in every ``READ_CROSS`` cycle of ``workload`` and ``modes``, which
shows that the comparison can fail.

The third row shows what the mutant would load if ``fields`` followed
``issue_fields``. That is the case with ``test_mode`` high, which opens every
clock gate. The engine's function is not defined in that mode, which the
top's ``core_reset`` run raises only during a reset, and the engine's bench
holds it at 0. signoff sets a test-pin mutant aside only for an input that
``[[inserted]]`` holds at 0, which covers ``scan_en`` but not ``test_mode``,
so the mutant stays a survivor.
