Engine: first whole sign-off run
================================

This run (``engine_signoff_fd894d4``) is the first whole ``signoff run`` of
the engine, on the first pass through detailed routing (run record of the
engine route's memory): the netlist, layout and GDS of ``engine_droute_first``
at the trial outline of 265.3 x 156.1 um, with two rounds of detailed
routing, no ECO and 175,311 router markers left. It was run from a checkout
of ``fd894d4``, whose RTL and configuration the layout was built from, with
``-j 4`` and its own output folder. It took 1 h 28 min and up to 20.9 GB.
The result is not a sign-off of the design that is delivered now, since the
outline, the flow and two RTL changes have moved on since. It shows what
each check makes of a routed engine and what is left to do::

    SIGNOFF FAIL intra_engine (not signed off): 19 passed; failed: size, rtl,
    routing, ir, drc, lvs, slack, clocks, electrical, record; not applicable:
    frozen, antenna, rebuilt, levels, faults

Passed
------

lock, design, bench (15 of 15), coverage, mutants (2 of 2), gatesim (24 of
24, the bench on the synthesized and the final netlist), equiv (6 of 6, final
against synthesized), structure, crossings, placement, grid, macros, power
(85.1 mW), parasitics, corners, sdc, constrained, exceptions and goals
(``ctu_cycles`` 13,288, ``issue_interval`` 8, frame 7.20 million cycles).

Failed, with cause
------------------

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - check
     - tool's line
     - cause and what follows
   * - size
     - ``1.6207e+05 cells (at most 72000), buffers and ties aside; 48000 planned``
     - The engine's cell count, open since the first synthesis (R12).
   * - slack
     - ``setup/func/SS: -1.4589 ns``, 12,638 of 33,368 endpoints; ``hold/func/SS: -0.12648 ns`` to a scan input, 1,660 endpoints; ``output_setup/func/SS: -0.73343 ns, rst_n$_DFF_P_/QN to cmd_ready``
     - Setup is the engine's known miss. Hold was never repaired after routing (no ECO ran). The ``cmd_ready`` path through the reset fanout is the RTL that the head replaces by a copy of the pin's reset register.
   * - electrical
     - ``slew/func/SS: 11377 pins over; worst _168242_/A2 0.7792 ns (at most 0.32)``, 9 pins over their capacitance
     - Slew was last repaired at placement. The ECO stage repairs it on the extracted route.
   * - clocks
     - ``port_skew/func/SS/core_clk: 0.11507 ns (at most 0.05555) ... 133 of 545 port registers over``; clock pin slew up to 184.7 ps at TT against 60 ps on 64 pins
     - Port registers lay on several gated branches and at the ends of the scan chains. The chains now end on pin registers, and the tree stage moves an outlying port register onto a centred one's clock net (run record of the engine at the 51% outline). The routed spread and the clock slew remain to be seen on the next routed engine.
   * - routing
     - 3 of 34 items, e.g. ``Lef58EolKeepOut/M2: 20181``, ``Lef58CutSpacingTable/V3: 4434``, ``Cut_Short/V2: 1700``
     - The router's markers after two rounds at 65% utilization.
   * - drc
     - 3 of 15 items, on 87 of 432 windows, e.g. ``M4.S.2: 1935``, ``M4.AUX.3: 1409``, ``V4.S.1-2-3: 405``
     - The same unfinished route, seen in the GDS.
   * - lvs
     - ``shorts: 2258 shorts``, among them ``VDD to VSS``
     - The router's shorts, seen by tracing the GDS.
   * - ir
     - ``drop/VDD: 1.2344 % (at most 0.5)``, ``drop/VSS: 1.2659 %``, worst at a neighbor bank and at the core's south edge
     - The engine's grid (M5 and M6 straps at 5.4 um, M6 pins only) drops more than the engine's 0.5% share at this power. Not yet worked on.
   * - rtl
     - ``registers: 14634 of 15837 registers' next states differ from the RTL``; ``points.txt``: 11,817 unmatched registers, 2,817 that differ, 1,264 only in the netlist
     - Not understood yet. equiv (final against synthesized) and gatesim (the bench on both netlists) pass, so the netlist does what the bench checks. Most registers are not matched to the RTL at all (``stat_busy`` among them, whose RTL register is the output port and whose netlist flop has only QN). The check names Yosys's ``rename -wire`` as the way to keep flop names, which the flow does, but that gives the flop the wire's name with the cell type as suffix (``stat_busy$_SDFF_PN0_``). Whether that, the inverted outputs of the scan flops or something else defeats the matching is open.
   * - record
     - ``runs/signoff.csv has no row for intra_engine``
     - A whole run with ``--record`` writes that row; this one did not.

The run's figures line::

    figures: bench_ctu_cycles=13288 bench_issue_interval=8 synth_cells=1.6488e+05
    die_area_um2=41403 core_area_um2=40949 cell_area_um2=23490 wire_length_um=1.441e+06
    power_mw=85.121 period_ns=1.111 setup_slack_ns=-1.4589 hold_slack_ns=-0.12984
    timed_endpoints=67266 exceptions=4 excepted_endpoints=0 frame_cycles=7.2021e+06
