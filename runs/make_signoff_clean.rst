make signoff from an empty build folder
=======================================

``make signoff`` ran as one command on a fresh clone of commit 154ffbf, with no ``build/`` folder and an empty
``HOME``. It rebuilt every stage from synthesis to GDS, the parasitics and timing views of each corner, ran the
project's own checks and then the sign-off command, and exited with status 0.

.. list-table::
   :header-rows: 1

   * - step
     - finished
     - time
   * - start
     - 19:57
     -
   * - synthesis, scan flops, floorplan, power grid
     - 19:59
     - 2 min
   * - global placement, spares, chains, detailed placement
     - 20:08
     - 9 min
   * - clock trees and repair
     - 20:12
     - 4 min
   * - global route, repair, detailed route, three antenna rounds, fill
     - 22:11
     - 1 h 58 min
   * - final database, GDS, parasitics and timing views of three corners
     - 22:18
     - 7 min
   * - own checks (floorplan, layout, feed points and their fault case, scan shift, reset simulation, clocks)
     - 22:26
     - 8 min, 7 of 7 passed
   * - sign-off command (DRC the longest, 4,072 s)
     - 23:43
     - 77 min
   * - whole run
     -
     - 3 h 46 min (``real 225m37.781s``)

The machine ran two trial jobs of four cores each beside it for most of the time.

Verdict
-------

::

    own checks: 7 passed, 0 failed
    OPEN  antenna      0 of 1 items passed, 150 s
    OPEN  electrical   11 of 19 items passed, 295 s
    OPEN  slack        31 of 39 items passed, 298 s
    OPEN  rtl          4 of 6 items passed, 1659 s
    PASS  drc          3 of 3 items passed, 4072 s
    figures: bench_latency_cycles=1285 bench_frame_cycles=970 synth_cells=81286 die_area_um2=3.5465e+06
             core_area_um2=3.4629e+06 cell_area_um2=1.2715e+06 wire_length_um=4.6956e+06 power_mw=111.95
             period_ns=7.142 setup_slack_ns=-0.83664 hold_slack_ns=-0.22999 timed_endpoints=35856
    SIGNOFF OPEN icc (not signed off): 26 passed; open: rtl, antenna, slack, electrical;
             not applicable: lock, frozen, rebuilt, levels

Every failure is on the pending list, so the verdict is OPEN. The lock check had no locked copy of the limits
beside the clone and reported N/A; in the working checkout it runs and passes (``make ci-bench``).

The run repeated the stage-by-stage run of runs/route_signoff.rst exactly, since the flow pins its thread
count: the same outline (die_area_um2 3,546,489), the same clock report (clk skew 0.931 ns at slow), setup
-0.837 ns (TNS -43.02 ns, 239 endpoints) and hold -0.230 ns at fast (TNS -18.53 ns, 236 endpoints), 26 slew
and 43 capacitance pins at slow, the same antenna net (ratio 279.73) and the same 151 registers in the RTL
proof. The structure and faults checks, which failed in that run, passed with the corrected configuration.

What was not run
----------------

The timing ECO (``make eco``) is not part of ``make signoff`` and did not run. The B0 revision does not exist
yet.
