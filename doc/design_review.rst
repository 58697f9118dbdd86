Design review
=============

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. Each finding came with a failing case worked
through the plan, and the plan was fixed before the RTL was started. The
specification describes the design as fixed. Any later change to the
architecture is reviewed the same way and gets a row in this table.

R1 to R11 are the first review. R12 records the change of the engine's
outline after the first synthesis. R13 to R15 come from a second review of
the plan, made by reading only, and each was then run on the design with the
test in its last column. R13 held already. R15 failed on the design before
its fix. R14's bench run passed on the design before its fix, but a separate
simulation of the crossing alone with random fabric resets, which is not kept
in the repository, lost a start written just after the reset in 148 of 4,000
trials before the fix and in none after it.
R17 is a fault in the RTL that a bench case with a second picture found. Its
test failed on the design before the fix. R19 to R22 come from the review of
the reads ahead of the block before in reference fetch, which worked cases
cycle by cycle through the specification and played them in the benches and
in scratch cases outside the repository. It found no wrong samples, hang or
unresolved bank conflict in 17 random streams under five stream settings,
at 8 and 4 lanes, and in the reset run. R19 fails in the engine bench. R20
to R22 were seen in scratch cases only and are open.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 31 27

   * - 
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Four 32x46 banks hold 512 samples, but a CTU's line 0 context is 643 samples at 4:2:0 and 771 at 4:2:2, and reference lines 1 and 2 add 512. Holding the rest in flops would cost about 2,000 um2, which the engine does not have.
     - high
     - Planned: the banks hold line 0 of the current 64x64 unit (515 samples at 4:2:0, the three corners in registers), and lines 1 and 2, the 4:2:2 chroma overflow and the context across units go to the free words of the downsampled-luma pair. As built, the banks hold line 0 of the CTU as 4-sample groups with a position marker, and the pair holds the unit's downsampled luma, the deeper lines, corner entries and the groups beyond the CTU's right edge (the specification, section Neighbor store). Blocks on lines 1 and 2 take the corner and depth words of the last two 4x4 luma blocks from registers, read one corner entry pair otherwise, and no entry is written whose reader takes the corner elsewhere. Entries still waiting at the next block's last beat move to a spill register and are forwarded, so back to back such blocks issue 8 cycles apart. At 4:2:2 the map is 320 words short, which stays open for revision B.
     - The storage map and access count of the specification, section Neighbor store. Engine bench run ``refline`` against the model, with every issue interval checked against 8.
   * - R2
     - With one 4-tap multiply-accumulate per lane, planar with PDPC needs two passes, so a 4x4 block leaves in 32/LANES cycles and the loop needs 8 cycles at 8 lanes and 12 at 4 lanes.
     - high
     - Each lane has a multiply stage and a weighting stage (PDPC by shifts and one 7-bit multiply, MIP upsampling), so P = 2. MIP of 8x8 and larger takes extra multiply passes, counted in the specification.
     - Engine bench run ``pdpc``, with every issue interval checked against 8, and ``issue_interval`` of the workload run in signoff's goals check. The cell count at first synthesis in signoff's size check.
   * - R3
     - Row 1, column 5. The above-left corner (639, 127) is the last luma sample of record 4, which the same engine overwrote with row 1's bottom row when it finished column 4. Mode 34 on the CTU's first 4x4 block predicts from the wrong sample, and Cb and Cr fail alike.
     - high
     - The engine keeps the last luma, Cb and Cr samples of each record it reads and uses them as the next CTU's corner.
     - Engine bench run ``corner`` against the model.
   * - R4
     - 60 columns. Engine 3 finishes row 3 and starts row 7 while engine 0 is on row 4 at column 7. Engine 0 waits for engine 3 to finish column 8, but engine 3's count now belongs to row 7, and all four engines stop.
     - high
     - The interlock keeps the rule per row. It holds each engine's row and finished count. Row r may start column c when row r - 1 has finished min(c + 2, WIDTH) CTUs, row 0 needs none, and a row whose engine has moved on counts as complete.
     - Top bench run ``interlock``, a picture of at least nine rows with engines stalled by different amounts, checking every beat against the model and that every row finishes.
   * - R5
     - With a two-stage synchronizer and synchronous resets, ``cmd{e}_ready`` stays high for three edges after ``core_rst_n`` falls, so up to three beats per port are taken and lost. A register block released two edges after HRESETn drops a NONSEQ in the first cycle after reset.
     - high
     - The core reset closes ``cmd{e}_ready`` and ``rec{e}_valid`` at once through a two-flop gate beside each port, asserted asynchronously (``DFFASRHQNx1``, off the chains) like the reset synchronizer, and the gates open only after the synchronizer has released (row R15). ``fabric_rst_n`` is the AHB HRESETn, released synchronously by the system, and the register block uses it directly.
     - Engine bench run ``reset``. Top bench runs ``core_reset`` and ``fabric_reset``, each in mid-traffic with an access in the first cycle after release.
   * - R6
     - Revision B re-places the engine and rebuilds its clock tree. A 40 ps shift of a block's latency has left a top on this kit 27 ps short on hold, and the frozen top can take no buffer.
     - high
     - Revision A records the clock arrival at the engine's port registers per corner and keeps their branch fixed. Revision B lands within 5 ps of it. Revision A closes the top-to-engine crossings with at least 30 ps of hold slack both ways in flat timing.
     - The flat timing script at revision A (crossing hold slack). The arrival comparison script between revisions A and B.
   * - R7
     - Five macro columns with their own 7 um channels take 118.6 of 153 um. The 2,810 um2 of cells outside the channels must fit a 34 x 90 um band, 99% local density.
     - high
     - The residual banks go in two mirrored pairs, each facing one shared channel, so the comb is about 105 um wide. The engine grows to about 158 x 93 um and the band is at about 60%.
     - The floorplan check in CI (utilization, keep-outs). The first placement's density and congestion maps in the run records.
   * - R8
     - 912 SRAM inputs need three to five hold buffers each against 50 ps of hold, about 330 um2. At 153 x 90 um revision A lands at 56% and revision B at 60%, over its cap with the outline frozen.
     - high
     - The outline is sized from routed area (about 3,730 um2 of cells), so 158 x 93 um gives about 51% at revision A and 55% at revision B. The outline is fixed at RTL freeze from measured area.
     - The floorplan check's utilization on the routed engine at freeze and on revision B.
   * - R9
     - The plan's split left the top too little of the 3%. SRAM power alone is 2.2 W/mm2 over the engine's first outline, and an M9 mesh on this kit fed 50 um apart drops 1.3% to 2.7% at 1.6 W/mm2, more at this density, while the engine's own drop is about 0.2%.
     - medium
     - The 3% is shared as 0.5% to the engine and 2.5% to the top, with pad-sized feed areas about 40 um apart.
     - signoff's ir check at both levels, with the feed points in the top's configuration.
   * - R10
     - Word w is in bank w mod 4. With the ring holding words 100 to 105, the lanes read 100 and 101 while the front end writes 104 and 105, so banks 0 and 1 each get two accesses in one cycle.
     - medium
     - A bank compare every cycle. The read goes first, the write waits one cycle in the front end's input register, and the lanes read at least two words ahead.
     - Engine bench run ``ring`` against the model, and signoff's mutants check on the bank compare.
   * - R11
     - 34 CTU rows dealt in turn give engines 0 and 1 nine rows, 540 CTUs in 7,500,000 cycles, so 13,888 cycles per CTU and not the 14,700 that 8.5 rows allow.
     - medium
     - The locked goal on ``ctu_cycles`` is 13,888. The specification's frame-time estimate adds picture start and end. They cost two CTU times (542 in all), so the picture needs at most 13,837 cycles per CTU, and the figure is held to that bound too.
     - The workload runs' ``ctu_cycles`` at engine and top, in signoff's goals check, and against 13,837.
   * - R12
     - The first synthesis of the engine gave about 160,000 cells (about 18,000 um2 of cells) against the plan's 24,000. The plan's 158 x 93 um outline cannot hold them, and global placement there stops at several times the available density.
     - high
     - The cell count stays open. The outline is sized from the measured area, keeping the plan's 1.7:1 shape and comb: 297.0 x 174.7 um for 50% utilization at placement (65% at the first trial outline of 265.3 x 156.1 um), and the top is scaled to match. The causes (wide sample windows and per-lane logic held in flops) are listed in the run records.
     - signoff's size check and the engine sizing records in runs/.
   * - R13
     - Row r - 1 has written columns 0 to 5 and stalls. Row r finishes column 4 and pulses ``ctu_done``. The interlock needs some cycles to lower ``ctu_allow``, so an engine that starts a CTU whenever ``ctu_allow`` is high starts column 5 on the permission for column 4 and loads record 6, which still holds row r - 2. The same happens at a change of row.
     - high
     - Already in the design. The top updates ``ctu_allow`` three cycles after ``ctu_done``, the engine's pin register shows it one cycle later, and the engine ignores ``ctu_allow`` for five cycles after its own ``ctu_done``. An assertion in the region scheduler fires if a CTU starts inside that window.
     - Engine bench run ``corner``: the above-line responder holds ``ctu_allow`` high but stale for three cycles after every ``ctu_done`` and fails any read for a CTU that ``ctu_allow`` has not allowed. Top bench run ``interlock``: a three-column picture whose row 0 is held at column 2 while row 1 finishes column 0, and the nine-row picture at every change of row, both checked against the model.
   * - R14
     - Software has written a configuration and ``CTRL.START``, and the request to ``core_clk`` is high. ``fabric_rst_n`` asserts alone. If the core captures the configuration while the fabric side clears it, it can start a picture of zero or wrong width that never ends.
     - high
     - The configuration crosses from a holding register without reset, loaded only while the request, its echo from the core side and the synchronized acknowledge are all low. The acknowledge and echo synchronizers have no reset, so a new request cannot be answered by the old acknowledge. The core gets the whole configuration of the last start or none.
     - Top bench run ``fabric_reset``: a fabric reset at six offsets from the start write, either the whole picture or none, checked through the registers and against the model, then a new start.
   * - R15
     - A sender holds ``cmd{e}_valid`` with a block command while ``core_rst_n`` rises. The synchronizer output opens the port gate one cycle before the engine's own synchronous reset has acted, so the command is taken and then cleared, and the residual beats that follow have no command.
     - high
     - Every stream port has its own gate in its strip, a chain of two flops that the raw ``core_rst_n`` closes at once. The gates take the synchronized reset one edge late through ``ports_release`` and open after the engines' pin registers and the strip slices have left reset. The first transfer is at the sixth ``core_clk`` edge after ``core_rst_n`` rises.
     - Top bench, every run: ``cmd{e}_ready`` and ``rec{e}_valid`` low at the assertion, at every edge of the reset and through the fifth edge after it. Top bench run ``core_reset``: a block command held across the release, with resets at two points of the picture. Engine bench run ``reset``: ``cmd_ready`` and ``rec_valid`` at every edge of the reset, and a head beat held across the release.
   * - R16
     - At the first trial outline the residual pairs face 7 um channels, and each macro keeps 1.08 um free. The detailed router found no path in every worker along the pin edges of residual banks 0, 2 and 3 and of the east neighbor banks (``DRT-0255``), which ends the route. Global route needed overflow in the channel between banks 2 and 3, and the clock nets that detoured there cost 250 ps of hold.
     - high
     - The channels are 10 um and each macro keeps 2.16 um free on its east and west sides, inside the same outline, which the lane band gives up. Global route then had no overflow and hold was -73 ps at FF (run ``engine_route_channels``), but the router still stopped at two pin edges. Every SRAM pin had lain between two M4 tracks, so each macro now moves by whole rows until its M4 pins are on the tracks, and the router then passed the point where it had stopped (run ``engine_route_pins``). The comb split around the lane array, the architecture's other option, is not tried.
     - The engine's global route (no overflow, the stage fails otherwise) and detailed route, run records of the engine route of ``a2ddc8a`` and with the wider channels; the floorplan check's keep-out item.
   * - R17
     - A picture is one CTU wide and two rows high, and a pending start begins the next picture as it ends, so engine 1's first CTU of the new picture, (1, 0), has the coordinates of its last CTU of the picture before. The first luma block of the new picture lies in another 64x64 unit than the engine's last block, and reconstruction, which told a unit change within a CTU by the CTU's coordinates, copied the old unit's bottom row of downsampled luma over the row that the CTU's above-line load had just written. A CCLM chroma block on the CTU's top edge then predicted from the old picture's samples (top bench run ``registers`` with one block per unit in row 0 of its case, at engine 1's first CCLM block of the second picture).
     - medium
     - Reconstruction marks the unit's CTU as closed when the CTU's last block (``ctu_last``) leaves it, and after that a unit change copies only the right column, as at any new CTU.
     - Engine bench run ``cclm``: a CTU of row 1 in a picture one CTU wide, with a 32x32 CCLM chroma block in every unit, played twice with no reset between and checked against the model both times (run record of the second picture).
   * - R18
     - At the engine outline of 297 um, engine 3's ``cmd_ready`` leaves 1,049 ps after the engine's clock pin, crosses the spine and the west engine (about 370 um, 552 ps of buffered wire) and drives the enables of all 129 flops of its strip slice. Setup misses by 207 ps after the top's tree (run record of the top at the new outline). Engines 0 and 1 cross their own engine the same way.
     - medium
     - A second two-entry slice per command bus in the spine, beside the engine's pins, so that the strip slice sees only a registered ``in_ready``. One more cycle of latency on the command path and no change at the ports. The top's ``scan_out`` bits of the engines' chains are gated by ``test_mode``, as ``scan_in`` is, so that no functional path runs from an engine's last scan flop to the south edge (-219 ps).
     - Every run of the top bench (``ctu_cycles`` unchanged at 13,190), the top's flow after its tree and global route.
   * - R19
     - A CTU of 8x4 luma blocks on reference lines 1 and 2 in row 1 takes 14,216 cycles (the 4x8 CTU 13,882), over the goal of 13,888 and the 13,837 of the frame time. A block on lines 1 or 2 after a larger block starts its corner, entry and main reads once that block is clipped and takes two cycles per main step, so such 8x4 blocks come 17 to 24 cycles apart, mostly 18, against 10.
     - high
     - Not fixed. Such a block could read its corner and first main step ahead of the last clip, since the depth words are forwarded from the depth slots.
     - Engine run ``workload`` plays ``engine/split_lines``; the goal ``bench_ctu_cycles`` fails (signoff/pending).
   * - R20
     - MIP blocks of 8x4 and 4x8 take the boundary sums and matrix passes that the specification gives for 8x8 and larger. A CTU of 8x4 MIP luma blocks takes 14,854 to 14,971 cycles, of 4x8 blocks 15,436 to 15,551, and of 8x4 blocks with CCLM on every chroma block 15,786 to 15,903, all over the requirement's 14,700 (19,241 to 19,358 before the reads ahead).
     - high
     - Not fixed, and not yet stated in the specification.
     - Scratch cases only; no bench run plays such a CTU.
   * - R21
     - A 4x4 line-0 block to the right of a larger block on the same top row comes two cycles after the interval of the 4x4 loop, not one as the specification states (an 8x4 block at (36, 12) and a 4x4 block at (44, 12) come 12 cycles apart; 51 of 52 such pairs). Its corner read ahead finds no entry by row, which the block before has not yet written, and it reads the entry after the last beat.
     - low
     - Not fixed. The corner could come from the short entry of a larger block in the bypass.
     - Scratch case only.
   * - R22
     - A CTU of 4x4 blocks with CCLM on every chroma block takes 13,732 to 13,849 cycles, and 13,853 with reference lines 1 and 2 on its luma blocks: over the frame time's 13,837, under the goal of 13,888.
     - low
     - Not fixed.
     - Scratch cases only.
