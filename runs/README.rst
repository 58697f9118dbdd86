Runs
====

Every run of the flow that decided something is listed here, failed ones
too, with the commit it was made from. Timing is at SS with ideal clocks and
placement parasitics, in functional mode (``scan_en`` and ``test_mode`` held
at 0). Utilization is standard-cell area over the core less the macros, as
the specification defines it. The DRC column counts the detailed router's
markers. Cells leave out taps and macros. Overflow is the global placer's
final density overflow.

The first three rows are from before these records were kept. Their logs
were not kept, and their commits were not recorded.

.. list-table::
   :header-rows: 1
   :widths: 20 9 9 12 8 8 7 7 5 12 8

   * - run
     - date
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - cells, area (um2)
     - utilization
   * - engine synthesis, first
     - earlier
     - not recorded
     - synthesis
     -
     -
     -
     -
     -
     - 103,364
     -
   * - engine synthesis, later (two runs)
     - earlier
     - not recorded
     - synthesis
     -
     -
     -
     -
     -
     - 173,900 and 159,929
     -
   * - engine placement at 158 x 93 um
     - earlier
     - not recorded
     - global placement failed (``GPL-0301`` at 270 to 466% density)
     -
     -
     -
     -
     -
     -
     -
   * - ``engine_synth_lanes8`` (:doc:`engine_sizing`)
     - 2026-12-20
     - ``933d7a6``
     - synthesis
     -
     -
     -
     -
     -
     - 155,956, 18,358
     -
   * - ``engine_synth_lanes4`` (:doc:`engine_sizing`)
     - 2026-12-20
     - ``933d7a6``
     - synthesis
     -
     -
     -
     -
     -
     - 111,010, 13,387
     -
   * - ``engine_synth_abc_area`` (:doc:`engine_synthesis_time`)
     - 2026-12-20
     - ``43d4568``
     - synthesis
     -
     -
     -
     -
     -
     - 148,949, 17,268
     -
   * - ``engine_place_td_speed`` (:doc:`engine_place_trial_outline`)
     - 2026-12-20
     - ``933d7a6``
     - placement
     - -1,001
     - -3,799
     - +9.1
     - 0.0999
     -
     - 191,431
     - 66.9%
   * - ``engine_place_wl_speed`` (:doc:`engine_place_trial_outline`)
     - 2026-12-20
     - ``933d7a6``, wire-length placement
     - placement
     - -2,212
     - -11,599
     - +9.3
     - 0.0994
     -
     - 161,046
     - 59.9%
   * - ``engine_place_trial_outline`` (:doc:`engine_place_trial_outline`)
     - 2026-12-20
     - ``4b27ef0``
     - placement
     - -1,854
     - -8,845
     - +8.9
     - 0.0996
     -
     - 152,786
     - 56.02%
   * - ``top_place_first`` (:doc:`top_place`)
     - 2026-12-20
     - ``4b27ef0``
     - placement
     - -484
     - -460
     - +41.8
     - 0.121
     -
     - 15,312
     - 8.4%
   * - ``top_place`` (:doc:`top_place`)
     - 2026-12-20
     - ``52a1522``
     - placement
     - -504
     - -273
     - +33.2
     - 0.247
     -
     - 20,404
     - 9.65%
   * - ``ci_933d7a6``
     - 2026-12-20
     - ``933d7a6``
     - CI, 83 min, failed at the floorplan check (utilization)
     -
     -
     -
     -
     -
     -
     - 66.9%
   * - ``ci_4b27ef0``
     - 2026-12-20
     - ``4b27ef0``
     - CI, 32 min, failed at the floorplan check (utilization)
     -
     -
     -
     -
     -
     -
     - 56.02%
   * - ``ci_52a1522``
     - 2026-12-20
     - ``52a1522``
     - CI, 32 min, failed at the floorplan check (utilization)
     -
     -
     -
     -
     -
     -
     - 56.02%
   * - ``engine_place_dcd49c4`` (:doc:`engine_place_dcd49c4`)
     - 2026-12-20
     - ``dcd49c4``
     - placement
     - -1,855
     - -14,324
     - +10.3
     - 0.0998
     -
     - 166,811
     - 61.25%
   * - ``engine_place_no_abc_buffers`` (:doc:`engine_place_dcd49c4`)
     - 2026-12-20
     - ``dcd49c4``, ABC's buffers removed at the floorplan (not kept)
     - placement
     - -2,211
     - -16,497
     - +10.3
     - 0.0987
     -
     - not counted
     - 62.51%
   * - ``engine_place_repair_timing`` (:doc:`engine_place_dcd49c4`)
     - 2026-12-20
     - ``dcd49c4``, timing repair on the placed database (not kept)
     - placement
     - -1,338
     - -11,593
     -
     -
     -
     - 166,811 and the repair's changes
     -
   * - ``ci_dcd49c4``
     - 2026-12-20
     - ``dcd49c4``
     - CI, 47 min, passed with the open items of ``signoff/pending``
     - -1,855
     - -14,324
     - +10.3
     - 0.0998
     -
     - 166,811
     - 61.25%
   * - ``ci_d7e5f0a``
     - 2026-12-20
     - ``d7e5f0a``
     - CI, 46 min, passed with the open items of ``signoff/pending``, the top's mutants included (26 of 30)
     - -1,855
     - -14,324
     - +10.3
     - 0.0998
     -
     - 166,811
     - 61.25%
   * - ``engine_route_879a0aa`` (:doc:`engine_route_879a0aa`)
     - 2026-12-20
     - ``879a0aa``, from the placed database of ``fc2960e``
     - global route, no overflow; detailed route stopped in its first round at over 30 GB of memory
     - -2,008
     - -20,605
     - -49.1 (FF)
     - 0 (global route)
     -
     - 29,471 um2
     - 72% (cell area report)
   * - ``engine_place_r3`` (:doc:`engine_place_copies`)
     - 2026-12-20
     - ``9e8fe9b``
     - placement, lane copies and setup repair
     - -1,052
     - -6,585
     - +8.5
     -
     -
     - 172,057
     - 63.29%
   * - ``engine_place_r8`` (:doc:`engine_place_copies`)
     - 2026-12-20
     - ``cd9f0dc``
     - placement, more copies
     - -1,005
     - -5,522
     - +10.25
     -
     -
     - 166,374
     - 62.35%
   * - ``engine_place_r9`` (:doc:`engine_place_copies`)
     - 2026-12-20
     - ``07145de``
     - placement, ABC buffer fanout 48
     - -903
     - -5,377
     - +10.25
     -
     -
     - 165,994
     -
   * - ``engine_place_r10`` (:doc:`engine_place_copies`)
     - 2026-12-20
     - ``18f2039``
     - placement, ``-nordff``
     - -964
     - -5,485
     - +10.28
     -
     -
     - 165,047
     - 61.88%
   * - ``top_place_run1`` (:doc:`top_place_gates`)
     - 2026-12-20
     - ``a9fde01``
     - placement, port gates in the strips
     - -633
     - -13.4
     - +28.8
     -
     -
     -
     -
   * - ``top_place_run3`` (:doc:`top_place_gates`)
     - 2026-12-20
     - ``abcf41c``
     - placement, spine slices, regions by connection
     - -108
     - -22.7
     - +29.9
     -
     -
     -
     -
   * - ``top_place_run5`` (:doc:`top_place_gates`)
     - 2026-12-20
     - ``8383707``
     - placement, ``in_ready`` flop
     - -98.6
     - -0.25
     - +41.3
     -
     -
     - 17,174
     -
   * - ``top_place_run8`` (:doc:`top_place_gates`)
     - 2026-12-20
     - ``3dc4096``
     - placement, two-flop port gates
     - -57.4
     - -0.147
     - +31.8
     - 0.0998
     -
     - 18,097
     - 9.48%
   * - ``ci_26e98f3``
     - 2026-12-20
     - ``26e98f3``
     - CI, 51 min, failed at the top's mutants (24 of 30) before the top bench's port-gate check was merged; every other step passed
     - -1,112
     - -5,215
     - +10.26
     -
     -
     - 168,503
     - 63.97%
   * - ``ci_a2ddc8a``
     - 2026-12-20
     - ``a2ddc8a``
     - CI, 43 min, passed with the open items of ``signoff/pending``, mutants and coverage of both levels included
     - -899
     - -5,096
     - +10.28
     -
     -
     - 169,722
     - 64.14%
   * - ``engine_route_a2ddc8a`` (:doc:`engine_route_a2ddc8a`)
     - 2026-12-20
     - ``e417d9b``, from the placed database of ``ci_a2ddc8a``
     - global route with 882 edges of allowed overflow; detailed route stopped by DRT-0255 at the SRAM pin edges when its first batch ended (peak memory about 40 GB)
     - -2,148 (-1,092 functional after the tree)
     - -19,776
     - -250.1
     - 882 (global route)
     -
     - 30,719 um2
     - 75% (cell area report)
   * - ``engine_route_channels`` (:doc:`engine_route_channels`)
     - 2026-12-20
     - ``30e914d`` netlist, floorplan settings of ``f2e4a0e``
     - placement, tree, global route with no overflow; detailed route stopped by DRT-0255 at two SRAM pin edges when its first batch ended
     - -910 placed, -1,093 functional after the tree
     - -4,235 placed
     - -72.8 (FF, global route)
     - 0 (global route)
     -
     - 171,038
     - 64.93%
   * - ``engine_route_pins`` (:doc:`macro_pins_on_tracks`)
     - 2026-12-20
     - ``fd894d4``
     - placement, tree, global route with no overflow; detailed route past its first batch with no DRT-0255, at 30% of the first round when the session ended
     - -838 placed, -1,147 functional after global route
     - -4,024 placed
     - -151.6 (global route)
     - 0 (global route)
     -
     - 171,118
     - 64.96%
   * - ``ci_fd894d4``
     - 2026-12-20
     - ``fd894d4``
     - CI, 48 min, passed with the open items of ``signoff/pending``, mutants and coverage of both levels included
     - -838
     - -4,024
     - +10.25
     -
     -
     - 171,118
     - 64.96%
   * - ``ci_95527ff``
     - 2026-12-20
     - ``95527ff``
     - CI, 44 min, passed with the open items of ``signoff/pending``, mutants and coverage of both levels included
     - -842
     - -3,842
     - +10.25
     -
     -
     - 171,127
     - 65.00%
   * - ``top_place_rows`` (:doc:`top_place_stitch`)
     - 2026-12-20
     - ``e417d9b``
     - placement, chains by rows, setup repair
     - +9.85
     - 0
     - +31.77
     - 0.0998
     -
     - 18,095
     -
   * - ``top_place_stitch`` (:doc:`top_place_stitch`)
     - 2026-12-20
     - ``3e89969``
     - placement, chains by column
     - +12.77
     - 0
     - +31.77
     - 0.0998
     -
     - 17,630
     - 9.25%
   * - ``top_cts_insertion`` (:doc:`top_tree_route`)
     - 2026-12-20
     - ``e417d9b`` with a working stitch
     - clock tree failed (leaf search recursion after 1,174 delay buffers)
     -
     -
     -
     -
     -
     -
     -
   * - ``top_cts_one_tree`` (:doc:`top_tree_route`)
     - 2026-12-20
     - ``e417d9b`` with a working stitch, engines as plain sinks
     - clock tree failed (``RSZ-0060`` in hold repair, skew 377 ps)
     -
     -
     - -305
     -
     -
     -
     -
   * - ``top_cts`` (:doc:`top_tree_route`)
     - 2026-12-20
     - ``908f253``
     - clock tree, column branches
     - -373.2
     - -106.4
     - +29.7 (FF +9.3)
     -
     -
     - 20,515
     -
   * - ``top_groute_adjust`` (:doc:`top_tree_route`)
     - 2026-12-20
     - ``908f253``, layer adjustment 0.25
     - global route stopped in its extra rounds after 6 min
     -
     -
     -
     -
     -
     -
     -
   * - ``top_groute_first`` (:doc:`top_tree_route`)
     - 2026-12-20
     - ``908f253``, no adjustment
     - global route, no overflow, hold repair only
     - -451.4
     - -194.6
     - +29.3 (FF -6.8)
     - 0 (global route)
     -
     -
     -
   * - ``top_groute_nolimit`` (:doc:`top_tree_route`)
     - 2026-12-20
     - ``908f253``, slew repair without a design limit
     - global route, no overflow, slew and hold repair
     - -451.7
     - -196.1
     - +29.3 (FF -16.3)
     - 0 (global route)
     -
     -
     -
   * - ``top_groute`` (:doc:`top_tree_route`)
     - 2026-12-20
     - ``32a4d15``
     - global route, no overflow, slew repair at 320 ps and hold repair
     - -314.6
     - -191.9
     - +25.4 (FF -8.5)
     - 0 (global route)
     -
     - 22,264
     -
   * - ``top_cts_south`` (:doc:`top_tree_route`)
     - 2026-12-20
     - ``2fe26e6``
     - clock tree, column branches on the south edge
     - -412.1
     - -121.7
     - +29.7 (FF +9.3)
     -
     -
     - 20,519
     -
   * - ``top_groute_south`` (:doc:`top_tree_route`)
     - 2026-12-20
     - ``2fe26e6``
     - global route, no overflow, slew and hold repair
     - -286.8
     - -119.1
     - +10.6 (FF +9.4)
     - 0 (global route)
     -
     - 21,765
     -

   * - ``engtiming_r1`` (:doc:`engine_timing_registered_selects`)
     - 2026-12-20
     - ``4bc2cf7``
     - placement, queues, slot flags, gather select
     - -1,039
     - -5,543
     - +8.58
     -
     -
     - 171,029
     -
   * - ``engtiming_r2`` (:doc:`engine_timing_registered_selects`)
     - 2026-12-20
     - ``833816c``
     - placement, window tests, forward and last-sample picks, copies
     - -960
     - -4,887
     - +10.26
     -
     -
     - 170,392
     -
   * - ``engtiming_r3`` (:doc:`engine_timing_registered_selects`)
     - 2026-12-20
     - ``2cc944e``
     - placement, tile flags, stream picks
     - -982
     - -4,759
     - +8.89
     -
     -
     - 171,071
     -
   * - ``engtiming_r4`` (:doc:`engine_timing_registered_selects`)
     - 2026-12-20
     - ``f480d1d``
     - placement, bypass markers, tile places
     - -1,116
     - -5,725
     - +10.25
     -
     -
     - 171,305
     -
   * - ``engtiming_r5`` (:doc:`engine_timing_registered_selects`)
     - 2026-12-20
     - ``fcc1973``
     - placement, window selects
     - -1,170
     - -4,550
     - +10.26
     -
     -
     - 171,411
     -
   * - ``engtiming_r6`` (:doc:`engine_timing_registered_selects`)
     - 2026-12-20
     - ``bb5eb4d``
     - synthesis, sequencer flags
     -
     -
     -
     -
     -
     - 164,459
     -
   * - ``engtiming_r7`` (:doc:`engine_timing_registered_selects`)
     - 2026-12-20
     - ``c233429``
     - placement, sequencer flags, select copies
     - -1,027
     - -4,358
     - +10.25
     -
     -
     - 171,984
     -
   * - ``engtiming_r8`` (:doc:`engine_timing_registered_selects`)
     - 2026-12-20
     - ``94adde9``
     - placement, assembly copy
     - -943
     - -4,443
     - +10.25
     -
     -
     - 170,848
     -
   * - ``engtiming_r9`` (:doc:`engine_timing_registered_selects`)
     - 2026-12-20
     - ``30e914d``
     - placement, MIP upsampling picks
     - -842
     - -3,842
     - +10.25
     -
     -
     - 171,127
     -
   * - ``top_views_gr_model`` (:doc:`top_engine_tree_views`)
     - 2026-12-20
     - before ``59f9fe8``
     - clock tree against views of the globally routed engine with the model's clock tree paths; hold repair stopped at 5,802 buffers (RSZ-0060)
     -
     -
     - -446.8
     -
     -
     -
     -
   * - ``top_views_gr`` (:doc:`top_engine_tree_views`)
     - 2026-12-20
     - ``59f9fe8``
     - clock tree with the views' tree paths at the port registers' mean; global route did not converge, 19,583 overflow after 10 rounds
     - -966.9 (tree)
     - -449.0 (tree)
     - +10.0 (FF +9.8)
     - 19,583 (global route)
     -
     -
     -
   * - ``engine_droute_glibc1`` (:doc:`engine_route_memory`)
     - 2026-12-20
     - ``fd894d4``
     - detailed route, killed by the kernel at 60% of the first round (39 GB)
     -
     -
     -
     -
     -
     - 171,118
     -
   * - ``engine_droute_glibc2`` (:doc:`engine_route_memory`)
     - 2026-12-20
     - ``fd894d4``
     - detailed route, stopped at 70% of the first round with 47.1 GB
     -
     -
     -
     -
     - 129,855 markers at 60%
     - 171,118
     -
   * - ``engine_droute_jemalloc`` (:doc:`engine_route_memory`)
     - 2026-12-20
     - ``fd894d4``
     - detailed route with jemalloc, stopped at 80% of the first round (peak 42 GB)
     -
     -
     -
     -
     - 182,478 markers at 80%
     - 171,118
     -
   * - ``engine_droute_first`` (:doc:`engine_route_memory`)
     - 2026-12-21
     - ``fd894d4`` RTL, ``e2383f0`` flow
     - detailed route with jemalloc, two rounds (limit 1), fillers; 2 h 6 min, peak 47.7 GB
     -
     -
     -
     -
     - 175,311 markers (249,586 after the first round)
     - 171,118 and 140,116 fillers
     -
   * - ``bench_time`` (:doc:`bench_time`)
     - 2026-12-20
     - ``a639bda``
     - both benches at 2 threads: 37.8 s of runs on a quiet machine, 44 to 49 s under load
     -
     -
     -
     -
     -
     -
     -
   * - ``function_3af760e`` (:doc:`second_picture`)
     - 2026-12-20
     - ``3af760e``
     - lock, design, bench, coverage and mutants of both levels at 2 threads; all pass, figures unchanged
     -
     -
     -
     -
     -
     -
     -
   * - ``engine_place_a7ceb2f``
     - 2026-12-20
     - ``a7ceb2f``
     - placement, with the port reset copy and the unit copy fix, 4 threads
     - -974
     - -4,342
     - +10.25
     -
     -
     - 172,779
     - 65.41%
   * - ``engine_signoff_fd894d4`` (:doc:`engine_signoff_first`)
     - 2026-12-21
     - ``fd894d4``
     - whole ``signoff run`` of ``engine_droute_first``, 4 threads, 1 h 28 min: SIGNOFF FAIL, 19 passed; size, rtl, routing, ir, drc, lvs, slack, clocks, electrical and record failed
     - -1,458.9
     - -6,773
     - -129.8
     -
     -
     - 162,070 (size check)
     -
   * - ``engine_outline_place`` (:doc:`engine_outline`)
     - 2026-12-21
     - ``12b8fdb``
     - placement at 297.0 x 174.7 um, 8 threads, from the synthesis of ``engine_place_a7ceb2f``
     - -1,039.9
     - -4,855
     - +10.27
     -
     -
     - 173,615
     - 50.28%
   * - ``engine_outline_tree`` (:doc:`engine_outline`)
     - 2026-12-21
     - ``6d600c5``
     - clock tree, chain ends on pin registers, port register balance, hold repair where setup allows (111 hold cells)
     - -1,081.7
     - -5,685
     - +9.9 SS, +3.3 FF
     -
     -
     -
     -
   * - ``engine_outline_gr`` (:doc:`engine_outline`)
     - 2026-12-21
     - ``6d600c5``
     - global route, no capacity kept back, 1 min 56 s (a second run keeping 0.2, 0.15 and 0.1 of M2 to M4 back was stopped in its ninth extra round)
     - -1,220.3
     - -6,450
     - +6.7 SS, -10.0 FF
     - 0
     -
     -
     -
   * - ``engine_outline_droute_oom`` (:doc:`engine_outline`)
     - 2026-12-21
     - ``6d600c5``
     - detailed route, jemalloc, 8 threads, killed by the kernel at 49 GB in the last quarter of the first round
     -
     -
     -
     -
     - 87,365 markers at 90%
     -
     -
   * - ``engine_outline_droute`` (:doc:`engine_outline`)
     - 2026-12-21
     - ``247d609`` flow
     - detailed route, one round (limit 0), 12 threads, 32 GB of swap: 32.6 min, peak 43.9 GB and 7.6 GB of swap
     -
     -
     -
     -
     - 125,031 markers
     -
     -
   * - ``engine_outline_final`` (:doc:`engine_outline`)
     - 2026-12-21
     - ``247d609`` flow
     - final stage from the one-round route (ECO skipped), GDS (202 cells, 0 errors), views one session a corner
     - -1,452.9 (extracted, functional)
     - -7,012
     - -14.7 SS, -34.1 FF
     -
     - 125,031 markers
     - 185,193
     - 53.57%
   * - ``top_outline_views8`` (:doc:`top_outline`)
     - 2026-12-21
     - ``e2383f0`` top RTL
     - top against views of the engine's tree stage: placement, tree, global route
     - -366.6 (after global route)
     - -120.7
     - +10.9
     - 0
     -
     -
     -
   * - ``top_outline_slices`` (:doc:`top_outline`)
     - 2026-12-21
     - ``8dade7a`` RTL, ``85d9d7e`` flow
     - top with the command spine slices, against views of the engine's global route: placed +16.2 ps, tree -94.6 ps, global route -184.4 ps, one round of detailed route (6 threads), final, GDS (229 cells, 0 errors)
     - -312.8 (extracted, functional)
     - -68.0
     - +26.5 SS, +5.9 FF
     - 0
     - 16,392 markers
     - 17,278 (synthesis)
     -
   * - ``top_outline_eco`` (:doc:`top_outline`)
     - 2026-12-21
     - ``3cb9b81``
     - first run of the ECO stage on a copy of the routed top: slew and hold repaired (985 and 21 cells), its detailed route stopped at 859,674 markers at half of the first round
     -
     -
     -
     -
     - 859,674 at 50%
     -
     -
   * - ``own_checks_outline`` (:doc:`own_checks_outline`)
     - 2026-12-21
     - ``3cb9b81``
     - ``make own-checks`` on both final databases: all pass but flat timing (crossing setup -122.8 ps SS, hold -16.4 ps FF)
     -
     -
     -
     -
     -
     -
     -
   * - ``engine_signoff_outline`` (:doc:`signoff_outline`)
     - 2026-12-21
     - ``247d609``
     - whole ``signoff run`` of ``engine_outline_final``, 4 threads, 1 h 32 min: SIGNOFF FAIL, 19 passed; size, rtl, routing, ir, drc, lvs, slack, clocks and electrical failed
     - -1,452.9
     - -7,012
     - -34.2 (FF)
     -
     - 125,031 markers
     - 166,450 (size check)
     - 53.57%
   * - ``top_signoff_outline`` (:doc:`signoff_outline`)
     - 2026-12-21
     - ``247d609``
     - whole ``signoff run`` of ``top_outline_slices``, 4 threads, stopped after about 70 min in DRC (a first try was killed by the kernel at 51 min): of the checks that ended, 18 passed and structure, electrical, slack, macros, clocks, gatesim and routing failed; drc and lvs did not end
     - -312.8
     - -68.0
     -
     -
     - 16,392 markers
     -
     -
   * - ``ci_247d609``
     - 2026-12-21
     - ``247d609``
     - ``.ci/run`` in a clean checkout, 8 threads: CI PASS in 2,619 s
     -
     -
     -
     -
     -
     -
     -
   * - ``release_engine`` (:doc:`release_pass`)
     - 2026-12-21
     - ``ddbdb86``
     - the engine by make from an empty folder, 12 threads: placement, tree, global route, one round of detailed routing (54 min), ECO (repair, new global route, one round, 54 min), final, GDS (207 cells, 0 errors), views
     - -1,387.4 (extracted, functional)
     - -6,738.5
     - -29.1 SS, -33.7 FF
     - 0
     - 126,619 markers
     - 166,460 (synthesis)
     - 54.05%
   * - ``release_top`` (:doc:`release_pass`)
     - 2026-12-21
     - ``8446b22``
     - the top by make from an empty folder against the engine's route-stage views, 8 threads to global route and 12 after: port buffers, placement, tree, global route, one round of detailed routing, ECO (repair with three setup passes, new global route, two rounds), final, GDS (233 cells, 0 errors)
     - -559.0 (extracted, functional)
     - -83.7
     - +57.4 SS, +16.2 FF
     - 0
     - 6,974 markers
     - 17,278 (synthesis)
     -
   * - ``release_engine_signoff`` (:doc:`release_signoff`)
     - 2026-12-21
     - ``4e5ee0e``
     - whole ``signoff run`` of ``release_engine``, 5 threads, with ``--record``, 3 h 28 min: SIGNOFF OPEN, 19 passed; size, rtl, routing, ir, drc, lvs, slack, clocks and electrical open with their rows; wrote ``signoff.csv`` (a first try at the last landing was stopped after 1 h 35 min)
     - -1,387.4 (SS, functional)
     - -6,739
     - -29.1 SS, -33.7 FF
     -
     - 189,176 (signoff's rule check)
     - 163,650 (signoff's count)
     -
   * - ``release_top_signoff`` (:doc:`release_signoff`)
     - 2026-12-21
     - ``4e5ee0e``
     - whole ``signoff run`` of ``release_top``, 9 threads, with ``--record``: 21 passed, electrical, slack, clocks and routing open, drc failed (no row then); stopped by the kernel for memory after 2 h 26 min as LVS began (a first try at the last landing was stopped after 50 min)
     - -559.0 (SS, functional)
     - -84.2
     - met
     -
     - 40,661 (signoff's rule check)
     -
     -
   * - ``release_top_lvs`` (:doc:`release_signoff`)
     - 2026-12-21
     - ``4e5ee0e``
     - ``signoff run --only lvs`` of ``release_top``, 4 threads, alone: did not end; signoff's process traced the merged GDS for 2 h 35 min, reached 47 GB resident and over 30 GB in swap, and was stopped at the landing
     -
     -
     -
     -
     -
     -
     -
   * - ``release_checks`` (:doc:`release_signoff`)
     - 2026-12-21
     - ``4e5ee0e``
     - project checks on the release layouts, one target at a time: SLVT, floorplan, reset X, clock (both levels, three corners) and scan shift (both levels) pass; flat timing open on the two listed crossing items (setup -152.8 ps at SS, hold 27.2 ps at FF against 30)
     - -152.8 (crossings, SS)
     -
     - +27.2 FF (crossings)
     -
     -
     -
     -
   * - ``rtlfix_synth`` (:doc:`release_signoff`)
     - 2026-12-21
     - ``4e5ee0e`` with ``rst_n`` kept
     - engine synthesis and floorplan with the pin reset register kept, then ``signoff run --only rtl`` on it: both reset registers in the netlist (16,197 flops); rtl open, 4 of 6 items (outputs now match), 14,658 of 15,716 registers and 260 of 922 macro inputs differ; four recoded state machines without a partner
     -
     -
     -
     -
     -
     - 165,574 (synthesis)
     -
   * - ``rtlfix_nofsm`` (:doc:`release_signoff`)
     - 2026-12-21
     - ``d541f7f``
     - as ``rtlfix_synth`` with ``-nofsm`` (the committed script): no state machine recoded, 16,192 flops; rtl open, 5 of 6 items (outputs and macro inputs match), 169 of 16,249 registers differ or stay unpaired (the prediction array's second window entries and bits of ``last_samples`` and ``older_samples``), against 15,467 on the release netlist
     -
     -
     -
     -
     -
     - 165,408 (synthesis)
     -
   * - ``engine_place_ties`` (:doc:`release_signoff`)
     - 2026-12-21
     - ``d41fb3a``
     - the engine's placement stage with a tie cell for each constant load, from ``release_engine``'s scan-stitched database: 9 ``TIELO`` inserted, the rest as ``release_engine``
     - -1,039.86
     - -4,855
     - +10.27
     -
     -
     -
     -
   * - ``top_eco_probe`` (:doc:`release_signoff`)
     - 2026-12-21
     - ``4e5ee0e``
     - on ``release_top``'s routed database with its extraction: slew repair with a placement estimate under the SPEF (942 buffers, 169 resized), against the release ECO's repair without one
     - -269.2 before, -234.8 after (functional)
     -
     -
     -
     -
     -
     -
   * - ``top_eco_trial`` (:doc:`release_signoff`)
     - 2026-12-21
     - ``d41fb3a``
     - the ECO stage with the placement estimate on ``release_top``'s routed database, 8 threads, then the final stage: slew repair 942 buffers on 831 nets and 169 resized, three setup passes (296 resized), 6 hold cells; new global route, two rounds (22,967 markers after the first, 9,359 after the second); functional TT -76.9 ps, FF +76.7 ps, hold +56.9 ps SS and +23.7 ps FF. Not a build by make (its placement predates the tie cells)
     - -303.0 (SS, functional; release ECO -559.0)
     -
     -
     -
     - 9,359 markers
     -
     -
   * - ``ci_40f0c7b``
     - 2026-12-21
     - ``40f0c7b``
     - ``.ci/run`` in a clean checkout, 8 threads, 81 min, beside the top's LVS, the ECO trial and the rtl check: CI PASS in 4,872 s. Function checks of both levels pass (mutants, coverage, goals); the engine with both synthesis fixes and a tie cell a load: 165,408 cells, 172,495 placed, 50.08% utilization, 8 chains of 2,024 flops, SLVT 4.47%, placed at -1,148.6 ps (TNS -5,394 ns; -1,039.9 ps and -4,855 ns on the release netlist), worst path from the fetch's assembly copy into ``forward_word``; early sign-off, floorplan, SLVT and reset-X checks pass
     -
     -
     -
     -
     -
     -
     -

   * - ``engine_lvs_alone`` (:doc:`engine_grid_ports`)
     - 2026-12-21
     - ``10354c8``
     - ``signoff run --only lvs`` of ``release_engine``, 4 threads, alone: 649 s, 9.1 GB at its peak; the same 5,599 shorts and 70 missing shapes
     -
     -
     -
     -
     -
     -
     -
   * - ``engine_grid_estimate`` (:doc:`engine_grid_ports`)
     - 2026-12-22
     - ``d78bf2e``
     - ``scripts/ir_estimate.tcl`` on ``release_engine``'s placed database, grids drawn again with other M5 straps: with signoff's power table, 8.719 mV with the release straps and 3.269 mV with 0.504 um straps and two-cut stacks (ratio 0.375; 0.40 on the tree database); the flow takes that grid
     -
     -
     -
     -
     -
     -
     -
   * - ``engine_grid_groute`` (:doc:`engine_grid_ports`)
     - 2026-12-22
     - ``d78bf2e``
     - global route of ``release_engine``'s tree database with the new grid, 4 threads, 13 min: no overflow; M5 resource -16%, used 8.93%; M2 56.25%
     - -1,222.8 (SS)
     - -6,464.5
     - -18.5 FF
     - 0
     -
     -
     -
   * - ``engine_groute_m2`` (:doc:`engine_grid_ports`)
     - 2026-12-22
     - ``d78bf2e``
     - global route of ``release_engine``'s tree database with 0.3 of M2 held back: 9 of 50 rounds against overflow in 12 min, stopped; no change made
     -
     -
     -
     -
     -
     -
     -
   * - ``engine_port_balance_probe`` (:doc:`engine_grid_ports`)
     - 2026-12-22
     - ``d78bf2e``
     - ``release_engine``'s tree database, placement estimate, SS: block mean 431.4 ps, port registers 485.0 ps (455.0 to 651.7); 404 of 532 more than 25 ps late, 4 with a net near the mean within 30 um
     -
     -
     -
     -
     -
     -
     -
   * - ``engine_place_port_buffers`` (:doc:`engine_grid_ports`)
     - 2026-12-22
     - ``d78bf2e``
     - the engine's placement stage with ``port_buffers logic`` from ``release_engine``'s scan-stitched database, 4 threads, 17 min: 23 port buffers; no port but the clock meets more than one register
     - -1,039.38
     - -4,857
     -
     -
     -
     -
     - 58% (placer)
   * - ``engine_delay_skip_probe`` (:doc:`engine_grid_ports`)
     - 2026-12-22
     - ``0ca30df``
     - ``release_engine``'s tree database, both corners, placement estimate: 2, 4 and 6 of the ten delay buffers behind the engine gate taken out of the path; port registers' mean offset from the block's 53.4, 36.5, 19.5 and 2.6 ps at SS, but their range widens from 72 to 206 ps and hold falls to -118.7 ps; no change made
     - -1,069.8 (6 skipped; -1,079.7 before)
     - -5,432
     - -118.7 SS
     -
     -
     -
     -
   * - ``release_top_signoff2`` (:doc:`release_signoff`)
     - 2026-12-22
     - ``10354c8``
     - second whole ``signoff run`` of ``release_top``, 8 threads, with ``--record``: 20 passed; electrical, slack, clocks, routing and drc open on their rows; ir failed (6.92% at the engines' current nodes; now a 'tool:' row); LVS began at 2 h 17 min with 44 GB in signoff's process, grew about 3 GB a minute to 46 GB resident and 70 GB in swap, and was paused and stopped before memory ran out; levels, goals and record did not run
     - -559.0 (SS, functional)
     - -84.2
     - met
     -
     - 40,661 (signoff's rule check)
     -
     -
   * - ``release_top_lvs2`` (:doc:`release_signoff`)
     - 2026-12-22
     - ``0ca30df``
     - ``signoff run --only lvs`` of ``release_top``, 4 threads, on an otherwise idle machine: did not end; 48.8 GB resident and 46 GB in swap after 2 h 24 min, still growing, stopped at the landing
     -
     -
     -
     -
     -
     -
     -
   * - ``ci_d78bf2e``
     - 2026-12-22
     - ``d78bf2e``
     - ``.ci/run`` in a clean checkout, 8 threads at lower priority, beside the top's second whole run: CI PASS in 4,355 s. Function checks of both levels pass; the engine with the new grid and port buffers: 172,317 cells placed, 49.97% utilization, SLVT 4.47%, placed at -1,148.37 ps (TNS -5,394 ns), 8 chains of 2,024 flops; early sign-off, floorplan, SLVT and reset-X checks pass
     - -1,148.37
     - -5,394
     -
     -
     -
     - 172,317 (placed)
     - 49.97%
   * - ``engine_route_layers_gr`` (:doc:`engine_route_layers`)
     - 2026-12-22
     - ``1f15536``
     - global route probes on ``release_engine``'s tree database, 3 threads, capacity held back on M2 and M3: region shares on five boxes (P1 to P4) wrap capacities round (``GRT-0113``/``GRT-0114``, M6 at -5,224.75% in P2), P1 and P3 end clean after 30 and 35 min at -1,531.9 and -1,538.1 ps; whole-die shares with 5 rounds and overflow allowed: Q1 (M2 0.5, M3 0.25) 94 edges over, Q2 (0.3, 0.15) 26; the flow takes Q1
     - -1,336.3 (Q1, SS)
     -
     - -56.6 FF (Q1)
     - 94 edges (Q1)
     -
     -
     -
   * - ``engine_route_layers_dr`` (:doc:`engine_route_layers`)
     - 2026-12-22
     - ``1f15536``
     - detailed route of Q1's guides on ``release_engine``'s tree, 10 threads with jemalloc: first round 67,304 markers in 56 min (release 127,505), up to 36 GB; second round at 53,533 at 30% when stopped
     -
     -
     -
     -
     - 67,304 markers
     -
     -
   * - ``head_engine`` (:doc:`engine_route_layers`)
     - 2026-12-22
     - ``1f15536``
     - the engine by make from synthesis with every fix since the release (synthesis fixes, port buffers, 0.504 um M5 straps, M2/M3 shares), 6 threads to the tree, 4 for global route (no overflow after 22 min of rounds), 12 for two rounds of detailed routing (1 h 19 min, 47.7 GB); a stronger share on its tree (H2) stopped at 25 of 50 rounds after 97 min
     - -1,492.2 (global route, SS)
     -
     - -45.6 SS, -76.6 FF (global route)
     - 0
     - 72,574 after round 1, 21,341 after round 2
     - 172,317 (placed)
     - 49.97%
   * - ``head_final_probe`` (:doc:`engine_route_layers`)
     - 2026-12-22
     - ``1f15536``
     - the final stage on ``head_engine``'s route without an ECO, 11 min 19 s, 9.0 GB: extracted timing, functional, TT -916.3 ps, FF -501.7 ps; the GDS, picture and signoff's ir that followed left no result (machine stopped)
     - -1,685.1 (extracted, SS)
     - -7,798.8
     - -65.0 SS, -76.4 TT, -85.4 FF
     -
     - 21,341 markers
     -
     -
   * - ``irgr`` (:doc:`engine_route_layers`)
     - 2026-12-22
     - ``1f15536``
     - ``signoff run --only ir`` on ``head_engine``'s global route database: failed, "extraction found no routed net"; ir needs a routed database
     -
     -
     -
     -
     -
     -
     -
   * - ``extract_patches_probe`` (:doc:`engine_route_layers`)
     - 2026-12-22
     - ``1f15536``
     - the release top's ``10_detailed_route.odb`` written as DEF before and after ``extract_parasitics``: 55,447 RECT patches (45.9 MB) before, 1,148 (24.5 MB) after; the ECO stage now writes its database before it extracts
     -
     -
     -
     -
     -
     -
     -
   * - ``intra_top_ir3`` (:doc:`release_signoff`)
     - 2026-12-22
     - ``9e8aff5``
     - ``signoff run --only ir`` of ``release_top``, signoff 1.6d, 4 threads, 15 min: 6.9177% VDD, 6.5651% VSS at the same engine nodes; the 'tool:' row stands
     -
     -
     -
     -
     -
     -
     -
   * - ``ci_1f15536``
     - 2026-12-22
     - ``1f15536``
     - ``.ci/run`` in a clean checkout, 8 threads, beside the engine's build to global route (``head_rebuild``): CI PASS in 2,101 s. Function checks of both levels pass; the engine placed at 49.97% utilization, 172,317 cells, SLVT 4.47%, 8 chains of 2,024 flops; early sign-off, floorplan, SLVT and reset-X checks pass
     -
     -
     -
     -
     -
     - 172,317 (placed)
     - 49.97%
   * - ``head_rebuild`` (:doc:`engine_route_layers`)
     - 2026-12-22
     - ``1f15536``
     - the engine by make from an empty folder on a new machine, 8 threads to global route (synthesis 252 s, global route done 37 min after the start), then one round of detailed routing at 12 threads in 17 min 5 s (peak 47.7 GB): every figure the same as ``head_engine``'s, 72,574 markers after the round
     - -1,148.37 placed; -1,492.2 (global route, SS)
     - -7,169.7 (global route)
     - +10.27 placed; -45.6 SS, -76.6 FF (global route)
     - 0
     - 72,574 markers
     - 172,317 (placed)
     - 49.97%
   * - ``head_rebuild_final`` (:doc:`engine_route_layers`)
     - 2026-12-22
     - ``1f15536``
     - the final stage on ``head_rebuild``'s one-round route, no ECO, 8 threads, 10 min; GDS 195 cells, 0 errors; functional TT -932.9 ps, FF -517.2 ps
     - -1,700.3 (extracted, SS)
     - -7,795.6
     - -64.1 SS, -75.2 TT, -84.1 FF
     -
     - 72,574 markers
     -
     -
   * - ``head_rebuild_lvs`` (:doc:`engine_route_layers`)
     - 2026-12-22
     - ``1f15536``
     - ``signoff run --only lvs`` of ``head_rebuild_final``, 4 threads, 272 s: 6 of 7 items pass; 2,972 shorts (release 5,599), no missing shape (release 70)
     -
     -
     -
     -
     -
     -
     -
   * - ``head_rebuild_ir`` (:doc:`engine_route_layers`)
     - 2026-12-22
     - ``1f15536``
     - ``signoff run --only ir`` of ``head_rebuild_final``, 4 threads, 846 s: 1.4406% on VDD and 2.2247% on VSS against 0.5%, worst in the channel between the SRAM columns (229.4, 41.3 um); the M5 straps of 0.504 um do not meet the share (release grid 1.13%)
     -
     -
     -
     -
     -
     -
     -
   * - ``engine_grid_rails`` (:doc:`engine_grid_rails`)
     - 2026-12-22
     - ``e192924``
     - ``scripts/ir_estimate.tcl`` on this build's placed and tree databases, six grids drawn again, 2 threads each: M5 0.312 um at 1.8 um with four-cut stacks and an M6 pair beside each band edge reads 0.890 mV placed and 23.9 mV on the tree (the grid of ``head_rebuild``: 4.101 and 116.4 mV), 1.6 mV against 17.7 mV on VSS in the residual channel; with two-cut stacks pdngen left the west edge's rails unconnected (PSM-0069)
     -
     -
     -
     -
     -
     -
     -
   * - ``rails_oldgrid_route`` (:doc:`engine_grid_rails`)
     - 2026-12-22
     - ``5424dc4``
     - the previous grid's global route of this build (``e192924``'s grid, 8 threads; -1,408.0 ps at SS, hold -31.5 ps SS and -55.1 ps FF, against -1,492.2 ps in ``head_rebuild``, cause not read), detailed route at 8 threads beside other runs: iteration 0 leaves 72,405 markers in 23 min 12 s (peak 47.1 GB), iteration 1 21,337 in 30 min 14 s; stopped in iteration 2 to free the machine
     - -1,408.0 (global route)
     - -7,171.1
     - -31.5 SS, -55.1 FF
     - 0
     - 21,337 markers
     -
     -
   * - ``rails_engine`` (:doc:`engine_grid_rails`)
     - 2026-12-22
     - ``b1875ff``
     - the engine with the rails grid by make from the grid stage (``make -o`` for synthesis, floorplan and scan swap), 6 threads: placed and tree as before; global route stopped with GRT-0116 after 50 rounds (about 60 min), 170 edges over (M5 125, M4 36), at x 180 to 240 um beside and between the SRAM columns
     - -1,148.37 placed; -1,205.8 tree
     - -6,056.8 (tree)
     - +13.6 SS, +0.2 FF (tree)
     - 170
     -
     -
     -
   * - ``rails_gr_m3`` (:doc:`engine_grid_rails`)
     - 2026-12-22
     - ``b1875ff``
     - global route of ``rails_engine``'s tree with nothing held back on M3, 4 threads: 265 edges over after 50 rounds (M5 156, M4 75), GRT-0116
     -
     -
     -
     - 265
     -
     -
     -
   * - ``rails_gr_allow`` (:doc:`engine_grid_rails`)
     - 2026-12-22
     - ``b1875ff``
     - global route of ``rails_engine``'s tree, 20 rounds, then ``-allow_congestion``, 8 threads, 19 min 44 s: 937 edges over (M4 475, M5 229); for reading the grid's drop on a routed layout only
     - -2,161.6 (global route)
     - -7,452.1
     - -81.5 SS, -122.0 FF
     - 937
     -
     -
     -
   * - ````eco_logic_probe````
     - 2026-12-22
     - ``5424dc4``
     - the ECO stage's new part (keep the untouched wires) up to its incremental global route, on ``rails_oldgrid_route``'s global-route database with placement parasitics, 4 threads: 42 slew buffers and 11 hold buffers, 55 cells placed with the rest locked (largest move 3.3 um), 433 changed or neighbouring nets found, ``global_route -end_incremental`` ends; the detailed route into kept wires was not run
     -
     -
     -
     -
     -
     -
     -
   * - ````ci_b1875ff````
     - 2026-12-22
     - ``b1875ff``
     - ``.ci/run`` in a clean checkout, 8 threads, beside global route: CI PASS in 2,262 s. Function checks of both levels pass; the engine placed at 49.97%, 172,317 cells, SLVT 4.47%, 8 chains of 2,024 flops; early sign-off, floorplan, SLVT and reset-X checks pass
     -
     -
     -
     -
     -
     - 172,317 (placed)
     - 49.97%
   * - ``rails_droute`` (:doc:`engine_grid_rails`)
     - 2026-12-22
     - ``b1875ff``
     - detailed route of ``rails_gr_allow``'s database, iterations 0 and 1, 12 threads, 68 min (peak 47.8 GB): 163,724 markers after iteration 0, 79,292 after iteration 1; its final stage without an ECO, 6 threads: functional TT -1,552.5 ps, FF -1,007.4 ps
     - -2,533.4 (extracted, SS)
     - -8,639.6
     - -93.5 SS, -115.6 TT, -126.8 FF
     - 937
     - 79,292 markers
     -
     -
   * - ``rails_ir`` (:doc:`engine_grid_rails`)
     - 2026-12-22
     - ``b1875ff``
     - ``signoff run --only ir`` on ``rails_droute``'s routed database, 4 threads, 883 s: drop/VDD 0.25943% (1.82 mV) and drop/VSS 0.25929% at the neighbor banks, both within 0.5%; the item pending/* fails, since the row for the flow's grid found nothing to cover here
     -
     -
     -
     -
     -
     -
     -
   * - ``ci_a0d1dcc``
     - 2026-12-22
     - ``a0d1dcc``
     - ``.ci/run`` in a clean checkout, 8 threads, beside signoff's ir check and the final stage of ``rails_droute``: CI PASS in 2,305 s, with the flow's grid back to the 0.504 um straps. Function checks of both levels pass; early sign-off, floorplan, SLVT and reset-X checks pass
     -
     -
     -
     -
     -
     -
     -
   * - ``engine_grid_thin`` (:doc:`engine_grid_thin`)
     - 2026-12-23
     - ``a0d1dcc`` tree, ``01d7a75``
     - global route probes on the tree database of ``rails_engine``, the grid drawn again by ``scripts/ir_estimate.tcl``, three rounds then congestion allowed, 4 threads each: 744 edges over with the 0.504 um grid (p0), 1,768 with the dense grid thinned over the SRAMs (thin3q), 983 and 1,228 with the rows east of x 176 um thinned too (p1, p2); thin3q's horizontal overflow lies at x 176 to 230 um
     -
     -
     -
     - 1,768 (thin3q)
     -
     -
     -
   * - ``thin3`` (:doc:`engine_grid_thin`)
     - 2026-12-23
     - ``01d7a75``
     - global route of the dense grid thinned over the SRAM columns, on ``rails_engine``'s tree with the grid drawn again, 8 threads: no overflow after 42 rounds, 54 min
     - -1,764.5
     - -7,907.1
     - -208.5 SS, -184.2 FF
     - 0
     -
     -
     -
   * - ``thin3_route`` (:doc:`engine_grid_thin`)
     - 2026-12-23
     - ``01d7a75``
     - route stage on ``thin3``'s database, 12 threads: iteration 0 in 31 min (peak 47.4 GB), stopped in iteration 1
     -
     -
     -
     -
     - 157,613 markers
     -
     -
   * - ``ci_01d7a75``
     - 2026-12-23
     - ``01d7a75``
     - ``.ci/run`` in a clean checkout, 4 threads, beside ``thin3_route`` at 12: CI PASS in 3,018 s; engine placed at -1,148.37 ps
     - -1,148.37 (placed)
     -
     -
     -
     -
     -
     - 49.97%
   * - ``va``, ``vb`` (:doc:`engine_grid_thin`)
     - 2026-12-23
     - ``14cd1ad`` tree
     - global route of two-cut grids drawn again on make's tree database, 3 threads each: va (1.8 um in all rows) no overflow after 44 rounds, 56 min, FF -689.7 ps; vb (2.7 um) stopped at round 54 after 68 min
     - -1,807.1 (va)
     - -7,870.7 (va)
     - -100.0 SS, -125.0 FF (va)
     - 0 (va)
     -
     -
     -
   * - ``vc`` (:doc:`engine_grid_thin`)
     - 2026-12-23
     - ``14cd1ad``
     - global route of the 1.8 um pitch in the bands and residual channels only, two-cut stacks (the grid of ``14cd1ad``), drawn again on make's tree database, 3 threads: no overflow after 17 rounds, 11 min 44 s; FF -353.6 ps
     - -1,604.0
     - -7,329.4
     - -83.1 SS, -87.7 FF
     - 0
     -
     -
     -
   * - ``vc_route`` (:doc:`engine_grid_thin`)
     - 2026-12-23
     - ``14cd1ad``
     - route stage on ``vc``'s database, iterations 0 and 1, 12 threads beside CI, 1 h 11 min (peak 46.8 GB): 99,217 markers after iteration 0, 37,044 after iteration 1
     -
     -
     -
     -
     - 37,044 markers
     -
     -
   * - ``vc_ir`` (:doc:`engine_grid_thin`)
     - 2026-12-23
     - ``14cd1ad``
     - ``signoff run --only ir`` on ``vc_route``'s database, 3 threads, 928 s: drop/VDD 0.54943% (3.85 mV) and drop/VSS 0.531% (3.72 mV), at the neighbor banks' pins (7 pins over 3.5 mV); every other pin under 2.6 mV
     -
     -
     -
     -
     -
     -
     -
   * - ``ci_14cd1ad``
     - 2026-12-23
     - ``14cd1ad``
     - ``.ci/run`` in a clean checkout, 4 threads, beside ``vc_route`` at 12: CI PASS in 3,336 s
     -
     -
     -
     -
     -
     -
     -
   * - ``vc_eco`` (:doc:`engine_grid_thin`)
     - 2026-12-23
     - ``14cd1ad``
     - ECO stage (``eco_reroute changed``, ``DETAILED_ROUTE_ITERATIONS=3``) on ``vc_route``'s database, 8 threads: extracted before the repair -2,194.4 ps SS, FF -1,276.2 ps; 1,502 slew buffers, 450 resized, 6,706 hold buffers; wires of 34,473 nets removed; the incremental global route had not ended after 22 min, stopped
     - -2,194.4 (before repair)
     - -20,530.0
     - -113.4 SS, -109.5 FF (before repair)
     -
     -
     -
     -
   * - ``vd`` (:doc:`engine_grid_thin`)
     - 2026-12-23
     - ``fd57940``
     - global route of the flow's grid (dense around the neighbor banks too), drawn again on make's tree database, 4 threads: no overflow after 14 rounds, 10 min 17 s; FF -319.3 ps
     - -1,521.8
     - -7,200.9
     - -56.4 SS, -90.3 FF
     - 0
     -
     -
     -
   * - ``vd_route`` (:doc:`engine_grid_thin`)
     - 2026-12-23
     - ``fd57940``
     - route stage on ``vd``'s database, iteration 0 only, 12 threads beside CI, 35 min (peak 47.9 GB)
     -
     -
     -
     -
     - 98,648 markers
     -
     -
   * - ``vd_ir`` (:doc:`engine_grid_thin`)
     - 2026-12-23
     - ``fd57940``
     - ``signoff run --only ir`` on ``vd_route``'s database, 6 threads, 775 s: drop/VDD 0.33686% (2.36 mV) and drop/VSS 0.36829% (2.58 mV), both within 0.5%, at a clock buffer at (8.91, 2.16 um); the item pending/* fails, since the row intra_engine:ir found nothing to cover, and the row is removed
     -
     -
     -
     -
     -
     -
     -
   * - ``ci_20fd149``
     - 2026-12-23
     - ``20fd149``
     - ``.ci/run`` in a clean checkout, 4 threads, beside ``vd_route`` at 12 and signoff's ir check: CI PASS in 2,794 s, with the flow's grid of ``fd57940``. Function checks of both levels pass; early sign-off, floorplan, SLVT and reset-X checks pass. (``ci_01d7a75`` and ``ci_14cd1ad`` also ran at 4 threads; a run of ``fd57940`` was stopped for ``20fd149``)
     -
     -
     -
     -
     -
     -
     -

``signoff.csv`` is written by ``signoff run --record`` (the whole run
``release_engine_signoff``; neither of the top's whole runs reached its record) and is not edited by hand. signoff's record check holds later whole runs to its figures.

Every CI run is ``.ci/run`` in a clean checkout with 8 threads. In each, the
function checks end with the open items of ``signoff/pending`` and the early
sign-off of both levels passes its placement, exceptions, constrained and
sdc items. The engine's flow through placement and the top's synthesis
pass.

The ``engtiming`` runs are the engine's flow through placement with 4
threads on this machine, one commit each.

Records of other kinds: :doc:`engine_throughput_lines` (dependent blocks on
reference lines 1 and 2), :doc:`engine_left_depth` (left depth words of a
4x4 block beside a larger block), :doc:`coverage` (code coverage and the mutants of
both levels), :doc:`engine_mutants` and :doc:`top_mutants` (the survivors of
each level), :doc:`bench_time` (the run time of both benches),
:doc:`second_picture` (a CCLM fault in a picture that starts at the engine's
last CTU),
:doc:`macro_pins_on_tracks` (macro pins against the M4
tracks at both levels) and :doc:`project_checks_fc2960e` (the project's own checks on
the engine's trial clock tree and the placed top).
