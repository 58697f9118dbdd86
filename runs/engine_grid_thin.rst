Engine power grid: dense straps thinned over the SRAM columns
=============================================================

The dense grid of the record of the engine grid's rails (0.312 um M5
straps at 1.8 um, four-cut stacks, an M6 pair beside each band edge) read
0.2594% in signoff's ir on a routed layout, against the engine's 0.5%
share, but global route kept 170 edges over with it (``rails_engine``).
This record finds where that overflow lies, thins the grid there, and
follows the thinned grids through global and detailed route and
signoff's ir check. The flow took the first thinned grid at ``01d7a75``,
the second at ``14cd1ad`` and its grid of now at ``fd57940``.

Where the overflow lies
-----------------------

Probes of global route on the tree database of ``rails_engine`` (the
placement and tree of ``e192924``'s netlist, identical figures to the
flow's), the grid drawn again by ``scripts/ir_estimate.tcl`` (``STRAPS``,
``CONNECTS``, ``WRITE_DB``) and global route run with a copy of the
settings that stops after three rounds against overflow and allows
congestion, 4 threads each. Edges over after the three rounds, from each
run's final congestion report::

    grid                                          M2   M3   M4   M5   M6  total
    p0      flow's grid before 01d7a75              110    5  139  433   57    744
            (0.504 um at 5.4 um, two-cut stacks)
    thin3q  dense, every third pair over the big SRAMs  391  347  747  100  183   1768
    p1      as thin3q, and every third pair in the rows
            east of x 176 um                        197  285  300   86  115    983
    p2      as p1 with every second pair there      231  303  480   87  127   1228

The congestion report of ``thin3q`` puts 1,151 of its horizontal
overflow entries in the strip x 176 to 230 um, from y 40 um to the top
edge: the rows west of the luma stores and above the SRAM columns, which
carry every route from the western logic to the SRAMs' pin edges and to
the rows above the columns (M6 is the bus band's from y 101.9 to 131.0 um
there). 250 vertical entries lie over the western logic and 111 at the
neighbor banks. The previous grid's probe (``p0``) also has its
horizontal overflow in that strip (286 entries), with less of it: the
stacks every 1.8 um on every rail take M3 and M4 where that traffic runs.

The counts after three rounds only rank the grids. The full stage on the
dense grid thinned over the SRAMs alone (``thin3``, the flow's settings,
50 rounds allowed, 8 threads) ended without overflow:

::

    [INFO GRT-0102] Start extra iteration 42/50
    ...
    Total          5402688       2742446           50.76%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1954429 um
    [INFO GRT-0303] Global routing runtime = 00:53:59

so the flow takes that grid, the simplest of the four, and allows 80
rounds. The same stage with 0.312 um straps at 2.7 um and every second
pair over the SRAMs (``thin27``, 4 threads) was still in its rounds
against overflow at round 38 when it was stopped, since ``thin3`` had
ended; it gave no figure.

The cost of the 42 rounds is in the detours. After global route at SS
``thin3`` reads -1,764.5 ps (TNS -7,907.1 ns) and hold -208.5 ps, and at
FF -396.0 ps and hold -184.2 ps, against -1,408.0 ps at SS for the
previous grid's global route of the same tree (``rails_oldgrid_route``).

The grid stage
--------------

``thin_grid_over_macros`` in the grid recipe runs after pdngen. Over each
instance of ``grid_thin_masters`` (the 256-word luma stores and residual
banks; the neighbor banks, whose pins were the worst of ``rails_ir``, keep
the dense straps), outline and halo, it keeps every ``grid_thin_keep``-th
pair of the M5 straps (every third: the old 5.4 um pitch), cuts the
others out there with every via on them above M1, and drops pieces under
2 um. ``grid_thin_areas`` (rectangles with their own keep) was used by
``p1`` and ``p2`` only; the flow leaves it unset. On the tree database it
cut 72 M5 strap shapes and removed 7,781 vias, and check_power_grid found
every shape of both nets connected.

