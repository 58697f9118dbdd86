Intra prediction and reconstruction block
=========================================

The block reconstructs the intra-coded samples of an 8K VVC decoder. Four
wavefront inverse-transform pipes each feed one row engine with block commands
and residuals, and each engine returns reconstructed 10-bit samples to the
in-loop filter. An engine predicts every intra mode of H.266 (ITU-T Rec. H.266,
Versatile video coding, section 8.4.5.2), adds the residual and clips.

The design has two levels:

- ``intra_engine`` is the row engine, hardened once and placed four times.
  It holds the command front end, the region scheduler, reference fetch and
  smoothing, the prediction array of ``LANES`` lanes, residual add and
  writeback, and ten SRAMs.
- ``intra_top`` holds the four engines, the picture-wide above line in six
  SRAMs with their arbiter, the row interlock, the AHB-Lite register block and
  the port register slices.

What is seen at the ports and registers of both levels is given in the
interface specification. This note gives the structure behind it, the
floorplan with its sizes, and the timing budgets.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 14 16 54

   * - clock
     - frequency
     - mode
     - domain
   * - ``core_clk``
     - 900 MHz
     - ``func``
     - engines, slices, above-line store and arbiter, interlock, core side of the register crossing
   * - ``fabric_clk``
     - 500 MHz
     - ``func``
     - AHB-Lite register block, asynchronous to ``core_clk``
   * - both
     - 100 MHz
     - ``shift``
     - scan shift on both clocks

Setup is timed at SS (0.63 V, 100 C) with 5% OCV and an uncertainty of 30 ps
on ``core_clk`` and 60 ps on ``fabric_clk``. Hold is timed at SS and FF with
8 ps.

Clock structure
~~~~~~~~~~~~~~~

- ``core_clk`` enters the top on the south edge at the spine and is balanced
  to the spine and to the four engines' clock pins. The branch from the top's
  root to each engine's clock pin carries no gate, so that revision B can be
  held to revision A's arrival at the engine's port registers (see Revision B).
- The top balances its registers against the engine's port registers, not
  against the engine's whole tree. The engine's timing views therefore give
  the mean clock arrival at its port registers as the clock pin's insertion
  delay. Every engine port is registered at the pin, so no top path meets an
  engine register behind them.
- Inside the engine, ``clock_gate`` cells (``ICGx1_ASAP7_75t_R``) gate the
  lane array, the reference unit and the engine's logic behind its port
  registers while the engine is idle. Their test enable is ``test_mode``, so
  every gate is open in scan.
- ``fabric_clk`` enters on the north edge and clocks only the register block
  and the fabric side of the crossings.
- Flip-flops that are reset use a synchronous reset, because ASAP7's scan
  flops have no asynchronous reset. The core reset synchronizer is the one
  exception.

Core reset synchronizer
~~~~~~~~~~~~~~~~~~~~~~~

``core_rst_n`` is asynchronous at the top. The ``reset_sync`` wrapper is built
of two ``DFFASRHQNx1`` flops, which are kept off the scan chains. It asserts
its output at once and releases it after two ``core_clk`` edges. The output
drives the engines' ``core_rst_n`` pins (synchronous at the engine) and every
synchronous reset of the top's core domain except the strip slices.

The synchronous resets behind the stream ports act only on the following
edges, so every ``cmd{e}_ready`` and ``rec{e}_valid`` passes an AND gate with
its own port gate in its strip. A ``port_gate`` wrapper is built like the
synchronizer, of two ``DFFASRHQNx1`` flops off the scan chains, which the raw
``core_rst_n`` resets and sets. The port therefore closes at the assertion
itself, and every flop that the raw reset reaches is in a two-stage chain.
A gate at the spine would need a wire of about 600 um to the far ports
inside the 581 ps that the output budget leaves.

The gates take the synchronized reset one edge late from ``ports_release``, a
flop in the spine whose net reaches only the strips. Taken from the
synchronizer's output, whose tree reaches every reset of the core, the far
gates missed the cycle at placement. The strip slices take their
synchronous reset from the gates beside them, so in the strips only the gates
and the command enables see the spine's reset. Each command port also has an
enable register in its strip that is loaded at the same edge as
``cfg_enable``. In ``test_mode`` the synchronizer is bypassed and the pin
drives the core reset.

``fabric_rst_n`` is the AHB HRESETn. It is released synchronously to
``fabric_clk`` by the system, so the register block uses it without a
synchronizer and serves a transfer in the first cycle after release.

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

The synchronizing flops of every crossing are in a wrapper (``synchronizer``,
``reset_sync`` or ``port_gate``).

.. list-table::
   :header-rows: 1
   :widths: 32 16 52

   * - signal
     - direction
     - scheme
   * - start request
     - fabric to core
     - four-phase request and acknowledge, each through a two-flop ``synchronizer``
   * - request echo
     - core to fabric
     - the core's synchronized request, back through a two-flop ``synchronizer``
   * - held configuration (width, height, chroma format, engine enables)
     - fabric to core
     - written only while the request, its echo and the acknowledge are all low, sampled by the core domain after the synchronized request
   * - status and error causes
     - core to fabric
     - one two-flop ``synchronizer`` per bit, each a level
   * - ``PROGRESS.ROWS_DONE``
     - core to fabric
     - Gray-coded count, one two-flop ``synchronizer`` per bit
   * - ``core_rst_n``
     - pin to core
     - ``reset_sync``
   * - ``fabric_rst_n``
     - pin to fabric
     - released synchronously by the system, used directly

The Gray word steps by one count per ``core_clk`` cycle toward the row count,
also when a picture start returns the count to 0, so one bit changes at a
time and the fabric side reads it through plain synchronizers without seeing a
torn value. A core reset is the exception. It clears the Gray word at one edge
(110011 to 000000 after a 34-row picture), and the six synchronizers can
resolve differently, so ``PROGRESS.ROWS_DONE`` can show a count that never
existed for one ``fabric_clk`` cycle (interface specification, section
Registers).

Configuration handshake
~~~~~~~~~~~~~~~~~~~~~~~

A write of 1 to ``CTRL.START`` copies the configuration registers into a
start register in the fabric domain, and the start is pending. The holding
register, which the core domain samples, has no reset. It is loaded from the
start register only while the request, the request's echo and the synchronized
acknowledge are all low, and the request rises in the next cycle if the echo
and the acknowledge are still low. The core domain sees the request two to
three ``core_clk`` cycles later. It takes it when no picture runs, or when the
running picture ends, drives the held configuration onto the engines' ``cfg_*``
pins and into the interlock, starts the picture and raises the acknowledge. The
fabric side lowers the request when it sees the acknowledge, and the core side
lowers the acknowledge once the request has fallen and the picture has ended.
The acknowledge and echo synchronizers have no reset.

The echo is the core's synchronized request sent back to the fabric domain. It
covers a fabric reset in the middle of the handshake, which drops the request
while the core may still see it:

- The core can take the old request until its own view of the request falls.
  While the echo is high, the holding register stays as it is, so the core
  samples the old start's configuration complete, or none.
- The core raises the acknowledge no later than the edge at which its view of
  the request falls, so the acknowledge is settled when the echo falls. The
  fabric side sees it at most one cycle after the echo, which is why the request
  waits one cycle after the load and checks the acknowledge again. A new request
  is therefore never answered by the old acknowledge.

Without the echo, a start written in the first cycle after a fabric reset could
raise its request before the old acknowledge reached the fabric side, take that
acknowledge as its own and never run.

A request that the reset cuts short can reach the core as a pulse too short
for the echo to catch. The core's view of the request falls within three
``core_clk`` cycles (3.3 ns) of the ``fabric_clk`` edge that drops the request.
The echo that gates a start written in the first cycle after the release is
sampled at least two ``fabric_clk`` cycles (4 ns) after that edge, so the rule
also holds for such a pulse at the specified clock frequencies.

Scan
~~~~

