Engine setup timing: registered selects and register copies
============================================================

The engine missed setup by -899 ps at placement in the clean CI run of
``a2ddc8a`` (TNS -5,096 ns). These runs change the RTL alone against the
path families of that run's placed database. The flow, the constraints and
the outline are those of ``a2ddc8a``.

Every change passed ``signoff run signoff/intra_engine.toml --only
design,bench,goals -j 4`` before it was synthesized. Each run is ``make
BUILD=build/rN build/rN/intra_engine/synth.v``, then ``make BUILD=build/rN
THREADS=4 -o build/rN/intra_engine/synth.v build/rN/intra_engine/7_placed.odb``
on this machine, with 4 threads. The family tables come from OpenROAD's
``find_timing_paths`` on each placed database, one path per failing
endpoint, with the test controls held at 0, grouped by start and end
register with bit and copy indices removed.

Cause
-----

At ``a2ddc8a`` the failing endpoints fell into families of about -870 to
-900 ps in four units, with the fetch's window stage holding a quarter of
the TNS::

    -899.3    -68.3     88  u_reconstruct.u_blocks.head -> u_frontend.u_prefetch.head
    -897.5    -49.9     63  u_array.small_reach -> u_array.g_lane.u_lane.operand_1
    -896.3   -100.6    129  u_array.g_index_copy.left_index -> u_array.g_lane.u_lane.operand_1
    -880.1   -737.4   1094  u_fetch.refs_busy -> u_fetch.g_window.above_entries
    -871.6    -37.8     58  u_fetch.stream_log2w -> u_fetch.luma_first
    -870.3    -89.1    120  u_reconstruct.u_downsample.beat_two_rows -> u_fetch.forward_word
    -865.9   -617.0    938  u_fetch.refs_busy -> u_fetch.g_window.left_entries
    -858.7    -61.4     80  u_fetch.fields -> u_fetch.window_above

(worst slack in ps, summed slack in ns, endpoints, start and end families.)

Most of them share one shape. A select is decoded in the cycle of its use
from several registers or from a late handshake, and it then drives tens to
hundreds of mux selects through a buffer ladder of 300 to 700 ps.

- Reconstruction's ``take`` waited on its slot flags, which decode the beat
  position against the block's size, and then selected the 88-bit head of
  the residual prefetch queue and the 110-bit head of the output queue.
- ``refs_busy``, ``flush`` and ``window_first`` formed the window stage's
  window number, whose test for window 0 selected about 600 sample bits
  ahead of the smoothing adders.
- The forwarded word was picked by a chain of twelve address matches, and
  the last main sample by a chain of fifteen compares.
- The co-located luma stream, the tile writes and the sequencer decoded the
  beat or tile position in the same cycle as the data they select.

Changes
-------

- The residual prefetch queue and the output beat queue keep their places
  in a ring read through a mux (``HEAD_MUX`` of ``stream_fifo``), so push
  and pop move only one-hot pointers (``7205987``).
- Reconstruction registers the head beat's slot flags from the next block
  and position (``35888f1``). Luma downsampling registers which tiles leave
  when the beat is taken (``8995064``). The tile write's patches, halves
  and addresses are registered as the tiles arrive (``f480d1d``).
- In reference fetch, ``cross_emit`` only picks the gather entries and the
  window's clock gate (``4bc2cf7``). The window stage's tests for window 0
  and for each side's last window (``9b89657``), its single-step,
  first-window and emit selects (``fcc1973``), and the co-located stream's
  lane picks (``2cc944e``) are registered from the next state. Each of the
  14 sequence entries and 8 earlier samples has its own copy of its select
  (``c233429``).
- The forwarded word is an AND-OR of a one-hot pick, where the stage's
  entry masks the spilled one (``b3986a4``). Availability compares each
  bypass candidate's marker before the choice (``1f4c88b``), and the
  assembly stage has its own copy of the block's component and groups
  (``94adde9``).
