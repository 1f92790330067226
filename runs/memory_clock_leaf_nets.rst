Memory clock pins on the register tree
======================================

The specification asks the memory clock pins to arrive at or ahead of the register mean. In release 1.2
(runs/make_signoff_7aa59e8.rst) 13 of the 14 arrived after it at the slow corner, the latest those of
``u_ovl.u_buffer`` at +0.125 ns. The trial of runs/memory_clock_taps.rst, which tapped the memories' far-sink
buffers higher up the delay chains, overshot and missed skew and hold. This record is the second attempt.

Cause
-----

A probe of release 1.2's databases at the slow corner, with their extracted parasitics, traced each memory clock
pin to the port. The tree builder had given the memories a tree of their own: from each tap (``clk_tap_south``,
``clk_tap_north``) a chain of ``sg13g2_buf_16`` delay buffers (0.094 ns each) to ``clkbuf_0_clk_south`` and
``clkbuf_0_clk_north``, two buffers below each, and a far-sink buffer (``sg13g2_buf_4``) beside each memory at
the end of a wire of up to 700 um. On the final database:

=================================  ==========  =====================================
pin                                slow (ns)   last stages
=================================  ==========  =====================================
``u_bin.u_coef`` A_CLK             2.433       ``clkbuf_1_1_0_clk_south`` directly
``u_fft.g_bank[0..3]`` A/B_CLK     2.574-2.589 far-sink buffer, 0.15 to 0.16 ns
``u_resid.u_buffer`` A/B_CLK       2.603       far-sink buffer, 0.155 ns
``u_bin.u_held`` A_CLK             2.645       far-sink buffer, 0.178 ns
``u_ovl.u_buffer`` A/B_CLK         2.674-2.676 far-sink buffer, 0.189 ns
=================================  ==========  =====================================

against a register mean of 2.551 ns. The far-sink buffers came from the rule that buffers every clock pin
over 0.15 ns of slew, since the memory tree's long wires end at the pins. A memory clock pin loads its net
like a flop: the kit's slow view gives A_CLK 3.8 fF. Sizing all 13 far-sink buffers up, tried in one session on
the route stage with its extracted parasitics (the nets stay the same, so the extraction holds), moved the pins
by -0.020 to -0.025 ns to ``sg13g2_buf_8`` and by -0.002 to -0.014 ns to ``sg13g2_buf_16``: not enough. Taking a
delay buffer out of the south chain was barred by ``u_bin.u_coef``, which would then fall about 0.2 ns under the
mean.

Change
------

``flow/clock_plan.tcl`` (commit e1a1dff; the whole change, with that of ``flow/eco.tcl`` below, is
runs/memory_clock_leaf_nets.patch against commit bcdfcd2) gains a step after the registers are balanced. Each memory clock pin
moves onto the nearest net of the free-running register tree (no clock gate above it, no memory below it)
whose loads are predicted between the latest register less 0.25 ns (the specification's skew of 0.3 ns less
0.05 ns for routing) and the register mean less 0.03 ns, within 200 um and with room under the fanout limit of
8. The pin's prediction starts from that net's loads, registers or tree buffers, as predicted, and adds the
estimated difference between the pin and them, so the memory tree's long wires, which the estimate reads
slower than routed, do not enter it. The memory tree that then drives nothing comes out, and above a pin
left on it the delay buffers come out while the pin stays after the mean less the margin. ``flow/eco.tcl``
applies the plan's new ``move`` lines after the delay buffers go in and before buffers come out. On the route
stage of release 1.2 the plan read::

    clock plan: memory clock pin u_bin.u_coef.u_macro/A_CLK to clknet_6_37__leaf_clk_south_regs, 92 um away, its loads predicted at 2.486 ns
    clock plan: memory clock pin u_fft.g_bank\[2\].u_bank.u_macro/A_CLK to clknet_5_15__leaf_clk_north_regs, 123 um away, its loads predicted at 2.443 ns
    clock plan: memory clock pin u_ovl.u_buffer.u_macro/A_CLK to clknet_6_18__leaf_clk_south_regs, 51 um away, its loads predicted at 2.448 ns
    clock plan: 1 delay buffers above the memory clock pins left on their tree taken out
    clock plan: 13 memory clock pins moved onto register leaf nets (window 2.419 to 2.514 ns), 1 left, 27 buffers of their tree taken out
    clock plan: memory clock pin u_bin.u_held.u_macro/A_CLK has no leaf net in reach
    clock plan: 33 buffers out and 25 in, 51 sinks left under the window and 513 over it

