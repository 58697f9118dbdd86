# Intra prediction and reconstruction block

This is the intra prediction and reconstruction block of an 8K VVC decoder,
in the ASAP7 kit at 900 MHz. Four row engines (`intra_engine`, hardened once
and placed four times) each take one CTU row of the wavefront. An engine
predicts every intra mode of H.266 at 4:2:0, adds the inverse-transform
residuals, clips, and returns eight 10-bit samples per cycle to the in-loop
filter. The top (`intra_top`) holds the picture-wide above line in six SRAMs
with its arbiter, the row-lag interlock, a 32-bit AHB-Lite register block on
its own clock, and the port register slices. This is revision A. Revision B
(4:2:2) follows as an ECO.

![The top of the release pass after routing, with its four engines and six SRAMs](runs/top_release_routed.png)

## Status

The design is not signed off.

Revision A's RTL holds the mends of every fault found against the interface
specification, H.266 and the requirements, each with a test in the benches
that fails on the RTL before it. Every bench run passes, and coverage and
mutants meet their bars. Throughput is not closed: a CTU of 8x4 luma blocks
on reference lines 1 and 2 takes 14,216 cycles against the goal of 13,888,
CTUs of 8x4 and 4x8 MIP blocks were measured over the requirement's 14,700
outside the benches, and the dependent interval after a luma block larger
than 4x4 is 6 cycles (engine) and 9 cycles (top) over the specification's
2 + P + N/LANES (open items).

