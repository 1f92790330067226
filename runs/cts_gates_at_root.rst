Clock gates at the root of the core clock tree
==============================================

After routing, the worst setup paths of the first sign-off run (runs/route_signoff.rst) launched from
free-running flops whose clock came up to 0.9 ns later than the capture clock of gated flops, and most hold
misses sat between the same branches. This trial looked for the cause on the clock-tree stage alone, on a
copy of the placed database of the committed flow, judged on placement parasitics with one corner in each
session. Nothing was run past the tree stage.

Cause
-----

The tree builder took the clock gates' CLK pins as ordinary sinks of the two tap trees. The north tap's
macro tree had 13 sinks (8 bank clock pins and 5 gates), so a gated register saw a tap tree (the engine gate's
CLK arrived at 1.908 ns, five buffers below the tap), the gate (0.617 ns into a long GCLK wire) and then its
own tree (13 levels for the engine). The builder padded the free-running registers to match with 175 delay
buffers, about twenty above each of them, and overshot. The worst path of the stage before repair::

    launch  clk_tap_north -> delaybuf_147_clk ... delaybuf_166_clk (20 buffers) -> u_fft.merge_count[3]_reg/CLK   5.004
    capture clkbuf_leaf_4_clk_north 8.968 -> u_fft.u_clock_gate.u_cell/GCLK 9.585 -> 13 levels
            -> u_fft.lane_twiddle[101]_reg/CLK 11.420 (4.278 after the period)
    slack -0.652

Three smaller causes showed once the gates were lifted out. The engine's 140 registers under bank T1 were
reached by leaf wires of about 700 um (0.18 ns). At 100 um between buffers a tree stage cost a median
0.112 ns of cell delay against 0.009 ns of wire. The small gated branches were left late by the builder's own
estimate (``u_regs.hold_clk`` by 0.45 ns at slow).

Change
------

The change, made to ``flow/cts.tcl`` and ``flow/clock_sinks.tcl`` as a patch and since taken into the flow:

* the clock gates stay on the pin's net beside the two taps, each placed at the centre of its own registers,
* a gated net with registers under the bank row is split by side below its gate, as the taps are
  (``u_fft``, 1,848 and 140 registers, and ``u_regs.config_clk``, 38 and 28),
* 200 um between tree buffers in place of 100,
* after the tree, each branch of the root (taps and gates) is brought to the mean late arrival of all
  branches at slow by removing delay buffers from a chain that feeds it alone or adding ``sg13g2_buf_16``.

Figures
-------

Tree = before the stage's repairs, stage = the finished ``4_cts`` database. Setup is WNS / TNS, hold is WNS
at slow / fast, in ns.

.. list-table::
   :header-rows: 1

   * - attempt
     - skew slow / fast (ns)
     - insertion slow, mean (min to max)
     - setup slow, tree
     - setup slow, stage
     - hold slow / fast, tree
     - hold slow / fast, stage
     - clock / hold buffers
   * - committed flow
     - 0.594 / 0.389
     - 4.634 (4.352 to 4.947)
     - -0.652 / -29.2
     - -0.188 / -1.80
     - -1.171 / -0.454
     - +0.074 / +0.061
     - 1,585 / 1,352
   * - gates on the root net
     - 0.618 / 0.484
     - 3.035 (2.749 to 3.368)
     - -0.233 / -3.9
     - +0.043 / 0
     - -0.981 / -0.480
     - +0.042 / +0.003
     - 1,473 / 1,091
   * - and gated nets split by side
     - 0.614 / 0.276
     - 3.445 (3.209 to 3.823)
     - -1.551 / -9.3
     - +0.039 / 0
     - -1.049 / -0.478
     - +0.076 / +0.028
     - 1,547 / 1,072
   * - and 200 um between buffers
     - 0.542 / 0.335
     - 2.897 (2.690 to 3.232)
     - -0.964 / -5.7
     - +0.043 / 0
     - -1.033 / -0.378
     - +0.087 / +0.065
     - 1,409 / 1,019
   * - and branches balanced by the timer
     - 0.486 / 0.310
     - 2.898 (2.690 to 3.176)
     - -0.964 / -5.7
     - +0.043 / 0
     - -1.033 / -0.378
     - +0.089 / +0.065
     - 1,404 / 1,022
   * - split only under the banks (the patch)
     - 0.489 / 0.315
     - 2.889 (2.687 to 3.176)
     - -0.959 / -4.8
     - +0.043 / 0
     - -1.028 / -0.378
     - +0.085 / +0.028
     - 1,383 / 1,017

The two attempts before the patch broke the fanout limit of 8 on one notch gate's northern net (16 loads),
which a split of a 107-register net left without sink clustering. The patch splits only nets whose southern
registers lie under the banks, and keeps the limit on every clock net. Memory clock-pin slew is 0.097 ns at
slow. On the patched tree the path above reads launch 3.048 ns, capture 2.750 ns, slack -0.279 ns before
repair.

The committed flow's baseline here (0.594 ns) differs from the clock report of the routed layout (0.931 ns),
which is read from extracted parasitics after routing and hold repair.

Not done
--------

The patch is not yet in the flow, since the run from an empty ``build/`` of this commit used the committed
tree. The typical corner's clock-pin slew and sign-off were not run on it. A run of the flow with this patch
and the synthesis patch of runs/rtl_merged_registers.rst together reached global route with no overflow, and
after the route stage's repair on global-route parasitics read setup -1.502 ns (TNS -31.16 ns) and hold
+0.051 ns at slow, against -1.056 ns (TNS -28.61 ns) and -0.273 ns for the committed flow at the same point.
The gain in hold held, and the setup gain of the tree stage did not. Its worst paths (read on its global-route
database with global-route parasitics) all end in notch section 2's product register, and lie in the data
path, not in the tree (fanout, capacitance in pF, slew, delay, arrival)::

                       0.029    0.000    3.018 ^ g_notch[2].u_notch.operand_b[2]_reg/CLK (sg13g2_sdfrbpq_2)
         2    0.314    0.118    0.233    3.997 ^ rebuffer33268/X (sg13g2_buf_8)
         3    0.056    0.076    0.735    4.732 ^ place29301/X (sg13g2_buf_16)
         3    0.340    0.057    0.157    5.951 ^ place25000/X (sg13g2_buf_16)
         1    0.008    0.157    0.732    6.683 v _084502_/Y (sg13g2_nand2_2)
         2    0.274    0.151    0.239    8.667 ^ place23597/X (sg13g2_buf_8)
         2    0.010    0.069    0.550    9.217 ^ place23596/X (sg13g2_buf_2)
                       0.146    0.000   11.067 ^ g_notch[2].u_notch.product[33]_reg/D (sg13g2_sdfrbpq_1)
                                        -1.502   slack (VIOLATED)

The capture clock (9.875 ns) is 0.29 ns earlier than the launch clock one period on (10.160 ns). The
multiply takes 8.05 ns in section 2 against 6.54 ns in section 1, whose product[33] meets timing
(+0.034 ns), and three of section 2's nets are long. The synthesis patch changed the netlist and with it the
global placement; the long nets point to that section's placement, which was not examined. The run had not
reached detailed routing when this record was written.

The gates' enable paths become the worst setup paths before repair (``u_fft.op_split[1]`` to the engine gate, -0.959 ns), and the
repair closes them at the stage. Memory clock pins arrive 0.2 ns after the mean at slow, and their trees
were not worked on.
