Second picture at the same CTU
==============================

A variant of the top's ``short`` case, with one block per 64x64 unit in row
0, made the top bench run ``registers`` fail in its second picture, the one
that the pending start begins as the first ends. The picture is one CTU wide
and two rows high, so engine 1 runs CTU (1, 0) in both pictures, from the
same streams::

    BENCH FAIL engine 1 reconstruction stream: beat 320 of block 4 (comp 1, 32x8 at 32,0, mode 0,
      cclm 1, mip 0 mode 0 transpose 0, ref_idx 0) mismatches in samples 0 1 2 3 4 5 6 7

Seeds 1 to 3 failed at the same beat, and the first picture passed. The
fault is in the RTL. The interface specification defines the samples by the
command stream and the above-line records, which were the same in both
pictures, and the model gives both pictures the same samples.

Cause
-----

We printed engine 1's references at each CCLM block in a scratch copy of the
RTL. The chroma samples above and left were the same in both pictures, but
the downsampled luma above the block was zero in the second. The above-line
load wrote the same words to the downsampled column line (luma store words
232 to 239) in both pictures. In the second, reconstruction then wrote zeros
over words 236 to 239 before the block read them.

That write is the unit copy. Before the first luma block of a new 64x64
unit, reconstruction copies the old unit's bottom row to the column line,
but only within one CTU, since a new CTU's column line comes from its above
record. It told the two apart by the CTU row and column of the old unit and
the new block. Within a picture an engine's next CTU always has other
coordinates. After a picture one CTU wide, an engine can begin the next
picture at its last CTU, and the new picture's first luma block (unit 0) then
looked like a unit change inside the CTU. The copy of the old unit 1 (x 64,
a 64x16 unit at the picture's bottom edge) wrote zeros over chroma x 32 to 63
of the loaded row. Only a CCLM block that reads that part of the above row
sees it, and the case's original blocks had none.

Fix
---

Reconstruction now marks the unit's CTU as closed when that CTU's last block
(``ctu_last``) leaves it, and a unit change after that copies only the right
column, as at any new CTU. The specification's luma-store map now says how
the downsampled lines are filled and that a CTU is new after ``ctu_last``,
not by its coordinates. No assertion was added, because the only rule that
the copy could be held to is the fix itself.

The new engine case ``engine/repeat`` is one CTU of row 1 in a picture one
CTU wide. Every unit is one 64x64 luma block and one 32x32 CCLM chroma block
(LM_T, LM, LM_L, LM). The engine bench's ``cclm`` run plays it after its own
case and then again with no reset, as a second picture, with the above line
restored to the case's start. Regenerating every case gives the committed
files unchanged. On the RTL before the fix the second picture fails at the
first CCLM block (run ``engine_old``, at ``cf7b825``)::

    fail run/test=cclm: BENCH FAIL reconstruction stream: beat 512 of block 1 (comp 1, 32x32 at 0,0,
      mode 0, cclm 3, mip 0 mode 0 transpose 0, ref_idx 0) mismatches in samples 0 1 2 3 4 5 6 7,
      after: case engine/repeat again, with no reset

Results
-------

Before is ``cf7b825`` (the test without the fix), after is ``0b75977``. The
signoff runs were at 2 threads, each with its own output folder under
``build/signoff``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - check
     - before
     - after
   * - engine bench (``engine_old``, ``engine_bench``)
     - 14 of 15 items, ``cclm`` fails
     - 15 of 15
   * - top bench (``top_bench``)
     - not run
     - 10 of 10
   * - top ``registers`` with the variant case, seeds 1 to 3
     - fails at beat 320 of block 4
     - passes
   * - engine ``cclm`` run, cycles
     - 32,574 (without the new case)
     - 48,276
   * - engine, twelve runs, cycles
     - 528,330
     - 544,032
   * - engine coverage, lines and branches (``engine_coverage``)
     - 99.75% and 99.64% (``ci_fd894d4``)
     - 99.75% and 99.64%
   * - top coverage, lines and branches (``top_coverage``)
     - 99.59% and 99.38% (``ci_fd894d4``)
     - 99.59% and 99.38%
   * - engine mutants, all and control (``engine_mutants``)
     - 29 of 30, 19 of 20 (``ci_fd894d4``)
     - 29 of 30, 19 of 20 (survivors: the ``top_partial`` sum bit and the ``READ_CROSS`` condition, as before)
   * - top mutants, all and control (``top_mutants``)
     - 27 of 30, 19 of 20 (``ci_fd894d4``)
     - 27 of 30, 19 of 20 (26 of 30 by the main bench alone, the same four survivors as before)
   * - ``ctu_cycles`` (engine, top) and ``issue_interval``
     - 13,288, 13,190 and 8
     - 13,288, 13,190 and 8

Not checked
-----------

- The top's variant case is not kept. The top's runs with it (all six pass
  after the fix) were made outside signoff on a scratch copy, and the top
  bench has no second picture at the same CTU of its own.
- Gatesim was not run.
- Only this path was traced. In the engine's RTL the CTU's coordinates are
  read only here and in ``rec_info``. Reference fetch takes the CTU's context
  from the scheduler at each CTU start. No other stream with a repeated CTU
  was tried.
