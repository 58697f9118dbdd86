Revision A, block rate and hold
===============================

Two faults of revision A were left after its mends: a block that follows a
luma block larger than 4x4 waited for that block's writes, so CTUs of 8x4
and 4x8 luma blocks missed the CTU budget, and the engine's layout missed
hold by about 300 ps, because the ECO's new route lengthened clock nets
that the hold repair had been timed on. The first is mended in the RTL in
part, the second in the flow. The rtl check's 170 registers, whose cause
was found in synthesis, are mended in the synthesis script.

Block rate after a larger block
-------------------------------

**Tests.** The case generator writes three new cases: ``engine/split_blocks``
and ``top/split_blocks`` (a row-1 CTU of 8x4 luma blocks and one of 4x8,
with 4x4 chroma, planar, DC and angular), and ``top/dependent`` (rows of
dependent planar and DC luma blocks of 8x8, 16x16 and 32x32 and a unit of
8x8 blocks in z-order). The workload runs of both benches play the split
CTUs, so their ``ctu_cycles`` figure, which the goal of 13,888 judges,
covers them. The checker measures every dependent pair after a planar or DC
luma block larger than 4x4 against 2 + P + N/LANES (with DC's own sum
cycles) and prints ``dependent_excess`` without failing the run, since
the mutant check needs every run to pass. ``make check-dependent-interval``
judges that figure from each level's function run in CI. On the RTL before
the mend (``37c6153``, runs ``s4_tests_engine`` and ``s4_tests_top``,
``--only design,bench,goals``) the goals fail at both levels and the new
check fails:

.. list-table::
   :header-rows: 1

   * - figure, 8 lanes
     - engine, before
     - engine, after
     - top, before
     - top, after
   * - CTU of 8x4 luma blocks (row 1)
     - 15,504
     - 11,115
     - 15,404
     - 11,015
   * - CTU of 4x8 luma blocks (row 1)
     - 16,379
     - 11,592
     - 16,322
     - 11,547
   * - ``bench_ctu_cycles`` (goal at most 13,888)
     - 16,379
     - 13,288 (the 4x4 CTU)
     - 16,322
     - 13,190 (the 4x4 CTU)
   * - ``dependent_excess`` (0 by the specification)
     - 14
     - 6
     - 18
     - 9
   * - ``issue_interval``
     - 8
     - 8
     - 8
     - 8

The "after" figures are of ``f883311`` (runs ``s4_mend_engine`` and
``s4_mend_top``). At the top the excess after the mend is 2 cycles after
8x8 blocks, 4 after 16x16 and 9 after 32x32 (18, 14 and 16 to 18 before).
A planar 8x8 block after the planar 8x8 block to its left follows it by 16
cycles (27 before, 14 by the rule).

**Mend.** Reference fetch no longer waits for every write of a larger block
(``2c56406``, ``01e4848``, ``67e6797``, ``bcfabc7``, ``234a3ea``):

- A line-0 block other than a CCLM block reads its corner entries while the
  block before is in the array, and its first main step when that block's
  last beat is offered (a larger block: on the beat before the last, and
  the second step on the last). A step read too early is read again once.
  Every word of the last two blocks is then in a bank, a line 0 slot, the
  bypass, or the entry stage or spill, and the reads forward it. A larger
  block's last beat now enters the bypass with its own corner-entry keys.
- A block on lines 1 or 2, and a CCLM block, read once the block before is
  clipped instead of once its writes have landed.
- Reconstruction reads column x0 - 1 of a taller luma block as soon as the
  block is at its head.

No comparator was added to the assembly stage. The capture stage gains a
three-way select ahead of the raw registers, whose selects come from
register compares that settle during the bank access.

**What remains.** A larger successor still assembles one main step per
cycle after the block before is clipped, and loads its last window a cycle
after its last step, so a successor with S = max(W, H)/4 main steps gives
its first beat S cycles later than a 4x4 block would. Removing that needs
the last beat's words put into the windows after assembly, with their
smoothing and substitution done again, which was not attempted. Blocks on
lines 1 or 2 and CCLM blocks still do their corner, entry and main reads
after the clip. Both excess figures stand in signoff/pending. At 4 lanes,
measured with a harness outside the benches, the split CTUs took 14,066 and
14,284 cycles (18,967 and 19,112 before) and 8x8 pairs 2 to 3 cycles over;
the 8-cycle checks of the ``refline`` and ``pdpc`` runs read 10 there, as
before the mend.