The flow's grid stage on the floorplan (make, synthesis, floorplan and
scan swap kept by ``make -o``, 6 threads) and the probe's redrawn grid on
the tree database are the same: a dump of every VDD and VSS shape of both
databases (layer or via, and box) shows no difference. Placement and tree
by make gave the figures of every earlier build (-1,148.37 ps placed,
-1,205.8 ps after the tree at SS, hold +13.6 ps SS and +0.2 ps FF), but
154 of the cells stand elsewhere than in the probe's tree database, which
was placed under the previous session's dense grid.

Drop estimates
--------------

``scripts/ir_estimate.tcl`` on each probe's database, with OpenSTA's
power (default activity) and with signoff's power table of ``rails_ir``
(``POWER_TSV``). Worst drop in mV, VDD / VSS; the solver's figures are
several times signoff's, so only ratios are read:

.. list-table::
   :header-rows: 1

   * - grid
     - OpenSTA power: whole block
     - signoff's table: whole block
     - OpenSTA power: residual channels / rows east of x 176 um
   * - p0 (0.504 um at 5.4 um)
     - 62.995 / 62.643
     - 63.841 / 63.491
     - 5.35 / 5.79; 5.60 / 5.68
   * - thin3 (the flow's)
     - 23.932 / 23.831
     - 24.212 / 24.117
     - 1.84 / 1.60; 1.83 / 1.94
   * - p1
     - 23.932 / 23.831
     - 24.213 / 24.117
     - 1.84 / 1.60; 5.22 / 5.46

The worst pin of every dense variant is the same cell in the western
logic (``_255346_`` at 124.39, 58.59 um), where nothing was thinned. The
solver does not reproduce signoff's hot spot of the previous grid in the
residual channel (it reads 5.8 mV there), so these figures say only that
thinning over the SRAMs moves no worst pin.

Detailed route of the dense grid (``thin3_route``)
--------------------------------------------------

``thin3``'s global-route database, the route stage with the flow's
settings, 12 threads (a continuous run, beside CI at 4 threads). Iteration
0 took 31 min with a peak of 47.4 GB::

    [INFO DRT-0199]   Number of violations = 157613.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      0      0      0   5379      0   2007      0    424      0
    EOL                  0      0   4807      0   2098      0   2846      0    330      0     52
    Metal Spacing      433      0   2040      0  17104      0   4044      0    707      0    184
    Recheck             15      0   8970      0   6230      0   2835      0    995      0    112
    Short                0      1   6615    303  26043    434   8874    362   2210    156    922
    eolKeepOut           0      0  24381      0   6159      0  17190      0   1983      0    366

against 72,405 for the previous grid's global route of the same tree
(``rails_oldgrid_route``, 8 threads) and 163,724 for the dense grid
everywhere from a congested global route (``rails_droute``). The run was
stopped early in iteration 1 to free the machine for the probes below.
Global route without overflow does not make the grid routable: the
router's shorts and spacing markers lie on M3 (26,043 shorts, 17,104
spacing) and its keep-outs on M2 and M4, the layers of the stacks' pads,
and every rail of the rows meets a stack every 1.8 um on each net. The
four-cut stacks' M3 pads stand in columns under each strap, so in the rows
they take about a third of M3's vertical tracks.

Lighter grids (``va``, ``vb``, ``vc``)
--------------------------------------

