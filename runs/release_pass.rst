Release pass: both levels from an empty folder
==============================================

Both levels were built by make from an empty ``build/release`` with the
committed scripts, in the order that ``make signoff`` takes, on a new
machine (15 cores, 47 GB, a 32 GB swap file). The engine came from
``ddbdb86`` (its RTL with the assertion guard of the run record of the
engine assertion guard, and the flow with the ECO stage that routes again),
the top from ``8446b22`` (port buffers at placement, ECO route of two
rounds). Timing is as the stages report it, at SS in functional mode
unless the line says otherwise.

One step left ``make signoff``'s order: the top was placed, given its
tree and routed against views of the engine's route stage
(``VIEW_STAGE=10_route``), written while the engine's ECO ran, so that the
top could reach its sign-off run within the session. The views of the
final engine replaced them before either level's sign-off run, which read
only those. The engine's LEF is an abstract that blocks each occupied layer
whole: written again afterwards from the route stage in a scratch folder,
it is byte for byte the final engine's. The SS models' clock tree path (the
port registers' mean arrival, which the top's tree balances against) is
652.4 ps from the route stage and 650.4 ps from the final engine; the rest
of the models differ by the ECO's repair and its second route. ``make
signoff`` itself, which builds the top against the final views, was not run
to its end.

Engine (``release_engine``, ``ddbdb86``, 12 threads)
----------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - stage
     - result
   * - synthesis
     - 10.7 min, 166,460 cells
   * - placement
     - -1,039.86 ps, TNS -4,855 ns, hold +10.27 ps, 173,615 cells, SLVT 5.2%: the same figures as ``engine_outline_place``, since the assertion guard leaves the netlist unchanged
   * - clock tree
     - -1,079.7 ps, hold +10.0 ps SS and -8.1 ps FF, 1,140 hold cells. The port register balance now moves a register only within 30 um of a centred one; neither outlier had one, so ``u_frontend.pin_data[19]`` and ``[31]`` stayed at 660.6 and 658.1 ps against a mean of 715.8 ps (57.7 ps from it, over the bar of 55.5 ps at this stage)
   * - global route
     - no overflow; -1,238.8 ps, hold -7.5 ps SS and -15.7 ps FF (no repair at this stage at the engine)
   * - detailed route
     - one round, 54 min, peak 47.7 GB, 127,505 markers
   * - ECO
     - on extracted parasitics (scan controls free): -1,877.8 ps, hold +1.8 ps SS and -15.2 ps FF before; slew and capacitance repair 1,144 buffers on 884 nets and 246 resized, hold 431 cells; a whole new global route (no overflow, 2 min 55 s), every signal wire removed, one round of detailed routing (54 min, peak 47.8 GB, 126,619 markers); after it hold -29.1 ps SS and -33.7 ps FF
   * - final
     - functional: SS -1,387.4 ps (TNS -6,738.5 ns), TT -755.6 ps, FF -402.7 ps; hold -29.1, -32.2 and -33.7 ps; 61% of the core by the stage's own figure; SLVT 4.6% of the cells
   * - port registers
     - routed and extracted, by the final stage's record: SS 689.8 to 748.3 ps about a mean of 730.9 ps (at most 41.1 ps from it); TT 506.9 to 551.4 about 534.6; FF 406.8 to 442.9 about 427.1. The project's clock check on the same database reads 647.3 to 795.5 ps about 730.9 ps at SS; the two readings were not reconciled
   * - GDS and views
     - 207 cells, 0 errors; LEF, Liberty for SS, TT and FF one session a corner, netlist, SPEF and SDC

.. figure:: engine_release_routed.png
   :alt: The engine after the release pass: cells and the SRAM banks

   The routed engine of ``release_engine``: cells (green) and SRAMs (blue).

The ECO's repair held on the wires it was computed on, but the second route
from new guides moved the wires, and hold ended 30 ps worse at SS than
before the repair. The router leaves as many markers as its first round did
(126,619 against 127,505), so a second route in one round gains nothing
there either. What the ECO needs is the repair's new cells routed into the
existing wiring, which the first version of the stage tried and which
failed at the top (run ``top_outline_eco``).

Top (``release_top``, ``8446b22``)
----------------------------------

