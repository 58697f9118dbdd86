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

![The top placed around the engines' views](runs/top_place_gates.png)

The design is not signed off. The function of both levels is closed against
the model and the throughput goals are met. The engine misses timing by
about 0.84 to 0.97 ns at placement and is about seven times its planned
size. Its detailed route fits the machine's 48 GB only with jemalloc and
with nothing else running (47.7 GB at its peak), and two rounds leave
175,311 markers on M2 to M4, so the engine is routed but not clean. Its
first GDS and views come from that database. The top has a clock tree against
views of the globally routed engine, but its global route does not
converge. No full `signoff run` has been made, and the RTL is not frozen.

## Targets and results

Timing is at SS in functional mode, with ideal clocks and placement
parasitics unless the row says otherwise. Figures that rest on the
typical-only SRAM views or on the engine's placed views are estimates. The
runs are recorded under runs/, where each name below has its row. The
head's RTL differs from that of `fd894d4`, from which the engine's route
and the top's tree were built, by two engine changes (a copy of the pin's
reset register for the stream ports, and the unit copy at a repeated CTU).
The function figures of the head come from `function_3af760e`, and its
placed engine from `engine_place_a7ceb2f`.

| target | required | measured | run | commit |
|---|---|---|---|---|
| engine setup WNS at 1,111 ps | at least -56 ps at placement, 0 at sign-off | -974 ps, TNS -4,342 ns at the head (4 threads); -838 ps, TNS -4,024 ns in `ci_fd894d4` | `engine_place_a7ceb2f` | `a7ceb2f` |
| top setup WNS | at least -56 ps at placement | -966.9 ps after the tree against views of the globally routed engine, from its old `cmd_ready` path (1,595 ps from the clock pin); -286.8 ps after global route against placed views (`top_groute_south`) | `top_views_gr` | `59f9fe8` |
| hold at placement | at least 0 | engine +10.25 ps, top +31.77 ps at SS (`top_place_stitch`) | `engine_place_a7ceb2f` | `a7ceb2f` |
| engine after clock tree and global route | no overflow | functional setup -1,118 ps after the tree; no overflow, functional setup -1,147 ps and hold -152 ps (SS), -137 ps (FF) after global route | `engine_route_pins` | `fd894d4` |
| engine detailed route | no marker | 175,311 markers after two rounds (249,586 after the first), mostly M2 to M4, peak 47.7 GB with jemalloc; twenty rounds do not fit in a session | `engine_droute_first` | `fd894d4` RTL, `e2383f0` flow |
| engine after routing (extracted, functional) | 0 at sign-off | setup -1,458.9 ps SS (TNS -6,774 ns), -518.7 ps FF; hold -126.5 ps SS, -129.8 ps FF (shift paths, ECO not run); a first GDS streams with 0 errors | `engine_droute_first` | as above |
| top global route | no overflow | 19,583 after 10 rounds with 5,488 hold buffers in the strips (the top's registers at 1,020 ps behind the engines' port registers) | `top_views_gr` | `59f9fe8` |
| engine cells | about 24,000 (size check 72,000) | 166,460 after synthesis, 172,779 placed | `engine_place_a7ceb2f` | `a7ceb2f` |
| top cells | about 14,000 | 13,241 after synthesis, 17,630 placed, 21,765 after global route | `top_place_stitch`, `top_groute_south` | `3e89969`, `32a4d15` |
| SLVT share | at most 25% | engine 4.68% after placement, top 4.4% (`top_place_stitch`) | `engine_place_a7ceb2f` | `a7ceb2f` |
| engine utilization | 51% at freeze, at most 56% | 65.41% at the trial outline | `engine_place_a7ceb2f` | `a7ceb2f` |
| channel between engines | at most 12 um | 9.99 um | `top_place_run8` | `3dc4096` |
| `ctu_cycles` (engine, top) | at most 13,888 | 13,288 and 13,190 | `function_3af760e` | `3af760e` |
| `issue_interval` | at most 8 | 8 | as above | |
| frame time (542 CTU times) | at most 7,500,000 cycles | 7.20 and 7.15 million | `ci_fd894d4` | `fd894d4` |
| coverage, lines and branches | at least 90% each | engine 99.75% and 99.64%, top 99.59% and 99.38% | `function_3af760e` | `3af760e` |
| mutants, engine | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 in control (survivors in the run record of the engine's mutants) | `function_3af760e` | `3af760e` |
| mutants, top | 26 of 30, 14 of 20 in control | 27 of 30 with the 39-column extra bench, 19 of 20 in control; 26 of 30 by the main bench alone, which binds at a release | `function_3af760e` | `3af760e` |
| bench time, both levels | under 40 s | 37.8 s on a quiet machine, 44 to 49 s under load (run record of the bench time) | `bench_time` | `a639bda` |
| project checks | pass | floorplan check open on the listed utilization, SLVT and reset X pass on the head's placed engine; scan shift and clock checks last ran on the trial tree (`project_checks_fc2960e`), flat timing has no SPEF yet | `engine_place_a7ceb2f` | `a7ceb2f` |
| partial `signoff run` of the routed engine | pass | size fails (162,070 cells against 72,000); placement, structure, grid, crossings and macros pass; antenna N/A (no rules in the kit); routing and timing had not ended at landing | `engine_droute_first` | `fd894d4` |
| DRC, LVS, IR drop, power, full `signoff run` | per the limits | not run | | |

## What is closed and what is open

Closed:

- The specification, the interface specification and the review table
  (R1 to R17) in doc/, with the project's own checks in doc/checks.rst.
- The Python model in model/ writes the bench cases in tests/cases/.
- The whole RTL of both levels. Every run of both benches passes, the
  throughput goals are met (dependent blocks on reference lines 1 and 2 at 8
  cycles), coverage and mutants meet their bars at both levels, and all of
  it runs in CI. A fault found by a bench variant, where a picture that
  starts at the coordinates of the engine's last CTU lost its downsampled
  above row, is fixed and has a test (R17, run record of the second
  picture).
- The flow from synthesis to placement at both levels, with scan swap and
  stitch (eight chains per engine stitched by rows, four at the top stitched
  by columns between the engines), the power grid and a setup repair after
  placement. The stages after it are written: clock tree with the engine's
  port branch recorded and fixed, global route with a hold repair, detailed
  route, a post-route ECO stage, final reports with functional slack, GDS
  stream-out and the hand-off views. The engine has run them up to the
  detailed route, and the top up to its clock tree.

Open (each stands in signoff/pending with its figure, or below). The rows
for placed setup timing (`intra_engine.placement.setup_wns`,
`intra_top.placement.setup_wns`) record the misses only, since no check
reads them until sign-off times the routed levels.

- Engine timing: -974 ps at placement at the head (`engine_place_a7ceb2f`),
  -838 ps in `ci_fd894d4`. Placement noise between netlists is 150 to
  300 ps. The worst paths left are the fetch's assembly stage, the array's
  first loop stage of 30 to 40 cells, the CCLM weighting, reconstruction's
  depth slots and the luma store's grant, and the 8-cycle loop leaves no
  stage to add (run record of the registered selects).
- Engine area: about 166,000 cells against 24,000, and utilization over the
  cap at the trial outline (65.41%).
- Engine route: with glibc's allocator the router was killed by the kernel
  in its first round, since it kept each quarter's memory. With jemalloc
  the first round peaks at 46.3 GB of the machine's 48 GB and leaves
  249,586 markers, mostly on M2 to M4. A first pass of two rounds left
  175,311, and its final stage, GDS and views were made from it (run
  record of the engine route's memory and first pass). The markers need
  room on the lower layers, not more rounds. The post-route ECO stage has
  not run yet. So there is no clean GDS, no full `signoff run` and no RTL
  freeze, and `make signoff` has not run to its end.
- Top: against views of the globally routed engine, the engine's old
  `cmd_ready` left 1,595 ps after its clock pin through the fanout of the
  pin's reset register. The head's engine closes its ports on a copy of
  that register, which has not been through the flow yet. The views' clock
  tree paths are now the engine's port registers' mean arrival, and the
  top's registers sit at about 1,020 ps at SS behind them. The inputs then
  took 5,488 hold buffers, the west strip overflowed in global route
  (19,583), and the route did not converge (run record of the top against
  views of the engine's own tree). The engine's port branch (559 ps at SS,
  behind 22 delay buffers) is the next thing to shorten.
- The top's earlier global route counted 142 pins over their Liberty slew
  limit, mostly the raw `core_rst_n` net to the port gates.
- Bench time: both benches take 37.8 s on a quiet machine and 44 to 49 s
  under load, against 40 s (run record of the bench time).
- Mutant survivors without a better test: three at the engine (one shown
  equivalent by proof, one by argument, and mutant 25, which a further
  search of 127 cases did not reach, run record of the engine's mutants)
  and four in the engine logic seen from the top (two that change no output
  by argument, one that changes latency only, and one that no stimulus
  reached, run record of the top's mutants).
- Revision B does not fit the neighbor store map as built: at 4:2:2 the map
  needs 320 more words of the downsampled-luma pair.
- The MIP weight table is a stand-in (see the model's notes), so MIP is
  checked against the model only, not against the standard's tables.

## Test command

    .ci/run

It runs `make ci` with an empty home folder: the lock, design, bench, goals,
coverage and mutant checks of both levels; the engine's flow from synthesis
to placement in `build/ci`; `signoff run --early` on both levels; the
floorplan check (`scripts/check_floorplan.tcl`) and the SLVT check on the
placed engine; and the reset check of both levels' control outputs. It takes
about 48 minutes on 8 threads (run `ci_fd894d4`, CI PASS in 2,906 s).
The head was not run through `.ci/run` as a whole before it landed. Its
function checks ran in `function_3af760e`, and its flow through placement
and the other CI steps in `engine_place_a7ceb2f`. A step that fails fails
the run, except misses listed in signoff/pending, which signoff and the
project checks report as open.

Other targets: `make engine` and `make top` (each level to GDS), `make views`
(the engine's hand-off views, one session per corner; `VIEW_STAGE=7_placed`
gives first-pass views from the placed engine), `make signoff` (every level
from an empty folder, the full `signoff run` of both and `make own-checks`),
`make own-checks`, `make feeds` (the top's supply feed points), `make
pictures` and `make congestion`. `THREADS` sets the thread count (8 by
default). Stages are redone when the content of their RTL, scripts, settings
or constraints changes, not their dates. Every call of make keeps a hash
stamp of each source in `$(BUILD)/stamps` and rewrites it only when the
content changes, so a checkout that only moves dates reruns nothing.

## Tools

The project needs `signoff`, the installed sign-off command, and only its
SIGNOFF PASS is signed off. It also needs Yosys with `read_slang`, OpenROAD
with its `sta`, Verilator, Icarus Verilog, Python 3 for the model and the
cases, Debian's libjemalloc2 for the detailed route and the ECO, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, and
the KLayout Python module (`$PYTHON_EXE`) for the layout pictures and the GDS.
