Project checks
==============

The installed ``signoff`` command judges most of the block. A few targets
and rules of the specification are outside what it measures, so we check
them with short scripts of our own. ``make own-checks`` runs all of them
after the flow, on each level's final database. Every check runs even when an
earlier one fails, and the target fails at the end if any failed.

.. list-table::
   :header-rows: 1
   :widths: 16 26 58

   * - check
     - make target
     - passes when
   * - flat timing
     - ``check-flat-timing-SS``, ``-FF``
     - every crossing between the top and an engine has at least 30 ps of hold slack and no negative setup slack, both ways, with both levels read from their SPEF
   * - scan shift
     - ``check-scan-LEVEL``
     - every chain passes a random pattern from ``scan_in`` to ``scan_out`` unchanged apart from its inversion, and the chain lengths add up to the level's scan flops
   * - control outputs after reset
     - ``check-x-LEVEL``
     - no control output is unknown (X or Z) in the 100 cycles after the resets are released
   * - SLVT share
     - ``check-vt-LEVEL``
     - at most 25% of the level's cells are SLVT
   * - clock trees
     - ``check-clock-LEVEL-CORNER``
     - every clock reaches its registers at SS, TT and FF, and with ``ARRIVAL_REFERENCE`` set, the engine's port registers are clocked within 5 ps of the recorded revision
   * - floorplan
     - ``check-floorplan-LEVEL``
     - the floorplan check of CI passes on the final database, including the engine's utilization and, at the top, the channels between engines; signal pins and wires stay at or below the limits' top layer, and supply wires at or below the configuration's supply layer (M9 at the top)
   * - top static drop (stand-in)
     - ``check-ir-intra_top``
     - in the voltage files of the top's sign-off run, every pin farther than 40 um in x from an engine's current node drops at most 2.5% of the supply on VDD and VSS
   * - dependent interval
     - ``check-dependent-interval-LEVEL``
     - the bench figure ``bench_dependent_excess`` of the level's function run in CI is at most 0

``LEVEL`` is ``intra_engine`` or ``intra_top``. The databases default to
``final.odb`` of each level and the parasitics to ``final.spef``. They can be
named on make's command line (``FINAL_intra_engine``, ``SPEF_intra_top`` and
so on), and a SPEF path may hold ``{corner}`` for the corner's name in lower
case. Each check prints one line per item (PASS, OPEN or FAIL) and a last
line with its verdict.

A miss that cannot be closed yet is listed in ``signoff/pending`` under
``LEVEL.CHECK.ITEM`` (for example ``intra_top.flat_timing.hold_FF``). The
checks are named ``flat_timing``, ``scan``, ``reset_x``, ``vt``, ``clock``,
``floorplan``, ``ir_standin`` and ``dependent_interval``, and each prints its items by name. The check then reports the
listed miss as open and passes. A listed item that passes, or that
the check no longer has, fails the check, so the row gets removed.

Flat timing
-----------

The top's netlist and the engine's are linked into one design in ``sta``,
with the engine's SPEF read once for each of the four instances. The top's
functional SDC constrains it. Each corner runs in a session of its own, as
sign-off does, because the SS and FF libraries do not have the same arcs on
every cell. A session with both corners loaded reports the XOR and
half-adder arcs of the FF library as missing from the SS one.

For each engine, the worst setup and hold paths through its functional
input pins and through its output pins are reported. The clock, scan and
test pins are left out. The worst slack of the whole flat design is printed
for reference only, since the levels' own paths are judged by ``signoff``.

A missing SPEF fails the check. The crossings are then still timed, with
ideal clocks and without wire parasitics, so that the figures can be read
before the levels are routed.

Scan shift
----------

The netlist is written from the final database. Cell models come from the
kit's typical Liberty through Yosys at run time, and the clock gate, which
has no function there, has a model of its own
(``scripts/clock_gate_cell.v``). Verilator shifts every chain at once with
``scan_en`` and ``test_mode`` high, on every clock at 100 MHz, for twice the
mean chain length plus 400 cycles. At the top the engine's netlist is linked
in, so bits 0 to 31 are checked through the engines. It is built once as a
hierarchical block for the four instances, because the flattened top did
not finish building in 40 minutes. The engine's check takes about 5 minutes
and the top's about 10, nearly all of it in building the model.

Icarus was tried first and needed 17 minutes for the engine alone. Note that
Verilator has two states, so a broken chain shows as wrong data rather than
as an unknown value.

