Timing ECO with memory-output margin, and B0 with a buffered select tap (commits 3cdca45 to a860d40)
====================================================================================================

The layout of commit 4bb464c (runs/make_signoff_4bb464c.rst) missed sign-off's ``electrical`` check on one
memory output, ``u_ovl.u_buffer.u_macro/A_DOUT[9]`` at 64.68 fF against 64 fF at slow, which first went over in
the ECO's third and last round. B0 on it missed ``antenna`` (three patch nets), ``slack`` (-0.153 ns on A0's
own path from ``u_regs.coef_req_reg`` to ``u_regs.rsp_rdata[0]_reg``) and, through two B0 stages that ran in
one folder at once, ``drc``, ``lvs`` and a fault case. This run makes the timing ECO again on a83e7e9's route
stage and both revisions after it.

How the stages were made
------------------------

The run used the clone of runs/make_signoff_4bb464c.rst under ``/var/cache``, moved to each commit with ``git
pull``; every command ran with an empty ``HOME`` on cores 0 to 14 and the flow's 12 threads.

- On 3cdca45 ``make gds``: only the inputs of the ECO stage (``flow/eco.tcl``) had changed, so make started at
  the timing ECO on a83e7e9's route stage (23:05 to 00:59).
- On 7d003c4 ``make signoff``: A0's views, own checks and sign-off, and beside them B0's branch. The ECO's
  inputs at 7d003c4 equal those at 3cdca45 (the commits between change only B0's stage, ``Makefile`` and
  records), so make took the ECO's database as it was.
- B0's stage on 7d003c4 routed with one net over the antenna ratio (below). Its branch was stopped by process
  id during its checks and sign-off, and B0's branch of the Makefile was started again on a860d40, by a script
  with the same commands, once A0's branch had begun. Between 7d003c4 and a860d40 only ``flow/eco_b0.tcl``
  changed, which is none of A0's inputs.
- Beside each sign-off, ``signoff run ... --only bench,size,placement,routing,power,slack,constrained,exceptions
  --record`` renewed that revision's figures in runs/signoff.csv from the same layout, ahead of the full run's
  ``record`` check, which reads the file at its end.

The timing ECO
--------------

``flow/eco.tcl`` now holds every memory output to 90% of its 64 fF limit (57.6 fF) at the slow corner in every
round, from the extraction that the round reads, and buffers each one over it. On 4bb464c's final database that
named nine pins, 57.9 to 64.7 fF. In this run the rounds read::

    route slow setup worst -0.620 ns total -4.829 ns       (the route stage, extracted)
    final slow setup worst -0.641 ns total -6.119 ns       round 1
    final slow setup worst  0.043 ns total  0.000 ns       round 2
    final slow setup worst  0.028 ns total  0.000 ns       round 3
    final fast hold  worst  0.048 ns total  0.000 ns       round 3
    eco: 0 routing violations
    eco: 0 antenna violations

The clock plan was that of 4bb464c (12 buffers out, 48 delay buffers in, ``clknet_0_hclk`` split behind two
buffers). Over the three rounds the ECO mended 26 memory-output capacitance misses. Six pins
(``u_ovl.u_buffer`` B_DOUT[4], B_DOUT[5], A_DOUT[1] and ``u_bin.u_coef`` A_DOUT[14], A_DOUT[41], A_DOUT[44])
were listed twice in one round, once by the timer's report and once by the margin, and the second listing
buffered the first buffer's net again, so each has two buffers in series (for example A_DOUT[44]:
``eco_drive41597``, ``sg13g2_buf_8``, then ``eco_drive41591``, ``sg13g2_buf_16``). The function and the timing
are met with them; the repeat is a weakness of ``repair_electrical``, which removes repeats by net name before
the first buffer renames the pin's net.

A0
--