with every memory pin predicted 0.022 to 0.114 ns ahead of the mean. ``u_bin.u_held``, beside the keep-out,
had no register net in reach that was neither full nor late, and stays behind its far-sink buffer with one
delay buffer fewer above it.

First timing ECO (commit e1a1dff)
---------------------------------

The ECO ran on a copy of release 1.2's route stage (``make final`` in a clone whose build folder was copied
from that run; every stage before it had equal inputs). Its first round ended::

    final slow setup worst -0.396 ns total -2.667 ns
    final slow hold worst -0.005 ns total -0.005 ns
    final fast hold worst -0.013 ns total -0.013 ns

The fast-corner miss was at ``u_fft.g_bank[2]`` A_ADDR[1]: the bank's clock pin now hangs 94 to 123 um from
``clknet_5_15__f_clk_north_regs`` and arrived 0.116 ns after the launching register, while the first round's
hold repair had read that new branch by the placement estimate. The later rounds checked setup alone and
sized only, so the miss would have stayed. After the second round the project's clock report, run on that
round's extracted layout, read at slow ``memory clock pins -0.109 to -0.015 ns from the mean`` and skew
0.275 ns. The run was stopped there.

Second timing ECO (commit 9648887)
----------------------------------

The ECO's later rounds now also run on a hold miss at either corner, and call the resizer's hold repair on
the extracted parasitics when either corner is under 0.02 ns. The same copy of the route stage gave::

    final slow setup worst -0.396 ns total -2.667 ns        (round 1, as before)
    final fast hold worst -0.013 ns total -0.013 ns
    [INFO RSZ-0032] Inserted 8 hold buffers.                (round 2)
    final slow hold worst -0.038 ns total -0.038 ns         (u_bin.u_coef A_DIN[25], 0.972 ns of hold)
    final fast hold worst 0.016 ns total 0.000 ns
    [INFO RSZ-0032] Inserted 1 hold buffers.                (round 3)
    final slow setup worst 0.020 ns total 0.000 ns
    final slow hold worst 0.053 ns total 0.000 ns
    final fast setup worst 1.711 ns total 0.000 ns
    final fast hold worst 0.030 ns total 0.000 ns
    eco: 0 routing violations
    eco: 0 antenna violations

and the project's clock report on the final layout::

    clk   slow sinks  5915 (macros 14) insertion min 2.426 mean 2.552 max 2.699 ns skew 0.273 ns slew max 0.142 ns (macros 0.142 ns) at u_fft.g_bank[2].u_bank.u_macro/A_CLK
    clk   slow memory clock pins -0.109 to -0.015 ns from the mean
    clk   typ  sinks  5915 (macros 14) insertion min 1.543 mean 1.634 max 1.734 ns skew 0.192 ns slew max 0.103 ns (macros 0.103 ns) at u_fft.g_bank[2].u_bank.u_macro/A_CLK
    clk   typ  memory clock pins -0.082 to -0.021 ns from the mean
    clk   fast sinks  5915 (macros 14) insertion min 1.048 mean 1.124 max 1.210 ns skew 0.163 ns slew max 0.082 ns (macros 0.082 ns) at u_fft.g_bank[2].u_bank.u_macro/A_CLK
    clk   fast memory clock pins -0.056 to +0.005 ns from the mean