Placement, tree and global route with 8 threads while the engine's ECO ran;
the detailed route and what follows with 12, once the engine's route had
given back its memory.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - stage
     - result
   * - synthesis
     - 17,278 cells
   * - placement
     - 592 input and 502 output port buffers (``BUFx2``, the clocks aside); repair 5,527 buffers on 1,450 nets; +6.66 ps, hold +41.3 ps
   * - clock tree
     - -152.8 ps, hold +34.8 ps SS and +29.6 ps FF; 6,655 hold cells for 5,776 endpoints at the 30 ps margin. The worst path is ``rec2_ready`` into its strip slice, behind three ``HB2xp67`` that hold took for the input (the slice's clock arrives about 1.2 ns after the port's reference)
   * - global route
     - no overflow; repair 368 buffers on 327 nets and 197 hold cells; -178.6 ps, hold +33.6 ps SS and +29.8 ps FF
   * - detailed route
     - one round, 19,358 markers
   * - ECO
     - slew repair 553 buffers on 559 nets; three setup passes in functional mode (261 cells resized, 756 endpoints left); 62 hold cells; new global route without overflow; two rounds (20,874 markers after the first, 6,974 after the second); hold +30.8 ps SS and +8.0 ps FF after it (scan controls free)
   * - final
     - functional: SS -559.0 ps (TNS -83.7 ns), TT -177.5 ps, FF +16.3 ps; hold +57.4, +39.6 and +16.2 ps
   * - GDS
     - 233 cells, 0 errors

The worst paths run from ``u_rec_spine_slice_0`` to ``u_rec_slice_0``
across engine 0 (-559.0 ps): the spine slice's output passes seven repair
buffers, three of them ``BUFx2`` that drive 41 to 49 fF of wire with 274
to 411 ps of slew, and arrives 1,460 ps after its clock.
The crossing had -312.8 ps in ``top_outline_slices``. No buffer can stand
over an engine, so the wire needs a strong driver at the engine's edge, or
another slice in the channel.

.. figure:: top_release_routed.png
   :alt: The top after the release pass: four engines, six SRAMs, cells in the spine and the channels

   The routed top of ``release_top``: cells (green) and macros (blue).

Project checks and sign-off runs
--------------------------------

``make own-checks`` ran on the two final databases through links outside
the build folder. Called on ``build/release`` directly, make began to
rebuild the top from its floorplan, since the engine's final views were
newer than the top's stages; it was stopped before it wrote anything but
the floorplan's log. (``make signoff`` builds the top after the views, so
it does not meet this.)

Project checks run that way, one target at a time with 1 thread:

- ``check-vt``: engine 4.75% SLVT of 190,946 cells, top 2.78% of 32,310:
  pass.
- ``check-floorplan``: engine utilization 54.05% of 44,080 um2 (limit 56%),
  8 chains of 2,024 and 2,025 flops; top channels 9.72 um (limit 12), 4
  chains; all items pass at both levels.
- ``check-x``: 0 unknown samples on the control outputs of both levels.
- ``check-clock-intra_engine-SS``: pass; 16,206 clock pins, insertion 556.9
  to 890.9 ps; port registers 647.3 to 795.5 ps about 730.9 ps.
- ``check-flat-timing-SS`` was stopped after 20 minutes, still reading the
  SPEF of both levels, when the machine had 19 GB in swap beside the two
  sign-off runs. The other clock checks and the scan shift had not ended at
  this landing.

Whole sign-off runs (``release_engine_signoff``, ``release_top_signoff``)
--------------------------------------------------------------------------

Both started from the configuration of ``a9608b1`` with ``--record`` and
their own output folders, the engine's with ``-j 4`` at the end of its
views, the top's with ``-j 9`` at the end of its GDS. Neither had ended when
this landing stopped them, so ``runs/signoff.csv`` still holds the figures of
``engine_signoff_outline``. What had ended:

Engine, after about 1 h 35 min::

    PASS  lock, design (14 of 14), structure (6 of 6), bench (15 of 15),
          coverage (8 of 8), placement (4 of 4), grid (7 of 7), equiv (6 of
          6), gatesim (24 of 24, 3,249 s), power (3 of 3)
    OPEN  size (1 of 2: synthesis cells, listed)
    N/A   frozen, rebuilt, antenna

Mutants, rtl, routing, ir, drc, lvs and the timing checks had not ended.

Top, after about 50 min::

    PASS  lock, placement, size, design, grid, equiv, parasitics, corners,
          crossings (7 of 7), rtl (6 of 6), power, exceptions, constrained,
          sdc (21 of 21), bench (10 of 10), coverage (8 of 8)
    FAIL  structure 7 of 8, macros 11 of 12, gatesim 12 of 13: each only
          "nothing fails under the pending row ...: remove the row"; the
          rows are removed
    OPEN  electrical 7 of 13 (slew at all corners; port_buffers passes),
          slack 39 of 42 (setup -559.0 ps SS, -177.5 ps TT, scan_out[34]
          output budget -11.4 ps), clocks 14 of 16 (5 clock pins over 60 ps
          of slew at TT, worst 166.7 ps)
    N/A   frozen, rebuilt, antenna

Routing, ir, drc, lvs, mutants, goals, levels and record had not ended. The
top's ``gatesim`` passing closes the miss of ``top_signoff_outline``, where
every run stopped at an engine assertion at the first edge.
