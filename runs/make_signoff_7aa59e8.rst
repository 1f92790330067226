make signoff on commit 7aa59e8, release 1.2
============================================

``make signoff`` started at 18:23:19 on a fresh clone of commit 7aa59e8, with no ``build/`` folder and an
empty ``HOME``, on cores 0 to 14 (``taskset -c 0-14``) with the flow's 8 threads, and nothing in the clone
changed until it ended at 00:46:05 the next day. Commit 7aa59e8 holds the flow of commit e72c257, whose timing ECO plans
clk's last clock edits on the route stage's extracted arrivals (runs/clock_plan.rst). The two commits between
them changed the README, the integration notes and runs/, and emptied the pending list (signoff/pending).

Beside the flow, each on cores of its own within the same fifteen (taskset), ran B0 bench work on another
clone (18:25 to 19:27, three cores), planning sessions of ``flow/clock_plan.tcl`` on a copy of the route stage
of commit e72c257's run (19:30 to 19:50, two threads each), the timing ECO of runs/memory_clock_taps.rst on
another copy of that route stage (20:00 to 22:36, four cores, at a lower priority from 21:31) and single-thread
probe sessions. None shared this run's folder. The route stage took 24 minutes more than in the run of
commit b1cd5ac, which had less beside it.

.. list-table::
   :header-rows: 1

   * - step
     - finished
     - time
   * - synthesis, scan flops, floorplan, power grid
     - 18:26
     - 3 min
   * - global placement, spares, chains, detailed placement
     - 18:38
     - 12 min
   * - clock trees and repair
     - 18:44
     - 7 min
   * - global route and repair
     - 19:35
     - 51 min
   * - detailed route and three antenna rounds
     - 21:26
     - 1 h 51 min
   * - timing ECO (three rounds), A0's final database
     - 22:51
     - 1 h 26 min
   * - A0's GDS
     - 22:56
     - 4 min
   * - A0's views and own checks (8 of 8), then A0's sign-off
     - 00:32
     - 1 h 36 min
   * - beside them: B0's stage (synthesis, ECO with jumpers on 8 threads, extraction)
     - 23:35
     - 39 min
   * - B0's checks and views (beside B0's sign-off)
     - 23:49
     - 14 min
   * - B0's sign-off
     - 00:46
     - 1 h 11 min

The run took 6 h 23 min from the empty folder to both verdicts.

The same layouts
----------------

The databases up to ``4_cts`` are equal byte for byte to those of the run of commit b1cd5ac
(runs/make_signoff_b1cd5ac.rst). ``5_grt.odb`` and ``6_route.odb`` differ from that run's in their bytes, but
the DEF and route guides that ``5_grt.odb`` gives are equal, the route log is the same but for its times and
memory figures, and ``6_route.def`` is equal byte for byte. The timing ECO printed the same lines as in the run
of commit e72c257 (runs/clock_plan.rst), and A0's final DEF, netlist and SDC are equal byte for byte to that
run's; the GDS differs only in its header's date. B0's stage printed the same lines as that run's, and its
final DEF, netlist and SDC are equal byte for byte to that run's. The ECO ended with::

    clk plan applied: 6 buffers taken out, 25 delay buffers put in
    final slow setup worst 0.111 ns total 0.000 ns
    final slow hold worst 0.066 ns total 0.000 ns
    final fast setup worst 1.713 ns total 0.000 ns
    final fast hold worst 0.042 ns total 0.000 ns
    eco: 0 routing violations
    eco: 0 antenna violations

and B0's stage with::

    eco: 187 nets of 167 cells simulated, 20 matches of the STATUS read select, 1 of its clear
    eco: STATUS read select as _064884_ & _064692_, its clear as _064987_
    eco: 6 cells from update_we to the enables, 1 shared and copied
    eco: the patch maps to 22 gates and 3 flops
    eco: spares chosen in 40 restarts, patch wire 12120 um to 5672 um, worst slack estimate 0.27 ns to 0.74 ns
    eco: update_exceeds on spare_8_8_flop, update_suppress on spare_8_4_flop, update_skipped on spare_6_6_flop
    eco: patch proved against A0 and the RTL's next state (write and memory enables, STATUS read data, three flops)
    eco: patch endpoints before routing
    eco: 25 spare cells used, wires of 65 nets routed again
    eco: 2 antenna nets after the first route: b0_above_2, b0_skipped_q_n
    eco: antenna jumpers on b0_above_2 at spare_6_8_mux2_0/A0 (Metal2, column)
    eco: antenna jumpers on b0_skipped_q_n at spare_6_6_oai21_0/A1 (Metal3, row), spare_6_8_nor2_0/A (Metal2, column)
    eco: 3 antenna jumpers written into the guides
    eco: all 225289 cells as in A0
    eco: slow setup worst 0.111 ns total 0.000 ns
    eco: slow hold worst 0.068 ns total 0.000 ns
    eco: fast setup worst 1.712 ns total 0.000 ns
    eco: fast hold worst 0.042 ns total 0.000 ns
    eco: 0 routing violations
    eco: 0 antenna violations

Own checks
----------