The RTL of record is `f883311`. Its engine was made by make from an empty
folder with the flow of `da32d92` (run `engine_r38_build`, 12 threads):
global route without overflow at -1,324.9 ps, with hold +32.2 ps at SS and
+16.8 ps at FF; the route stage, whose detailed route now runs in rounds of
12-gcell workers, left 1,484 router markers after its round 4, peaked at
34.3 GB, and reads -1,559.4 ps extracted, with hold +38.7 ps at SS and
-5.2 ps at FF. Its ECO repaired 907 slew misses with 944 buffers, resized
228 cells and added 52 hold buffers, routed the changed nets globally
without overflow, and routed the block again from the kept guides. Run
again at 14 threads (`engine_r38_eco14`), its route gave the same markers
as at 12 threads, 118,324, 68,042 and 65,012 after rounds 0 to 2 (the
route stage's round 0: 78,892), at 41 to 43 min a round, and its round 3
was at 70% of its work after 59 min (51,112 markers) when it was stopped.
The ECO is now two stages, the repair with its new guides and the
detailed route with the reports, each writing its database, and the
engine's ECO route leaves out round 2 (`7cf8bc3`). The repair stage ran
from the route stage in 45 min at 4 threads with the same repair
(`engine_r38_eco_repair`). The ECO's route stage after it gave the same
markers at 30% and 60% of its round 0 and 26.2 GB of memory there, where
the one-stage ECO's process had 38 to 40 GB; it was stopped for the
landing (`engine_r38_eco_route`).
The RTL of record has no final layout, views or sign-off yet.

The last finished layouts, each with a whole sign-off run, are of `57188d8`
(RTL before the block-rate mend, flow before `37c6153`): the engine
`engine_pbfix_final` (SIGNOFF OPEN in `engine_pbfix_signoff2`, hold
-312 ps at SS) and the top `top_pbfix_build`, made against that engine's
route-stage views (SIGNOFF FAIL in `top_pbfix_whole`, on macros alone).
`runs/signoff.csv` holds their figures. No top has been made against the
final views of an engine with every mend.

## Targets and results

Timing is at SS in functional mode: ideal clocks at placement, propagated
clocks after the tree, extracted parasitics after routing. Figures that rest
on the typical-only SRAM views or on the engine's views are estimates. Each
run named here has its row in runs/README.rst.

| target | required | measured | run | commit |
|---|---|---|---|---|
| engine setup WNS at 1,111 ps | at least -56 ps at placement, 0 at sign-off | the RTL of record: -980.8 ps placed, -1,173.6 ps after the tree, -1,324.9 ps after global route and -1,559.4 ps on the route stage, extracted; on the last finished layout -1,622.2 ps (TNS -7,396.8 ns), which signoff reads as -1.622 ns | `engine_r38_build`, `engine_pbfix_final`, `engine_pbfix_signoff2` | `f883311` with the flow of `da32d92`, `57188d8` |
| engine hold | at least 0 at SS and FF | the RTL of record: +32.2 ps at SS and +16.8 ps at FF at global route, +38.7 ps at SS and -5.2 ps at FF on the route stage, extracted, before the ECO; on the last finished layout -312.0 ps at SS and -289.0 ps at FF, on clock nets that its ECO had routed again | `engine_r38_build`, `engine_pbfix_final` | `f883311` with the flow of `da32d92`, `57188d8` |
| top setup WNS | at least -56 ps at placement, 0 at sign-off | -457.1 ps routed (TNS -160.6 ns), a command ready whose wire goes round engine 0 on M2 | `top_pbfix_build` | `57188d8` |
| top hold | at least 0 at SS and FF | +51.9 and +14.5 ps in the flow; -10.7 ps at FF in signoff on 12 endpoints into engine 0, whose final views the top was not made against | `top_pbfix_build`, `top_pbfix_whole` | `57188d8` |
| global route, both levels | no overflow | none at the engine's global-route stage with slew and hold repaired there, and none in the ECO's incremental route; none at the top of record | `engine_r38_build`, `top_pbfix_build` | `f883311` with the flow of `da32d92`, `57188d8` |
| detailed route | no marker | 1,484 markers after the route stage's round 4, in rounds of 12-gcell workers; on the last finished layouts, engine 315 and top 16,162 | `engine_r38_build`, `engine_pbfix_final`, `top_pbfix_build` | `f883311` with the flow of `da32d92`, `57188d8` |
| GDS | streams, with the engine merged into the top | engine 209 cells, top 243 cells, 0 errors each | `engine_pbfix_final`, `top_pbfix_build` | `57188d8` with the stream of `89a2c5d` |
| engine cells | about 24,000 (size check 36,000) | 169,683 after synthesis | `engine_rA2_build` | `f883311` |
| top cells | about 14,000 (size check 21,000) | 17,780 by signoff's count (the engines not counted) | `mends_size` | `44a6042` |
| SLVT share | at most 25% | engine 3.9% of the cells after synthesis; top 2.78% routed | `engine_rA2_build`, `release_top` | `f883311`, `8446b22` |
| engine utilization | 51% at freeze, at most 56% | 51.33% placed | `engine_rA2_build` | `f883311` |
| port registers' clock, engine | within 55.5 ps of the block's mean clock arrival | 142 of 533 port registers farther, worst `stat_error[1]` 87.5 ps early | `engine_pbfix_signoff2` | `57188d8` |
| static drop, engine | at most 0.5% | 0.398% (2.78 mV) | `engine_pbfix_signoff2` | `57188d8` |
| static drop, top | at most 2.5% | signoff 6.129% at the one node where it draws each engine's power ('tool:' row); the project's stand-in 1.440% on VDD and 1.769% on VSS | `top_pbfix_ir` | `57188d8` |
| channel between engines | at most 12 um | 9.72 um | `release_top` | `8446b22` |
| `ctu_cycles` (engine, top) | at most 13,888 | engine 14,216, the CTU of 8x4 luma blocks on reference lines 1 and 2 (over, signoff/pending; 13,882 for 4x8 blocks there, 13,288 for the CTU of 4x4 blocks); top 13,190. CTUs of 8x4 and 4x8 luma blocks on line 0: 11,115 and 11,592 at the engine, 11,015 and 11,547 at the top | `ci_c5aa22b`, `s4_mend_engine`, `s4_mend_top` | `c5aa22b` |
| `issue_interval` | at most 8 | 8 | as above | `827610b` |
| frame time (542 CTU times) | at most 7,500,000 cycles | engine 7,705,072 (over, from the CTU above), top 7,148,980 | as above | `827610b` |
| dependent interval after a block larger than 4x4 | 2 + P + N/LANES (specification) | 6 cycles over at the engine, 9 at the top (signoff/pending) | as above | `827610b` |
| luma blocks of 8x8 and larger, beyond N/LANES cycles | 0 | 0 at 8 lanes | as above | `827610b` |
| coverage, lines and branches | at least 90% each | engine 99.76% and 99.77%, top 99.60% and 99.51% | `ci_c5aa22b` | `c5aa22b` |
| mutants, engine | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 (survivors 23 and 107 change no output) | `ci_c5aa22b` | `c5aa22b` |
| mutants, top | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 (survivors 4, 9, 21, 93 and 100) | `ci_c5aa22b` | `c5aa22b` |
| bench time, both levels | under 40 s together | 17.4 s at the engine and 27.6 s at the top (signoff's `rtl_simulation_s`, the runs alone), 45.0 s together, with 16 threads of work on 15 cores beside the runs; 11.5 s and 16.1 s beside two layout builds at `827610b` | `ci_c5aa22b`, `ci_827610b` | `c5aa22b`, `827610b` |
| whole `signoff run`, engine | SIGNOFF PASS | SIGNOFF OPEN: 20 passed; size, rtl (170 registers), routing (307 violations), drc (6), lvs (30 shorts), slack, clocks and electrical open | `engine_pbfix_signoff2` | `57188d8` |
| whole `signoff run`, top | SIGNOFF PASS | SIGNOFF FAIL on macros (route-stage LEF); 20 passed; routing, ir, drc (5,279), lvs (646 shorts), slack, clocks, electrical and levels open | `top_pbfix_whole` | `57188d8` |
| project checks | pass | flat timing on the release layouts: crossing setup -152.8 ps at SS and hold 27.2 ps at FF against 30 ps; scan shift, reset X, SLVT, floorplan and clock checks pass | `release_checks` | `4e5ee0e` |

## What is closed and what is open

Closed:

- The specification, the interface specification and the review table
  (R1 to R18) in doc/, with the project's own checks in doc/checks.rst.
- The Python model in model/ writes the bench cases in tests/cases/.
- The RTL of both levels with every mend of revision A. Every bench run
  passes, the CTU of 4x4 blocks, CTUs of 8x4 and 4x8 luma blocks on
  reference line 0 and luma blocks of 8x8 and larger at one sample per lane
  per cycle meet their goals, coverage and mutants meet their bars, and all
  of it runs in CI.
- The flow at both levels from synthesis to GDS and the engine's hand-off
  views, one Tcl script a stage driven by make: scan swap and stitch,
  floorplan and grid, port buffers, placement with a repair, clock tree with
  the engine's port branch balanced, hold repaired after the tree and with
  slew and capacitance on the global route, global and detailed route, a
  post-route ECO in two stages (the repair with its new guides, then the
  detailed route with the reports, each writing its database), final
  reports, GDS, and views written one session a corner. The detailed route runs in rounds of a worker size that the
  design sets, which bounds the router's memory (34.3 GB at the engine's
  route stage, `engine_r38_build`), and the ECO routes the block again from
  the route stage's guides.
- The GDS stream keeps the design's own via cells apart from a block's.
- Whole `signoff run`s of both levels ended and recorded on the last
  finished layouts (`engine_pbfix_signoff2`, `top_pbfix_whole`).

Open (each stands in signoff/pending with its figure, or below):

- A layout of the RTL of record at both levels, with its whole sign-off.
  The engine of the RTL of record has its route stage (`engine_r38_build`).
  Its ECO's route was stopped twice in its detailed route, the last time in
  round 3 (`engine_r38_eco14`; 118,324, 68,042 and 65,012 markers after
  rounds 0 to 2, against the route stage's 78,892, 33,213 and 31,066, cause
  not read). Its repair stage has run in the two-stage ECO
  (`engine_r38_eco_repair`). The ECO's route, the final stage and views,
  the top made against those views, and the whole sign-off of both remain.
- The engine's hold. The last finished layout misses by -312.0 ps at SS and
  -289.0 ps at FF, since its ECO routed the clock nets again from a new
  global route after the hold repair (run record of the revision A mends,
  "The engine's hold: two clock nets"). The flow now repairs slew,
  capacitance and hold at global route, and its ECO routes the block again
  from the guides that the route stage followed. The route stage of the RTL
  of record reads -5.2 ps at FF before the ECO; no final layout shows hold
  after the ECO yet.
- The top made by `make top` against the engine's final views. The last try
  (`top_final_build`, `62e82a6`) stopped in the ECO's whole new global route
  with 11,654 edges over: the placement repair buffers a crossing along a
  straight line over an engine, the buffers are legalized to the die's edges
  and channels, and the route follows them. An ECO that kept the route
  stage's guides instead (`top_gr_views_build`, against the engine's
  global-route views) first stopped in its setup repair with GRT-0703,
  mended by skipping buffer removal and pin swaps under an incremental
  route, and then had not ended its incremental global route after
  3 h, so the top keeps the whole new global route. Such crossings
  need buffering along the routes that the engines leave open. Until a top
  is made against the final views it fails signoff's macros check, and its
  hold misses by 10.7 ps at FF.
