Timing ECO again on a83e7e9's routed layout: hclk root fanout and clk skew (commit 4bb464c)
==========================================================================================

The layout of the mended RTL in runs/make_signoff_a83e7e9.rst missed two limits: the ``hclk`` root buffer drove
16 branch buffers against the cells' fanout limit of 8 (sign-off ``electrical``), and clk skew after the timing
ECO was 0.385 ns at slow against the specification's 0.3 ns (the project's clock report). Both are mended in
the timing ECO, the stage that writes ``6_final`` from the routed database, so this run made that stage and
everything after it again on the same route stage.

How the stages were made
------------------------

The run used the clone of runs/make_signoff_a83e7e9.rst under ``/var/cache``, moved to each commit named below
with ``git pull``. Between a83e7e9 and 4bb464c only ``flow/eco.tcl``, ``flow/clock_plan.tcl``, the shift SDC
and records changed, so the hashes of the committed inputs of every stage up to ``6_route`` were those of the
files that made them (compared file by file against the stamps before the run), and make started at the timing
ECO. ``make signoff`` ran with an empty ``HOME`` on cores 0 to 14, with the flow's 12 threads.

The two changes
---------------

``hclk``'s root. The ECO now splits any clock net whose driver has more than 8 loads: the loads are halved by
position across the wider side of their box until each group has 8 at most, and each group goes behind a
16-drive buffer at its centre. On this layout the only such net is ``clknet_0_hclk``::

    eco: clock net clknet_0_hclk had 16 loads, now 2 buffers

clk skew. On the route stage's extracted arrivals, clk's sinks spread from 2.432 to 3.065 ns at slow. The
sinks that stayed late after the plan of release 1.2 (up to 2.958 ns) lie in the west half of the south
register tree, whose branch runs from the south tap at x = 1621 um back west through fanout-1 repeaters
(``clkbuf_regs_0_clk`` at 1216, ``clkbuf_1_0_0`` at 1073, ``clkbuf_1_0_1`` at 843 um) before its four-way
split at (811, 612) um; the plan could take out only delay buffers, and none lay above those sinks. Traced
with the extracted slow SPEF on a83e7e9's final database, ``u_fft.op_bin[32]_reg/CLK`` arrived at 2.958 ns
through 15 buffers, each 0.11 to 0.20 ns of cell delay.

Three plans were predicted on a83e7e9's route database (``flow/clock_plan.tcl`` in a scratch build folder that
links that database and its extracted SPEF):

=========================================================  ==================  =============================
plan                                                       predicted at slow   after routing
=========================================================  ==================  =============================
release 1.2's (delay buffers only; a83e7e9's run)          2.580 to 2.958 ns   2.573 to 2.958 ns (0.385 ns)
repeaters too, a branch of up to 600 um (commit 6d3988a)   2.580 to 2.866 ns   2.574 to 2.984 ns (0.410 ns),
                                                                               first ECO round
repeaters where the net above spans 600 um at most, and    2.566 to 2.852 ns   this run, below
registers a stage under the window (commit 4bb464c)
=========================================================  ==================  =============================

The plan of 6d3988a took out ``clkbuf_3_0_0``, ``clkbuf_3_1_0`` and ``clkbuf_3_2_0``, three repeaters below
the 4-load buffer ``clkbuf_1_0_2_clk_south_regs``. Its net then carried three branches of about 500 um besides
the fourth, and after routing the fourth branch (``clkbuf_3_3_0``) reached its buffer 0.141 ns after the driver
against 0.057 ns before, with 0.216 ns of cell delay against 0.164 ns: its registers in ``u_resid`` arrived at
2.984 ns where the placement estimate had said 2.866 ns. That run was stopped in its second ECO round; the
figure comes from the first round's database and its extracted slow SPEF, read by
``scripts/clock_report.tcl`` in a scratch folder.

