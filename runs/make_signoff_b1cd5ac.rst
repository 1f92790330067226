make signoff on commit b1cd5ac, both revisions signed off in one run
=====================================================================

``make signoff`` started at 05:02:42 on a fresh clone of commit b1cd5ac, with no ``build/`` folder and an
empty ``HOME``, on cores 0 to 14 (``taskset -c 0-14``) with the flow's 8 threads, and nothing in the clone
changed until it ended at 11:06:56. Commit b1cd5ac holds the flow of commit 2a8f1f6, whose B0 stage gives the
pins that the Metal5 jumpers leave over the antenna ratio antenna loads on free spare gates
(runs/b0_antenna_loads.rst); its later commits changed only the README and runs/. Its RTL, constraints, A0
flow and limits are those of release 1.0.

Beside the A0 flow, on four cores of their own (taskset), ran B0's faults check of runs/b0_faults.rst (7 min,
on another clone), the XOR fault case of ``make b0-checks`` once on that clone (2 min) and a one-core count of
routed nets in the final database of commit e041653's run; none shared this run's folder.

.. list-table::
   :header-rows: 1

   * - step
     - finished
     - time
   * - synthesis, scan flops, floorplan, power grid
     - 05:04
     - 2 min
   * - global placement, spares, chains, detailed placement
     - 05:15
     - 10 min
   * - clock trees and repair
     - 05:20
     - 6 min
   * - global route and repair
     - 06:08
     - 48 min
   * - detailed route and three antenna rounds
     - 07:37
     - 1 h 29 min
   * - timing ECO (three rounds), A0's final database
     - 09:00
     - 1 h 23 min
   * - A0's GDS
     - 09:05
     - 5 min
   * - A0's views and own checks (7 of 8), then A0's sign-off
     - 10:44
     - 1 h 39 min
   * - beside them: B0's stage (synthesis, ECO with jumpers and antenna loads on 8 threads, extraction)
     - 10:01
     - 56 min
   * - B0's checks and views (beside B0's sign-off)
     - 10:14
     - 13 min
   * - B0's sign-off
     - 11:06
     - 1 h 05 min

The run took 6 h 04 min from the empty folder to both verdicts.

The same layouts
----------------

A0's final DEF, netlist and SDC have the same content as those of the run of commit e041653
(runs/make_signoff_e041653.rst), which are release 1.0's, compared without their header lines; the databases
up to ``5_place`` and ``4_cts`` are equal byte for byte, and the route log equals that run's but for its times
and memory figures. B0's final DEF and netlist have the same content as those of the B0 stage of commit
2a8f1f6 on the release A0 copy (runs/b0_antenna_loads.rst). The ECO printed::

    final slow setup worst 0.119 ns total 0.000 ns
    final slow hold worst 0.072 ns total 0.000 ns
    final fast setup worst 1.710 ns total 0.000 ns
    final fast hold worst 0.048 ns total 0.000 ns
    eco: 0 routing violations
    eco: 0 antenna violations

and B0's stage::

    eco: the patch maps to 22 gates and 3 flops
    eco: patch proved against A0 and the RTL's next state (write and memory enables, STATUS read data, three flops)
    eco: 25 spare cells used, wires of 65 nets routed again
    eco: 5 antenna nets after the first route: err_energy\[29\], spare_8_8_flop_scan, b0_above_2, b0__1_, b0_skipped_q_n
    eco: 11 antenna jumpers written into the guides
    eco: antenna load spare_8_4_nor2_0 on spare_8_8_flop_scan beside spare_8_4_nand2_0/B, ratio 245.25 estimated to 81.75
    eco: antenna load spare_6_8_and2_0 on b0_skipped_q_n beside spare_6_8_nor2_0/A, ratio 290.66 estimated to 112.16
    eco: 2 antenna loads, 27 spare cells used in all, wires of 4 nets routed again
    eco: all 225334 cells as in A0
    eco: slow setup worst 0.076 ns total 0.000 ns
    eco: slow hold worst 0.074 ns total 0.000 ns
    eco: fast setup worst 1.709 ns total 0.000 ns
    eco: fast hold worst 0.048 ns total 0.000 ns
    eco: 0 routing violations
    eco: 0 antenna violations

Own checks
----------

A0's own checks passed 7 of 8: floorplan 11 of 11 (starting utilization 52.05%, 262 spare clusters,
41,357 um2 of spares, 3.31% of the final cell area, eight chains of 843 and one of 84 flops), layout 6 of 6,
the feed file 6 of 6 and its fault case, the scan shift through 8 chains (70,630 ns), the reset simulation
(2,324.7 ns) and the hand-off read-back (0 failed, the Liberty fault case found). The clock report failed::

    clk   slow sinks  5915 (macros 14) insertion min 2.367 mean 2.556 max 2.914 ns skew 0.546 ns slew max 0.129 ns (macros 0.096 ns) at spare_18_11_flop/CLK
    MISS clk skew 0.546 ns over 0.300 at slow
    clk   typ  sinks  5915 (macros 14) insertion min 1.511 mean 1.637 max 1.843 ns skew 0.331 ns slew max 0.078 ns (macros 0.059 ns) at spare_18_11_flop/CLK
    MISS clk skew 0.331 ns over 0.300 at typ