- In the prediction array the four short extension entries are chosen
  one-hot, with a copy for each line, the window bases have 32 copies
  instead of 16 (``31cb5c8``), the last main sample is picked one-hot
  (``833816c``), the sequencer's end-of-row and end-of-block flags are
  registered (``bb5eb4d``), and so are each beat's MIP upsampling rows and
  each lane's top-row flag and reduced column (``30e914d``).

No change adds a cycle to any path. Every registered select has an
assertion that holds it to the combinational value it replaces, and the
one-hot forward pick has one that at most one word is picked. Each of the
14 was seen to fail in the engine bench, in a scratch checkout, with one
input made wrong: a flag or pick formed from the present instead of the
next position, a position or place off by one, a term dropped from a
select, a copy loaded with a flipped bit or another test, the output
queue's space check relaxed to three beats or its pop left ungated, and
the forward match made blind to the half.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 10 12 10 10 9 14 14 8

   * - run
     - commit
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - cells after synthesis
     - cells placed
     - SLVT
   * - ``ci_a2ddc8a``
     - ``a2ddc8a``
     - -899
     - -5,096
     - +10.28
     - 164,062
     - 169,722
     - 6.2%
   * - ``engtiming_r1``
     - ``4bc2cf7``
     - -1,039
     - -5,543
     - +8.58
     - 165,132
     - 171,029
     - 5.3%
   * - ``engtiming_r2``
     - ``833816c``
     - -960
     - -4,887
     - +10.26
     - 164,879
     - 170,392
     - 5.3%
   * - ``engtiming_r3``
     - ``2cc944e``
     - -982
     - -4,759
     - +8.89
     - 165,170
     - 171,071
     - 5.5%
   * - ``engtiming_r4``
     - ``f480d1d``
     - -1,116
     - -5,725
     - +10.25
     - 165,471
     - 171,305
     - 4.6%
   * - ``engtiming_r5``
     - ``fcc1973``
     - -1,170
     - -4,550
     - +10.26
     - 165,649
     - 171,411
     - 4.7%
   * - ``engtiming_r7``
     - ``c233429``
     - -1,027
     - -4,358
     - +10.25
     - 166,105
     - 171,984
     - 4.9%
   * - ``engtiming_r8``
     - ``94adde9``
     - -943
     - -4,443
     - +10.25
     - 164,803
     - 170,848
     - 5.0%
   * - ``engtiming_r9``
     - ``30e914d``
     - -842
     - -3,842
     - +10.25
     - 164,889
     - 171,127
     - 5.0%

Runs ``engtiming_r1`` to ``r5`` and ``r7`` to ``r9`` placed the commits
named, the later ones holding the earlier changes. ``bb5eb4d`` was
synthesized (``engtiming_r6``) but not placed. Every run kept hold above
+8.5 ps, and the placer's design area stayed between 29,020 um2 (71%) and
29,315 um2 (72%).

The families of ``a2ddc8a`` against ``engtiming_r9``, with each unit's
share of the TNS (in ns)::

    a2ddc8a   r9       family
    -899.3    cut      u_reconstruct.u_blocks.head -> u_frontend.u_prefetch.head
    -897.5    cut      u_array.small_reach -> u_array.g_lane.u_lane.operand_1
    -896.3   -662.4    u_array.g_index_copy.left_index -> u_array.g_lane.u_lane.operand_1
    -880.1   -170.2    u_fetch.refs_busy -> u_fetch.g_window.above_entries
    -871.6    cut      u_fetch.stream_log2w -> u_fetch.luma_first
    -870.3    cut      u_reconstruct.u_downsample.beat_two_rows -> u_fetch.forward_word
    -858.7    cut      u_fetch.fields -> u_fetch.window_above
        -    -842.3    u_fetch.g_assembly_copy.low_fields -> u_fetch.window_above
        -    -803.3    u_array.g_block_copy.vertical_copy -> u_array.g_lane.u_lane.operand_1
    -766.3   -803.3    u_array.alpha_3 -> u_array.g_lane.u_lane.sample
        -    -800.8    u_reconstruct.beat_y -> u_reconstruct.g_depth_slot.held_data
        -    -795.3    u_array.width -> u_array.g_index_copy.left_index

    a2ddc8a   r9       unit
    -2,116     -930    fetch to fetch
    -2,015   -1,999    array to array
      -279     -124    reconstruction to reconstruction
      -127      -34    reconstruction to fetch
      -147       -1    reconstruction to output stage and front end

