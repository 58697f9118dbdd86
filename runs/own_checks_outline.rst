Project checks on the routed levels
===================================

``make own-checks`` ran (``own_checks_outline``, about 50 min) on the final databases of
``engine_outline_final`` and ``top_outline_slices`` (the one-round routes,
ECO skipped), with their SPEF files, 3 threads, from a checkout of
``3cb9b81``. The final databases were named by ``FINAL_*`` and ``SPEF_*``
on make's command line, since the stages had been run one by one.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - check
     - result
     - lines
   * - flat timing, SS
     - fail
     - ``FAIL  setup_SS  worst crossing setup slack -122.8 ps``; ``PASS  hold_SS  worst crossing hold slack 51.1 ps, at least 30 ps``
   * - flat timing, FF
     - fail
     - ``PASS  setup_FF  worst crossing setup slack 374.6 ps``; ``FAIL  hold_FF  worst crossing hold slack -16.4 ps, at least 30 ps`` (into engine 0's ``pin_data[65]``; out of engines 1 and 3 into the above-line store, 20.0 and 17.9 ps)
   * - scan shift, engine
     - pass
     - ``8 chains of 2024 to 2025 flops, 16196 of 16196 scan flops``
   * - scan shift, top
     - pass
     - ``36 chains of 110 to 2025 flops, 68722 of 68722 scan flops``, through the four engines' netlists
   * - SLVT, engine
     - pass
     - ``4.90% of 185193 cells (4.53% of 23613.3 um2), limit 25%``
   * - floorplan, engine
     - pass
     - ``53.57% of 44080 um2 free, limit 56%``, outline, macros, taps, keep-outs, bands, pins, layers and chains pass
   * - clock, engine, SS TT FF
     - pass
     - port registers 688.6 to 844.0 ps about 762.5 ps (SS), 496.9 to 629.8 ps about 559.7 ps (TT), 392.4 to 513.5 ps about 449.6 ps (FF), recorded for revision B
   * - reset X, both levels
     - pass
     - ``0 unknown samples on 6 control outputs`` (engine), ``0 unknown samples on 10 control outputs`` (top)
   * - top SLVT, floorplan and clock
     - pass
     - ``2.98% of 26991 cells``; ``engine_channels  gaps 9.72 9.72 um, limit 12.0``; every clock reaches its registers at SS, TT and FF

The flat crossings were timed with the top built against views of the
engine's global route, not of its final layout, and before any post-route
hold repair at the top. The top's hold margin is now 30 ps, the
specification's figure for these crossings (R6), and the top's ECO stage
repairs on the engine's final views.
