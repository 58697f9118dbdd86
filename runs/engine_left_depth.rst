Engine left depth words beside a larger block
=============================================

Four generated engine cases failed the reconstruction check at ``b752fb5``.
Each first mismatch was a 4x4 luma block on reference line 1 or 2 with a mode
that reads the left and lower left side. We built the engine bench with
Verilator as signoff builds it and ran each case with ``+test=ring``. The
cases were kept outside the repository.

.. list-table::
   :header-rows: 1
   :widths: 36 34 15 15

   * - case
     - first mismatch at ``b752fb5``
     - ``fc2960e``
     - ``a4786fe``
   * - ``random_plan(rng, 32, 24, luma_range=(4, 8))``, seed 2009
     - block 327, 4x4 at (72, 40), mode 10, line 1
     - pass
     - pass
   * - ``random_plan(rng, 64, 24, luma_range=(4, 16))``, seed 2019
     - block 286, 4x4 at (112, 48), mode 2, line 2
     - pass
     - pass
   * - ``random_plan(rng, 16, 24, luma_range=(4, 8))``, seed 2046
     - block 62, 4x4 at (40, 8), mode 11, line 1
     - pass
     - pass
   * - fixed partitions with 4x4 pairs above an 8x4 block, seed 11
     - block 11, 4x4 at (8, 8), mode 12, line 2
     - pass
     - pass

The random cases use ``engine_case(name, seed, 1, 1, plan_for)`` of
tests/gen_cases.py with a chroma range of 4 to 8. The merge of the
throughput work on reference lines 1 and 2 (``ec6d78e``) fails all four the
same way, and ``fc2960e`` before it passes them, so the fault came in with
that work.

Cause
-----

In every case the reader's left neighbor is the 4x4 block two back, and the
block between is a larger block below that neighbor (8x4 or 16x4). A 4x4
block on lines 1 or 2 skipped its left depth words whenever its left
neighbor was one of the last two blocks and 4x4. The rule assumed that the
lower left group is the block before and is held by reconstruction, or is
unavailable. Reconstruction holds only 4x4 luma blocks, so with a larger
block between, the lower left samples came from a read that was never made.

This is an RTL fault. The model uses the larger block's samples, as H.266
makes them available, and the fixed RTL reads the same samples.

Fix
---

Reference fetch now skips the left depth words only where the left neighbor
is the block before, or the block two back with a 4x4 block between, which
matches the rule for the above-right group. A block that reads them waits
until every older block has written, because the block before is not 4x4,
so no forwarding path changes. An assertion (``left_unread``) checks that
a skipped lower left group is held or unavailable. With the old rule it
fails on the seed 2009 case at 33.3 us, before the mismatch.

The 4x4 pairs that the bench times never have a larger block between, so the
throughput figures are unchanged. Run at ``a4786fe`` (``signoff run
signoff/intra_engine.toml --only design,bench,goals -j 4``)::

    PASS  design       14 of 14 items passed, 8 s
    PASS  bench        15 of 15 items passed, 32 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: bench_ctu_cycles=13288 bench_issue_interval=8 frame_cycles=7.2021e+06

Run ``refline`` still issues all 480 dependent 4x4 pairs 8 cycles apart, and
coverage passes (``--only design,bench,coverage``, 8 of 8 items).

The bench's ``refline`` run later took a second case, ``engine/mrl_left``,
whose four readers have this shape. Its first reader fails at ``b752fb5``.
With the fix on that bench, ``refline`` passes both cases and issues all 488
dependent 4x4 pairs 8 cycles apart. Run at ``db791e4`` with the pending
rows of the case removed (``--only design,bench,goals,coverage,mutants -j
4``)::

    PASS  bench        15 of 15 items passed, 86 s
    PASS  coverage     8 of 8 items passed, 95 s
    PASS  mutants      2 of 2 items passed, 604 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: bench_ctu_cycles=13288 bench_issue_interval=8 frame_cycles=7.2021e+06

The mutants catch 28 of 30 over all modules and 19 of 20 in control logic,
as before. The same three survive (Engine mutant survivors), the third now
drawn as mutant 107 because the lines of reference fetch moved.

Further cases
-------------

We drew 24 more random cases (seeds 3001 to 3024, eight each of the three
generators above). Six blocks in them meet the condition, and seed 3023
failed at ``b752fb5`` (block 1024, 4x4 at (88, 112), mode 22, line 1). All 24
pass at ``a4786fe``, as do the 60 earlier random cases (seeds 2001 to 2060)
and 12 other fixed-partition cases.

Six fixed-partition cases still fail at ``a4786fe`` and at ``fc2960e`` alike.
Each of them decodes a 16x16 region with its right 8x16 half ahead of its
lower left 8x8 quadrant, an order that no coding tree gives, so they were not
followed further. None of the bench's own cases reaches the changed
condition except ``engine/mrl_left``.

The interface specification now states the decoding order that the engine
needs (section Decoding order) and leaves the samples of any other order
undefined, so these six cases lie outside the supported input. The case
generator holds every CTU it builds to that order and refuses the rest
before it decodes or writes anything. A plan with that 16x16 region, built
as the six cases were, now stops with::

    picture.DecodingOrderError: CTU (1, 0), unit (0, 0): its 7 luma blocks, from block 0 of the CTU,
      are not the leaves of a coding tree in decoding order

Regenerating every case with the check in place left every case file
unchanged, and the model's self-check (``tests/test_model.py``) holds a
refused and an accepted order of each kind.