A0's own checks passed 8 of 8: floorplan 11 of 11 (262 spare clusters, 41,357 um2 of spares, seven chains of
843 on clk and one of 84 on hclk), layout 6 of 6, the feed file 6 of 6 and its fault case, the scan shift through 8
chains (70,630 ns), the reset simulation (2,324.7 ns), the clock report and the hand-off read-back (the Liberty
fault case found). The clock report printed::

    clk   slow sinks  5915 (macros 14) insertion min 2.433 mean 2.551 max 2.676 ns skew 0.243 ns slew max 0.096 ns (macros 0.096 ns) at u_bin.u_coef.u_macro/A_CLK
    clk   slow memory clock pins -0.118 to +0.125 ns from the mean
    clk   typ  sinks  5915 (macros 14) insertion min 1.544 mean 1.633 max 1.716 ns skew 0.172 ns slew max 0.062 ns (macros 0.059 ns) at u_regs.coef_re_hold[23]_reg/CLK
    clk   fast sinks  5915 (macros 14) insertion min 1.046 mean 1.124 max 1.210 ns skew 0.164 ns slew max 0.046 ns (macros 0.038 ns) at u_regs.coef_re_hold[23]_reg/CLK

B0's checks passed 4 of 4 (25 spares used of 2,620, 3 of them flops; the spare limit's fault case; XOR of
Activ, GatPoly, Cont, pSD and NWell clean; its fault case with one moved cell failed), and B0's hand-off
read-back passed (0 failed).

A0's sign-off
-------------

::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 20 s
    PASS  bench        16 of 16 items passed, 37 s
    PASS  placement    3 of 3 items passed, 78 s
    PASS  structure    7 of 7 items passed, 89 s
    PASS  grid         7 of 7 items passed, 178 s
    PASS  crossings    9 of 9 items passed, 180 s
    PASS  antenna      1 of 1 items passed, 186 s
    PASS  coverage     3 of 3 items passed, 212 s
    PASS  equiv        6 of 6 items passed, 224 s
    PASS  parasitics   3 of 3 items passed, 327 s
    PASS  electrical   19 of 19 items passed, 329 s
    PASS  slack        39 of 39 items passed, 341 s
    PASS  corners      12 of 12 items passed, 346 s
    PASS  macros       19 of 19 items passed, 416 s
    PASS  gatesim      24 of 24 items passed, 466 s
    PASS  mutants      2 of 2 items passed, 483 s
    PASS  exceptions   3 of 3 items passed, 542 s
    PASS  constrained  19 of 19 items passed, 542 s
    PASS  clocks       16 of 16 items passed, 542 s
    PASS  sdc          23 of 23 items passed, 542 s
    PASS  power        4 of 4 items passed, 577 s
    PASS  routing      6 of 6 items passed, 988 s
    PASS  ir           2 of 2 items passed, 1039 s
    PASS  rtl          7 of 7 items passed, 1052 s
    PASS  lvs          13 of 13 items passed, 1374 s
    PASS  drc          3 of 3 items passed, 4110 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       4 of 4 items passed, 594 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_latency_cycles=1285 bench_frame_cycles=970 synth_cells=80596 die_area_um2=3.5853e+06
    core_area_um2=3.5013e+06 cell_area_um2=1.2912e+06 wire_length_um=4.8727e+06 power_mw=107.36
    period_ns=7.142 setup_slack_ns=0.11148 hold_slack_ns=0.042105 timed_endpoints=35571 exceptions=16
    excepted_endpoints=12016 max_delays_ns=7
    SIGNOFF PASS icc: 30 passed; not applicable: lock, frozen, rebuilt, levels

B0's sign-off
-------------

::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 30 s
    PASS  bench        16 of 16 items passed, 59 s
    PASS  structure    7 of 7 items passed, 108 s
    PASS  antenna      1 of 1 items passed, 177 s
    PASS  placement    3 of 3 items passed, 195 s
    PASS  crossings    9 of 9 items passed, 208 s
    PASS  grid         7 of 7 items passed, 235 s
    PASS  parasitics   3 of 3 items passed, 270 s
    PASS  electrical   19 of 19 items passed, 271 s
    PASS  slack        39 of 39 items passed, 291 s
    PASS  corners      12 of 12 items passed, 294 s
    PASS  equiv        6 of 6 items passed, 318 s
    PASS  coverage     3 of 3 items passed, 337 s
    PASS  mutants      2 of 2 items passed, 362 s
    PASS  macros       19 of 19 items passed, 367 s
    PASS  constrained  19 of 19 items passed, 463 s
    PASS  clocks       16 of 16 items passed, 464 s
    PASS  exceptions   3 of 3 items passed, 466 s
    PASS  sdc          23 of 23 items passed, 467 s
    PASS  gatesim      24 of 24 items passed, 481 s
    PASS  frozen       7 of 7 items passed, 549 s
    PASS  power        4 of 4 items passed, 618 s
    PASS  routing      6 of 6 items passed, 910 s
    PASS  ir           2 of 2 items passed, 1080 s
    PASS  rtl          7 of 7 items passed, 1139 s
    PASS  lvs          13 of 13 items passed, 1420 s
    PASS  drc          3 of 3 items passed, 4009 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       7 of 7 items passed, 235 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_latency_cycles=1285 bench_frame_cycles=970 synth_cells=80571 die_area_um2=3.5853e+06
    core_area_um2=3.5013e+06 cell_area_um2=1.2912e+06 wire_length_um=4.8817e+06 power_mw=107.37
    period_ns=7.142 setup_slack_ns=0.11149 hold_slack_ns=0.041839 timed_endpoints=35583 exceptions=16
    excepted_endpoints=12022 max_delays_ns=7
    SIGNOFF PASS icc_b0: 31 passed; not applicable: lock, rebuilt, levels

Outcome
-------

One ``make signoff`` from an empty build folder gave SIGNOFF PASS for both revisions, A0 (30 checks) and B0
(31 checks, frozen 7 of 7, goals 5 of 5, faults 7 of 7), with A0's own checks 8 of 8, B0's 4 of 4 and
``make exit 0``. ``lock`` was not applicable in the clone, which had no locked copy beside it to compare
with, as the tool printed. This run is release 1.2.
