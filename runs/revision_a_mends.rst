Revision A mends
================

Revision A at ``4b1d576`` was run against the interface specification,
H.266 and the requirements with short probes outside the benches. Seven
RTL faults were found, and probing the same cause as one of them found an
eighth. Each is mended at its cause, and each has a test in the project's
own benches that fails on the RTL of ``4b1d576`` and passes on the mended
RTL. The engine's hand-off SDC was also not the one that sign-off reads.

Faults and mends
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - fault
     - mend
     - test
   * - After a picture whose last CTU row is 8 to 56 lines high, the next row-0 CTU on that engine took the column line's leftover markers as its own, so groups of the unit to its right counted as available (wrong samples in luma and chroma, CCLM included)
     - reference fetch keeps a flag per column-line word, set when the running CTU writes the word and cleared at every CTU end; an unflagged word is loaded with the no-match marker (``7012f84``)
     - engine run ``edge`` plays ``engine/cut``: pictures one CTU wide, 56, 64, 8 and 16 lines high, with no reset between
   * - CCLM put its left picks ahead of its above picks, where H.266 (pSelDsY, pSelC) puts the above picks first; with tied luma picks the order picks the chroma values that are averaged
     - model and prediction array list the above picks first, on both the small-block and the per-cycle path (``c428785``)
     - engine run ``cclm`` plays ``engine/cclm_order`` (H.266 gives 512 for its Cb block; a hand derivation in ``tests/test_model.py`` holds the model to it); the new order also changes one block of ``engine/mip`` and one of ``top/workload``
   * - An illegal size whose clamped block needs two or more padding words (1x8, 2x8, 1x16, 2x16 and up, luma and chroma) let the next command beat in during the padding, and the engine hung; the padding could also overrun a nearly full ring
     - ``cmd_ready`` stays low while a padding word can still be due when a beat would land, and padding waits for ring room (``4f5fc1b``)
     - engine run ``errors`` plays ``engine/illegal_size`` (a 1x8 luma block and a 2x16 chroma pair)
   * - ``cclm`` on a luma block, or on a block sent with ``comp`` 3, made the array wait for downsampled luma that fetch never gathers (hang)
     - the front end clears ``cclm`` on every block taken as luma (``4c46ff6``)
     - run ``errors`` plays ``engine/cclm_field``
   * - ``mip`` on a chroma CCLM block left two downsampled-luma beats in fetch's buffer, so every later CCLM block took its luma two beats late until reset
     - the front end clears ``mip`` and ``ref_idx`` on every block taken as chroma (``f689623``)
     - run ``errors`` plays ``engine/luma_fields``
   * - With an unsupported chroma format and ``cfg_enable`` high the engine raised ``stat_error[0]`` but took and reconstructed the stream
     - the front end's enable is ``cfg_enable`` and format 4:2:0 (``7d18724``)
     - run ``errors`` offers a stream at formats 2, 0 and 3, then 1
   * - With an engine disabled, the rows below it started every column at once and overwrote above-line records that earlier rows had still to read
     - a row waits for the nearest enabled row above it, and counts as complete where there is none (``9ad70cb``); the model's interlock holds the same rule (``ddc27ca``)
     - top run ``interlock`` plays ``top/no_engine2`` (``ENGINE_EN`` 0xB, ``rec3_ready`` low a third of the time)
   * - Luma blocks of 8x8 and larger did not leave one sample per lane per cycle: reconstruction's tile slot held one tile set, the read of column x0 - 1 started late, the slots had no place behind them, and the luma-store pair served tile sets ahead of depth words
     - three queued tile sets, the left word read ahead, a place behind each depth and column-line slot for larger blocks, the left patch read ahead, and depth words ahead of unstarted tile sets for larger blocks (``1f86a4c`` to ``c7aa5d3``, ``98410d9``)
     - top run ``block_rate`` prints ``FIGURE luma_block_excess``, which a goal holds to 0
   * - ``make views`` handed off the final stage's SDC, which the flow writes with ``scan_en`` and ``test_mode`` free and at a 0 ps budget, and no shift-mode SDC
     - ``flow/scripts/handoff_sdc.tcl`` writes the SDC of each mode as sign-off reads it (``ddc386b``)
     - run on the placed engine of ``ddc386b`` (``VIEW_STAGE=7_placed``): the func SDC holds ``set_case_analysis 0`` on both controls with 600 ps budgets, the shift SDC ``set_case_analysis 1``

Before and after
----------------

The benches and cases of the mended head were run on the RTL of
``4b1d576`` (``rtl/`` checked out from it, everything else from the head
of the tests; ``signoff run --only bench``, runs ``mends_before_engine``
and ``mends_before_top``). A run stops at its first failure, so each run
shows one fault:

::

    fail run/test=cclm: BENCH FAIL reconstruction stream: beat 560 of block 25 (comp 1, 4x4 at 8,8, mode 0, cclm 1, ...) mismatches in samples 0 1 2 3 4 5 6 7, after: case engine/cclm_order
    fail run/test=mip: BENCH FAIL reconstruction stream: beat 6688 of block 245 (comp 1, 8x8 at 0,8, mode 0, cclm 1, ...) mismatches in samples 0 1 2 3 5 6 7
    fail run/test=edge: BENCH FAIL reconstruction stream: beat 1850 of block 115 (comp 0, 4x4 at 60,56, mode 66, ...) mismatches in samples 3 6 7, after: case engine/cut
    fail run/test=errors: BENCH FAIL errors: cmd_ready 1 rec_valid 0 with chroma format 2 (0 command beats taken)
    fail run/test=workload: BENCH FAIL engine 0 reconstruction stream: beat 8218 of block 4109 (comp 2, 4x4 at 0,56, mode 0, cclm 1, ...) mismatches in samples 0 1 2 3 4 5 6 7
    fail run/test=interlock: BENCH FAIL engine 3 reconstruction stream: beat 0 of block 0 (comp 0, 64x64 at 0,0, mode 66, ...) mismatches in samples 0 1 2 3 4 5 6 7, after: case top/no_engine2
    fail bench_luma_block_excess: 268 (at most 0)

