Top at the new outline
======================

The top follows the engine's outline (686.124 x 368.550 um, run record of
the engine at the 51% outline). These runs (``top_outline_*``) take it
from floorplan to global route against views of that engine, with 4
threads, by the stages' command lines. The views were written one session
a corner, first from the engine after its tree (``8_cts``) and then after
its global route (``9_global_route``). Timing is as the stages report it,
in functional mode at SS.

First runs, the top's RTL before ``8dade7a``
--------------------------------------------

Against the ``8_cts`` views the top placed at -241.0 ps, and after its tree
and global route (no overflow after 17 extra rounds) it stood at -393.9 and
-366.6 ps, with 2,242 hold buffers. The worst path ran from engine 3's
``cmd_ready`` to its command slice in the west strip::

      546.48 ^ u_engine_3/core_clk (intra_engine)
     1595.05 v u_engine_3/cmd_ready (intra_engine)
     2147.29 v wire3604/Y (BUFx4f_ASAP7_75t_L)
     2410.88 v hold5738/Y (HB4xp67_ASAP7_75t_R)
     2541.34 v hold5739/Y (HB4xp67_ASAP7_75t_R)
     2541.38 v u_cmd_slice_3.out_data[27]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
     -393.87   slack (VIOLATED)

The engine's ``cmd_ready`` leaves 1,049 ps after its clock pin, 552 ps of
buffered wire take it across the spine and the west engine, and it then
drives the enables of all 129 flops of the slice. Two delay cells that hold
repair had put on the slice's mux output, for the command inputs' hold,
added 216 ps.

- Hold repair first runs only where setup allows, then for the rest. With
  the ``9_global_route`` views the tree stage then needed 467 hold cells,
  all in the first pass, and the top stood at -218.7 ps.
- What was left were two kinds of path: engine 3's ``cmd_ready`` into its
  strip slice (-206.6 ps) and the engines' ``scan_out`` to the south edge in
  functional mode (-218.7 ps). The RTL now has a second command slice per
  engine in the spine beside the engine's pins, and gates the engines'
  ``scan_out`` bits with ``test_mode`` (``8dade7a``, R18).

The RTL of ``8dade7a``
----------------------

Placed against the ``9_global_route`` views, the top meets setup::

    worst slack max 16.18
    worst slack min 29.95

After the tree the worst path was ``rec3_ready`` into its slice's data
register, -218.8 ps, behind two ``HB4xp67`` that the first hold pass had
placed for a fast-corner miss of about 55 ps and that take 282 ps at SS.
Hold repair now takes only ``HB1xp67`` and ``HB2xp67``: 100 hold cells,
-94.6 ps after the tree (the same path, behind two ``HB2xp67`` of 143 ps at
SS), and hold +10.3 ps at SS and +7.3 ps at FF.

Global route ends without overflow (6 min, 17 extra rounds), and its repair
on the routed lengths inserts 382 buffers for 352 slew misses and 206 hold
cells::

    M2             1436293        369742           25.74%             0 /  0 /  0
    M6             1926677        113345            5.88%             0 /  0 /  0
    M7             2764392         81927            2.96%             0 /  0 /  0
    9_global_route SS: setup WNS -184.4 ps, TNS -27.8 ns, hold WNS 10.6 ps
    9_global_route FF: setup WNS 155.2 ps, TNS 0.0 ns, hold WNS 10.0 ps

The worst paths are now the register-to-register crossings between a spine
slice and its strip slice, over an engine and the spine (about 370 um with
no room for a repeater over the engine): ``u_rec_spine_slice_0`` to
``u_rec_slice_0`` at -184.4 ps and ``u_cmd_slice_1`` to
``u_cmd_spine_slice_1`` at -145.2 ps. The top's registers sit at 1,171 ps
at SS, behind the engines' port registers.

.. list-table::
   :header-rows: 1

   * - run
     - views
     - RTL
     - hold cells after the tree
     - setup after the tree (ps)
     - setup after global route (ps)
   * - ``top_outline_views8``
     - ``8_cts``
     - before ``8dade7a``
     - 2,242
     - -393.9
     - -366.6
   * - ``top_outline_views9``
     - ``9_global_route``
     - before ``8dade7a``
     - 467
     - -218.7
     - not run
   * - ``top_outline_slices_hb4``
     - ``9_global_route``
     - ``8dade7a``
     - 417
     - -218.8
     - not run
   * - ``top_outline_slices``
     - ``9_global_route``
     - ``8dade7a``
     - 100
     - -94.6
     - -184.4

Detailed route, final stage and GDS
-----------------------------------

One round of detailed routing (limit 0, 6 threads, about 18 min) leaves
16,392 markers, most of them shorts and end-of-line keep-outs on M2 and M3
in the spine and the strips. An earlier try with 3 threads and five rounds
was stopped in its second round, since each round would have taken about
40 minutes. The final stage ran on that route with the ECO skipped and
with the engine's final views, and the GDS streams with the engine merged
(229 cells, 0 errors)::

    11_final functional SS: setup WNS -312.8 ps, TNS -68.0 ns, hold WNS 26.5 ps
    11_final functional TT: setup WNS -89.8 ps, TNS -0.3 ns, hold WNS 14.1 ps
    11_final functional FF: setup WNS 63.7 ps, TNS 0.0 ns, hold WNS 5.9 ps

The worst path is the crossing from ``u_rec_spine_slice_0`` to
``u_rec_slice_0`` over the east engine.

.. image:: top_outline_routed.png
   :alt: The top after one round of detailed routing, with its four engines and six SRAMs

Post-route ECO, first run
-------------------------

The ECO stage (``flow/scripts/eco.tcl``) ran for the first time
(``top_outline_eco``), on a copy of the routed top, with the engine's final
views and the new hold margin of 30 ps. Its repair went as planned::

    [INFO RSZ-0034] Found 810 slew violations.
    [INFO RSZ-0038] Inserted 985 buffers in 810 nets.
    [INFO RSZ-0046] Found 3469 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 17 hold buffers.
    [INFO RSZ-0046] Found 73 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4 hold buffers.
    ECO: 4550 cells new, resized or moved; 4229 of 8607 touched nets lose their wires

Its detailed route did not. Track assignment ran over every net, and the
router's markers grew from 96,711 at 10% to 859,674 at half of the first
round, against 16,392 left by the route it started from. The wires that
the stage keeps are evidently not taken as routed, so the new routes land
on top of them. The run was stopped. The stage is therefore not usable as
it stands. The next try destroys every wire and keeps the global route's
guides, so that the router starts from the guides alone.
