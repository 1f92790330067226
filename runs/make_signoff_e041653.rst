make signoff on commit e041653, both revisions in one run
=========================================================

``make signoff`` started at 22:20:30 on a fresh clone of commit e041653, with no ``build/`` folder and an
empty ``HOME``, on cores 0 to 14 (``taskset -c 0-14``) with the flow's 8 threads, and nothing in the clone
changed until it ended. Commit e041653 changed the Makefile's ``signoff`` target so that B0's branch starts
once A0's final database and GDS exist, beside A0's views, with B0's checks and views beside B0's sign-off, and
gave B0's detailed route the flow's 8 threads in place of 4. Its RTL, constraints, A0 flow, B0 stage and
limits are otherwise those of release 1.0, and its B0 stage is the one with Metal5 jumpers and without the
antenna loads of commit 2a8f1f6 (runs/b0_antenna_loads.rst).

Other runs shared the machine during the A0 flow: the B0 stage on eight routing threads (twice: as committed, and with
the antenna loads), the antenna-load trials and the B0 sign-off of runs/b0_antenna_loads.rst, each on three or four cores of their
own (taskset); none shared this run's folder. From 02:20 on this run had the machine to itself but for
the continuous-integration run of the last minutes.

.. list-table::
   :header-rows: 1

   * - step
     - finished
     - time
   * - synthesis, scan flops, floorplan, power grid
     - 22:23
     - 3 min
   * - global placement, spares, chains, detailed placement
     - 22:35
     - 12 min
   * - clock trees and repair
     - 22:41
     - 6 min
   * - global route and repair
     - 23:33
     - 52 min
   * - detailed route and three antenna rounds
     - 01:16
     - 1 h 43 min
   * - timing ECO (three rounds), A0's final database
     - 02:31
     - 1 h 15 min
   * - A0's GDS
     - 02:35
     - 4 min
   * - A0's views and own checks (7 of 8), then A0's sign-off
     - 04:11
     - 1 h 36 min
   * - beside them: B0's stage (synthesis, ECO on 8 threads, extraction)
     - 03:15
     - 40 min
   * - B0's checks and views (beside B0's sign-off)
     - 03:29
     - 14 min
   * - B0's sign-off
     - 04:24
     - 1 h 10 min

The same layout
---------------

Every figure printed up to the final database equals the release run's, and the final database is the same
layout as release 1.0's: its DEF, netlist and SDC have the same content as those of the uninterrupted run of
d907e51 (runs/release_1_0_repeat.rst), compared without their header lines, and the two GDS files are equal
record by record but for their 473 time stamps (BGNLIB and BGNSTR records). The ECO printed::

    final slow setup worst 0.119 ns total 0.000 ns
    final slow hold worst 0.072 ns total 0.000 ns
    final fast setup worst 1.710 ns total 0.000 ns
    final fast hold worst 0.048 ns total 0.000 ns
    eco: 0 routing violations
    eco: 0 antenna violations

B0's stage gave the same DEF and netlist as the stage of commit 2db076f on four routing threads, and printed::

    eco: 25 spare cells used, wires of 65 nets routed again
    eco: 5 antenna nets after the first route: err_energy\[29\], spare_8_8_flop_scan, b0_above_2, b0__1_, b0_skipped_q_n
    eco: 11 antenna jumpers written into the guides
    eco: all 225334 cells as in A0
    eco: slow setup worst 0.062 ns total 0.000 ns
    eco: slow hold worst 0.074 ns total 0.000 ns
    eco: fast setup worst 1.709 ns total 0.000 ns
    eco: fast hold worst 0.049 ns total 0.000 ns
    eco: 0 routing violations
    eco: 2 antenna violations

Own checks
----------

A0's own checks passed 7 of 8, as in the release run: floorplan 11 of 11, layout 6 of 6, the feed file and its
fault case, the scan shift through 8 chains (70,630 ns), the reset simulation (2,324.7 ns) and the hand-off
read-back (0 failed, the Liberty fault case found), and the clock report failed::

    clk   slow sinks  5915 (macros 14) insertion min 2.367 mean 2.556 max 2.914 ns skew 0.546 ns slew max 0.129 ns (macros 0.096 ns) at spare_18_11_flop/CLK
    MISS clk skew 0.546 ns over 0.300 at slow
    clk   typ  sinks  5915 (macros 14) insertion min 1.511 mean 1.637 max 1.843 ns skew 0.331 ns slew max 0.078 ns (macros 0.059 ns) at spare_18_11_flop/CLK
    MISS clk skew 0.331 ns over 0.300 at typ

B0's checks passed 4 of 4 (25 spares used of 2,620, 3 flops; the spare limit's fault case; XOR of Activ,
GatPoly, Cont, pSD and NWell clean; its fault case with one moved cell failed) and B0's hand-off read-back
passed (0 failed).