- Throughput of small non-square blocks (doc/design_review.rst, R19 to R22).
  A CTU of 8x4 luma blocks on reference lines 1 and 2 takes 14,216 cycles in
  the engine bench, over the goal of 13,888 (frame time 7,705,072 cycles): a
  block on lines 1 or 2 after a larger block reads only once that block is
  clipped and takes two cycles per main step. CTUs of 8x4 and 4x8 MIP blocks
  took 14,854 to 15,551 cycles in scratch cases, over the requirement's
  14,700, since 8x4 and 4x8 MIP blocks take the sums and passes of larger
  ones; no bench run plays them yet. A CTU of 4x4 blocks with CCLM on every
  chroma block took up to 13,853, over the frame time's 13,837 and under the
  goal. None is mended.
- The dependent interval after a luma block larger than 4x4: 6 cycles over 2
  + P + N/LANES at the engine and 9 at the top. A larger successor still
  assembles one main step per cycle after the block before is clipped and
  loads its last window a cycle later, and a block on lines 1 or 2 or a CCLM
  block still reads after the clip (specification, Neighbor loop timing by
  mode). Reaching 0 needs the last beat's words put into the windows after
  assembly, with their smoothing and substitution. CTUs of such blocks on
  reference line 0 stay within the budget.
- The engine's rtl check: 170 registers on the last finished layout, since
  synthesis had widened two arrays of the prediction array into 40-bit
  words. Synthesis now keeps the RTL's words (`memory -nowiden`,
  `37c6153`), which no layout judged by signoff carries yet.
