Engine route of a2ddc8a: memory, global route and pin edges
===========================================================

This run took the placed engine of the clean CI run ``ci_a2ddc8a`` (WNS
-899 ps, 169,722 cells) through the clock tree, global route and the first
round of detailed routing, with the stage scripts of ``e417d9b`` and 12
threads (11 for the router). It was meant to show whether the engine can be
routed flat on this machine. It answered the memory question and found the
next blocker, the SRAM pin edges.

Clock tree
----------

From ``cts.log`` and ``8_cts_timing.txt``::

    Port register branch: 653 registers, 212 tree cells, 213 nets kept
    [INFO RSZ-0046] Found 6305 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 15178 hold buffers.
    8_cts SS: setup WNS -1773.5 ps, TNS -15081.7 ns, hold WNS 10.3 ps
    8_cts FF: setup WNS -501.4 ps, TNS -815.8 ns, hold WNS -7.7 ps

The stage's worst path is not functional. The flow leaves ``scan_en`` free,
so its 13,000-flop fanout, a chain of about 50 slew buffers after placement,
is timed against the 1,111 ps period. Both sign-off modes hold ``scan_en``
constant. With ``scan_en`` and ``test_mode`` held at 0 on the same database
the tree stage reads::

    8_cts functional SS: setup WNS -1091.7 ps, TNS -5955.1 ns, hold WNS 9.7 ps

The final stage now writes these functional figures beside the flow's own
(``11_final_functional.txt``). The worst functional path starts at
``u_array.refs_free`` and runs through six hold buffers (about 150 ps) that
the hold repair put on the register's output for a short path elsewhere.

Global route
------------

The stage as written (layer adjustment 0, 50 rounds) had not converged after
two hours. Its rounds grew from one minute to five, and the router then
started a second set of 50 after dropping the non-default rule of one
clock net, which it repeats net by net. A run with ``-allow_congestion``
and 12 rounds did the same. Taking the non-default rules off all 201 clock
nets first, as the kit's notes advise for such failures, and allowing
congestion gave a result in 14 minutes::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1174496        738719           62.90%             2 /  1 / 14
    M3             1579544        795959           50.39%             0 /  3 / 96
    M4             1219185        538448           44.16%             4 /  1 / 638
    M5             1287978        210338           16.33%             1 /  3 / 122
    M6              659808        203096           30.78%             2 /  0 / 12
    Total          5921011       2486560           42.00%             9 /  8 / 882

Of the 604 congested edges in the report, 540 lie between x = 230 and
260 um, y = 30 to 60 um, in the channel between residual banks 2 and 3, and
most of the rest along the luma store's and bank 0's edges. Most have a
capacity of 0, so the router has crossed blocked edges at the banks' pins.

Hold with global-route parasitics::

    9_global_route SS: setup WNS -2148.4 ps, TNS -19775.5 ns, hold WNS -250.1 ps
    9_global_route FF: setup WNS -858.0 ps, TNS -3129.3 ns, hold WNS -223.5 ps

The worst hold paths end at ``u_frontend.hold_data`` in that channel, and
the last clock wire to them takes 175 ps of the capture clock's 1,035 ps.
The clock nets detour round the crowded channel. The hold repair of the
global-route stage found 4,275 failing endpoints and had inserted nothing
after 30 minutes, so it was stopped and the route started without it.

Detailed route
--------------

Pin access took 7 minutes and track assignment one. The first round then
ran::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
        elapsed time = 00:02:59, memory = 19605.80 (MB).
        Completing 20% with 0 violations.
        elapsed time = 00:06:42, memory = 32436.20 (MB).
    [ERROR DRT-0255] Maze Route cannot find path of net u_frontend.g_bank\[3\].bank_we in worker of routeBox ( 247380 79800 ) ( 251370 83790 ).
    Error: route_copy.tcl, 8 DRT-0255

The router keeps every worker of a batch until the batch ends, and a round
has four batches (a checkerboard of 2 by 2). Memory therefore grows by about
13 GB for each tenth until a quarter of the round is done and falls back
after. The peak is about 40 GB, within the machine's 47 GB when nothing
else runs. The earlier record (run record of the first engine pass) read
the same growth as a route that would never fit, which was wrong.

The failure is what stops the engine now. ``DRT-0255`` is reported as each
worker fails and ends the run when the batch ends. The 38 failures of this
run lie in four columns of workers, each along the full height of one SRAM
pin edge:

.. list-table::
   :header-rows: 1

   * - worker column (x, um)
     - macro and pin edge
     - workers failing
   * - 199.5 to 203.5
     - residual bank 0 (MY), pins at 200.48
     - 11
   * - 239.4 to 243.4
     - residual bank 2 (MY), pins at 240.98
     - 11
   * - 247.4 to 251.4
     - residual bank 3 (R0), pins at 248.02
     - 12
   * - 87.8 to 91.8
     - neighbor banks 2 and 3 (MY), pins at 89.29
     - 4

Bank 1's pin edge, in the same kind of 7 um channel as bank 0's, has no
failure, and the luma store's edge none. The earlier route of ``fc2960e``
stopped by hand before its first batch ended, and its log holds the same
kind of failures at the same edges. The four neighbor banks also have
every pin off the routing grid (``DRT-0418``).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - placed (``ci_a2ddc8a``)
     - tree
     - global route
   * - setup WNS at SS, functional
     - -899 ps
     - -1,092 ps
     - not taken
   * - setup WNS at SS, flow (``scan_en`` free)
     -
     - -1,774 ps
     - -2,148 ps
   * - hold at SS, FF
     - +10.3 ps
     - +10.3, -7.7 ps
     - -250.1, -223.5 ps
   * - hold buffers
     -
     - 15,178
     - none added
   * - overflow
     -
     -
     - 882 (allowed)

Not reached: the end of the first round, every later round, extraction, the
GDS, the views from the routed engine and every sign-off check.

Next
----

The pin edges need more room, and global route must end without overflow.
A run with the residual channels at 10 um and a macro halo of 2.16 um in x
followed (run record of the engine route with 10 um residual channels). The global-route
stage also needs the non-default rules off the clock nets, or a limit on its
rounds, before it can end on this engine.