The other checks of run ``errors`` were each seen to fail with the ones
before them switched off in a scratch copy of the bench: the 1x8 luma block
(``beat 27 of block 3 (comp 0, 1x8 at 8,8 ...) mismatches``), the 2x16
chroma pair and both ``cclm`` fields (watchdog, no transfer for 5,000
cycles), and ``engine/luma_fields`` with only the ``mip`` mend taken back
(``beat 544 of block 18 (comp 1, 16x8 at 16,0, mode 0, cclm 2 ...)
mismatches``). In ``top/no_engine2`` with engine 3's stream unchecked, the
first block of CTU (1, 0) mismatches as well, which is the fault as found.

The numbers given for the CCLM tie when the fault was found (350 against
512) do not fit one collocated luma value. With the collocated luma of
431 in the case, H.266 predicts 512 and the old order 561; the picks'
extremes (minY 350, minC 350 against 500, maxY 600, maxC 855 against 705)
are as found.

Cycles over which a luma block's beats leave at 8 lanes, every output
ready (top run ``block_rate``, planar and modes 17, 18, 50 and 51):

.. list-table::
   :header-rows: 1

   * - size
     - N/8
     - ``4b1d576``
     - mended head
   * - 8x8
     - 8
     - 10 to 11
     - 8
   * - 16x16
     - 32
     - 48 to 56
     - 32
   * - 32x32
     - 128
     - 196 to 212
     - 128
   * - 64x64
     - 512
     - 780
     - 512

At 4 lanes the mended engine gives exactly N/4 at every size (a scratch
build of the engine bench with ``LANES`` 4, not a signed-off
configuration). The CTU of 4x4 blocks is unchanged: ``ctu_cycles`` 13,288
at the engine and 13,190 at the top, ``issue_interval`` 8 at both.

Function checks of the mended RTL
---------------------------------

``signoff run --only lock,design,bench,goals,coverage,mutants`` at
``44a6042`` (runs ``mends_function_engine`` and ``mends_function_top``),
beside the engine's layout build:

