make signoff on the mended RTL (commit a83e7e9)
===============================================

This is the first layout of the mended RTL (the design review's F1 to F5) to reach sign-off. It ran in one
clone under ``/var/cache`` with an empty ``HOME``, on cores 0 to 14 (``taskset -c 0-14``), with the flow's
threads (12, and 8 in the route stage's detailed routing).

How the stages were made
------------------------

The stages from synthesis to global route were made in the clone while it held commit e590281 with one
change, ``set west_column 500.0`` in ``flow/config.tcl`` (the placement trial of runs/mended_rtl_first_run.rst):

========================================  ==================  ========================================
stage                                     written             made by
========================================  ==================  ========================================
synthesis to ``4_chains``                 12-28 22:13-22:25   ``make`` on e590281 + west column 500
``5_place``                               12-28 22:27         as above
``4_cts``                                 12-28 22:38         as above
``5_grt`` (global route and repair)       12-28, before 23:55  the old route stage, which then stopped
                                                              in detailed routing (DRT-0206)
``6_route``                               12-29 04:57         ``make signoff`` on a83e7e9
``6_final`` (timing ECO, three rounds)    12-29 07:14         as above
========================================  ==================  ========================================

Commit a83e7e9 takes the 500 um column into ``flow/config.tcl`` and splits the route stage in two:
``flow/route_global.tcl`` is the old ``flow/route.tcl`` up to and including ``stage_done 5_grt``, byte for
byte, and the new ``flow/route.tcl`` starts from ``5_grt.odb``. The clone was then moved to a83e7e9 with
``git pull``, so every committed input of the stages up to ``4_cts`` had the content that made them, and their
stamps stood. The new stage ``route_global`` had no stamp: it was written by hand with the hashes of its
inputs (``sha256sum flow/route_global.tcl flow/clock_sinks.tcl flow/config.tcl constraints/icc_func.sdc``) and
``5_grt.odb`` was touched after it, since the commands that wrote that database are those of
``flow/route_global.tcl``. ``make signoff`` was started at 03:22 and began with the route stage. A run from
an empty build folder would make the same stages again from the committed files, but this run did not.

Global route
------------

From the old route stage's log (``5_grt``, after its repairs, on the global-route estimate)::

    Total          2258105        676534           29.96%             0 /  0 /  0
    tns max -5.238
    worst slack max -0.343
    worst slack min 0.017

Detailed route
--------------

The route stage found access points again on ``5_grt.odb`` (``pin_access``) and routed on 8 threads. The first
pass left 24,374 violations and the router none; two antenna rounds followed. It wrote ``6_route`` at
04:57.

Timing ECO
----------

The ECO read the route stage's extracted parasitics::

    route slow setup worst -0.620 ns total -4.829 ns
    route slow hold worst -0.084 ns total -0.392 ns
    route fast setup worst 1.646 ns total 0.000 ns
    route fast hold worst -0.121 ns total -1.532 ns
    clk plan applied: 12 buffers taken out, 32 delay buffers put in

Its first round (156 cells new, resized or moved, wires of 334 nets removed) ended at::

    final slow setup worst -0.281 ns total -1.239 ns
    final slow hold worst 0.057 ns total 0.000 ns
    final fast setup worst 1.647 ns total 0.000 ns
    final fast hold worst 0.054 ns total 0.000 ns

The second (six groups of loads moved off nets that diodes took over the fanout limit, two drivers mended, 26
cells, 42 nets) at::

    final slow setup worst 0.051 ns total 0.000 ns
    final slow hold worst 0.057 ns total 0.000 ns
    final fast setup worst 1.647 ns total 0.000 ns
    final fast hold worst 0.054 ns total 0.000 ns

The third (one driver mended, 4 cells, 11 nets), run for an electrical miss, ended the stage::

    final slow setup worst 0.044 ns total 0.000 ns
    final slow hold worst 0.057 ns total 0.000 ns
    final fast setup worst 1.647 ns total 0.000 ns
    final fast hold worst 0.054 ns total 0.000 ns
    eco: 0 routing violations
    eco: 0 antenna violations

Its last report of the flow's limits listed one pin, the root of the ``hclk`` tree::

    clkbuf_0_hclk/X                           8     16     -8 (VIOLATED)

The clock stage's H-tree for ``hclk`` (86 sinks; release 1.2 had 84, and the two more are the AHB domain's
reset copy) put 16 branch buffers on the root buffer. Its sinks lie in a box of about 164 by 110 um, and
the builder's report gives the tree a path depth of 2 with no leaf buffers of its own (``Path depth 2 - 2``):
the root drives the 16 buffers of the H-tree's fourth level directly. The stage's own report listed the pin,
and so did the route stage's; neither the clock stage nor the ECO mends a clock net's fanout.

Own checks
----------

A0's own checks passed 7 of 8: floorplan 11 of 11, layout 6 of 6, the feed file and its fault case, the scan
shift through 8 chains (71,590 ns), the reset simulation (2,453.3 ns) and the hand-off read-back. The clock
report failed::

    clk   slow sinks  5998 (macros 14) insertion min 2.573 mean 2.702 max 2.958 ns skew 0.385 ns slew max 0.155 ns (macros 0.108 ns) at spare_14_11_flop/CLK
    clk   slow memory clock pins -0.124 to +0.138 ns from the mean
    hclk  slow sinks    86 (macros  0) insertion min 0.394 mean 0.419 max 0.440 ns skew 0.045 ns slew max 0.040 ns (macros 0.000 ns) at u_ahb.hrdata[28]_reg/CLK
    MISS clk skew 0.385 ns over 0.300 at slow
    clk   typ  sinks  5998 (macros 14) insertion min 1.637 mean 1.740 max 1.957 ns skew 0.320 ns slew max 0.094 ns (macros 0.066 ns) at spare_14_11_flop/CLK
    MISS clk skew 0.320 ns over 0.300 at typ
    clk   fast sinks  5998 (macros 14) insertion min 1.128 mean 1.206 max 1.392 ns skew 0.264 ns slew max 0.073 ns (macros 0.042 ns) at u_regs.coef_addr[0]_reg/CLK

The ECO's clock plan (12 buffers taken out, 32 delay buffers put in) left clk skew at 0.385 ns at slow, against
0.243 ns in release 1.2. Where the spread comes from on this layout was not analysed.

A0's sign-off
-------------

``signoff run signoff/icc.toml`` ran beside the own checks. It was stopped during ``drc`` once two failures
were known, so ``drc``, ``goals``, ``faults`` and ``record`` have no verdict on this layout. ``lock`` was not
applicable in the clone, which had no locked copy beside it::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 38 s
    PASS  placement    3 of 3 items passed, 92 s
    PASS  bench        16 of 16 items passed, 95 s
    PASS  structure    7 of 7 items passed, 122 s
    PASS  grid         7 of 7 items passed, 143 s
    PASS  antenna      1 of 1 items passed, 202 s
    PASS  crossings    10 of 10 items passed, 253 s
    PASS  coverage     3 of 3 items passed, 290 s
    PASS  equiv        6 of 6 items passed, 301 s
    PASS  macros       19 of 19 items passed, 352 s
    PASS  parasitics   3 of 3 items passed, 466 s
    FAIL  electrical   13 of 19 items passed, 470 s
            fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_hclk/X 16 (at most 8)
            (the same pin in both modes at all three corners)
    FAIL  slack        33 of 39 items passed, 484 s
            fail recovery/shift/slow_1p08V_125C: -11.555 ns (at least 0), rst_n to u_fft.read_bin[17]_reg/RESET_B; 5717 of 5717 endpoints miss, by 6.1e+04 ns in all
            fail setup/shift/slow_1p08V_125C: -10.947 ns (at least 0), rst_n to u_ahb.req_addr[6]_reg/D; 46 of 12259 endpoints miss, by 487.8 ns in all
            (recovery and setup in shift at typical and fast likewise)
    PASS  corners      12 of 12 items passed, 487 s
    PASS  gatesim      24 of 24 items passed, 778 s
    PASS  clocks       16 of 16 items passed, 827 s
    PASS  constrained  19 of 19 items passed, 828 s
    PASS  exceptions   3 of 3 items passed, 828 s
    PASS  sdc          23 of 23 items passed, 828 s
    PASS  mutants      2 of 2 items passed, 979 s
    PASS  power        4 of 4 items passed, 1016 s
    PASS  routing      6 of 6 items passed, 1675 s
    PASS  rtl          7 of 7 items passed, 1856 s
    PASS  ir           2 of 2 items passed, 1959 s
    PASS  lvs          13 of 13 items passed, 2199 s

The functional mode met setup and hold at every corner. The shift-mode misses come from the shift SDC of
commit 79cb585, which gave ``rst_n`` and ``hresetn`` input delays of 12.0 ns beside the existing
``set_max_delay 7.0 -from`` those pins: the input delay counts into the 7 ns bound, so every path from the
reset pins misses by about the input delay. The specification's limit on a max delay is 7.0 ns, so the
bound cannot simply grow by 12 ns.

Commit 39331fc takes the four input delays out again, leaving the reset pins bounded by the 7 ns
``set_max_delay`` alone, as in release 1.2. With that SDC in the same clone, on this layout,
``signoff run signoff/icc.toml --only slack,constrained,exceptions,sdc,corners`` and then ``--only crossings``
(each with an ``--out`` of its own) gave::

    PASS  slack        39 of 39 items passed, 220 s
    PASS  corners      12 of 12 items passed, 220 s
    PASS  constrained  19 of 19 items passed, 407 s
            note: timed by set_max_delay alone, with no port budget: rst_n
    PASS  exceptions   3 of 3 items passed, 407 s
    PASS  sdc          23 of 23 items passed, 407 s
    figures: period_ns=7.142 setup_slack_ns=0.044124 hold_slack_ns=0.053977 timed_endpoints=36071 exceptions=16 excepted_endpoints=12172 max_delays_ns=7
    PASS  crossings    10 of 10 items passed, 62 s

The other checks were not run again with it.

B0
--

B0's stage ran on this A0 beside A0's sign-off and was stopped with it. It printed::

    eco: the patch maps to 22 gates and 3 flops
    eco: spares chosen in 40 restarts, patch wire 13193 um to 8180 um, worst slack estimate -0.17 ns to 0.08 ns
    eco: update_exceeds on spare_10_6_flop, update_suppress on spare_8_3_flop, update_skipped on spare_8_6_flop
    eco: patch proved against A0 and the RTL's next state (write and memory enables, STATUS read data, three flops)
    eco: 25 spare cells used, wires of 67 nets routed again
    eco: 3 antenna nets after the first route: _063940_, b0_status_shown, b0_rdata_d
    eco: 13 antenna jumpers written into the guides

B0's design, size, coverage, bench (16 of 16) and mutants checks passed on B0's sources; its layout was not
finished, so it has no layout check, XOR or spare count.

Outcome
-------

No sign-off. A0's layout of the mended RTL meets functional timing at every corner (setup +0.044 ns at slow,
hold +0.054 ns at fast) with 0 routing and 0 antenna violations, and passed 24 of the sign-off command's
checks that ended, but it fails ``electrical`` (the ``hclk`` root's fanout), ``slack`` in shift mode (the
shift SDC's reset bounds; with the SDC of commit 39331fc ``slack`` passed) and the project's clock report
(clk skew 0.385 ns at slow, 0.320 ns at typical).

The placement picture of this run's ``5_place`` (``make picture``) is runs/placed_units_a83e7e9.png: notch
section 2 (purple) lies in the west column but for a few cells beside the overlap buffer.