Full scan is inserted by a scripted swap of every flop to ``SDFHx1`` in the
database, with chains stitched by location. ``SDFHx1`` has only a QN output,
so each chain inverts its data. The engine has eight chains on ``core_clk``.
The top has four of its own, three on ``core_clk`` and one on ``fabric_clk``.
No chain mixes clocks, no chain ends on the first stage of a synchronizer, and
the sixteen flops of the eight port gates and the reset synchronizer's two
are on no chain.
The engines' scan inputs pass an AND gate with ``test_mode``, because the
engine's view checks setup on ``scan_in`` whatever ``scan_en`` is, and the
chains of the north engines start about 300 um from the south edge.

Floorplan
---------

Engine
~~~~~~

The engine is about 158 x 93 um (1.7:1). Its reference orientation (R0) is the
north-east engine, with every pin on the west edge, which faces the spine.

- The macros form a comb on the east side, away from the pins. From west to
  east it contains the downsampled-luma column (``luma_store_0`` and
  ``luma_store_1``, stacked, pins facing the lane array), then the four
  residual banks as two mirrored pairs. Each pair faces one shared channel
  that holds both banks' registers. The plan's 7 um was widened to 10 um at
  the first larger outline (review table, R16).
- The lane array, the neighbor banks and the scheduler lie between the comb
  and the port band. The neighbor banks sit in the middle of the lane array,
  with the loop's stages around them.
- The port band on the west edge holds the pin registers.
- The residual buses cross the comb over the macros on M6.
- The engine routes on M2 to M6. Two horizontal M6 bands, one third of the
  height in total, are left to the top's buses. The engine's flow blocks them
  and its LEF carries them as obstructions.
- The power grid is M1/M2 rails with M5 and M6 straps outside the bands. The
  supply pins are the M6 straps.

Top
~~~

The top is about 407 x 204 um (2:1). From west to east:

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - region
     - width
     - contents
   * - west strip
     - 8 um
     - command slices ``u_cmd_slice_0`` to ``_3`` and their port gates
   * - west engines
     - 158 um
     - north-west (MY) and south-west (R180), 10 um apart
   * - spine
     - 75 um
     - above-line banks in two groups of three (north and south). Between the groups: the arbiter, the interlock, the core reset synchronizer, the core's configuration registers, the reconstruction spine slices of engines 0 and 1 and the command spine slices of all four engines. Register block at the north end beside the AHB pins
   * - east engines
     - 158 um
     - north-east (R0) and south-east (MX), 10 um apart
   * - east strip
     - 8 um
     - reconstruction slices ``u_rec_slice_0`` to ``_3`` and their port gates

The 2x2 array is mirrored about the spine, so every engine's pins face it.
Every port has a two-entry slice in its strip, so each bus crosses one engine
in a register-to-register cycle. The reconstruction buses of engines 0 and 1
cross the spine and an east engine as well, about 340 um, so they have a
second slice in the spine beside the engine's pins (``u_rec_spine_slice_0``
and ``_1``). The engine's view asks for ``rec_ready`` early in the cycle,
which leaves too little of it for that distance. Every command bus has a
second slice in the spine as well (``u_cmd_spine_slice_0`` to ``_3``),
because the engine's ``cmd_ready`` leaves late in its cycle and would
otherwise run across an engine into the enables of the strip slice. The
strip slice then sees only the spine slice's registered ``in_ready``. The
spine slices add one cycle of latency to a bus and none to its throughput.

We place by regions: each slice, gate and control block is fenced with its
flops and with the gates that feed only them, found by connection after
flat synthesis. Without that, a slice's handshake gate sat beside the
engine's pins, so its path crossed the engine twice in one cycle.
Commands enter on the west edge, reconstruction leaves on the east edge, and
the AHB-Lite pins are on the north edge. Command buses cross the west engines
and reconstruction buses cross the east engines in the engines' M6 bands, with
M7 for the vertical legs. The top routes to M7. Its grid adds M7 straps onto
the engines' M6 straps and an M8/M9 mesh, fed at pad-sized areas about 40 um
apart that stand for the chip's bumps.

Sizes and margins
~~~~~~~~~~~~~~~~~

The figures below rest on the kit's abstracts and on the requirements' cell
estimate, so all of them are estimates until the first synthesis and
placement. The outline is fixed at RTL freeze from measured area.

Macro area, from the kit's LEF:

.. list-table::
   :header-rows: 1
   :widths: 20 18 10 16 16

   * - macro
     - size (um)
     - count
     - area (um2)
     - inputs
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - 4
     - 5,618
     - 4 x 138
   * - ``fakeram_256x64``
     - 16.72 x 42.0
     - 2
     - 1,404
     - 2 x 74
   * - ``fakeram_32x46``
     - 6.08 x 11.2
     - 4
     - 272
     - 4 x 53
   * - engine total
     -
     - 10
     - 7,295
     - 912

Cell area:

- 24,000 cells, a sixth of them scan flops at 0.36 um2 (``SDFHx1``), give
  1,460 um2 of flops and about 1,840 um2 of other cells at 0.09 um2 each, so
  about 3,300 um2.
- Every SRAM input needs 50 ps of hold at every corner, 55 ps with the 10%
  derate. A launching flop gives about 35 ps at FF and a ``BUFx2`` 13 to 19 ps,
  so an input needs three to five buffers once the skew between the macro's
  clock pin and the flops is counted. At five ``BUFx2`` (0.073 um2) on each of
  the 912 inputs that is 330 um2.
- Taps and the clock tree add about 100 um2, so we size the free area from
  about 3,730 um2 of routed cells.

Utilization is standard-cell area over the core less the macros' area. The die
of 158.0 x 93.15 um (14,718 um2, on the placement grid, no core margin) leaves
7,420 um2 beside the 7,295 um2 of macros.

- At 3,730 um2 the engine is at 50%. The 51% at freeze corresponds to
  3,790 um2.
- Revision B adds about 8% logic. From 51% at freeze that gives 4,090 um2,
  55.1%, against the cap of 56% (4,157 um2), so about 70 um2 remain.

Comb width and band density:

- The downsampled-luma column is 16.7 um wide. Each residual pair is two banks
  and the channel, 2 x 16.7 + 7 = 40.4 um. Together that is 97.6 um, and with
  the halos about 105 um.
- The banks stand upright, 84 um of the 93 um height, which leaves 4.5 um at
  the north and south edges.
- The band west of the comb is 53 x 93 um. Less the four neighbor banks
  (272 um2) it has 4,660 um2 for about 2,810 um2 of cells outside the
  residual channels, so its local density is about 60%.

Pins on the spine edge:

- The engine has 548 signal pins (interface specification, section Engine
  ports): 2 clock and reset, 131 command, 112 reconstruction, 271 above line,
  2 interlock, 9 configuration, 3 status and 18 scan.
- The west edge of 93.15 um has 1,940 horizontal M4 tracks at 48 nm. On every
  second track there are 970 places, so the pins take 56% of them.
- Every port except clock, reset and scan is registered at its pin, 528 flops
  or about 190 um2 in the port band.

M6 bands:

- The two bands are 31 um together, 485 M6 tracks at 64 nm.
- Over each west engine run its own command bus and that of the east engine in
  the same row, 2 x 131 = 262 wires (54% of the band tracks). Over each east
  engine run two reconstruction buses, 2 x 112 = 224 wires (46%).

Top:

- Width 8 + 158 + 75 + 158 + 8 = 407 um. Height 93 + 10 + 93 = 196 um plus
  4 um at the north and south edges, 204 um.
- The 10 um channel between the engines of a column is within the 12 um limit
  of the requirements.
- A group of three upright above-line banks is 50.2 x 84 um. The spine's
  remaining 25 um beside each group holds the banks' registers and hold
  buffers and the above-line buses. Two groups take 168 um of the 204 um
  height, which leaves 36 um for the arbiter, the interlock and the register
  block.
