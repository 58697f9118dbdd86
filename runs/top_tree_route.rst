Top clock tree and global route
===============================

This is the first run of the top past placement. It starts from the placed
top of ``top_place_stitch`` and runs the clock tree and global route
stages with 3 threads, against the first-pass views of the placed engine
of ``fc2960e`` (``VIEW_STAGE=7_placed``). Hold is repaired at SS and FF in
one session, and the stage reports hold both corners. Timing below is
functional (``scan_en`` and ``test_mode`` held at 0) with propagated
clocks. The detailed route was not started.

Clock tree
----------

The first two tries failed. They ran on the placement of a working
revision of the stitch that also cut columns at the SRAM groups, with the
same placed timing as ``top_place_stitch``:

- With the stock settings the builder put the four engines on a macro tree
  of their own and balanced the registers against the insertion delay of
  the engines' views, the mean of their maximum rise and fall clock tree
  path (26 ns at SS). It inserted 1,174 delay buffers, and the leaf search
  that hangs the SRAMs then stopped with ``too many nested evaluations``
  in its recursion through the chains of delay buffers.
- With the engines as ordinary sinks of one H-tree over the whole die, the
  setup skew was 377 ps. The latest 52 flops, in the south of the west
  strip, hung on a leaf whose branch point lay in the channel between the
  east engines, behind three long-wire buffers (up to 834 ps against a
  mean of 563 ps). Hold at the command inputs was -305 ps, and hold repair
  stopped at ``RSZ-0060 Max buffer count reached`` after 5,821 buffers.
  The setup repair, with the scan controls free, spent its passes on the
  scan enable's fanout.

The views' clock tree path is the placed engine's unbuffered clock net,
while their arcs count from an ideal clock, so the latency that these arcs
assume at the engine's pin is that of the top's registers. With such views
the engines' clock pins are now taken off before the tree is built and
hung on the nearest leaf, as the SRAMs' are. With views of a routed engine
the engines stay on the tree with their insertion delay.

Each column of registers between the engines (west strip, spine, east
strip) now gets a branch buffer of its own (``BUFx16f``) at the median of
its clock pins, and the builder makes one tree below each and balances the
three. The leaf search walks the long-wire buffers of the tree too. Its
first version stopped at them and hung all ten macros on the root net,
which put the registers at about 1.5 ns. Setup repair and the stage
reports now hold the scan controls at 0, as at placement.

From ``cts.log``::

    Column branch clknet_column1_core_clk: 846 clock pins, buffer at 288.4 180.2 um
    Column branch clknet_column2_core_clk: 900 clock pins, buffer at 617.7 197.2 um
    Column branch clknet_column0_core_clk: 1056 clock pins, buffer at 4.5 205.1 um
    [INFO CTS-0036]  inserted 5 delay buffers
    Macro clock u_engine_0/core_clk on clknet_leaf_32_clknet_column1_core_clk, 16.0 um from its driver
    Macro clock u_above_line_store.above_bank_5.u_ram/clk on clknet_leaf_36_clknet_column1_core_clk, 59.0 um from its driver
    port register clock SS             1510      650.5      608.1      715.6
    port register clock FF             1510      425.0      369.0      475.5
    [INFO RSZ-0032] Inserted 2503 hold buffers.
    8_cts SS: setup WNS -373.2 ps, TNS -106.4 ns, hold WNS 29.7 ps
    8_cts FF: setup WNS 14.6 ps, TNS 0.0 ns, hold WNS 9.3 ps

In a session that stops once the tree is built and the macros are hung,
the registers of the west strip arrive at 618 to 646 ps at SS, the spine's
at 602 to 660 ps and the east strip's at 690 to 716 ps, and the engines'
clock pins at 617 to 689 ps. The east strip's branch runs farthest from the
root, and the builder's balancing left it about 80 ps late. The setup
skew on ``core_clk`` is 187.3 ps, uncertainty included. The stage took
186 s.

Global route
------------

With the top's layer adjustment of 0.25, the router was still in its extra
rounds after six minutes and was stopped. The engine routes with no
adjustment, and so does the top now. The router then had no overflow
(first complete run)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1272186        261590           20.56%             0 /  0 /  0
    M6             1631428        241405           14.80%             0 /  0 /  0
    M7             2324228         42415            1.82%             0 /  0 /  0
    Total          9201307       1261793           13.71%             0 /  0 /  0
    [INFO GRT-0303] Global routing runtime = 00:04:57

The first complete stage (``top_groute_first``) repaired hold on the
routed parasitics (668 buffers) and ended at::

    9_global_route SS: setup WNS -451.4 ps, TNS -194.6 ns, hold WNS 29.3 ps
    9_global_route FF: setup WNS -314.1 ps, TNS -0.4 ns, hold WNS -6.8 ps

Both worst paths end at ``u_engine_3/cmd_data[15]``, whose driver (an
``INVx4``) saw 126.6 fF of routed wire and gave 3.6 ns of slew at the
engine's pin. The stage had no repair of slew and capacitance, and the
engines' and SRAMs' input pins have no slew limit in their views, so that
net was not seen as a violation anywhere. The stage now runs
``repair_design`` on the routed parasitics ahead of the hold repair, with
the kit's 320 ps set as the slew limit of the whole design. A run with the
repair but without that limit (``top_groute_nolimit``) found 152 violations
and left the net as it was (-451.7 ps at SS).

From ``global_route.log`` of the run with the slew limit (``top_groute``)::

    [INFO RSZ-0034] Found 598 slew violations.
    [INFO RSZ-0038] Inserted 992 buffers in 598 nets.
    [INFO RSZ-0032] Inserted 705 hold buffers.
    9_global_route SS: setup WNS -314.6 ps, TNS -191.9 ns, hold WNS 25.4 ps
    9_global_route FF: setup WNS 88.0 ps, TNS 0.0 ns, hold WNS -8.5 ps

