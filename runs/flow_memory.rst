The flow on a machine of 48 GB
==============================

``make signoff`` from a clean checkout of ``1d5d739`` stopped on machines
of 48 GB without swap at the route stage's memory check (Makefile line 94
of that commit, the recipe line ``@$(route_memory_check)``): the engine's
detailed route needed 80 GB of memory and swap together. Everything after
it then failed for want of its files: the engine's views and sign-off, the
top's flow and sign-off, and the project checks (``ORD-0007``, no
``final.odb``). These runs find why the route needs that memory, bound it,
and take the engine's layout as far as this session allowed. They were made
on a machine of 15 cores and 47.2 GiB (``MemTotal`` 49,487,520 kB) with a
swap file of 48 GB added for safety; the memory figures are each process's
resident size and swap together, sampled every 15 s, and the router's own
``peak`` figure.

Why the detailed route needs the memory
---------------------------------------

The router (OpenROAD 26Q2, ``FlexDR``) splits each round into a
checkerboard of four passes and routes each pass in batches of up to 1,024
workers (``BATCHSIZE``). Every worker of a batch keeps its state until the
batch ends, and a worker's window is its route box with a halo of
``MTSAFEDIST``, 2,000 database units, which is 2 um in this kit's 1,000
units a micron. With the router's own worker of 7 gcells (3.99 um) one
pass of the engine is one batch of about 825 workers, and the route stage
peaked at 46.3 to 47.9 GB at 8 and at 12 threads alike (record of the
engine route's memory, and every route stage since). The thread count does
not enter; the batch does.

The memory of a batch rises linearly while its workers run and falls at its
end (samples of run ``engine_clip4_route``, GB)::

    16:57:08   5.4   16:58:08  19.0   16:59:09  35.2   16:59:39   8.1
    17:03:09  16.5   17:04:09  29.7   17:05:10  43.1   17:05:40   8.9
    17:10:10  18.1   17:11:11  31.9   17:12:11  46.1   17:12:41  12.2

Rounds of a set worker size
---------------------------

``flow/scripts/droute.tcl`` runs the router's own schedule (its strategy
table, rounds 0 to 24) one round at a time through the router's
single-step interface (``detailed_route -single_step_dr``, ``drt::step_dr``
and ``drt::step_end``), with a worker size that the design sets. It was
first run on the kit's ``gcd`` (4-gcell workers, rounds 0 to 2, 0 markers
left) to see the interface work.

.. list-table::
   :header-rows: 1

   * - run
     - worker
     - workers in a batch
     - batch peaks
     - end
   * - ``engine_clip4_route``
     - 4 gcells (2.28 um)
     - 1,024 (about 2,500 a pass)
     - 35.2, 34.0, 43.1, 39.9 and 46.1 GB
     - stopped at 60% of round 0 (71,440 markers then)
   * - ``engine_r38_build`` route stage
     - 12 gcells (6.84 um)
     - about 286 a pass, one batch
     - 28 to 34.3 GB (sampled from round 0's second pass on); the router's peak 33,707 MB
     - rounds 0 to 4 ended

Workers of 4 gcells fill the batch, and the halo is most of each window
(6.28 um square for a 2.28 um box), so the batches hardly shrank. Workers
of 12 gcells make fewer of them to a batch, and the halo a smaller share of
each window.

The route stage of ``engine_r38_build``
---------------------------------------

``make THREADS=12`` from an empty folder, RTL of record ``f883311``, the
flow of ``da32d92`` (the route stage's scripts and settings as committed
there; the later commits up to ``c5aa22b`` change the ECO's wire removal
into a procedure, comments and documents):

- Synthesis 169,683 cells. Placed -980.84 ps, hold +10.29 ps. Tree
  -1,173.6 ps at SS, hold +12.8 ps at SS and -4.9 ps at FF. These equal
  ``engine_rA2_build``'s, made at 3 threads.
- Global route without overflow, -1,324.9 ps at SS (TNS -6,734.7 ns), hold
  +32.2 ps at SS and +16.8 ps at FF. ``engine_rA2_build`` (3 threads) read
  -1,403.7 ps and +37.3 and +26.9 ps: the repair at global route does not
  repeat across thread counts, though placement and the tree did.
- Route stage, 2 h 16 min: pin access and track assignment about 6 min,
  then five rounds of 12-gcell workers.

.. list-table::
   :header-rows: 1

   * - round
     - rip-up
     - markers after it
     - time
     - markers, the router's own loop (``engine_rA_build``)
   * - 0
     - all
     - 78,892
     - 30 min 44 s
     - 91,812
   * - 1
     - all
     - 33,213
     - 32 min 31 s
     - 43,103
   * - 2
     - all
     - 31,066
     - 32 min 07 s
     -
   * - 3
     - near markers
     - 4,047
     - 18 min 12 s
     -
   * - 4
     - near markers
     - 1,484
     - 8 min 18 s
     -

After round 4: 1,484 markers, most on M2 and M3 (shorts 103 and 260, end of
line keep-out 207 and 148, spacing 23 and 267). Fillers 207,523; no
antenna rule in the kit's LEF, so the antenna check finds nothing.
Extracted, before the ECO: setup -1,559.4 ps at SS (TNS -7,744.0 ns) and
-557.7 ps at FF, hold +38.7 ps at SS and -5.2 ps at FF (``engine_rA_build``
on the older RTL: -2,117.6 ps, hold +21.9 and -15.9 ps).

The ECO of ``engine_r38_build``
-------------------------------

``make THREADS=12 views`` from the route stage (the flow of ``c5aa22b``,
the ECO with ``eco_reroute guides``), started at 19:31:

- Repair on the route stage's extraction: 907 slew and 3 capacitance
  misses, 944 buffers, 228 cells resized; hold 53 endpoints, then 6, with
  43 and 9 hold buffers. 1,228 cells added, moved or resized (1,791 in
  ``engine_rA_build``), 9,555 nets changed or beside a changed cell.
- Incremental global route of those nets, about 33 min, without overflow.
- Every signal wire removed (8,555 before the incremental route and 189,083
  after it), and the block routed again from the guides in rounds of
  12-gcell workers.

The rounds of the ECO's detailed route (pin access and track assignment
first, about 3 min):