- Beside the four engines (58,870 um2) and the top's six banks (8,427 um2)
  about 15,700 um2 are free, in the spine, the strips and the channel. The
  top's own 14,000 cells need about 2,200 um2 with hold buffers, so the top is
  bounded by wiring and pins, not by area.

Engine outline
~~~~~~~~~~~~~~

The first synthesis replaced the cell estimate above. The engine maps to
about 166,000 cells and 22,000 um2 of placed standard cells at eight lanes
(run records, engine sizing), more than six times the planned 24,000 cells.
The plan's 158 x 93 um outline cannot hold them, so the outline is sized
from the measured area:

- At 51% utilization (standard-cell area over the core less the macros) the
  22,010 um2 of placed cells need 43,200 um2 beside the 7,295 um2 of
  macros. We take 50% at placement, so that the clock tree and the hold
  repair can add a point, and 44,000 um2 of free core.
- The engine is 297.000 x 174.690 um (5,500 sites by 647 rows), the plan's
  1.7:1 shape, with a core of 295.92 x 173.61 um inside the 0.54 um margin.
  The comb, the port band, the M6 bands (each one sixth of the height,
  centred at one third and two thirds) and the pin groups (as shares of the
  edge) scale with it.
- The top is derived from the engine by its floorplan settings:
  2 x (0.54 + 8 + 297) + 75 um wide and 2 x (0.54 + 4 + 174.69) + 10 um
  high, 686.124 x 368.550 um on the placement grid, with the 10 um channel
  between the engines of a column kept.
- The first placement at this outline gives 50.28% (run records, engine
  placement). The review table keeps the change of outline as R12.

Above-line store:

- A record is the bottom row of one CTU, with 128 luma, 64 Cb and 64 Cr
  samples of 10 bits, 2,560 bits or 20 words of 128 bits. At 4:2:2 the
  chroma row is still 64 samples wide, so the record is the same.
- An 8K picture is 60 CTUs wide, so the store needs 1,200 words. The six banks
  hold 1,536, and 336 are spare.
- Each engine reads at most 31 words and writes 20 per CTU. Four engines make
  204 accesses in a CTU time of at least 12,288 cycles, so the arbiter is busy
  in about 1.7% of the cycles.

Residual ring:

- Four 256x128 banks hold 1,024 words of eight residuals, 8,192 residuals.
  That is one 64x64 unit at 4:2:2 (4,096 luma and 2 x 2,048 chroma). A unit at
  4:2:0 takes 768 words.
- Word w is in bank w mod 4. The front end writes one word per cycle and the
  lanes read two words per 4x4 block. When both meet on a bank, the read goes
  first and the write waits one cycle in the front end's input register. The
  lanes read at least two words ahead, so the slip does not reach the loop.

IR drop
~~~~~~~

The limit is 3% of the supply per rail. The drops of the two levels add, so we
share it out as 0.5% inside the engine and 2.5% from the top's feed points to
the engines' supply pins. At the typical corner (0.7 V) these are 3.5 mV and
17.5 mV.

- The macros are taken at 5, 3 and 1 mW per 256x128, 256x64 and 32x46 SRAM
  (estimates). An engine has 20 + 6 + 4 = 30 mW of macros and the top's own
  banks another 30 mW, 150 mW in all.
- Over the engine's 14,718 um2 the macros alone are 2.0 W/mm2.
- The sign-off tool's notes for this kit give, at 1.6 W/mm2 with feeds 50 um
  apart, 1.3% of drop with sources spread on the straps under a 16 um pad,
  2.7% with one source point per bump, and 0.2% inside a block.
- Drop scales with power density and with the square of the feed spacing. At
  40 um pad-sized feeds the top's 2.5% holds up to 4.8 W/mm2. With one point
  per bump it would hold only to 2.3 W/mm2, barely above the macros alone, so
  the feeds are pad-sized areas.
- The engine's 0.5% holds up to 4.0 W/mm2.

The logic's power comes from the workload run's activity, and signoff's ir
check measures both levels at that power.

SRAM timing
~~~~~~~~~~~

The SRAM views are typical only, so we derate them by 10% at every corner. The
kit gives 218 ps clock to output and 50 ps setup and hold, which become 240 ps
and 55 ps.

- A read stage from an SRAM (S2 for the neighbor banks) keeps 1,111 - 30 - 240
  = 841 ps for the bypass mux, the substitution and the capturing flop's setup,
  before OCV.
- A write stage keeps about 1,111 - 30 - 75 - 55 = 950 ps from a flop (75 ps
  clock to output at SS) to the SRAM's input.
- Hold at the SRAM inputs needs the buffers counted above.

Engine pipeline
---------------

Data follows the stream: front end, scheduler, reference fetch, lanes,
residual add, output stage. Every port of the engine is registered at its pin.

- ``command_frontend`` parses command beats into a command FIFO and writes
  residual beats into the residual ring. ``cmd_ready`` falls when the ring has
  no free word or the write register is full.
- ``region_scheduler`` issues blocks in the order of the stream. The
  decoding order (interface, Decoding order) sends every chroma block of a
  64x64 unit after all of its luma, and a chroma block under 16 samples is
  a command error (interface, Command stream), so a region's chroma always
  issues after the region's luma and the scheduler never regroups blocks. It tracks which neighbors are
  reconstructed and starts a CTU only while ``ctu_allow`` is high.
- ``reference_fetch`` reads the neighbor banks, or the bypass from writeback
  for samples written in the last cycles, substitutes unavailable samples and
  applies the [1 2 1] filter where mode and size call for it (H.266 section
  8.4.5.2.6). It loads the CTU's above line from the top before the first unit
  starts and keeps the above-left corner samples in registers.
- ``prediction_array`` has ``LANES`` lanes (``prediction_lane``). Each lane
  has four stages, so P = 4: operands, products (a 4-tap multiply-accumulate),
  value, and weighting (PDPC and MIP upsampling with one product and one add).
  The block is decoded ahead of ``blk_valid`` (see Neighbor loop). They
  serve planar (H.266 section 8.4.5.2.11), DC (8.4.5.2.12), the 65 angular
  directions with wide-angle remapping and the two 4-tap interpolation filters
  (8.4.5.2.13), PDPC (8.4.5.2.15), MIP (8.4.5.2.2), and the three CCLM modes
  (8.4.5.2.14), with reference lines 0 to 2 for luma. Larger blocks run one
  sample per lane per cycle.
- ``reconstruct`` adds the residual, clips to 10 bits and writes the result to
  the output stage, the neighbor banks and the bypass, the downsampled-luma
  store for CCLM, and, for the bottom row of a CTU, the top's above line.
- ``output_stage`` packs the lanes into eight-sample beats and absorbs the
  in-loop filter's backpressure.

Neighbor loop
~~~~~~~~~~~~~

A block that uses the previous block's samples must issue at most 8 cycles
after it. Its stages are issue (S0), bank address (S1), bank data or bypass
with substitution (S2), smoothing (S3, the output register of
``reference_fetch``), four stages in the prediction array, and the residual
add and clip (C). The array's stages are:

- P1 selects each lane's reference window and taps and loads the lane's
  operands.
- P2 forms the four products and sums them in pairs.
- P3 forms the value: rounding of angular and MIP sums, the planar
  normalization, the DC value, the two MIP upsampling rows, and the PDPC
  boundary term.
- P4 weights the value: the PDPC product, the vertical MIP interpolation, or
  the CCLM slope and offset.

The array's stages move together. A beat that the reconstruction does not
take while they move waits in a held register in front of the output, and
the stages stop until it is taken. Their enable therefore comes from
registers and not from the reconstruction's ready.

So P = 4. A 4x4 block leaves the lanes over 16/LANES cycles. The next
dependent block's S2 must come after the previous block's last clip, so it
can issue

    I = 2 + P + 16/LANES

cycles later. That is 8 cycles at 8 lanes, none spare, and 10 cycles at 4
lanes, two over the bound. Of the lane counts from 4 to 8, only 8 meets the
bound by construction.

The array decodes the block ahead of its references, so none of the decode
sits between S3 and P1:

