Top tree against views of the engine's own tree
================================================

Until now the top was built against first-pass views of the placed engine,
whose arcs count from an ideal clock. These runs (``top_views_gr``) take
views written from the globally routed engine of ``engine_route_pins``
(``fd894d4``), whose clocks run through the engine's own tree, and run the
top from floorplan to global route with 4 threads. The top's flow scripts
are those of ``59f9fe8``. Timing is with the scan controls free, as the
stages report it, unless a line says functional.

What the views show
-------------------

The engine's outputs now leave at their real time. At SS the view gives
``cmd_ready`` 1,595 ps after the engine's clock pin. In the engine the
path runs from the pin's reset register ``rst_n``, which is clocked at
607 ps, through ten buffers of that register's fanout to every reset of
the engine, to the gate that closes the port::

      607.24 ^ rst_n$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      711.49 v rst_n$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      769.58 v load_slew5548/Y (BUFx6f_ASAP7_75t_R)
      ...
     1286.15 v wire5537/Y (BUFx6f_ASAP7_75t_R)
     1554.10 ^ _308536_/Y (NOR2x1_ASAP7_75t_R)
     1669.09 ^ cmd_ready (out)
     -553.92   slack (VIOLATED)

The ports now close on a copy of the pin's reset register that serves only
them (``38f8abd``). That engine has not been through the flow yet, so the
runs below still carry the old path.

Clock tree paths of the views
-----------------------------

The model gives the engine's clock pin the earliest and the latest
register of the whole engine as its clock tree paths (461 and 858 ps at
SS). The tree builder balanced the top's registers against the latest and
put them at 1,391 ps, with 80 delay buffers, while the engine's port
registers sit at 559 ps behind the pin (444 ps). The engine's output
registers then launched about 350 ps before the top's capture, and hold
repair stopped with ``RSZ-0060 Max buffer count reached`` after 5,802
buffers at -446.8 ps. The worst paths ran from ``above_wdata`` of engines
2 and 3 into the above-line store's write register (-318 ps). In the first
of the two tries an above-line bank also hung on a delay net of the
engine's branch, since the leaf search took the engine's clock pin for a
register.

Two changes followed (``59f9fe8``):

- The views' clock tree paths are set to the mean clock arrival at the
  engine's port registers in each corner (559.3, 421.3 and 343.0 ps at SS,
  TT and FF), since the top meets no other register of the engine.
- The leaf search for the SRAMs counts only leaves that drive registers or
  clock gates.

From ``cts.log`` of the run with both::

    Macro clock u_above_line_store.above_bank_2.u_ram/clk on clknet_leaf_55_clknet_column1_core_clk, 23.0 um from its driver
    port register clock SS             1510     1019.5     1000.7     1045.5
    port register clock FF             1510      647.7      623.2      665.3
    [INFO RSZ-0046] Found 1879 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -90.629 | -58981.668 | u_cmd_slice_2.skid_data[26]$_DFFE_PP_/D
    [INFO RSZ-0032] Inserted 5488 hold buffers.
    8_cts SS: setup WNS -966.9 ps, TNS -449.0 ns, hold WNS 10.0 ps
    8_cts FF: setup WNS -120.5 ps, TNS -12.2 ns, hold WNS 9.8 ps

The top's registers now sit at about 1,020 ps at SS, the engine's pin
latency plus its port registers' arrival. The worst setup path is the old
``cmd_ready`` into the command slices (1,675.6 ps in the view, -966.9 ps).

Global route
------------

Global route did not converge. The stage was still in its extra rounds
after 31 minutes and was then killed by the kernel for memory, beside the
engine's detailed route (see the record of the engine route's memory). A
diagnostic run with 10 rounds that allowed congestion ended with::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M3             1532764        357834           23.35%             0 / 11 / 4710
    M5             1269624        224369           17.67%             0 /  8 / 7441
    M7             2309486         53348            2.31%             0 /  7 / 6130
    Total          9188191       1351037           14.70%            18 / 26 / 19583

Of the 10,308 congested edges, most lie in the west strip, at its south
end (x and y below 60 um) and beside the channel between engines 0 and 2
(y 280 to 320 um). The strip holds the command slices of the west engines,
and most of the 5,488 hold buffers went to their inputs. The last top that
routed without overflow (``top_groute_south``) had 2,512 hold buffers after
the tree, with its registers at about 500 ps.

Cause and next step
-------------------

The input ports' minimum delay is 0 from the registers' mean arrival, and
with the registers at about 1,020 ps the 5% early derate on the clock's
path alone takes about 51 ps. Every input of the command slices therefore
needed about 90 ps of delay cells, and the strips have no room for them.
The top's latency is set by the engine's port registers (559 ps at SS,
behind 22 delay buffers that the engine's tree builder put in the port
branch to match its gated branches). The next engine pass should keep the
port branch short, and the top's tree should then follow it. Neither was
tried here, and neither the detailed route nor the project's checks ran on
these databases.

.. list-table::
   :header-rows: 1

   * - views
     - top registers (SS)
     - hold buffers
     - SS setup (ps)
     - global route
   * - first-pass, placed engine (``top_groute_south``)
     - about 500 ps
     - 2,512
     - -412.1 after the tree
     - no overflow
   * - globally routed engine, model's tree paths
     - 1,391 ps
     - stopped at 5,802 (RSZ-0060)
     - not reached
     - not reached
   * - globally routed engine, port registers' mean
     - 1,019.5 ps
     - 5,488
     - -966.9 after the tree
     - 19,583 overflow after 10 rounds
