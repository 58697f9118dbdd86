Engine at the 51% outline: placement, tree and global route
===========================================================

These runs (``engine_outline_*``) take the head's engine netlist (the
synthesis of ``engine_place_a7ceb2f``, whose RTL is the head's) through
floorplan, placement, clock tree and global route at a new outline, with
8 threads. The stages were run one by one by their command lines, as the
Makefile gives them, from the flow of ``6d600c5``.

Outline
-------

At the trial outline of 265.3 x 156.1 um the placed engine used 65.41% of
the free core (``engine_place_a7ceb2f``), over the specification's cap of
56% and its 51% at freeze, and its detailed route left 175,311 markers on
M2 to M4 (run record of the engine route's memory). The outline is now
sized from the placed cell area: 22,010 um2 of cells at 50% need 44,000 um2
beside the 7,295 um2 of macros, so the engine is 297.000 x 174.690 um
(5,500 sites by 647 rows, the plan's 1.7:1). The comb, bands and pin groups
scale with it, and the top follows (686.124 x 368.550 um). From the
floorplan check of the placed engine::

    PASS  utilization                  50.28% of 44080 um2 free, limit 56%
    PASS  outline                      297.000 x 174.690 um

Setup at placement is -1,039.9 ps (TNS -4,855 ns), about 65 ps worse than at
the smaller outline, since the same paths now run further. SLVT is 5.2% of
173,615 cells.

Hold delay cells
----------------

The kit's delay cells (``HB1xp67`` to ``HB4xp67``) fall under the
platform's bar on ``*xp*`` sizes. The hold repair now takes them, and only
it. With the repair allowed to cost setup (as before), the tree stage put
6,932 hold cells into the engine, against 14,199 buffers in the last pass
(``engine_route_pins``, at the smaller outline).

Most of those went to endpoints one by one. The hold repair now runs first
without ``-allow_setup_violations``, so that it must find a point on the
path with setup slack to spare, and only then with it for what is left::

    [INFO RSZ-0046] Found 7146 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 97 hold buffers.
    [INFO RSZ-0046] Found 13 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 14 hold buffers.
    8_cts SS: setup WNS -1081.7 ps, TNS -5684.8 ns, hold WNS 9.9 ps
    8_cts FF: setup WNS -202.2 ps, TNS -53.3 ns, hold WNS 3.3 ps

111 cells now do what 6,932 did, since the first pass finds the shared
points upstream (the scan and test controls, and the inputs ahead of a mux)
rather than every flop's input. At the top the same rule keeps hold cells
off the mux outputs of the command slices, which the engines' ``cmd_ready``
also passes (run record of the top at the new outline).

The first tree run stopped in hold repair::

    [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
    [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'above_rvalid'.

``above_rvalid`` drives the enable of the clock gate of the above-line
read registers, which is part of the port register branch and was marked
dont_touch with the rest of it. The branch's clock gates are now kept in
place without dont_touch, and the branch's nets stay dont_touch.

Port registers
--------------

signoff holds the clock arrival of every register on a port path to 5% of
the period (55.5 ps) from their mean. The whole run of the first routed
engine failed it with 133 of 545 port registers over (run record of the
engine's first sign-off). At this outline the tree gave 615 to 730 ps about
a mean of 714.5 ps at SS, and the early ones were the ends of the scan
chains, which ``scan_in`` and ``scan_out`` put on port paths, and two pin
registers of the command data.

- The scan stitch now starts and ends each chain on a pin register (a flop
  whose D is an input port), chosen by height for each chain. The longest
  hop is 365 um, about what it was (376 um).
- After the tree, a port register more than 25 ps from the mean moves to
  the clock net of the nearest port register within 10 ps of it. Two moved
  (62 and 91 um away).

.. list-table::
   :header-rows: 1

   * - tree
     - port registers
     - SS mean, min, max (ps)
     - FF mean, min, max (ps)
   * - chain ends anywhere
     - 544
     - 714.5, 615.0, 730.1
     - 420.6, 360.3, 438.8
   * - chain ends on pin registers
     - 532
     - 715.8, 658.1, 730.1
     - 421.3, 386.6, 434.2
   * - and the two early ones moved
     - 532
     - 715.1, 688.6, 740.4
     - 420.9, 405.4, 448.4

Global route
------------

With no capacity kept back (the committed setting), global route ends
without overflow in 1 min 56 s. M2 carries 56% of its capacity, M3 40%, M4
34%, M5 8% and M6 23%::

    M2             1572166        880011           55.97%             0 /  0 /  0
    M5             1648885        125616            7.62%             0 /  0 /  0
    Total          7716097       2566242           33.26%             0 /  0 /  0
    9_global_route SS: setup WNS -1220.3 ps, TNS -6449.9 ns, hold WNS 6.7 ps
    9_global_route FF: setup WNS -311.8 ps, TNS -145.5 ns, hold WNS -10.0 ps

A second global route of the tree before the port register balance kept
0.2, 0.15 and 0.1 of M2, M3 and M4 back, to move wires from the crowded
lower layers up to M5. It was still in its ninth extra round after seven
minutes and was stopped, so the route keeps no capacity back.

A repair of slew and hold on the global route's parasitics was tried at the
top in the same session and took over 20 minutes for its slew pass alone,
so the engine leaves it to the ECO after detailed routing, as before.

Detailed route
--------------

The first detailed route of this engine (``engine_outline_droute_oom``)
ran with jemalloc, 8 threads and nothing else on the machine, and was
killed by the kernel in the last quarter of its first round. Each quarter
of the larger die keeps more workers than at the trial outline::

    Completing 20% with 0 violations.
    elapsed time = 00:07:41, memory = 30822.05 (MB).
    Completing 50% with 31572 violations.
    elapsed time = 00:18:35, memory = 39530.56 (MB).
    Completing 70% with 63473 violations.
    elapsed time = 00:28:43, memory = 40461.96 (MB).
    Completing 90% with 87365 violations.
    elapsed time = 00:39:17, memory = 37428.38 (MB).
    Out of memory: Killed process 15357 (openroad.bin) ... anon-rss:48980468kB

The markers at each step were about half those at the trial outline
(87,365 at 90% against 182,478). A swap file of 32 GB was added to the
machine, and the Makefile now checks for 80 GB of memory and swap together
before a detailed route or an ECO starts.

With the swap file the route ran again with one round (limit 0) and 12
threads (``engine_outline_droute``), 32.6 minutes, peak 43.9 GB and 7.6 GB
of swap::

    Completing 90% with 87365 violations.
    elapsed time = 00:27:57, memory = 36123.65 (MB).
    Completing 100% with 110326 violations.
    [INFO DRT-0199]   Number of violations = 125031.
    Short                0      1  19355    820   4941     85   3177     38    179      6    170
    eolKeepOut           0      0  37782      0   8985      0   6712      0    240      0     27

The markers are half those of the first round at the trial outline
(249,586) and still mostly on M2. The final stage ran from this route with
the ECO skipped (``engine_outline_final``)::

    11_final functional SS: setup WNS -1452.9 ps, TNS -7012.5 ns, hold WNS -14.7 ps
    11_final functional TT: setup WNS -830.6 ps, TNS -1450.4 ns, hold WNS -27.1 ps
    11_final functional FF: setup WNS -485.1 ps, TNS -258.5 ns, hold WNS -34.1 ps

Hold after routing is -14.7 and -34.1 ps, against -126.5 and -129.8 ps in
the first pass at the trial outline. The GDS streams with 202 cells and 0 errors,
and the views were written one session a corner, with the port registers
at 630.0 to 704.2 ps about 672.8 ps at SS and 388.3 to 436.8 ps about
412.2 ps at FF. The whole sign-off run of this layout is in the run
record of the whole sign-off runs at the new outline.

.. image:: engine_outline_routed.png
   :alt: The engine after one round of detailed routing, cells green and macros blue