.. list-table::
   :header-rows: 1

   * - round
     - rip-up
     - markers after it
     - time
     - peak
   * - 0
     - all
     - 118,324
     - 36 min 41 s
     - 39.7 GB sampled, the router's 39,254 MB
   * - 1
     - all
     - 68,042
     - 39 min 00 s
     - 40.3 GB sampled, the router's 39,550 MB
   * - 2
     - all
     - stopped for the landing
     -
     -

Round 0 left half as many markers again as the route stage's round 0
(78,892); the cause was not read. The ECO was stopped for the landing in
its round 2, so this build has no ``11_eco.odb``, final stage, GDS or
views. The picture ``engine_r38_route.png`` is of the route stage.

Machine check
-------------

``scripts/check_machine.sh`` was run on this machine (PASS with 99,819,164
kB of memory and swap, against 40,000,000 kB while it was written and the
Makefile's 46,000,000 kB since) and on bad inputs: a missing allocator library and a need of 200,000,000 kB
were both named, and it ended ``machine check: FAIL`` with status 1.

The top against the engine's global-route views
-----------------------------------------------

Run ``top_gr_views_build``: ``make BUILD=`` a scratch folder
``VIEW_STAGE=9_global_route THREADS=3`` with a copy of this build's engine
through global route, beside the engine's route, to find what fails after
the engine in ``make signoff``, with the top's ECO set to
``eco_reroute guides`` for the run.

- Tree -88.5 ps at SS, hold +30.0 and +28.8 ps; global route without
  overflow, -430.4 ps, hold +31.7 and +28.7 ps; route stage (one round)
  23,179 markers; extracted before the ECO -637.9 ps, hold +0.7 ps.
- First ECO: 664 slew misses, 670 buffers; the setup repair stopped with
  ``GRT-0703`` ("No segment was found in the routing that connects to the
  pin position") on its first move, under the incremental global route.
- Second ECO, with the setup repair skipping buffer removal and pin swaps
  under an incremental route: 278 cells resized for setup, 3 hold buffers,
  1,046 cells changed, 3,751 of 4,485 nets' wires removed; its incremental
  global route then ran single-threaded in FastRoute's maze rounds for
  over 3 h without ending, and was stopped for the landing.

The top therefore keeps the whole new global route in its ECO
(``a287e39``), as in ``top_pbfix_build``; with the engine's final views
that route overflowed once (``top_final_build``), which stays open.

The ECO run again at 14 threads
-------------------------------

Run ``engine_r38_eco14``: ``make THREADS=14 views`` from the route stage of
``engine_r38_build`` (the flow of ``2313676``; ``make -t`` took the stages
up to the route stage as made, since only comments of the settings had
changed), started at 22:48 on an otherwise idle machine. The repair gave
the same figures as at 12 threads (907 slew and 3 capacitance misses, 944
buffers, 228 resized, 43 and 9 hold buffers, 1,228 cells changed, the
wires of 8,555 of 9,555 nets removed before the incremental global route).
The detailed route from the guides began at 23:39:

.. list-table::
   :header-rows: 1

   * - round
     - rip-up
     - markers after it
     - time at 14 threads
     - time at 12 threads (``engine_r38_build``)
   * - 0
     - all
     - 118,324
     - 41 min 00 s
     - 36 min 41 s
   * - 1
     - all
     - 68,042
     - 42 min 40 s
     - 39 min 00 s
   * - 2
     - all
     - 65,012
     - 43 min 11 s
     -
   * - 3
     - near markers
     - 51,112 at 70% of its work, after 59 min 18 s
     -
     -

- The markers equal those at 12 threads, so the route repeats across
  thread counts; each round took 3 to 4 minutes longer at 14 threads than
  at 12 on this machine of 15 cores (round 0: 8 h 55 min of processor
  time).
- The router's peak was 40,358.84 MB; the process sampled at 41.0 GB.
- Round 2, which rips up every wire again, removed 3,030 markers in
  43 min; the route stage's round 2 removed 2,147 in 32 min. Round 3, which
  rips up only near markers, took the route stage from 31,066 to 4,047 in
  18 min, and here, from 65,012, had not ended after 77 min.
- The run was stopped at 03:03 in round 3, with the repair stage of the
  split ECO (below) beside it and 14.8 GB of the two processes in swap.
  It left no database.

The ECO in two stages
---------------------

At these rates the ECO's route alone takes longer than a session of work,
and as one stage a stop anywhere lost the repair and its global route too.
Since ``7cf8bc3`` the ECO is two stages:

- ``11_eco_repair.odb`` (``flow/scripts/eco.tcl``): the repair, the
  placement of the new cells, the global route (incremental for
  ``changed`` and ``guides``, whole for ``all``) and the removal of the
  wires to be routed again; the database keeps the guides.
- ``11_eco.odb`` (``flow/scripts/eco_route.tcl``): the detailed route in
  rounds, the antenna check, fillers, extraction and the stage report.
  The timing data is loaded only after the route, so the router has the
  process to itself (the one-stage ECO's process held about 12 GB after
  each round, against 3.4 GB in the route stage's).
- ``route_in_rounds`` takes a list of rounds to leave out, and the
  engine's ECO leaves out round 2 (the figures above). The route stage is
  unchanged.

Tried on the kit's ``gcd`` (ORFS's own build of it, through global route),
with a scratch settings file outside the repository and 4-gcell workers:

- ``route_in_rounds`` with rounds 1 and 2 left out: round 0 left 130
  markers and round 3 left 17.
- ``eco_route.tcl`` on that database as ``11_eco_repair.odb``, two corners:
  the same rounds, fillers, extraction and the report at SS and FF.
- A route started again on a database written after round 0 (130 markers):
  the new route's first round, incremental since nets have wires, found
  71 markers, rounds 1 and 2 changed nothing, and round 3 (rip-up near
  markers) left 0. A route stopped between rounds can therefore start
  again from its database; no stage does so yet.

The repair stage of the engine
------------------------------

Run ``engine_r38_eco_repair``: ``make THREADS=4
build/intra_engine/11_eco_repair.odb`` from the route stage of
``engine_r38_build`` (``make -t`` up to the route stage, whose scripts and
settings were unchanged but for the ECO's). It began at 03:04 and wrote its
database at 03:49 (45 min), peaking at 9.0 GB sampled. The repair equals
the one-stage ECO's (944 slew buffers, 228 resized, 43 and 9 hold buffers;
hold on the route stage's extraction from -19.2 ps before the hold repair
to +10.2 ps after it, at the 10 ps margin), and the incremental global
route and the removal of the wires of 8,555 and then 189,083 more nets
followed, with no antenna violation. A first run of this stage, started
at 02:36 beside ``engine_r38_eco14``, was stopped 27 min in by the same
command that stopped that run, since both processes ran ``eco.tcl``.

The ECO's route stage, first run
--------------------------------

Run ``engine_r38_eco_route``: ``make THREADS=12 build/intra_engine/11_eco.odb``
from the database of ``engine_r38_eco_repair``, started at 03:51. Pin
access and track assignment took about 7 min, and round 0 began at 03:59.
Its progress lines gave the same markers as the one-stage ECO's round 0
(29,394 at 30% and 58,506 at 60% of its work), so the route from the
written database is the same route. It reached 60% after 29 min 20 s
(the one-stage run at 14 threads reached 50% after 18 min 49 s and ended
the round in 41 min; the cause of the slower pace was not read). Memory:

- the router's own figure at its progress lines, up to 22.6 GB, where the
  one-stage ECO's process printed up to 30.0 GB at the same points;
- 26.2 GB sampled, where the one-stage process sampled 38 to 41 GB in
  its round 0.

It was stopped at 04:31 for the landing and left no database; the next
run of ``make`` starts from ``11_eco_repair.odb``.
