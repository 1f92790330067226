Timing ECO: drivers sized on extracted parasitics, more antenna rounds
=====================================================================

The timing ECO stage (``make eco``) on the first routed layout left one new antenna net and electrical misses
(runs/route_signoff.rst). This trial changed the stage and ran it on a copy of the same routed database, and
the sign-off command then judged the result (``--only antenna,electrical,slack``, 323 s).

Causes
------

The antenna net ``u_fft.ref_word[10]`` arose because hold repair put a buffer on its scan path, so the net was
routed again. The route stage had crossed bank 1 on Metal4 and Metal5; the reroute went round the bank's west
end on Metal2 and Metal3 and left about 580 um of Metal3 joined only to the gate ``_108397_/A0`` until Metal4.
``check_antennas`` reported it (ratio 521.78), and the stage stopped at its round limit without failing. The
diodes could only be placed 30 to 38 um away in the rows above the pin, and the router joined them on Metal4,
so they protect the net only from Metal4 up. Every round added a diode and rebuilt the same shape.

The slew and capacitance misses sit on long nets that the placement estimate reads far too light: one net of
about 920 um held 0.377 pF extracted against 0.159 pF estimated. ``repair_design`` found 10 slew and 40
capacitance misses, then judged each net it had changed without wire (EST-0027) and reported none left, and
one of its own ``buf_1`` repeaters then drove 383.6 fF.

Change
------

The change to ``flow/eco.tcl``, kept as a patch until the stage joined the chain of ``make signoff``, sizes each driver over a limit on the
extracted parasitics with 40% to spare, or inserts a ``buf_4`` or larger beside a driver with no larger size
(memory outputs, spares, flops), before any other repair. It runs up to five antenna rounds with
``-ratio_margin 10`` and Metal2 and Metal3 held to half their tracks, and repeats placement, routing and
antenna repair while extraction still shows misses. The repeat never ran: the stage was stopped after its
first pass had written the final database.

Figures
-------

.. list-table::
   :header-rows: 1

   * - sign-off item
     - committed stage
     - trial
   * - antenna nets
     - 1 (``u_fft.ref_word[10]``, 521.78)
     - 1 (the same net, 515.73)
   * - slew pins, slow, each mode
     - 6
     - 2 (``u_bin.u_coef.u_macro/A_ADDR[7]`` 0.638 ns against 0.595)
   * - capacitance pins, slow / typical / fast, each mode
     - 27 / 16 / 5
     - 6 / 3 / 1 (memory read data, worst ``u_ovl.u_buffer.u_macro/A_DOUT[10]`` 84.8 fF against 64)
   * - setup, func, slow
     - -0.646 ns, TNS -20.4 ns, 148 endpoints
     - -0.518 ns, TNS -24.22 ns, 159 endpoints (``u_bin.operand_y[7]`` to ``u_bin.save_im[15]``)
   * - setup, shift, slow
     - +2.134 ns
     - +2.768 ns
   * - hold, slow / typical / fast
     - +0.196 / +0.112 / +0.041 ns
     - +0.195 / +0.112 / +0.025 ns
   * - stage run time
     - about 77 min
     - about 3 h (five antenna rounds of 10 to 15 min on a loaded machine)

What failed or was left
-----------------------

The antenna net is not mended; halving Metal2 and Metal3 did not move the detour, and all five rounds went to
this one net. A buffer at the driver end feeding only ``_108397_/A0`` would end the long run on a driver
output, and was not tried. The remaining capacitance pins are memory outputs that the reroute lengthened.
Fast hold fell by 15 ps where a ``buf_4`` followed a hold delay cell (bank 1 ``B_DIN[5]``), and setup TNS
rose because ``repair_design`` ran after the sizing on stale parasitics. The change is now in ``flow/eco.tcl``, which writes the final database in the chain of ``make signoff``.
