Revision B0: registered comparison
==================================

The B0 stage (``flow/eco_b0.tcl``) was run once on the A0 database of the closure run, through a folder of
links to its ``6_final`` files, on five cores::

    ICC_BUILD=<folder of links to the A0 database> ICC_B0_BUILD=<folder> openroad -no_init -no_splash -exit \
        -log eco_b0.log flow/eco_b0.tcl

It took 40 minutes. Before it, on the same A0 (runs/b0_timing.rst), the two new flops missed setup at the slow
corner by 2.16 and 2.14 ns.

Cause
-----

Every spare cluster holds one multiplexer, so the comparator of ``ERR_ENERGY[31:24]`` and ``ELIMIT`` spans
seven clusters. Its ripple of seven XNOR and multiplexer stages, the 670 um net from its last stage and the
next-state gates of ``update_suppress`` and ``update_skipped`` had to fit in one period. The choice of spares
by timing had already brought the patch wire from 11,915 to 6,028 um, and the routed path still missed by
2.16 ns.

Change
------

The comparison is registered. In the B0 RTL, ``update_exceeds`` is a flop loaded in every cycle with
``energy_top > energy_limit`` and reset by ``rst_n``. At ``update_start``, ``update_suppress`` takes it, and
``update_skip``, which sets STATUS.SKIP, uses it too. The comparator and the capture then each get a full
period. The comparison now uses ERR_ENERGY and ELIMIT as they stood in the cycle before ``update_start``.
ERR_ENERGY is final from the end of the residual pass, long before that, so only a CTRL write that the core
takes in that one cycle changes the outcome, and it then applies to the next update.

The stage builds the patch with a third spare flop. The compare flop starts between the registers of
``ERR_ENERGY[31]`` and ``ELIMIT[7]``, and the timing-driven choice moves it with the other cells. The choice
put it in the cluster of the comparator's last stage (``spare_8_6``), so the chain nets now end at it. The
proof covers its next state (``energy_top > energy_limit``) and the capture of its output by the two other
flops at ``update_start``.

A first start read the compare flop at Q_N, as the other two are read. The patch then mapped to 25 gates,
because the two next states could no longer share one NAND of ``update_start`` and the comparison, and ABC
used an inverter and two ORs in its place. That start was stopped after the mapping. The stage now reads the compare flop at Q, beside its scan load, and the
patch maps to 23 gates.

.. code-block:: text

   eco: the patch maps to 23 gates and 3 flops
   eco: spares chosen in 40 restarts, patch wire 12315 um to 5715 um, worst slack estimate 0.16 ns to 0.34 ns
   eco: net rdata_d of the patch 456 um, 0 um of it in A0
   eco: update_exceeds on spare_8_6_flop, update_suppress on spare_8_3_flop, update_skipped on spare_7_6_flop
   eco: patch proved against A0 and the RTL's next state (write and memory enables, STATUS read data, three flops)
   eco: 26 spare cells used, wires of 67 nets routed again

The proof fails as it should when the compare claim takes ``>=`` for ``>``, when the suppression claim takes
the inverted compare flop, or when the SKIP claim takes the comparator output in place of the compare flop.
Each of these changed claims failed alone and the five others passed.

Results
-------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 5 net violations.
   eco: all 225408 cells as in A0
   eco: 0 routing violations
   eco: 5 antenna violations
   spares: 26 used of 2620 (3 flops), limit 30
   pass xor: 5 layers below Metal1 equal

Slack is that of ``flow/extract.tcl`` on each corner's extraction of the DEF, functional mode, ``clk``.

.. list-table::
   :header-rows: 1

   * - item
     - A0
     - B0, spares by timing
     - B0, registered comparison
   * - spare cells used (``scripts/count_spares_used.py``)
     - 0
     - 25 (23 gates, 2 flops)
     - 26 (23 gates, 3 flops)
   * - XOR below Metal1 (``scripts/xor_layers.py``)
     -
     - 0 differences
     - 0 differences on Activ, GatPoly, Cont, pSD and NWell
   * - cells (master, place and orientation)
     - 225,408
     - all as in A0
     - all as in A0
   * - router violations
     - 0
     - 0
     - 0
   * - antenna nets
     - 0
     - 6
     - 5
   * - setup, slow
     - -0.529 ns, TNS -4.542 ns
     - -2.160 ns, TNS -7.928 ns
     - -0.529 ns, TNS -3.622 ns
   * - hold, slow
     - +0.076 ns
     - +0.076 ns
     - +0.076 ns
   * - setup, fast
     - +1.992 ns
     - +1.992 ns
     - +1.992 ns
   * - hold, fast
     - +0.051 ns
     - +0.050 ns
     - +0.050 ns

The patch endpoints on the extracted parasitics, in slack (ns):