A0's sign-off
-------------

::

    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 30 s
    PASS  bench        16 of 16 items passed, 54 s
    PASS  placement    3 of 3 items passed, 55 s
    PASS  structure    7 of 7 items passed, 100 s
    PASS  grid         7 of 7 items passed, 153 s
    PASS  antenna      1 of 1 items passed, 168 s
    PASS  crossings    9 of 9 items passed, 219 s
    PASS  equiv        6 of 6 items passed, 254 s
    PASS  coverage     3 of 3 items passed, 274 s
    PASS  parasitics   3 of 3 items passed, 290 s
    PASS  electrical   19 of 19 items passed, 291 s
    PASS  slack        39 of 39 items passed, 295 s
    PASS  corners      12 of 12 items passed, 300 s
    PASS  macros       19 of 19 items passed, 316 s
    PASS  mutants      2 of 2 items passed, 398 s
    PASS  gatesim      24 of 24 items passed, 474 s
    PASS  exceptions   3 of 3 items passed, 511 s
    PASS  constrained  19 of 19 items passed, 511 s
    PASS  clocks       16 of 16 items passed, 512 s
    PASS  sdc          23 of 23 items passed, 512 s
    PASS  power        4 of 4 items passed, 646 s
    PASS  routing      6 of 6 items passed, 972 s
    PASS  ir           2 of 2 items passed, 1085 s
    PASS  rtl          7 of 7 items passed, 1110 s
    PASS  lvs          13 of 13 items passed, 1407 s
    PASS  drc          3 of 3 items passed, 4143 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       4 of 4 items passed, 535 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_latency_cycles=1285 bench_frame_cycles=970 synth_cells=80596 die_area_um2=3.5853e+06
    core_area_um2=3.5013e+06 cell_area_um2=1.2941e+06 wire_length_um=4.8785e+06 power_mw=108.41 period_ns=7.142
    setup_slack_ns=0.11878 hold_slack_ns=0.047897 timed_endpoints=35571 exceptions=16 excepted_endpoints=12016
    max_delays_ns=7
    SIGNOFF PASS icc: 30 passed; not applicable: lock, frozen, rebuilt, levels

``lock`` was not applicable in the clone, which had no locked copy beside it to compare with, as the tool printed.

B0's sign-off
-------------

::

    PASS  bench        16 of 16 items passed, 55 s
    PASS  equiv        6 of 6 items passed, 312 s
    PASS  slack        39 of 39 items passed, 344 s
    PASS  mutants      2 of 2 items passed, 356 s
    PASS  gatesim      24 of 24 items passed, 510 s
    PASS  frozen       7 of 7 items passed, 583 s
    PASS  routing      6 of 6 items passed, 964 s
    PASS  rtl          7 of 7 items passed, 1150 s
    PASS  lvs          13 of 13 items passed, 1400 s
    PASS  drc          3 of 3 items passed, 4190 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    OPEN  antenna      0 of 1 items passed, 180 s
            fail nets: 2 nets break an antenna rule: spare_8_8_flop_scan on Metal4 at spare_8_4_nand2_0/B (ratio 245.25, at most 200.00), b0_skipped_q_n on Metal4 at spare_6_8_nor2_0/A (ratio 290.66, at most 200.00)
    figures: bench_latency_cycles=1285 bench_frame_cycles=970 synth_cells=80571 die_area_um2=3.5853e+06
    core_area_um2=3.5013e+06 cell_area_um2=1.2941e+06 wire_length_um=4.8875e+06 power_mw=108.42 period_ns=7.142
    setup_slack_ns=0.062255 hold_slack_ns=0.048979 timed_endpoints=35583 exceptions=16 excepted_endpoints=12022
    max_delays_ns=7
    SIGNOFF OPEN icc_b0 (not signed off): 29 passed; open: antenna; not applicable: lock, rebuilt, levels, faults

The other seventeen checks passed too (design, size, placement, structure, grid, crossings, parasitics,
electrical, macros, coverage, corners, clocks, exceptions, constrained, sdc, power, ir). The antenna check was
open on the pending row that commit e041653 held for it; ``faults`` was not applicable because
``signoff/icc_b0.toml`` lists no fault case.

Outcome
-------

For the first time both sign-offs ended within one ``make signoff`` from an empty build folder, in 6 h 04 min
(22:20:30 to 04:24:53): SIGNOFF PASS for A0 and SIGNOFF OPEN for B0, with B0's antennas open. The make ended
with ``make: *** [Makefile:172: signoff] Error 1``, because A0's own clock report failed the clk skew budget.
The antenna loads of commit 2a8f1f6, which came after this run's commit, took B0's last two nets off and gave
SIGNOFF PASS for B0 on a copy of the same A0 layout (runs/b0_antenna_loads.rst); one ``make signoff`` of a
commit that holds them has not been run.
