Release 1.0 repeated: one make signoff without a break
======================================================

The release run of 1.0 (runs/release_1_0.rst) was stopped twice and its tree moved while it ran. This run
repeats it in one piece: ``make signoff`` started at 14:36 on a fresh clone of commit d907e51, with no
``build/`` folder and an empty ``HOME``, on cores 0 to 11 (``taskset -c 0-11``) with the flow's 8 threads,
and nothing in the clone changed until it ended. Commit d907e51 differs from release 1.0 (940976f) only in
the README and this folder's records, so its flow, constraints, RTL, B0 stage and limits are those of the
release.

.. list-table::
   :header-rows: 1

   * - step
     - finished
     - time
   * - synthesis, scan flops, floorplan, power grid
     - 14:37
     - 2 min
   * - global placement, spares, chains, detailed placement
     - 14:46
     - 9 min
   * - clock trees and repair
     - 14:51
     - 5 min
   * - global route and repair
     - 15:41
     - 50 min
   * - detailed route and three antenna rounds
     - 17:24
     - 1 h 43 min
   * - timing ECO (three rounds)
     - 18:49
     - 1 h 25 min
   * - GDS, parasitics and timing views of three corners, hand-off views
     - 19:01
     - 12 min
   * - A0's own checks (7 of 8), beside B0's stage, checks and views
     - 19:11
     - 10 min
   * - A0's sign-off, beside B0's sign-off (B0's stopped at 20:24, out of memory)
     - 20:58
     - 1 h 47 min

The same layout
---------------

Every figure printed up to the final database equals the release run's, and the final database is the same
layout: its DEF, netlist and SDC have the same content as the release run's (``6_final.def``,
``6_final.v`` and ``6_final.sdc`` compared without their header lines), and the two GDS files have the same
size and differ in 2,838 bytes, the structures' time stamps. The ECO printed::

    route slow setup worst -1.120 ns total -41.295 ns
    route slow hold worst -0.143 ns total -0.765 ns
    route fast hold worst -0.089 ns total -0.956 ns
    eco: 128 endpoints under 0.10 ns, 146 drivers over 0.30 ns of slew, 70 sized up
    eco: 431 cells new, resized or moved, wires of 648 nets removed
    final slow setup worst -0.426 ns total -2.435 ns
    eco: round 2, 3 drivers mended
    final slow setup worst 0.119 ns total 0.000 ns
    eco: round 3, 1 drivers mended
    final slow setup worst 0.119 ns total 0.000 ns
    final slow hold worst 0.072 ns total 0.000 ns
    final fast setup worst 1.710 ns total 0.000 ns
    final fast hold worst 0.048 ns total 0.000 ns
    eco: 0 routing violations
    eco: 0 antenna violations

Own checks
----------

As in the release run, 7 of 8 passed: the floorplan check 11 of 11, the layout check 5 of 5, the feed file 6
of 6 with its fault case, the scan shift through 8 chains (70,630 ns), the reset simulation (2,324.7 ns) and
the hand-off read-back, and the clock report failed::

    clk   slow sinks  5915 (macros 14) insertion min 2.367 mean 2.556 max 2.914 ns skew 0.546 ns slew max 0.129 ns (macros 0.096 ns) at spare_18_11_flop/CLK
    MISS clk skew 0.546 ns over 0.300 at slow
    clk   typ  sinks  5915 (macros 14) insertion min 1.511 mean 1.637 max 1.843 ns skew 0.331 ns slew max 0.078 ns (macros 0.059 ns) at spare_18_11_flop/CLK
    MISS clk skew 0.331 ns over 0.300 at typ
    clk   fast sinks  5915 (macros 14) insertion min 1.040 mean 1.126 max 1.252 ns skew 0.212 ns slew max 0.050 ns (macros 0.038 ns) at u_resid.queue_words[32]_reg/CLK

A0's sign-off
-------------

A0's own checks and sign-off ran in one shell, one after the other (``build/icc/logs/signoff_a0.log``)::

    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 32 s
    PASS  bench        16 of 16 items passed, 50 s
    PASS  placement    3 of 3 items passed, 59 s
    PASS  structure    7 of 7 items passed, 81 s
    PASS  grid         7 of 7 items passed, 120 s
    PASS  antenna      1 of 1 items passed, 158 s
    PASS  crossings    9 of 9 items passed, 203 s
    PASS  coverage     3 of 3 items passed, 239 s
    PASS  equiv        6 of 6 items passed, 248 s
    PASS  parasitics   3 of 3 items passed, 306 s
    PASS  electrical   19 of 19 items passed, 308 s
    PASS  slack        39 of 39 items passed, 312 s
    PASS  corners      12 of 12 items passed, 318 s
    PASS  macros       19 of 19 items passed, 355 s
    PASS  constrained  19 of 19 items passed, 501 s
    PASS  clocks       16 of 16 items passed, 501 s
    PASS  exceptions   3 of 3 items passed, 501 s
    PASS  sdc          23 of 23 items passed, 502 s
    PASS  gatesim      24 of 24 items passed, 509 s
    PASS  mutants      2 of 2 items passed, 666 s
    PASS  power        4 of 4 items passed, 738 s
    PASS  routing      6 of 6 items passed, 1071 s
    PASS  rtl          7 of 7 items passed, 1242 s
    PASS  ir           2 of 2 items passed, 1282 s
    PASS  lvs          13 of 13 items passed, 1642 s
    PASS  drc          3 of 3 items passed, 5532 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       4 of 4 items passed, 759 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_latency_cycles=1285 bench_frame_cycles=970 synth_cells=80596 die_area_um2=3.5853e+06
    core_area_um2=3.5013e+06 cell_area_um2=1.2941e+06 wire_length_um=4.8785e+06 power_mw=108.41 period_ns=7.142
    setup_slack_ns=0.11878 hold_slack_ns=0.047897 timed_endpoints=35571 exceptions=16 excepted_endpoints=12016
    max_delays_ns=7
    SIGNOFF PASS icc: 30 passed; not applicable: lock, frozen, rebuilt, levels

