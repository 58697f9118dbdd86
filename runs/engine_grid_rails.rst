Engine power grid: rails between stacks
=======================================

signoff's ir check read 1.4406% on VDD and 2.2247% on VSS on the engine
with M5 straps of 0.504 um at a 5.4 um pitch (``head_rebuild_ir``), against
the engine's 0.5% share, and the release grid of 0.12 um straps had read
1.1337% on both. This record follows the cause and the grid that the flow
takes since ``5424dc4``.

Cause
-----

The worst pin of ``head_rebuild_ir`` is ``clkbuf_4_9_0_engine_clk_regs``
at (229.4, 41.0 um), in the channel between residual banks 0 and 1 (x
226.24 to 236.25 um). The grid of that build, read from its ``4_pdn.odb``
with a query of the special wires and vias (``grid_query``, this build's
``4_pdn.odb`` of ``e192924``, which has the same grid):

- the M5 straps run the whole height; in that channel VSS straps stand at
  x 227.388 and 232.788 um and VDD straps at 227.964 and 233.364 um;
- the channel's rails run from x 228.40 to 234.07 um, between the banks'
  halos (the M1 to M2 vias there are 5.67 um long, 155 rows a net);
- each of those rails has one stack to M5 for each net (156 VDD, 155 VSS
  in the channel): the VSS strap at 227.388 um lies west of the rails, so
  a VSS rail there is fed only 4 um east of its west end, where the clock
  buffers sit;
- the M6 straps stop 4.2 um short of each bus band (the 29.1 um bands
  leave 37.5 um between straps).

So a cell's current runs up to 4 um along the 18 nm M1 and M2 rails
before it reaches a stack, and the rails' resistance, not the straps',
makes the hot spot. The wide straps had only moved the stacks relative to
the channel; the estimate that had chosen them (run
``engine_grid_estimate``) looked at the worst pin over the whole block, on
a database without the clock tree, and missed the channel.

Estimates (``engine_grid_rails``)
---------------------------------

``scripts/ir_estimate.tcl`` on this build's placed and tree databases
(``e192924``, the same netlist and placement as ``head_rebuild``), each
grid drawn again with the flow's recipe, 2 threads a run. Power is
OpenSTA's at SS with its default activity; on the tree's database it reads
several times signoff's figures (the average over all pins is 14 mV), so
only the ratios between grids are read:

.. list-table::
   :header-rows: 1

   * - grid (M5 straps; stacks)
     - placed, worst VDD / VSS (mV)
     - tree, worst VDD / VSS (mV)
     - tree, residual channels, worst VDD / VSS (mV)
   * - 0.504 um at 5.4 um; 2 cuts (the grid of ``head_rebuild``)
     - 4.101 / 4.309
     - 116.416 / 127.057
     - 9.234 / 17.723
   * - 0.504 um at 2.7 um; 2 cuts
     - 2.292 / 2.329
     - 62.297 / 66.039
     - 5.059 / 8.502
   * - 0.504 um at 2.7 um; 4 cuts
     - not run
     - 60.493 / 63.540
     - not read
   * - 0.312 um at 1.8 um; 2 cuts
     - pdngen removed the stacks of the four straps nearest the west edge
       (x 0.84 to 3.02 um, 322 rows each) and the solver stopped with
       PSM-0069: rails there are not connected
     - as placed
     -
   * - 0.312 um at 1.8 um; 4 cuts
     - not run
     - 31.200 / 31.220
     - not read
   * - 0.312 um at 1.8 um; 4 cuts; an M6 pair beside each band edge
     - 0.890 / 0.871
     - 23.932 / 23.831
     - 1.836 / 1.603

The flow takes the last grid (``5424dc4``): 35% of M5 in straps, every
cell within 1.8 um of a stack of each net, and 29.3 um of M5 to cross at
each band instead of 37.5 um. The cost is in M3 and M4, where every rail
now meets a stack every 1.8 um; the global route of the rebuild below
shows it.

The engine with this grid (``rails_engine``)
--------------------------------------------

The engine of ``b1875ff`` by make, synthesis, floorplan and scan swap kept
from the build of ``e192924`` (``make -o``; the settings file, which
synthesis depends on, changed only in its grid and routing lines), 6
threads from the grid stage on. Placement and tree are the same as before
the grid changed (-1,148.37 ps placed, -1,205.8 ps after the tree at SS,
hold +13.6 ps SS and +0.2 ps FF), since neither reads the straps. The grid
takes its room from M3 and M5, in global route's resources::

    Layer  Original resources   (release grid)
    M3          1,648,154        2,068,702
    M4          1,529,351        1,592,784
    M5          1,053,439        1,648,885

Global route did not end without overflow: after its 50 rounds against
overflow (about 60 minutes) 170 edges stayed over, M5 125, M4 36, M6 5,
M2 4, and the stage stopped with GRT-0116::

    M4             1531097        853311           55.73%             1 /  1 / 36
    M5             1053439        385711           36.61%             1 /  2 / 125