Coverage stays at 99.39% of lines and 99.43% of branches at the engine and
99.6% and 99.51% at the top. Mutants: 29 of 30 and 17 of 20 in control at
the engine, 27 of 30 and 18 of 20 at the top. Two control survivors are
new at the engine: 101 drops the reset of ``flush``, which the next cycle
restores, and 102 leaves ``previous_x_group`` stale after a CCLM chroma
block, whose successor in decoding order is always of another component.
Both are argued, not proved. At the top the new control survivor 100 lets
``left_read`` issue with no block at the head. It was not proved harmless,
and no test catches it.

Engine hold
-----------

**Cause.** The ECO of the last finished layout removed every signal wire,
the clock nets' too, and routed the block again from a new global route.
Its repair had been timed on the route stage's one round. The new route
took two clock nets below ``delaybuf_19_core_clk`` and
``delaybuf_18_core_clk`` round the crowded spot west of the first luma
store (305 to 410 um and 167 to 262 um), and 1,461 of the 1,484 hold misses
at SS lay below them (-312 ps at SS, -289 ps at FF, run
``engine_hold_clock_probe`` in the run record of the revision A mends).

**Fix** (``37c6153``). Every repair that changes the netlist before the
detailed route is made on the global route's parasitics, and the ECO keeps
the wires of every net it does not change:

- The global-route stage repairs slew and capacitance as well as hold
  (``global_route_repair 1``), with a hold margin of 30 ps there
  (``global_route_hold_margin``), since hold met at global route fell by
  22 ps at SS and 39 ps at FF once routed and extracted.
- The route stage routes to iteration 12 instead of one round, and writes
  its SPEF after its database, because extraction drops the router's
  patches from the database in memory.
- The ECO reads that SPEF, repairs what the extracted route still misses,
  and routes only the nets whose pins it changed and the nets on cells
  beside a changed cell (``eco_reroute changed``). The clock nets keep the
  wires that the repair was timed on.

An earlier ECO that kept the untouched wires (``engine_flowgrid_eco``) had
2,588,729 violations at 60% of its first round. It extracted the route in its
own session, which drops the router's patches from the database in memory
(run ``extract_patches_probe``), so its kept wires had most likely lost
them, and it followed a route stage of one round. The cause was inferred,
not traced.

**Run** ``engine_rA_build``: ``make engine THREADS=12`` from an empty folder
at ``37c6153`` (the RTL before the block-rate mend).

.. list-table::
   :header-rows: 1

   * - stage
     - ``engine_rA_build`` (``37c6153``)
     - ``engine_pbfix_build`` and ``engine_pbfix_final`` (``57188d8``)
   * - synthesis, cells
     - 168,895 (window arrays kept as eight 10-bit words)
     - 167,978
   * - placed setup at SS
     - -1,098.9 ps (TNS -4,683 ns), 51.04% utilization
     - -923.4 ps
   * - tree: setup at SS; hold at SS and FF
     - -1,351.2 ps; +13.1 and +5.4 ps (10,788 hold buffers)
     - -1,116.9 ps; +11.2 and +9.8 ps
   * - global route
     - no overflow (6 min 50 s); 443 slew misses, 535 buffers, 134 resized; 16,435 hold endpoints at the 30 ps margin, 2,409 + 878 hold buffers; -1,824.2 ps, hold +16.3 and -28.9 ps on the global route after the incremental route
     - no overflow; 5,476 + 68 hold buffers; -1,349.0 ps, hold +16.0 and +9.6 ps
   * - detailed route
     - 91,812; 43,103; 38,876; 6,838; 2,596; 1,376; 1,014; 684; 566; 420; 256; 234; **178** after iterations 0 to 12 (2 h 07 min at 12 threads, peak 47.8 GB)
     - one round, 107,354; the ECO's new route 106,478 to 315 after its iteration 12
   * - extracted route, before the ECO: setup at SS and FF; hold at SS and FF
     - -2,117.6 and -779.8 ps; **+21.9 and -15.9 ps**
     - after one round: hold -6.1 and -29.8 ps
   * - ECO repair
     - 1,093 slew and 3 capacitance misses: 1,059 buffers, 284 resized; 480 hold endpoints: 438 + 10 hold buffers; 1,791 cells changed, the wires of 11,926 of 13,433 nets removed
     - 1,354 slew buffers, 356 resized, 744 + 86 hold buffers, every wire removed
   * - ECO detailed route into the kept wires
     - 202,927 violations after iteration 0 and 86,152 after iteration 1 (the route stage: 91,812 and 43,103); stopped for the landing in iteration 2
     - 
   * - signoff ``--only slack`` on the route stage (``engine_rA_route_slack``)
     - setup -2.118 ns at SS, -1.259 ns at TT, -0.780 ns at FF; hold met at SS, -0.3 ps at TT, **-15.9 ps at FF** (42 endpoints, the scan shift from ``u_frontend.hold_data[43]`` to ``hold_data[40]``)
     - final layout: hold -312 ps at SS, -300 ps at TT, -289 ps at FF

