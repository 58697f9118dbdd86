Engine assertions after the reset only (RTL change after the freeze)
=====================================================================

Reason
------

signoff's ``gatesim`` check of the top (run ``top_signoff_outline``) failed
every run at the first clock edge. The check simulates the top's netlists
from three random starts and from all ones, and takes the engine's RTL as
the model of each ``intra_engine`` instance. The engine's RTL assertions
are disabled only while ``rst_n`` is low, and ``rst_n`` is itself a
register (the engine's pin reset register, which samples ``core_rst_n``).
From a random start that register is high at the first edge while every
other register is random, so ``assembly_copy_equal`` in
``reference_fetch`` fired before the reset had reached the engine.

Change
------

Commits ``0a53227`` and the one after it. Each engine module that holds
assertions (``luma_downsample``, ``stream_fifo``, ``reference_fetch``,
``prediction_array``, ``reconstruct``, ``region_scheduler``) declares, in
its first assertion block, a simulation-only flag::

    logic reset_seen = 1'b0;
    always @(posedge clk) if (!rst_n) reset_seen <= 1'b1;

and every assertion is disabled while ``!rst_n || !reset_seen``. The flag
and the assertions stand inside the ``ifndef SYNTHESIS`` blocks that the
assertions already had; the two assertions of ``reference_fetch`` that had
stood outside any block (``above_right_unread`` and ``left_unread``) moved
into one, since synthesis must not see the flag. The design check's
``rtl/tool_switches`` item accepts such blocks because every branch holds
assertions. Synthesis reads the RTL with ``SYNTHESIS`` defined and the
assertions ignored, so the netlists are unchanged: the engine's placement of
the release run reproduced the earlier one to the picosecond (-1,039.86 ps,
TNS -4,855,119.5 ps, hold +10.27 ps).

Checks run on the change
------------------------

- ``signoff run signoff/intra_engine.toml --only design,bench``: design 14
  of 14, bench 15 of 15 (12 runs), ``ctu_cycles`` 13,288 as before.
- ``signoff run signoff/intra_top.toml --only design,bench`` on the first
  version of the change (the two moved assertions not yet moved; same
  semantics): design 14 of 14, bench 10 of 10, ``ctu_cycles`` 13,190.
- The top's ``gatesim`` is judged in the release run's whole sign-off of the
  top (run record of the release pass).

With the guard, an assertion still fires on a bad input: in a copy of the
repository whose ``assembly_comp`` was inverted in its low bit, ``signoff
run signoff/intra_engine.toml --only bench`` failed every run with
``Assertion failed in intra_engine_tb.dut.u_fetch.assembly_copy_equal``.
The other assertions were each seen to fail on a bad input when they were
written (earlier run records); that was not repeated with the new disable
condition, which differs from the old one only before the first reset.