==========================================  ==================  ==================
figure                                      release 1.2         this run
==========================================  ==================  ==================
memory clock pins from the mean, slow       -0.118 to +0.125    -0.109 to -0.015
memory clock pins from the mean, typical    (not recorded)      -0.082 to -0.021
memory clock pins from the mean, fast       (not recorded)      -0.056 to +0.005
clk skew slow / typical / fast (ns)         0.243/0.172/0.164   0.273/0.192/0.163
clk insertion max, slow (ns)                2.676               2.699
clock-pin slew max, slow (ns)               0.096               0.142
setup worst, slow, ECO's report (ns)        +0.111              +0.020
hold worst, slow / fast, ECO's report (ns)  +0.066 / +0.042     +0.053 / +0.030
design area (um2)                           1,911,649           1,910,515
==========================================  ==================  ==================

Every memory clock pin now arrives ahead of the register mean at the slow and typical corners. At the fast
corner ``u_ovl.u_buffer``'s two pins are 0.004 and 0.005 ns after it (1.126 and 1.128 ns against 1.124 ns):
the plan judges the slow corner alone. The latest sinks are now the configuration registers behind
``u_regs.u_config_gate`` (2.68 to 2.70 ns at slow), not memories. The costs are 0.030 ns more skew at slow,
within the budget of 0.3 ns, a memory clock-pin slew of 0.142 ns at ``u_fft.g_bank[2]`` against the limit of
0.15 ns, and 0.091 ns less setup margin at slow.

Sign-off of the second run
--------------------------

``make signoff`` then ran in the same clone on all fifteen cores (04:28 to 06:18 for A0), on the final database
above. The project's own checks passed 8 of 8, the clock report included. The sign-off command read::

    FAIL  electrical   17 of 19 items passed, 437 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_bin.u_coef.u_macro/A_DOUT[39] 64.71 fF (at most 64); listed pins need set_max_capacitance on the design
            fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst u_bin.u_coef.u_macro/A_DOUT[39] 64.71 fF (at most 64); listed pins need set_max_capacitance on the design
    PASS  slack        39 of 39 items passed, 444 s
    PASS  clocks       16 of 16 items passed, 722 s
    PASS  drc          3 of 3 items passed, 4589 s
    figures: ... cell_area_um2=1.2901e+06 wire_length_um=4.8699e+06 power_mw=106.84 period_ns=7.142 setup_slack_ns=0.019766 hold_slack_ns=0.030367 ...
    SIGNOFF FAIL icc (not signed off): 29 passed; failed: electrical; not applicable: lock, frozen, rebuilt, levels

The ECO's last round had listed no capacitance miss in its session, which holds the slow and the fast
parasitics at once. A session with the slow corner alone, on the flow's own slow SPEF of the same final
database (``report_check_types -max_capacitance``), lists the same pin at 64.7 fF against 64. In release 1.2
such a session reads the worst memory output at 62.0 fF (``u_ovl.u_buffer`` B_DOUT[4]). Why the two-corner
session missed the pin was not traced, and neither was why this net grew: the rounds' hold buffers at
``u_bin.u_coef``'s data inputs are one possible cause, not a shown one.

The clock change meets its aim at slow and typical but does not give a signed-off layout, so the flow keeps
release 1.2's plan (commit 2a67001 returns ``flow/clock_plan.tcl`` and ``flow/eco.tcl`` to it) and the
memory clock pins stay an open item. A third attempt would take this change and judge the ECO's electrical
misses one corner to a session, with a margin for the memory outputs' 64 fF, before its rounds end.

B0's branch of the same run made its metal-only stage on that A0 database with 28 spare gates (3 flops)
against the limit of 30, where release 1.2's took 25, and the layer XOR was clean on the five layers below
Metal1. B0's sign-off ran the B0 bench of commit e22ebaf (bench 16 of 16, coverage 3 of 3, mutants 2 of 2) and
failed electrical on the same pin, which B0 keeps from A0.

B0's sign-off ended at 06:45 with ``SIGNOFF FAIL icc_b0 (not signed off): 30 passed; failed: electrical;
not applicable: lock, rebuilt, levels`` (frozen 7 of 7, goals 5 of 5, faults 7 of 7, DRC 3 of 3), B0's own
checks and hand-off read-back passed, and ``make signoff`` ended with exit status 2 for the two failed
electrical checks.
