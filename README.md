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

The design is not signed off. Revision A's RTL now holds the mends of
eight faults found against the interface specification, H.266 and the
requirements, and the engine's hand-off SDC is written for both modes as
sign-off reads them (run record of the revision A mends). Each mend has a
test in the benches that fails on the RTL before it. Both benches pass,
coverage and mutants meet their bars, and the throughput goals are met:
a CTU of 4x4 blocks takes 13,288 cycles at the engine and 13,190 at the
top, and luma blocks of 8x8 to 64x64 leave in N/LANES cycles.

The engine was laid out by make with every RTL mend and both mends of
the flow found by the whole sign-off run (the placement stage's port-net
names, `a36d203`; the clock-tree stage's port-register gates, `e1c00ec`):
runs `engine_pbfix_build` (placement to the route stage at `e1c00ec`) and
`engine_pbfix_final` (ECO, final stage, GDS and views by `make engine` at
`57188d8`, with the GDS stream of `89a2c5d`). Placed at -923.4 ps, global
route without overflow, 315 router markers after the ECO's iteration 12,
GDS with 209 cells and 0 errors. Extracted and functional, setup is
-1,622.2 ps at SS and hold -312.0 ps at SS and -289.0 ps at FF. A whole
`signoff run` of it (`engine_pbfix_signoff2`, `-j 8`, `--record`, with the
configuration of `62e82a6`) ended in **SIGNOFF OPEN**: 20 checks pass
(equiv, structure and ir among them) and size, rtl (170 registers), routing
(307 violations), drc (6), lvs (30 shorts), slack, clocks and electrical
are open on their rows; `runs/signoff.csv` holds its figures. Of the
1,484 hold misses at SS, 1,461 are clocked below two delay buffers whose
nets the ECO's new route takes round the crowded spot west of the first
luma store, about 300 ps later than the route stage's timing that the hold
repair used (run record of the revision A mends, "The engine's hold: two
clock nets"); it is not mended. The rtl check's 170 registers come from
synthesis widening two arrays of the prediction array into 40-bit words,
so that their register names pair different lanes ("The rtl check's 170
registers"); not mended either.

The top of record was built by make against that engine's route-stage
views (`top_pbfix_build`, at `57188d8`): -457.1 ps at SS and hold +51.9 ps
at SS and +14.5 ps at FF, 16,162 router markers. Its GDS, streamed with the
mended script against the engine's final GDS, has 243 cells and 0 errors.
A whole `signoff run` of it against the engine's final views, GDS and
report (`top_pbfix_whole`, `-j 14`, `--record`, configuration of
`62e82a6`) ended in **SIGNOFF FAIL** in 1 h 02 min: 20 checks pass, among
them rtl; macros fails, since the top was made with the route-stage LEF,
whose implant obstructions differ from the final LEF's by 6 nm at the
outline's edges; routing (16,111 violations), ir ('tool:' row), drc
(5,279 violations in 511 windows), lvs (646 shorts), slack (-457.1 ps, and
hold -10.7 ps at FF into engine 0 for the same reason as macros), clocks,
electrical and levels (the engine's run is OPEN) are open on their rows.
LVS now ends at the top (signoff traces the engines to their pins). A top
built by `make top` against the final views (`top_final_build`, at
`62e82a6`) stopped in the ECO's global route with 11,654 edges over in the
west strip and along the south-west edge: its placement repair buffered a
command net round engine 1 by the die's bottom edge (-2,549.5 ps after
global route). It is recorded in "The top built against the engine's
final views" of the run record of the revision A mends.

How the flow reached its present form (grid, routing layers, ECO) is told
in the run records under runs/, listed in runs/README.rst.

## Targets and results

Timing is at SS in functional mode, with ideal clocks and placement
parasitics at placement, propagated clocks after the tree, and extracted
parasitics after routing. Figures that rest on the typical-only SRAM views
or on the engine's views are estimates. The runs are recorded under runs/,
where each name below has its row. Unless a row names a later run, the layout figures come from the release
pass (`release_engine` from `ddbdb86`, `release_top` from `8446b22`), built
by make from an empty folder with the committed scripts (run record of the
release pass). Bold figures are of the mended layouts (`engine_mends_final`,
`engine_mends_signoff`, `top_mends_build`, and with the flow's two mends
`engine_pbfix_final` and `engine_pbfix_signoff` from `57188d8` with the
stream of `89a2c5d`, `top_pbfix_build` and `top_pbfix_signoff` from
`57188d8`, and their whole sign-off runs `engine_pbfix_signoff2`,
`top_pbfix_whole` and `top_pbfix_ir` with the configuration of
`62e82a6`); the others are of the RTL before the mends. The
function figures, from `ctu_cycles` to the bench time, are of the mended
RTL at `44a6042` (run record of the revision A mends), where runs named
`mends_*` are recorded.

| target | required | measured | run | commit |
|---|---|---|---|---|
| engine setup WNS at 1,111 ps | at least -56 ps at placement, 0 at sign-off | -1,039.9 ps placed (TNS -4,855 ns); -1,238.8 ps after global route; -1,387.4 ps routed and extracted (TNS -6,738.5 ns), which signoff reads as -1.387 ns. The netlist with the synthesis fixes for the rtl check (state encoding kept, reset register kept) places at -1,148.6 ps (TNS -5,394 ns) in CI. The engine with every fix and M2/M3 held back in global route: -1,148.37 ps placed, -1,492.2 ps after global route, -1,685.1 ps (TNS -7,798.8 ns) extracted after two rounds of routing, no ECO. Built by make with the thinned grid and the hold repair at global route: -1,539.5 ps after global route, -1,839.6 ps (TNS -8,582.2 ns) on the route stage's extracted layout, no ECO. **Built by make through the ECO, every wire routed again: -1,588.3 ps after global route, -1,952.8 ps (TNS -8,071.7 ns) on the final layout**. **The mended RTL: -923.4 ps placed, -1,116.9 ps after the tree, -1,558.5 ps after global route, -1,844.3 ps (TNS -7,604.8 ns) on the final layout, which signoff reads as -1.844 ns**. **With the flow's two mends: -1,349.0 ps after global route, -1,622.2 ps (TNS -7,396.8 ns) on the final layout** | `engine_pbfix_build`, `engine_pbfix_final`,  `engine_mends_final`, `engine_mends_signoff`, `release_engine`, `release_engine_signoff`, `ci_40f0c7b`, `head_engine`, `head_final_probe`, `engine_gr_hold`, `engine_flowgrid_rsfinal`, `engine_eco_build`, `engine_eco_final`, `engine_mends_build` | `ddbdb86`, `40f0c7b`, `1f15536`, `8e334cc`, `7c8f7e1`, `44a6042` |
| engine hold | at least 0 at SS and FF | +10.0 and -8.1 ps after the tree (1,140 hold cells); -29.1 and -33.7 ps routed, after the ECO's repair and second route. With every fix: +12.8 and +0.2 ps after the tree, -65.0 and -85.4 ps routed without an ECO. With hold repaired again at global route (6,085 buffers): +22.2 and +3.4 ps there, and +11.1 ps at SS, -15.2 ps at FF on the route stage's extracted layout, no ECO. **Built by make through the ECO (1,656 hold buffers, every wire routed again): -34.1 ps at SS and -63.1 ps at FF on the final layout**, where the repair began from -24.3 ps at FF; the new route is not the one the repair was timed on. **The mended RTL: +11.2 and +9.8 ps after the tree, +13.4 and +9.0 ps after global route, -248.9 ps at SS and -289.9 ps at FF on the final layout** (worst into `u_frontend.command`, whose clock pins see 538 ps of slew: the ECO's new route of the clock nets, run record of the revision A mends). **With the flow's two mends: +16.0 and +9.6 ps after global route, -312.0 ps at SS and -289.0 ps at FF on the final layout**, for the same cause, not mended | `engine_mends_final`, `release_engine`, `head_engine`, `head_final_probe`, `engine_gr_hold`, `engine_flowgrid_rsfinal`, `engine_eco_reroute`, `engine_eco_final`, `engine_mends_build` | `ddbdb86`, `1f15536`, `8e334cc`, `7c8f7e1`, `44a6042` |
| top setup WNS | at least -56 ps at placement, 0 at sign-off | +6.7 ps placed; -152.8 ps after the tree; -178.6 ps after global route; -559.0 ps routed (TNS -83.7 ns), on the crossings from a spine slice to its strip slice over an engine. The ECO with a placement estimate for the nets it changes, on the same route: -303.0 ps (TNS -72.5 ns). The mended RTL, placed against the mended engine's views from its global route: -28.5 ps (TNS -48.6 ps), from `u_rec_slice_2.in_ready` into engine 2. **Built against the route-stage views: -485.8 ps after global route, -507.1 ps (TNS -176.8 ns) on the final layout**, across engine 1 from `u_cmd_spine_slice_1.in_ready`. **Against the engine with the flow's mends: -491.1 ps after global route, -457.1 ps (TNS -160.6 ns) on the final layout, which signoff reads as -0.457 ns in its whole run; the same command ready, whose wire goes round engine 0 on M2. Built against the engine's final views: -183.3 ps after the tree and -2,549.5 ps after global route (a command net round engine 1), stopped in the ECO's global route with overflow** | `top_pbfix_build`, `top_pbfix_signoff`, `top_pbfix_whole`, `top_final_build`, `top_mends_build`, `release_top`, `top_eco_trial`, `top_mends_place` | `8446b22`, `d41fb3a`, `44a6042` |
| top hold | at least 0 at SS and FF | +57.4 and +16.2 ps routed (6,655 hold cells after the tree at a 30 ps margin); **the mended RTL: +54.0 and +11.6 ps on the final layout; against the engine with the flow's mends: +51.9 and +14.5 ps on the final layout, and -10.7 ps at FF in signoff on 12 endpoints into engine 0, whose final views the top was not balanced against** | `top_pbfix_build`, `top_pbfix_signoff`,  `release_top`, `top_mends_build` | `8446b22`, `6cc01ad` |
| global route, both levels | no overflow | none at either level, in the route stage and in the ECO; the engine with M2 and M3 held back: none, after 22 min of rounds against overflow. With the denser grid of the drop's second attempt: 170 edges over (M5 125, M4 36); thinned over the SRAM columns, none after 42 rounds; with the 1.8 um pitch only in the bands and channels, none after 17 rounds; with the flow's grid, none after 14; built by make with it, none after 18 rounds and none after the hold repair's incremental route; again by make, none after 19 rounds at the global-route stage and none after 19 in the ECO's new global route; the mended RTL: none at the global-route stage | `release_engine`, `release_top`, `head_engine`, `rails_engine`, `thin3`, `vc`, `vd`, `engine_gr_hold`, `engine_eco_build`, `engine_eco_reroute`, `engine_mends_build` | `ddbdb86`, `8446b22`, `1f15536`, `b1875ff`, `01d7a75`, `14cd1ad`, `fd57940`, `8e334cc`, `7c8f7e1`, `44a6042` |
| detailed route | no marker | engine 126,619 after the ECO's one round (127,505 after the route stage's); with M2 and M3 held back, 72,574 after one round and 21,341 after two (no ECO); with the denser grid from a congested global route, 163,724 and 79,292; thinned over the SRAMs, 157,613 after one round; with the flow's grid less the neighbor banks' part, 99,217 and 37,044; with the flow's grid, 98,648 after one round; **built by make with the flow's grid, 108,571 after iteration 0 and 4,474 after iteration 5** (the route stage's six rounds, 1 h 28 min at 12 threads); signoff's lvs on that route-stage layout traces 145 shorts and its drc finds 212 violations in 108 windows; **built by make through the ECO, which routes every wire again (`7c8f7e1`): 108,515 after its iteration 0 and 1,722 after iteration 12 (2 h 31 min at 14 threads); signoff's lvs traces 86 shorts and its drc finds 105 violations in 108 windows**; top 6,974 after the ECO's two rounds (19,358 after the route stage's one); **the mended RTL: 114,140 after the route stage's one round, 111,810 after the ECO's iteration 0 and 899 after its iteration 12 (3 h 10 min at 12 threads); signoff's lvs traces 56 shorts and its drc finds 43 violations, all west of the first luma store; the mended top 15,932 after the ECO's two rounds**; **with the flow's two mends: engine 106,478 after the ECO's iteration 0 and 315 after its iteration 12 (3 h 04 min at 12 threads); top 16,162 after the ECO's two rounds** | `engine_pbfix_final`, `top_pbfix_build`,  `release_engine`, `head_engine`, `rails_droute`, `thin3_route`, `vc_route`, `vd_route`, `engine_flowgrid_route`, `engine_flowgrid_rs_signoff`, `engine_eco_reroute`, `engine_eco_signoff`, `release_top`, `engine_mends_build` | `ddbdb86`, `1f15536`, `b1875ff`, `01d7a75`, `14cd1ad`, `fd57940`, `8e334cc`, `7c8f7e1`, `8446b22`, `44a6042` |
| GDS | streams, with the engine merged into the top | engine 207 cells, top 233 cells, 0 errors each; **the mended engine 208 cells, 0 errors** (the mended top 235 cells, 0 errors, run `top_mends_signoff`); **with the flow's mends and the stream's via names (`89a2c5d`): engine 209 cells, top 243 cells, 0 errors each** | `engine_pbfix_final`, `top_pbfix_build`,  `release_engine`, `release_top`, `engine_mends_final` | `ddbdb86`, `8446b22`, `6cc01ad` |
| engine cells | about 24,000 (size check 36,000) | 166,460 after synthesis, 173,615 placed (165,408 and 172,495 with the synthesis fixes); the mended RTL 167,833 after synthesis, 164,890 by signoff's count | `release_engine`, `ci_40f0c7b`, `mends_size` | `ddbdb86`, `40f0c7b`, `0fa8832` |
| top cells | about 14,000 (size check 21,000) | 17,278 after synthesis; the mended RTL 17,790, which signoff's size check passes at 17,780 against 21,000 (the engine's cells not counted) | `release_top`, `mends_size` | `8446b22`, `44a6042` |
| SLVT share | at most 25% | engine 5.2% placed, 4.75% of 190,946 cells routed; top 2.78% of 32,310 cells routed | `release_engine`, `release_top` | `ddbdb86`, `8446b22` |
| engine utilization | 51% at freeze, at most 56% | 50.28% placed, 54.05% routed (tree, hold cells, repair and ECO buffers); the mended RTL 50.99% placed | `release_engine`, `ci_f58930e` | `ddbdb86`, `f58930e` |
| port registers' clock, engine | within 5% of the period (55.5 ps) of the block's mean clock arrival | after the tree 658.1 to 730.1 ps about their own mean of 715.8 ps (two pin registers 57.7 ps early); routed at SS, 689.8 to 748.3 ps about their own mean of 730.9 ps (the final stage's record and the project's clock check agree on these midpoints; the check's wider 647.3 to 795.5 ps spans the early and late arrivals under the SDC's 5% derates). signoff measures from the block's mean of 687.1 ps, which the tree does not balance to: `cmd_ready`'s register is 61.2 ps after it, one of 2 of 532 over | `release_engine`, `release_engine_signoff` | `ddbdb86` |
| static drop, engine | at most 0.5% of 0.7 V | **0.34% on VDD (2.39 mV) and 0.37% on VSS (2.62 mV) on the route stage's layout built by make with the flow's grid** (make's final stage and GDS on the route stage's database, no ECO; signoff's ir PASS). Built by make through the ECO: 0.35% on VDD (2.44 mV) and 0.41% on VSS (2.88 mV), ir PASS (`engine_eco_signoff`, `7c8f7e1`). **The mended engine: 0.334% on VDD (2.34 mV) and 0.403% on VSS (2.82 mV), ir PASS in its whole run** (`engine_mends_signoff`, `6cc01ad`). **With the flow's mends: 0.398% (2.78 mV), ir PASS in its whole run** (`engine_pbfix_signoff2`, `62e82a6` configuration). On a routed probe of the same grid before: 0.3369% and 0.3683%. Earlier: 1.1337% with the release grid; 1.4406% / 2.2247% with 0.504 um straps; 0.2594% with 1.8 um straps everywhere (overflows global route); 0.5494% / 0.5310% with the flow's grid less its part at the neighbor banks | `engine_pbfix_signoff2`, `engine_flowgrid_rs_signoff`, `vd_ir`, `release_engine_signoff`, `head_rebuild_ir`, `rails_ir`, `vc_ir` | `8e334cc`, `fd57940`, `4e5ee0e` configuration, `1f15536`, `b1875ff`, `14cd1ad` |
| static drop, top | at most 2.5% | signoff: 6.92% on VDD and 6.57% on VSS at the single node where its solver draws each engine's 85.82 mW ('tool:' row; the same figures when tried again); **on the top of record with the engines at the 87.21 mW of their own run: 6.129% and 5.724% at those nodes; the project's stand-in 1.440% on VDD and 1.769% on VSS at the pins farther than 40 um from them, PASS** (1.565% and 1.966% on the release top) | `top_pbfix_ir`, `top_pbfix_whole`, `release_top_signoff2`, `intra_top_ir3` | `62e82a6` and `10354c8` configurations, `8446b22` layout |
| channel between engines | at most 12 um | 9.72 um measured on the routed top | `release_top` | `8446b22` |
| `ctu_cycles` (engine, top) | at most 13,888 | 13,288 and 13,190 | `mends_function_engine`, `mends_function_top` | `44a6042` |
| `issue_interval` | at most 8 | 8 | as above | |
| frame time (542 CTU times) | at most 7,500,000 cycles | 7.20 and 7.15 million | as above | |
| luma blocks of 8x8 and larger, beyond N/LANES cycles | 0 (one sample per lane per cycle) | 0 at 8 lanes (8x8 to 64x64, planar and angles without further passes); 268 before the mends | `mends_function_top`, `mends_before_top` | `44a6042`, `4b1d576` RTL |
| coverage, lines and branches | at least 90% each | engine 99.57% and 99.48%, top 99.44% and 99.18% (99.4% and 99.2% by its own bench alone) | as above | |
| mutants, engine | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 (survivors 23 and 106 change no functional output, run record of the engine's mutants) | as above | |
| mutants, top | 26 of 30, 14 of 20 in control | 27 of 30 (26 by the main bench alone), 19 of 20, with the same survivors as in the run record of the top's mutants | as above | |
| bench time, both levels | under 40 s | 45.8 s (engine 16.5 s, top 29.3 s) at a load of about 18 processes on 15 cores, beside the engine's layout build; 37.8 s on a quiet machine before the mends | `mends_function_engine`, `mends_function_top`, `bench_time` | `44a6042`, `a639bda` |
| whole `signoff run`, engine | SIGNOFF PASS | **With the flow's mends: SIGNOFF OPEN in 2 h 01 min of checks (`engine_pbfix_signoff2`, `-j 8`, `--record`): 20 passed; size, rtl (170 registers), routing (307 violations), drc (6), lvs (30 shorts), slack, clocks and electrical open with their rows; record wrote `runs/signoff.csv`.** An earlier run of the same layout (`engine_pbfix_signoff`) was stopped in its routing check. **The mended engine: SIGNOFF FAIL in 1 h 31 min (`-j 12`, `--record`): 18 passed; equiv and structure failed (port buffers' old nets under the ports' names); size, rtl, routing, drc, lvs, slack, clocks and electrical open with their rows; record wrote `runs/signoff.csv`** (`engine_mends_signoff`, `6cc01ad`). The release layout: SIGNOFF OPEN in 3 h 28 min (`-j 5`, `--record`): 19 passed; size, rtl, routing, ir, drc, lvs, slack, clocks and electrical open with their rows; frozen, antenna, rebuilt, levels, faults and record not applicable (record wrote `runs/signoff.csv`) | `engine_pbfix_signoff2`, `engine_pbfix_signoff`, `engine_mends_signoff`, `release_engine_signoff` | `62e82a6`, `57188d8`, `6cc01ad`, `4e5ee0e` configuration, `ddbdb86` layout |
| whole `signoff run`, top | SIGNOFF PASS | **The top of record against the engine's final views, GDS and report (`top_pbfix_whole`, `-j 14`, `--record`, in a memory control group that it did not reach, peak 43.0 GB): SIGNOFF FAIL in 1 h 02 min; 20 passed; macros failed (route-stage LEF); routing, ir, drc, lvs (646 shorts, ended in 29 min), slack, clocks, electrical and levels open with their rows; record wrote `runs/signoff.csv`.** A run before it with copies of the engine's views and GDS (`top_pbfix_whole_copy`) counted the engines at 0 mW and failed levels, since signoff reads a block's own run only for the very GDS file it judged. On the release layout no whole run ended: LVS traced the engines in full and outgrew the machine's memory (`release_top_signoff2`, `release_top_lvs2`: 48.8 GB resident and 46 GB in swap after 2 h 24 min) | `top_pbfix_whole`, `top_pbfix_whole_copy`, `release_top_signoff2`, `release_top_signoff`, `release_top_lvs`, `release_top_lvs2` | `62e82a6`, `10354c8` and `4e5ee0e` configurations, `57188d8` and `8446b22` layouts |
| project checks | pass | on the release layouts (`make own-checks` targets one by one): SLVT, floorplan (engine 54.05%, channels 9.72 um), reset X, the clock checks of both levels at SS, TT and FF, and the scan shift of both (8 engine chains, 16,196 flops; 36 chains at the top, 68,722 flops) pass. Flat timing: crossing setup -152.8 ps at SS (out of engine 2 into `u_rec_slice_2.out_valid`) and hold 27.2 ps at FF against 30 ps, both listed; hold 64.5 ps at SS and setup +352.7 ps at FF pass. The top's static drop stand-in (`check-ir-intra_top`, added since) passes at 1.966% on the voltage files of `release_top_signoff2` | `release_checks`, `release_top_signoff2` | `4e5ee0e`, `0ca30df` |

## RTL freeze

The RTL of revision A was frozen at `8dade7a`. Since then it has changed
for failing tests only: the engine's assertions wait for the reset to be
seen (`0a53227`, `ddbdb86`, run record of the engine assertion guard), and
the mends of revision A (`7012f84`, `c428785`, `4f5fc1b`, `4c46ff6`,
`7d18724`, `f689623`, `9ad70cb`, `1f86a4c` to `c7aa5d3` and `98410d9`;
run record of the revision A mends). At the freeze the engine was
297.000 x 174.690 um with 50.28% utilization placed, and the top
686.124 x 368.550 um.

## What is closed and what is open

Closed:

- The specification, the interface specification and the review table
  (R1 to R18) in doc/, with the project's own checks in doc/checks.rst.
- The Python model in model/ writes the bench cases in tests/cases/.
- The whole RTL of both levels, with the mends of revision A. Every run of
  both benches passes, the throughput goals are met (the CTU of 4x4 blocks
  and the rate of larger luma blocks), coverage and mutants meet their bars
  at both levels, and all of it runs in CI.
- The flow at both levels from synthesis to GDS and the engine's views, one
  Tcl script a stage driven by make: scan swap and stitch (chains end on pin
  registers at the engine), floorplan and grid, port buffers at the top,
  placement with a setup repair, clock tree with the engine's port branch
  recorded, balanced and fixed, hold repair first where setup allows, global
  route, detailed route, a post-route ECO (slew, capacitance, hold and at the
  top setup on the extracted route, then a new global and detailed route),
  final reports, GDS and views written one session a corner. Both levels
  were built with it from an empty folder (run record of the release pass).
- The engine's utilization (50.28% placed, under the 51% for the freeze),
  global route without overflow at both levels, and the top's placed timing.
- At the top, signoff's structure (the register file's constant and unread
  AHB bits listed with reasons), macros (the top built against the final
  engine's LEF) and gatesim (the engine assertions now wait for the reset,
  run record of the engine assertion guard) pass, and every port has its
  buffer (run `release_top_signoff`).
- The GDS stream names the design's own via cells after the design, so
  that a block's GDS no longer adds its vias' shapes to the top's, and
  stops if any read changes the design's cell or its vias (`89a2c5d`; run
  record of the revision A mends, "The top's M5 violations").
- Whole `signoff run`s of both levels on the layouts with every mend of
  revision A, ended and recorded in `runs/signoff.csv`: the engine SIGNOFF
  OPEN (`engine_pbfix_signoff2`), the top SIGNOFF FAIL on macros alone,
  every other miss on its row (`top_pbfix_whole`). Neither is signed off.
- A whole `signoff run` of the engine on its release layout, ended and
  recorded (SIGNOFF OPEN, every miss under its row, `runs/signoff.csv`
  written), and every project check on both release layouts, flat timing
  included (run record of the release sign-off runs).

Open (each stands in signoff/pending with its figure, or below):

- The engine's hold: -312.0 ps at SS and -289.0 ps at FF on the layout
  with the flow's mends (-248.9 and -289.9 ps before them). 1,461 of the
  1,484 misses at SS are clocked below `delaybuf_19_core_clk`: its net and
  the next one's grew from 305 to 410 um and from 167 to 262 um in the
  ECO's new route, round the crowded spot west of the first luma store,
  and deliver 507 and 384 ps of slew, while the ECO's hold repair was
  timed on the route stage's wires (run `engine_hold_clock_probe`).
  Keeping the clock wires through the ECO's new route was tried at the
  top and tripled the router's violations (run `top_keepclk_probe`); a
  hold repair after the ECO's route stopped at -253.5 ps with about 7,870
  cells added (run `engine_hold_after_eco_probe`); routing the three
  worst clock nets again on the ECO's database was stopped for memory at
  10% of the router's first round (run `engine_clock_reroute_probe`). The
  crowded spot that the clock nets cross is the cause left to remove.
- The engine's rtl check: 170 registers, since synthesis widens
  `u_array.window_main_1` and `u_array.window_side_1` (eight 10-bit
  words in the RTL) into two 40-bit words, and the name pairing then
  crosses lanes. Synthesis with `memory_share -nowiden` has not been run.
- The top: the top of record was built against the engine's route-stage
  views and signed off whole against its final ones (`top_pbfix_whole`,
  SIGNOFF FAIL). macros fails and hold misses by 10.7 ps at FF into
  engine 0, both since it was not made against the final views. A top
  built by `make top` against the final views (`top_final_build`) stopped
  in the ECO's global route with 11,654 edges over: the placement repair
  buffers crossings along a straight line over an engine, the buffers are
  legalized to the die's edges and the channels, and the route follows
  them (one command net round engine 1 by the bottom edge, -2,549.5 ps
  after global route). The top's worst setup path in the top of record is
  a command ready whose wire goes round engine 0 on M2 (run record, "The
  top's worst crossing"). Crossings that an engine column separates need
  buffering that follows the routes the engine leaves open.
- The top's hand-off views: `make top` streams its GDS, but no make target
  writes its LEF, Liberty, netlist, SPEF or SDC yet.
- Weaknesses found with the mends (run record of the revision A mends):
  the place behind each column-line slot in reconstruction is never used
  by any legal stream, and no bench run makes a column-line write wait for
  its bank; the luma modes whose PDPC projects onto the left side run with
  further passes that were not counted against the specification.

- The dependent interval after a block larger than 4x4: the
  specification's 2 + P + N/LANES holds for 4x4 pairs only. Such a block's
  successor now reads ahead of it, but a successor of S main steps
  (S = max(W, H)/4, at least 2) still assembles one step per cycle after the
  last clip and gives its first beat S cycles later than a 4x4 block would,
  and a 4x4 successor, or one after a block 4 wide or one whose last row
  takes more than two beats, assembles a cycle late (specification,
  Neighbor loop timing by mode).
  `dependent_excess` reads 6 cycles at the engine (8x4 and 4x8 pairs, 2 to
  6) and 9 at the top (8x8 pairs 2, 16x16 4, 32x32 9), against 14 and 18
  before the mend. The CTUs of 8x4 and 4x8 luma blocks take 11,015 and
  11,547 cycles at the top (11,115 and 11,592 at the engine), within the
  13,837 of the frame time, so this miss costs no throughput target.
  Reaching 0 needs the last beat's words put into the windows after
  assembly, with their smoothing and substitution, so that a larger
  successor can assemble its steps before the clip.
- Engine timing: the mended engine places at -923.4 ps and reads
  -1,844.3 ps on its final layout (-1,039.9 ps placed and -1,387.4 ps
  routed at the release). The worst
  paths are the fetch's assembly stage, the array's first loop stage of 30
  to 40 cells, the CCLM weighting and reconstruction's depth slots, and the
  8-cycle loop leaves no stage to add. Three attempts are recorded (run
  records of the registered selects and of the engine placement copies),
  so this target stays open with its best figure.
- Engine area: about 166,000 cells against 24,000 (R12).
- Routing: one round of the detailed router takes 35 to 55 minutes at the
  engine with up to 48 GB (the Makefile checks for 80 GB of memory and swap
  together). The release route left 126,619 markers, most of them on M2,
  which its global route had filled first. With half of M2 and a quarter of
  M3 held back in global route (in the flow since `1f15536`) the engine
  leaves 72,574 after one round and 21,341 after two (run `head_engine`),
  but the rounds against overflow detour nets and cost about 300 ps of
  setup. The route stage now runs one round and the ECO routes the block
  again to its iteration 12 (`7c8f7e1`, below). On
  this session's rebuild of the same grid at 8 threads beside other runs,
  iterations 0 and 1 left 72,405 and 21,337 markers in 23 and 30 minutes
  (run `rails_oldgrid_route`). With the thinned grid of the static drop's
  fourth attempt (the flow's grid less its part at the neighbor banks),
  99,217 and 37,044 after iterations 0 and 1, gathered over the upper bus
  band east of x 150 um and in the rows between it and the SRAM columns
  (run `vc_route`). Built by make with the flow's grid and the hold
  repair at global route (`8e334cc`), the route stage's six rounds left
  108,571, 43,731, 39,384, 10,712, 6,339 and 4,474 markers in 1 h 28 min at
  12 threads (run `engine_flowgrid_route`): the engine's route now
  converges. Most of the 4,474 sit just above and west of the first luma
  store's north-west corner, where the SRAM columns meet the upper bus
  band, and a cluster in the lower band at the west edge (picture
  `runs/engine_flowgrid_routed.png`). On that route-stage layout (no ECO)
  signoff's lvs traces 145 shorts and its drc finds 212 violations of
  seven judged rules in 108 windows, nearly all at the same spot (run
  `engine_flowgrid_rs_signoff`). Built by make through the ECO
  (`7c8f7e1`), twelve rounds from the ECO's new guides leave 1,722
  markers (108,515 after the first; 2 h 31 min at 14 threads), 1,621 of
  them at that same spot (run `engine_eco_reroute`, picture
  `runs/engine_eco_routed.png`): more rounds shrink it but do not clear
  it. The top keeps 6,974 after the ECO's two rounds.
- The ECO stage routes the whole block again from new guides, since keeping
  the untouched wires failed at the top (run `top_outline_eco`). At the
  engine the second route moved the wires that the hold repair was computed
  on, and hold ended at -29.1 ps SS and -33.7 ps FF (was -14.7 and -34.1
  without an ECO). A working ECO needs the new cells routed into the
  existing wiring; the stage can now do that (`eco_reroute changed`, the
  engine's setting: the cells it adds or resizes are legalized with the
  rest locked, and only the changed nets and the nets on cells beside them
  lose their wires), but only its part up to the incremental global route
  has run, on a global-route database (run `eco_logic_probe`). On the
  routed `vc_route` the stage added 1,502 slew and 6,706 hold buffers,
  legalized 8,658 cells with the rest locked and removed the wires of
  34,473 nets; its incremental global route had not ended after 22
  minutes when it was stopped (run `vc_eco`), so its detailed route into
  the kept wires has still not run. Run again with `-verbose` it had not
  ended after 80 minutes, in the router's maze routing of 14,173 nets
  (`vc_eco2`); with its rounds capped at 10 it ended after 38 minutes with
  23,272 edges' overflow (`vc_eco3`, not taken). Hold is now repaired
  again at global route (`global_route_repair hold`), which took the ECO
  of make's build down to 1,537 slew and 1,036 hold buffers and 494 resized
  cells (3,067 cells, the wires of 18,588 nets removed); its incremental
  global route then ended without overflow in about 43 minutes, and its
  detailed route into the kept wires, the first on the engine, had not
  ended when that machine was shut down (first round at 60% with 2,588,729
  violations; run `engine_flowgrid_eco`). The engine's ECO therefore
  routes every wire again, as the top's does (`eco_reroute all`, with the
  route stage cut to one round, `7c8f7e1`): built by make from an empty
  folder, its new global route ended without overflow in 13 minutes and
  its detailed route left 1,722 markers, and the engine has a final
  layout and GDS by make (runs `engine_eco_reroute`, `engine_eco_final`;
  record of the engine's ECO by a new route). Its cost is hold: -34.1 ps
  at SS and -63.1 ps at FF after the repair, since the new route is not
  the one the repair was timed on. The release ECO stage wrote its database after
  extraction, which drops the router's patches (55,447 to 1,148 on the
  release top's route, run `extract_patches_probe`), so both release
  layouts lack them, and the failed top ECO had routed against a database
  without them; the stage now writes before it extracts. An ECO that
  destroys only the touched nets' wires was not built again.
- Top timing: -559.0 ps routed at SS on the crossings from a spine slice to
  its strip slice over an engine. The ECO's slew repair ran with no
  parasitic estimate for the nets it changed and put x2 buffers on 41 to 49
  fF of wire there; the ECO now estimates them from placement (a probe on
  the release top's route: -269.2 ps before the repair, -234.8 ps after it).
  The whole ECO stage with the estimate, run on the release top's route
  (run `top_eco_trial`, not a build by make), ended at -303.0 ps at SS and
  -76.9 ps at TT after routing, with 9,359 markers; what remains is the wire
  over the engine itself. The `rec_ready` inputs take three hold cells each, since
  the top's registers are clocked about 1.2 ns after the ports' reference.
- Top electrical: 1,245 pins over the slew limit at SS, worst the RESETN
  pins of the reconstruction port gates (2.05 ns), which one tie cell drove
  across the die; placement now gives each constant load its own tie cell
  (not yet in a layout).
- Top DRC and LVS: on the top of record, streamed with the mended via
  names, drc finds 5,279 judged violations of 18 rules in 511 windows
  (121,135 before the stream's mend), 1,611 in the west strip and 516 in
  the spine where the router's 16,111 violations lie, and 3,713 of M4.W.3
  spread over the die, whose cause was not read. LVS now ends at the top
  (21 to 29 min; signoff 1.6d traces the engines to their pins) with 646
  shorts, VDD to VSS among them, which follow the router's 4,553 shorts
  (run `top_pbfix_whole`). On the release layout it did not end in four
  tries, growing past 48 GB while tracing the engines in full.
- Top static drop: signoff's ir check draws each engine's current at one
  node at its centre and reads 6.129% there on the top of record, with each
  engine at the 87.21 mW of its own run (run `top_pbfix_ir`); the top
  reaches the engines' M6 supply pins through its M7 straps. This is
  listed as a 'tool:' row, tried again each time signoff asked, and `make
  check-ir-intra_top` stands in (1.769% away from those nodes on the same
  run's voltage files). signoff counts a block's own power only when the
  macro's `gds` is the very file its own run judged; with a copy it counts
  the engines at 0 mW and passes, which tests nothing (run
  `top_pbfix_whole_copy`).
- Flat timing across the hierarchy on the release layouts: crossing setup
  -152.8 ps at SS and hold 27.2 ps at FF against 30 ps (run `release_checks`).
- IR drop inside the engine: met on the route stage's layout built by
  make with the flow's grid (0.37% on VSS, run
  `engine_flowgrid_rs_signoff`), after the routed probe (0.3683%, run
  `vd_ir`), and on the layout through the ECO with the flow's mends,
  0.398% (2.78 mV, ir PASS in run `engine_pbfix_signoff2`). The path there
  (run records of the engine grid's rails and of the thinned engine grid):
  0.12 um straps 1.13%, 0.504 um straps 2.22%, the drop being in the 18 nm
  rails between stacks; 1.8 um straps everywhere 0.26% but 170 edges over
  in global route; thinned over the SRAMs, 157,613 router markers after one
  round; the 1.8 um pitch in the bands and channels only, 0.549% at the
  neighbor banks' pins alone (`vc_ir`); and with the neighbor banks dense
  too, the flow's grid, 0.3683%. The grid costs router markers (98,648
  after one round against 72,405).
- How the engine's rtl check came to its 170 registers: on the release
  netlist 15,467 of 15,870 registers differed, since synthesis folded the
  pin reset register `rst_n` into its kept port copy and recoded four
  state machines; both are fixed in the synthesis script and settings
  (169 of 16,249 left on such a synthesis, run `rtlfix_nofsm`), and the
  port-net mend removed the rest but the widened arrays above (run
  `engine_pbfix_signoff2`).
- Port registers: signoff holds them to 55.5 ps of the block's mean clock
  arrival, while the tree stage balances them on their own mean, 43.8 ps
  later at SS; `cmd_ready`'s register is 61.2 ps after the block's mean
  routed. On the release tree, 404 of the 532 port registers are more than
  25 ps after the block's mean and only 4 have a clock net near the mean
  within 30 um (run `engine_port_balance_probe`), so moving registers
  cannot centre them. The cause found there: the lane gate's branch, a
  third of the registers, is about 125 ps earlier than the engine gate's,
  and pulls the block's mean early. Taking delay buffers out of the engine
  gate's branch brings the port registers' mean to the block's but widens
  their range from 72 to 206 ps, since they sit under several gates (run
  `engine_delay_skip_probe`); they need balancing branch by branch, which
  is not done.
- The engine's ports: signoff's port_buffers item lists 7 ports that meet
  logic directly on the release engine. Since `d78bf2e` the placement stage
  buffers every port that meets more than its one register (23 ports,
  placed timing unchanged, run `engine_place_port_buffers`); routed in
  `head_engine`, not yet read by signoff.
- Bench time: both benches took 37.8 s on a quiet machine before the
  mends and 45.8 s at a load of about 18 processes on 15 cores with them (runs `mends_function_engine`
  and `mends_function_top`), against 40 s; not measured again on a quiet
  machine.
- Mutant survivors without a better test: at the engine, 23 and 106 of the
  draw before the reads ahead of a larger block change no functional output
  (one by a SAT proof of its gates, one by argument). The draw on the RTL
  with those reads leaves 22 and 106, the same two, and 101 and 102 in
  control: 101 drops the reset of `flush`, which the next cycle's
  assignment restores while the reset is held, and 102 leaves
  `previous_x_group` unchanged after a block that ends in the gather, a
  chroma block, which only a later block of the same component compares,
  and in decoding order the next block is of another component (both by
  argument). At the top, survivors in the engine logic as in the run record
  of the top's mutants.
- Revision B does not fit the neighbor store map as built: at 4:2:2 the map
  needs 320 more words of the downsampled-luma pair.
- The MIP weight table is a stand-in (see the model's notes), so MIP is
  checked against the model only, not against the standard's tables.
- `make signoff` has not run from a clean checkout to its end in one call:
  the release pass ran its steps by make, but built the top against the
  engine's route-stage views (identical LEF) to reach the top's sign-off
  sooner. The build takes about 4.5 hours, the engine's whole sign-off
  run 2 h at 8 threads and the top's 1 h at 14 threads (runs
  `engine_pbfix_signoff2`, `top_pbfix_whole`), and the top's build against
  the final views now stops in its ECO (above).

## Test command

    .ci/run

It runs `make ci` with an empty home folder: the lock, design, bench, goals,
coverage and mutant checks of both levels; the engine's flow from synthesis
to placement in `build/ci`; `signoff run --early` on both levels; the
floorplan check (`scripts/check_floorplan.tcl`) and the SLVT check on the
placed engine; and the reset check of both levels' control outputs. It takes
about 35 to 40 minutes on 8 threads (run `ci_a0d1dcc`, CI PASS in 2,305 s),
and 71 minutes on 3 threads beside the engine's layout build at 12 threads
(run `ci_f58930e`, CI PASS in 4,241 s in a
clean checkout of `f58930e`, the mended RTL, placed at -923.40 ps). Later
commits change records, pending rows and this README, which CI does not
run, and make the engine's views follow `VIEW_STAGE` by a stamp
(`6b13759`), which CI's steps do not use; `make -n ci` parses in a clean
checkout of the head, and no whole CI run was made of it. A step
that fails fails the run, except misses listed in signoff/pending, which
signoff and the project checks report as open.

Other targets: `make engine` and `make top` (each level to GDS), `make views`
(the engine's hand-off views: LEF, a timing model for each corner written in
a session of its own, GDS, netlist, SPEF, and the SDC of the `func` and
`shift` modes as sign-off reads them; `VIEW_STAGE=7_placed` gives
first-pass views from the placed engine), `make signoff` (every level
from an empty folder, the full `signoff run` of both, the engine's beside
the top's flow, and `make own-checks`),
`make own-checks`, `make feeds` (the top's supply feed points), `make
pictures` and `make congestion`. `THREADS` sets the thread count (8 by
default). Stages are redone when the content of their RTL, scripts, settings
or constraints changes, not their dates; the top's floorplan alone also
follows the dates of the engine's views, which are built files. Every call of make keeps a hash
stamp of each source in `$(BUILD)/stamps` and rewrites it only when the
content changes, so a checkout that only moves dates reruns nothing.

## Tools

The project needs `signoff`, the installed sign-off command, and only its
SIGNOFF PASS is signed off. It also needs Yosys with `read_slang`, OpenROAD
with its `sta`, Verilator, Icarus Verilog, Python 3 for the model and the
cases, Debian's libjemalloc2 for the detailed route and the ECO, the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`, and the KLayout Python
module (`$PYTHON_EXE`) for the layout pictures and the GDS. The engine's
detailed route needs 80 GB of memory and swap together (the Makefile checks
it), so a 48 GB machine needs a swap file of 32 GB.