- The block fields (``blk_fields``) must be stable in the cycle before
  ``blk_early`` and in that cycle. The array decodes them every cycle into
  its early registers. An assertion in ``prediction_array`` checks the rule.
- ``blk_early`` is raised by ``reference_fetch`` in S2 of the block's first
  assembly cycle. The array copies the early decode, the block's sizes and
  its main-line extension, and registers the lane positions and window
  bases of the first beat.
- In S3 the sequencer forms the first beat's descriptor from these
  registers, so P1 runs in the cycle of ``blk_valid``.
- Counters run one beat ahead, so each later beat's lane positions and
  window bases are registered when the beat before it leaves the sequencer.

At 8 lanes (two beats per 4x4 block):

.. code-block:: text

    cycle        0   1   2   3   4   5   6   7   8   9  10  11  12  13  14  15  16  17
    block n     S0  S1  S2  S3
                                P1  P2  P3  P4   C
                                    P1  P2  P3  P4   C
    block n+1                               S0  S1  S2  S3
                                                        P1  P2  P3  P4   C
                                                            P1  P2  P3  P4   C

At 4 lanes (four beats):

.. code-block:: text

    cycle        0   1   2   3   4   5   6   7   8   9  10  11  12  13  14  15  16  17  18  19  20  21
    block n     S0  S1  S2  S3
                                P1  P2  P3  P4   C
                                    P1  P2  P3  P4   C
                                        P1  P2  P3  P4   C
                                            P1  P2  P3  P4   C
    block n+1                                       S0  S1  S2  S3
                                                                    P1  P2  P3  P4   C
                                                                        P1  P2  P3  P4   C
                                                                            P1  P2  P3  P4   C
                                                                                P1  P2  P3  P4   C

The clip in cycle 9 (8 lanes) or 11 (4 lanes) writes the banks and the
bypass, and block n+1 reads it through the bypass in S2 of the next cycle.
CCLM puts the downsampling of the region's last luma block on the same loop
for the chroma block that follows, so the downsampled-luma store has a bypass
too.

The budget of each array stage is 850 ps in module timing without wires,
which leaves the rest of the 1,111 ps cycle for wires and the clock.

Neighbor store
~~~~~~~~~~~~~~

Two stores hold what the loop reads. The four 32x46 neighbor banks hold line
0 of the CTU. The two 256x64 SRAMs of the downsampled-luma pair
(``luma_store_0`` and ``luma_store_1``, one per half) hold the unit's
downsampled luma and all other context: the deeper reference lines, the
corner entries, the first groups beyond the CTU's right edge and the
downsampled lines at the unit's edges. Reconstruction writes both stores and
reference fetch reads them. The four 256x128 SRAMs carry only the residual
ring.

The rules below on the last blocks, the block two back and the readers of
an entry hold only for the decoding order of the interface specification
(section Decoding order). The engine does not check that order.

Neighbor banks
^^^^^^^^^^^^^^

The banks hold two lines of 4-sample groups, 512 samples in all. Each word is
a group and a 6-bit marker, the group index of the row or column where the
writing block ends, which tells a later block whether the group is its
neighbor.

- The column line holds, for every group of columns, the bottom row of the
  last block written there. Luma groups 0 to 31 are at addresses 0 to 15 of
  banks 0 (even groups) and 2 (odd groups), Cb groups at 16 to 23 and Cr
  groups at 24 to 31. At a CTU start it is loaded with the above record.
- The row line holds, for every group of rows, the right column of the last
  block written there, in banks 1 and 3 with the same addresses. It keeps the
  left CTU's right column, which the CTU's first column of blocks reads.

Luma-store map
^^^^^^^^^^^^^^

Both halves use the same addresses. A luma group of a line keeps two depth
words: word A holds depth 1 (the row or column next to line 0) and the first
sample of depth 2, word B depth 3. Only the first sample of depth 2 is ever
read, as part of a corner.

.. list-table::
   :header-rows: 1
   :widths: 14 54 14 18

   * - addresses
     - contents
     - words
     - placement
   * - 0 to 87
     - downsampled luma of the 64x64 unit: 176 patches of two rows and three columns, six samples a word
     - 176
     - patch i = 11 p + q at i / 2 in half i mod 2
   * - 88 to 119
     - depth words of the column line, 32 luma groups
     - 64
     - word k of group g at 88 + 16 k + g / 2 in half (g + k) mod 2
   * - 120 to 151
     - depth words of the row line
     - 64
     - as the column line, from 120
   * - 152 to 167
     - luma entries by row, keyed by the row group within the unit
     - 32
     - far word in half 0, near word in half 1
   * - 168 to 199
     - luma entries by column
     - 64
     - far word in half 1, near word in half 0
   * - 200 to 215
     - chroma entries, Cb and Cr in one word: by row (8 keys) in half 0, by column (16) in half 1
     - 24
     - key at 200 + key
   * - 216 to 231
     - record c + 1: luma, Cb and Cr groups beyond the CTU's right edge
     - 32
     - group n at 216 + n / 2 in half n mod 2
   * - 232 to 243
     - downsampled column line (chroma x 0 to 95)
     - 24
     - word i at 232 + i / 2 in half i mod 2
   * - 244 to 251
     - downsampled row line (chroma y 0 to 63)
     - 16
     - as the column line, from 244
   * - 252 to 255, and 208 to 215 of half 0
     - free
     - 16
     -

Neighboring patches of a row or of a column, the two depth words of a group,
and the depth words of two neighboring groups always lie in different halves,
so each of these pairs is read or written in one cycle.

The downsampled lines are filled in two ways. At a CTU start the column
line is loaded with the downsampled luma row of the above record (chroma x 0
to 63, and 64 to 95 from record c + 1). Before the first luma block of a new
unit overwrites the patches, reconstruction copies the old unit's bottom row
to the column line and its right column to the row line. The bottom row is
copied only while the new unit lies in the same CTU, since a new CTU's column
line is its record's. A CTU counts as new once the last block of the one
before (``ctu_last``) has left reconstruction, and not by its coordinates,
because the next picture can start at the coordinates of the engine's last
CTU.

Corner entries
^^^^^^^^^^^^^^

By the time a block issues, its left neighbor has overwritten the column-line
group that held the above-left 4x4 unit, and its above neighbor the row-line
group, so the corner never comes from the lines. Every block therefore leaves
two entries: by row, the unit above its last column group, for the block that
starts at its top right, and by column, the unit left of its last row group,
for the block that starts below its bottom left. A luma entry holds the 11
samples of the unit that lines 0 to 2 use, a chroma entry the corner sample.
An entry by row is only read within its 64x64 unit, so it is keyed by the row
group within the unit and tagged with the unit row. The Cb entries wait in a
register for the Cr block at the same position, which follows in decoding
order, and both are written in one word.

The entry by row holds the corner whenever the left neighbor starts at y0,
and the entry by column whenever the above neighbor starts at x0. So a luma
block reads the near and far word of its entry by row in one cycle, and the
entry by column only when the entry by row does not match its unit row and
x0. Blocks in the CTU's first column read the entry by column alone, because
the entries are cleared at every CTU end. A 4x4 block reads the entry by
column after its main step and assembles once it is in, while a larger block
reads it before its main steps, which stream. A line-0 block or a block on
line 1 reads only the near words. A chroma block reads its two entry words
in one cycle.

The only reader of an entry is the block that starts at the writer's top
right or below its bottom left. An entry is not written when that reader
takes the corner elsewhere:

- The reader is the next block and a 4x4 luma block. It takes the corner
  from the bypass or from reconstruction (see below). Where it is on line 0
  or MIP, the save reads behind the entry are left out as well, because the
  bypass's short entry is all it uses.
- The next block is a 4x4 luma block left of the reader of the entry by
  column, starting at the reader's y0. Its own entry by row then serves the
  reader, and the save reads behind the entry by column are left out too.
