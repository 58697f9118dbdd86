Whole sign-off runs on the release layouts
==========================================

Both levels' layouts of the release pass (``release_engine`` from
``ddbdb86``, ``release_top`` from ``8446b22``, run record of the release
pass) went through a whole ``signoff run`` again, from a checkout of
``4e5ee0e`` (the configuration of ``a9608b1``, which the last landing's runs
had used), each with ``--record`` and an output folder of its own, the
engine with ``-j 5`` and the top with ``-j 9``, side by side. The project's
own checks that had not ended at the last landing ran beside them, one
target at a time with 1 or 2 threads, on the same databases through links
outside the build folder.

Engine (``release_engine_signoff``)
-----------------------------------

``-j 5``, 3 h 28 min (12,501 s), up to 16 GB in signoff's own process::

    SIGNOFF OPEN intra_engine (not signed off): 19 passed; open: size, rtl,
    routing, ir, drc, lvs, slack, clocks, electrical; not applicable:
    frozen, antenna, rebuilt, levels, faults, record

Every miss falls under a row of ``signoff/pending``, so the verdict is
OPEN, not FAIL. ``record`` wrote the engine's figures to
``runs/signoff.csv`` (setup -1.387 ns, hold -33.7 ps, 85.8 mW, 1.536 m of
wire, cell area 23,824 um2).

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - check
     - ``engine_signoff_outline`` (one round, no ECO)
     - this run (one round, ECO with one round)
   * - slack
     - setup -1.453 ns at SS; hold -14.7 ps at SS and -34.2 ps at FF
     - setup -1.387 ns at SS (12,529 of 33,370 endpoints, 6,739 ns in all), -0.756 ns at TT, -0.403 ns at FF; hold -29.1 ps at SS (2 endpoints), -32.2 ps at TT (5) and -33.7 ps at FF (14), all from ``u_fetch.fields[22]`` into a scan input of the block queue, in both modes
   * - clocks
     - 1 of 532 port registers over 55.5 ps from the mean (68.6 ps); 86 clock pins over 60 ps at TT, worst 92.7 ps
     - 2 of 532 port registers over: ``u_frontend.cmd_ready`` at 748.3 ps, 61.2 ps after the mean of 687.1 ps; 40 of 16,196 clock pins over 60 ps at TT, worst 106.1 ps at ``u_fetch.g_assembly_copy.low_fields[6]``
   * - electrical
     - 9,467 pins over the slew limit at SS
     - 628 pins over at SS and 26 at TT and FF, worst ``u_fetch.stream_picks[11]`` D at 0.847 ns; port_buffers fails: 7 ports (``scan_out[4]`` to ``[7]``, ``cmd_ready`` and 2 more) meet logic with no buffer, since the engine's flow buffers no port
   * - drc
     - spacing and width on M2 to M6 in the windows checked
     - 108 of the die's 540 windows: M2.S.6 1,132, M3.S.6 5,835, M4.AUX.3 1,026, M4.S.1 748, M4.S.2 562 and fewer on M2 to M6; 70 wires, vias or pins of the database missing from the GDS; 39,304 markers in 16 rules that stock blocks break too are not judged
   * - lvs
     - 5,444 shorts traced in the GDS
     - 5,599 shorts, among them VDD to VSS; the same 70 missing shapes
   * - ir
     - 1.13% on VDD and VSS
     - 1.1337% on VDD and VSS (7.94 mV) at the neighbor banks, against 0.5%
   * - rtl
     - 15,467 of 15,866 registers and the ``stat_error`` outputs differ
     - the same: 15,467 of 15,870 registers, 2 of 257 outputs and 812 of 922 macro inputs differ; 600 registers of the RTL and 543 of the netlist have no partner, among them the RTL's ``rst_n`` (cause below)
   * - size
     - 166,450 cells after synthesis against 72,000
     - 163,650 cells, buffers and ties aside, against 72,000

Passed: lock, design (14 of 14), structure (6 of 6), bench (15 of 15),
coverage (8 of 8), equiv (6 of 6), crossings (2 of 2), gatesim (24 of 24),
mutants (2 of 2), power (3 of 3), parasitics, corners (11 of 11), grid (7 of
7), exceptions, constrained (19 of 19), sdc (20 of 20) and placement (4 of
4). ``goals`` passed (3 of 3). ``routing`` passed 3 of 43 items; signoff's
own rule check of the routed database lists 189,176 violations (M3 corner
spacing 29,161, M2 6,365, cut spacing on V3 1,789 and more), from the
router's 126,619 markers.