B0's checks passed 4 of 4 (27 spares used of 2,620, 3 of them flops; the spare limit's fault case; XOR of
Activ, GatPoly, Cont, pSD and NWell clean; its fault case with one moved cell failed), and B0's hand-off
read-back passed (0 failed).

A0's sign-off
-------------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 33 s
    PASS  bench        16 of 16 items passed, 47 s
    PASS  placement    3 of 3 items passed, 91 s
    PASS  structure    7 of 7 items passed, 100 s
    PASS  antenna      1 of 1 items passed, 186 s
    PASS  crossings    9 of 9 items passed, 194 s
    PASS  grid         7 of 7 items passed, 228 s
    PASS  equiv        6 of 6 items passed, 250 s
    PASS  coverage     3 of 3 items passed, 250 s
    PASS  parasitics   3 of 3 items passed, 334 s
    PASS  electrical   19 of 19 items passed, 339 s
    PASS  slack        39 of 39 items passed, 347 s
    PASS  corners      12 of 12 items passed, 348 s
    PASS  macros       19 of 19 items passed, 368 s
    PASS  gatesim      24 of 24 items passed, 456 s
    PASS  mutants      2 of 2 items passed, 465 s
    PASS  exceptions   3 of 3 items passed, 549 s
    PASS  clocks       16 of 16 items passed, 550 s
    PASS  constrained  19 of 19 items passed, 552 s
    PASS  sdc          23 of 23 items passed, 559 s
    PASS  power        4 of 4 items passed, 600 s
    PASS  routing      6 of 6 items passed, 953 s
    PASS  rtl          7 of 7 items passed, 996 s
    PASS  ir           2 of 2 items passed, 1000 s
    PASS  lvs          13 of 13 items passed, 1261 s
    PASS  drc          3 of 3 items passed, 3966 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       4 of 4 items passed, 561 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_latency_cycles=1285 bench_frame_cycles=970 synth_cells=80596 die_area_um2=3.5853e+06
    core_area_um2=3.5013e+06 cell_area_um2=1.2941e+06 wire_length_um=4.8785e+06 power_mw=108.41 period_ns=7.142
    setup_slack_ns=0.11878 hold_slack_ns=0.047897 timed_endpoints=35571 exceptions=16 excepted_endpoints=12016
    max_delays_ns=7
    SIGNOFF PASS icc: 30 passed; not applicable: lock, frozen, rebuilt, levels

``lock`` was not applicable in the clone, which had no locked copy beside it to compare with, as the tool
printed.

B0's sign-off
-------------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 28 s
    PASS  bench        16 of 16 items passed, 47 s
    PASS  placement    3 of 3 items passed, 86 s
    PASS  structure    7 of 7 items passed, 103 s
    PASS  grid         7 of 7 items passed, 167 s
    PASS  antenna      1 of 1 items passed, 174 s
    PASS  crossings    9 of 9 items passed, 210 s
    PASS  parasitics   3 of 3 items passed, 295 s
    PASS  equiv        6 of 6 items passed, 296 s
    PASS  electrical   19 of 19 items passed, 298 s
    PASS  slack        39 of 39 items passed, 301 s
    PASS  macros       19 of 19 items passed, 310 s
    PASS  corners      12 of 12 items passed, 311 s
    PASS  coverage     3 of 3 items passed, 320 s
    PASS  mutants      2 of 2 items passed, 362 s
    PASS  gatesim      24 of 24 items passed, 428 s
    PASS  clocks       16 of 16 items passed, 471 s
    PASS  constrained  19 of 19 items passed, 472 s
    PASS  exceptions   3 of 3 items passed, 472 s
    PASS  sdc          23 of 23 items passed, 472 s
    PASS  frozen       7 of 7 items passed, 546 s
    PASS  power        4 of 4 items passed, 584 s
    PASS  routing      6 of 6 items passed, 887 s
    PASS  ir           2 of 2 items passed, 1012 s
    PASS  rtl          7 of 7 items passed, 1022 s
    PASS  lvs          13 of 13 items passed, 1278 s
    PASS  drc          3 of 3 items passed, 3918 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_latency_cycles=1285 bench_frame_cycles=970 synth_cells=80571 die_area_um2=3.5853e+06
    core_area_um2=3.5013e+06 cell_area_um2=1.2941e+06 wire_length_um=4.8875e+06 power_mw=108.42 period_ns=7.142
    setup_slack_ns=0.075763 hold_slack_ns=0.048979 timed_endpoints=35583 exceptions=16 excepted_endpoints=12022
    max_delays_ns=7
    SIGNOFF PASS icc_b0: 30 passed; not applicable: lock, rebuilt, levels, faults

``faults`` was not applicable because ``signoff/icc_b0.toml`` of this commit lists no fault case; the seven
that the next commit added were caught on this run's build (runs/b0_faults.rst).

Outcome
-------

One ``make signoff`` from an empty build folder gave SIGNOFF PASS for both revisions: A0 (30 checks) and B0
(30 checks, antenna 1 of 1, frozen 7 of 7, goals 5 of 5). The make ended with
``make: *** [Makefile:172: signoff] Error 1``, because A0's own clock report failed the clk skew budget
(row ``clock_budget`` of ``signoff/pending``).
