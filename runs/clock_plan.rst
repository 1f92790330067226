clk skew within budget: the ECO's clock edits planned on extracted arrivals
==========================================================================

The fourth attempt at the specification's clk skew budget (0.3 ns at every corner), after the three of
runs/clock_skew_causes.rst. That reading of the release run's layout found that the trunk's arrivals move by no
more than 2 ps from the route stage's extraction to the final database's, that the skew came from a few sinks and
branches, and that the old trim (one ``sg13g2_buf_4`` on each group of sinks more than 0.12 ns ahead of the
mean) had left 0.546 ns. Commit 375b62b puts the last clock edits into the timing ECO as a plan made on the route
stage's extracted arrivals (``flow/clock_plan.tcl``, in a session of its own; ``flow/eco.tcl`` applies it):

- a far-sink buffer that drives register clock pins alone is taken out (the two ``clkbuf_grt_far_*`` before
  ``u_regs.coef_re_hold[22]`` and ``[23]``);
- a delay buffer of the tree (``delaybuf_*``) comes out where sinks below it are late and none would then fall
  under the window, 0.20 ns round the median sink;
- a delay buffer goes in ahead of a tree buffer whose sinks are partly early and none would then rise over it;
- sinks still early get a delay buffer for each group of them on one net;

each at the highest buffers that qualify, after which the arrivals are predicted again. An edit's effect is the
placement estimate's change, added to the extracted arrival. Memory clock pins get no delay.

Both runs below (commits 375b62b and e72c257) started from the stages up to ``6_route`` of the run of commit b1cd5ac
(runs/make_signoff_b1cd5ac.rst), copied into a clone of the commit under test with their stamps: those stages'
inputs have the same hashes in both commits, so make reran only the timing ECO and what follows it.

The plan
--------

On commit 375b62b, the plan's session printed::

    clock plan: clk extracted 2.207 to 2.914 ns, skew 0.707 ns
    clock plan: 2 far-sink buffers on flops taken out, predicted 2.207 to 2.782 ns, median 2.534; window 2.434 to 2.634 ns
    clock plan: round 0 (tree), 3 delay buffers out and 5 in, predicted 2.333 to 2.688 ns, skew 0.355 ns
    clock plan: round 1 (tree), 4 delay buffers out and 8 in, predicted 2.338 to 2.674 ns, skew 0.336 ns
    clock plan: round 2 (tree), 4 delay buffers out and 9 in, predicted 2.338 to 2.674 ns, skew 0.336 ns
    clock plan: round 3 (sink), 4 delay buffers out and 25 in, predicted 2.430 to 2.674 ns, skew 0.244 ns
    clock plan: predicted 2.430 ns at u_bin.u_coef.u_macro/A_CLK
    clock plan: predicted 2.674 ns at u_ovl.u_buffer.u_macro/B_CLK
    clock plan: 6 buffers out and 25 in, 1 sinks left under the window and 516 over it

and the ECO ``clk plan applied: 6 buffers taken out, 25 delay buffers put in``: the two far-sink buffers and
``delaybuf_0_clk``, ``delaybuf_18_clk``, ``delaybuf_25_clk`` and ``delaybuf_31_clk`` out, nine delay buffers
ahead of tree buffers and sixteen on early sinks, against the 167 trim buffers of the release run. Plans with
windows of 0.18, 0.22 and 0.24 ns, run on the same database beside it, predicted 0.244, 0.249 and 0.272 ns.
The earliest sink of the 0.18, 0.20 and 0.24 ns plans is the memory clock pin ``u_bin.u_coef.u_macro/A_CLK``,
which gets no delay, and the latest of the 0.18, 0.20 and 0.22 ns plans the clock pins of ``u_ovl.u_buffer``.

``u_ovl.u_buffer``'s clock pins are late behind their far-sink buffers. The 516 sinks over the window are those
of late branches with no delay buffer that could come out without taking other sinks under it.

Results
-------

