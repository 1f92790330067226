Hand-off views and their read-back
==================================

The hand-off views were made from the routed database of the first routed pass (runs/, First routed pass
and sign-off of the three-section design) with ``make -f flow/handoff.mk handoff-check``, on a build folder
that linked that database, its GDS, parasitics and timing views. The whole run took 4 min 45 s.

Result
------

The abstract, the netlist and both modes' constraints passed. The timing views failed at every corner, on
the outputs only.

::

    keep-out 0.00 0.00 595.68 597.24 um obstructed on Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
    abstract read-back passed
    instances 99091 of 55 masters, as routed less the fill
    signal ports compared with the routed block: 140 of 140 ports of the top
    netlist read-back passed
    func slow setup clk worst -0.837 ns
    func slow hold clk worst -0.219 ns
    constraints of func read back
    constraints of shift read back
    slow smp_data[0]   setup model    9.565 ns  block    9.565 ns  difference   0.000 ns
    slow hwdata[31]    setup model    9.533 ns  block    9.533 ns  difference  -0.000 ns
    MISS slow hrdata[0]     setup model    8.909 ns  block    8.934 ns  difference  -0.026 ns
    MISS slow res_data[0]   setup model    2.244 ns  block    2.296 ns  difference  -0.052 ns
    Error: handoff_model_paths.tcl, 50 timing model of slow: 14 figures differ from the block by more than 0.005 ns
    MISS slow smp_data[0]   setup model    9.545 ns  block    9.565 ns  difference  -0.020 ns
    liberty fault found: smp_data[0] setup 20 ps longer at slow
    hand-off read-back: 3 failed

The functional constraints, written out and read again with the netlist and the slow parasitics, give the
same worst slacks as the extraction run. The fault case found the setup check that it had lengthened.

Cause
-----

Every input agreed with the block to 1 ps, and every output was late in the model by an amount that follows
the load that the functional constraints put on it: 51 to 52 ps on the residual outputs (40 fF) and 26 to
28 ps on the AHB outputs (20 fF) at slow. ``flow/views.tcl`` removes the driving cells from the constraints
that it times the model with, but keeps ``set_load``. ``write_timing_model`` then starts each
clock-to-output table from the delay with that load and adds the load that the chip puts on the pin on top,
so the load is counted twice. The views are pessimistic for setup and optimistic for hold at the chip by that
amount.

Fix
---

A trial wrote the three views again with ``set_load`` left out of the model's constraints as well
, and ``make -f flow/handoff.mk handoff-check`` then passed with 0
failed, every figure within 1 ps. ``flow/views.tcl`` now leaves the loads out, and the abstract, netlist
and constraints are written only by the hand-off stage.

.. list-table::
   :header-rows: 1

   * - corner
     - inputs, largest difference
     - outputs, committed views
     - outputs, views without loads
   * - slow
     - 0.000 ns
     - 0.052 ns
     - 0.001 ns
   * - typical
     - 0.000 ns
     - 0.034 ns
     - 0.001 ns
   * - fast
     - 0.000 ns
     - 0.022 ns
     - 0.001 ns

What was not checked
--------------------

The GDS was not read back, since it is a copy of the final GDS that the own layout check and sign-off's DRC
and LVS read. No chip router was run against the abstract, so access to the edge pins under the full-area
obstructions was not tried. The constraints were written with the slow parasitics only, and only the
functional mode has figures of its own to compare with.