The stage took 29 min (1,749 s), of which the router took 4 min 21 s and
most of the rest went to the repairs with incremental routing.

.. list-table::
   :header-rows: 1

   * - stage
     - SS setup WNS (ps)
     - SS TNS (ns)
     - SS hold (ps)
     - FF setup WNS (ps)
     - FF hold (ps)
     - cells
   * - placement (ideal clocks)
     - +12.77
     - 0
     - +31.77
     -
     -
     - 17,630
   * - clock tree
     - -373.2
     - -106.4
     - +29.7
     - +14.6
     - +9.3
     - 20,515
   * - global route, hold repair only
     - -451.4
     - -194.6
     - +29.3
     - -314.1
     - -6.8
     -
   * - global route, slew and hold repair
     - -314.6
     - -191.9
     - +25.4
     - +88.0
     - -8.5
     - 22,264

The stage lines come from sessions with both corners loaded. In one
session per corner, as sign-off times them, that database gives
-314.61 ps at SS (1,199 failing endpoints, hold +25.36 ps) and +128.13 ps
setup with -8.54 ps hold at FF (3 failing endpoints). SLVT is 5.3% of the
cells, and 142 pins are over their Liberty slew limit at SS, most of them
on the raw core reset's net to the port gates and its repair buffers
(178 already at placement).

Column branches on the south edge
---------------------------------

The last two runs (``top_cts_south`` and ``top_groute_south``) move the
branch buffers. The branch buffers of the runs above stood at the median of their
columns' clock pins. The builder then put its root level in the spine and
took the east strip's branch up to the north rows and back to the channel,
where its last long-wire ``BUFx24`` took 329 ps with routed wires. The
east strip's registers came at about 920 ps against about 590 ps at the
engines' pins, and ``rec_ready`` into engines 2 and 3 failed by -314.6
and -259.2 ps.

The branch buffers now stand on the core's south edge, where the clocks
enter, so the root level runs along the rows south of the engines. The
spine's leaves hung behind a long-wire buffer named ``max_length4394``,
which the leaf search did not know, so the search now walks through every
buffer on the clock net. In a session that stops after the tree, the
registers of all three columns arrive at 475 to 540 ps at SS and the
engines at 497 to 569 ps. From ``cts.log`` and ``global_route.log``::

    Column branch clknet_column0_core_clk: 1056 clock pins, buffer at 4.5 0.5 um
    port register clock SS             1510      487.5      474.7      506.2
    port register clock FF             1510      312.1      301.2      325.4
    [INFO RSZ-0032] Inserted 2512 hold buffers.
    8_cts SS: setup WNS -412.1 ps, TNS -121.7 ns, hold WNS 29.7 ps
    8_cts FF: setup WNS -31.8 ps, TNS -0.1 ns, hold WNS 9.3 ps
    [INFO RSZ-0038] Inserted 991 buffers in 587 nets.
    [INFO RSZ-0032] Inserted 255 hold buffers.
    9_global_route SS: setup WNS -286.8 ps, TNS -119.1 ns, hold WNS 10.6 ps
    9_global_route FF: setup WNS 111.5 ps, TNS 0.0 ns, hold WNS 9.4 ps

The router again had no overflow (4 min 34 s), and the stage took 1,354 s.
A first try of this global route was stopped from outside after 76 s and
was run again unchanged. In one session per corner the final database
gives -286.78 ps at SS (739 failing endpoints, TNS -119.0 ns) with one hold
miss of -2.56 ps (``u_config_crossing.hold_enable[3]`` to
``cmd_enable[3]``, from the spine to the west strip), and +159.52 ps setup
with +6.58 ps hold at FF. It has 21,765 cells (9,027 buffers), 5.4% of
them SLVT.

.. list-table::
   :header-rows: 1

   * - stage
     - branches
     - SS setup WNS (ps)
     - SS TNS (ns)
     - SS hold (ps)
     - FF setup WNS (ps)
     - FF hold (ps)
     - cells
   * - clock tree
     - column middle
     - -373.2
     - -106.4
     - +29.7
     - +14.6
     - +9.3
     - 20,515
   * - global route
     - column middle
     - -314.6
     - -191.9
     - +25.4
     - +88.0
     - -8.5
     - 22,264
   * - clock tree
     - south edge
     - -412.1
     - -121.7
     - +29.7
     - -31.8
     - +9.3
     - 20,519
   * - global route
     - south edge
     - -286.8
     - -119.1
     - +10.6
     - +111.5
     - +9.4
     - 21,765

What fails
----------

At SS on the final database the failing endpoints are, worst first:

- The output registers of every command slice (129 bits each, -287 to
  -189 ps), loaded under the engine's ``cmd_ready``, which crosses an
  engine or the spine to the west strip. These paths start at an engine
  output and are timed for the first time here (see the run record of the
  top's scan chains by column). The engine's view gives about 470 to
  510 ps from its clock to ``cmd_ready``.
- The command slices' handshake flops (``in_ready``, ``skid_valid``,
  ``out_valid``), down to -121 ps, from the same input.
- The reconstruction slice of engine 3 (-79 ps) and its ``out_valid``.

Not done
--------

- The slice paths from the engines' outputs need either an engine whose
  outputs leave a register directly or a spine slice on those streams.
  Neither was tried here.
- The detailed route was not started, and no check of the project or
  ``signoff`` was run on these databases.
- All figures rest on the first-pass engine views of ``fc2960e`` and on
  the SRAMs' typical-only views, so they are estimates.