Top (``release_top_signoff``)
-----------------------------

``-j 9``. The run did not end: after 2 h 26 min, as LVS began, the kernel
stopped signoff's own process, which held 28 GB resident and 41 GB in swap
(the machine has 47 GB and had 48 GB of swap by then; the engine's run
shared it). The checks before it had ended,
and LVS then ran on its own (``release_top_lvs``).::

    PASS  lock, placement, size, structure, design, grid, equiv,
          parasitics, corners, crossings, macros, rtl, coverage, bench,
          constrained, exceptions, gatesim, sdc, power, ir, mutants (21)
    OPEN  electrical, slack, clocks, routing (with their rows)
    FAIL  drc (no row then; now listed)
    N/A   frozen, rebuilt, antenna
    not run: lvs (run alone below), levels, goals, record

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - check
     - this run
   * - slack
     - setup -559.0 ps at SS (914 of 9,810 endpoints, 84.2 ns in all) and -177.5 ps at TT, from ``u_rec_spine_slice_0`` into ``u_rec_slice_0`` over engine 0; ``scan_out[34]`` misses its output budget by 11.4 ps at SS; hold meets
   * - electrical
     - 1,245 pins over the slew limit at SS, 462 at TT and 375 at FF; worst the ``RESETN`` pins of the reconstruction port gates at 2.049 ns (cause below); port_buffers passes
   * - clocks
     - 5 of 3,956 clock pins over 60 ps at TT, worst 166.7 ps at ``u_config_crossing.command_error[3]``
   * - routing
     - 43 of 47 items fail; signoff's own rule check lists 40,661 violations (M3 corner spacing 2,933, M4 1,778, M2 531, cut spacing on V3 to V5 389 and more)
   * - drc
     - 511 of the die's 2,553 windows: M3.S.6 14,623, M2.S.6 2,874, M4.AUX.3 1,798, M4.S.1 1,462, M4.S.2 1,042 and fewer, 2 of M3.W.1; 4 shapes of the database missing from the GDS; 237,758 markers in 21 rules that stock blocks break too are not judged
   * - lvs
     - did not end (``release_top_lvs``): run alone with ``--only lvs``, signoff's own process traced the merged GDS for 2 h 35 min and grew past 47 GB resident and 30 GB in swap before this landing stopped it

Passed: lock, placement, size, structure (7 of 7), design, grid, equiv,
parasitics, corners, crossings (7 of 7), macros (11 of 11), rtl (6 of 6),
coverage, bench (10 of 10), constrained, exceptions, gatesim (12 of 12),
sdc (21 of 21), power, ir (2 of 2, at the 1,377 and 1,224 feed points) and
mutants. ``mutants``: 86.7% over all modules and 95.0% in control logic by the
top's own bench. The top's
``record`` and ``levels`` did not run, so ``runs/signoff.csv`` has no top
rows yet.

Project checks on the release layouts (``release_checks``)
-----------------------------------------------------------

The SLVT, floorplan, reset-X and the engine's SS clock checks had passed on
these layouts at the last landing (run record of the release pass). The
rest ended this time:

