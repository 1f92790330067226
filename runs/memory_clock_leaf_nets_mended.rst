Memory clock pins on the register tree, on the mended RTL
=========================================================

The clock report of the delivered layout (runs/make_signoff_148d11e.rst) fails clk skew at slow, 0.324 ns
against 0.3 ns. The three latest sinks are memory clock pins behind the far-sink buffers of the south memory
branch (``u_ovl.u_buffer`` at 2.849 ns, ``u_bin.u_held`` at 2.816 ns); without them the latest register is at
2.789 ns. The change of runs/memory_clock_leaf_nets.rst moves memory clock pins onto register leaf nets and takes
the memories' own tree out, so it takes those pins off the late end. This run is that change, merged with the
flow's present clock plan, on the mended RTL: runs/memory_clock_leaf_nets_mended.patch against commit e5f1663
(``flow/clock_plan.tcl`` and ``flow/eco.tcl``). The flow does not use it.

How it ran
----------

``make signoff`` on a fresh clone of a commit with the patch applied, from an empty build folder, with an empty
``HOME``, cores 0 to 14 and 12 threads, started at 17:02 beside the run of 148d11e. A copy of that run's route
stage had run the same ECO from 16:27 at a lower priority; both ECOs printed the same plan and rounds.

The plan::

    clock plan: clk extracted 2.432 to 3.065 ns, skew 0.633 ns; 11 repeaters that may be taken out
    clock plan: round 6 (sink), 11 delay buffers out and 48 in, predicted 2.566 to 2.852 ns, skew 0.286 ns
    clock plan: 13 memory clock pins moved onto register leaf nets (window 2.535 to 2.628 ns), 1 left, 26 buffers of their tree taken out
    clock plan: memory clock pin u_bin.u_held.u_macro/A_CLK has no leaf net in reach

with every memory clock pin predicted 0.040 to 0.124 ns ahead of the register mean and clk at 2.532 to 2.786 ns.
The ECO's last round read setup +0.075 ns at slow, hold +0.126 ns at slow and +0.045 ns at fast, 0 routing and 0
antenna violations.

Result
------

The project's clock report on the final layout::

    clk   slow sinks  5998 (macros 14) insertion min 2.503 mean 2.661 max 2.787 ns skew 0.284 ns slew max 0.162 ns (macros 0.162 ns) at u_ovl.u_buffer.u_macro/A_CLK
    clk   slow memory clock pins -0.158 to -0.014 ns from the mean
    Error: clock_report.tcl, 107 2 memory clock pins over 0.15 ns of slew at slow
    clk   typ  sinks  5998 (macros 14) insertion min 1.632 mean 1.715 max 1.829 ns skew 0.196 ns
    clk   typ  memory clock pins -0.083 to -0.023 ns from the mean
    clk   fast sinks  5998 (macros 14) insertion min 1.118 mean 1.191 max 1.305 ns skew 0.187 ns
    clk   fast memory clock pins -0.059 to -0.015 ns from the mean
    own check clocks failed

========================================  ==================  ==================
figure                                    run of 148d11e      this run
========================================  ==================  ==================
clk skew slow / typical / fast (ns)       0.324/0.184/0.161   0.284/0.196/0.187
clk insertion max, slow (ns)              2.849               2.787
memory clock pins from the mean, slow     -0.074 to +0.190    -0.158 to -0.014
clock-pin slew max, slow (ns)             0.118               0.162
setup worst, slow, ECO's report (ns)      +0.028              +0.075
hold worst, fast, ECO's report (ns)       +0.048              +0.045
========================================  ==================  ==================

The skew budget is met at every corner and every memory clock pin arrives ahead of the register mean, but the
two clock pins of ``u_ovl.u_buffer`` see 0.162 ns of slew at slow against the report's limit of 0.15 ns, so the
clock report fails here too. Both pins moved onto ``clknet_6_16__leaf_clk_south_regs``, 65 and 36 um from its
driver; the plan counts the fanout of the net it picks and its distance, not the slew at the pin. A next step
would have the plan refuse a net whose driver then predicts more than the slew limit at the moved pin, or size
that driver up in the ECO.

Sign-off of the same run
------------------------

A0 (``signoff run signoff/icc.toml``)::

    SIGNOFF PASS icc: 30 passed; not applicable: lock, frozen, rebuilt, levels
    figures: ... cell_area_um2=1.3147e+06 wire_length_um=5.0241e+06 power_mw=109.67 setup_slack_ns=0.075085 hold_slack_ns=0.044684

The project's own checks passed 7 of 8, the clock report failing on the slew above.

B0's stage used 27 spares (one antenna load), setup +0.077 ns at slow, 0 antenna violations, and ``make
b0-checks`` passed 4 of 4 (``spares: 27 used of 2630 (3 flops), limit 30``, XOR clean). B0's sign-off failed one
check::

    FAIL  electrical   17 of 19 items passed
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _138797_/Y 300.6 fF (at most 300)
    SIGNOFF FAIL icc_b0 (not signed off): 30 passed; failed: electrical; not applicable: lock, rebuilt, levels

``_138797_/Y`` is an A0 driver that reads 297.4 fF in the delivered layout's A0, so B0's patch wires near it
took it over the Liberty limit. ``make signoff`` exited with status 2.

Two misses would remain to be mended before this change can replace the flow's plan: the moved pins' slew, and
B0's stage holding A0 drivers that are near their capacitance limit, as it holds their slack.