The route stage keeps hold where the repair at global route left it:
signoff reads the same -15.9 ps at FF as the flow's own report, and nothing
at SS, where the last finished layout missed by 312 ps. The clock nets'
route is the one the repair was timed on, and the two nets that the old ECO
took round the crowded spot keep their route-stage wires. Setup reads
-2.118 ns at SS, worse than the -1.622 ns of the last finished layout. The
difference is there already at placement (-1,098.9 ps against -923.4 ps,
on a netlist that now keeps the window arrays as eight words) and at
global route (-1,824.2 ps against -1,349.0 ps, after 3,287 hold buffers at
the 30 ps margin). The mended RTL of ``engine_rA2_build`` places at
-980.8 ps and reads -1,403.7 ps at global route with the same flow.

The ECO's repair brought hold to +10.0 ps in its own timing (438 + 10 hold
buffers). Its detailed route into the kept wires converges more slowly than a
route from guides: 202,927 violations after its first round and 86,152
after its second, against 91,812 and 43,103 in the route stage. Its first round went over every window of
the block, as a whole route does. Why the kept wires leave twice the
violations of a route from guides was not read. It was stopped for the landing, so this layout has no ECO,
final stage, GDS or views, and the hold figure after an ECO is not known.
A route of the ECO's few changed nets that does not touch the rest (for
example the router's own ECO mode, or destroying every wire and routing
again from the kept guides, which at another block kept slack within 7 ps)
has not been tried on the engine.

The markers after the route stage's iteration 12 lie where the earlier
builds had theirs, over the upper bus band west of the first luma store
and in the lower band at the west edge:

.. image:: engine_rA_route.png
   :alt: the engine after the route stage's iteration 12, 178 markers in red

Layout of the mended RTL
------------------------

**Run** ``engine_rA2_build``: ``make BUILD=/var/cache/rA2 THREADS=3`` from an
empty folder with the RTL of ``f883311`` and the flow of ``37c6153``,
beside ``engine_rA_build``, to the global-route stage:

.. list-table::
   :header-rows: 1

   * - stage
     - ``engine_rA2_build``
   * - synthesis
     - 169,683 cells, SLVT 3.9%
   * - placed
     - -980.8 ps (TNS -4,790 ns), 51.33% utilization
   * - tree
     - -1,173.6 ps; hold +12.8 ps at SS and -4.9 ps at FF after legalization (11,057 hold buffers)
   * - global route
     - no overflow; -1,403.7 ps (TNS -6,885.2 ns); hold +37.3 ps at SS and +26.9 ps at FF

Its route stage (about 2 h 10 min at 12 threads with a peak of 48 GB) could
not run beside the other build's ECO, and was not started.

Not checked
-----------

- No layout of the mended RTL has been routed, so none has been signed off,
  and the top has not been made against it.
- The rtl check on a netlist with the window arrays kept as words.
- The dependent interval at 4 lanes inside the benches (the bench cannot
  set the engines' lanes).

