Top mutant survivors
====================

The top's mutant run ``final_top`` (``f4d06c6``) caught 26 of 30 over all
modules and 17 of 20 in control logic. Seven mutants survived, all inside
engine instances: six in the engine's own logic and one on a clock gate's
test pin. We repeated the runs of each survivor on the mutated bench that
signoff builds (``+signoff_mutant=N`` on a build of ``mutants/mutated.v``
with the bench of this branch), and traced the others in the RTL. Where a
condition had to be counted, we used a copy of the engine RTL with prints
added, kept outside the repository. The RTL was not changed.

.. list-table::
   :header-rows: 1
   :widths: 8 10 44 38

   * - mutant
     - draw
     - change
     - verdict
   * - 0
     - all
     - bit 9 of ``first_above`` stuck at 1 where ``other_first_above`` selects it, engine 3 (``reference_fetch.sv`` line 1481)
     - changes no output, by argument
   * - 3
     - all
     - ``!near_cclm`` stuck at 1 in ``picking``, engine 0 (``prediction_array.sv`` line 671)
     - changes latency only in every run
   * - 8
     - all
     - bit 0 of ``state`` inverted in the compare with ``RUN`` that feeds ``started``, engine 1 (``region_scheduler.sv`` line 138)
     - changes no output, by argument
   * - 21
     - all
     - ``test_mode`` stuck at 1 at the enable of engine 0's engine clock gate
     - clock gate held open, not followed
   * - 93
     - control
     - ``advance`` stuck at 1 for ``shift_3``, engine 2, lane 0 (``prediction_lane.sv`` line 177)
     - not reached by any stimulus we tried
   * - 96
     - control
     - ``rst_n`` inverted for ``earlier_x_end``, engine 3 (``reference_fetch.sv`` line 2166)
     - caught by the workload's new interval check
   * - 103
     - control
     - ``store_idle`` stuck at 1 in ``ctu_start``, engine 1 (``region_scheduler.sv`` line 90)
     - caught by the new picture at the end of ``core_reset``

New tests
---------

Mutant 96 holds ``earlier_x_end`` at its value from reset, so a block whose
left neighbor is the 4x4 block two back no longer sees it and waits for
the stores. Every sample stays right, but engine 3 issues a dependent 4x4
block 10 cycles after the one before. The top's workload run measured the
interval and printed it as a figure without judging it. It now fails any
dependent 4x4 pair of any engine over 8 cycles, as the engine's ``pdpc`` and
``refline`` runs do. With the mutant::

    BENCH FAIL workload: engine 3 issued a dependent 4x4 block 10 cycles after the block before it, over 8

Mutant 103 lets a CTU start while reference fetch still initializes its
stores after reset. The above-line words that arrive then are lost under
the initialization writes. The only CTU that can start that early is an
engine's first after a reset, and only when its row needs no wait. For a
row after the first, that needs the engine above to be disabled, whose rows
then count as finished. ``core_reset`` now ends with two short pictures two
CTUs wide (``top/records`` and ``top/no_engine0``). The first runs row 0 on
engine 0 alone and leaves its bottom rows in the above-line records. The
start of the second is written while ``core_rst_n`` is held. It has engine 0
disabled, so engine 1 starts row 1 as soon as the reset ends and predicts
it from the first picture's records. The top-right block of each CTU has
mode 66, which reads record c + 1 as well. With the mutant::

    BENCH FAIL engine 1 reconstruction stream: beat 0 of block 0 (comp 0, 16x8 at 0,0, mode 45, cclm 0,
      mip 0 mode 0 transpose 0, ref_idx 0) mismatches in samples 0 1 2 3 4 5 6 7

The second picture showed that ``PROGRESS.ROWS_DONE`` counts only the rows
that enabled engines finish (1 here, in a picture of two rows). The
interface specification now says so, and the bench expects that count at
the end of every picture.

Survivors
---------

- Mutant 0 changes the held copy of the above side's first sample. It is
  used only as the outer tap of the [1 2 1] filter on the corner at the
  head of the left sequence. That smoothed corner is the main line's first
  entry for a mode whose main line is the left one and whose angle is
  negative (modes 19 to 33), and none of those modes is smoothed. Mode 34,
  the only negative angle that is, takes its corner from the above
  sequence. A top case with mode 34, planar and modes 2 and 66 on smoothed
  blocks of up to 16x16 on engine 3 passed with the mutant.
- Mutant 3 lets a small LM block (``near_cclm``) step through the picks
  that larger CCLM blocks make. The picks give the same extremes, so every
  run passes, but the beats come later. The workload's CTU takes up to
  13,337 cycles against 13,190, which is still within the 13,837 of the
  frame-time bound, so no stated limit tells the two apart.
- Mutant 8 makes ``started`` follow the STORE branch while the scheduler
  is in RUN. ``started`` is read only in LOAD and STORE, and it is cleared in
  WAIT_ALLOW before LOAD and in DRAIN before STORE, so nothing reads the
  changed value.
- Mutant 93 reloads lane 0's P4 shift while the array is stopped. The
  shift's inputs are held then, so the load can differ only when the array
  stops with an upsampled MIP beat in P4 and the next block's first beat
  in P3. In the instrumented copy we counted 896 such cycles in an engine
  case of MIP blocks 4 to 16 wide between other blocks and CCLM chroma,
  under the ``ring`` and ``backpressure`` settings and with 80% command gaps,
  and the array was never stopped in one of them, although it was stopped
  with an upsampled beat in P4 for 15,000 to 194,000 cycles a run. A top
  run of such a row on engine 2 under backpressure passed with the mutant,
  so it was not kept.
- Mutant 21 holds the engine's own clock gate open. It is not one of the
  engine logic survivors, and it was not followed.

Results
-------

Run ``top_mut_25e4631`` (``signoff run signoff/intra_top.toml --only
mutants -j 2``, 1,705 s) drew the same mutants::

    PASS  mutants      2 of 2 items passed, 1705 s
            note: all: 83.3% by the design's own bench alone, which is what binds at a release
            note: control: 95.0% by the design's own bench alone, which is what binds at a release

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - run
     - commit
     - all (main bench alone)
     - control
   * - ``final_top``
     - ``f4d06c6``
     - 26 of 30 (25)
     - 17 of 20
   * - ``top_mut_25e4631``
     - ``25e4631``
     - 26 of 30 (25)
     - 19 of 20

Mutants 96 and 103 are now caught by ``workload`` and ``core_reset``. The bars
are 26 of 30 and 14 of 20. The bench's design and bench checks pass on the
same commit (``--only design,bench -j 2``, 10 of 10 bench items). The six
main runs simulate 354 us against 349 us before, and took 25.8 s together
on a loaded machine, against 23.3 s in ``final_top``.

Not run
-------

- Gate-level runs of the changed ``workload`` and ``core_reset`` runs.
- No formal proof was made for mutants 0 and 8.

Coverage on the same commit (``--only design,bench,coverage -j 2``) stays at
99.6% of lines and 99.4% of branches, and the main runs took 24.4 s there.