- The reader is the block two on, and the block between is 4x4. The reader
  takes the corner from the bypass or from reference fetch's copy of the
  block two back. This is decided when the entry's turn comes, since entries
  are written last and the reader is then known in reference fetch.

Bypass and forwarding
^^^^^^^^^^^^^^^^^^^^^

A block reads the stores before the block before it is clipped. Five paths
cover what the last blocks have not written yet.

- The bypass holds the line 0 groups and the short corner entries of the last
  two 4x4 blocks. The last beat of a larger block fills both entries with
  that beat's column-line groups (two at 8 lanes where the block is at least
  8 wide), the block's last row-line group and its short corner entries. The
  corner entries are matched on the block's x0 / 4 and y0 / 4.
- The words of a main step's bank read are compared in the cycle after the
  read with the line 0 words that reconstruction has not written yet (the
  column and row slots and the words behind the column slots), and the
  newest held word replaces the bank's on a match. A main step holds its
  bank, so a word that waited in the read cycle still waits then, and a word
  clipped in the read cycle is there too.
- Reads of the luma store are compared in their read cycle with the words that
  reconstruction still holds (depth slots, the row line's depth words, and the
  luma entries in the entry stage and in the spill) and take the held word on
  a match. Where the stage and the spill hold the same address, the stage's
  word is newer and wins.
- A 4x4 block on lines 1 or 2 takes the last 4x4 luma block's samples and
  entries from reconstruction at assembly, where that block is its left,
  above or above-right neighbor.
- Reference fetch copies reconstruction's last 4x4 luma block when the next
  block assembles. A 4x4 block on lines 1 or 2 takes the block two back from
  that copy in the same way.

A line-0 4x4 block whose left or above neighbor is one of the last two 4x4
blocks takes its corner from the bypass and reads no stored entry. A 4x4
block on lines 1 or 2 whose left or above neighbor is one of the last two
4x4 luma blocks reads no entry either. Below its left neighbor nothing is
reconstructed yet but the block before, so it reads no left depth words where
that neighbor is the block before, or the block two back with a 4x4 block
between. The lower left group is then one of the last two 4x4 blocks or
unavailable. Where the block between is larger, it can be the lower left
group, which reconstruction keeps no copy of, so the left depth words are
read. The above side follows the same rule. A block right of the
above neighbor at the same top row is decoded after that neighbor, so where
the above neighbor is the block before, or the block two back with a 4x4
block between, the above-right group is one of the last two 4x4 blocks or
unavailable, and neither above group is read. An assertion in
``reference_fetch`` checks that such a group is held or unavailable.

A line-0 block other than a CCLM block reads ahead of the block before,
whatever the sizes. It reads its corner entries while the block before is
still in the array. A 4x4 block reads its main step in the cycle that the
block before offers its last beat to reconstruction, or at once where that
block is 4x4. A larger block reads its first main step already when the beat
before the last is offered, unless a line 0 word waits for its bank, which the
read would hold back so that the last beat would wait for its slot. It reads
its second step when the last beat is offered, and the third and later steps
once the block before is clipped. A first step is read again where the beat
before the last was not clipped in its read cycle, and a second step where it
comes back while the raw registers still hold the first. After one such read
the block waits for the clip, so a stalled stream does not make it read again
and again. Every beat of the block before but the last is then clipped when
the read comes back, so each of its words is in a bank, a line 0 slot or the
bypass, and an entry that the block before writes is taken from the bypass's
short entry. A luma block reads so while at most the last two blocks are
unwritten, because their entries are forwarded. Chroma entries are not
forwarded, so a chroma block reads ahead only where the block before alone is
unwritten and no Cb entry waits for its Cr block. The corner and entry reads
of a larger block leave the luma store to reconstruction while it had an
operation waiting in the cycle before, and after a larger block until that
block's save reads are done, because its first beat waits for them.

A block on lines 1 or 2 and a CCLM block read once the block before is
clipped. Every luma-store word of the last two blocks is then held in a depth
slot, the row line's depth slot, the entry stage or the spill and forwarded,
except a depth word behind a depth slot, which such a block waits for. A CCLM
block also waits until the downsampled luma of the block before is written,
and a chroma block until the block two back is written and no Cb entry waits
for its Cr block.

A 4x4 block on lines 1 or 2 after a 4x4 block may read once the block two
back is clipped, before that block's writes have landed. Every word it has
still to write then waits in a depth slot, the row line's depth slot, the
entry stage or the spill, and is forwarded. Where the block two back is
larger, its depth words behind the depth slots must have gone too. Its first
read waits while the block before has downsampled-luma writes pending,
because the beats in the array wait for those.

Reconstruction also keeps the edge samples of the 4x4 luma block two back,
so the save reads of a group that either of the last two 4x4 luma blocks
wrote are taken from registers. After a 4x4 luma block the save reads run
beside the beats. The last beat composes the entries, so it waits until the
last save read has been granted, and it takes that read's data as it comes
back in the same cycle.

The entry stage holds one block's entries. Where the stage still has entries
to write at the next block's last beat, they move to the spill, which holds
the entry by row and the entry by column of one block, and the beat goes on.
The spilled block then counts as written, because its words are forwarded.
The spill writes before the stage, and the stage's block counts as written
only once the spill is empty, so the entries land in decoding order and
before the CTU's corner clear. A last beat waits as before when the spill is
still full.

Accesses per 8-cycle slot
^^^^^^^^^^^^^^^^^^^^^^^^^

Each access below takes one cycle of the pair, in one or both halves. For a
luma 4x4 block:

.. list-table::
   :header-rows: 1
   :widths: 38 16 46

   * - access
     - cycles
     - left out when
   * - corner entry, read in S1
     - 0 to 2
     - the left or above neighbor is one of the last two 4x4 blocks, or the CTU's corner registers serve; the second cycle only when the entry by row misses
   * - depth words of line d above and left
     - 0 to 2
     - a line-0 block, the left side where the left neighbor is the block before or the block two back with a 4x4 block between, and the above side where the above neighbor is one of them or both above groups come from them (see Bypass and forwarding)
   * - save reads of the depth words of the groups the block overwrites
     - 0 to 2
     - one of the last two 4x4 luma blocks wrote the group, or the entry is left out
   * - downsampled luma, patch read
     - 0 or 1
     - every patch is the last one written in its half or has no sample of the unit yet
   * - downsampled luma, patch write
     - 1
     -
   * - column line depth words A and B
     - 1
     -
   * - row line depth words A and B
     - 1
     -
   * - entries by row and by column
     - 0 to 2
     - an entry whose reader takes the corner elsewhere (see Corner entries). From the spill they may land during the next block.
   * - total
     - 3 to 12
     -

The worst case exceeds the slot, so reconstruction keeps its writes in slots
and a beat waits only when its own slot is still full. In the pdpc run (768
luma 4x4 blocks in decoding order) every dependent luma pair issues 8 cycles
apart.

Back to back on lines 1 and 2 the slot holds, with little to spare. The
first 64x64 unit of the engine bench run ``refline`` has 256 4x4 blocks, 219
of them on lines 1 and 2. Counted per block over it from a trace of that run:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - access
     - cycles per block
   * - reads of reference fetch
     - 1.08
   * - entry writes, from the stage or the spill
     - 1.00
   * - save reads, patches, depth words
     - 4.26
   * - idle cycles of the pair
     - 1.70
   * - from block to block
     - 8.02

A fetch read and a reconstruction access share 0.02 cycles per block in
different halves, so the pair carries 6.3 cycles per block. The accesses
crowd into the cycles after each clip. After block n - 1 is clipped at cycle
C, block n's last beat at C + 8 needs, in cycles C + 1 to C + 7, the depth
words, patch and row words of block n - 1, block n's save reads and the
reads of block n + 1. Where block n needs two save reads and block n + 1
reads once, that is 7 accesses, and a patch read or a second fetch read
makes 8. Three rules make room in that window:

- Block n - 1's entries need not land in it. What the entry stage still
  holds at block n's last beat moves to the spill and is written in the next
  window, in cycles the later blocks leave free.
