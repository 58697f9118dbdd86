Bench run time
==============

Both benches pass, and their runs took 51 s of simulation together. We keep
the two benches' runs under 40 s together, the bound that signoff sets for
one level's runs, because gatesim and mutants repeat every run many times. We
measured where the time goes and cut the cycles that no check needs. The
RTL, the workload cases and both figures are unchanged.

Measurement
-----------

The times below come from ``signoff run signoff/intra_NAME.toml --only
lock,design,bench -j 2``, from profiles of single runs (``perf record`` on
the bench that signoff built), or from the runs' own logs. The machine was
shared with a detailed route of the engine and a clock tree of the top, with
a load average of 10 to 14, so a run's processor time changed by up to a
factor of two between repeats. The cycle counts do not change, so the
comparisons rest on them.

The bench check's time includes the build. At 2 threads it splits as follows
(run ``base``, at ``77732fa``).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - level
     - Verilator
     - C++ compile
     - runs, wall
     - check
   * - engine
     - 2.7 s
     - 20 s
     - 10 s
     - 39.7 s
   * - top
     - 11.6 s
     - 35 s
     - 16 s
     - 69.9 s

The build is set by the size of the RTL and by signoff's own compile options
(``-O1``, no object cache), which the configuration cannot change, so the
check's time at 2 threads cannot fall below about 30 s for the engine and
55 s for the top. What the project controls is the runs, which signoff adds
up as ``rtl_simulation_s``.

A run's time is the design's model. In a profile of the top's ``workload``
run, 74% of the samples fall in the engine's code and most of the rest in the
top's own logic and the scheduler. The bench's drivers and checkers, the
reading of the case files and the X initialization of its arrays take 1 to 2%.
The engine simulates about 30,000 to 40,000 cycles a second and the top about
9,000 to 15,000, and an idle engine costs about as much as a busy one. The
time therefore follows the cycles that a run needs.

Cause
-----

Three runs spent cycles that their checks do not need.

- ``ring`` (engine) held ``rec_ready`` high 20% of the time in stretches of
  up to 300 cycles. The engine then stalled on its output for most of the run,
  which took 166,102 cycles. The ring does not need that to fill. The command
  stream delivers residual beats faster than 4x4 and 8x8 blocks consume them,
  so the ring reaches 1,026 words even with ``rec_ready`` always high.
- The stale ``ctu_allow`` picture of ``interlock`` (top) was seven columns
  wide, so that column 5 of row 1 waited for column 6 of row 0 as in the
  specification's example. Three columns reach the same state, since row 1's
  column 1 then waits for row 0's last column in the same way. Row 0's extra
  four CTUs took about 22,000 cycles with three engines idle.
- The nine-row picture of ``interlock`` runs its rows one after another,
  since one column lets no two rows overlap. A CTU of its mixed blocks takes
  about 10,000 cycles, and a CTU of one block per 64x64 unit about 5,000.

The top's ``workload`` (118,060 cycles) gives ``ctu_cycles``, and its rows
lag two CTUs by the interlock rule, so it stays as it is. The engine's
``modes`` case is packed to its shapes and modes, and its stimulus costs
3% of its cycles.

Change
------

- ``ring`` stalls ``rec_ready`` for 2,000 cycles in every 6,000 and keeps it
  high in between. The ring fills and ``cmd_ready`` stays low in each stall.
  The ring still peaks at 1,029 words against the run's bar of 1,000.
- The stale ``ctu_allow`` picture (``top/stall``) is three columns wide. The
  bench derives the held CTU from the picture's width, so row 0 is held in
  column 2 from its first beat until row 1 has ended column 0 and 1,000
  cycles more, and row 1's column 1 must not start on the stale level.
- Rows 4 to 6 of ``top/rows9`` hold one block per 64x64 luma unit and per
  32x32 chroma unit, with the usual mode mix. They take their blocks from a
  generator of their own, and the shared generator still draws the mixed
  blocks of those rows on a copy of the picture, so rows 7 and 8 keep their
  blocks, modes and residual kinds. Rows 0 to 3 are unchanged. The picture
  still has nine rows and the engines keep their own stalls.

Results
-------

