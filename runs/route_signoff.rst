First routed pass and sign-off of the three-section design
==========================================================

The whole flow ran from an empty ``build/`` on commit 14c66ea's flow and commit f8675cc's RTL (``make route``
and ``make final gds``), and the sign-off command then judged the result in both modes at every corner
(``signoff run signoff/icc.toml --record``).

Floorplan and global routing
----------------------------

The placement of the global-route record for three sections overflowed in the corridor and at the mouths of
the bank gap. The gap is now 120 um and empty, the west column 400 um, and the corridor 80 um. Global routing
was judged on the clock-tree database with ``-allow_congestion`` before the route stage ran:

.. list-table::
   :header-rows: 1

   * - floorplan
     - adjustment, Metal2 / Metal3 / Metal4 / Metal5
     - overflow
   * - gap 120 um, corridor 50 um
     - 0.65 / 0.5 / 0.15 / 0.15
     - 1,284 (5 iterations)
   * - gap 120 um, corridor 50 um
     - 0.3 / 0.3 / 0.1 / 0.1
     - 37 (30 iterations)
   * - gap 120 um, corridor 80 um
     - 0.3 / 0.3 / 0.1 / 0.1
     - 0 (route stage)

The 37 sat at both ends of the overlap buffer in the corridor, on the register file's read nets
(``err_energy``, ``frame_cycles``, ``frame_count``), and the 80 um corridor removed them::

    Metal2          436897        194614           44.54%             0 /  0 /  0
    Metal3          545064        295839           54.28%             0 /  0 /  0
    Metal4          565384         43193            7.64%             0 /  0 /  0
    Metal5          685491         98606           14.38%             0 /  0 /  0
    Total          2232836        632252           28.32%             0 /  0 /  0

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - finished
     - func clk setup WNS / TNS (ns), hold WNS (ns)
     - note
   * - synthesis to detailed placement
     - 15:34, 12 min
     - -0.044 (placement parasitics)
     - floorplan check 11 of 11, 262 spare clusters
   * - clock trees and repair
     - 15:39, 5 min
     - -0.188 / -1.795, +0.070
     - placement parasitics
   * - global route and repair
     - 16:08, 29 min
     - -1.056 / -28.614, -0.273
     - global-route parasitics, after antenna repair
   * - detailed route, three antenna rounds, fill
     - 17:56, 108 min
     - 
     - 0 router violations, 1 antenna violation left (``spare_21_7_flop/SCE``)

After repair at global route the worst setup path was -0.431 ns on the third notch section's product
(``g_notch[2].u_notch.product[32]_reg``). Hold repair and the antenna jumpers and diodes that followed moved
it to -1.056 ns and left -0.273 ns of hold, on scan data pins between clock branches of different depth.
The route stage does not repair again after that, which the timing ECO stage is written to do.

Sign-off
--------

