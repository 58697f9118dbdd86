Above-line reads per CTU
========================

The specification had each engine read 40 above-line words per CTU in at
most 168 cycles. The engine reads 31 (all 20 words of record c, then words 0
to 4, 10 to 12 and 15 to 17 of record c + 1), and it requests each word only
after the one before has arrived and been unpacked, so the reads take longer
than the arbiter's share alone suggests. We measured them on the RTL at
``4b1d576`` and corrected the specification's Throughput and Frame time
sections and the interface specification's Above line section.

Measurement
-----------

The top's bench was built with Verilator as signoff builds it, with one
extra file that binds two probes: one into ``above_transfer``, which counts
the granted reads of each load, their addresses and grant waits, and the
cycles from ``load_start`` until the unit is idle again, and one into
``region_scheduler``, which counts the cycles from a CTU's start to the
scheduler's ``RUN`` state. The probe file is not part of the project. The
run was::

    bench +verilator+seed+1 +test=workload +period_ns=1.111

Lines from its log::

    SPROBE intra_top_tb.dut.u_engine_0.u_scheduler.u_start_probe row 0 col 0 start_to_run 1
    PROBE intra_top_tb.dut.u_engine_1.u_above.u_probe col 0 reads 31 load_cycles 285 grant_wait_sum 31
      grant_wait_max 1 words 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24 30 31 32 35 36 37
    SPROBE intra_top_tb.dut.u_engine_1.u_scheduler.u_start_probe row 1 col 0 start_to_run 287
    engine 0: 2662 dependent 4x4 pairs, longest issue interval 8; 2 CTU pairs, worst CTU 12900 cycles
    engine 1: 2654 dependent 4x4 pairs, longest issue interval 8; 2 CTU pairs, worst CTU 13181 cycles
    FIGURE ctu_cycles 13190
    BENCH PASS

Every CTU of rows 1 to 3 that has a column to its right read 31 words in 285
cycles, and the last column's CTU read 20 in 185. A read takes 9 cycles, or
10 for the five words that hold four groups, so 26 x 9 + 5 x 10 = 284, and
the scheduler's start and return add 2. In this run no read waited for
another engine (every grant came in the cycle after the request), so the
worst case under four requesting engines, 3 cycles more a read, was derived
from the arbiter's round robin and not measured.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - figure
     - specification before
     - measured or derived
   * - above-line reads per CTU
     - 40
     - 31
   * - reads' hold on a CTU, one engine requesting
     - 168
     - 286
   * - the same, four engines requesting
     - 168
     - 379 (derived)
   * - arbiter load, four engines
     - 2%
     - 1.7%
   * - CTU at the 8-cycle bound plus reads
     - 12,456
     - 12,667
   * - picture at 542 CTU times
     - 6,751,152
     - 6,865,514
   * - ``ctu_cycles``, top workload, row 0 and worst row
     -
     - 12,900 and 13,190

The bounds of 13,837 (frame time) and 13,888 (locked goal) still hold. The
measured worst CTU gives 7,148,980 cycles per picture against 7,500,000.
