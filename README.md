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
about 0.84 ns at placement and is more than six times its planned size. Its
clock tree and global route are built, and global route ends without
overflow. Its detailed route fits in the machine's memory and, with the
macro pins moved onto the routing tracks, no longer stops at the SRAM pin
edges, but it has not run to its end, so neither level has a GDS yet. The top is placed, has a clock tree and is
globally routed around the engines' placed views.

## Targets and results

Timing is at SS in functional mode, with ideal clocks and placement
parasitics unless the row says otherwise. Figures that rest on the
typical-only SRAM views or on the engine's placed views are estimates. The
runs are recorded under runs/, where each name below has its row. The
engine's placed and function figures come from the clean-checkout CI run
of `fd894d4`, which holds the same RTL and flow as the head.

| target | required | measured | run | commit |
|---|---|---|---|---|
| engine setup WNS at 1,111 ps | at least -56 ps at placement, 0 at sign-off | -838 ps, TNS -4,024 ns (-842 ps with 7 um channels in `ci_95527ff`, -899 ps in `ci_a2ddc8a`) | `ci_fd894d4` | `fd894d4` |
| top setup WNS | at least -56 ps at placement | +12.77 ps placed, but the engines' placed views leave every path from an engine output untimed with ideal clocks; -286.8 ps after the tree and global route (command slices under the engines' `cmd_ready`) | `top_place_stitch`, `top_groute_south` | `3e89969`, `32a4d15` |
| hold at placement | at least 0 | engine +10.25 ps (`ci_fd894d4`), top +31.77 ps at SS | as above | |
| engine after clock tree and global route | no overflow | functional setup -1,118 ps after the tree; no overflow, functional setup -1,147 ps and hold -152 ps (SS), -137 ps (FF) after global route | `engine_route_pins` | `fd894d4` |
| engine detailed route, GDS, views from the routed engine | | not done: with the macro pins on the M4 tracks the router passed the point where it had stopped (`DRT-0255` at SRAM pin edges) and was at 30% of its first round with about 33 GB when the session ended | `engine_route_pins` | `fd894d4` |
| engine cells | about 24,000 (size check 72,000) | 164,889 after synthesis, 171,118 placed | `ci_fd894d4` | `fd894d4` |
| top cells | about 14,000 | 13,241 after synthesis, 17,630 placed, 21,765 after global route | `top_place_stitch`, `top_groute_south` | `3e89969`, `32a4d15` |
| SLVT share | at most 25% | engine 5.24% after placement (`ci_fd894d4`), top 4.4% (`top_place_stitch`) | as above | |
| engine utilization | 51% at freeze, at most 56% | 64.96% at the trial outline | `ci_fd894d4` | `fd894d4` |
| channel between engines | at most 12 um | 9.99 um | `top_place_run8` | `3dc4096` |
| `ctu_cycles` (engine, top) | at most 13,888 | 13,288 and 13,190 | `ci_fd894d4` | `fd894d4` |
| `issue_interval` | at most 8 | 8 | as above | |
| frame time (542 CTU times) | at most 7,500,000 cycles | 7.20 and 7.15 million | `ci_fd894d4` | `fd894d4` |
| coverage, lines and branches | at least 90% each | engine 99.75% and 99.64%, top 99.59% and 99.38% | `ci_fd894d4` | `fd894d4` |
| mutants, engine | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 in control (survivors in the run record of the engine's mutants) | `ci_fd894d4` | `fd894d4` |
| mutants, top | 26 of 30, 14 of 20 in control | 27 of 30 with the 39-column extra bench, 19 of 20 in control (run record of the top's mutants; 25 of 30 by the main bench alone in `top_mut_25e4631`, which binds at a release) | `ci_fd894d4` | `fd894d4` |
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
  stitch (eight chains per engine stitched by rows, four at the top stitched
  by columns between the engines), the power grid and a setup repair after
  placement. The stages after it (clock tree with the engine's port branch
  recorded and fixed, global route with a hold repair, detailed route,
  final reports with functional slack, GDS stream-out and the hand-off
  views) are written. The engine has run them up to the first round of
  detailed routing and the top up to global route.
- The top's placed timing meets the bar with the engines' placed views
  (+12.77 ps), though those views leave the engines' outputs untimed until
  the tree is built. Its port gates sit in the strips, and its regions hold
  their gates.

Open (each stands in signoff/pending with its figure, or below). The rows
for placed setup timing (`intra_engine.placement.setup_wns`,
`intra_top.placement.setup_wns`) record the misses only, since no check
reads them until sign-off times the routed levels.

- Engine timing: -838 ps at placement (`ci_fd894d4`), -842 ps with the
  earlier floorplan (`ci_95527ff`), after registered
  selects and one-hot picks in the fetch, the array and reconstruction
  (run record of the registered selects). The worst paths left are the
  fetch's assembly stage, the array's first loop stage of 30 to 40 cells,
  the CCLM weighting, reconstruction's depth slots and the luma store's
  grant, and the 8-cycle loop leaves no stage to add. Placement noise
  between netlists is 150 to 300 ps.
- Engine area: about 165,000 cells against 24,000, and utilization over the
  cap at the trial outline (64.96%).
- Engine route: the detailed router fits in the machine's memory (peak
  about 40 GB), but it stops with `DRT-0255` (maze route cannot find a
  path) in workers along SRAM pin edges when its first batch ends. With 7 um
  residual channels it failed at four edges, global route needed 882 edges
  of allowed overflow and hold was -250 ps (run record of the engine route
  of `a2ddc8a`). With 10 um channels and a wider halo global route has no
  overflow and hold is -73 ps, but the router still failed at two edges
  (run record of the engine route with 10 um residual channels). Every
  SRAM's pins then lay between the M4 tracks, and the top's mirrored
  engines had theirs off the top's tracks too, which stopped a first route
  of the top in pin access (`DRT-0073`). The floorplan stage now moves each
  macro by whole rows until its pins are on the tracks (run record of the
  macro pins on the tracks). With that, the engine's router passed the end
  of its first batch with no failure, but the route had not finished when
  the session ended, and the top has not been placed again with the fix.
- No level is routed, so there is no GDS, no views from a routed engine, no
  full `signoff run` and no RTL freeze. `make signoff` is written but has not
  run to its end.
- Top timing after the tree: -286.8 ps at SS after global route, in the
  command slices that wait on the engines' `cmd_ready` across an engine or
  the spine (run record of the top's tree and route). A spine slice on the
  command streams, or an engine that registers the output, is the next
  step. A first detailed route of the top, with the placed engine views,
  stopped in pin access (`DRT-0073`) on the mirrored engines' pins, which
  lay between the top's M4 tracks. The floorplan now puts them on the
  tracks, and the top has not been placed again since.
- The top's global route counts 142 pins over their Liberty slew limit,
  mostly the raw `core_rst_n` net to the port gates.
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
about 48 minutes on 8 threads (run `ci_fd894d4`, CI PASS in 2,906 s). A step that fails fails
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