- The last beat takes the last save read's data as it comes back, one cycle
  earlier than from the registers.
- A block on lines 1 or 2 below the block before, or below the block two
  back after a 4x4 block, reads no above-right depth words. This saves block
  n + 1 a read in the workload's columns of 4x4 blocks.

With these, all 488 dependent 4x4 pairs of run ``refline`` (480 in its
first case, 8 in its second) issue 8 cycles apart. In the workload run every one of its 2,669
dependent 4x4 pairs issues 8 cycles apart and a CTU takes 13,288 cycles.

The banks see far less. Per slot a bank takes at most one read of the block's
main step and one line 0 write of the block before.

A luma block larger than 4x4 writes a tile set of downsampled luma for each
beat and column-line and row-line depth words on its last rows, up to one
access of the pair per beat. Reconstruction queues three tile sets, and keeps
one more place behind each column-line and depth slot for such blocks (4x4
blocks still need the slot empty). While such a block is at the head, its
depth words go ahead of a tile set that has not started its read, and its
row-line words go ahead of depth words when no depth word waits behind a
slot. Its beats then leave one per cycle.

At 4:2:2 the downsampled luma takes 352 patches, which leaves 160 words for
the context above, whose map takes 320. Revision B must therefore shrink the
corner entries or move the depth words before its map fits.

Neighbor loop timing by mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The loop above holds for 4x4 blocks of every mode whose beats start in the
cycle of ``blk_valid``. That covers planar, DC, the angular modes with PDPC,
4x4 MIP and CCLM with its picks among the first eight neighbors (every 4x4
chroma block, and ``cclm`` mode 1 up to 8x8). A block of N samples leaves
the lanes over N/LANES cycles. After a 4x4 block its dependent 4x4 successor
issues 2 + P + N/LANES cycles later, as drawn above. The design does not meet
that interval in two cases, and the lanes then stand idle between the blocks:

- A successor with S = max(W, H)/4 main steps, S at least 2, assembles one
  step per cycle and loads its last window a cycle after its last step, so
  its first beat comes S cycles later than that of a 4x4 block.
- After a larger block, a 4x4 successor reads its main step on the last beat
  and assembles one cycle later than in the loop above. So does a larger
  successor where a line 0 word still waits for its bank at the beat before
  the last. That is the case after a block 4 wide, whose row-line word
  comes on the beat before that, and after a block whose last row takes
  more than two beats (see Bypass and forwarding).

A planar 8x8 block after the planar 8x8 block to its left therefore follows it
by 16 cycles at 8 lanes and 24 at 4 lanes, against 14 and 22. Reconstruction
adds a cycle or more where a larger luma block waits for its save reads, which
follow the depth words of a larger block before it. In the engine bench's
workload run the dependent pairs after a planar or DC luma block of 32 samples
(8x4 and 4x8) come 2 to 6 cycles over 2 + P + N/LANES, and in the top bench's
``block_rate`` run those after 8x8, 16x16 and 32x32 blocks come 2, 4 and 9
cycles over. The figure ``dependent_excess`` reports the worst. A block on
lines 1 or 2 or a CCLM block after a larger block starts its reads in the
cycle after that block's last clip, so its corner, entry and main reads still
come between that clip and its assembly.

The other cases take sequencer cycles before their first beat:

- A CCLM block beyond those sizes reads one above and one left pick per cycle
  through the windows, two or four cycles.
- A MIP block larger than 4x4, 8x4 and 4x8 among them, sums its boundary over max(W, H)/LANES cycles
  (at least one), waits one cycle for the sums, runs its reduced samples LANES/2 at a time
  through P2, and waits two cycles for the last of them. An 8x8 block (16
  reduced samples) takes 1 + 1 + 4 + 2 = 8 cycles at 8 lanes and
  2 + 1 + 8 + 2 = 13 cycles at 4 lanes.
- DC sums its boundary over max(W, H)/LANES cycles (at least one), and its
  first beat goes with the last sum, so it adds one cycle less than that.
- A negative angle on a side longer than 4 fills the main line's extension
  one entry per cycle beside the beats, and a beat that reaches an unfilled
  entry waits for it.
- A beat whose lanes do not all fit one window (sparse wide angles, long
  boundary projections) takes further passes, two cycles each. No 4x4 beat
  needed one in any engine bench run.

A CCLM beat also waits in P3 until the block's downsampled luma arrives. So
the co-located reads start in the block's first assembly cycle, when the
block before is clipped, and a new block's first read waits while they ask
for the pair. A 4x4 CCLM block still follows the block before 9 or 10 cycles
later in the workload run, because its neighbors' gather leaves reference
fetch after its own windows. The CCLM parameters follow the block's first
beat through the array: picks in P1, extremes in P2, the slope in P3, and
the offset beside the lanes' own products in P4.

Row interlock
-------------

Engine e takes rows e, e + 4, e + 8 and so on. CTU (r, c) reads above-line
records c and c + 1, and record c + 1 is written when CTU (r - 1, c + 1) ends.
So row r may start column c when row r - 1 has finished min(c + 2, WIDTH)
CTUs. Row 0 needs no permission, and a row whose engine has moved on to a
later row counts as complete. The interlock keeps this rule per row. It holds
each engine's current row and the number of CTUs it has finished in it. The
port-level rule, with what the rows of a disabled engine count as, is in the
interface specification, section Row interlock at the top.

The engine's own writes are the one case that the rule does not order. CTU
(r, c) overwrites record c when it ends, but CTU (r, c + 1) needs the last
samples of the old record c as its above-left corner. The engine keeps them in
registers when it reads the record.

The permission for the next CTU changes with the engine's own ``ctu_done``, so
the level that the engine saw before the pulse is stale. Take row r - 1 with
columns 0 to 5 written and stalled. Row r finishes column 4 and pulses
``ctu_done``. Its old ``ctu_allow`` was the permission for column 4, and if the
engine started column 5 on it, it would read record 6, which still holds row
r - 2. The update runs through these registers, counted in ``core_clk``
cycles from the pulse:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - register
   * - 0
     - ``ctu_done``, the engine's output register
   * - 1
     - the interlock's input register
   * - 2
     - the engine's row and count in the interlock (row and count change together at the end of a row)
   * - 3
     - ``ctu_allow``, the interlock's output register
   * - 4
     - the engine's pin register of ``ctu_allow``
   * - 6
     - first cycle in which the scheduler can start the next CTU

There is no port slice on ``ctu_done`` or ``ctu_allow``, because both ends
are already registers. The scheduler ignores the pin register for five cycles
after the pulse, which leaves two cycles of margin. An assertion in the
scheduler fires if a CTU starts in the cycle of the pulse or in the five after
it. The bench checks the outcome, the above-line data of every CTU against the
model, in the ``interlock`` run.

A rule kept per engine deadlocks at the first change of row. Take 60 columns
with the rule "engine e may start column c when engine e - 1 has finished
c + 2 CTUs of its current row". Engine 0 is stalled on row 4 (say by the
in-loop filter's backpressure) with 7 CTUs finished, while engine 3 finishes
row 3 and starts row 7:

.. list-table::
   :header-rows: 1
   :widths: 10 8 14 16 52

   * - engine
     - row
     - finished
     - waits at column
     - condition under the per-engine rule
   * - 0
     - 4
     - 7
     - 7
     - engine 3 has finished 9, but engine 3's count now belongs to row 7
   * - 1
     - 5
     - 6
     - 6
     - engine 0 has finished 8
   * - 2
     - 6
     - 5
     - 5
     - engine 1 has finished 7
   * - 3
     - 7
     - 4
     - 4
     - engine 2 has finished 6

Each engine waits on the next in a cycle, and the picture stops. Under the
per-row rule engine 0 asks about row 3, whose engine has moved on to row 7, so
row 3 counts as complete and engine 0 goes on. Every wait in the per-row rule
points from a row to a lower row, so the lowest unfinished row does not wait and
the picture completes.