SIGNOFF PASS for A0 with 30 checks, among them DRC (3 of 3, 5,532 s beside B0's sign-off) and the record
check, which found every figure equal to those of ``runs/signoff.csv`` from the release run. ``lock`` is not
applicable in the clone because the command found no locked limits beside it to compare with; the limits in
``signoff/`` are the project's locked copy. The notes of the release run stand: rtl rests on 20,000 random
cycles for 112 of 19,175 compare points, equiv and rtl compare with ``scan_en`` at 0, DRC and LVS treat the
kit's SRAMs as black boxes, and the activity for power comes from a run without cell delays.

The make as a whole fails, since the clock report is one of A0's own checks. A0 is not signed off while its
clk skew misses the specification's budget (``clock_budget`` in ``signoff/pending``).

Revision B0 in this run
-----------------------

B0's stage of commit d907e51 ran beside A0's checks and printed the release run's lines, among them::

    eco: the patch maps to 22 gates and 3 flops
    eco: update_exceeds on spare_8_8_flop, update_suppress on spare_8_4_flop, update_skipped on spare_6_6_flop
    eco: patch proved against A0 and the RTL's next state (write and memory enables, STATUS read data, three flops)
    eco: 25 spare cells used, wires of 65 nets routed again
    eco: all 225334 cells as in A0
    eco: slow setup worst -3.349 ns total -7247.834 ns
    eco: slow hold worst 0.074 ns total 0.000 ns
    eco: fast setup worst 1.283 ns total 0.000 ns
    eco: fast hold worst 0.049 ns total 0.000 ns
    eco: 0 routing violations
    eco: 5 antenna violations
    spares: 25 used of 2620 (3 flops), limit 30
    pass xor: 5 layers below Metal1 equal
    B0 checks: 4 passed, 0 failed

The stage's ``slow setup worst -3.349 ns`` times the scan enable's tree against the functional clock, since
that stage left paths from ``test_mode`` and ``scan_en`` in; the flow's other stages leave them out, and
sign-off's modes hold both inputs. The stage now leaves them out as well (commit 2db076f). Its views were
read back with ``hand-off read-back: 0 failed``.

B0's sign-off in this run did not end. At 20:24 the kernel's out-of-memory killer stopped its ``signoff``
process (9.4 GB resident), while A0's DRC and the separate sign-off of B0 with jumpers (below, on cores 12 to
14) shared the machine's 47 GB; the make then ended with ``make: *** [Makefile:170: signoff] Error 1`` once
A0's sign-off had finished. Its log (``build/icc/logs/signoff_b0.log``) holds the checks that had ended::

    PASS  design       14 of 14 items passed, 6 s
    PASS  size         2 of 2 items passed, 48 s
    PASS  bench        16 of 16 items passed, 91 s
    PASS  placement    3 of 3 items passed, 164 s
    PASS  structure    7 of 7 items passed, 198 s
    PASS  grid         7 of 7 items passed, 260 s
    OPEN  antenna      0 of 1 items passed, 312 s
    PASS  crossings    9 of 9 items passed, 357 s
    PASS  coverage     3 of 3 items passed, 415 s
    PASS  parasitics   3 of 3 items passed, 463 s
    PASS  electrical   19 of 19 items passed, 464 s
    PASS  slack        39 of 39 items passed, 475 s
    PASS  corners      12 of 12 items passed, 485 s
    PASS  macros       19 of 19 items passed, 545 s
    PASS  equiv        6 of 6 items passed, 548 s
    PASS  mutants      2 of 2 items passed, 718 s
    PASS  exceptions   3 of 3 items passed, 793 s
    PASS  gatesim      24 of 24 items passed, 804 s
    PASS  clocks       16 of 16 items passed, 805 s
    PASS  constrained  19 of 19 items passed, 805 s
    PASS  sdc          23 of 23 items passed, 807 s
    PASS  frozen       7 of 7 items passed, 846 s
    PASS  power        4 of 4 items passed, 934 s
    Killed

Not ended in it: routing, rtl, ir, lvs, drc, goals and record. This B0 has five antenna nets and is replaced by
the B0 with jumpers below; a whole ``make signoff`` should not share the machine with another sign-off.