Three grids drawn again on the flow's tree database (make's ``8_cts.odb``
of this section's build, under the dense grid), each with two-cut stacks
(``-max_columns 2``; the four-cut stack's M3 pad is twice as wide), 0.312
um straps, the M6 pairs beside the band edges and every third pair over
the big SRAMs (every second for ``vb``):

- ``va``: 1.8 um pitch in all rows;
- ``vb``: 2.7 um pitch in all rows;
- ``vc``: 1.8 um pitch only in each bus band with 3 um beside it and in
  the two residual channels, every third pair (5.4 um) in the other rows,
  the neighbor banks among them. This follows where the drop was found
  with the 0.504 um grid (run record of the engine's routing layers: the
  pins over 0.5% lay along the upper band and the rows beside it, and in
  the residual channel; the other rows were under it).

With two cuts pdngen connected every rail (PSM-0040 on both nets); the
PSM-0069 of the rails record, with two cuts at 1.8 um everywhere, did not
come back on this database. Global route, 3 threads a run, beside one
another; the quick probes stop after three rounds and allow congestion:

.. list-table::
   :header-rows: 1

   * - grid
     - edges over after 3 rounds (M2 / M3 / M4 / M5 / M6)
     - full stage (80 rounds allowed)
     - SS after global route; hold SS / FF
   * - ``va``
     - 1,303 (280 / 8 / 668 / 198 / 149)
     - no overflow after 44 rounds, 56 min
     - -1,807.1 ps; -100.0 / -125.0 ps
   * - ``vb``
     - 830 (170 / 3 / 422 / 140 / 95)
     - still in its rounds at round 54 after 68 min, stopped once ``vc``
       was chosen
     - not reached
   * - ``vc``
     - 825 (194 / 8 / 380 / 148 / 95)
     - no overflow after 17 rounds, 11 min 44 s
     - -1,604.0 ps (TNS -7,329.4 ns); -83.1 / -87.7 ps

Drop estimates with signoff's power table of ``rails_ir``, worst pin in
mV by region (VDD; VSS within 10% except where given):

.. list-table::
   :header-rows: 1

   * - grid
     - residual channels
     - bands with 3 um beside
     - neighbor banks
     - other rows
     - SRAM columns
   * - p0 (0.504 um at 5.4 um)
     - 9.3
     - 63.8
     - 12.2
     - 36.8
     - 36.5 (VSS 15.8)
   * - thin3
     - 2.4
     - 24.2
     - 2.6 (VSS 6.0)
     - 7.5
     - 5.5
   * - ``va``
     - 2.6
     - 25.5
     - 2.6 (VSS 6.5)
     - 9.8
     - 6.1
   * - ``vb``
     - 4.1
     - 35.0
     - 3.8 (VSS 7.6)
     - 14.7
     - 8.9
   * - ``vc``
     - 2.6
     - 25.5
     - 8.7 (VSS 11.8)
     - 34.2 (VSS 31.5)
     - 6.1

By the solver, ``vc``'s worst pin lies in the thinned rows at 34.2 mV,
as high as those rows under the 0.504 um grid (36.8 mV), which signoff
read under 3.5 mV there; its bands read as the dense grid's. The solver
misses the residual channel's hot spot of the 0.504 um grid, so the
channels are kept dense on signoff's reading alone.

``vc`` routes globally in a third of the rounds and with the least
overflow of the three, so it goes on to detailed routing. No layout
picture of these grids was made: the flow's picture leaves the straps out,
and drawn over the cells at the block's scale they could not be told
apart.

Detailed route of ``vc`` (``vc_route``)
---------------------------------------

``vc``'s global-route database, the route stage with
``DETAILED_ROUTE_ITERATIONS=1`` (iterations 0 and 1), 12 threads, beside
CI at 4 threads and two global-route probes (up to 20 GB of swap in use),
1 h 11 min in all with a peak of 46.8 GB::

    [INFO DRT-0199]   Number of violations = 99217.
    [INFO DRT-0199]   Number of violations = 37044.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      0      0   1399      0    476      0     89      0
    EOL                  0   1402      0    711      0   1094      0     92      0     27
    Metal Spacing      216    517      0   3305      0   1378      0    104      0     29
    Recheck              4    596      0    402      0     44      0      0      0      0
    Short                0   1596     87   6096     62   2708     42    164     12     64
    eolKeepOut           0   6027      0   2231      0   5475      0    477      0    117

against 72,405 and 21,337 with the 0.504 um grid (``rails_oldgrid_route``)
and 163,724 and 79,292 with the dense grid everywhere (``rails_droute``).
Iteration 0 took 22 min 50 s, iteration 1 41 min (in swap). The marker
report after iteration 1, in 50 x 30 um tiles (x across, y up)::

     150    101    143    532   1467   1041    157
     120    871    617    573   2256   1497    331
      90   1723   1402   1062   5571   2695    862
      60   3621   1555    531    530    222     66
      30    459    637    292    278     76      9
       0    555    126    118     67     34     12
              0     50    100    150    200    250

The markers gather at x 150 to 250 um, y 90 to 150 um: the upper bus band,
where M6 is the top's and the dense stacks take M3 and M4, and the rows
between it and the SRAM columns, through which every route to the SRAMs'
pins passes; and at the west edge in the lower band (x 0 to 50 um, y 60
to 90 um), beside the block's pins.

signoff's drop on ``vc`` (``vc_ir``)
------------------------------------

``signoff run --only ir`` on ``vc_route``'s routed database (a link as
``final.odb``, without the final stage; synthesis netlist of make's
build), 3 threads::

    OPEN  ir           0 of 2 items passed, 928 s
            fail drop/VDD: 0.54943 % (at most 0.5), 3.85 mV at u_fetch.g_neighbor[0].g_0.neighbor_bank_0.u_ram (92.518, 83.184) [open: ...]
            fail drop/VSS: 0.531 % (at most 0.5), 3.72 mV at u_fetch.g_neighbor[2].g_2.neighbor_bank_2.u_ram (98.62, 83.184) [open: ...]
            note: static, with ideal supplies: VDD over its 24 pin shapes on M6; VSS over its 25 pin shapes on M6