Resets
------

The outcome at the ports and registers is given in the interface
specification, section Resets. The design behind it:

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - 
     - ``fabric_rst_n`` alone
     - ``core_rst_n`` alone
   * - reset
     - register block and the fabric side of the crossings (the holding register and the synchronizers have no reset)
     - engines, slices, above-line arbiter, interlock and the core side of the crossings
   * - untouched
     - the running picture, the held configuration and both streams
     - registers, including ``FORMAT``, ``PIC_SIZE`` and ``CTRL.ENGINE_EN``
   * - ports during reset
     - ``ahb_hreadyout`` stays 1, and no write is taken
     - ``cmd{e}_ready`` and ``rec{e}_valid`` are gated low by the port gates, which the raw reset sets at the assertion
   * - pending start
     - the request falls, so it is lost unless the core side had already taken it
     - the acknowledge falls, and a request still raised is taken after release
   * - after release
     - a NONSEQ transfer is served in the first ``fabric_clk`` cycle, and a new start waits for the echo and the acknowledge of the old request to fall
     - the ports open after the engines' reset has been released, and the core domain waits for a start
   * - reported
     - nothing
     - ``ERROR.CORE_RESET`` is set through a status synchronizer

The synchronous resets behind a stream port are released over several
edges, because the engines take the synchronizer's output through their own
pin register and the strips through ``ports_release`` and the two flops of
their gates. Counted in ``core_clk`` rising edges after ``core_rst_n`` rises:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - edge
     - event
   * - 1
     - the synchronizer's first flop leaves reset
   * - 2
     - the synchronizer's output rises. Last reset edge of the spine slices, the arbiter, the interlock and the core side of the crossings
   * - 3
     - last reset edge of the engines (front end, scheduler, output stage). ``ports_release`` rises after this edge
   * - 4
     - the gates' first flops take ``ports_release``. The command enables take ``cfg_enable``
   * - 5
     - last reset edge of the strip slices. The port gates open after this edge
   * - 6
     - first transfer on a top port, into a slice
   * - 7
     - first command beat into an engine's pin register

At assertion the gates close the ports at once, while the slices reset at the
next edge and the engines at the one after it. A beat that was already in a
slice or an engine's pin register is lost with the picture.

The above-line store's contents are not cleared by either reset. Every record
that a picture reads is written by the same picture first, except where no
enabled row is above the reading row (interface specification, section Picture
start and configuration).

Throughput
----------

A CTU of 4x4 blocks at 4:2:0 has 1,024 luma blocks. The minimum chroma size
keeps one 4x4 Cb and one 4x4 Cr block per 8x8 luma region, so the CTU has 256
regions of six dependent blocks, 1,536 blocks. At the 8-cycle bound they take
12,288 cycles, which the 8-cycle loop of 8 lanes meets with no cycle
spare (see Neighbor loop).

- The command stream carries one command and two residual beats per 4x4
  block, 0.375 beats per cycle at the bound. The reconstruction stream carries
  two beats per block, 0.25 per cycle.
- Before the first block of a CTU in every row but row 0 the engine reads 31
  above-line words, and it requests each word only after the one before has
  arrived and been unpacked. A read takes 9 cycles from one request to the
  next: one to present the request, one to the grant, the top's two from grant
  to data, two for the engine's pin register and sequencer, and three to
  unpack the word's groups. The five words that hold four groups (words 4, 9,
  14 and 19 of record c and word 4 of record c + 1) take 10. The 31 reads take
  284 cycles and hold the CTU's first block back by 286 cycles against a CTU
  of row 0 (run records, above-line reads).
- With four engines requesting, the other three can be granted ahead of any
  read, which costs it 3 cycles more. The reads then hold a CTU back by at
  most 286 + 31 x 3 = 379 cycles.
- A block larger than 4x4 leaves the lanes one beat per cycle, N/LANES
  cycles for N samples, apart from the cases of Neighbor loop timing by
  mode. At 8 lanes luma blocks of 8x8, 16x16, 32x32 and 64x64 take 8, 32,
  128 and 512 cycles in the top bench's ``block_rate`` run.

An 8K picture (7,680 x 4,320) is 60 CTUs wide and 34 rows high. At 120 frames
per second and 900 MHz a picture has 7,500,000 cycles. Rows are dealt in turn,
so engines 0 and 1 get nine rows (540 CTUs) and engines 2 and 3 eight. Spread
over 8.5 rows an engine would have 14,705 cycles per CTU, which is the
requirements' 14,700. With nine rows it has 7,500,000 / 540 = 13,888, which is
the locked goal of the workload's ``ctu_cycles`` figure.

Frame time
~~~~~~~~~~

The steady-state figure leaves out the picture's start and end, where rows
wait on the interlock. We take every CTU as T cycles and apply the rule of the
Row interlock section.

- Rows 1 to 3 each wait for their predecessor to finish 2 CTUs, so they start
  at 2T, 4T and 6T.
- Row 4 can start at 60T, when engine 0 is free. Row 3 finished its second CTU
  at 8T, so row 4 does not wait. Rows 5 to 7 start at 62T, 64T and 66T, each
  when its engine is free and its predecessor has finished 2 CTUs.
- In general row 4k + e starts at (60k + 2e)T. Within a row no column waits,
  because each row runs 2 CTUs behind its predecessor at the same rate.
  Column 58 of a row needs all 60 CTUs of the row before, and these finish
  just as it is due.

.. list-table::
   :header-rows: 1
   :widths: 12 28 22 38

   * - engine
     - rows
     - first row starts
     - last row ends
   * - 0
     - 0, 4, ..., 32 (nine)
     - 0
     - 540T
   * - 1
     - 1, 5, ..., 33 (nine)
     - 2T
     - 542T
   * - 2
     - 2, 6, ..., 30 (eight)
     - 4T
     - 484T
   * - 3
     - 3, 7, ..., 31 (eight)
     - 6T
     - 486T

The picture takes 542T. Start and end cost two CTU times beyond the 540 of
the steady-state budget.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - T (cycles per CTU)
     - picture (cycles)
     - against 7,500,000
     - result
   * - 12,288
     - 6,660,096
     - 839,904 spare (11.2%)
     - holds
   * - 13,888
     - 7,527,296
     - 27,296 over (0.36%)
     - fails
   * - 13,837
     - 7,499,654
     - 346 spare
     - holds

The budget holds at the 8-cycle bound of 12,288 cycles per CTU, and still
holds with the above-line reads added at their worst of 379 cycles (12,667
cycles per CTU, 6,865,514 per picture). It does not hold at the locked goal of
13,888 once start and end are included. The picture needs at most 13,837
cycles per CTU, and verification holds the workload's ``ctu_cycles`` figure to
that bound as well as to the locked goal. The start handshake and the
pipeline's fill and drain add a few tens of cycles, which we neglect.

In the top bench's ``workload`` run a CTU of 4x4 blocks takes 12,900 cycles in
row 0, which reads nothing, and at most 13,190 in rows 1 to 3. At 13,190
cycles per CTU a picture takes 7,148,980 cycles, so the measured design holds
both bounds.

The same run plays a CTU of 8x4 and a CTU of 4x8 luma blocks in row 1, each
with 512 luma and 512 chroma blocks of 4x4. Nearly every luma block uses the
one before, and it follows it by 2 to 6 cycles more than 2 + P + N/LANES
(Neighbor loop timing by mode). The CTUs take 11,015 and 11,547 cycles at the
top and 11,115 and 11,592 in the engine bench. The engine bench's workload
run also plays these CTUs with every luma block below the CTU's first row of
blocks on reference line 1 or 2. Such a block starts its reads only once the
block before is clipped and takes two cycles per main step, so the CTU of 8x4
blocks takes 14,216 cycles and that of 4x8 blocks 13,882. The first is over
both bounds, and the design does not meet the frame time with it (7,705,072
cycles at 542 CTU times). CTUs of 8x4 and 4x8 MIP blocks, which take the
boundary sums and matrix passes of larger MIP blocks, were measured outside
the benches at 14,854 to 15,551 cycles.