Commit 4bb464c lets a repeater go only where the net above then spans at most 600 um from its driver to its
loads, and lets a register fall under the plan's window by up to one delay buffer's stage, since the sink round
then lifts it; a memory clock pin must still stay in the window. The plan then took out
``clkbuf_regs_0_clk`` and ``clkbuf_1_0_1_clk_south_regs``, both on single-load nets, with 10 delay buffers and
one far-sink buffer, and put in 48 delay buffers::

    clock plan: clk extracted 2.432 to 3.065 ns, skew 0.633 ns; 11 repeaters that may be taken out
    clock plan: round 6 (sink), 11 delay buffers out and 48 in, predicted 2.566 to 2.852 ns, skew 0.286 ns
    clock plan: 12 buffers out and 48 in, 0 sinks left under the window and 28 over it

Timing ECO
----------

The stage read the route stage's extracted parasitics (as in a83e7e9's run)::

    route slow setup worst -0.620 ns total -4.829 ns
    route slow hold worst -0.084 ns total -0.392 ns
    route fast setup worst 1.646 ns total 0.000 ns
    route fast hold worst -0.121 ns total -1.532 ns
    clk plan applied: 12 buffers taken out, 48 delay buffers put in
    eco: clock net clknet_0_hclk had 16 loads, now 2 buffers