``signoff run signoff/icc.toml`` (A0's branch of ``make signoff``):

SIGNOFF PASS, 30 checks passed, with lock, frozen, rebuilt and levels not applicable
(``build/icc/logs/signoff_a0.log``)::

    PASS  antenna      1 of 1 items passed      0 nets break an antenna rule
    PASS  electrical   19 of 19 items passed    worst capacitance at slow _138797_/Y 297.4 fF (at most 300);
                                                memory outputs at most 52.06 fF at typical (B_DOUT[3] of u_ovl)
    PASS  slack        39 of 39 items passed    setup +0.028 ns (func, slow), hold +0.048 ns (fast),
                                                shift setup +2.506 ns at slow
    PASS  corners      12 of 12    PASS  clocks  16 of 16    PASS  sdc  23 of 23
    PASS  equiv        6 of 6      PASS  rtl     7 of 7      PASS  gatesim  24 of 24
    PASS  routing      6 of 6      PASS  lvs     13 of 13    PASS  drc  3 of 3 (862 KLayout rules)
    PASS  ir           2 of 2      0.081% on VDD, 0.082% on VSS at 110.23 mW
    PASS  faults       4 of 4      PASS  goals   3 of 3      PASS  record  17 of 17
    SIGNOFF PASS icc: 30 passed; not applicable: lock, frozen, rebuilt, levels

The run's figures: 80,274 synthesized cells, 1,317,430 um2 of cells (55.3% of the core), 5,029,460 um of wire,
0 router violations, 110.23 mW. Sign-off's figure ``clock_skew_ns`` reads 0.264 ns; the specification's 0.3 ns
is judged by the project's clock report over all 5,998 clk sinks, which reads 0.324 ns (below).

The project's own checks: 7 passed, 1 failed (``build/icc/logs/signoff_a0.log``)::

    clk   slow sinks  5998 (macros 14) insertion min 2.525 mean 2.659 max 2.849 ns skew 0.324 ns slew max 0.118 ns
    clk   slow memory clock pins -0.074 to +0.190 ns from the mean
    hclk  slow sinks    86 (macros  0) insertion min 0.441 mean 0.447 max 0.452 ns skew 0.011 ns
    MISS clk skew 0.324 ns over 0.300 at slow
    clk   typ  ... skew 0.184 ns     clk   fast ... skew 0.161 ns
    PASS scan shift through 8 chains, 71590.0 ns
    PASS reset simulation, 2453.3 ns
    hand-off read-back: 0 failed
    own checks: 7 passed, 1 failed

Floorplan, keep-out, pins, macros, chains and spares, layers and TopMetal2, feed points with their fault case,
scan shift, reset simulation and the hand-off read-back passed; the clock report failed clk skew at slow, 0.324
ns against 0.3 ns, with the plan of 4bb464c (0.331 ns there).

The routed layout picture is runs/routed_7d003c4.png (``make routed-picture`` on this GDS).

B0 on 7d003c4's stage
---------------------

B0's stage read A0 on the ECO's extraction, charged wire added to an A0 net to its driver's slack, and read the
select net ``_064286_`` (0.640 ns of slack) through a spare and2::

    eco: select net _064286_ (driver slack 0.640 ns) read through a spare and2
    eco: spares chosen in 40 restarts, patch wire 13298 um to 7390 um, worst slack estimate -0.69 ns to 0.16 ns
    eco: net rdata_d of the patch 501 um, 0 um of it in A0
    eco: 4 antenna nets after the first route: _063937_, _063940_, b0_exceeds_d, b0_rdata_d
    eco: 19 antenna jumpers written into the guides
    eco: antenna loads: no free spare gate within 40 um of u_regs.rsp_rdata\[11\]_reg/D, left as it is
    eco: 4 antenna loads, 30 spare cells used in all, wires of 6 nets routed again
    eco: slow setup worst 0.024 ns total 0.000 ns
    eco: fast hold worst 0.051 ns total 0.000 ns
    eco: 0 routing violations
    eco: 1 antenna violations

Setup was met (+0.024 ns at slow against -0.153 ns on 4bb464c), but ``b0_rdata_d``, the STATUS read OR's
501 um output into ``u_regs.rsp_rdata[11]_reg/D``, stayed at a ratio of 352.36 against 200 on Metal4. The
choice's limit of 60 um of growth on the OR's two nets counted from A0's read data buffer alone, 517 um from
the register, so either place of the OR broke it by as much, and the OR stood beside the buffer. Commit
a860d40 judges that growth against A0's whole net, the register's pin included. B0's checks and sign-off on
this stage were stopped, so no sign-off verdict exists for it.

B0 on a860d40's stage
---------------------

B0's branch on a860d40 (the Makefile's commands in a script, after the branch of 7d003c4 was stopped): ``make
b0`` made B0's stage again, since only ``flow/eco_b0.tcl`` had changed, then ``make b0-checks``, ``make
b0-handoff`` and ``signoff run signoff/icc_b0.toml`` ran side by side (``build/icc/logs/signoff_b0.log``)::

    eco: select net _064286_ (driver slack 0.640 ns) read through a spare and2
    eco: spares chosen in 40 restarts, patch wire 13298 um to 8461 um, worst slack estimate -0.69 ns to -0.21 ns
    eco: update_exceeds on spare_7_4_flop, update_suppress on spare_7_3_flop, update_skipped on spare_7_6_flop
    eco: patch proved against A0 and the RTL's next state (write and memory enables, STATUS read data, three flops)
    eco: 3 antenna nets after the first route: b0_skipped_q_n, b0__0_, b0__1_
    eco: 5 antenna jumpers written into the guides
    eco: antenna load spare_6_9_nand2_0 on b0_skipped_q_n beside spare_6_9_nor2_0/A, ratio 259.01 estimated to 86.34
    eco: antenna load spare_7_6_aoi21_0 on b0__1_ beside spare_7_6_oai21_0/B1, ratio 219.96 estimated to 61.10
    eco: 2 antenna loads, 28 spare cells used in all, wires of 4 nets routed again
    eco: all 224488 cells as in A0
    eco: slow setup worst 0.022 ns total 0.000 ns
    eco: fast hold worst 0.048 ns total 0.000 ns
    eco: 0 routing violations
    eco: 0 antenna violations

