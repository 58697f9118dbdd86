Macro pins on the M4 tracks
===========================

Both levels' routes stopped at macro pins. The engine's router found no
path in workers along SRAM pin edges (``DRT-0255``, run records of the
engine route of ``a2ddc8a`` and with 10 um residual channels), and a first
detailed route of the top, from the global-routed database of
``top_groute_south`` with 6 threads, stopped in pin access::

    [ERROR DRT-0073] No access point for u_engine_1/scan_out[0] (intra_engine).
    [ERROR DRT-0073] No access point for u_engine_3/scan_out[0] (intra_engine).
    Error: route_copy.tcl, 8 DRT-0073

Cause
-----

Every macro pin that the router reaches is a small rectangle on M4, 24 nm
high (the SRAMs' at a 288 nm pitch, the engine's at 96 nm), and M4 is a
horizontal layer with tracks every 48 nm from 12 nm. A pin is reached
along a track only if its centre lies on one. The floorplan puts each macro
on the row grid (270 nm), which is not a multiple of the track pitch, so
whether its pins land on tracks depends on the row:

- In the engine, every SRAM stands at a row that puts its pins between two
  tracks, 12 nm or 36 nm off. None of their 1,746 signal pins on M4 was on
  a track.
- The engine is 156.06 um high, 3,251.25 track pitches. Its own pins are on
  its tracks, so the two copies that are not mirrored top to bottom (0 and
  2) keep them on the top's tracks. The copies mirrored top to bottom
  (engines 1 and 3, R180 and MX) have all 548 of theirs 18 nm off, 1,096 of
  the top's 2,192 engine pins.

Counted on the floorplans with a short OpenROAD script that tests each M4
pin's centre against the M4 track grid.

Fix
---

After the macro scripts, each macro moves up by whole rows, the lowest
first, to the nearest row that puts the most of its M4 pins on tracks and
clears the macros already moved (``align_pins_to_tracks`` in the floorplan
stage). Every macro of both levels then has every M4 signal pin on a
track:

.. list-table::
   :header-rows: 1

   * - macros
     - rows moved
     - M4 pins on tracks after
   * - engine: residual banks and the lower luma store
     - 6 (1.62 um)
     - 267 of 267 a bank, 139 of 139 a store
   * - engine: upper luma store
     - 10 (2.70 um)
     - 139 of 139
   * - engine: lower neighbor banks, upper neighbor banks
     - 1 and 7
     - 100 of 100 each
   * - top: engines 1 and 3 (R180, MX)
     - 1 (0.27 um)
     - 548 of 548 each
   * - top: engines 0 and 2
     - 0
     - 548 of 548 each
   * - top: south above-line banks, north above-line banks
     - 7 and 3
     - 267 of 267 each

The channel between the engines of a column narrows by one row, to about
9.7 um, within the 12 um limit.

Engine route with the pins on tracks
------------------------------------

Run ``engine_route_pins`` took the engine of ``fd894d4`` from its floorplan
through ``make`` with 8 threads. The placement equals that of the clean CI
run ``ci_fd894d4`` (WNS -838.0 ps, TNS -4,024 ns, 171,118 cells, 64.96%).
From the stage logs (functional mode)::

    8_cts SS: setup WNS -1117.8 ps, TNS -4745.1 ns, hold WNS -6.5 ps
    8_cts FF: setup WNS -145.1 ps, TNS -11.6 ns, hold WNS -29.3 ps
    Total          5912787       2413529           40.82%             0 /  0 /  0
    [INFO GRT-0303] Global routing runtime = 00:07:39
    9_global_route SS: setup WNS -1147.1 ps, TNS -5499.2 ns, hold WNS -151.6 ps
    9_global_route FF: setup WNS -243.1 ps, TNS -66.4 ns, hold WNS -136.8 ps

The detailed route passed the end of its first batch, where both earlier
runs had stopped, with no ``DRT-0255``::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
        elapsed time = 00:05:29, memory = 17981.42 (MB).
        Completing 20% with 0 violations.
        elapsed time = 00:12:08, memory = 28774.07 (MB).
        Completing 30% with 65962 violations.
        elapsed time = 00:16:28, memory = 33054.17 (MB).

The violations are the first round's markers of the batch just written
back, which the later rounds repair. The run was still in its first round
when these records were written and ended with the session, so the
remaining rounds, the marker count at the end, extraction, the GDS, the
views and every sign-off check were not reached. The top has not been
placed again with the moved engines and banks, so its route with the fix
is not run either.

Hold after global route is worse than in the run with 10 um channels
(-152 ps at SS against -67 ps). The tree's hold repair already ended 6.5 ps
short at SS and 29 ps at FF, and the engine's global-route stage leaves the
repair to an ECO after routing, which is not written yet.