The last row of a 4,320-line picture is 96 lines high, so its CTUs carry three
quarters of the blocks. That shortens the picture to 541.5T and moves the
bound to 13,850. We keep the full-row figure, and the conclusion is the same.

Chroma formats
--------------

The ``FORMAT.CHROMA`` register and the ``cfg_chroma_format`` pins carry the
chroma format in both revisions (interface specification, section Registers).

- Revision A reconstructs 4:2:0. Every other code is reported as unsupported
  in ``stat_error[0]`` by each enabled engine and seen as ``ERROR.FORMAT``.
- Revision B adds 4:2:2. It brings the 4:2:2 chroma mode mapping of H.266
  section 8.4.3, the 4:2:2 neighbor and CCLM geometry, and a rule keeping
  chroma blocks at least 4 wide, which changes the scheduler's grouping on the
  loop path. The SRAMs are already sized for 4:2:2, and no pin changes.

With 4x4 luma blocks, an 8x8 luma region at 4:2:2 keeps one 4x8 block per
chroma component. That block leaves the lanes in 32/LANES cycles, so its
dependent successor issues 2 + 4 + 4 = 10 cycles later at 8 lanes. A CTU then
takes 256 x (4 x 8 + 2 x 10) = 13,312 cycles. The 4:2:2 rate
is 8K60, which gives 15,000,000 / 542 = 27,675 cycles per CTU with start and
end included.

Revision B
----------

The 4:2:2 drop is delivered as an ECO on revision A.

- The RTL and test changes are a patch in ``eco/``, which make applies to a
  copy. Revision A's RTL and scripts stay as they are, so make rebuilds its
  database.
- The engine is re-implemented from revision A's floorplan database with the
  outline, pins, macros and grid kept. Utilization must stay at or below 56%.
- Revision B has its own sign-off configuration, with the same limits, a
  ``[frozen]`` table and its own targets.
- The top's netlist and layout stay as they are and are signed off again with
  revision B's engine views.
- The top cannot take a buffer in revision B. Revision A therefore records
  the clock arrival at the engine's port registers at each corner and keeps
  their clock branch fixed, and revision B must land within 5 ps of it.
  Revision A closes the top-to-engine crossings with at least 30 ps of hold
  slack both ways in flat timing.

Verification
------------

The reference model (``model/``) implements this specification and the
interface specification. The generator writes every test case from fixed
seeds into ``tests/cases/``, for the engine and for the top, and refuses a
CTU whose blocks break the decoding order before it decodes or writes any of
it. Each level has a self-checking SystemVerilog testbench that feeds the
command streams and compares every reconstruction beat, and the above-line
store at the end, against the model. The top's bench runs all four engines.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - bench
     - run
     - what it covers
   * - engine
     - ``workload``
     - CTUs of 4x4 blocks back to back, printing ``FIGURE ctu_cycles`` and ``FIGURE issue_interval``, and the activity for power
   * - engine
     - ``modes``
     - every mode and block size
   * - engine
     - ``pdpc``
     - planar and angular 4x4 blocks with PDPC back to back, each issue interval checked against 8
   * - engine
     - ``refline``
     - reference lines 1 and 2 on 4x4 blocks back to back, each issue interval checked against 8, then after a reset a short case of 4x4 blocks on lines 1 and 2 with modes 2 to 13 that read their left line from the 8x4 block decoded just before them
   * - engine
     - ``mip``
     - MIP of every size, back to back
   * - engine
     - ``cclm``
     - the three CCLM modes after the region's luma, then a picture of one CTU played twice with no reset between, so that the second starts at the coordinates of the first one's CTU, then a Cb block whose four picks tie in luma, so that the pick order of H.266 decides the chroma averages
   * - engine
     - ``corner``
     - diagonal modes on the first block of every CTU in rows after the first
   * - engine
     - ``edge``
     - row 0 of a picture two CTUs wide, with CCLM chroma blocks on the picture's top edge, and strips 64 samples long on reference lines 1 and 2 with the widest angles, then pictures one CTU wide and 56, 64, 8 and 16 lines high with no reset between, whose first blocks must not take the picture before as available
   * - engine
     - ``ring``
     - residual ring near full with sustained reconstruction backpressure
   * - engine
     - ``backpressure``
     - random gaps and stalls on both streams and random above-line grant delays
   * - engine
     - ``reset``
     - two resets of ``core_rst_n`` in mid-traffic, with a beat offered in the first cycle after each release
   * - engine
     - ``errors``
     - command errors, MIP modes above their size class's range (no error, framing only), illegal sizes that need padding words (1x8 luma, 2x16 chroma), ``cclm`` on a luma block and on a block sent with ``comp`` 3 (framing only), ``mip`` and ``ref_idx`` on chroma blocks (framing only, with the CCLM blocks after them checked), and an unsupported chroma format with the stream offered, which must take no command until the format is 4:2:0
   * - top
     - ``workload``
     - four engines on CTUs of 4x4 blocks, printing ``FIGURE ctu_cycles``, with every dependent 4x4 pair of every engine checked against 8 cycles
   * - top
     - ``interlock``
     - a picture of at least nine rows with engines stalled by different amounts, then a picture with engine 2 disabled and ``rec3_ready`` low a third of the time, whose rows 1 and 3 must read the records as row 0 and row 1 left them
   * - top
     - ``backpressure``
     - random gaps, holds and stalls on every engine's streams
   * - top
     - ``block_rate``
     - one row of luma blocks of 8x8 to 64x64 (planar and angles without extra passes) with every output ready, printing ``FIGURE luma_block_excess``, the most cycles over N/LANES that any of them takes
   * - top
     - ``registers``
     - every register, AHB access at full rate, a start during a running picture
   * - top
     - ``core_reset``
     - ``core_rst_n`` alone in mid-traffic, with a beat on every stream in the first cycle after release, then once with ``test_mode`` high, then a start held through a reset that begins a picture with engine 0 disabled, whose row 1 starts at once from the records that the picture before the reset left
   * - top
     - ``fabric_reset``
     - ``fabric_rst_n`` alone during a picture, with a NONSEQ in the first cycle after release
   * - top
     - ``wide``
     - a picture 39 CTUs wide, so that the last record lies partly in above-line bank 3, with every sample of every record reaching an output (an extra bench run)

The workload's figures are held to the locked goals (``ctu_cycles`` at most
13,888, ``issue_interval`` at most 8) and to the frame-time bound of 13,837.
``luma_block_excess`` is held to 0.

Sign-off is the installed ``signoff`` command, with one configuration per level
and one for revision B. It runs the benches on the RTL and on the netlists,
coverage, mutants, equivalence, clock-domain crossings, timing in both modes at
the slow and fast corners, electrical rules, placement, routing, the grid and
IR drop, DRC and LVS. CI runs ``signoff run --only lock,design,bench`` with
mutants and coverage, ``signoff run --early`` on every level, and the flow
through global placement. ``make signoff`` rebuilds every level from a clean
checkout to GDS, revision B included, and runs the command and our own
scripts. These cover the rest:

- a scan shift simulation through every chain,
- a four-state simulation in Icarus in which no control output is unknown after
  reset,
- flat timing across the hierarchy, including the hold slack of the
  top-to-engine crossings,
- a comparison of the port-register clock arrivals of revisions A and B,
- the floorplan check in CI (utilization, keep-outs, pin sides, macro
  orientation, chains, routing layers).

Estimates
---------

These figures are estimates and are marked so wherever they are reported:

- every SRAM timing figure and every slack through an SRAM, because the SRAM
  views are typical only and carry the 10% derate,
- the SRAM power (5, 3 and 1 mW per macro) and so the IR-drop figures,
- the cell counts, cell areas, utilization and band densities of the
  Floorplan section, until the first synthesis and placement replace them,
- the frame time, which rests on equal CTU times and on the measured
  ``ctu_cycles``.
