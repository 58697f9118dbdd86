Engine detailed route: memory and the first pass
=================================================

The engine of ``engine_route_pins`` (``fd894d4``, macro pins on the M4
tracks) was taken from its global route into the detailed router again,
with 8 threads and the committed route stage, on a machine of 48 GB with
no swap. These runs (``engine_droute_*``) settle how much memory the route
needs and what the first round leaves.

Memory
------

The router splits each round into four quarters, a checkerboard of 2 by 2
over the die, and keeps every worker of a quarter until the quarter ends.
With glibc's allocator the memory freed at the end of a quarter stays with
the process, and each quarter starts from the last one's peak::

    Completing 20% with 0 violations.
    elapsed time = 00:09:36, memory = 28697.32 (MB).
    Completing 50% with 65962 violations.
    elapsed time = 00:24:44, memory = 37179.10 (MB).
    Completing 60% with 129855 violations.
    elapsed time = 00:31:51, memory = 37389.95 (MB).

The first such run (``engine_droute_glibc1``) was killed by the kernel at
60% of the round with 39 GB, while a synthesis of the mutants ran beside
it. The second (``engine_droute_glibc2``) reached 47.1 GB at 70% with 1 GB
left on the machine and was stopped. The earlier reading that the route
peaks at about 40 GB (run record of the engine route of ``a2ddc8a``) held
only for the first quarter.

With jemalloc preloaded (``engine_droute_jemalloc``), the memory of a
quarter goes back at its end::

    Completing 20% with 0 violations.
    elapsed time = 00:09:27, memory = 27509.86 (MB).
    Completing 30% with 65962 violations.
    elapsed time = 00:13:05, memory = 11999.80 (MB).
    Completing 50% with 65962 violations.
    elapsed time = 00:24:30, memory = 35478.63 (MB).
    Completing 60% with 129855 violations.
    elapsed time = 00:31:35, memory = 22595.55 (MB).
    Completing 80% with 182478 violations.
    elapsed time = 00:44:51, memory = 15645.61 (MB).