Cycles of the changed runs and of each bench, before (``77732fa``) and after
(``447b7b9``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - run
     - cycles before
     - cycles after
   * - engine ``ring``
     - 166,102
     - 47,851
   * - top ``interlock``
     - 130,953
     - 97,624
   * - engine, twelve runs
     - 646,581
     - 528,330
   * - top, six runs
     - 319,221
     - 285,892

The runs' processor seconds (``rtl_simulation_s``) and the check's time,
from signoff runs at 2 threads with a load average of about 10. The first
pair was run 20 minutes apart, the other two back to back.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - pair
     - engine runs
     - top runs
     - both benches
     - checks (engine, top)
   * - 1, before
     - 19.9 s
     - 31.5 s
     - 51.4 s
     - 39.7 s, 69.9 s
   * - 1, after
     - 16.8 s
     - 21.0 s
     - 37.8 s
     - 41.3 s, 69.5 s
   * - 2, before
     - 24.1 s
     - 28.5 s
     - 52.6 s
     - 47.7 s, 84.1 s
   * - 2, after
     - 19.8 s
     - 29.3 s
     - 49.1 s
     - 41.7 s, 80.6 s
   * - 3, before
     - 21.9 s
     - 30.8 s
     - 52.7 s
     - 45.7 s, 85.9 s
   * - 3, after
     - 21.4 s
     - 24.7 s
     - 46.1 s
     - 47.9 s, 84.9 s

The same binaries run two at a time outside signoff, before and after in
turn, gave 53.5, 56.0 and 54.0 s before against 48.0, 47.8 and 43.8 s after.
The cycles fall by 18% at the engine and 10% at the top, and the seconds of
both benches by 10 to 15% when before and after run back to back. The two
benches' runs stay under 40 s together only when the load is light (pair 1).
At a load average of 10 they take 44 to 49 s. The checks' times do not
change, because the build dominates them.

Coverage and mutants
--------------------

Coverage (``--only lock,design,bench,coverage -j 2``) is the same at both
levels as in the last clean CI run.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - level
     - lines
     - branches
   * - engine
     - 3,580 of 3,589 (99.75%)
     - 1,670 of 1,676 (99.64%)
   * - top
     - 3,840 of 3,856 (99.59%), 99.6% by the main bench alone
     - 1,771 of 1,782 (99.38%), 99.4% by the main bench alone

Mutants (``--only lock,design,bench,mutants -j 2``) give the same verdicts as
the last clean CI run. The engine catches 29 of 30 and 19 of 20 in control
logic, with survivors 23 and 106 (945 s). The top catches 27 of 30 and 19 of
20, with survivors 3, 8, 21 and 93, and 26 of 30 and 19 of 20 by the main
bench alone (1,654 s). The figures stay at 13,288 (engine) and 13,190 (top)
cycles for ``ctu_cycles`` and 8 for ``issue_interval``.

Before the full runs, each case change was tried against the coverage data of
the last clean CI run, by running only the changed run with signoff's
coverage build and comparing the points reached. The eight mutants that
``interlock`` catches first at the top (5, 6, 18, 91, 101, 102, 103 and 105)
all fail within rows 0 to 4 of the nine-row picture, before the stale
``ctu_allow`` picture starts.

The ring check still fails on a bad input. With ``+gap_percent=70`` on the
command stream the ring peaks at 838 words and the run ends with::

    BENCH FAIL ring: the residual ring held at most 838 words, short of the 1000 that a near-full ring needs

What was tried and not kept
---------------------------

- Larger average blocks (512, 1,024 or 2,048 luma samples) in every row of
  ``top/rows9`` saved 6,000 to 18,000 cycles but lost 4 to 15 coverage points
  (MIP weight rows, angle table entries and two branches).
- One block per unit in rows 3 to 6, or 0 and 3 to 6, lost 5 and 9 points.
  All ten variants that changed rows 7 and 8 lost a branch of the window
  search in ``prediction_array`` that only those rows reach.
- One block per unit in row 0 of ``top/short`` saved 830 to 2,221 cycles in
  ``backpressure``, ``core_reset`` and ``fabric_reset``. With it,
  ``registers`` fails in its second picture, the one that the pending start
  begins as the first ends, at engine 1's first CCLM block of the row::

      BENCH FAIL engine 1 reconstruction stream: beat 320 of block 4 (comp 1, 32x8 at 32,0, mode 0,
        cclm 1, mip 0 mode 0 transpose 0, ref_idx 0) mismatches in samples 0 1 2 3 4 5 6 7

  The first picture of the same run passes, and seeds 2 and 3 fail at the
  same beat. The second picture repeats the first one's streams, so the
  engine's output differs between two pictures with the same input. The case
  was not kept here. The cause, a unit copy in the reconstruction that took
  a picture starting at the last CTU's coordinates for the same CTU, was
  traced and fixed afterwards (:doc:`second_picture`).

Not checked
-----------

- Gatesim was not run on the changed runs.
- The share of the fabric clock's edges in the top's simulation time was not
  measured.
- The extra ``wide`` bench of the top is unchanged. It takes about 15 s,
  counts for coverage and mutants but not in the bench check or at a release.
