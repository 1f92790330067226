Where clk's skew comes from on the signed-off layout
====================================================

A reading of the clock tree of A0's final database from the ``make signoff`` run of commit b1cd5ac
(runs/make_signoff_b1cd5ac.rst), at the slow corner with that run's extracted parasitics. Nothing was changed
or rerun: it looks for the cause of the open clk skew budget (0.546 ns at slow against 0.3 ns).

``scripts/clock_branches.tcl`` (``ICC_STAGE=6_final ICC_CORNER=slow``) writes each register clock pin of clk
with its root branch (a tap of the trunk or a clock gate), its arrival midway between early and late (as the
project's clock report takes it), its position and the cell that drives its leaf net.
``scripts/clock_branches.py`` summarizes the file::

    all: 5915 sinks, 2.367 to 2.914 ns, mean 2.556, skew 0.547 ns
    branch clk_tap_south: 1972 sinks, 2.367 to 2.675 ns, mean 2.516, skew 0.308 ns
    branch u_fft.u_clock_gate.u_cell_tap_north: 1812 sinks, 2.429 to 2.587 ns, mean 2.544, skew 0.158 ns
    branch clk_tap_north: 614 sinks, 2.413 to 2.686 ns, mean 2.467, skew 0.273 ns
    branch u_bin.u_clock_gate.u_cell: 530 sinks, 2.570 to 2.735 ns, mean 2.691, skew 0.165 ns
    branch g_notch\[0\].u_notch.u_clock_gate.u_cell: 245 sinks, 2.574 to 2.623 ns, mean 2.598, skew 0.049 ns
    branch g_notch\[1\].u_notch.u_clock_gate.u_cell: 245 sinks, 2.529 to 2.669 ns, mean 2.653, skew 0.140 ns
    branch g_notch\[2\].u_notch.u_clock_gate.u_cell: 245 sinks, 2.627 to 2.665 ns, mean 2.645, skew 0.038 ns
    branch u_fft.u_clock_gate.u_cell_tap_south: 106 sinks, 2.636 to 2.666 ns, mean 2.651, skew 0.030 ns
    branch u_regs.u_hold_gate.u_cell: 48 sinks, 2.702 to 2.914 ns, mean 2.720, skew 0.212 ns
    branch u_regs.u_config_gate.u_cell_tap_north: 42 sinks, 2.660 to 2.679 ns, mean 2.671, skew 0.019 ns
    branch u_regs.u_read_gate.u_cell: 32 sinks, 2.572 to 2.600 ns, mean 2.590, skew 0.028 ns
    branch u_regs.u_config_gate.u_cell_tap_south: 24 sinks, 2.736 to 2.757 ns, mean 2.744, skew 0.021 ns
    behind far-sink buffers: 15 sinks, 2.601 to 2.914 ns, mean 2.696, skew 0.313 ns
      u_regs.coef_re_hold[23]_reg/CLK 2.914 ns behind clkbuf_grt_far_142399
      u_regs.coef_re_hold[22]_reg/CLK 2.913 ns behind clkbuf_grt_far_042398
      u_fft.g_bank[1].u_bank.u_macro/A_CLK 2.686 ns behind clkbuf_cts_far_341323
      u_fft.g_bank[1].u_bank.u_macro/B_CLK 2.683 ns behind clkbuf_cts_far_441324
    without the flops behind far-sink buffers: 5913 sinks, 2.367 to 2.757 ns, mean 2.556, skew 0.390 ns
    and without the spare flops: 5651 sinks, 2.413 to 2.757 ns, mean 2.559, skew 0.344 ns
    earliest spare_17_1_flop/CLK 2.367 ns, branch clk_tap_south, leaf clkbuf_trim_15043206
    earliest spare_18_2_flop/CLK 2.379 ns, branch clk_tap_south, leaf clkbuf_trim_15343209
    earliest u_input.port_data[10]_reg/CLK 2.413 ns, branch clk_tap_north, leaf clkbuf_leaf_3_clk_north_regs
    latest u_regs.coef_re_hold[23]_reg/CLK 2.914 ns, branch u_regs.u_hold_gate.u_cell, leaf clkbuf_grt_far_142399
    latest u_regs.coef_re_hold[22]_reg/CLK 2.913 ns, branch u_regs.u_hold_gate.u_cell, leaf clkbuf_grt_far_042398
    latest u_regs.coef_addr[0]_reg/CLK 2.757 ns, branch u_regs.u_config_gate.u_cell_tap_south, leaf clkbuf_2_0__f_u_regs.config_clk_south

Findings
--------

- The late end is two flops, ``u_regs.coef_re_hold[22]`` and ``[23]``, each alone behind a ``sg13g2_buf_4``
  that the global-route stage's far-sink buffering added (``clkbuf_grt_far_*``), 0.19 ns after the other 46
  flops of their gate (2.702 to 2.723 ns). The buffering is there for the 0.15 ns clock-pin slew that the
  memories need; on these two flops it added a stage to a 3 fF leaf. Without them the skew would read
  0.390 ns.
- The early end is two spare flops in the southeast (``spare_17_1_flop``, ``spare_18_2_flop``, 2.367 and
  2.379 ns), behind delay buffers of the ECO's skew trim (``clkbuf_trim_*``), and then the input registers at
  the west edge on the north tap (``u_input.port_data``, 2.413 ns). Without the spare flops as well, 0.344 ns.
- Between branches, the root means differ by 0.28 ns: the north tap's registers at 2.467 ns against the
  register file's configuration gate (south tap) at 2.744 ns and the bin unit's gate at 2.691 ns. The south
  tap alone spreads over 0.308 ns.

The same script on the tree stage's database (``ICC_STAGE=4_cts``, placement parasitics) read a skew of
0.488 ns, all of it inside the south tap (2.786 to 3.274 ns), with the branch means between 2.915 and
3.079 ns. There the configuration gate's south branch sat 0.04 ns under the mean (2.956 against 2.995 ns)
and the hold gate spread over 0.027 ns; after routing the first sits 0.19 ns over the mean, and the hold gate's
spread is the two far-sink buffers that came at global route. Placement's wire estimate thus ranks the branches
differently from the extracted layout, so balancing them at the tree stage does not hold through routing.

None of these is corrected here. A fourth attempt would keep far-sink buffers off flop pins (the slew limit
serves the memories), balance the root branches again on extracted arrivals after routing, and bring in the
early ends of the two taps; it has to go through routing and the ECO, which takes a whole run.

The fourth attempt, the ECO's clock edits planned on these extracted arrivals, is runs/clock_plan.rst: 0.243 ns
at slow, 0.172 ns at typical and 0.164 ns at fast.