The scan flops have only an inverting output, so a chain with an odd number
of flops inverts its data and one with an even number does not. The length
of each chain is the one delay at which the whole output after the fill
matches the input.

Control outputs after reset
---------------------------

Icarus cannot elaborate all of the RTL's SystemVerilog, so the RTL is read by
Yosys as in synthesis, up to processes, and simulated in four states with the
kit cells that it instantiates. The generated testbench holds every reset for
8 cycles of the slowest clock with the other inputs at 0 (ready inputs at 1,
scan and test mode off), releases them, and samples the control outputs on
every falling clock edge for 100 cycles.

Every output is a control output except data that a valid or a request
qualifies: ``*_data``, ``*_wdata``, ``*_rdata``, ``ahb_hrdata``, ``*_info``,
``*_addr``, ``above_write`` (a field of the above-line request) and
``scan_out``.

Dependent interval
------------------

The specification bounds the interval from a block larger than 4x4 to its
dependent successor (section Neighbor loop timing by mode). Counted from
first beat to first beat, it is 2 + P + N/LANES cycles for a block of N
samples, plus the cycles that the successor's sequencer takes before its
first beat, which DC alone of planar and DC has. Each bench measures every
consecutive pair of planar or DC luma blocks in which the earlier block is
larger than 4x4 and the later one reads its samples, with every output
ready, and prints the worst excess over that bound as ``FIGURE
dependent_excess``. The engine's ``workload`` run takes it from its CTUs of
8x4 and 4x8 blocks, and the top's ``block_rate`` run from a CTU of rows of
8x8, 16x16 and 32x32 blocks and one unit of 8x8 blocks in z-order.

The figure does not fail the run, because the mutant check needs every run
to pass with no mutant. ``make ci`` runs ``check-dependent-interval`` after
the function checks of both levels, and it reads the figure from
``build/signoff/LEVEL.ci/report.json`` (``FUNCTION_REPORT_LEVEL`` names
another report). A missing or unreadable report, a report of another
design, a bench check that did not pass and a missing figure each fail the
check. Its one item is ``excess``.

Clock trees
-----------

For each clock the early and late arrival of the rising edge at every
register and macro clock pin is reported, with the spread and the mean,
together with ``report_clock_skew`` for setup and hold. These figures are
reported only, because ``signoff`` holds the tree and the skew at the port
registers to their limits. A corner whose Liberty or SPEF is missing fails.
The parasitics are the level's SPEF, or the placement estimate when none is
given.

The port registers are the registers that take a functional input port or
drive a functional output port. Their arrival on ``core_clk`` is written to
``build/checks/port_arrival_LEVEL_corner.txt``, with the corner in lower
case. Revision A's engine records are kept, and revision B runs the check
with ``ARRIVAL_REFERENCE`` naming them (for example
``ARRIVAL_REFERENCE=revision_a/port_arrival_intra_engine_{corner}.txt``). The
earliest, mean and latest arrival must then each stay within 5 ps of
revision A's (specification, section Revision B), and a corner without a
record fails.

Top static drop
---------------

signoff's ir check at the top counts each engine with the power of its own
sign-off run, but its solver draws that current at one node, at the
engine's centre, which joins the top's grid through the rails beside the
engine's centre column. The top reaches each engine's M6 supply pins
through its M7 straps over the whole engine (540 via arrays a net on each
engine of the release top). The check reads the voltage files that
signoff's ir check writes (``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``
of the top's run, ``IR_DIR_intra_top``), leaves out the engines' nodes and
every pin within 40 um in x of one, and holds the worst drop of the rest to
the top's 2.5% share of the 0.7 V supply. The engines' current still flows
to their nodes through the top's grid, so the pins that remain carry it.
A missing file, a missing column, a line that does not parse or a file
without an engine's node fails the check; a pin that drops 3% of the
supply, 175 um from the nearest engine column, was seen to fail it. It stands in
for signoff's check only where signoff/pending says so, and says nothing of
the drop inside an engine, which the engine's own sign-off run judges.

Machine check
-------------

``make signoff`` first runs ``scripts/check_machine.sh``, which checks what
the flow needs of the machine: ``yosys``, ``openroad``, ``sta`` and
``signoff`` on the path, Debian's libjemalloc2 for the detailed route and
the ECO, the KLayout module of ``PYTHON_EXE``, the ASAP7 platform under
``FLOW_HOME``, and memory and swap together of at least the Makefile's
``ROUTE_MEMORY_KB`` (46 GB). It names each item that is missing and stops
the run with status 1 before anything is built. It is not one of
``make own-checks``, which judge the design.