Its first round (381 cells new, resized or moved, wires of 586 nets removed; a83e7e9's run had 156 and 334)
ended at::

    final slow setup worst -0.652 ns total -6.324 ns
    final slow hold worst 0.182 ns total 0.000 ns
    final fast setup worst 1.632 ns total 0.000 ns
    final fast hold worst 0.048 ns total 0.000 ns

The worst path, ``u_resid.e_data[25]_reg`` to ``u_resid.square_odd[23]_reg``, was launched at 2.861 ns and
captured at 2.401 ns (slow, late and early arrivals), and passed a ``sg13g2_buf_1`` of the repair
(``fanout41419``) driving 8 loads at 0.744 ns of slew: the plan's clock edits had moved registers of one unit
apart by 0.46 ns. The second round (five groups of loads moved off nets that diodes took over the fanout
limit, five drivers mended, 8 drivers sized on failing paths; 34 cells, 58 nets) ended at::

    final slow setup worst 0.029 ns total 0.000 ns
    final slow hold worst 0.181 ns total 0.000 ns
    final fast setup worst 1.631 ns total 0.000 ns
    final fast hold worst 0.046 ns total 0.000 ns

and the third (one group, four drivers; 9 cells, 11 nets) ended the stage at 18:38::

    final slow setup worst 0.052 ns total 0.000 ns
    final slow hold worst 0.179 ns total 0.000 ns
    final fast setup worst 1.631 ns total 0.000 ns
    final fast hold worst 0.046 ns total 0.000 ns
    eco: 0 routing violations
    eco: 0 antenna violations

Its last report of the flow's limits listed one pin, ``fanout41420/X`` with 10 loads against 8, as the ECO's
timer counts them, diodes included.

On the first round's database and its extracted slow SPEF, read in a scratch folder, the clock report gave::

    clk   slow sinks  5998 (macros 14) insertion min 2.514 mean 2.659 max 2.850 ns skew 0.336 ns slew max 0.119 ns (macros 0.108 ns) at u_regs.coef_addr[0]_reg/CLK
    clk   slow memory clock pins -0.075 to +0.191 ns from the mean
    MISS clk skew 0.336 ns over 0.300 at slow

The latest sinks were the clock pins of ``u_ovl.u_buffer`` (2.850 and 2.848 ns) and ``u_bin.u_held``
(2.816 ns), each behind a far-sink ``sg13g2_buf_4`` (about 0.2 ns) at the end of the south memory branch, whose
eleven delay buffers the plan may not take out while ``u_bin.u_coef``'s pin on the same branch stays in the
window; without those three pins the latest sink was at 2.790 ns. The earliest were the registers of the south
tree's west half (``u_bin.update_bin[20]_reg`` at 2.514 ns, 472 sinks under 2.55 ns in 66 leaf groups), which
came out about 0.05 ns earlier than the plan's placement estimate had said once its two repeaters were out.

Own checks
----------

A0's own checks passed 7 of 8: floorplan 11 of 11, layout, the feed file and its fault case, the scan shift
through 8 chains (71,590 ns), the reset simulation (2,453.3 ns) and the hand-off read-back. The clock report
failed at slow::

    clk   slow sinks  5998 (macros 14) insertion min 2.518 mean 2.658 max 2.850 ns skew 0.331 ns slew max 0.119 ns (macros 0.108 ns) at u_regs.coef_addr[0]_reg/CLK
    clk   slow memory clock pins -0.074 to +0.192 ns from the mean
    hclk  slow sinks    86 (macros  0) insertion min 0.441 mean 0.447 max 0.452 ns skew 0.011 ns slew max 0.036 ns (macros 0.000 ns) at u_ahb.hrdata[28]_reg/CLK
    MISS clk skew 0.331 ns over 0.300 at slow
    clk   typ  sinks  5998 (macros 14) insertion min 1.642 mean 1.713 max 1.827 ns skew 0.185 ns slew max 0.090 ns (macros 0.066 ns) at u_regs.coef_addr[0]_reg/CLK
    clk   fast sinks  5998 (macros 14) insertion min 1.116 mean 1.189 max 1.273 ns skew 0.157 ns slew max 0.073 ns (macros 0.042 ns) at u_regs.coef_addr[0]_reg/CLK

This is the third attempt at clk skew on a83e7e9's route stage (0.385 ns, then 0.410 ns after the first ECO
round, then 0.331 ns), and the limit stays open with 0.331 ns at slow as its best figure. The memory clock pins
now arrive up to 0.192 ns after the register mean at slow (0.138 ns in a83e7e9's run).

A0's sign-off
-------------

``signoff run signoff/icc.toml`` ran beside the own checks. It was stopped during ``drc`` (see Outcome), so
``drc``, ``goals``, ``faults`` and ``record`` have no verdict; the rest::

    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 41 s
    PASS  bench        16 of 16 items passed, 106 s
    PASS  placement    3 of 3 items passed, 120 s
    PASS  structure    7 of 7 items passed, 148 s
    PASS  coverage     3 of 3 items passed, 188 s
    PASS  grid         7 of 7 items passed, 243 s
    PASS  antenna      1 of 1 items passed, 348 s
    PASS  crossings    10 of 10 items passed, 373 s
    PASS  equiv        6 of 6 items passed, 489 s
    PASS  parasitics   3 of 3 items passed, 660 s
    FAIL  electrical   17 of 19 items passed, 660 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_ovl.u_buffer.u_macro/A_DOUT[9] 64.68 fF (at most 64)
            fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst u_ovl.u_buffer.u_macro/A_DOUT[9] 64.68 fF (at most 64)
    PASS  macros       19 of 19 items passed, 665 s
    PASS  slack        39 of 39 items passed, 665 s
    PASS  corners      12 of 12 items passed, 677 s
    PASS  gatesim      24 of 24 items passed, 1164 s
    PASS  clocks       16 of 16 items passed, 1219 s
    PASS  exceptions   3 of 3 items passed, 1219 s
    PASS  constrained  19 of 19 items passed, 1219 s
    PASS  sdc          23 of 23 items passed, 1221 s
    PASS  mutants      2 of 2 items passed, 1509 s
    PASS  power        4 of 4 items passed, 1543 s
    PASS  routing      6 of 6 items passed, 2320 s
    PASS  rtl          7 of 7 items passed, 2448 s
    PASS  ir           2 of 2 items passed, 2629 s
    PASS  lvs          13 of 13 items passed, 2981 s

The fanout items of ``electrical`` pass: the ``hclk`` root split mended them. The capacitance miss is 0.68 fF on
one memory output at slow, which the ECO's last report (two corners in one session) did not list; the same
kind of miss ended the memory clock attempt of runs/memory_clock_leaf_nets.rst.

B0
--

B0's branch of ``make signoff`` stopped at its start: both branches made the synthesis stamp at once, and one
moved its shared temporary file from under the other (``mv: cannot stat
build/icc/stamps/design_synth.json.new``), so B0's sign-off ran with no layout and failed. Commit 841cf54 names
that file by the make's process. B0's branch (``make b0``, then ``make b0-checks`` and ``make b0-handoff``
beside ``signoff run signoff/icc_b0.toml``, as in the Makefile) was started again by hand in the same clone at
19:11, on 841cf54, once A0's own checks had ended. Its stage printed::

    eco: the patch maps to 22 gates and 3 flops
    eco: spares chosen in 40 restarts, patch wire 13193 um to 8180 um, worst slack estimate -0.20 ns to 0.04 ns
    eco: update_exceeds on spare_10_6_flop, update_suppress on spare_8_3_flop, update_skipped on spare_8_6_flop
    eco: patch proved against A0 and the RTL's next state (write and memory enables, STATUS read data, three flops)
    eco: 25 spare cells used, wires of 67 nets routed again
    eco: 4 antenna nets after the first route: _063940_, _063947_, b0_status_shown, b0_rdata_d
    eco: 16 antenna jumpers written into the guides
    eco: 0 antenna loads, 25 spare cells used in all, wires of 0 nets routed again
    eco: all 224526 cells as in A0

Its spare count and layer XOR (``make b0-checks``) then passed 4 of 4::

    spares: 25 used of 2630 (3 flops), limit 30
    pass spare count
    pass xor: 5 layers below Metal1 equal
    XOR fault found: one moved cell

B0's sign-off started when ``make b0`` ended (about 20:25) and ended at 21:03::

    SIGNOFF FAIL icc_b0 (not signed off): 24 passed; failed: antenna, drc, lvs, slack, electrical, faults, record; not applicable: lock, rebuilt, levels

with ``frozen`` 7 of 7, ``goals`` 5 of 5, ``bench`` 16 of 16, ``equiv`` 6 of 6, ``gatesim`` 24 of 24 and
``routing`` 6 of 6 among those that passed, and::

    ERROR drc          error run: files.gds: there is no file build/b0/6_final.gds
    ERROR lvs          error run: files.gds: there is no file build/b0/6_final.gds
    FAIL  antenna      3 nets break an antenna rule: _063940_ on Metal3 at spare_7_6_and2_0/B (ratio 260.58, at most 200.00), _063947_ on Metal3 at spare_11_6_xnor2_0/B (ratio 299.37, at most 200.00), b0_rdata_d on Metal4 at u_regs.rsp_rdata[11]_reg/D (ratio 352.36, at most 200.00)
    FAIL  electrical   capacitance/func/slow_1p08V_125C: worst u_ovl.u_buffer.u_macro/A_DOUT[9] 67.84 fF (at most 64), and in shift
    FAIL  slack        setup/func/slow_1p08V_125C: -0.15291 ns (at least 0), u_regs.coef_req_reg/Q to u_regs.rsp_rdata[0]_reg/D; 2 of 12263 endpoints miss, by 0.249 ns in all
    ERROR faults       6 of 7 items passed; b0_moved_cell: Unable to open file .../build/b0//6_final.gds
    FAIL  record       excepted_endpoints, setup_slack_ns and wire_length_um against release 1.2's record

B0's GDS was missing while its sign-off ran: ``make b0-handoff``, started beside it, began B0's ECO again at
about 20:25 (``build/b0/logs/eco_b0.log`` was rewritten from then on), although ``make b0`` had just made the
stage and ``make b0-checks`` had read its GDS. Why make judged the stage out of date was not found in this
session; the second ECO was stopped at 21:13, unfinished. Which of B0's figures above come from the first
ECO's database and which were read while the second rewrote the folder was not established, so they stand
only as what this sign-off printed. The B0 stage's own antenna check had found no net left after its 16
jumpers, and sign-off found three.

Outcome
-------

No sign-off. A0 of the mended RTL on this layout meets setup and hold in both modes at every corner with 0
routing and 0 antenna violations, and its ``hclk`` tree is within the fanout limit, but it fails sign-off's
``electrical`` on one memory output (64.68 fF against 64 fF at slow) and the project's clock report (clk skew
0.331 ns at slow against 0.3 ns). ``drc``, ``goals``, ``faults`` and ``record`` of A0 had no verdict: the run was
stopped at 21:41, during ``drc``, so that nothing of it ran beside the repository's CI. B0 on it used 25 spares with the layer XOR clean, and its sign-off failed, in part on a
folder that a second run of its stage was rewriting.

The routed layout of A0 on this run is runs/routed_4bb464c.png, drawn from ``build/icc/6_final.gds`` by
``scripts/gds_picture.py`` (the command of ``make routed-picture``, with its output named for this run).
