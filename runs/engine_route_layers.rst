Engine routing: capacity held back on M2 and M3
================================================

The engine's detailed route leaves about one router marker for every
cell after its first round (127,505 in ``release_pass``, 126,619 after the
ECO's route), and the markers stop the engine's drc, lvs and routing checks
and, through them, the top's LVS, which traces four engines in full while
none of them has passed drc and lvs on its own GDS (decks, Macros and pads,
in signoff's help). This record follows the cause and the first fix.

Cause
-----

The release route's marker report (``11_eco_drc.rpt``, the report's 53,531
entries; it lists at most 10,000 of a kind) by layer: M2 29,874, M3 14,143,
M4 5,310, V3 1,961, V2 914, V4 561, M1 328, M5 277, M6 72. The M2 entries
are end-of-line keep-out (7,901), end-of-line spacing (6,920), shorts
(6,884), rechecks (5,209) and spacing (2,960): the crowding where the
router reaches the cells' M1 pins from M2. Global route had filled M2 most
of all, since it held no capacity back on any layer (``release_engine``'s
global route)::

    Layer         Resource        Demand        Usage (%)
    M2             1572166        882008           56.10%
    M3             2068702        829446           40.09%
    M4             1592784        550835           34.58%
    M5             1648885        129112            7.83%
    M6              833560        187960           22.55%

Every layer has room overall (33% in all); the router was handed its
lowest layers first.

Probes of global route (``engine_route_layers_gr``)
---------------------------------------------------

Each on ``release_engine``'s tree database (``8_cts.odb`` of ``ddbdb86``),
3 threads, the global route stage of this commit with a settings file of
its own (``SETTINGS``).

Capacity held back only outside the SRAM block, by
``set_global_routing_region_adjustment`` on five boxes that leave out the
SRAMs and the neighbor banks (P1: M2 0.5 and M3 0.25; P2: 0.6, 0.4 and 0.1
above; P3: 0.4 and 0.2): the router printed ``GRT-0113``/``GRT-0114
Underflow in reduce: cap, reducedCap: 0, 65524`` for edges of no capacity
inside the boxes, and its resource table then gave M4 more capacity than it
has (-0.11%) and, in P2, M6 52 times its capacity (-5,224.75%). A region's
share wraps round on such edges in this build of OpenROAD. P2 was stopped
after 7 of 50 rounds against overflow. P1 and P3 ran on unseen (a stop
command missed them) and ended without overflow after 30 and 35 minutes of
rounds, M2 used 63.6% and 62.6% of its reduced capacity, but their
placement estimate fell to -1,531.9 and -1,538.1 ps at SS (hold -76.8 and
-104.5 ps at FF): the rounds against the overflow detour nets round the
wrapped edges. Region shares were not used in the flow. P4 (P1's boxes, 5
rounds, overflow allowed) ended in 4 min 45 s with 245 edges over.

The same shares on the whole die, 5 rounds against overflow and
``-allow_congestion`` (a probe setting, ``global_route_options``):

.. list-table::
   :header-rows: 1

   * - probe
     - M2 / M3 held back
     - M2 demand
     - M3
     - M4
     - M5
     - M6
     - edges over
     - WNS SS / hold FF (ps)
   * - release (0)
     - 0 / 0
     - 882,008
     - 829,446
     - 550,835
     - 129,112
     - 187,960
     - 0
     - -1,238.8 / -15.7
   * - Q1
     - 0.5 / 0.25
     - 481,639
     - 754,567
     - 838,432
     - 285,177
     - 285,897
     - 94 (72 reported edges of one each, most on a column at x = 195 um, where an M5 strap pair's stacked vias cut M3 and M4 at every row)
     - -1,336.3 / -56.6
   * - Q2
     - 0.3 / 0.15
     - 635,432
     - 775,721
     - 731,976
     - 221,611
     - 244,588
     - 26
     - -1,265.1 / -20.7

Wire length grew 2.6% (Q1, 1,867,655 um against 1,820,622). The placement
estimate's slack at global route fell by 97.5 ps at SS: the wires that
moved up to M4 to M6 are longer, and the tree's nets were routed again too.

Detailed route probe (``engine_route_layers_dr``)
-------------------------------------------------

Q1's guides, the route stage of this commit, 10 threads with jemalloc,
three rounds asked for. The router's progress in its first round, against
``release_engine``'s route stage on the same tree database::

    release_engine  Completing 30% with 33225 violations.
    Q1              Completing 30% with 17507 violations.
    release_engine  Completing 60% with 65131 violations.
    Q1              Completing 60% with 35138 violations.
    release_engine  [INFO DRT-0199]   Number of violations = 127505.
    Q1              [INFO DRT-0199]   Number of violations = 67304.

The first round took 56 minutes with up to 36 GB (the head engine's tree
and global route ran beside it). Its second round had reached 53,533 at
30% of its windows when the probe was stopped to free the memory for the
engine's route below.

The flow takes Q1's shares (``flow/settings/intra_engine.tcl``). Without
``-allow_congestion`` the stage's rounds against overflow then end the
route clean, at the cost of detours (below).

The engine with every fix since the release (``head_engine``)
--------------------------------------------------------------

The engine built by make from synthesis with this commit's scripts, 6
threads to the tree, 4 for global route, 12 for the detailed route: the
netlist with the synthesis fixes (state encoding kept, ``rst_n`` kept, a
tie cell for each constant load), port buffers, the grid of 0.504 um M5
straps, and the new shares of M2 and M3. The settings file changed after
the tree was built, and ``make -t`` marked the stages up to the tree as
current, since the shares are read only from global route on.

.. list-table::
   :header-rows: 1

   * - stage
     - this build
     - ``release_engine``
   * - placed, SS
     - -1,148.37 ps
     - -1,039.86 ps
   * - tree, SS / hold SS, FF
     - -1,201.6 ps / +12.8, +0.2 ps
     - -1,079.7 ps / +10.0, -8.1 ps
   * - global route
     - no overflow after 22 min of rounds; M2 67.5% of its held-back
       capacity (506,215), M3 49.6%, M4 52.6%, M5 20.9%, M6 32.2%;
       1,885,005 um
     - no overflow in 3 min 22 s; M2 56.1% (882,008), M5 7.8%; 1,820,622 um
   * - global route, SS / hold SS, FF
     - -1,492.2 ps / -45.6, -76.6 ps
     - -1,238.8 ps / -7.5, -15.7 ps
   * - detailed route, first round
     - 72,574 markers in about 45 minutes
     - 127,505 markers in 54 minutes
   * - detailed route, second round
     - 21,341 markers in about 35 minutes (1 h 19 min for both, 12 threads,
       47.7 GB at the peak)
     - not run (the release pass routed one round, then the ECO one more)

The global route's slack is 290.6 ps below the tree's, where the release
lost 159.1 ps: the rounds against overflow detour nets (Q1, with five rounds
and 94 edges left over, read -1,336.3 ps on the release tree). The
engine's setup is a listed miss of over a nanosecond either way; the
router's markers stop its drc and lvs and through them the top's LVS, so
routability comes first here.

The route stage ran with ``DETAILED_ROUTE_ITERATIONS=1``, which gives the
router two rounds. Its marker report after the second round (21,137
entries) by layer: M2 8,232, M4 6,120, M3 4,806, V3 808; by kind: end-of-line
keep-out on M2 4,998 and on M4 3,420, shorts on M3 2,237, M4 1,225 and M2
1,143. The release engine after its ECO's round had 53,531 entries with M2
29,874 of them.

A stronger set on the head's tree (H2: M2 0.6, M3 0.4, M4 0.1) had not
ended its rounds against overflow after 25 of 50 in 97 minutes and was
stopped.

Extraction and the router's patches (``extract_patches_probe``)
---------------------------------------------------------------

signoff's help on closing says that extraction drops the router's patches
from the database. The ECO stage of the release pass wrote ``11_eco.odb``
after extracting the new route, and the final stage reads that database,
so both release layouts went to the GDS without them. Probe: the release
top's ``10_detailed_route.odb`` read in OpenROAD, written as DEF, extracted
with the kit's rules, written again::

    before extraction: 55,447 RECT patches, DEF of 45,918,352 bytes
    after extraction:   1,148 RECT patches, DEF of 24,527,753 bytes

Extraction also rewrites every net's wire in one ordered path, which is why
the DEF shrinks by half. The ECO stage now writes its database before it
extracts (the route stage and the final stage already did). On the release
layouts this may account for part of the difference between the router's
markers and signoff's rule check (engine 126,619 against 189,176; top
6,974 against 40,661); it was not measured. The first ECO that kept the
untouched nets' wires (run ``top_outline_eco``, markers from 16,392 to
859,674 at half its first round) had extracted the route in the same
session before its edits, so it routed against wires without their patches;
that version was not tried again.