.. list-table::
   :header-rows: 1

   * - check
     - engine
     - top
   * - bench
     - 12 runs pass
     - 7 runs and the extra run ``wide`` pass
   * - goals
     - ``ctu_cycles`` 13,288, ``issue_interval`` 8, frame 7,202,096 cycles
     - ``ctu_cycles`` 13,190, ``issue_interval`` 8, ``luma_block_excess`` 0
   * - coverage, lines and branches
     - 99.57% and 99.48%
     - 99.44% and 99.18% (99.4% and 99.2% by the top's own bench alone)
   * - mutants, all and control
     - 29 of 30 and 19 of 20 (survivors 23 and 106, as before)
     - 27 of 30 (26 by the top's own bench alone) and 19 of 20, the survivors of the run record of the top's mutants

The runs' simulation time (signoff's ``rtl_simulation_s``) read 16.5 s at
the engine and 29.3 s at the top in these runs, 45.8 s together, at a load
of about 18 processes on 15 cores. An earlier run of the same top bench on
a lighter load read 20.6 s. The bench time was not measured again on a
quiet machine.

Synthesis of the mended RTL: the engine 167,833 cells (signoff's size
check counts 164,890, buffers and ties aside, against at most 36,000, at
``0fa8832``), the top 17,790 cells, which signoff's size check passes at
17,780 against 21,000 (run ``mends_size``, at ``44a6042`` with the mended
engine's views from its global route).

Weaknesses found and left
-------------------------

- The place behind each column-line slot in reconstruction is never used.
  Coverage of every run of both benches leaves its lines unreached, and a
  scratch assertion on every engine run (at 8 and 4 lanes) confirmed that
  no column-line write of a larger block is ever refused: reference fetch
  reads the neighbor banks for the next block only after a larger block
  has retired, and the transfer states run before and after a CTU's
  blocks. It is about 100 flops and two clock gates. It was kept, since
  removing it would put the bank's grant into ``pred_ready``'s path.
- No bench run makes a column-line write wait for its bank, 4x4 blocks
  included, so that priority path is untested.
- Luma modes 55, 56, 58 to 62, 64 and 65 at 16x16 take about 30 cycles more
  than N/8 at 8 lanes (mode 58 at 32x32 about 188). The beats are not
  offered by the prediction array (``pred_valid`` low). These are the modes
  whose PDPC projects onto the left side (``pdpc_scale`` 0 or more), whose
  lanes need further passes, one of the cases of the specification's
  Neighbor loop timing by mode; the ``block_rate`` run leaves them out and
  the pass count per block was not checked against that section.
- A block whose size clamp changes its shape (a luma 8x8 sent as 2x16, for
  example) breaks the decoding order and trips the assertion on unread left
  groups in reference fetch. The tests keep to clamps that keep the shape.
- At 4 lanes, runs ``refline`` and ``pdpc`` see dependent 4x4 blocks 10
  cycles apart, before and after the mends; 4 lanes is not the built
  configuration.

Layout of the mended engine
---------------------------

The engine was built by make from an empty folder: ``make THREADS=12
build/intra_engine/final.gds`` at ``44a6042`` up to the route stage (run
``engine_mends_build``), beside CI, the function checks and the top's
placement. The first ECO run on it was stopped in its detailed route for a
landing (run ``engine_mends_eco``). ``make engine THREADS=12`` then redid
the ECO stage from the route stage's saved database and went on through
the final stage, GDS and views (run ``engine_mends_final``, at
``6cc01ad``, whose flow scripts, settings and constraints equal
``44a6042``'s). The ECO repeated the first run's figures exactly up to its
iteration 2:

.. list-table::
   :header-rows: 1

   * - stage
     - mended RTL (``44a6042``)
     - RTL before the mends (``7c8f7e1``, ``engine_eco_build``)
   * - synthesis, cells
     - 167,978
     - 166,460 (release)
   * - placed setup at SS
     - -923.4 ps (TNS -5,028 ns)
     - -1,148.37 ps
   * - tree, setup at SS; hold at SS and FF
     - -1,116.9 ps; +11.2 and +9.8 ps (11,268 hold buffers)
     - -1,205.8 ps; +13.6 and +0.2 ps
   * - global route
     - no overflow (12 min 26 s); 7,495 + 108 hold buffers; -1,558.5 ps (TNS -7,114.9 ns), hold +13.4 and +9.0 ps
     - no overflow; 6,591 + 65 hold buffers; -1,588.3 ps, hold +19.1 and +5.2 ps
   * - route stage, one round
     - 114,140 markers, 31 min 55 s, peak 47.7 GB
     - 110,770 markers, 19 min 38 s
   * - ECO repair (before it: SS -1,761.7 ps, hold -6.1 ps SS, -29.8 ps FF, extracted one round)
     - 1,418 slew and 31 capacitance misses: 1,464 buffers, 433 resized; 1,409 hold endpoints: 1,051 + 39 hold buffers
     - 1,485 slew buffers, 498 resized; 1,531 + 125 hold buffers
   * - ECO global route, every signal wire removed
     - 197,377 nets; no overflow after 23 rounds (25 min 15 s)
     - 192,573 nets; no overflow after 19 rounds (13 min 11 s)
   * - ECO detailed route, markers after iterations 0, 1, 2
     - 111,810; 46,393; 41,541 (iteration 3 running when the build was stopped for the landing at about 1 h 50 min of detailed routing)
     - 108,515; 45,443; 41,717 (1,722 after iteration 12)
   * - ECO detailed route, iterations 3 to 12
     - 9,470; 4,835; 3,162; 2,359; 1,928; 1,787; 1,578; 1,160; 966; **899** (3 h 10 min for iterations 0 to 12 at 12 threads, peak 47.7 GB)
     - 1,722 after iteration 12 (2 h 31 min at 14 threads)
   * - final stage, functional, extracted: setup at SS, TT, FF; hold at SS, TT, FF
     - -1,844.3, -1,131.9, -736.4 ps (TNS -7,604.8 ns at SS); hold -248.9, -272.6, -289.9 ps
     - -1,952.8, -1,082.0, -620.8 ps; hold -34.1, -50.5, -63.1 ps
   * - GDS
     - 208 cells, 0 errors
     - 207 cells, 0 errors

The markers of the route stage's round gather where those of the earlier
builds did, over the upper bus band west of the first luma store and in
the lower band at the west edge:

.. image:: engine_mends_route.png
   :alt: the mended engine after the route stage's round, 54,142 marker boxes of the report in red

The picture (``scripts/layout_picture.py --markers`` on ``10_route.def`` and
``10_route_drc.rpt``) draws the 54,142 marker boxes of the report, each as a
1 um square.

The routed engine with its 899 markers in red (``scripts/layout_picture.py
--markers`` on ``final.def`` and the ECO's ``11_eco_drc.rpt``); they stand
west of the first luma store's top edge, where the earlier builds kept
theirs:

.. image:: engine_mends_final.png
   :alt: the mended engine after the ECO's iteration 12, 899 marker boxes in red

Sign-off of the mended engine
-----------------------------

A whole ``signoff run -j 12 signoff/intra_engine.toml --record`` on that
layout (run ``engine_mends_signoff``, 1 h 30 min, started as soon as the
GDS was written, beside the views): **SIGNOFF FAIL**, 18 passed (lock,
design, bench, coverage, mutants, gatesim, goals, crossings, grid,
parasitics, corners, placement, exceptions, constrained, sdc, power, ir,
macros); equiv and structure failed; size, rtl, routing, drc, lvs, slack,
clocks and electrical open with their rows; frozen, antenna, rebuilt,
levels and faults not applicable; record wrote ``runs/signoff.csv``
(15 figures). Excerpts::

    FAIL  structure    3 of 6 items passed
      loop: 4 combinational loops not listed under [[allow]] what = "loop"
      undriven: 7 undriven nets and pins ... hold8166.A, hold8906.A, hold8912.A, hold9346.A, port_buffer_rec_ready.A and 2 more
      drivers: 11 nets with drivers that can fight ... above_grant, above_rvalid, above_write, cmd_ready, core_rst_n and 6 more
    FAIL  equiv        4 of 7 items passed
      outputs: 4 of 257 outputs differ from the synthesised netlist: above_write, cmd_ready, ctu_done, rec_valid
      registers: 45 of 16766 registers' next states differ from the synthesised netlist
    PASS  ir  drop/VDD 0.33429 % (at most 0.5); drop/VSS 0.40257 % (at most 0.5)
    OPEN  slack  setup/func/SS -1.8443 ns (13137 of 34514 endpoints); hold/func/FF -0.28989 ns, u_frontend.pin_data[46] to u_frontend.command[46]
    OPEN  drc  M4.S.2 27, M5.S.2 6, M4.AUX.3 4, V4.S.1-2-3 4, M4.S.1 2, all at x 188 to 196 um, y 97 to 107 um
    OPEN  lvs  56 shorts, VDD to VSS among them
    OPEN  routing  3 of 28 items passed, 268 shorts
    OPEN  electrical  slew 1,973 pins over at SS; capacitance 9 pins over
    OPEN  clocks  port_skew 91.8 ps at SS, 101 of 533 port registers over; clock slew 538 ps at TT

**A fault of the flow that this run shows.** The placement stage's port
buffers (``port_buffers logic``, since ``d78bf2e``) move each buffered
port to a new net ``port_net_NAME`` and leave the port's old net, which
bears the port's own name, on the buffer's other side. A netlist written
from the database then names that old net as the port, so the port has two
drivers and the new net none: ``final.v`` holds ``port_buffer_rec_ready
(.A(port_net_rec_ready), .Y(rec_ready))``, and ``port_buffer_rec_valid
(.A(rec_valid), .Y(port_net_rec_valid))`` makes a loop through
``rec_valid``. That fits every item of equiv and structure above, the
4 outputs and the loops of rtl, and its 15,254 differing registers, since
``core_rst_n`` is among the nets with two drivers. No earlier whole run
read a layout with these buffers (the release layouts predate them; the
partial run ``engine_eco_signoff`` left equiv and structure out). The mend
is to rename the old net before the port takes a net of its own; it is not
made, since it changes the layout from placement on. The engine's hold
(-249 ps at SS on ``u_frontend.pin_data`` into ``u_frontend.command``, with
538 ps of clock slew at those registers) is read by the flow's own timer
on the database as well, so it is not only the written netlist; its cause
was not read.

Top against the mended engine
-----------------------------

The top was built by make against the mended engine's views written from
its route stage (``make VIEW_STAGE=10_route THREADS=3
build/intra_top/final.odb``, run ``top_mends_build``), as the release top
was, beside the engine's ECO; the top's ECO and final stage ran while the
engine's ECO was still routing, so they read the route stage's views too.
Its GDS was not streamed and no sign-off run of it was made in this
session.

.. list-table::
   :header-rows: 1

   * - stage
     - mended RTL (``top_mends_build``)
     - release (``release_top``, ``8446b22``)
   * - synthesis
     - 17,790 cells
     - 17,278 cells
   * - tree, setup at SS; hold at SS and FF
     - -153.8 ps; +30.2 and +28.8 ps
     - -152.8 ps; +34.8 and +29.6 ps
   * - global route
     - -485.8 ps (TNS -197.0 ns), hold +38.6 and +29.0 ps; worst from ``u_cmd_spine_slice_1.in_ready`` into ``u_cmd_slice_1.out_data`` across engine 1 (622 ps in one wire buffer over the engine)
     - -178.6 ps, hold +33.6 and +29.8 ps
   * - route stage, one round
     - 23,285 markers
     - 19,358 markers
   * - ECO (before it -620.2 ps at SS, hold +30.4 SS, -1.5 FF)
     - 731 slew buffers, 51 resized; setup passes 317 resized; 3 hold buffers; new route, 27,893 and 15,932 markers after its two rounds
     - 553 slew buffers; 261 resized; 62 hold cells; 20,874 and 6,974 markers
   * - final, functional: setup at SS, TT, FF; hold at SS, TT, FF
     - -507.1, -280.6, -125.3 ps (TNS -176.8 ns at SS); +54.0, +35.1, +11.6 ps
     - -559.0, -177.5, +16.3 ps; +57.4, +39.6, +16.2 ps

The top's setup miss stays on the crossings between a spine slice and its
strip slice over an engine, now on the command side's ready.

Port nets and port-register gates
---------------------------------

Two faults of the flow stood behind the whole run's equiv and structure
failures. Both are mended, and the engine is being laid out again.

**Port buffers' net names** (placement stage, ``a36d203``). Each buffered
port now moves to a net that bears the port's name, and the net that the
logic keeps is renamed ``port_net_NAME`` first. The stage stops (FLW-58)
if any other net carries a port's name. On the engine's scan-stitched
database the check fails on the old code (``net above_grant carries the
name of port above_grant but is not on it``) and passes on the new, with
131 port buffers either way; the netlist written after the new code holds
``port_buffer_rec_ready (.A(rec_ready), .Y(port_net_rec_ready))``. The
placed engine is unchanged by the mend: -923.40 ps, TNS -5,028 ns, as
before.

**Port-register balance across clock gates** (clock-tree stage,
``e1c00ec``). A ``signoff run --only equiv,structure`` on the global-route
database of ``a36d203`` (run ``engine_pbfix_probe``, ``-D build=`` a
scratch folder whose ``final.odb`` is that database) passed structure
(6 of 6; 3 of 6 in the whole run) and still failed equiv::

    FAIL  equiv        5 of 6 items passed, 160 s
            fail registers: 42 of 16766 registers' next states differ from the synthesised netlist: g_port_copy[0].reset_copy, u_above.rdata_q[100], u_above.rdata_q[101], u_above.rdata_q[102], u_above.rdata_q[103] and 37 more

The balance after the tree moved a port register more than 25 ps from
the port registers' mean to the clock net of the nearest centred port
register, whatever gate that register was under. 41 of the above line's
read registers, clocked through their own gate
(``u_above.u_rdata_gate``), were moved to leaves of the engine's common
clock, so they load on every cycle; the reset copy of engine 0's port,
on the free-running clock, went under the engine's gate. The balance now
moves a register only to a register under the same gate (or straight from
the same clock port), and the stage stops (FLW-59) if a moved register's
gate changed. On the old clock-tree database the guard fires for
``u_above.rdata_q[100]`` (moved from under ``u_above.u_rdata_gate.u_icg``
to under ``u_engine_gate.u_icg``). The new tree moves 2 port registers
(``u_frontend.pin_data[26]`` and ``[28]``, within the engine's gate) and
leaves 136 in place; the old one moved 44 and left 94. The tree's timing
is unchanged: -1,116.9 ps at SS, hold +11.2 and +9.8 ps. The same
``--only equiv,structure`` on the new tree's database (run
``engine_pbfix_probe2``)::

    PASS  structure    6 of 6 items passed, 54 s
    PASS  equiv        6 of 6 items passed, 84 s
            note: compared only with scan_en = 0

The top places its port buffers with the tool's own command and moved no
port register in its tree, so neither fault is in the top's layout.

**Layout with both mends** (run ``engine_pbfix_build``: ``make
THREADS=12 build/intra_engine/10_route.odb``, placement at ``a36d203``,
the tree and what follows at ``e1c00ec``, from the saved scan-stitched
database of ``engine_mends_build``, whose earlier stages the mends do not
touch). It was taken to the route stage only; its ECO (about 3 h 50 min
with the detailed route) did not fit in the session.

.. list-table::
   :header-rows: 1

   * - stage
     - with the mends (``engine_pbfix_build``)
     - before them (``engine_mends_build``)
   * - placed setup at SS
     - -923.40 ps (TNS -5,028 ns)
     - -923.4 ps (TNS -5,028 ns)
   * - tree, setup at SS; hold at SS and FF
     - -1,116.9 ps; +11.2 and +9.8 ps (11,166 hold buffers)
     - -1,116.9 ps; +11.2 and +9.8 ps (11,268 hold buffers)
   * - global route
     - no overflow (8 min 24 s); 5,476 + 68 hold buffers; -1,349.0 ps (TNS -6,916.8 ns), hold +16.0 and +9.6 ps
     - no overflow (12 min 26 s); 7,495 + 108 hold buffers; -1,558.5 ps (TNS -7,114.9 ns), hold +13.4 and +9.0 ps
   * - route stage, one round
     - 107,354 markers, 27 min 45 s, peak 47.7 GB
     - 114,140 markers, 31 min 55 s, peak 47.7 GB

The markers of the route stage's round (53,085 boxes of the report, each
drawn as a 1 um square by ``scripts/layout_picture.py --markers``) lie
where the earlier builds had theirs:

.. image:: engine_pbfix_route.png
   :alt: the engine with both mends after the route stage's round, 53,085 marker boxes in red

The engine's hold after the ECO
-------------------------------

The engine's hold miss after the ECO (-289.9 ps at FF, into
``u_frontend.command``) is on the capture clock: the leaf net
``clknet_2_0_0_u_frontend.command_clk`` drives 14 registers about 45 um
from its buffer and delivers 543 ps of slew and 181 ps of wire delay to
``u_frontend.command[46]``. The ECO removes every signal wire, the clock's
too, and routes the block again; this net was 73.4 um after the route
stage (M2 7.5, M3 15.7 um) and 280.9 um after the ECO (M2 58.4, M3
89.2 um), outside its M4 to M6 layers, near the crowded spot west of the
first luma store (``report_wire_length`` on both databases of
``engine_mends_final``). The repair is timed on the route stage's wires:
hold was -6.1 ps at SS and -29.8 ps at FF there, after extraction. Of the
1,000 clock nets compared, 509 kept their length within 0.5 um and a
few grew by tens of microns (``clknet_1_1_0_engine_clk_regs`` 39.9 to
128.8 um).

**Attempt: keep the clock nets' wires through the ECO's new route.** On
the top's route-stage database (run ``top_keepclk_probe``, 3 threads, not
landed): the ECO with the wires of the 382 unchanged clock nets kept and
every other signal wire removed ran its global route without trouble, but
its first detailed-route round read 64,193 violations at 90% of the
round against 24,464 at 90% with every wire removed (27,893 at the
round's end, ``top_mends_build``), and was stopped. The kept wires have no router patches after the ECO's extraction
and the global route guides those nets again, so the router fights its
own old wires. The change was not committed.

**Attempt: repair hold after the ECO's route.** On ``engine_mends_final``'s
ECO database before fillers (``11_eco_routed.odb``, with the router's
patches), timed on the ECO's own SPEF at SS and FF with no new extraction
(run ``engine_hold_after_eco_probe``, 4 threads, an uncommitted script):
hold -289.88 ps on 2,524 endpoints (TNS -304.0 ns). ``repair_timing
-hold`` added about 7,870 cells (206,376 to 214,244, area +3.4%) and
stopped at -253.5 ps (TNS -112.0 ns, worst
``u_reconstruct.u_downsample.left_samples_q[26]``) with RSZ-0066, unable to
repair all within the setup it may take. It was stopped before its
incremental route. A repair after the route does not reach 0 with clock
leaves that late, so the clock nets' route itself has to hold: the crowded
spot west of the first luma store, which the clock nets cross, is the
cause to remove.

Sign-off of the mended top
--------------------------

The mended top's GDS was streamed with the Makefile's command
(``scripts/stream_gds.py`` on ``top_mends_build``'s final DEF, with the
mended engine's GDS of ``engine_mends_final``): 235 cells, 0 errors. A
``signoff run -j 8 --only`` every check but lvs and ir on it (run
``top_mends_signoff``, 1 h 33 min, against the engine's final views of
``engine_mends_final``) ends in **SIGNOFF FAIL**: 21 passed (lock,
design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure,
crossings, placement, macros, grid, power, corners, parasitics, sdc,
constrained, exceptions, goals); levels failed, since the engine's own
report says FAIL; routing, drc, slack, clocks and electrical open on
their rows; lvs was left out (it outgrows the machine's memory at the top)
and ir ran alone (run ``top_ir_mends``). Excerpts::

    OPEN  slack        38 of 42 items passed, 205 s
            fail setup/func/SS: -0.50708 ns (at least 0), u_rec_spine_slice_0.out_data[43]$_DFFE_PP_/QN to u_rec_slice_0.out_data[43]$_DFFE_PP_/D; 1281 of 9810 endpoints miss, by 178.5 ns in all
            fail output_setup/func/SS: -0.000951 ns (at least 0), u_rec_slice_1.out_data[94]$_DFFE_PP_/QN to scan_out[34]; 1 of 470 endpoints miss
    OPEN  electrical   7 of 13 items passed, 205 s
            fail slew/func/SS: 597 pins over; worst wire3222/A 1.656 ns (at most 0.32), wire2655/A 1.578 ns (at most 0.32)
    OPEN  clocks       14 of 16 items passed, 1205 s
            fail slew/func/TT: 101.78 ps (at most 60), u_config_crossing.command_error[2]$_SDFF_PN0_/CLK; 11 of 3956 pins over
    OPEN  routing      4 of 39 items passed, 1558 s   (15,833 violations, 4,467 shorts)
    OPEN  drc          3 of 21 items passed, 5539 s   (121,135 judged: M5.AUX.3 86,366, M5.W.3 24,052, M5.S.1 5,320, M4.W.3 3,713 and more)
    FAIL  levels       0 of 1 items passed, 0 s
            fail intra_engine: build/signoff/intra_engine/report.json says FAIL
    SIGNOFF FAIL intra_top (not signed off): 21 passed; failed: levels; open: routing, drc, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults; not run: ir, lvs, record

Hold is met at every corner (+54.0 ps SS, +35.1 ps TT, +11.6 ps FF). The
drc figure is three times the release top's in judged violations and of
another kind: two M5 rules (bends and widths) make up 110,418, lie mostly in
the spine between the two engine columns (x 300 to 400 um, 64,640 of
110,418) and along the die's west and east edges, outside the engines.
Their cause was not read.


Layout with both flow mends
---------------------------

The engine of ``engine_pbfix_build`` was carried from its saved route-stage
database to its views by ``make engine THREADS=12`` at ``57188d8`` (run
``engine_pbfix_final``; the GDS stream ran with the script of ``89a2c5d``,
committed while the ECO ran). The top was built beside it by make in a
folder of its own, against views written from that route-stage database
(``make BUILD=... VIEW_STAGE=10_route THREADS=3``, run ``top_pbfix_build``,
the top's synthesis netlist of ``top_mends_build`` taken over, since no RTL
or synthesis setting has changed since). Its GDS was streamed with the
mended script and the engine's final GDS: 243 cells, 0 errors.

.. list-table::
   :header-rows: 1

   * - stage
     - engine, both mends (``engine_pbfix_final``)
     - engine before them (``engine_mends_final``)
   * - ECO repair
     - 1,354 slew buffers in 1,217 nets, 356 resized, 744 + 86 hold buffers
     - 1,464 slew buffers, 433 resized, 1,051 + 39 hold buffers
   * - ECO global route
     - every signal wire removed (195,216 nets), no overflow after 19 rounds
     - 197,377 nets, no overflow after 23 rounds
   * - ECO detailed route
     - 106,478; 40,451; 37,004; 5,655; 2,322; 1,447 after iterations 0 to 5, **315 after iteration 12** (3 h 04 min at 12 threads, peak 46.3 GB)
     - 111,810; 46,393; 41,541 after iterations 0 to 2, 899 after iteration 12
   * - final, functional, extracted: setup at SS, TT, FF
     - **-1,622.2 ps** (TNS -7,396.8 ns), -914.5 ps, -538.1 ps
     - -1,844.3 ps at SS
   * - final: hold at SS, TT, FF
     - -312.0, -299.9, -289.0 ps
     - -248.9 ps at SS, -289.9 ps at FF
   * - GDS
     - 209 cells, 0 errors
     - 208 cells, 0 errors

The 315 markers left sit where the earlier builds had theirs, west of the
first luma store's top edge and in the lower band at the west edge:

.. image:: engine_pbfix_final.png
   :alt: the engine with both flow mends after the ECO's iteration 12, 315 marker boxes in red

The hold miss after the ECO stands as before (section "The engine's hold
after the ECO"): the ECO's repair is timed on the route stage's wires and
its new route moves the clock nets.

.. list-table::
   :header-rows: 1

   * - stage
     - top against the engine with both mends (``top_pbfix_build``)
     - top before (``top_mends_build``)
   * - tree, setup and hold at SS; hold at FF
     - -93.3 ps, +30.6 ps; +28.8 ps
     - -153.8 ps
   * - global route
     - -491.1 ps, hold +32.3 SS, +30.2 FF
     - -485.8 ps
   * - route stage, one round
     - 22,724 markers
     - 23,285 markers
   * - ECO
     - 759 slew buffers, 57 resized, 28 hold buffers; 28,446 and 16,162 markers after its two rounds
     - 731 slew buffers, 317 resized, 3 hold buffers; 27,893 and 15,932
   * - final, functional: setup at SS, TT, FF; hold at SS, FF
     - -457.1 ps (TNS -160.6 ns), -218.3 ps, -78.4 ps; +51.9 ps, +14.5 ps
     - -507.1 ps, -280.6 ps, -125.3 ps; +54.0 ps, +11.6 ps

The top's M5 violations: merged via cells
-----------------------------------------

The cause of the two M5 rules is the GDS stream, not the layout. The DEF
reader makes a via cell for each via of the DEF and names it after the via
(``VIA_VIA45_1_2_58_58``). The engine's GDS carries via cells of the same
names, drawn for the engine's own grid, and ``scripts/stream_gds.py`` read
it into the same layout, where a cell of an existing name takes the new
cell's shapes too. In the top's GDS of ``top_mends_signoff`` every M4 to
M5 via on the top's 0.12 um M5 straps so carried the engine's 0.312 um M5
plate: at x 6.08 to 6.40 um, y 107.44 um, the strap is 6.18 to 6.30 um and
the via's M5 shape 6.084 to 6.396 um, which the deck reads as M5 bends
(M5.AUX.3), a 96 nm width (M5.W.3) and spacing misses to the next wires
(M5.S.1) along each of the top's own straps. Seven via cells were merged
(VIA12 to VIA56 and the two generated grid vias).

Since ``89a2c5d`` the stream renames the DEF's via cells after the design
(``intra_top_VIA_VIA45_1_2_58_58``) before it reads any cell layout, and
stops with an error if a read adds shapes to the design's cell or to one
of its vias. A scratch copy of the script without the renaming, on the
same final DEF, reports the seven merged via cells and fails; the script
streams the same DEF with 242 cells and 0 errors, and the via's M5 shape
is then 6.18 to 6.30 um, the strap's width.

``signoff run --only drc`` on that GDS, with the layout and the engine
views of ``top_mends_signoff`` otherwise unchanged (run ``top_stream_drc``,
4 threads at low priority beside the layout builds), was stopped after 86
of its 511 windows, since it would not end within the session. signoff's
own reports of those 86 windows, against the same windows of
``top_mends_signoff``:

.. list-table::
   :header-rows: 1

   * - rule
     - ``top_mends_signoff``
     - ``top_stream_drc``
   * - M5.AUX.3 (M5 bends)
     - 40,290
     - 0
   * - M5.W.3 (M5 width an even multiple)
     - 9,555
     - 0
   * - M5.S.1 (M5 spacing)
     - 3,370
     - 38
   * - V5.M6.AUX.2
     - 15,788
     - 8,670
   * - every marker of the windows, judged or not
     - 123,929
     - 63,438

The other via rules (V2.M3.AUX.2, V4.M5.AUX.2, V7.M8.AUX.2) are unchanged
in those windows. A whole drc of the top with the mended stream has not
ended.

Also seen while reading the stream: the engine's GDS carries the kit's
standard cells, which the stream has already read from the kit's GDS, so
those cells take the same shapes twice. The shapes coincide, and this was
left as it is.

The top's worst crossing
------------------------

The top's setup miss at its global route (-491.1 ps at SS in the build
against the engine with the flow's mends, ``top_pbfix_build``) is the
command ready of engine 1's stream, from ``u_cmd_spine_slice_1.in_ready``
in the spine to ``u_cmd_slice_1`` in the west strip. Its repair buffers sit
where cells can stand: ``wire5545`` in the spine (309.0, 97.7 um),
``wire5544`` and ``wire12353`` in the channel between the engine rows
(207.8 and 190.3 um, y 182 um), ``wire5543`` in the south strip (157.4,
3.5 um), ``wire5542`` (106.8, 3.0 um) and ``wire5541`` in the west strip
(5.3, 87.2 um). The repair placed them on placement estimates, which run
straight over engine 0. The global route of the net from ``wire12353`` to
``wire5543`` goes round the engine instead: east along the channel on M2
to the spine's edge at x 307 um, down that edge on M3 and M5 to the south
strip, and west along it on M2, about 440 um for an estimate of about
180 um, most of it on M2. That one wire costs 675 ps at SS. The flow has no
mend for it yet: the buffering of nets that an engine column separates
has to follow the routes that the engine leaves open (M6 in its bus bands
and M7).

Sign-off with both flow mends
-----------------------------

**Top** (run ``top_pbfix_signoff``): ``signoff run -j 5 --only`` every
check but lock, design, bench, coverage, mutants, rtl, goals, drc, lvs and
levels, on ``top_pbfix_build``'s layout and GDS with the engine's final
views of ``engine_pbfix_final``, 14 min, beside the engine's whole run.
The function checks were left out since the top's RTL and netlist are
those of ``top_mends_signoff``, where they passed; drc was left out since
it took 92 min at 8 threads there and would not end within the session;
lvs outgrows the machine's memory at the top. Result: SIGNOFF FAIL, 14
passed (placement, size, structure, grid, equiv, crossings, parasitics,
corners, power, exceptions, constrained, sdc, gatesim, ir); macros failed;
routing, slack, clocks and electrical open on their rows. Excerpts::

    OPEN  slack        36 of 42 items passed, 229 s
            fail setup/func/SS: -0.45715 ns (at least 0), u_cmd_spine_slice_1.in_ready$_SDFF_PN1_/QN to u_cmd_slice_1.out_data[23]$_DFFE_PP_/D; 1458 of 9810 endpoints miss, by 206.6 ns in all
            fail output_setup/func/SS: -0.022604 ns (at least 0), u_rec_slice_1.out_data[94]$_DFFE_PP_/QN to scan_out[34]; 1 of 470 endpoints miss
            fail hold/func/FF: -0.01069 ns (at least 0), u_above_line_store.above_rdata[73]$_DFFE_PP_/QN to u_engine_0/above_rdata[73]; 12 of 9790 endpoints miss, by 0.05551 ns in all
    FAIL  macros       10 of 11 items passed, 309 s
            fail lef/intra_engine: 11 differences from the LEF that the layout was made with: the obstructions on LVTN, the obstructions on LVTP, the obstructions on RVTN, the obstructions on RVTP, the obstructions on SLVTN and 6 more
    OPEN  electrical   7 of 13 items passed, 227 s
            fail slew/func/SS: 926 pins over; worst wire3207/A 1.614 ns (at most 0.32), wire2958/A 1.33 ns (at most 0.32)
    OPEN  clocks       14 of 16 items passed, 521 s
            fail slew/func/TT: 101.75 ps (at most 60), u_config_crossing.command_error[2]$_SDFF_PN0_/CLK; 7 of 3956 pins over
    OPEN  routing      4 of 39 items passed, 845 s   (Cut_Short on V2 110, V3 25, V4 18 and more)
    PASS  ir           2 of 2 items passed, 716 s
    SIGNOFF FAIL intra_top (not signed off): 14 passed; failed: macros; open: routing, slack, clocks, electrical

Two of these come from building the top against the engine's route-stage
views and signing it off against its final ones. macros: the final
abstract's implant-layer obstructions (LVTN to SLVTP) reach 0.006 um
further towards the outline's top and bottom edges (0.037 to 174.659 um,
against 0.043 to 174.653 um); pins and metal obstructions are the same.
Hold at FF: 12 endpoints into engine 0's above-line read data miss by up to
10.7 ps; the top's tree and hold repair were balanced against the
route-stage model. A top built by make against the final views
(``VIEW_STAGE=final``, the Makefile's default) removes both causes; it was
not built in this session.

ir passed, but not as a test of its 'tool:' row: the engine's own run had
emptied its report folder as it began, so the top's power check counted
each engine with its Liberty power alone (total 56.48 mW, the top's cells
only), as the release top's first run did. The row stays.

**Engine** (run ``engine_pbfix_signoff``): the whole ``signoff run -j 10
--record`` on ``engine_pbfix_final``'s layout, beside the top's partial
run. It was stopped for the landing after 1 h 50 min, in its routing
check, which was checking two tiles again in parts (tile 17, over the
crowded spot, for 53 min); levels, goals and record did not run, so no
SIGNOFF line was printed and ``runs/signoff.csv`` was not written. ir
passed (signoff's drop within its bar). equiv and structure, which failed on the layout before the flow's
mends, pass, as do lock, bench, design, coverage, gatesim, placement,
mutants, grid, parasitics, corners, exceptions, constrained, sdc, power,
crossings and macros. Open on their rows (signoff/pending, with the
figures): size, lvs (30 shorts, was 56), drc (6 violations of M4.S.2 in the
108 windows, was 43 of five rules), rtl (170 registers, was 15,254),
electrical (1,904 slew pins at SS), slack (-1.622 ns; hold -312 ps at SS,
worst into a scan input of ``u_reconstruct.spill_column_far``) and clocks
(142 port registers over the skew bar, 259 clock pins over the slew bar,
worst 362.3 ps at ``u_frontend.command[8]``). Excerpts::

    PASS  structure    6 of 6 items passed, 129 s
    PASS  equiv        6 of 6 items passed, 253 s
    OPEN  lvs          6 of 7 items passed, 1094 s
            fail shorts: 30 shorts: VDD to _000218_ to _010123_ to _010153_, VSS to _047144_ to _096103_ to _096105_, _112192_ to net708, ...
    OPEN  drc          3 of 4 items passed, 1401 s
            fail rule/M4.S.2: 6 of 'Min. horizontal spacing between M4 : 40nm' at (193.81, 100.28) in intra_engine, ...
    OPEN  rtl          5 of 6 items passed, 1597 s
            fail registers: 170 of 17135 registers' next states differ from the RTL: u_array.window_main_1[1][0], ...
    OPEN  slack        24 of 36 items passed, 3536 s
            fail setup/func/SS: -1.6222 ns (at least 0), u_fetch.g_assembly_copy.low_fields[6]$_DFF_P_/QN to u_reconstruct.unit[0]$_DFFE_PP_/D; 13055 of 34514 endpoints miss, by 7397 ns in all
            fail hold/func/SS: -0.31196 ns (at least 0), u_fetch.forward_word[0][66]$_DFFE_PP_/QN to u_reconstruct.spill_column_far[6]$_DFF_P_/SI; 1484 of 34514 endpoints miss, by 248.6 ns in all
    OPEN  clocks       5 of 10 items passed, 5022 s
            fail port_skew/func/SS/core_clk: 0.08747 ns (at most 0.05555), stat_error[1]$_SDFFE_PN0P_/CLK at 0.6858, mean 0.7732; 142 of 533 port registers over
            fail slew/func/TT: 362.32 ps (at most 60), u_frontend.command[8]$_DFF_P_/CLK; 259 of 16765 pins over

Whole sign-off of the engine with both flow mends
-------------------------------------------------

Run ``engine_pbfix_signoff2``: the whole ``signoff run -j 8 --record`` on
``engine_pbfix_final``'s layout (the configuration and flow of
``62e82a6``; the engine's GDS streamed again by ``make engine`` first,
since the stream script's stamp had changed), beside the top's build at 7
threads. It ended in 2 h 01 min of checks (routing last, 7,256 s) with
**SIGNOFF OPEN**: every check that fails is on its pending row, and
``runs/signoff.csv`` was written again. 20 passed (lock, design, bench,
structure, placement, coverage, equiv, grid, gatesim, mutants, crossings,
power, parasitics, corners, ir, macros, exceptions, constrained, sdc,
goals); size, rtl, routing, drc, lvs, slack, clocks and electrical are
open; levels is not applicable at this level. ir: 0.398% (2.78 mV).
Excerpts::

    OPEN  drc          3 of 4 items passed, 1556 s
            fail rule/M4.S.2: 6 of 'Min. horizontal spacing between M4 : 40nm' at (193.81, 100.28) in intra_engine, ...
    OPEN  rtl          5 of 6 items passed, 1672 s
            fail registers: 170 of 17135 registers' next states differ from the RTL: u_array.window_main_1[1][0], ...
    OPEN  lvs          6 of 7 items passed, 2496 s
            fail shorts: 30 shorts: VDD to _000218_ to _010123_ to _010153_, VSS to _047144_ to _096103_ to _096105_, ...
    OPEN  slack        24 of 36 items passed, 4029 s
            fail setup/func/SS: -1.6222 ns (at least 0), u_fetch.g_assembly_copy.low_fields[6]$_DFF_P_/QN to u_reconstruct.unit[0]$_DFFE_PP_/D; 13055 of 34514 endpoints miss, by 7397 ns in all
            fail hold/func/SS: -0.31196 ns (at least 0), u_fetch.forward_word[0][66]$_DFFE_PP_/QN to u_reconstruct.spill_column_far[6]$_DFF_P_/SI; 1484 of 34514 endpoints miss, by 248.6 ns in all
    PASS  ir           2 of 2 items passed, 4273 s
    OPEN  clocks       5 of 10 items passed, 5752 s
            fail port_skew/func/SS/core_clk: 0.08747 ns (at most 0.05555), stat_error[1]$_SDFFE_PN0P_/CLK at 0.6858, mean 0.7732; 142 of 533 port registers over
    OPEN  routing      3 of 20 items passed, 7256 s   (307 violations of 16 rules: Short/M3 73, Metal_Spacing/M3 52, Lef58EolKeepOut/M2 42 and more; no open)
    N/A   levels       no macro is a hardened block with a gds and no netlist
    SIGNOFF OPEN intra_engine (not signed off): 20 passed; open: size, rtl, routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The engine's hold: two clock nets
---------------------------------

Run ``engine_hold_clock_probe``: OpenSTA in OpenROAD on the final
database and SPEF at SS (one corner loaded, functional constraints), with
an uncommitted script that walks the clock tree from given buffers to
their registers and sorts the hold misses by the buffers above them.

- 1,461 of the 1,484 hold misses at SS are clocked below
  ``delaybuf_19_core_clk`` (3,763 sinks), 1,407 below the next buffer
  ``delaybuf_18_core_clk`` (1,104 sinks).
- On the worst path the capture clock takes 75.2 ps at
  ``delaybuf_19_core_clk``, then 257.9 ps to the output of
  ``delaybuf_18_core_clk`` (its own arc is 84 ps; the rest is the wire
  before it, whose far pin sees 507 ps of slew) and 199.7 ps to the next
  leaf buffer (input slew 384 ps).
- The two nets, measured on the DEFs of the route stage and of the final
  stage: ``delaynet_19_core_clk`` 305.1 to 409.7 um, ``delaynet_18_core_clk``
  167.2 to 261.5 um. ``delaynet_18_core_clk`` runs from its driver at
  (190, 76) um south on M5 to the die's bottom edge (y 4 um), east on M6,
  and north again on M5 to its three loads at (212, 95), (229, 23) and
  (195, 110) um, round the crowded spot west of the first luma store.
- Of the engine's 2,290 clock nets, 16 grew by more than 20 um in the ECO's
  new route and 9 by more than 50 um; these two are the second and third
  (the first is ``clknet_2_0_0_u_frontend.command_clk``, 72.8 to 242.4 um,
  the net behind the clock slew miss at ``u_frontend.command``).

So the hold repair is not short of cells: it was timed on the route
stage's wires, and the ECO's new route made one branch of the tree about
300 ps later.

**Attempt: route the three nets again on the ECO's database** (run
``engine_clock_reroute_probe``, 6 threads, an uncommitted script): their
wires were removed on ``11_eco.odb`` and an incremental global and
detailed route began. The detailed router loaded the whole engine and
reached 35 GB resident at 10% of its first round, with the machine's swap
filling beside the top's build, and was stopped. No figure came of it. A
reroute confined to these nets needs the router's memory of a whole
round at the engine (46 GB at 12 threads in the ECO), so it can only run
alone on the machine.

The rtl check's 170 registers
-----------------------------

signoff's list of points (``rtl/points.txt`` of ``engine_pbfix_signoff2``)
holds 20 registers that differ, 150 unmatched and 907 undecided. The 20
are ``u_array.window_main_1[1][0..9]`` and ``u_array.window_side_1[1][0..9]``,
and the netlist's ``window_main_1[0][10..39]`` have no partner in the RTL.
In the RTL both are arrays of eight 10-bit words, one a lane. The
synthesis log shows ``memory_share`` widening them: "Widening base width
of memory u_array.window_main_1 in module intra_engine by factor 4",
after which the netlist holds two 40-bit words (word 1 from
``main_window[89:50]``, lanes 4 to 7). The netlist's names therefore pair
lane 4's bits with the RTL's lane 1. Synthesis with ``memory_share``'s
``-nowiden`` (Yosys's ``memory -nowiden``) keeps the words as the RTL has
them; it has not been run, and it would need a new layout.
