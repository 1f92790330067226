Revision B0: antenna loads on free spare gates
==============================================

The B0 stage with Metal5 jumpers left two nets over the cumulative antenna ratio of 200 on Metal4
(runs/b0_antenna_jumpers.rst): ``spare_8_8_flop_scan`` at ``spare_8_4_nand2_0/B`` (245.25) and
``b0_skipped_q_n`` at ``spare_6_8_nor2_0/A`` (290.66). This record is the fourth repair, and the first that
took both off.

Cause and repair
----------------

The rule divides the metal joined to a gate pin, layer by layer, by the gate area joined to the same part of
the net, the gates of every pin on that part counted together (OpenROAD's checker adds the gate areas of all
pins on a part). Both pins are inputs of single-drive spare gates (``nand2_1`` B and ``nor2_1`` A, 0.2418 um2
of gate each in the kit's LEF), and each stands in a spare cluster whose other gates are free, their inputs on
the cluster's tie-low net and their outputs open:

======================  ==========  =================================================
cluster                 pin's cell  free neighbours on the same row (x in um)
======================  ==========  =================================================
``spare_8_4`` (y 449.82)  nand2 859.20  nor2 861.12, and2 863.04, or2 865.44, xnor2 867.84
``spare_6_8`` (y 861.84)  nor2 660.96   and2 662.88, or2 665.28
======================  ==========  =================================================

A diode would be a new cell. A free spare gate beside the pin, with every input joined to the pin's net and
its output left open, adds its gate area to the pin's part of the net at Metal1 or Metal2, below every layer
that the ratio counts, and changes no function. The B0 stage now does that after the jumper round
(``flow/eco_b0_loads.tcl``, called from ``flow/eco_b0.tcl``): for each pin over the ratio it takes free spare
gates within 20 um, nearest first, until the ratio estimated with the pin's own gate area is at most 60% of the
limit; each load counts against the limit of 30 spare cells; the changed nets (the two signal nets and the two
clusters' tie-low nets) are routed again from an incremental global route; the netlist is written again from
the final database in a session of its own.

The stage of commit 2a8f1f6 (run before it was committed, from commit e041653 with the change applied, on a
copy of the release run's A0 database, 8 threads on 4 cores, 96 minutes) printed::

    eco: 11 antenna jumpers written into the guides
    eco: antenna load spare_8_4_nor2_0 on spare_8_8_flop_scan beside spare_8_4_nand2_0/B, ratio 245.25 estimated to 81.75
    eco: antenna load spare_6_8_and2_0 on b0_skipped_q_n beside spare_6_8_nor2_0/A, ratio 290.66 estimated to 112.16
    eco: 2 antenna loads, 27 spare cells used in all, wires of 4 nets routed again
    eco: all 225334 cells as in A0
    eco: slow setup worst 0.076 ns total 0.000 ns
    eco: slow hold worst 0.074 ns total 0.000 ns
    eco: fast setup worst 1.709 ns total 0.000 ns
    eco: fast hold worst 0.048 ns total 0.000 ns
    eco: 0 routing violations
    eco: 0 antenna violations

The router's violations in the loads round fell 52, 4, 1, 0 over four iterations (15 min 14 s).

Control
-------

To tell the loads from the reroute, a control trial read the same database after the jumper round (the B0
database of commit 2db076f's stage on the same A0 copy), marked the two nets for the incremental global route
by disconnecting and connecting each pin over the ratio again, destroyed their wires and routed them again,
without loads (``scripts/b0_antenna_control.tcl``; the copy that ran wrote to a scratch folder, the committed
one to ``$ICC_TRIAL_OUT``). It printed ``control: 2 antenna nets after``, with the same ratios as before.

======================  ======================  ==============  ==============  ===============
net                     pin                     jumpers only    control         with the load
======================  ======================  ==============  ==============  ===============
``spare_8_8_flop_scan``  ``spare_8_4_nand2_0/B``  245.25 Metal4   245.25 Metal4   9.48 Metal4
``b0_skipped_q_n``       ``spare_6_8_nor2_0/A``   290.66 Metal4   290.66 Metal4   12.51 Metal4
======================  ======================  ==============  ==============  ===============

The worst ratio against 200 on any pin of the two nets with the loads is 12.65 (``spare_6_8_and2_0``), read
by ``check_antennas -net NAME -verbose`` on the stage's final database. The loaded ratios lie far below the
estimate from gate area alone (81.75 and 112.16): with the new pins the global route joined each pin's part of
the net to the driver's part below Metal4, so the long Metal4 run no longer charges the pin. A fresh global
route without the loads did not do so. The loads are therefore the cause of the repair, through their gate
area and through the route that their pins gave.

Checks of the stage
-------------------

``make b0-checks`` on the stage passed 4 of 4: 27 spares used of 2,620 (3 flops) against the limit of 30, the
two loads listed with their inputs only (``used spare_6_8_and2_0 sg13g2_and2_1 A B``), the spare limit's fault
case failed as it must, the XOR of Activ, GatPoly, Cont, pSD and NWell found 0 differences, and its fault case
with one moved cell failed.

Sign-off
--------

``signoff run signoff/icc_b0.toml -j 4`` on that stage's B0 (cores 11 to 14, 00:57 to 02:20, 1 h 22 min),
with the pending row for B0's antennas taken out of the run's copy of ``signoff/pending``, ended::

    PASS  antenna      1 of 1 items passed, 358 s
    PASS  frozen       7 of 7 items passed, 881 s
    PASS  equiv        6 of 6 items passed, 1121 s
    PASS  rtl          7 of 7 items passed, 1736 s
    PASS  lvs          13 of 13 items passed, 2062 s
    PASS  routing      6 of 6 items passed, 2234 s
    PASS  drc          3 of 3 items passed, 4690 s
    PASS  mutants      2 of 2 items passed, 4925 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_latency_cycles=1285 bench_frame_cycles=970 synth_cells=80571 die_area_um2=3.5853e+06
    core_area_um2=3.5013e+06 cell_area_um2=1.2941e+06 wire_length_um=4.8875e+06 power_mw=108.42 period_ns=7.142
    setup_slack_ns=0.075763 hold_slack_ns=0.048979 timed_endpoints=35583 exceptions=16 excepted_endpoints=12022
    max_delays_ns=7
    SIGNOFF PASS icc_b0: 30 passed; not applicable: lock, rebuilt, levels, faults

The other twenty checks passed as well (design, size, structure, crossings, placement, bench, grid, coverage,
electrical, parasitics, slack, corners, constrained, clocks, exceptions, sdc, power, ir, macros, gatesim).
``lock`` was not applicable because the run's copy of the project stood outside its working folder, ``faults``
because ``signoff/icc_b0.toml`` lists no fault case. This is B0's first SIGNOFF PASS. It was run on a copy of
the release A0 database and not within one ``make signoff`` from an empty build folder.