(the pending row's text, cut here). Read from the run's voltage files by
region (worst pin in mV, and pins over 3.5 mV), beside ``rails_ir``'s
files for the dense grid everywhere:

.. list-table::
   :header-rows: 1

   * - run
     - residual channels
     - bands with 3 um beside
     - neighbor banks
     - other rows
     - SRAM columns
   * - ``vc_ir``, VDD / VSS
     - 1.71 / 1.33
     - 1.16 / 1.33
     - 3.85 (1 pin) / 3.72 (6 pins)
     - 2.35 / 2.57
     - 1.70 / 2.21
   * - ``rails_ir``, VDD / VSS
     - 1.41 / 1.03
     - 1.04 / 1.14
     - 1.82 / 1.81
     - 0.81 / 0.96
     - 1.10 / 1.34

The bands and the channels read as with the dense grid; the thinned rows
rise from under 1 mV to 2.6 mV (0.37%), within the share. Only the
neighbor banks' own supply pins exceed it: those macros lie in thinned
rows, and their M4 supply bars now meet an M5 strap of each net every 5.4
um instead of every 1.8 um.

The flow's grid (``fd57940``)
-----------------------------

The neighbor banks keep the dense pitch over them and 1.8 um beyond their
halos (``grid_dense_masters``: the areas of ``grid_thin_areas`` stop short
of them). Drawn again on make's tree database (``vd``), 24 M5 strap
pieces cross the banks' middle against 8 in ``vc``, and every shape of
both nets is connected. The grid drawn by the settings of ``14cd1ad`` on
that database was compared first with ``vc``'s, shape by shape: the same.
Global route of ``vd``, 4 threads: no overflow after 14 rounds (10 min 17
s), -1,521.8 ps at SS after global route (TNS -7,200.9 ns), hold -56.4 ps
SS and -90.3 ps FF, FF setup -319.3 ps.

The ECO stage on ``vc_route`` (``vc_eco``)
------------------------------------------

The ECO stage as the flow runs it (``eco_reroute changed``), with
``DETAILED_ROUTE_ITERATIONS=3``, 8 threads, on ``vc_route``'s database:
on the extracted route before its repair, -2,194.4 ps at SS (TNS
-20,530.0 ns; the route still has 37,044 markers) and hold -113.4 ps SS,
-109.5 ps FF. The repair put 1,502 slew buffers and resized 450 cells,
then 6,619 and 87 hold buffers (3,317 endpoints, 38 after the first
pass); 8,658 cells were legalized with the rest locked (largest move 20.3
um), and the wires of 34,473 of 42,682 changed or neighbouring nets were
removed::

    ECO: 8658 cells added, moved or resized; the wires of 34473 of 42682 changed or neighbouring nets are removed, the rest are kept

The incremental global route (``global_route -end_incremental``) had not
ended 22 minutes later, when the run was stopped to give the machine to
``vd``'s detailed route. The ECO's detailed route into kept wires has
still not run. With 6,700 hold buffers the ECO touches a fifth of the
nets, so the stage is an incremental route only in name at this hold
figure.

Detailed route of the flow's grid (``vd_route``)
------------------------------------------------

``vd``'s global-route database, the route stage with
``DETAILED_ROUTE_ITERATIONS=0`` (iteration 0 only, enough for a routed
layout to measure the drop on), 12 threads beside CI at 4 threads (up to
20 GB of swap in use), 35 min in all with a peak of 47.9 GB::

    [INFO DRT-0199]   Number of violations = 98648.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      0      0      0   2366      0   1037      0    262      0
    EOL                  0      0   4187      0   1361      0   1709      0    111      0     22
    Metal Spacing      443      0   1737      0   5288      0   3285      0    566      0    141
    Recheck             18      0   7744      0   5203      0   2366      0    668      0     64
    Short                0      1   5139    228   8293    176   6654    170   1093     56    746
    eolKeepOut           0      0  22797      0   4303      0   9543      0    730      0    141

as ``vc`` (99,217), against 72,405 with the 0.504 um grid. The markers
after iteration 0, in 50 x 30 um tiles, gather where ``vc``'s did after
iteration 1::

     150    568    582   1069   2233   1570    535
     120   1784   1274   1494   2835   2379    867
      90   2821   2183   1942   5405   3230   1699
      60   4176   2201   1077   1128    486    239
      30   1224   1442   1031    817    280     96
       0   1082    681    516    404    274     62
              0     50    100    150    200    250

signoff's drop on the flow's grid (``vd_ir``)
---------------------------------------------

``signoff run --only ir`` on ``vd_route``'s database (a link as
``final.odb``; synthesis netlist of make's build), 6 threads::

    FAIL  ir           2 of 3 items passed, 775 s
            fail pending/*: nothing fails under the pending row intra_engine:ir: remove the row
            note: static, with ideal supplies: VDD over its 24 pin shapes on M6; VSS over its 25 pin shapes on M6

and the items that passed, from the run's ``report.json``::

    drop/VDD  0.33686 % (at most 0.5), 2.36 mV at clkbuf_leaf_207_engine_clk_regs (8.91, 1.89)
    drop/VSS  0.36829 % (at most 0.5), 2.58 mV at clkbuf_leaf_207_engine_clk_regs (8.91, 2.16)

By region (worst pin in mV, VDD / VSS; no pin over 3.5 mV anywhere):
residual channels 1.85 / 1.43, bands 1.16 / 1.30, neighbor banks 1.82 /
1.94, other rows 2.36 / 2.58, SRAM columns 1.69 / 2.20. The neighbor
banks read as with the dense grid (1.82 mV in ``rails_ir``), and the worst
pin is now a clock buffer in the thinned rows at the south-west corner.

So the flow's grid meets the engine's 0.5% share, and the pending row
``intra_engine:ir`` goes, as the check asks. The reading is on a probe,
not on a layout by make: make's tree database with the grid drawn again
(the grid itself is the grid stage's, shape by shape, but make's placement
under this grid may stand a few cells elsewhere: 154 did between the
dense and the thinned grid), and a route after iteration 0 with 98,648
markers, without the ECO and the final stage. A whole sign-off run of a
layout by make reads it again.

What the flow takes
-------------------

From ``fd57940`` (``20fd149`` shares the interval code): 0.312 um M5
straps, two-cut stacks from M2 to M5, the M6 pairs beside the band edges;
the 1.8 um pitch in each bus band with 3 um beside it, in the two
residual channels and around the neighbor banks; every third pair (5.4
um) in the other rows and over the big SRAMs. The drop target is met on a
routed probe (0.3683%); global route ends without overflow in 14 rounds,
at -1,521.8 ps (the 0.504 um grid: -1,408.0 ps on the earlier tree). The
cost is in detailed routing: 98,648 markers after iteration 0 against
72,405, over the upper bus band and the rows between it and the SRAM
columns, where the dense stacks take M3 and M4 and M6 is the top's. The
route is not clean with either grid; that item stays open.