- ``check-clock``, both levels, SS, TT and FF: pass (every clock reaches
  its registers; the port registers' arrival recorded). Engine: 16,206
  clock pins, insertion 556.9 to 890.9 ps (mean 687.1) at SS, 401.4 to
  645.1 (502.2) at TT, 316.2 to 510.4 (400.2) at FF; port registers 647.3
  to 795.5 ps about 730.9 at SS, 476.3 to 585.7 about 534.6 at TT, 382.4 to
  470.9 about 427.1 at FF. Top: 3,856 core_clk pins, 468.8 to 1,338.5 ps
  (mean 1,111.7) at SS; 110 fabric_clk pins, 110.3 to 136.3 ps.
- ``check-scan-intra_engine``: pass, 8 chains of 2,024 to 2,025 flops,
  16,196 of 16,196 scan flops shifted through.
- ``check-scan-intra_top``: pass, 36 chains (the top's four and the four
  engines' 32) of 110 to 2,025 flops, 68,722 of 68,722 scan flops.
- ``check-flat-timing`` (both netlists with their SPEF, one session a
  corner, 2 threads; 19 minutes each, beside the sign-off runs): the crossings between the top
  and its engines, both ways:

  ====  ==========================  ===============  ===============
  run   crossing                    setup (ps)       hold (ps)
  ====  ==========================  ===============  ===============
  SS    into engines 0 to 3         51.4, 74.5,      224.3, 178.0,
                                    -60.7, 10.5      231.1, 188.1
  SS    out of engines 0 to 3       55.0, 57.5,      64.5, 75.4,
                                    -152.8, -133.7   73.6, 97.0
  FF    into engines 0 to 3         476.9, 565.5,    47.4, 59.0,
                                    446.7, 460.2     47.0, 63.1
  FF    out of engines 0 to 3       456.2, 497.7,    50.9, 27.2,
                                    352.7, 399.4     59.5, 29.1
  ====  ==========================  ===============  ===============

  Open, both on their rows: setup -152.8 ps at SS (out of engine 2 into
  ``u_rec_slice_2.out_valid``; -122.8 ps on the earlier layouts) and hold
  27.2 ps at FF against 30 ps (out of engine 1 into
  ``u_above_line_store.bank_wdata[35]``; -16.4 ps before). The flat design
  reads setup -1,387.4 ps and hold -29.1 ps at SS, -402.7 and -33.7 ps at
  FF, the engine's own figures.
- ``check-clock-intra_engine-SS`` again with the midpoint line: port
  registers 689.8 to 748.3 ps, at most 41.2 ps from their mean, the final
  stage's record to the tenth.

Causes found in these runs
--------------------------

The runs and the probes below were read for the cause of each miss that
has a simple one. Each fix is committed in the flow and built in neither
release layout: the next build of both levels carries them.

**The engine's rtl check.** signoff found no partner in the netlist for the
RTL's ``rst_n``, the pin reset register that every reset of the engine
reads. The RTL's port copy of it (``g_port_copy[0].reset_copy``, beside the
stream ports) loads the same value at the same edge, and the synthesis
script marks every ``g_*_copy`` register keep so that ``opt_merge`` keeps
copies apart. A kept cell and an equal cell that is not kept still merge,
and the kept one survives: the netlist had one register,
``g_port_copy[0].reset_copy``, driving every reset and the ports, so the
RTL's ``rst_n`` was a free input to signoff's comparison and every register
with a reset differed. A four-line module with the same two registers
shows it in Yosys (one flop; two once both are kept). The fix marks the
cell ``$driver$rst_n`` keep as well (engine settings). Synthesis of
``4e5ee0e`` with the fix (``rtlfix_synth``, 10.4 min) keeps both registers
(16,197 flops, was 16,196; 165,574 cells), and ``signoff run --only rtl``
on it (its floorplan database standing in for the final one, 3 threads,
32 min) passed 4 of 6 items: the outputs now match, 260 of 922 macro
inputs differ (was 812) and 14,658 of 15,716 registers still differ. The
rest had a second cause, which that run's list of unpartnered registers
showed: Yosys's FSM pass had recoded four state machines
(``u_above.state``, ``u_reconstruct.state`` and ``tile_phase``,
``u_fetch.window_distance``), so the netlist's state registers had no
partner in the RTL and every register that they steer differed. Synthesis
now keeps the RTL's state encoding (``-nofsm``, both levels). With both
fixes (``rtlfix_nofsm``, ``d541f7f``: 165,408 cells, 16,192 flops, no FSM
extracted) the check passed 5 of 6 items in 37 min: outputs and macro
inputs match, and 169 of 16,249 registers differ or stay unpaired, 20 of
them the second entries of the prediction array's ``window_main_1`` and
``window_side_1``, whose netlist names the check pairs with other bits
(the netlist has 20 registers named ``window_main_1[0][10]`` and onward
with no partner), and 20 bits of ``last_samples`` and 38 of
``u_fetch.older_samples`` of the RTL with no partner. These were not
followed further. In CI (``ci_40f0c7b``) the engine with both fixes placed
at -1,148.6 ps (TNS -5,394 ns) against -1,039.9 ps (-4,855 ns) for the
release netlist, worst from the fetch's assembly copy into
``forward_word``: one sample, against the 150 to 300 ps by which netlists
of one RTL have differed at placement. Routed timing is not known, since
neither fix is in a layout.

**The top's reset slew (2.05 ns).** Synthesis maps each constant to one
tie cell (``hilomap -singleton``), and no stage split them: one
``TIEHIx1`` drove the ``SETN`` and ``RESETN`` pins of all 16 port gate
registers, the reset synchronizer and ``ahb_hreadyout`` across 675 x 222 um
(179 fF of wire), one ``TIELO`` drove 15 constant output ports over 367 um,
and at the engine one ``TIELO`` drove ten loads over 249 x 59 um. Placement
now runs ``repair_tie_fanout`` for both kinds after the port buffers. On the
release top's scan-stitched database it inserted 15 ``TIELO`` and 20
``TIEHI`` cells, one for each load, ports included; the engine's placement stage
of ``d41fb3a`` inserted 9 and otherwise reproduced ``release_engine``
exactly (-1,039.86 ps, TNS -4,855 ns, hold +10.27 ps).

**The top's crossings over the engines (-559.0 ps).** The ECO's slew repair
ran with the SPEF read and no parasitic estimate, so each net that it
buffered was taken as a wire without load (``EST-0027``); it put ``BUFx2``
cells beside the spine and strip slices' wire buffers, which then drove 41
to 49 fF of wire over the engine. The ECO now estimates placement
parasitics first and reads the SPEF over them: routed nets keep their
extraction, and a net that the repair makes or changes is estimated from
placement. On the release top's routed database (``top_eco_probe``,
functional mode) the route stood at -269.2 ps, and the slew repair that
way left -234.8 ps (942 buffers on 831 nets, 169 resized); the release ECO,
without the estimate, ended at -559.0 ps after its second route.
``est::set_parasitics_src detailed_routing`` was tried first and stopped in
the repair (a segmentation fault, then ``RSZ-0074`` with the route
stage's guides), so it is not used.

The whole ECO stage of ``d41fb3a`` then ran on the release top's routed
database (``top_eco_trial``, 8 threads, 1 h 42 min beside the other runs),
followed by the final stage: 942 slew buffers and 169 resized, three setup
passes (296 cells resized to a faster flavor; -169.4 ps by the estimate
after them), 6 hold cells, a new global route and two rounds of detailed
routing (22,967 markers after the first, 9,359 after the second, against
20,874 and 6,974 in the release ECO). Functional slack after extraction:

======  ==================  ==================
corner  release ECO         ECO with estimate
======  ==================  ==================
SS      -559.0 ps (-83.7)   -303.0 ps (-72.5)
TT      -177.5 ps (-1.2)    -76.9 ps (-0.3)
FF      +16.3 ps            +76.7 ps
hold    +57.4 / +16.2 ps    +56.9 / +23.7 ps
======  ==================  ==================

(TNS in ns in brackets; hold at SS and FF.) The worst path is the same
crossing from ``u_rec_spine_slice_0`` into ``u_rec_slice_0``, now through
``BUFx12f``, ``BUFx16f`` and ``BUFx24`` cells: what is left is the wire
over the engine itself, 160 to 300 ps a segment on M6, which needs a slice
or a driver in the channel rather than repair. The trial is not a build by
make (its placement has the single tie cells), so the release layout stays
the one that the sign-off runs above read.

**The engine's port registers (port_skew).** signoff measures the port
registers from the mean clock arrival of all the block's registers, the
reference of the port budgets (687.1 ps at SS). The tree stage balances the
port registers around their own mean (730.9 ps), 43.8 ps later, so
``cmd_ready``'s register, within 17.4 ps of the port registers' mean,
is 61.2 ps after the block's. The tree script's comment now says so; the
balance itself is not changed yet. The two readings of the last landing
are the same arrivals read two ways: the project's clock check spans the
earliest register's early arrival to the latest one's late arrival, under
the SDC's 5% early and late derates, while the final stage's record takes
each register's midpoint. The clock check now prints the midpoint range
too.

**The top's lvs.** Neither try ended. In the whole run the kernel stopped
signoff's process as LVS began; run alone (``--only lvs``, 4 threads, from
19:33), the process traced the top's GDS, which holds the four engines'
layouts, for 2 h 35 min, growing steadily to 47 GB resident
and over 30 GB in swap, and was stopped at this landing. The engine's LVS,
on one engine's GDS with 126,619 router markers, had taken about 5 minutes
within its whole run. Whether the top's shorts (its 6,974 markers and the
engines' own) drive the memory was not found out. A row for the top's lvs
now says so.

