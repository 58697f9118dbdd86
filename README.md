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
about 0.9 ns at placement and is more than six times its planned size. Its
clock tree and global route are built, but its detailed route does not fit
in the machine's memory, so neither level has a GDS yet.

## Targets and results

Timing is at SS in functional mode, with ideal clocks and placement
parasitics unless the row says otherwise. Figures that rest on the
typical-only SRAM views or on the engine's placed views are estimates. The
runs are recorded under runs/, where each name below has its row. The
engine's placed figures come from the clean-checkout CI run of `a2ddc8a`,
which holds the same RTL as the head.

| target | required | measured | run | commit |
|---|---|---|---|---|
| engine setup WNS at 1,111 ps | at least -56 ps at placement, 0 at sign-off | -899 ps (-1,112 ps in `ci_26e98f3`) | `ci_a2ddc8a` | `a2ddc8a` |
| top setup WNS | at least -56 ps at placement | -57.4 ps (estimate, engines by views of `fc2960e`); -16.8 ps without three scan paths | `top_place_run8` | `3dc4096` |
| hold at placement | at least 0 | engine +10.28 ps (`ci_a2ddc8a`), top +31.8 ps at SS and +10.7 ps at FF | as above | |
| engine after clock tree and global route | | setup -2,008 ps, hold -33.7 ps (SS) and -49.1 ps (FF), no overflow | `engine_route_879a0aa` | `879a0aa` on the placed `fc2960e` |
| engine detailed route, GDS, views from the routed engine | | not done: the router grew past 32 GB in its first round | `engine_route_879a0aa` | |
| engine cells | about 24,000 (size check 72,000) | 164,062 after synthesis, 169,722 placed | `ci_a2ddc8a` | `a2ddc8a` |
| top cells | about 14,000 | 13,241 after synthesis, 18,097 placed | `top_place_run8` | `3dc4096` |
| SLVT share | at most 25% | engine 6.17% after placement (`ci_a2ddc8a`), top 4.3% | as above | |
| engine utilization | 51% at freeze, at most 56% | 64.14% at the trial outline | `ci_a2ddc8a` | `a2ddc8a` |
| channel between engines | at most 12 um | 9.99 um | `top_place_run8` | `3dc4096` |
| `ctu_cycles` (engine, top) | at most 13,888 | 13,288 and 13,190 | `final_eng`, `final_top` | `f4d06c6` |
| `issue_interval` | at most 8 | 8 | as above | |
| frame time (542 CTU times) | at most 7,500,000 cycles | 7.20 and 7.15 million | as above | |
| coverage, lines and branches | at least 90% each | engine 99.7% and 99.7%, top 99.6% and 99.4% | `final_eng`, `final_top` | `f4d06c6` |
| mutants, engine | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 in control (three survivors, run record of the engine's mutants) | `final_eng` | `f4d06c6` |
| mutants, top | 26 of 30, 14 of 20 in control | 26 of 30 with the 39-column extra bench (25 by the main bench alone, which binds at a release), 19 of 20 in control (run record of the top's mutants) | `top_mut_25e4631` | `25e4631` |
| project checks | pass | scan shift through all chains, reset X, SLVT and clock pass on the engine's trial tree and the placed top, the floorplan check passes at the top and is open on the engine's listed utilization, flat timing fails without SPEF | `project_checks_fc2960e` | `fc2960e` |
| DRC, LVS, IR drop, power, full `signoff run` | per the limits | not run, no level is routed | | |

## What is closed and what is open

Closed:

- The specification, the interface specification and the review table
  (R1 to R15) in doc/, with the project's own checks in doc/checks.rst.
- The Python model in model/ writes the bench cases in tests/cases/.
- The whole RTL of both levels. Every run of both benches passes, the
  throughput goals are met (dependent blocks on reference lines 1 and 2 at 8
  cycles), coverage and mutants meet their bars at both levels, and all of
  it runs in CI.
- The flow from synthesis to placement at both levels, with scan swap and
  stitch (eight chains per engine, four at the top), the power grid and a
  setup repair after placement. The stages after it (clock tree with the
  engine's port branch recorded and fixed, global route, detailed route,
  final reports, GDS stream-out and the hand-off views) are written and run
  on the engine up to global route.
- The top's placed timing is within 1.4 ps of the 5% bar. Its port gates sit
  in the strips, and its regions hold their gates.

Open (each stands in signoff/pending with its figure, or below). The rows
for placed setup timing (`intra_engine.placement.setup_wns`,
`intra_top.placement.setup_wns`) record the misses only, since no check
reads them until sign-off times the routed levels.

- Engine timing: -899 ps at placement (`ci_a2ddc8a`). The worst paths are the fetch's
  window loads behind one select and the array's first loop stage of about
  15 logic levels (run record of the lane copies). Closing them needs a
  pipeline rework of both. Three attempts are recorded (buffer removal,
  setup repair, register copies).
- Engine area: about 160,000 cells against 24,000, and utilization over the
  cap at the trial outline. The engine at this size cannot be routed flat on
  this machine.
- No level is routed, so there is no GDS, no views from a routed engine, no
  full `signoff run` and no RTL freeze. `make signoff` is written but has not
  run to its end.
- The top's scan chains hop between the strips and the spine; a stitch by
  column is not written. Hold after global route is short at the engine, and
  that stage has no hold repair yet.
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
about 43 minutes on 8 threads (run `ci_a2ddc8a`, CI PASS in 2,553 s). A step that fails fails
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
cases, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, and
the KLayout Python module (`$PYTHON_EXE`) for the layout pictures and the GDS.