Final stage on the head's route (``head_final_probe``)
------------------------------------------------------

The final stage of this commit on ``head_engine``'s two-round route, with
no ECO (``11_eco.odb`` a link to ``10_route.odb`` in a folder of its own),
11 min 19 s and 9.0 GB. Extracted timing, functional mode::

    SS  setup -1,685.1 ps (TNS -7,798.8 ns)   hold -65.0 ps
    TT  setup   -916.3 ps                     hold -76.4 ps
    FF  setup   -501.7 ps                     hold -85.4 ps

against -1,387.4 ps at SS and -29.1/-33.7 ps of hold after the release
pass's ECO. Without the ECO's repair and with the detours of the global
route's rounds against overflow, setup is 297.7 ps worse and hold misses by
up to 85.4 ps. The GDS, a layout picture and signoff's ir of this layout
were running when the machine was stopped; none of them left a result, so
the new grid's drop has still not been read by signoff on a routed layout
(on the global route's database signoff's ir stops at "extraction found no
routed net", run ``irgr``).

The same engine again (``head_rebuild``)
---------------------------------------

The engine by make from an empty folder on a new machine with ``1f15536``,
8 threads to global route and 12 for one round of detailed routing
(``DETAILED_ROUTE_ITERATIONS=0``), beside the CI run of the same commit.
Placed -1,148.37 ps, global route -1,492.2 ps at SS (TNS -7,169.7 ns) with
hold -45.6 ps SS and -76.6 ps FF, and 72,574 markers after the round: the
same figures as ``head_engine``. The round took 17 min 5 s with a peak of
47.7 GB (about 45 minutes on the earlier machine beside other runs)::

    [INFO DRT-0199]   Number of violations = 72574.
    [INFO DRT-0267] cpu time = 03:08:28, elapsed time = 00:17:05, memory = 4135.29 (MB), peak = 47740.10 (MB)

Its final stage without an ECO (``head_rebuild_final``, 10 min), 8 threads,
extracted, functional mode: SS -1,700.3 ps (TNS -7,795.6 ns), TT -932.9
ps, FF -517.2 ps; hold -64.1 ps SS, -75.2 ps TT, -84.1 ps FF. Port registers'
clock at SS 686.4 to 828.1 ps about 768.9 ps. The GDS streams with 195
cells and 0 errors.

.. image:: engine_head_routed.png

signoff on this one-round layout, each check alone with an output folder of
its own, 4 threads:

``head_rebuild_lvs`` (272 s)::

    OPEN  lvs          6 of 7 items passed, 272 s
            fail shorts: 2972 shorts: VDD to VSS to _000010_ to _000035_, above_rdata[60] to net7164, ...

The release engine's GDS had 5,599 shorts and 70 shapes of the database
missing; this one has 2,972 shorts and no missing shape (the route's
database now keeps the router's patches, above).

``head_rebuild_ir`` (846 s)::

    OPEN  ir           0 of 2 items passed, 846 s
            fail drop/VDD: 1.4406 % (at most 0.5), 10.1 mV at clkbuf_4_9_0_engine_clk_regs (229.392, 41.31)
            fail drop/VSS: 2.2247 % (at most 0.5), 15.6 mV at clkbuf_4_9_0_engine_clk_regs (229.392, 41.04)

The new grid of M5 straps of 0.504 um does not meet the 0.5% share, and the
worst drop is higher than the release grid's 1.13% (7.94 mV). The
estimate's ratio of 0.375 to 0.40 (run ``engine_grid_estimate``) does not
hold on the routed layout. Read from signoff's voltage files of this run
(pins by 20 um tiles): the pins over 3.5 mV (0.5%) are 44,622 on VDD and
50,613 on VSS, spread along the tiles at y 100 to 120 um, the M6 bus band
and the rows beside it, across the whole width; the pins over 7 mV are few
(42 on VDD, 893 on VSS) and all lie at x 180 to 240 um, y 20 to 60 um, in
the channel between the SRAM columns, where the worst 63 VSS pins exceed
10 mV. Two causes are left to find: the band rows (the straps that cross
the band carry the current, as before) and the channel between the SRAMs,
whose rails reach the grid only at the channel's ends. Not tried yet.

What this leaves open
---------------------

- The ECO stage reroutes every net after its repair, which at the release
  took the engine back to about one marker a cell. With the patches now
  kept, an ECO that destroys only the wires of the nets it touches and keeps
  the rest (signoff's help on closing gives that recipe) is the next step;
  it was not built or run.
- The engine's drc, lvs and routing items and, through them, the top's LVS
  stay open until a route of the engine ends with few enough markers to
  clean; two rounds leave 21,341, and more rounds were not run.
- The global route's detours cost about 300 ps of setup at SS on top of the
  engine's known miss.
