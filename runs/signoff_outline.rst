Whole sign-off runs at the new outline
======================================

Both levels went through a whole ``signoff run`` on the layouts of
``engine_outline_final`` and ``top_outline_slices`` (one round of detailed
routing each, ECO skipped), from a checkout of ``247d609``, with
``--record`` (which wrote ``runs/signoff.csv``) and an output folder each.

Engine (``engine_signoff_outline``)
-----------------------------------

``-j 4``, 1 h 32 min, up to 21.2 GB::

    SIGNOFF FAIL intra_engine (not signed off): 19 passed; failed: size, rtl,
    routing, ir, drc, lvs, slack, clocks, electrical; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - check
     - first whole run (trial outline, ``engine_signoff_fd894d4``)
     - this run
   * - slack
     - setup -1.459 ns, hold -126.5 ps at SS (1,660 endpoints), ``cmd_ready`` output -733 ps
     - setup -1.453 ns; hold -14.7 ps at SS (2 endpoints) and -34.2 ps at FF (83 endpoints), the worst on scan inputs; outputs meet
   * - clocks
     - 133 of 545 port registers over 55.5 ps from the mean; clock pin slew up to 184.7 ps at TT
     - 1 of 532 over (``u_frontend.pin_data[31]`` at +68.6 ps, one of the two that the tree stage moved, 91 um from its new net); clock pin slew up to 92.7 ps at TT on 86 pins
   * - electrical
     - 11,377 pins over the slew limit at SS
     - 9,467 pins over at SS
   * - routing, drc, lvs
     - 175,311 router markers; 2,258 shorts traced in the GDS
     - 125,031 router markers; 5,444 shorts traced in the GDS
   * - ir
     - 1.23% on VDD against 0.5%
     - 1.13% on VDD and VSS
   * - rtl
     - 14,634 of 15,837 registers differ or unmatched
     - 15,467 of 15,866 registers and the ``stat_error`` outputs differ
   * - size
     - 162,070 cells against 72,000
     - 166,450 cells after synthesis against 72,000

Passed: lock, design, bench, coverage, mutants (29 of 30 and 19 of 20),
gatesim (24 of 24), equiv, structure, crossings, placement, grid, macros,
power (85.7 mW), parasitics, corners, sdc, constrained, exceptions and
goals. ``levels`` has nothing to judge at the engine, and ``record`` wrote
the first row of ``runs/signoff.csv``.

Top (``top_signoff_outline``)
-----------------------------

The top's whole run did not end. A first try with ``-j 3`` was killed by
the kernel after 51 minutes, with 26 GB in signoff's own process while the
ECO, the project checks and the engine's run shared the machine. A second
try with ``-j 4`` was stopped at this landing, after about 70 minutes, in
its DRC windows. Of its checks that ended::

    FAIL  structure    4 of 6 items passed
    FAIL  electrical   6 of 13 items passed
    FAIL  slack        40 of 42 items passed
    FAIL  macros       10 of 11 items passed
    FAIL  clocks       14 of 16 items passed
    FAIL  gatesim      0 of 12 items passed
    FAIL  routing      4 of 43 items passed
    PASS  mutants      2 of 2 items passed

and lock, placement, size, design, grid, crossings, parasitics, corners,
rtl, equiv, constrained, exceptions, sdc, coverage, power, bench and ir
passed. drc, lvs, levels, goals and record did not end.

- structure: 16 constant outputs (upper ``ahb_hrdata`` bits that no
  register drives) and 31 unread inputs (AHB address bits 1 and 0, burst,
  protection and size fields, unused write data bits) need listing with
  reasons.
- electrical: 1,181 pins over the slew limit at SS, worst the raw
  ``core_rst_n`` net into the port gates (2.26 ns), and 98 ports with no
  port buffer, since the flow inserts none.
- slack: setup -312.8 ps at SS on the crossing from
  ``u_rec_spine_slice_0`` to ``u_rec_slice_0``; hold passes.
- macros: the top was built against the LEF of the engine's global route,
  which has no implant obstructions, while the checked LEF is the final one.
- clocks: 6 clock pins over 60 ps of slew at TT.
- gatesim: every run stops at the first clock edge from random starts, at
  the engine RTL assertion ``assembly_copy_equal``, because the engine's
  pin reset register has not yet taken the reset. A guard in
  simulation-only code was tried and refused by the design check
  (``rtl/tool_switches``), and was taken out again.
- routing: the 16,392 markers of one round.