``signoff run signoff/icc.toml --record -j 10`` on ``build/icc/6_final.odb`` and ``6_final.gds``, started at
18:00 and ended after 77 min 33 s. Its own lines, notes left out::

    signoff 1.6d: icc (block, ihp-sg13g2); logs in /var/cache/icc-build/signoff/icc
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        15 of 15 items passed, 26 s
    PASS  size         2 of 2 items passed, 27 s
    PASS  placement    3 of 3 items passed, 54 s
    FAIL  structure    5 of 6 items passed, 96 s
        fail unread_input: 3 unread inputs not listed under [[allow]] what = "unread_input": haddr[0], haddr[1], htrans[0]
    PASS  grid         7 of 7 items passed, 106 s
    PASS  coverage     3 of 3 items passed, 110 s
    FAIL  antenna      0 of 1 items passed, 175 s
        fail nets: 1 nets break an antenna rule: net34255 on Metal2 at fanout34253/A (ratio 279.73, at most 200.00); see /var/cache/icc-build/signoff/icc/antenn ...
    PASS  crossings    9 of 9 items passed, 208 s
    PASS  equiv        6 of 6 items passed, 240 s
    PASS  macros       19 of 19 items passed, 274 s
    PASS  parasitics   3 of 3 items passed, 307 s
    FAIL  electrical   11 of 19 items passed, 308 s
        fail slew/func/slow_1p08V_125C: 26 pins over; worst _141171_/A1 2.681 ns (at most 2.507), _141200_/A1 2.681 ns (at most 2.507)
        fail capacitance/func/slow_1p08V_125C: 43 pins over; worst scan_out_buffer_1/X 417.9 fF (at most 300), _141002_/Y 417.5 fF (at most 300); listed pins ne ...
        fail capacitance/func/typ_1p20V_25C: 27 pins over; worst _141002_/Y 375.1 fF (at most 300), scan_out_buffer_1/X 373.8 fF (at most 300); listed pins need ...
        fail capacitance/func/fast_1p32V_m40C: 16 pins over; worst _141002_/Y 332.8 fF (at most 300), _140999_/Y 330.5 fF (at most 300); listed pins need set_ma ...
        fail slew/shift/slow_1p08V_125C: 26 pins over; worst _141171_/A1 2.681 ns (at most 2.507), _141200_/A1 2.681 ns (at most 2.507)
        fail capacitance/shift/slow_1p08V_125C: 43 pins over; worst scan_out_buffer_1/X 417.9 fF (at most 300), _141002_/Y 417.5 fF (at most 300); listed pins n ...
        fail capacitance/shift/typ_1p20V_25C: 27 pins over; worst _141002_/Y 375.1 fF (at most 300), scan_out_buffer_1/X 373.8 fF (at most 300); listed pins nee ...
        fail capacitance/shift/fast_1p32V_m40C: 16 pins over; worst _141002_/Y 332.8 fF (at most 300), _140999_/Y 330.5 fF (at most 300); listed pins need set_m ...
    FAIL  slack        31 of 39 items passed, 313 s
        fail setup/func/slow_1p08V_125C: -0.83664 ns (at least 0), u_fft.merge_count[3]_reg/Q to u_fft.operand[47]_reg/D; 239 of 12162 endpoints miss, by 43.02  ...
        fail output_setup/func/slow_1p08V_125C: -0.4694 ns (at least 0), u_seq.clear_addr[5]_reg/Q to scan_out[1]; 1 of 59 endpoints miss, by 0.4694 ns in all
        fail hold/func/slow_1p08V_125C: -0.21923 ns (at least 0), u_fft.write_data[94]_reg/Q to u_fft.g_bank[2].u_bank.u_macro/B_DIN[30]; 70 of 12158 endpoints  ...
        fail hold/func/typ_1p20V_25C: -0.19479 ns (at least 0), u_fft.ref_hold[5]_reg/Q to u_fft.read_address[11]_reg/SCD; 42 of 12158 endpoints miss, by 2.492  ...
        fail hold/func/fast_1p32V_m40C: -0.22998 ns (at least 0), u_fft.ref_hold[5]_reg/Q to u_fft.read_address[11]_reg/SCD; 236 of 12158 endpoints miss, by 18. ...
        fail hold/shift/slow_1p08V_125C: -0.21926 ns (at least 0), u_fft.write_data[94]_reg/Q to u_fft.g_bank[2].u_bank.u_macro/B_DIN[30]; 70 of 12158 endpoints ...
        fail hold/shift/typ_1p20V_25C: -0.19483 ns (at least 0), u_fft.ref_hold[5]_reg/Q to u_fft.read_address[11]_reg/SCD; 42 of 12158 endpoints miss, by 2.493 ...
        fail hold/shift/fast_1p32V_m40C: -0.22999 ns (at least 0), u_fft.ref_hold[5]_reg/Q to u_fft.read_address[11]_reg/SCD; 236 of 12158 endpoints miss, by 18 ...
    PASS  corners      12 of 12 items passed, 314 s
    PASS  constrained  19 of 19 items passed, 517 s
    PASS  clocks       16 of 16 items passed, 517 s
    PASS  exceptions   3 of 3 items passed, 518 s
    PASS  sdc          23 of 23 items passed, 518 s
    PASS  gatesim      22 of 22 items passed, 563 s
    PASS  power        4 of 4 items passed, 724 s
    PASS  mutants      2 of 2 items passed, 734 s
    PASS  routing      6 of 6 items passed, 906 s
    PASS  ir           2 of 2 items passed, 1141 s
    PASS  lvs          13 of 13 items passed, 1419 s
    FAIL  rtl          4 of 6 items passed, 1904 s
        fail registers: 151 of 5862 registers' next states differ from the RTL: u_fft.g_lane[0].u_lane.shift_product, g_notch[0].u_notch.operand_a[0], g_notch[0 ...
        fail macros: 38 of 1964 macro inputs differ from the RTL: u_fft.g_bank[2].u_bank.u_macro/A_ADDR[5], u_fft.g_bank[2].u_bank.u_macro/A_ADDR[6], u_fft.g_ba ...
    PASS  drc          3 of 3 items passed, 4295 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    ERROR faults       2 of 4 items passed, 346 s
        error bank_gap: the command prints 'bank gap' without the fault too
        error swapped_scan_data: the command prints 'bits wrong' without the fault too
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL icc (not signed off): 24 passed; failed: rtl, structure, antenna, slack, electrical, faults; not applicable: frozen, rebuilt, levels, record

The failures stand in ``signoff/pending``. The run had no pending list yet, so every failure counted. ``structure`` failed only for want of an
``[[allow]]`` entry for
three AHB inputs that a word-wide slave does not read (``haddr[1:0]``, ``htrans[0]``); with the entry,
``--only structure`` passed 7 of 7. ``faults`` gave an error on two entries whose text the clean run
prints as well (``bank gap`` in the floorplan check's figures, ``bits wrong`` in the scan simulation's
chain lines); they now name the miss and the failure lines (``MISS bank gap``, ``FAIL scan shift``). The
other two faults, the cut ``hresetn`` and the missing feed point, were caught. The netlist damage script
then stopped at the first hold delay cell on chain 3, so it follows those cells too, and ``--only faults``
passed 4 of 4 (485 s).

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS slow / typical / fast (ns)
     - hold WNS slow / typical / fast (ns)
   * - func
     - -0.837 / +1.109 / +1.974
     - -0.219 / -0.195 / -0.230
   * - shift
     - +2.150 / +4.245 / +5.369
     - -0.219 / -0.195 / -0.230