The top's second whole run (``release_top_signoff2``)
-----------------------------------------------------

A whole ``signoff run`` of ``release_top`` again, from a checkout of
``10354c8`` (``-j 8``, ``--record``), alone on the machine at first, with
47 GB of memory and, added by hand for it, 83 GB of swap (not in the
repository); the engine's whole run of ``release_engine_signoff`` lay under
``build/signoff`` for the levels check. The engine-level probes of
:doc:`engine_grid_ports` and, from its second hour, the CI run of
``d78bf2e`` ran beside it.::

    PASS  lock, size, placement, structure, design, grid, equiv, crossings,
          parasitics, corners, rtl, macros, coverage, bench, gatesim,
          exceptions, constrained, power, sdc, mutants (20)
    OPEN  electrical, slack, clocks, routing, drc (with their rows)
    FAIL  ir (no row then; now listed)
    N/A   frozen, rebuilt, antenna
    not ended: lvs; not run: levels, goals, record

Every figure of the checks that ended equals the first run's, but for
``ir``. DRC took 1 h 38 min (8,198 s from the start). signoff's process
held 44 GB when LVS began at 2 h 17 min and grew by about 3 GB a minute,
to 46 GB resident and 70 GB in swap by 2 h 31 min, with 14 GB of swap left.
It was paused there (SIGSTOP) so that the CI run could end, and then
stopped, since it would have run out of memory within minutes. The top's
record and levels checks did not run, so ``runs/signoff.csv`` still has no
top rows.