The STATUS read OR now stands at ``spare_5_12_or2_0``, and no patch net into the flag register is over 450 um.
The choice's estimate of -0.21 ns is its own pessimism on the read data path, which it charges 2 ps for each
um of A0's 517 um from the read data buffer; the extracted stage reads +0.022 ns, and sign-off below.

``make b0-checks``: 4 of 4 (``spares: 28 used of 2630 (3 flops), limit 30``, the XOR equal on Activ, GatPoly,
Cont, pSD and NWell, and both fault cases caught); ``make b0-handoff``: hand-off read-back 0 failed.

``signoff run signoff/icc_b0.toml``:

SIGNOFF PASS, 31 checks passed, with lock, rebuilt and levels not applicable (the branch's script exited 0)::

    PASS  frozen       7 of 7 items passed     ports, pins, pin order, outline, placement, base layers and
                                               clock tree: 0 changes against A0
    PASS  antenna      1 of 1 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed    setup +0.022 ns (func, slow), hold +0.048 ns (fast)
    PASS  equiv        6 of 6    PASS  rtl  7 of 7    PASS  gatesim  24 of 24    PASS  bench  16 of 16
    PASS  lvs          13 of 13  PASS  drc  3 of 3    PASS  routing  6 of 6
    PASS  ir           2 of 2    0.081% on VDD, 0.082% on VSS at 110.24 mW
    PASS  goals        5 of 5    PASS  faults  7 of 7    PASS  record  17 of 17
    SIGNOFF PASS icc_b0: 31 passed; not applicable: lock, rebuilt, levels

Beside it, the record run renewed B0's figures in runs/signoff.csv (setup +0.022 ns, hold +0.048 ns, 5,040,300
um of wire, 110.24 mW).

``make signoff`` itself exited with status 2: A0's own checks failed on clk skew, and its B0 branch was the one
stopped on 7d003c4.