("cut": no endpoint of the family fails. "-": the family did not fail, or
its start register did not exist.)

The best placed figures are those of the last commit, ``30e914d``
(``engtiming_r9``): WNS -842 ps and TNS -3,842 ns, against -899 ps and
-5,096 ns at ``a2ddc8a``. Most of the TNS left the fetch and the
reconstruction. The bar of -56 ps is not met, and the runs before ``r9``
show that the WNS of one placement is not a firm figure (below).

What limits it
--------------

- Placement varies more than the changes gain. ``r3`` and ``r4`` hold the
  same prediction array, yet its families moved by up to 260 ps and its
  TNS by 260 ns between them. The sequencer's families failed by up to
  1,008 ps at ``r7`` and not at all at ``r8``, whose array is the same. The
  fetch's block register landed far from its loads in ``r4`` and ``r5``
  (seven buffers, about 420 ps, before the first gate). A single placement
  does not judge a change of less than about 150 ps.
- The worst paths of ``r9`` are spread over four places at -800 to
  -842 ps: the fetch's assembly stage (bypass match, availability and
  substitution), the prediction array's first loop stage (block copies and
  reference entries through the window shifters and taps to the lane
  operands, 30 to 40 cells deep), its CCLM weighting in P4, and
  reconstruction's depth slots.
- The array's first loop stage cannot be split without another stage. The
  neighbor loop of the specification (I = 2 + P + 16/LANES = 8) allows
  none, so it needs a different window scheme.
- The luma-store grant is decided in one cycle from both sides. The
  fetch's reads (``cross_side``, ``fields``) and reconstruction's request
  meet in ``op_granted`` with the above line's transfer, and the grant
  returns to reconstruction's slot, tile and entry registers (-1,018 ps at
  ``r7``, -855 ps at ``r8``, -786 ps at ``r9``). Registering the request
  adds a cycle to every store operation, which the pair's idle time of
  about 1.7 cycles per block may not absorb. That was not tried.
- The sequencer's next-beat positions and window bases start from the
  block registers and take a multi-operand add and the window base
  selection (-795 ps at ``r9``).
- Synthesis shares logic between a register and its copy. The assembly
  stage's copy of the block fields also starts paths into the luma-store
  addresses and reconstruction at ``r9``.

Checks
------

At ``30e914d``, as at ``94adde9`` and ``c233429`` before it, in a clean
checkout (``signoff run signoff/intra_engine.toml --only
design,bench,goals,coverage,mutants -j 4``), every bench run passes with
``ctu_cycles`` 13,288, ``issue_interval`` 8 and the frame at 7.20 million
cycles, as before. Coverage is 99.7% of lines and 99.6% of branches. The
mutants meet both bars, with 29 of 30 caught over all modules (three more
shown equivalent, one set aside by signoff's rule for a RAM's pins) and 19
of 20 in control logic. The two survivors are two of the three in the run
record of the engine's mutants (bit 7 of the sum in ``top_partial``, and
``read_state != READ_CROSS`` stuck at 1 in ``gather_row_patch``). The
forwarded word's constant bit was not drawn this time. The masking of a
spilled entry by the stage's own entry is never exercised, because no
bench run reads such a word while both are held.

Not run: gate-level simulation of any netlist here, an equivalence check,
the clean-checkout CI run, and a second placement of any commit to measure
the spread. The placed figures carry the usual SS, ideal clock and
placement parasitics.