.. list-table::
   :header-rows: 1

   * - endpoint
     - slow setup, before
     - slow setup, after
     - fast hold, after
   * - ``update_exceeds`` (``spare_8_6_flop/D``)
     -
     - +0.51
     - +0.61
   * - ``update_suppress`` (``spare_8_3_flop/D``)
     - -2.14
     - +3.45
     - +0.26
   * - ``update_skipped`` (``spare_7_6_flop/D``)
     - -2.16
     - +0.57
     - +0.51
   * - ``u_regs.rsp_rdata[11]_reg/D``
     - +0.22
     - -0.04
     - +0.54
   * - ``A_MEN`` of the coefficient memory
     - +3.97
     - +3.97
     - +0.32
   * - ``A_WEN`` of the coefficient memory
     - +4.13
     - +4.13
     - +0.35

At the fast corner every patch endpoint has at least 4.50 ns of setup slack, and at the slow corner at least
0.75 ns of hold slack. The stage's own corner lines read the constraints with the test inputs left free, so
they include shift paths, as before (``eco: slow setup worst -3.402 ns total -7135.030 ns`` against -3.393 ns
in runs/b0_timing.rst).

Of the four electrical pins that failed in runs/b0_timing.rst, one is left:

.. code-block:: text

   u_ovl.u_buffer.u_macro/B_ADDR[3]        0.60    0.64   -0.05 (VIOLATED)

Antenna nets, worst cumulative ratio against 200:

============================  ===========================  ======
net                           violating pin                ratio
============================  ===========================  ======
``err_energy[25]``            ``_139192_/A2``              219.09
``u_bin.update_start``        ``_091530_/A1``              217.25
``b0_above_6``                ``spare_8_6_mux2_0/A1``      376.79
``b0_above_2``                ``spare_6_8_mux2_0/A1``      259.14
``b0_skipped_q_n``            ``spare_6_8_nor2_0/A``       396.48
============================  ===========================  ======

The B0 sources of ``eco/apply.sh`` synthesize with ``flow/synth.tcl`` and keep ``u_bin.update_exceeds_reg``,
``u_bin.update_suppress_reg`` and ``u_regs.update_skipped_reg``. The B0 bench passes on them:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 35 s
   STATUS.SKIP: 17 sweep reads; kept by a read at offset 265, cleared by one at offset 266

``eco/b0_spare.tcl`` proves the registered form of ``eco/b0_spare.v`` (23 gates, three flops) equal to the
RTL's statement by induction of length 5. With the SKIP set taken from the comparator in place of the compare
flop, the base case fails.

What failed or was not checked
------------------------------

- Setup at ``u_regs.rsp_rdata[11]_reg/D`` misses by 0.04 ns at the slow corner, where runs/b0_timing.rst had
  +0.22 ns. Its OR was placed in cluster ``spare_5_8``, 456 um from the register. The estimate gave +0.82 ns,
  but the extraction puts the required time 0.39 ns earlier and the arrival 0.47 ns later. Keeping that OR in
  the cluster nearest the register, or taking the measured gap off the required times that the choice reads
  from A0, was not tried.
- Five antenna nets remain, three of them on the patch's own nets.
- No bench case writes CTRL in the cycle before ``update_start``. The ``elimit`` case keeps every write at
  least four samples from an update start, and the model steps by samples, so the one-cycle change is covered
  by the proofs alone. The bench of commit e22ebaf writes CTRL in that cycle and in the one before it (the
  verification document, section Revision B0).
- The stage's endpoint reports list five paths each, so they leave out one of the six endpoints. The second
  table comes from a session of its own on the same extraction. The stage now lists ten.
- The B0 database was not proved against the B0 RTL, and sign-off beyond the bench was not run on it. The
  scan shift simulation did not run on B0, where the compare flop's scan output also drives two patch gates.

Second run: the STATUS read OR beside its register
--------------------------------------------------

The choice now holds the two nets of STATUS bit 11's read data, A0's read data into the OR and the OR's output
to ``u_regs.rsp_rdata[11]_reg``, to at most 60 um over their A0 length, so that the OR stays beside the register.
The stage ran again on the same A0 database, for 40 minutes. The choice picked the same flops, and no net of the
read data is longer than 450 um any more. On the extraction after routing, at the slow corner::

   u_regs.rsp_rdata[11]_reg/D (sg13g2_sdfrbpq_1)    9.06    8.90    0.16 (MET)
   spare_8_6_flop/D (sg13g2_sdfrbp_1)      9.09    8.67    0.42 (MET)
   spare_7_6_flop/D (sg13g2_sdfrbp_1)      8.97    8.34    0.63 (MET)
   spare_8_3_flop/D (sg13g2_sdfrbp_1)      9.12    5.67    3.44 (MET)
   u_bin.u_coef.u_macro/A_MEN (RM_IHPSG13_1P_256x48_c2_bm_bist)    8.90    4.94    3.96 (MET)
   u_bin.u_coef.u_macro/A_WEN (RM_IHPSG13_1P_256x48_c2_bm_bist)    8.89    4.77    4.12 (MET)

Hold is met at both corners, by at least 0.75 ns at slow and 0.26 ns at fast. The router left no violation, every
cell is as in A0, and 26 spare cells are used. Five antenna nets remain, and ``u_ovl.u_buffer.u_macro/B_ADDR[3]``,
an A0 net that the router moved, has a slew of 0.64 ns against 0.60 ns.