``make clocks`` (the project's clock report, one corner a session on the final SPEF) on commit 375b62b's run:

.. list-table::
   :header-rows: 1

   * - clk
     - release run (b1cd5ac)
     - commit 375b62b
   * - skew at slow
     - 0.546 ns
     - 0.243 ns
   * - skew at typical
     - 0.331 ns
     - 0.172 ns
   * - skew at fast
     - 0.212 ns
     - 0.165 ns
   * - insertion at slow, min to max
     - 2.367 to 2.914 ns
     - 2.437 to 2.680 ns
   * - memory clock pins from the mean, slow
     - -0.125 to +0.130 ns
     - -0.117 to +0.126 ns
   * - clock-pin slew, worst at typical
     - 0.078 ns
     - 0.062 ns
   * - hclk skew at slow
     - 0.015 ns
     - 0.016 ns

The ECO's first-round extraction had read 0.242 ns at slow, the plan 0.244 ns. The own checks gave 8 of 8. The
ECO ended at ``final slow setup worst 0.111 ns``, ``final fast hold worst 0.045 ns``, 0 routing and 0 antenna
violations, with a design area of 1,911,640 um2 (1,914,587 in the release run).

``scripts/clock_branches.py`` on the final database at slow::

    all: 5915 sinks, 2.437 to 2.680 ns, mean 2.554, skew 0.243 ns
    branch clk_tap_south: 1972 sinks, 2.437 to 2.680 ns, mean 2.515, skew 0.243 ns
    branch u_fft.u_clock_gate.u_cell_tap_north: 1812 sinks, 2.511 to 2.594 ns, mean 2.551, skew 0.083 ns
    branch clk_tap_north: 614 sinks, 2.450 to 2.628 ns, mean 2.553, skew 0.178 ns
    branch u_bin.u_clock_gate.u_cell: 530 sinks, 2.478 to 2.644 ns, mean 2.600, skew 0.166 ns
    branch u_regs.u_hold_gate.u_cell: 48 sinks, 2.502 to 2.547 ns, mean 2.512, skew 0.045 ns
    branch u_regs.u_config_gate.u_cell_tap_south: 24 sinks, 2.634 to 2.657 ns, mean 2.642, skew 0.023 ns

That run (``make final`` from 12:18, ``make signoff`` from 13:42, on cores 0 to 7 and, once the run of
e72c257 had begun beside it, 8 to 14) ended A0's sign-off at 16:26 with::

    SIGNOFF PASS icc: 30 passed; not applicable: lock, frozen, rebuilt, levels

with setup +0.111 ns (func, slow), hold +0.045 ns (fast), DRC 3 of 3 and LVS 13 of 13, IR drop 0.126% on VDD
and 0.069% on VSS at 107.36 mW. Its B0 sign-off was stopped before its end, to give the run of e72c257 the
cores, and was not judged.

Antenna diodes and the fanout limit
-----------------------------------

In that run the ECO's first antenna round put six diodes on ``_030043_`` (an ``sg13g2_inv_16`` that the
repair had sized up from ``sg13g2_inv_2``, with six gates up to 715 um apart), and the ECO's report then showed
``_030043_``'s driver at a fanout of 12 against the cells' limit of 8 to the end. Sign-off's electrical check
passed that layout (19 of 19): its worst fanout was that pin at 6, since it counts no diode. Commit e72c257 has the ECO's later rounds move the largest groups of such a
net's gates, each with its nearest diodes, behind a buffer, and run a round for that alone; on the final database
of the run above it split ``_030043_`` into nets of 5 and 8 loads.

The run of commit e72c257
-------------------------

``make final`` and then ``make signoff`` on a fresh clone of commit e72c257 (on cores 0 to 7 for the ECO and
0 to 14 after it; the flow's 8 threads), started at 13:53 with the stages up to ``6_route`` of the run of
b1cd5ac and their stamps, and nothing else in its build folder. The plan was the same as on 375b62b, and so
was the ECO up to its second round, where::

    eco: _030043_ over the fanout limit with 6 diodes, 8 loads moved behind a buffer
    eco: round 2, 1 groups of loads moved off nets over the fanout limit with diodes
    eco: 19 cells new, resized or moved, wires of 37 nets removed
    final slow setup worst 0.113 ns total 0.000 ns
    eco: round 3, 0 groups of loads moved off nets over the fanout limit with diodes
    eco: 2 cells new, resized or moved, wires of 3 nets removed
    final slow setup worst 0.111 ns total 0.000 ns
    final slow hold worst 0.066 ns total 0.000 ns
    final fast setup worst 1.713 ns total 0.000 ns
    final fast hold worst 0.042 ns total 0.000 ns
    eco: 0 routing violations
    eco: 0 antenna violations

with no pin over a slew, capacitance or fanout limit in the ECO's last report. The ECO ended at 15:33.
``make clocks`` (own checks 8 of 8)::

    clk   slow sinks  5915 (macros 14) insertion min 2.433 mean 2.551 max 2.676 ns skew 0.243 ns
    clk   slow memory clock pins -0.118 to +0.125 ns from the mean
    clk   typ  sinks  5915 (macros 14) insertion min 1.544 mean 1.633 max 1.716 ns skew 0.172 ns
    clk   fast sinks  5915 (macros 14) insertion min 1.046 mean 1.124 max 1.210 ns skew 0.164 ns
    hclk  slow sinks    84 (macros  0) insertion min 0.557 mean 0.563 max 0.572 ns skew 0.016 ns

The clock-pin slew was at most 0.096 ns at slow and 0.062 ns at typical, with the two flops that lost their
far-sink buffers the worst at typical (``u_regs.coef_re_hold[23]``, 0.062 ns against 0.15 ns).

On that A0, B0's stage mapped the same patch (22 gates and 3 flops) and found two nets over the antenna
ratio after its first route, ``b0_above_2`` and ``b0_skipped_q_n``; three Metal5 jumpers took both under it, so
no antenna load was needed and B0 uses 25 spare cells (the release run's B0 used 27, two of them loads).
``make b0-checks``: ``spares: 25 used of 2620 (3 flops), limit 30``, and the layer XOR found no difference on
Activ, GatPoly, Cont, pSD and NWell.

A0's sign-off in that run ended at 17:24::

    SIGNOFF PASS icc: 30 passed; not applicable: lock, frozen, rebuilt, levels

with setup +0.111 ns (func, slow), hold +0.042 ns (fast, both modes), electrical 19 of 19 (worst fanout 8 of 8),
DRC 3 of 3 (862 rules, 4,295 s), LVS 13 of 13, IR drop 0.126% on VDD and 0.069% on VSS at 107.36 mW, faults
4 of 4, and its own clock figure at 0.220 ns of skew (``clock_skew_ns``).

B0's sign-off ended at 17:37, and ``make signoff`` with it, with exit status 0 (A0's own checks 8 of 8, B0's
checks 4 of 4, both hand-off read-backs without a failure)::

    SIGNOFF PASS icc_b0: 31 passed; not applicable: lock, rebuilt, levels

with frozen 7 of 7, goals 5 of 5 (cells added and moved 0), faults 7 of 7 (each of the seven cases caught),
setup +0.111 ns, hold +0.042 ns, 163 nets routed again against A0, IR drop 0.126% and 0.069% at 107.37 mW.
