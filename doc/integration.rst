Integration notes
=================

``intra_top`` is delivered as a hard block in ASAP7, planned at about
407 x 204 um and placed at 686.124 x 368.550 um, since the engine is sized
from its measured area (specification, section Engine outline). It
contains four row engines and the shared logic of the intra prediction and
reconstruction block. Its ports, command and reconstruction formats, registers
and resets are specified in the interface specification. These notes give what
chip integration needs beyond that.

Instantiation
-------------

The block has no parameters. Every port is a scalar or a packed vector.

.. code-block:: systemverilog

    intra_top u_intra (
      .core_clk      (core_clk),
      .core_rst_n    (core_rst_n),
      .fabric_clk    (fabric_hclk),
      .fabric_rst_n  (fabric_hresetn),
      .cmd0_valid    (itx0_valid),
      .cmd0_ready    (itx0_ready),
      .cmd0_head     (itx0_head),
      .cmd0_data     (itx0_data),
      .rec0_valid    (rec0_valid),
      .rec0_ready    (lf0_ready),
      .rec0_data     (rec0_data),
      .rec0_info     (rec0_info),
      // engines 1 to 3 alike
      .ahb_hsel      (hsel_intra),
      .ahb_haddr     (haddr[11:0]),
      .ahb_htrans    (htrans),
      .ahb_hwrite    (hwrite),
      .ahb_hsize     (hsize),
      .ahb_hburst    (hburst),
      .ahb_hprot     (hprot),
      .ahb_hwdata    (hwdata),
      .ahb_hready    (hready),
      .ahb_hreadyout (hreadyout_intra),
      .ahb_hresp     (hresp_intra),
      .ahb_hrdata    (hrdata_intra),
      .scan_en       (scan_en),
      .test_mode     (test_mode),
      .scan_in       (scan_in[35:0]),
      .scan_out      (scan_out[35:0])
    );

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 12 10 60

   * - port
     - frequency
     - edge
     - notes
   * - ``core_clk``
     - 900 MHz
     - south
     - all stream ports and the engines
   * - ``core_rst_n``
     - 
     - south
     - active low, asynchronous, synchronized inside (two ``core_clk`` edges to release)
   * - ``fabric_clk``
     - 500 MHz
     - north
     - AHB-Lite slave only, asynchronous to ``core_clk``
   * - ``fabric_rst_n``
     - 
     - north
     - the AHB HRESETn, asserted asynchronously and released synchronously to ``fabric_clk``

Either reset can be applied alone, with the outcome given in the interface
specification, section Resets. ``core_rst_n`` aborts a running picture, so the
pipes and the in-loop filter are reset with it or drained before it.

AHB-Lite slave
--------------

The slave has a 4 KB window (``ahb_haddr[11:0]``), answers with no wait states
and never signals an error. The register map is in the interface
specification, section Registers. A picture is started as follows:

1. Write ``PIC_SIZE``, ``FORMAT`` and ``CTRL.ENGINE_EN``.
2. Write 1 to ``CTRL.START``. The configuration is taken with the start and
   reaches the engines only between pictures.
3. Feed the command streams. ``STATUS.BUSY`` falls and ``PROGRESS.ROWS_DONE``
   reaches the height when the picture has finished.
4. Read ``ERROR`` and clear it by writing 1s.

A start may be written while a picture runs. It is then taken when that
picture ends, so the next picture's configuration can be loaded early.

Streams and budgets
-------------------

Each engine e has its own command and reconstruction stream (suffix {e}). The
streams are registered at the top's edges in two-entry slices.

.. list-table::
   :header-rows: 1
   :widths: 26 10 20 44

   * - interface
     - edge
     - external delay (in and out)
     - notes
   * - ``cmd{e}_*``
     - west
     - 400 ps
     - one command beat per block, then eight 16-bit residuals per beat
   * - ``rec{e}_*``
     - east
     - 500 ps
     - eight 10-bit samples per beat, with position in ``rec{e}_info``
   * - ``ahb_*``
     - north
     - 1.0 ns
     - on ``fabric_clk``

The budgets are counted from the mean clock arrival at the port registers, with
minimum delays of 0. Each port is characterized with a ``BUFx4_ASAP7_75t_R``
driver and a 10 fF load, and the surrounding logic must drive and load it no
harder.

At 8K120 an engine must receive and deliver a CTU in at most 13,837 cycles on
average, so a pipe must sustain up to 0.375 command beats per cycle for a CTU
of 4x4 blocks, and the in-loop filter must accept up to 0.25 beats per cycle.
Backpressure on either side only slows the engine concerned and the rows that
follow it.

Row assignment
--------------

Engine e processes CTU rows e, e + 4, e + 8 and so on, and pipe e must deliver
those rows in that order. For an 8K picture (34 rows) engines 0 and 1
take nine rows and engines 2 and 3 eight. A row may start only when the row
above it is two CTUs ahead. Until then the engine waits, and its
``cmd{e}_ready`` falls once its residual ring is full. An engine that is not
enabled takes no commands and its rows are skipped, so every engine must be
enabled for a full picture.

Test mode and scan
------------------

- ``test_mode`` is held low in functional operation. High, it opens every
  clock gate and bypasses the core reset synchronizer, so ``core_rst_n`` acts
  directly on the core domain.
- ``scan_en`` selects shift. Shift runs at 100 MHz on both clocks.
- ``scan_in[35:0]`` and ``scan_out[35:0]`` are 36 chains. Bits 8e to 8e + 7
  are engine e's, bits 32 to 34 the top's chains on ``core_clk``, and bit 35
  the top's chain on ``fabric_clk``.
- The scan flops have only an inverting output, so each chain inverts its data
  between ``scan_in`` and ``scan_out``, and test patterns must allow for it.
- The two flops of the core reset synchronizer and the two flops of each of
  the eight port gates are on no chain.

Hand-off views
--------------

Each revision of ``intra_top`` is handed off as these views:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - view
     - contents
   * - GDS
     - full layout, engines included
   * - LEF
     - abstract with pins, obstructions and supply pins (routing up to M7, M8/M9 mesh)
   * - Liberty
     - timing model at SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C)
   * - netlist
     - final Verilog netlist with scan
   * - SPEF
     - parasitics extracted from the final layout, at the slow and fast corners
   * - SDC
     - constraints of the ``func`` and ``shift`` modes

Of these, only the GDS is built yet, which ``make top`` streams from the top's
final layout. No make target writes the other views of ``intra_top``
(``make views`` writes the engine's views for the top).

The power grid is fed from above at pad-sized areas on the M9 mesh, about
40 um apart, which stand for the chip's bumps. The IR-drop budget of 3% per
rail is taken inside the block from those feed points down.

The 4:2:2 revision (B) has the same outline, pins, LEF and register map as
revision A. It accepts ``FORMAT.CHROMA`` = 2, which revision A reports as
unsupported in ``ERROR.FORMAT``.