- Engine timing: -1,622.2 ps on the last finished layout, on the fetch's
  assembly copy into reconstruction and the array's first loop stage. The
  8-cycle loop leaves no stage to add, and three attempts are recorded, so
  the target stays open with its best figure.
- Engine area: about 170,000 cells against 24,000 (R12).
- Engine port registers: 142 of 533 more than 55.5 ps from the block's mean
  clock arrival, since the tree balances them under their own clock gates.
- Top: on the top of record, 16,111 router violations (4,553 shorts), 5,279
  drc violations and 646 LVS shorts, most in the west strip and the spine;
  3,713 of the drc violations are M4.W.3 spread over the die, whose cause
  was not read. Slew: 926 pins at SS.
- Top static drop: signoff's ir check draws each engine's power at one node
  at its centre ('tool:' row, 6.129%); `make check-ir-intra_top` stands in
  (1.440% and 1.769%). signoff counts a block's own power only where the
  macro's `gds` is the very file that block's run judged.
- Flat timing across the hierarchy on the release layouts: crossing setup
  -152.8 ps at SS and hold 27.2 ps at FF against 30 ps.
- The top's hand-off views: `make top` streams its GDS, but no target writes
  its LEF, Liberty, netlist, SPEF or SDC yet.
- `make signoff` has not run from a clean checkout to its end in one call.
  It checks the machine first (tools, libjemalloc2, the KLayout module, the
  ASAP7 platform and the memory) and stops at once if anything is missing.
  The engine took 57 min from an empty folder to global route and 2 h 16 min
  for its route stage at 12 threads (`engine_r38_build`); its ECO routes the
  block again from guides and takes longer than the route stage: 37 to
  43 min for each of its first rounds, and over 77 min for round 3, which
  the route stage ran in 18 min (`engine_r38_eco14`). By these rates the
  ECO's route alone takes over 3 h and the engine over 7 h. The top's build
  took about 3.5 h at 3 threads, the engine's whole sign-off 2 h at 8
  threads and the top's 1 h at 14 threads (earlier runs), so the whole run
  is over 12 h. Each stage writes its database, and make starts again from
  the last one written.