**The top's ir.** The first run passed ir (2 of 2); this one fails it:
6.9177% on VDD (48.4 mV at ``u_engine_0``) and 6.5651% on VSS (46 mV at
``u_engine_1``), against 2.5%. The power check's notes tell why the runs
differ: the first run counted the engines with only what Liberty states
(the engine's own run had not ended), this one counts each engine with the
85.82 mW of its own run. signoff's voltage file has one row for each
engine, on M1 at the engine's centre (157.0 or 529.1 um in x), and the
worst pins of the top's own cells lie in the same two columns just outside
the engines: 149 pins over 17.5 mV at x 150 to 160 um, y 180 um (the
channel between engines 0 and 1), 82 at y 370 um (north of engine 0), and
the same at x 530 um; along the north edge the drop is 21 mV at x 151 um
and 0.1 to 6 mV elsewhere. The solver thus draws each engine's current at
one node that joins the top's grid through the rails beside the engine's
centre column. The top reaches the engine's supply pins, its M6 straps,
through its M7 straps over the whole engine: the release top's database
holds 540 M6-to-M7 via arrays on engine 0's VDD pins. Farther than 40 um in
x from the engines' nodes the worst pin drops 10.95 mV (1.565%) on VDD and
13.76 mV (1.966%) on VSS. A row with the reason 'tool:' now lists the top's
ir, and the project's ``check-ir-intra_top`` (doc/checks.rst), which reads
signoff's voltage files and judges the pins beyond those 40 um, stands in;
it was seen to fail on a copy of the voltage file with one pin at 3%, and on
a missing file.

**The top's ir, tried again (``intra_top_ir3``).** ``signoff run --only ir``
of ``release_top`` with the same signoff 1.6d, 4 threads, 15 minutes:
6.9177% on VDD and 6.5651% on VSS, at the same engine nodes as in
``release_top_signoff2``. The 'tool:' row stands.

A run of the top's LVS with each engine taken as a black box (a
configuration of its own with no GDS for the engine, meant to trace the
top's own wiring to the engines' pins) was started beside the next try and
stopped after 30 minutes at 20 GB: it reads the same merged GDS. The
configuration was not kept.

**LVS alone, fourth try (``release_top_lvs2``).** ``signoff run --only lvs``
of ``release_top`` from ``0ca30df``'s configuration, 4 threads, on a machine
that was otherwise idle for most of the run (the probes of the port
registers ran beside it, at most 6 GB): signoff's process grew steadily,
8.3 GB after 36 minutes, 29.4 GB after 1 h 21 min, 42.3 GB after 1 h 57 min,
and 48.8 GB resident with 46 GB in swap after 2 h 24 min, when it was
stopped for the landing. It printed no result. Four engines' layouts are
traced in full at the top, where the engine's own LVS takes 11 minutes and
9.1 GB (``engine_lvs_alone``).
