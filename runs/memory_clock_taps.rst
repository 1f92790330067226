Memory clock pins tapped higher up the clk trunk (trial)
=======================================================

The specification asks the memory clock pins to arrive at or ahead of the register mean. On the final
layout of commit e72c257's run, 13 of the 14 arrive after it at the slow corner (``make clocks``:
``memory clock pins -0.118 to +0.125 ns from the mean``). A probe session on that layout's final database
and slow SPEF traced each pin back to the port. Every late pin hangs from a far-sink buffer
(``clkbuf_cts_far_*``, ``sg13g2_buf_4``) on a leaf net of the south or north tap's tree, and its long wire
adds 0.15 to 0.25 ns behind the leaf buffer. ``u_bin.u_coef``, the only memory without one, is the earliest
sink of the clock.

=================================  ==========  ===================
pin                                slow (ns)   driven from
=================================  ==========  ===================
``u_bin.u_coef`` A_CLK             2.433       leaf buffer
``u_fft.g_bank[0..3]`` A/B_CLK     2.574-2.589 far-sink buffer
``u_resid.u_buffer`` A/B_CLK       2.603       far-sink buffer
``u_bin.u_held`` A_CLK             2.645       far-sink buffer
``u_ovl.u_buffer`` A/B_CLK         2.674-2.676 far-sink buffer
=================================  ==========  ===================

Planning trials
---------------

Copies of ``flow/clock_plan.tcl`` were run on the route stage of the same run, each in a folder of its own,
and their predicted arrivals read. Taking the far-sink buffers out puts every memory pin ahead of the mean,
but the placement estimate gives 0.20 to 0.67 ns of clock-pin slew against the 0.15 ns limit, so the
buffers stay. Sizing them to ``sg13g2_buf_16`` made the pins later (``u_ovl.u_buffer`` 2.695 ns). Moving
their inputs one level up, to the leaf buffer's input net, also made them later, because the new wire from
the trunk is long. Moving each input up the trunk one level at a time, through the delay buffers of the
south and north taps, until its pins were predicted at or ahead of the register mean put all 14 pins 0.06
to 0.15 ns ahead, with a predicted skew of 0.270 ns::

    clock plan: 41 memory taps moved up, register mean 2.523 ns
    clock plan: round 3 (sink), 3 delay buffers out and 26 in, predicted 2.399 to 2.669 ns, skew 0.270 ns
    clock plan: memory clock pin u_fft.g_bank\[1\].u_bank.u_macro/B_CLK predicted 2.399 ns, -0.148 from the register mean
    clock plan: memory clock pin u_ovl.u_buffer.u_macro/A_CLK predicted 2.469 ns, -0.077 from the register mean

Timing ECO with the taps
------------------------

The change in ``runs/memory_clock_taps.patch`` (plan lines ``tap <buffer> <net>``, which the ECO applies
after the delay buffers and before the buffers taken out) was put into a clone of commit 27450da. Its
timing ECO was then run on a copy of the same route stage, on four cores with the flow's 8 threads. It
ended without routing or antenna violations::

    clk plan applied: 41 memory taps moved, 5 buffers taken out, 26 delay buffers put in
    final slow setup worst 0.013 ns total 0.000 ns
    final slow hold worst -0.013 ns total -0.021 ns
    final fast setup worst 1.714 ns total 0.000 ns
    final fast hold worst 0.021 ns total 0.000 ns

and the project's clock report, run at slow and fast on the trial's final SPEF, gave::

    clk   slow sinks  5915 (macros 14) insertion min 2.303 mean 2.550 max 2.685 ns skew 0.382 ns slew max 0.093 ns (macros 0.066 ns) at spare_2_13_flop/CLK
    clk   slow memory clock pins -0.247 to -0.033 ns from the mean
    MISS clk skew 0.382 ns over 0.300 at slow
    clk   fast sinks  5915 (macros 14) insertion min 1.015 mean 1.123 max 1.207 ns skew 0.192 ns slew max 0.045 ns (macros 0.029 ns) at spare_23_14_flop/CLK
    clk   fast memory clock pins -0.108 to -0.048 ns from the mean

=================================  ==================  =========  =====
pin (slow, ns)                     commit e72c257 run  predicted  trial
=================================  ==================  =========  =====
``u_bin.u_coef`` A_CLK             2.433               2.488      2.517
``u_bin.u_held`` A_CLK             2.645               2.441      2.347
``u_fft.g_bank[0]`` A_CLK          2.574               2.455      2.436
``u_fft.g_bank[1]`` B_CLK          2.586               2.399      2.303
``u_fft.g_bank[3]`` B_CLK          2.585               2.405      2.303
``u_ovl.u_buffer`` A_CLK           2.674               2.469      2.370
``u_resid.u_buffer`` A_CLK         2.603               2.451      2.447
=================================  ==================  =========  =====

Every memory pin now arrives ahead of the mean, but the trial misses two targets. The skew is 0.382 ns
at slow, and hold misses by 0.013 ns at slow on ``u_bin.u_coef.u_macro/A_DIN[32]`` and ``A_DIN[24]``. The
routed taps came up to 0.1 ns earlier than the placement estimate of their long new wires predicted, and one
level of the delay chain is itself about 0.1 ns, so the earliest pins overshoot the window. The taps also
load the delay chains, which drive one buffer each in the base tree. ``delaybuf_16_clk`` now drives six
loads, and the south trunk below it arrives about 0.1 ns later (``clkbuf_0_clk_south`` 2.390 ns against
2.285 ns). ``u_bin.u_coef``, which has no far-sink buffer to move, hangs from that trunk. Its clock came
0.084 ns later, which costs its data inputs their hold margin.

The flow keeps the plan of commit e72c257, and the memory clock pins remain an open item. A next attempt
would stop each tap one level short where the next level would take a pin under the window, and would
correct the estimate of the long tap wires by the trial's extracted figures above. It would also give the
taps a buffer of their own on the chain, so that the trunk's load stays as it is, and give
``u_bin.u_coef`` a far-sink buffer tapped like the others. The skew, the memory pins and hold must then be
judged together on the final layout. None of this was run. Typical-corner figures and a sign-off run of
the trial were not made.