Power with the workload's activity is 111.95 mW (clock trees 42.5 mW, macros 6.2 mW, leakage 0.02 mW at
the typical corner), and the static drop is 1.30 mV (0.108%) on VDD and 1.10 mV (0.09%) on VSS, fed at the
386 and 404 crossings of ``signoff/icc_feed.toml``.

The worst setup path runs from ``u_fft.merge_count[3]_reg`` to ``u_fft.operand[47]_reg``. A placement
buffer (``place25707``, buf_1) drives 248 fF on it with 1.56 ns of slew and takes 1.26 ns, and the launching
flop's clock arrives at 4.71 ns against 3.77 ns at the capturing flop behind the engine's clock gate: the
tree builder balanced the gated branch against the free-running one with a chain of twenty buf_16 delay
buffers. The hold misses are on scan data and memory data pins between branches of different depth. The
route stage repairs at global route and then adds antenna jumpers and diodes without repairing again,
which left the slew and capacitance misses.

The project's own checks (``make own-checks``) ran beside it. The floorplan check first missed on the
routed database, since its chain trace stopped at hold delay cells and it counted fill cells as logic; after
that fix it passed 11 of 11. The layout check (5 of 5), the feed-point check and its fault case (6 of 6),
the scan shift simulation of the final netlist (8 chains, 0 of 80 bits wrong each, 339 s), the four-state
reset simulation and the clock report passed.

.. list-table::
   :header-rows: 1

   * - clock, corner
     - insertion min / mean / max (ns)
     - skew (ns)
     - worst clock-pin slew (ns)
   * - clk, slow
     - 3.850 / 4.271 / 4.780
     - 0.931
     - 0.137 (``u_ovl.u_buffer.u_macro/B_CLK``)
   * - clk, typical
     - 2.425 / 2.710 / 3.041
     - 0.616
     - 0.099
   * - clk, fast
     - 1.636 / 1.864 / 2.118
     - 0.482
     - 0.076
   * - hclk, slow
     - 0.580 / 0.587 / 0.603
     - 0.023
     - 0.043

Timing ECO on the routed layout
-------------------------------

``make eco`` then ran ``flow/eco.tcl`` on a copy of this routed database (``build/eco``, 80 min niced beside
the sign-off run). Its own extraction matched sign-off's before repair (slow setup -0.837 ns, TNS
-43.49 ns; hold -0.219 ns slow, -0.230 ns fast). It changed 594 cells (size-ups, pin swaps, 352 hold
buffers), removed the wires of 1,050 nets and routed them again to 0 violations. Sign-off's timing,
electrical and antenna checks on the result (``--only slack,electrical,antenna -D stage=6_eco``)::

    OPEN  antenna      0 of 1 items passed, 94 s
            fail nets: 1 nets break an antenna rule: u_fft.ref_word[10] on Metal3 at _108397_/A0 (ratio 521.78, at most 200.00)
    OPEN  electrical   11 of 19 items passed, 264 s
            fail slew/func/slow_1p08V_125C: 6 pins over; worst u_ovl.u_buffer.u_macro/B_ADDR[6] 0.7566 ns (at most 0.5952)
            fail capacitance/func/slow_1p08V_125C: 27 pins over; worst _140987_/Y 383.7 fF (at most 300)
    OPEN  slack        38 of 39 items passed, 264 s
            fail setup/func/slow_1p08V_125C: -0.64566 ns (at least 0), u_bin.u_coef.u_macro/A_DOUT[39] to u_bin.coef_capture[39]_reg/D; 148 of 12162 endpoints miss, by 20.4 ns in all
    figures: period_ns=7.142 setup_slack_ns=-0.64566 hold_slack_ns=0.040502

.. list-table::
   :header-rows: 1

   * - database
     - func setup slow WNS / TNS (ns)
     - hold WNS (ns)
     - slack items
     - antenna nets
   * - routed (signed-off run above)
     - -0.837 / -43.02
     - -0.230
     - 31 of 39
     - 1
   * - after the ECO
     - -0.646 / -20.4
     - +0.041
     - 38 of 39
     - 1 (another net, ratio 521.78)

Hold is met at every corner and the scan output's budget too, but the ECO's rerouting left a new antenna
net, and the worst setup path is now a coefficient SRAM read (5.6 ns access and a late memory clock),
which sizing cannot reach. The ECO stage is therefore not yet part of the chain, and the whole sign-off was
not run on its result. Not checked on it: DRC, LVS and the other groups.
