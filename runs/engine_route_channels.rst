Engine route with 10 um residual channels
=========================================

The route of ``a2ddc8a`` stopped at the SRAM pin edges and needed overflow
in the channel between residual banks 2 and 3 (run record of the engine
route of ``a2ddc8a``). This run widens both residual channels from 7 to
10 um and the macros' halo in x from 1.08 to 2.16 um, inside the same
outline, and repeats the stages. It starts from the synthesized netlist of
``30e914d`` (the RTL of the head) and uses the floorplan settings that
``f2e4a0e`` commits, with 6 threads up to the tree, 4 for global route and
8 for the router. Global route ran with the clock nets' non-default rules
taken off and without the repair on routed lengths, as ``f2e4a0e`` sets for
the engine.

.. image:: engine_route_channels.png
   :width: 600

Placement and tree
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 7 um channels (``ci_95527ff``)
     - 10 um channels (this run)
   * - setup WNS at SS, placed
     - -842.3 ps
     - -910.3 ps
   * - setup TNS at SS, placed
     - -3,842 ns
     - -4,235 ns
   * - hold at SS, placed
     - +10.25 ps
     - +10.26 ps
   * - cells placed
     - 171,127
     - 171,038
   * - utilization
     - 65.00%
     - 64.93%
   * - SLVT share
     - 5.04%
     - 4.9%

The lane band gives up 6 um of width to the channels, and the worst path
(``u_fetch.g_assembly_copy.low_fields`` to ``u_fetch.window_above``) is
68 ps longer. That is within the 150 to 300 ps that placements of different
netlists vary by, but it is a loss, not a gain.

From ``cts.log`` and ``8_cts_timing.txt`` (functional, ``scan_en`` and
``test_mode`` held at 0)::

    [INFO RSZ-0032] Inserted 14838 hold buffers.
    8_cts SS: setup WNS -1092.8 ps, TNS -4977.9 ns, hold WNS 13.0 ps
    8_cts FF: setup WNS -86.4 ps, TNS -8.9 ns, hold WNS -1.0 ps

Global route
------------

::

    non-default rules taken off 198 nets
    Total          5910873       2385077           40.35%             0 /  0 /  0
    [INFO GRT-0303] Global routing runtime = 00:06:47
    9_global_route SS: setup WNS -2270.4 ps, TNS -18297.2 ns, hold WNS -67.2 ps
    9_global_route FF: setup WNS -922.5 ps, TNS -2648.5 ns, hold WNS -72.8 ps

Global route now ends without overflow in 7 minutes, against 882 edges of
allowed overflow in 14 minutes, and the worst hold is -73 ps at FF against
-250 ps at SS. The setup figures of this stage are the flow's own, with
``scan_en`` free.

Detailed route
--------------

The router stopped in the same way, at the end of the first batch of its
first round::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
        elapsed time = 00:04:10, memory = 18057.87 (MB).
        Completing 20% with 0 violations.
        elapsed time = 00:08:48, memory = 31003.53 (MB).
    [ERROR DRT-0255] Maze Route cannot find path of net u_frontend.g_bank\[3\].bank_addr\[5\] in worker of routeBox ( 247380 79800 ) ( 251370 83790 ).
    Error: route_copy.tcl, 8 DRT-0255

The 22 failures lie in two columns of workers, along residual bank 3's pin
edge (as before) and along the luma store's (new). Bank 0's pin edge, which
failed at 7 um, did not. The first batch takes every other worker in
each direction, so in this run it did not reach the pin edges of banks 1
and 2 or of the neighbor banks.

The workers are 3.99 um squares from the die's origin. The table gives,
for each pin edge that the first batch reached in the two runs, how far
the channel side of the edge reaches into its worker:

.. list-table::
   :header-rows: 1

   * - run
     - macro (orientation)
     - pin edge (um)
     - channel inside the worker (um)
     - result
   * - 7 um
     - residual bank 1 (R0)
     - 207.52
     - 0.04
     - routed
   * - 7 um
     - residual bank 3 (R0)
     - 248.02
     - 0.64
     - failed
   * - 7 um
     - residual bank 0 (MY)
     - 200.48
     - 3.01
     - failed
   * - 7 um
     - residual bank 2 (MY)
     - 240.98
     - 2.41
     - failed
   * - 7 um
     - neighbor banks 2 and 3 (MY)
     - 89.29
     - 2.48
     - failed
   * - 10 um
     - residual bank 0 (MY)
     - 194.54
     - 0.97
     - routed
   * - 10 um
     - residual bank 3 (R0)
     - 248.02
     - 0.64
     - failed
   * - 10 um
     - luma store (R0)
     - 161.08
     - 1.48
     - failed

Two of eight edges routed, both with little channel inside their worker,
but 0.64 um failed, so the table suggests the cause and does not prove it.
The next step is to dump one failing worker (``detailed_route_debug
-dump_dr``) and read why its net has no path, before another floorplan is
tried.

Not reached: the end of the first round, extraction, the GDS, the views and
every sign-off check.
