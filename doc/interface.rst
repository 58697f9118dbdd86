Interface
=========

This note specifies what is seen at the ports and registers of both levels:
``intra_top``, the block that chip integration instantiates, and
``intra_engine``, the hardened row engine that the top places four times.
Wherever two requests can meet on one address or resource, the outcome is
stated, or it is stated that the order is free.

All data ports of both levels are synchronous to ``core_clk`` (900 MHz),
except the AHB-Lite slave, which is synchronous to ``fabric_clk`` (500 MHz).
The two clocks are asynchronous. Bit 0 is the least significant bit of every
field. A stream transfer takes place on a rising edge of ``core_clk`` at which
both ``valid`` and ``ready`` are high. A source never withdraws ``valid`` or
changes its data while ``valid`` is high and ``ready`` is low.

Engine ports
------------

Every engine port is registered at the pin. Inputs go straight into a
flip-flop, except ``rec_ready`` and ``above_grant``, which also drive the load
enable of their output registers (one multiplexer level), because a ready or a
grant seen one cycle late would send a beat twice. Outputs come straight from
a flip-flop, except ``cmd_ready`` and ``rec_valid``, which pass one AND gate
with a copy of the pin's reset register that serves only them (see Resets). The engine has one parameter,
``LANES`` (4 to 8, default 8), which changes no port.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 66

   * - port
     - dir
     - width
     - function
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - reset, active low, synchronous to ``core_clk`` (driven by the top's reset synchronizer)
   * - ``cmd_valid``
     - in
     - 1
     - command stream valid
   * - ``cmd_ready``
     - out
     - 1
     - command stream ready
   * - ``cmd_head``
     - in
     - 1
     - 1 for a block command beat, 0 for a residual beat
   * - ``cmd_data``
     - in
     - 128
     - block command fields, or eight residuals
   * - ``rec_valid``
     - out
     - 1
     - reconstruction stream valid
   * - ``rec_ready``
     - in
     - 1
     - reconstruction stream ready
   * - ``rec_data``
     - out
     - 80
     - eight reconstructed 10-bit samples
   * - ``rec_info``
     - out
     - 30
     - position and framing of the beat
   * - ``above_req``
     - out
     - 1
     - above-line request
   * - ``above_write``
     - out
     - 1
     - 1 for a write request, 0 for a read
   * - ``above_addr``
     - out
     - 11
     - above-line word address
   * - ``above_wdata``
     - out
     - 128
     - write data
   * - ``above_grant``
     - in
     - 1
     - one-cycle pulse: the request held in the previous cycle is taken
   * - ``above_rvalid``
     - in
     - 1
     - one-cycle pulse: read data for the oldest outstanding read
   * - ``above_rdata``
     - in
     - 128
     - read data
   * - ``ctu_allow``
     - in
     - 1
     - the engine's next CTU may start
   * - ``ctu_done``
     - out
     - 1
     - one-cycle pulse: the last above-line write of a CTU was taken
   * - ``cfg_width_ctus``
     - in
     - 6
     - picture width in CTUs (1 to 60)
   * - ``cfg_chroma_format``
     - in
     - 2
     - 0 monochrome, 1 4:2:0, 2 4:2:2, 3 4:4:4
   * - ``cfg_enable``
     - in
     - 1
     - engine enable
   * - ``stat_busy``
     - out
     - 1
     - the engine holds a block or an above-line transfer that has not finished
   * - ``stat_error``
     - out
     - 2
     - bit 0 unsupported chroma format, bit 1 command error
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - test mode (clock gates open), held low in functional operation
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs

The ``cfg_*`` inputs are static while a picture runs. The top changes them only
between pictures. Revision A reconstructs 4:2:0 only. With any other
``cfg_chroma_format`` and ``cfg_enable`` high, the engine raises
``stat_error[0]`` and holds ``cmd_ready`` low, so the commands of such a picture
wait in the stream and nothing is reconstructed. With ``cfg_enable`` low the
engine holds ``cmd_ready`` low, requests nothing and does not raise
``stat_error[0]``, whatever the format.

Command stream
~~~~~~~~~~~~~~

Each block is one command beat (``cmd_head`` = 1) followed directly by its
residual beats (``cmd_head`` = 0). A block of width w and height h has w·h/8
residual beats. Blocks arrive in decoding order (see Decoding order). The
residuals of a block are in raster order, eight to a beat, residual k of a
beat in ``cmd_data[16k+15:16k]`` as a two's complement number.

.. list-table:: Command beat fields
   :header-rows: 1
   :widths: 14 16 70

   * - bits
     - field
     - meaning
   * - 1:0
     - ``comp``
     - 0 luma, 1 Cb, 2 Cr (3 is a command error)
   * - 8:2
     - ``x0``
     - block position in the CTU, in samples of the component, a multiple of 4
   * - 15:9
     - ``y0``
     - as ``x0``, vertical
   * - 18:16
     - ``log2w``
     - log2 of the block width, 2 to 6 (2 to 5 for chroma at 4:2:0)
   * - 21:19
     - ``log2h``
     - log2 of the block height, as ``log2w``
   * - 28:22
     - ``mode``
     - intra mode: 0 planar, 1 DC, 2 to 66 angular. For chroma, the mode after chroma mode derivation and before the 4:2:2 mode mapping, which the engine applies itself.
   * - 30:29
     - ``cclm``
     - chroma only, 0 on a luma block: 0 none, 1 LM (above and left), 2 LM_L (left), 3 LM_T (above). When not 0, ``mode`` is not used.
   * - 31
     - ``mip``
     - luma only, 0 on a chroma block: matrix intra prediction
   * - 35:32
     - ``mip_mode``
     - MIP mode: 0 to 15 for 4x4, 0 to 7 for 8x8 and for every other block with a side of 4, 0 to 5 otherwise
   * - 36
     - ``mip_transpose``
     - MIP transposed input and output
   * - 38:37
     - ``ref_idx``
     - luma only, 0 on a chroma block: reference line index 0, 1 or 2, which selects the line at distance 0, 1 or 3 from the block. It is 0 where ``y0`` is 0 (the CTU's top edge, where the above line holds a single row) and for planar and MIP blocks, as H.266 codes it.
   * - 39
     - ``ctu_last``
     - the last block of its CTU
   * - 45:40
     - ``ctu_col``
     - CTU column in the picture
   * - 51:46
     - ``ctu_row``
     - CTU row in the picture
   * - 127:52
     - (none)
     - ignored

The CTU is 128x128 luma samples. The picture is ``cfg_width_ctus`` CTUs wide
and any multiple of 8 luma samples high. A neighboring sample is available when
it lies inside the picture and belongs to a block that was reconstructed
earlier, as in the H.266 intra sample availability rules. Filters, modes and
their arithmetic follow H.266 (ITU-T Rec. H.266, section 8.4.5.2) for 10-bit
video. The reconstructed sample is the prediction plus the residual, clipped to
0 to 1023.

A command error (``stat_error[1]``) is raised by a command beat whose ``comp``
is 3, whose size is outside the table above, whose chroma block has fewer than
16 samples, or a residual beat where a command beat is expected, which is
dropped. ``stat_error`` bits stay set until ``core_rst_n``.

A block with a command error is still taken with its residual beats, w·h/8 for
the sizes as sent and at least one, so the stream stays framed. It is
reconstructed as if the field were legal where it can be. A size field below
the table is taken as 4 samples, one above it as the component's largest size,
and ``comp`` 3 as luma with ``cclm`` taken as 0. The block therefore gives the
reconstruction beats of that size, in order with the other blocks.

A ``mip_mode`` above the range of its size class, and a ``cclm``, ``mip`` or
``ref_idx`` that is not 0 where the table above asks for 0, are not command
errors. Such a block is taken and reconstructed with its framing, but its
samples are not specified.

Decoding order
~~~~~~~~~~~~~~

The blocks of a CTU must arrive in the order in which H.266 decodes an intra
CTU with separate luma and chroma trees (the syntax structures
``dual_tree_implicit_qt_split`` and ``coding_tree``):

- The four 64x64 units of the CTU follow in z-order (upper left, upper right,
  lower left, lower right). A unit below the picture's bottom edge is left
  out, and a unit across it ends at the edge.
- A unit sends all of its luma blocks first, then all of its chroma blocks.
  Each chroma block is a Cb block followed directly by the Cr block at the
  same position and of the same size.
- The luma blocks of a unit are the leaves of one coding tree over the unit,
  and its chroma blocks the leaves of one coding tree over its chroma area
  (32x32 samples at 4:2:0), each in the tree's order. A node is a leaf or is
  split horizontally or vertically into two halves, or into a quarter, a
  half and a quarter, and its parts follow top to bottom or left to right. A
  quad split gives the order of a horizontal split followed by vertical
  splits of both halves. A unit that ends at the picture's bottom edge is
  first split as H.266 splits it implicitly, into halves or quarters as the
  sequence's split limits allow, until every part lies inside the picture,
  and each part inside is the root of a tree (with halves, a unit 56 lines
  high gives parts of 32, 16 and 8 lines).

An engine's CTUs follow left to right along each of its rows, and its rows
in increasing order.

The engine does not check the order. A stream in any other order is taken
with its framing and raises no command error, but the reconstructed samples
and the above-line records are undefined from the first CTU that breaks it.
For example, a 16x16 region whose right 8x16 half comes ahead of its lower
left 8x8 quadrant gives wrong samples.

Reconstruction stream
~~~~~~~~~~~~~~~~~~~~~

Blocks leave in the order their commands arrived, in the same raster beat order
as their residuals, sample k of a beat in ``rec_data[10k+9:10k]``.

.. list-table:: ``rec_info`` fields
   :header-rows: 1
   :widths: 14 18 68

   * - bits
     - field
     - meaning
   * - 1:0
     - ``comp``
     - component of the block
   * - 8:2
     - ``x``
     - position of the beat's first sample in the CTU, in samples of the component
   * - 15:9
     - ``y``
     - as ``x``, vertical
   * - 21:16
     - ``ctu_col``
     - CTU column
   * - 27:22
     - ``ctu_row``
     - CTU row
   * - 28
     - ``block_last``
     - last beat of the block
   * - 29
     - ``ctu_last``
     - last beat of the CTU

Above line
~~~~~~~~~~

The above-line store in the top holds one record for each CTU column, words
``20·c`` to ``20·c + 19`` for column c. A record is the bottom sample row of the
CTU most recently finished in that column: 128 luma, then 64 Cb, then 64 Cr
samples, packed as one 2,560-bit string in which sample i occupies bits
``10i+9:10i``. Word j of the record holds bits ``128j+127:128j``.

The engine presents a request on ``above_req``, ``above_write``, ``above_addr``
and ``above_wdata`` and holds it unchanged until it samples ``above_grant``
high. ``above_grant`` is high for one cycle for each request taken, in the
cycle after the request was first seen by the arbiter or later. Because the
engine registers ``above_grant`` at its pin, it shows its next request, or
``above_req`` low, by the second cycle after the grant pulse. The arbiter
therefore never grants one engine in the two cycles after a grant to it.

For each granted read, ``above_rvalid`` is high for one cycle with
``above_rdata``, in grant order, two cycles after the grant (the engine must
accept any latency up to 8 cycles). Words 1,536 to 2,047 hold no record: a
write there is dropped and a read returns 0. The engine
always accepts read data. Requests take effect in grant order across all
engines, so a read granted after a write to its address returns the written
word, and a read granted before it returns the old word.

Before the first block of CTU (r, c) with r > 0 is predicted, the engine reads
the 20 words of record c and, where c + 1 is inside the picture, words 0 to 4,
10 to 12 and 15 to 17 of record c + 1, 31 reads in all. These are the first 64
luma, 32 Cb and 32 Cr samples of record c + 1, as far as a top-right reference
reaches. The engine reads the words in that order and requests each only after
the data of the one before has arrived. It keeps the last luma, Cb and Cr
samples of record c in registers as the above-left corner of CTU (r, c + 1),
because it overwrites record c itself when CTU (r, c) ends. At the end of every
CTU it writes its bottom row as record c, and pulses ``ctu_done`` two cycles
after the last write is granted (one cycle after it sees the registered grant).

Row interlock
~~~~~~~~~~~~~

The engine issues the first above-line read of a CTU, or for row 0 its first
block, only while ``ctu_allow`` is high. ``ctu_allow`` refers to the engine's
next CTU. ``ctu_allow`` is low while no picture runs, for an engine that is not
enabled, and past the engine's last row.

A CTU that ends changes the permission for the next one, so the engine must not
act on the level it saw before its own ``ctu_done``. Counting ``core_clk``
cycles from the cycle in which ``ctu_done`` is high (cycle 0):

- the driver of ``ctu_allow`` must show the level for the next CTU from cycle 5
  at the latest (the top shows it from cycle 3),
- the engine registers ``ctu_allow`` at its pin and ignores it in cycles 0 to 5,
  so it starts the next CTU in cycle 6 at the earliest,
- the first above-line request of that CTU is therefore high in cycle 9 at the
  earliest.

Top ports
---------

Engine e (0 to 3) processes CTU rows e, e + 4, e + 8 and so on. Each command and
reconstruction interface of the top is the engine's interface with the suffix
{e}, through two-entry register slices (two in series on each command
stream and on the reconstruction streams of engines 0 and 1, one on those
of engines 2 and 3), so the engine's streams reach the top's ports with
added latency and unchanged order and content.

.. list-table::
   :header-rows: 1
   :widths: 24 6 7 63

   * - port
     - dir
     - width
     - function
   * - ``core_clk``
     - in
     - 1
     - core clock, 900 MHz
   * - ``core_rst_n``
     - in
     - 1
     - core reset, active low, asynchronous
   * - ``fabric_clk``
     - in
     - 1
     - AHB-Lite clock, 500 MHz
   * - ``fabric_rst_n``
     - in
     - 1
     - AHB-Lite HRESETn, active low, asserted asynchronously and released synchronously to ``fabric_clk``
   * - ``cmd{e}_valid``, ``cmd{e}_ready``, ``cmd{e}_head``, ``cmd{e}_data[127:0]``
     - 
     - 
     - command stream of engine e, as at the engine
   * - ``rec{e}_valid``, ``rec{e}_ready``, ``rec{e}_data[79:0]``, ``rec{e}_info[29:0]``
     - 
     - 
     - reconstruction stream of engine e, as at the engine
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - 
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     - 
     - AHB-Lite slave outputs
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan shift enable, test mode (held low in functional operation)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 36
     - bits 8e to 8e + 7 are engine e's chains, bits 32 to 35 the top's own (32 to 34 on ``core_clk``, 35 on ``fabric_clk``)

Registers
---------

The register block is an AHB-Lite slave with no wait states (``ahb_hreadyout``
is always 1) that never signals an error (``ahb_hresp`` is always OKAY). An
access is a NONSEQ or SEQ transfer with ``ahb_hsel`` and ``ahb_hready`` high.
Every access is taken as a 32-bit access to the word at ``ahb_haddr[11:2]``,
whatever ``ahb_hsize``; ``ahb_hburst`` and ``ahb_hprot`` are not used. Reads of
an unmapped address return 0, and writes to it are ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 10 56

   * - offset
     - register, field
     - access
     - reset
     - function
   * - 0x000
     - ``ID``
     - RO
     - 0x49560001
     - block identification
   * - 0x004
     - ``CTRL.START`` [0]
     - W1S
     - 0
     - writing 1 requests a picture start. Reads 1 until the core domain has taken the request.
   * - 
     - ``CTRL.ENGINE_EN`` [7:4]
     - RW
     - 0xF
     - engine enables
   * - 0x008
     - ``PIC_SIZE.WIDTH`` [5:0]
     - RW
     - 60
     - picture width in CTUs, 1 to 60
   * - 
     - ``PIC_SIZE.HEIGHT`` [21:16]
     - RW
     - 34
     - picture height in CTU rows, 1 to 34
   * - 0x00C
     - ``FORMAT.CHROMA`` [1:0]
     - RW
     - 1
     - chroma format, coded as ``cfg_chroma_format``
   * - 0x010
     - ``STATUS.BUSY`` [0]
     - RO
     - 0
     - a picture runs (the synchronized acknowledge of the start handshake, so it reads 1 from shortly after a start until the picture has ended)
   * - 
     - ``STATUS.ENGINE_BUSY`` [7:4]
     - RO
     - 0
     - ``stat_busy`` of each engine
   * - 0x014
     - ``ERROR.FORMAT`` [0]
     - W1C
     - 0
     - an enabled engine reports an unsupported chroma format
   * - 
     - ``ERROR.CORE_RESET`` [1]
     - W1C
     - 0
     - ``core_rst_n`` was asserted (reads 1 after power-up until cleared)
   * - 
     - ``ERROR.COMMAND`` [7:4]
     - W1C
     - 0
     - command error of each engine
   * - 0x018
     - ``PROGRESS.ROWS_DONE`` [5:0]
     - RO
     - 0
     - CTU rows that enabled engines finished in the running or last picture (the rows of a disabled engine are not counted). A core reset returns the count to 0 in one step, so a read in the first four ``fabric_clk`` cycles after ``core_rst_n`` falls can return any count. ``ERROR.CORE_RESET`` tells software so.

Status and error inputs come from ``core_clk`` through two-flop synchronizers,
so a register reads a core event two to three ``fabric_clk`` cycles after it.
An ``ERROR`` bit is set while its cause is high. Where a write of 1 to clear a
bit meets its cause in the same cycle, or the cause is still high, the bit stays
set.

Picture start and configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Writes to ``CTRL.ENGINE_EN``, ``PIC_SIZE`` and ``FORMAT`` take effect in the
register block at once and read back at once, but reach the core domain only
with a picture start. Writing 1 to ``CTRL.START`` copies them for that start
and raises a four-phase request to the core domain. The start takes the
``ENGINE_EN`` value written in that same write. The core domain
takes the request when no picture runs, or at the end of the running picture,
applies the held configuration to the ``cfg_*`` pins of the engines and to the
interlock, starts the picture and acknowledges. A write of 1 to ``CTRL.START``
while a start is pending is ignored. A configuration write during a running
picture therefore never changes it.

A picture runs from its start until every enabled engine has finished its
rows, row r being done when its engine has pulsed ``ctu_done``
``PIC_SIZE.WIDTH`` times for that row. An engine that is not enabled holds
``cmd{e}_ready`` low, and the picture does not wait for its rows, which
reconstruct nothing and write no record. A row below a disabled row therefore
predicts from the above-line records as the nearest enabled row above left
them (that row's bottom sample row), and takes them as available. Where no
enabled row is above it, it predicts from the records that the store held
when the picture started.

Row interlock at the top
~~~~~~~~~~~~~~~~~~~~~~~~

The interlock holds, for each engine, its current row and the number of CTUs it
has finished in that row. Row r may start column c when r = 0, or when row r - 1
has finished ``min(c + 2, WIDTH)`` CTUs, or when the engine of row r - 1 has
moved on to a later row. A row of a disabled engine counts as having finished
what the nearest enabled row above it has finished, and as complete where no
enabled row is above it, so no row writes a record before the enabled rows
above it have read it. ``ctu_allow`` of engine e is that condition for its
current row and next column. It reflects a ``ctu_done`` pulse of any engine,
including the last CTU of a row, three cycles after the pulse.

Above-line arbiter
~~~~~~~~~~~~~~~~~~

The arbiter takes one request per cycle, round robin over the four engines,
starting after the engine granted last. The order among engines that request
in the same cycle is therefore free, and each engine waits at most four grants.

Resets
------

``fabric_rst_n`` alone returns the register block to its reset values and
leaves a running picture, its configuration and the streams untouched. The
register block serves a NONSEQ transfer in the first ``fabric_clk`` cycle after
``fabric_rst_n`` rises.

A start request pending in the handshake when ``fabric_rst_n`` asserts is lost
unless the core domain had already taken it. Either way the core domain gets
the complete configuration of that start or none of it. A start written after
the release reads as pending in ``CTRL.START`` until the core domain has let go
of the earlier request. It is never answered by the acknowledge of a start
from before the reset, so it starts exactly one picture with its own
configuration, after any picture that the earlier start began has ended.

``core_rst_n`` alone aborts the running picture. Its synchronizer asserts at
once and releases at the second ``core_clk`` rising edge after ``core_rst_n``
rises. From the assertion, every ``cmd{e}_ready`` and ``rec{e}_valid`` is low and
``ERROR.CORE_RESET`` is set. All engines, slices, the arbiter and the interlock
return to reset, and beats in flight are lost. The above-line store is not
cleared, so a picture started after the reset reads the records that earlier
pictures left.

After the release every ``cmd{e}_ready`` and ``rec{e}_valid`` stays low through
the fifth rising edge of ``core_clk`` after ``core_rst_n`` rises, so the first
transfer on any stream port is at the sixth edge. If ``core_rst_n`` rises
within the setup window of the synchronizer's first flop, every count here is
one edge later. The core domain then waits for a picture start, and a start
request still held in the handshake is taken.

At the engine, whose ``core_rst_n`` is synchronous and registered at the pin,
``cmd_ready`` and ``rec_valid`` are low from the first rising edge that samples
``core_rst_n`` low, and ``cmd_ready`` can rise again at the second edge that
samples it high. A copy of the pin's reset register gates both outputs, so no beat is
transferred at any later edge while the logic behind the port is in reset. A
beat transferred at the first edge that samples ``core_rst_n`` low is taken by
logic that is not yet in reset and is lost. The top's ports are already closed
at that edge.

In ``test_mode`` the core reset synchronizer is bypassed and ``core_rst_n``
drives the core reset directly.