The peaks of the four quarters, read once a minute from the process, were
29, 35 and 42 GB for the first three. The route and ECO stages therefore
run with jemalloc (Debian's libjemalloc2), and nothing else large may run
beside the engine's route.

.. list-table::
   :header-rows: 1

   * - run
     - allocator
     - first round reached
     - memory
     - end
   * - ``engine_droute_glibc1``
     - glibc
     - 60%
     - 39 GB
     - killed by the kernel, with other jobs running
   * - ``engine_droute_glibc2``
     - glibc
     - 70%
     - 47.1 GB
     - stopped, 1 GB left
   * - ``engine_droute_jemalloc``
     - jemalloc
     - 80%
     - 42 GB at the third quarter's end, 9 to 16 GB after each quarter
     - stopped, see below

The full first round of the run with one round asked for
(``engine_droute_first``) peaked at 46.3 GB in its fourth quarter, on the
machine's 48 GB with nothing else running::

    Completing 90% with 182478 violations.
    elapsed time = 00:50:16, memory = 35312.70 (MB).
    Completing 100% with 232815 violations.
    elapsed time = 00:56:57, memory = 5775.05 (MB).
    [INFO DRT-0199]   Number of violations = 249586.
    [INFO DRT-0267] cpu time = 07:24:16, elapsed time = 00:57:09, memory = 6172.21 (MB), peak = 46302.01 (MB)

Rounds
------

The first round leaves about 180,000 markers at 80%, about one for each
cell, and takes about an hour. The later rounds search again every worker
that holds a marker. Their time was not measured here, but with markers in
nearly every worker we expect each of the first few to take about as long
as the first, so twenty rounds do not fit in a working session. The
jemalloc run was therefore stopped at 80% and started again with one round
(``DETAILED_ROUTE_ITERATIONS=1``) as a first pass, meant to give a routed
database with its markers for the final stage and the sign-off run. The
router counts that limit as its last round and not as a number of rounds,
so the run went on into a second round. It ended after both, in 2 h 6 min,
with a peak of 47.7 GB in the second round, and the stage placed its
fillers and passed its placement and antenna checks::

    [INFO DRT-0199]   Number of violations = 175311.
    [INFO DRT-0267] cpu time = 16:21:22, elapsed time = 02:06:23, memory = 5405.16 (MB), peak = 47746.98 (MB)
    [INFO ANT-0002] Found 0 net violations.
    [INFO DPL-0001] Placed 140116 filler instances.

The kit's LEF has no antenna rules, so the antenna figure says nothing.
The second round took the markers from 249,586 to 175,311 (30% fewer).

The markers lie on M2 to M4, where the cells' pins and the SRAMs' pins
are, and few lie on M5 and M6. After the first round::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      0      0      0   4358      0   2200      0    158      0
    EOL                  0      0  13676      0   6918      0   3611      0    293      0     35
    Metal Spacing      416      0   8298      0  11663      0   4014      0    287      0    103
    Short                0      3  46492   2502  13516    280  11708    142    545     23    466
    eolKeepOut           0      0  57156      0  22525      0  19834      0   1428      0    156

After the second round the shorts on M2 fell from 46,492 to 29,007 and
the end-of-line keep-outs on M2 from 57,156 to 33,459, while those on M4
rose (shorts 11,708 to 12,681, keep-outs 19,834 to 21,339).

The engine routes on M2 to M6 at 65% utilization, with M6 half taken by
the top's bus bands, so the lower layers carry most of its 1,441 mm of
wire (M2 318 mm, M3 449 mm, M4 406 mm, M5 134 mm, M6 135 mm). Global route
had no overflow on these layers, but the first round's markers show that
the detailed router needs more room there.

Final stage, GDS and views
--------------------------

.. image:: engine_droute_first.png

The routed engine with its fillers, which cover every row, and its ten
SRAMs. The routed database of ``engine_droute_first`` went through the final
stage of the head's flow with the ECO stage left out (``11_eco.odb`` is a
link to ``10_route.odb``), then the GDS stream-out and the views, one
session a corner. From ``final.log``, with all three corners loaded::

    11_final functional SS: setup WNS -1458.9 ps, TNS -6773.8 ns, hold WNS -126.5 ps
    11_final functional TT: setup WNS -837.7 ps, TNS -1456.6 ns, hold WNS -125.2 ps
    11_final functional FF: setup WNS -518.7 ps, TNS -266.8 ns, hold WNS -129.8 ps

The worst setup path is the fetch's assembly copy into ``window_left``, as
at placement, now 311 ps worse than after global route, since the
router's detours and shorts stand in the extracted wires. The hold misses
are the shift paths that the ECO stage is meant to repair. The stream-out
gave ``final.gds: 197 cells, 0 errors``. In the views' sessions the port
registers' mean arrival is 587.2, 444.5 and 363.6 ps at SS, TT and FF
(603.4 ps at SS after the tree), and the view gives ``cmd_ready`` 1,439 ps
after the clock pin at SS.

A first part of the engine's sign-off ran on these files from a checkout
of ``fd894d4``, whose RTL the netlist holds (``signoff run --only
placement,macros,grid,routing,antenna,size,structure,crossings`` and
``--only timing``, 4 cores each). Results at the time of writing::

    N/A   antenna      the kit has no antenna rules
    FAIL  size         1 of 2 items passed, 84 s
            fail cells: 1.6207e+05 cells (at most 72000), buffers and ties aside; 48000 planned
    PASS  placement    4 of 4 items passed, 101 s
    PASS  structure    6 of 6 items passed, 105 s
    PASS  grid         7 of 7 items passed, 140 s
    PASS  crossings    2 of 2 items passed, 256 s
    PASS  macros       15 of 15 items passed, 609 s

The routing and timing groups had not ended when these records were
written, and the function, equivalence, power, IR, DRC and LVS checks were
not run. A whole ``signoff run`` of the engine is still to be made. This
database has 175,311 router markers, so the routing and DRC checks cannot
pass on it.

Not done
--------

- The ECO stage has not run, so the shift-mode hold misses are left.
- No more rounds of the detailed route. The markers need room on M2 to
  M4 first (utilization or the layer plan), not more rounds.
- The top was not placed against these views.
