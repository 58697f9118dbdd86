Top scan chains by column
=========================

.. image:: top_place_stitch.png
   :width: 600

The top's three ``core_clk`` chains used to be walked in strips of 4.32 um
across the whole die. A chain then ran from the west strip over an engine
to the spine and on to the east strip, and at ``top_place_run8`` three of
the five failing endpoints were such hops, the worst being ``scan_out[33]``
at -57.4 ps from a command slice in the north of the west strip.

Change
------

The stitch now cuts the core into columns at the engines (west strip,
spine, east strip). The flops of each column are walked north up its west
half and back south down its east half, in strips as before, and the
columns follow from west to east. That walk is cut into three chains of
equal length, so a chain moves to the next column only at the south end,
in the rows south of the engines and beside the scan pins. The engine
keeps its walk by rows (``scan_order`` in each level's settings), whose
code path is unchanged. A synchronizer's second stage still follows its
first stage directly.

Equal lengths are kept because the floorplan check fails chains of one
clock that differ by more than 5%. The columns hold 1,048 (west strip),
844 (spine) and 892 (east strip) of the 2,784 ``core_clk`` flops, so two
hops cross from one column to the next, both at the south end. The
``fabric_clk`` chain stays in the spine.

From ``scan_stitch.log``::

    [INFO FLW-0023] chain 32 on core_clk stitched, 927 flops, longest hop 377.7 um
    [INFO FLW-0023] chain 33 on core_clk stitched, 929 flops, longest hop 374.5 um
    [INFO FLW-0023] chain 34 on core_clk stitched, 928 flops, longest hop 361.1 um
    [INFO FLW-0023] chain 35 on fabric_clk stitched, 110 flops, longest hop 255.1 um

Each longest hop is a path along the south rows, between a scan pin and a
strip or between the last flop of one column and the first of the next.

Results
-------

Both runs use the flow of ``e417d9b`` (which adds setup repair to the
placement stage) with 3 threads, and the engine views of the placed engine
of ``fc2960e``. Timing is at SS in functional mode with ideal clocks and
placement parasitics, as at run8.

.. list-table::
   :header-rows: 1

   * - run
     - stitch
     - WNS before repair (ps)
     - WNS (ps)
     - TNS (ns)
     - failing endpoints
     - hold SS (ps)
     - cells
   * - ``top_place_run8``
     - rows
     - -57.4 (no repair)
     - -57.4
     - -0.147
     - 5
     - +31.8
     - 18,097
   * - ``top_place_rows``
     - rows
     - -59.3 (5 endpoints)
     - +9.85
     - 0
     - 0
     - +31.77
     - 18,095
   * - ``top_place_stitch``
     - columns
     - -21.05 (2 endpoints)
     - +12.77
     - 0
     - 0
     - +31.77
     - 17,630

With rows, the repair left a scan hop from the east strip to the west
strip as the worst path (``u_rec_slice_1.skid_data[104]`` to
``u_cmd_slice_1.out_data[108]/SI``, 1,048 ps through eleven repeaters).
With columns, the two endpoints before repair are ``rec_ready`` of engines
2 and 3, and the worst paths after repair are::

    12.77  u_rec_slice_2.in_ready -> u_engine_2/rec_ready   (view setup 553.7 ps)
    15.78  u_rec_slice_3.in_ready -> u_engine_3/rec_ready
    37.27  u_core_reset_sync.u_second -> u_config_crossing.command_error[2]

The design repair inserts 4,391 buffers on 1,310 nets, against 4,856 on
1,378 nets with rows. SLVT is 4.4% of the cells. The placement is otherwise the same as run8's, with global placement
unchanged.

Engine outputs are not timed at placement
-----------------------------------------

These placed figures leave out every path that starts at an engine output.
The first-pass views carry the placed engine's unbuffered clock net as
their clock tree path (``max_clock_tree_path`` of 30.05 ns rise and
22.59 ns fall at SS, 10.4 ns at FF), while their arcs count from an ideal
clock. With ideal clocks the timer takes that path off the engine's
clock-to-output, so ``u_engine_3/cmd_ready`` arrives at -29,541.6 ps and
its paths show about +29.7 ns of slack. Setting a clock latency on the
engines' clock pins does not change this. Once the tree is built the
clocks are propagated and these paths are timed (run record of the top's
clock tree and global route). Run8 used the same views, so its figure
leaves out the same paths.

Checks
------

- The engine's stitch is unchanged. The stitch stage of this revision was
  run on the engine's global placement of the CI run ``ci_a2ddc8a``, and
  the driver of every scan input and scan output (15,695 flops, eight
  ``scan_out``) is the same as in that run's own stitched database.
- ``check-scan-intra_top`` (scan shift through all 36 chains, with the
  engine's netlist from its placed database of ``fc2960e``) passes on the
  placed top::

    chain 32: 927 flops, inverting, 2884 bits checked
    chain 33: 929 flops, inverting, 2882 bits checked
    chain 34: 928 flops, not inverting, 2883 bits checked
    chain 35: 110 flops, not inverting, 3701 bits checked
    PASS  chains                       36 chains of 110 to 1829 flops, 61394 of 61394 scan flops
    SCAN CHECK PASS: intra_top

  It took 8 min 46 s, nearly all of it in building the model.
- The floorplan check passes its scan item on the placed top (``4 chains
  of 927 929 928 110 flops, 0 scan flops outside them``) and every other
  item except ``routing_layers``, which fails on the supply mesh and pins
  on M8 and M9 (``2 nets or pins above it``). It fails the same way on the
  placement with the old stitch, so the stitch does not cause it.
- The crossings, mutant and bench checks were not run again, since
  neither the RTL nor the netlist's function changed.
