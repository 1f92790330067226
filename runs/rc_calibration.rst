Wire capacitance of placement's estimate against extraction
===========================================================

The routed layout of the clean sign-off run (runs/make_signoff_clean.rst) was read with
``scripts/rc_calibration.tcl``. It takes every 25th signal net of 2 to 16 pins that has no port and no
bracket in its name (3,516 nets), reads the wire capacitance that ``estimate_parasitics -placement`` gives
with the platform's values, reads the slow-corner SPEF of the same layout, and writes both per net. Net
names with brackets were left out because the timer reads them as patterns, so register output nets are
under-represented in the sample.

.. list-table::
   :header-rows: 1

   * - half-perimeter
     - nets
     - placement estimate, mean
     - extracted, mean
     - extracted / estimate (sum)
     - median
     - largest
   * - under 20 um
     - 2,277
     - 1.45 fF
     - 1.67 fF
     - 1.15
     - 1.12
     - 4.23
   * - 20 to 50 um
     - 568
     - 5.74 fF
     - 6.78 fF
     - 1.18
     - 1.16
     - 1.82
   * - 50 to 100 um
     - 341
     - 13.10 fF
     - 15.42 fF
     - 1.18
     - 1.17
     - 1.71
   * - 100 to 200 um
     - 157
     - 25.12 fF
     - 28.39 fF
     - 1.13
     - 1.13
     - 1.64
   * - 200 to 400 um
     - 75
     - 41.20 fF
     - 46.31 fF
     - 1.12
     - 1.08
     - 2.85
   * - 400 um and over
     - 98
     - 65.37 fF
     - 80.55 fF
     - 1.23
     - 1.04
     - 2.53

Over the whole sample the extracted wire capacitance is 1.17 times the estimate, with no trend over
length. The flow's settings now scale the platform's signal and clock wire capacitance, and the per-layer
values that global route uses, by 1.17 (``calibrate_wire_rc`` in the flow's settings), so that placement's
and the tree's repairs see the load that sign-off will see.

The largest ratios, 2.5 to 2.9 on nets over 200 um, are nets whose route detours around the memories or
through the bank gap. No single factor covers them: they are left to the repairs on global-route and
extracted parasitics.

Not done: resistance was not compared, and the per-layer values of global route were scaled by the same
factor without a comparison of their own (that needs a global route of this layout). A repeat of the
measurement on the next routed layout will show the ratio with the scale in place.
