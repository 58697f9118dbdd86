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
     - routed and extracted: SS 689.8 to 748.3 ps about a mean of 730.9 ps (at most 41.1 ps from it); TT 506.9 to 551.4 about 534.6; FF 406.8 to 442.9 about 427.1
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