The 30 congested regions of ``9_congestion.rpt`` lie at x 180 to 240 um:
along the west edge of the SRAM columns (x 190 um) and in and beside the
channel between residual banks 0 and 1, some with no capacity at all
(x 236.6 to 237.7 um, beside bank 1). With M5 taken by straps over the
SRAMs and their channels, the nets that cross the SRAM columns find too
little room there.

Two probes of global route on the same tree database, each with a copy of
the settings that changes one line (``SETTINGS``):

- ``rails_gr_m3`` (4 threads): nothing held back on M3 (was a quarter).
  M3 then has room (52.97%, no edge over), but 265 edges stay over after
  the 50 rounds, M5 156, M4 75, M6 18, M2 16, and the stage stops with
  GRT-0116 as before. The overflow is not M3's.
- ``rails_gr_allow`` (8 threads): 20 rounds, then ``-allow_congestion``:
  937 edges over (M4 475, M5 229, M2 105, M6 104, M3 24), and -2,161.6 ps at
  SS after global route (hold -81.5 ps SS, -122.0 ps FF), against
  -1,408.0 ps for the previous grid's global route on the same tree. This
  database goes on to detailed routing below, only to read the grid's
  drop on a routed layout; it is not a layout the flow accepts.

Both say the same: over the SRAM columns M1 to M4 are the macros', so M5
is the only vertical layer there, and straps at 1.8 um take 35% of it,
where no rail needs them (there are no rows over a macro). The next grid
keeps the 1.8 um pitch over the rows and leaves the SRAM columns to
sparse straps that only reach the macros' M4 bars; not built.

Detailed route and drop (``rails_droute``, ``rails_ir``)
--------------------------------------------------------

``rails_gr_allow``'s database, the route stage with
``DETAILED_ROUTE_ITERATIONS=1`` (iterations 0 and 1), 12 threads, 68 min
in all::

    [INFO DRT-0199]   Number of violations = 163724.
    [INFO DRT-0267] cpu time = 05:19:01, elapsed time = 00:28:30, memory = 3655.11 (MB), peak = 47784.69 (MB)
    [INFO DRT-0199]   Number of violations = 79292.
    [INFO DRT-0267] cpu time = 06:00:30, elapsed time = 00:33:38, memory = 3814.10 (MB), peak = 47784.69 (MB)

against 72,405 and 21,337 for the previous grid's global route of the same
tree (``rails_oldgrid_route``). The router's markers follow the overflow
and the stacks that now stand every 1.8 um on every rail.

signoff's ir check alone on this routed database (a link as
``final.odb``, without the final stage's extraction; synthesis netlist of
this build), 4 threads:

::

    FAIL  ir           2 of 3 items passed, 883 s
            fail pending/*: nothing fails under the pending row intra_engine:ir: remove the row
            note: static, with ideal supplies: VDD over its 24 pin shapes on M6; VSS over its 25 pin shapes on M6

and the items that passed, from the run's ``report.json``::

    drop/VDD  0.25943 % (at most 0.5), 1.82 mV at u_fetch.g_neighbor[0].g_0.neighbor_bank_0.u_ram (92.518, 83.184)
    drop/VSS  0.25929 % (at most 0.5), 1.81 mV at u_fetch.g_neighbor[2].g_2.neighbor_bank_2.u_ram (98.62, 83.184)

The drop falls from 2.2247% to 0.2593%, an eighth,
and the worst pins move from the residual channel to the neighbor banks.
The estimate's ratio on the tree's database (a fifth) was conservative this
time. The check failed only because the pending row, written for the
flow's grid, found nothing to cover on this layout; the row stays, since
the flow's grid still misses (below).

The final stage on this route without an ECO (6 threads): functional
-2,533.4 ps at SS (TNS -8,639.6 ns), -1,552.5 ps at TT, -1,007.4 ps at FF;
hold -93.5, -115.6 and -126.8 ps; port registers' clock at SS 693.1 to
854.3 ps about 785.2 ps. The congested global route's detours cost about
800 ps of setup against the previous grid's route.

.. image:: engine_rails_routed.png

What the flow takes
-------------------

The grid fixes the drop but not as drawn: it overflows global route and
doubles the router's markers. The flow goes back to the 0.504 um grid at
5.4 um (``a0d1dcc``), which routes and misses the drop (``head_rebuild_ir``),
so ``intra_engine:ir`` stays open on the flow's layout. Next, not built:
the dense pitch only where there are rows (pdngen's core grid over the
lane array and the channels, sparse straps over the SRAM columns, whose
supply bars need M5 only to reach them); a 2.7 um pitch, at half the
estimate's gain, is the fallback with room in the 0.5% share.