- Bench time: 45.0 s for both benches together in `ci_c5aa22b`, over the
  target of 40 s, with 16 threads of work on the machine's 15 cores beside
  CI; 27.6 s in `ci_827610b` beside two layout builds. No CI run on an idle
  machine has measured it since.
- Mutant survivors without a better test (run `mut_survivors`). At the
  engine, 23 (a bit of the MIP boundary sum, argued before) and 107, which
  reloads `gather_row_patch` during the gather from `fields`, which change
  only at issue, after which the read sequence always passes its corner
  state first. At the top, 100 lets reconstruction in engine 1 read column
  x0 - 1 while it holds no block: those reads fetch the row-line words that
  the next luma block of the unit reads, a chroma block's last beat clears
  them, and they compete only with the finished block's last row-line write,
  which lands before the second read; every beat of every run of both
  benches is taken in the same cycle with and without it. These three are
  argued, not proved. The top's survivors 4, 9, 21 and 93 lie in the engine
  logic (run record of the top's mutants).
- Weaknesses: the place behind each column-line slot in reconstruction is
  never used by a legal stream, and no bench run makes a column-line write
  wait for its bank; the luma modes whose PDPC projects onto the left side
  run with further passes that were not counted against the specification;
  the dependent interval at 4 lanes is measured only outside the benches.
- Revision B does not fit the neighbor store map as built: at 4:2:2 the map
  needs 320 more words of the downsampled-luma pair.
- The MIP weight table is a stand-in (see the model's notes), so MIP is
  checked against the model only.

## Test command

    .ci/run

It runs `make ci` with an empty home folder: the lock, design, bench, goals,
coverage and mutant checks of both levels and the dependent-interval check
on their figures; the engine's flow from synthesis to placement in
`build/ci`; the top's synthesis; `signoff run --early` on both levels; the
floorplan and SLVT checks of the placed engine; and the reset check of both
levels' control outputs. A step that fails fails the run, except misses
listed in signoff/pending, which signoff and the project checks report as
open. It took 4,192 s on 3 threads beside the engine's ECO runs (run
`ci_7cf8bc3`, CI PASS). Later commits change a comment of the engine's
settings, the route scripts' shared procedure, documents and records; none
of them changes what CI's steps judge.

Other targets: `make engine` and `make top` (each level to GDS), `make views`
(the engine's hand-off views: LEF, a timing model for each corner written in
a session of its own, GDS, netlist, SPEF, and the SDC of the `func` and
`shift` modes as sign-off reads them), `make signoff` (a check of the
machine, every level from an empty folder, the whole `signoff run` of both
and `make own-checks`),
`make own-checks` (doc/checks.rst), `make feeds` (the top's supply feed
points), `make pictures` and `make congestion`. `THREADS` sets the thread
count (8 by default). A stage is redone when the content of its RTL,
scripts, settings or constraints changes, not their dates: every call of
make keeps a hash stamp of each source in `$(BUILD)/stamps`.

## Tools

The project needs `signoff`, the installed sign-off command, and only its
SIGNOFF PASS is signed off. It also needs Yosys with `read_slang`, OpenROAD
with its `sta`, Verilator, Icarus Verilog, Python 3 for the model and the
cases, Debian's libjemalloc2 for the detailed route and the ECO, the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`, and the KLayout Python
module (`$PYTHON_EXE`) for the layout pictures and the GDS. The detailed
route and the ECO need 46 GB of memory and swap together, which
`make signoff` checks before it starts (scripts/check_machine.sh) and each
of those stages checks again: a machine of 48 GB needs no swap. The
engine's route stage peaked at 34.3 GB and its ECO at 40.3 GB in its
first two rounds (`engine_r38_build`), with the timing data in the
router's process. The ECO's route has run in a process of its own since
`7cf8bc3`: 26.2 GB through 60% of its round 0 (`engine_r38_eco_route`).
