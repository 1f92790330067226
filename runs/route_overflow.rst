Global route overflow on the three-section placement
====================================================

The clock tree and route stages ran unchanged on the placement of the placement record for three notch
sections (``make ci-flow``, die 2,381.28 x 1,489.32 um). The endpoint check passed there. The tree stage
gave, with placement parasitics:

.. list-table::
   :header-rows: 1

   * - clock, corner
     - insertion min / mean / max (ns)
     - skew (ns)
     - worst clock-pin slew (ns)
     - setup WNS / TNS (ns)
     - hold WNS (ns)
   * - clk, slow
     - 3.575 / 3.803 / 4.148
     - 0.573
     - 0.149
     - -0.107 / -0.320
     - +0.091
   * - clk, typical
     - 2.478 / 2.619 / 2.816
     - 0.338
     - 0.132
     -
     -
   * - clk, fast
     - 1.842 / 1.952 / 2.128
     - 0.286
     - 0.125
     - +1.714 / 0
     - +0.069
   * - hclk, slow
     - 0.534 / 0.542 / 0.550
     - 0.015
     - 0.034
     - +2.029 / 0
     - +0.415
   * - hclk, fast
     - 0.250 / 0.259 / 0.267
     - 0.016
     - 0.015
     - +3.938 / 0
     - +0.132

The stage took 6 min and left 1,255,919 um2 of cells. Global routing then stopped the route stage after
63 min, as it must on overflow::

    Metal2          209849        122453           58.35%             1 /  1 / 380
    Metal3          397338        255703           64.35%             3 /  1 / 67
    Metal4          534611        116742           21.84%             0 /  2 / 376
    Metal5          640171        175295           27.38%             5 /  0 / 211
    Total          1781969        670193           37.61%             9 /  4 / 1034
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Three quarters of the overflow was vertical, and all of it lay between x = 300 and 1,100 um and y = 400
and 800 um. Two runs with ``-allow_congestion`` and lighter layer adjustments located it:

.. list-table::
   :header-rows: 1

   * - adjustment, Metal2 / Metal3 / Metal4 / Metal5
     - overflow
     - wirelength (um)
   * - 0.65 / 0.5 / 0.15 / 0.15 (the stage's)
     - 1,034
     - 6,489,662
   * - 0.5 / 0.4 / 0.15 / 0.15
     - 478
     - 6,292,252
   * - 0.3 / 0.3 / 0.1 / 0.1
     - 40
     - 6,125,515

The last 40 sit in two spots, each a few global-routing cells wide. One is the west end of the corridor,
x = 324 to 360 um and y = 590 to 655 um, where the notch cascade's nets leave the west column beside T0.
The other is the east end of the overlap buffer O, x = 1,008 to 1,036 um and y = 576 to 648 um, where the
corridor meets the mouth of the gap and the south band's nets (``coef_req``, ``coef_write``,
``u_ovl.a_write``) cross it. Neither adjustment touches them, since the whole die has room (Metal4 7%
used). The placement around both corridor mouths must thin out, with soft blockages or a wider corridor,
before this placement can be routed. The stage keeps its adjustments, which routed the four-section
placement without overflow.

Not run: detailed routing of this placement.

Fix
---

The gap between the lower banks widened from 80 to 120 um and is now a placement blockage, which the detailed
placer keeps empty. A first try also capped the corridor at 40%, and the placed slack fell from -0.128 to
-1.006 ns: the detailed placer keeps every cell out of a partial blockage too, so the corridor was emptied and
the third notch section was spread over the engine channel and the south band (its product path crossed
600 um in three directions). The corridor cap was dropped and the west column widened from 300 to 400 um, so
that the notch sections sit beside the sample pins. The first row above the keep-out and two sites beside it
were left free of rows as well, since cells there reached 0.24 um into the keep-out in the first GDS.

.. list-table::
   :header-rows: 1

   * - placement
     - bank gap, west column (um)
     - func clk WNS / TNS (ns)
     - floorplan check
   * - first three-section placement
     - 80, 300
     - -0.128 / -0.611
     - 11 passed
   * - gap blocked, corridor capped
     - 120, 300
     - -1.006 / -18.966
     - 10 passed, 4 tiles without spares
   * - gap blocked, wider west column
     - 120, 400
     - -0.103 / -0.361
     - 11 passed