Revision B0 with antenna jumpers
--------------------------------

The B0 stage of commit 2db076f writes Metal5 jumpers into the guides of each antenna net and routes them
again (runs/b0_antenna_jumpers.rst). It ran after this run's start, so not in it, on a copy of the release
run's A0 database, which is the same layout as this run's (above), on cores 12 to 14: ``make b0 b0-checks
b0-handoff`` and ``signoff run signoff/icc_b0.toml`` from a clone of 2db076f with that copy as
``build/icc``. The stage printed the same spares and patch lines as above, then::

    eco: 5 antenna nets after the first route: err_energy\[29\], spare_8_8_flop_scan, b0_above_2, b0__1_, b0_skipped_q_n
    eco: 11 antenna jumpers written into the guides
    eco: all 225334 cells as in A0
    eco: slow setup worst 0.062 ns total 0.000 ns
    eco: slow hold worst 0.074 ns total 0.000 ns
    eco: fast setup worst 1.709 ns total 0.000 ns
    eco: fast hold worst 0.049 ns total 0.000 ns
    eco: 0 routing violations
    eco: 2 antenna violations
    spares: 25 used of 2620 (3 flops), limit 30
    pass xor: 5 layers below Metal1 equal
    XOR fault found: one moved cell
    B0 checks: 4 passed, 0 failed
    hand-off read-back: 0 failed

Its sign-off, the whole command on three cores beside the run's own sign-offs, ended in 2 h 10 min::

    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 53 s
    PASS  structure    7 of 7 items passed, 97 s
    PASS  crossings    9 of 9 items passed, 201 s
    OPEN  antenna      0 of 1 items passed, 231 s
            fail nets: 2 nets break an antenna rule: spare_8_8_flop_scan on Metal4 at spare_8_4_nand2_0/B (ratio
            245.25, at most 200.00), b0_skipped_q_n on Metal4 at spare_6_8_nor2_0/A (ratio 290.66, at most 200.00)
    PASS  placement    3 of 3 items passed, 234 s
    PASS  grid         7 of 7 items passed, 557 s
    PASS  frozen       7 of 7 items passed, 968 s
    PASS  electrical   19 of 19 items passed, 1093 s
    PASS  parasitics   3 of 3 items passed, 1099 s
    PASS  slack        39 of 39 items passed, 1101 s
    PASS  corners      12 of 12 items passed, 1103 s
    PASS  equiv        6 of 6 items passed, 1586 s
    PASS  lvs          13 of 13 items passed, 1604 s
    PASS  power        4 of 4 items passed, 2165 s
    PASS  coverage     3 of 3 items passed, 2175 s
    PASS  rtl          7 of 7 items passed, 2516 s
    PASS  exceptions   3 of 3 items passed, 2585 s
    PASS  constrained  19 of 19 items passed, 2586 s
    PASS  clocks       16 of 16 items passed, 2586 s
    PASS  sdc          23 of 23 items passed, 2586 s
    PASS  ir           2 of 2 items passed, 5474 s
    PASS  routing      6 of 6 items passed, 5829 s
    PASS  bench        16 of 16 items passed, 6085 s
    PASS  macros       19 of 19 items passed, 6845 s
    PASS  gatesim      24 of 24 items passed, 7302 s
    PASS  drc          3 of 3 items passed, 7528 s
    PASS  mutants      2 of 2 items passed, 7817 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       11 of 12 items passed, 0 s
            fail listed: 5 figures are not in runs/signoff.csv (--record writes them): excepted_endpoints,
            exceptions, max_delays_ns, power_mw, timed_endpoints
    figures: bench_latency_cycles=1285 bench_frame_cycles=970 synth_cells=80571 die_area_um2=3.5853e+06
    core_area_um2=3.5013e+06 cell_area_um2=1.2941e+06 wire_length_um=4.8875e+06 power_mw=108.42 period_ns=7.142
    setup_slack_ns=0.062255 hold_slack_ns=0.048979 timed_endpoints=35583 exceptions=16 excepted_endpoints=12022
    max_delays_ns=7
    SIGNOFF FAIL icc_b0 (not signed off): 28 passed; failed: record; open: antenna; not applicable: lock,
    rebuilt, levels, faults

This is the first run of every check of the command on one B0 database. Beyond the antenna item, which is
open under its pending row, it failed the record check alone: the file ``runs/signoff.csv`` held B0's figures
only from the release run's partial runs, which had not measured power and the constraint counts. Those five
figures were then written by ``--record`` from a run of power, constrained, exceptions and sdc on the same
database, so the next whole run can compare them::

    N/A   record       5 figures were written to runs/signoff.csv, not compared
    figures: power_mw=108.42 timed_endpoints=35583 exceptions=16 excepted_endpoints=12022 max_delays_ns=7 ``faults`` is not applicable because
``signoff/icc_b0.toml`` lists no fault case of its own; A0's four fault cases ran in A0's sign-off. The
antenna row's reason printed here is the pending file of commit 2db076f, written before this stage ran.
