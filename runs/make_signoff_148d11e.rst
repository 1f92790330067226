make signoff on commit 148d11e
==============================

``make signoff`` ran on a fresh clone of commit 148d11e under ``/var/cache``, from an empty build folder, with an
empty ``HOME``, on cores 0 to 14 and the flow's 12 threads. It started at 14:24 and ended at 18:07 (3 h 43 min).
From 16:27 a timing ECO of another flow ran beside it at a lower priority on a copy of its route stage, and from
17:02 a second ``make signoff`` of that flow; this run was lowered to nice 5 at 17:02. The flow's inputs are those
of commit a860d40, so the run builds the layout of runs/make_signoff_7d003c4.rst again, now in one run.

The stages repeated the earlier run's figures::

    route slow setup worst -0.620 ns total -4.829 ns
    final slow setup worst -0.641 ns total -6.119 ns       round 1
    final slow setup worst  0.043 ns total  0.000 ns       round 2
    final slow setup worst  0.028 ns total  0.000 ns       round 3
    final fast hold  worst  0.048 ns total  0.000 ns
    eco: 0 routing violations
    eco: 0 antenna violations

A0 (``build/icc/logs/signoff_a0.log``)::

    SIGNOFF PASS icc: 30 passed; not applicable: lock, frozen, rebuilt, levels
    figures: ... synth_cells=80274 cell_area_um2=1.3174e+06 wire_length_um=5.0295e+06 power_mw=110.23
             setup_slack_ns=0.028317 hold_slack_ns=0.047918
    PASS  ir  drop/VDD 0.081417 % (at most 3), 0.977 mV; drop/VSS 0.082 % (at most 3), 0.984 mV

The project's own checks passed 7 of 8. The clock report failed::

    clk   slow sinks  5998 (macros 14) insertion min 2.525 mean 2.659 max 2.849 ns skew 0.324 ns slew max 0.118 ns (macros 0.109 ns) at u_regs.coef_addr[0]_reg/CLK
    clk   slow memory clock pins -0.074 to +0.190 ns from the mean
    hclk  slow sinks    86 (macros  0) insertion min 0.441 mean 0.447 max 0.452 ns skew 0.011 ns
    MISS clk skew 0.324 ns over 0.300 at slow
    clk   typ  sinks  5998 (macros 14) insertion min 1.643 mean 1.714 max 1.827 ns skew 0.184 ns
    clk   typ  memory clock pins -0.071 to +0.113 ns from the mean
    hclk  typ  sinks    86 (macros  0) insertion min 0.278 mean 0.285 max 0.289 ns skew 0.012 ns
    clk   fast sinks  5998 (macros 14) insertion min 1.117 mean 1.189 max 1.278 ns skew 0.161 ns
    clk   fast memory clock pins -0.053 to +0.082 ns from the mean
    hclk  fast sinks    86 (macros  0) insertion min 0.187 mean 0.194 max 0.199 ns skew 0.012 ns
    own checks: 7 passed, 1 failed

A single-thread OpenSTA session on the final database with the slow SPEF, which took each clk pin's arrival
midway between early and late as the clock report does, named the ends of the spread::

    early 2.525 u_bin.update_bin[28]_reg/CLK   (and u_bin.update_bin[20], [6], [4], [37])
    late  2.789 spare_15_2_flop/CLK            (the latest register)
    late  2.816 u_bin.u_held.u_macro/A_CLK
    late  2.848 u_ovl.u_buffer.u_macro/A_CLK
    late  2.849 u_ovl.u_buffer.u_macro/B_CLK

The three memory clock pins behind the far-sink buffers of the south memory branch make the miss. Without them
the spread is 0.264 ns, the figure that sign-off's ``clock_skew_ns`` reads.

B0 (``build/icc/logs/signoff_b0.log``): B0's stage used 28 spares (2 antenna loads after 5 jumpers), setup
+0.022 ns at slow and hold +0.048 ns at fast, 0 antenna violations, then::

    SIGNOFF PASS icc_b0: 31 passed; not applicable: lock, rebuilt, levels
    spares: 28 used of 2630 (3 flops), limit 30
    B0 checks: 4 passed, 0 failed
    hand-off read-back: 0 failed

``make signoff`` exited with status 2, for the clock report alone. The miss stands in ``signoff/pending``.
